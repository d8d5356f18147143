#!/usr/bin/env python3
"""Launch offset of every DAC lane against its forwarded clock, at SS and FF."""
import argparse
import csv
import pathlib
import subprocess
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
parser.add_argument("--timed", help="output folder of the sign-off run whose window slacks go beside the offsets")
parser.add_argument("--run", help="name of the run that the table comes from")
parser.add_argument("--inputs", nargs="+", default=["rtl", "constraints", "flow", "design.json", "tools/synth.tcl",
                                                     "tools/tools.mk", "tools/gds.mk"],
                    help="files and folders whose last commit names the layout that the table describes")
args = parser.parse_args()

LAYOUT_INPUTS = args.inputs + [":(exclude)*.rst"]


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

# Timed window slack of every lane from the sign-off run, worst of both edges
slacks = {}
if args.timed:
    for corner in ("SS", "FF"):
        facts = pathlib.Path(args.timed) / "timing" / "func" / corner / "sta.tsv"
        if not facts.is_file():
            fail(f"no sign-off timing at {facts}")
        with open(facts) as rows:
            for row in csv.reader(rows, delimiter="\t"):
                if len(row) >= 6 and row[0] == "slack" and row[2] in ("output setup", "output hold"):
                    side = "setup" if row[2] == "output setup" else "hold"
                    slacks[(corner.lower(), row[5], side)] = float(row[4]) * 1000.0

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
                line = (lane, launch, corner.upper(), early, late, "yes" if inside else "no")
                if args.timed:
                    try:
                        line += (slacks[(corner, lane, "setup")], slacks[(corner, lane, "hold")])
                    except KeyError:
                        fail(f"no sign-off window slack for {lane} at {corner.upper()}")
                lines.append(line)

# Table
label = "; ".join(sorted(labels))
header = ("Lane", "Edge", "Corner", "Earliest (ps)", "Latest (ps)", "Inside")
if args.timed:
    header += ("Setup slack (ps)", "Hold slack (ps)")
columns = len(header)
widths = [max(len(header[column]), *(len(f"{line[column]:.1f}" if isinstance(line[column], float)
                                        else line[column]) for line in lines)) for column in range(columns)]
rule = " ".join("=" * width for width in widths)


def cells(values):
    return " ".join((f"{value:.1f}" if isinstance(value, float) else value).ljust(width)
                    for value, width in zip(values, widths)).rstrip()


try:
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", *LAYOUT_INPUTS],
                            capture_output=True, text=True, check=True).stdout.strip()
except (OSError, subprocess.CalledProcessError):
    commit = ""
if not commit:
    fail("no commit of the layout inputs (git log failed)")
source = f"run {args.run}, " if args.run else ""
report = pathlib.Path(args.report)
report.parent.mkdir(parents=True, exist_ok=True)
title = "DAC lane offsets"
text = (f"Offsets of each lane at its pin against its group's forwarded clock at its pin, "
        f"launched by the same core_clk edge, without derates or uncertainty ({label}). "
        f"The window is +/-{args.window:.0f} ps.")
if args.timed:
    text += (" Beside them are the setup and hold slack of the timed window at the lane's pin "
             "in the sign-off timing, with derates and uncertainty, the worse of the two edges. "
             "The target is judged on the timed slack.")
report.write_text("\n".join(
    [f".. Generated by checks/lane_offsets.py (make lane-offsets) from the final layout of {source}"
     f"whose RTL, constraints, flow and tools are at commit {commit}. Do not edit.", "",
     title, "=" * len(title), ""]
    + textwrap.wrap(text, 78)
    + ["", rule, cells(header), rule]
    + [cells(line) for line in lines] + [rule, ""]))

figure = f"worst {worst:.1f} ps of {args.window:.0f}, {len(outside)} of {len(lines)} outside ({label}), table {report}"
if outside:
    print("outside: " + ", ".join(outside[:10]) + (" ..." if len(outside) > 10 else ""))
    fail(figure)
print(f"CHECK lane_offsets PASS {figure}")
