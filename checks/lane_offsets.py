#!/usr/bin/env python3
"""Launch offset of every DAC lane against its forwarded clock, at SS and FF."""
import argparse
import csv
import pathlib
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import layout_session  # noqa: E402

WINDOW_PS = 30.0

parser = argparse.ArgumentParser()
parser.add_argument("--db", help="layout database in place of the latest stage's")
parser.add_argument("--stage", default="cts", help="stage of that database")
parser.add_argument("--window", type=float, default=WINDOW_PS)
parser.add_argument("--report", default="build/owncheck_scratch/lane_offsets/lane_offsets.rst")
args = parser.parse_args()


def fail(figure):
    print(f"CHECK lane_offsets FAIL {figure}")
    sys.exit(1)


arrivals = {}
labels = set()
# Both corners time the same database, even if a newer stage lands meanwhile.
if args.db:
    stage, database = args.stage, pathlib.Path(args.db)
else:
    stage, database = layout_session.latest_stage()
for corner in ("ss", "ff"):
    try:
        table, label = layout_session.run_corner(
            "checks/dac_arrivals.tcl", corner, "lane_offsets",
            database=database, stage=stage)
    except RuntimeError as error:
        fail(str(error))
    labels.add(label)
    with open(table) as rows:
        for row in csv.DictReader(rows, delimiter="\t"):
            key = (corner, row["group"], row["pin"], row["launch"], row["analysis"])
            arrivals.setdefault(key, []).append(float(row["arrival_ps"]))

# Within one analysis (max or min slews), each offset sets the lane's
# latest arrival against the clock's earliest and the other way round,
# because the clock pin comes through either of its edge's two flops while
# a lane may switch either way in either cycle.
lines = []
worst = 0.0
outside = []
for corner in ("ss", "ff"):
    for group in ("i", "q"):
        clock = f"dac_{group}_clk"
        lanes = [f"dac_{group}_data[{bit}]" for bit in range(14)] + [f"dac_{group}_mark"]
        for lane in lanes:
            for launch in ("rise", "fall"):
                offsets = []
                for analysis in ("max", "min"):
                    try:
                        lane_arrivals = arrivals[(corner, group, lane, launch, analysis)]
                        clock_arrivals = arrivals[(corner, group, clock, launch, analysis)]
                    except KeyError:
                        fail(f"no arrival for {lane} or {clock} ({launch}, {analysis}, {corner})")
                    offsets += [min(lane_arrivals) - max(clock_arrivals), max(lane_arrivals) - min(clock_arrivals)]
                early = min(offsets)
                late = max(offsets)
                inside = -args.window <= early and late <= args.window
                if not inside:
                    outside.append(f"{lane} {launch} {corner.upper()}")
                worst = max(worst, abs(early), abs(late))
                lines.append((lane, launch, corner.upper(), early, late, "yes" if inside else "no"))

# Table
label = "; ".join(sorted(labels))
header = ("Lane", "Edge", "Corner", "Earliest (ps)", "Latest (ps)", "Inside")
widths = [max(len(header[column]), *(len(f"{line[column]:.1f}" if isinstance(line[column], float)
                                        else line[column]) for line in lines)) for column in range(6)]
rule = " ".join("=" * width for width in widths)


def cells(values):
    return " ".join((f"{value:.1f}" if isinstance(value, float) else value).ljust(width)
                    for value, width in zip(values, widths)).rstrip()


report = pathlib.Path(args.report)
report.parent.mkdir(parents=True, exist_ok=True)
title = "DAC lane offsets"
report.write_text("\n".join(
    [title, "=" * len(title), ""]
    + textwrap.wrap(f"Offsets of each lane at its pin against its group's forwarded clock at its pin, "
                    f"launched by the same core_clk edge, without derates or uncertainty ({label}). "
                    f"The window is +/-{args.window:.0f} ps.", 78)
    + ["", rule, cells(header), rule]
    + [cells(line) for line in lines] + [rule, ""]))

figure = f"worst {worst:.1f} ps of {args.window:.0f}, {len(outside)} of {len(lines)} outside ({label}), table {report}"
if outside:
    print("outside: " + ", ".join(outside[:10]) + (" ..." if len(outside) > 10 else ""))
    fail(figure)
print(f"CHECK lane_offsets PASS {figure}")
