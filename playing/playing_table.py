#!/usr/bin/env python3
"""Table of every release on the whole-run and the playing basis.

The playing basis comes from make playing's runs (build/signoff/playing_KEY
and its own IR check). The whole-run basis of releases 1.0 to 2.3 comes
from each release's sign-off run and own checks in the checkout given by
--signoff-root, and that of releases 2.4 and 3.0 from their whole-run
measurements.
A missing report or an unread line fails the table.
"""
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="make playing's own-check folder")
parser.add_argument("--run", required=True, help="name of the playing run")
parser.add_argument("--signoff-root", default=".", help="checkout whose make signoff gives the whole-run basis")
parser.add_argument("--signoff-run", default="this checkout's make signoff", help="name of that run")
parser.add_argument("--keys", nargs="+", required=True)
args = parser.parse_args()

# Release, sign-off folder and own-check folder of its whole run
RELEASES = {
    "1_0": ("1.0", "medaka_pgc", "owncheck"),
    "1_1": ("1.1", "medaka_pgc-mute", "owncheck_mute"),
    "2_0": ("2.0", "medaka_pgc-compact", "owncheck_compact"),
    "2_1": ("2.1", "medaka_pgc-fast", "owncheck_fast"),
    "2_2": ("2.2", "medaka_pgc-spares", "owncheck_spares"),
    "2_3": ("2.3", "medaka_pgc-metal", "owncheck_metal"),
    "2_4": ("2.4", None, None),
    "3_0": ("3.0", None, None),
}
LIMIT_PCT = 3.0

problems = []


def power(folder):
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file():
        problems.append(f"no {report}")
        return None
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        problems.append(f"no power figures in {report}")
        return None
    return figures["power_mw"], figures["macro_power_mw"]


def stated(path):
    path = pathlib.Path(path)
    if not path.is_file():
        problems.append(f"no {path}")
        return None
    match = re.search(r"^CHECK ir_drop (PASS|FAIL) VDD ([\d.]+) mV \(([\d.]+)%.*VSS ([\d.]+) mV \(([\d.]+)%",
                      path.read_text(), re.M)
    if not match:
        problems.append(f"no stated-case line in {path}")
        return None
    return float(match.group(2)), float(match.group(3)), float(match.group(4)), float(match.group(5))


rows = []
for key in args.keys:
    if key.endswith("_whole"):
        continue
    release, signoff_name, owncheck = RELEASES[key]
    playing = power(f"build/signoff/playing_{key}")
    playing_case = stated(f"{args.out}/{key}/ir_drop.txt")
    if signoff_name:
        root = pathlib.Path(args.signoff_root)
        whole = power(root / "build/signoff" / signoff_name)
        whole_case = stated(root / "build" / owncheck / "ir_drop/stdout.txt")
        whole_run = args.signoff_run
    else:
        whole = power(f"build/signoff/playing_{key}_whole")
        whole_case = stated(f"{args.out}/{key}_whole/ir_drop.txt")
        whole_run = args.run
    rows.append((release, whole, whole_case, playing, playing_case, whole_run))

if problems:
    for problem in problems:
        print(f"playing_table: {problem}")
    print("CHECK playing_table FAIL a measurement is missing")
    sys.exit(1)


def cells(pair):
    return pair[0] - pair[1]


head = ["release", "cells, whole run / playing (mW)", "macros playing (mW)",
        "stated case VDD, whole run / playing (mV)", "stated case VSS, whole run / playing (mV)", "while playing"]
lines = [f"Run {args.run} gives the playing basis, and {args.signoff_run} the whole-run basis of 1.0 to 2.3.", "",
         ".. list-table::", "   :header-rows: 1", ""]
lines += [("   * - " if k == 0 else "     - ") + cell for k, cell in enumerate(head)]
misses = []
for release, whole, whole_case, playing, playing_case, whole_run in rows:
    worst = max(playing_case[1], playing_case[3])
    held = worst <= LIMIT_PCT
    if not held:
        misses.append(release)
    cells_row = [release, f"{cells(whole):.2f} / {cells(playing):.2f}", f"{playing[1]:.2f}",
                 f"{whole_case[0]:.1f} / {playing_case[0]:.1f}", f"{whole_case[2]:.1f} / {playing_case[2]:.1f}",
                 f"{'within' if held else 'missed'} 3% ({worst:.2f}%)"]
    lines += [("   * - " if k == 0 else "     - ") + cell for k, cell in enumerate(cells_row)]
text = "\n".join(lines) + "\n"
pathlib.Path(args.out, "playing_table.rst").write_text(text)
print(text, end="")
print(f"CHECK playing_table PASS {len(rows)} releases measured; over 3% while playing: {', '.join(misses) or 'none'}")
