#!/usr/bin/env python3
"""Timed window slack of every DAC lane in two per-lane tables, against a tolerance."""
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before", help="per-lane table of the earlier release")
parser.add_argument("after", help="per-lane table of the later release")
parser.add_argument("--tolerance", type=float, default=0.5, help="largest change of a slack, ps")
args = parser.parse_args()


def fail(figure):
    print(f"CHECK lane_window FAIL {figure}")
    sys.exit(1)


def read(path):
    """Setup and hold slack by lane, edge and corner, from the table's rows."""
    table = pathlib.Path(path)
    if not table.is_file():
        fail(f"no table {table}")
    slacks = {}
    for line in table.read_text().splitlines():
        words = line.split()
        if len(words) == 8 and words[0].startswith("dac_") and words[2] in ("SS", "FF"):
            try:
                slacks[tuple(words[:3])] = (float(words[6]), float(words[7]))
            except ValueError:
                fail(f"unreadable row in {table}: {line}")
    if len(slacks) != 120:
        fail(f"{table} has {len(slacks)} rows of 30 lanes, two edges and two corners, not 120")
    return slacks


before = read(args.before)
after = read(args.after)
if before.keys() != after.keys():
    fail("the tables list different lanes")

worst = 0.0
moved = []
for key in sorted(before):
    for side, old, new in zip(("setup", "hold"), before[key], after[key]):
        change = new - old
        worst = max(worst, abs(change))
        if abs(change) > args.tolerance + 1e-9:
            moved.append(f"{' '.join(key)} {side} {old:.1f} -> {new:.1f}")

figure = f"largest change {worst:.1f} ps of {args.tolerance:.1f} over 120 lane edges at SS and FF"
if moved:
    print("moved: " + "; ".join(moved[:8]) + (" ..." if len(moved) > 8 else ""))
    fail(figure)
print(f"CHECK lane_window PASS {figure}")
