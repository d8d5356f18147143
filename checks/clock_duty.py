#!/usr/bin/env python3
"""Duty cycle of the forwarded clocks at their pins, at SS and FF."""
import argparse
import csv
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import layout_session  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--db", help="layout database in place of the latest stage's")
parser.add_argument("--stage", default="cts", help="stage of that database")
parser.add_argument("--limits", type=float, nargs=2, default=(47.0, 53.0))
args = parser.parse_args()


def fail(figure):
    print(f"CHECK clock_duty FAIL {figure}")
    sys.exit(1)


low, high = args.limits
results = []
labels = set()
passed = True
# Both corners time the same database, even if a newer stage lands meanwhile.
if args.db:
    stage, database = args.stage, pathlib.Path(args.db)
else:
    stage, database = layout_session.latest_stage()
for corner in ("ss", "ff"):
    try:
        table, label = layout_session.run_corner(
            "checks/dac_arrivals.tcl", corner, "clock_duty",
            database=database, stage=stage)
    except RuntimeError as error:
        fail(str(error))
    labels.add(label)
    arrivals = {}
    period = None
    with open(table) as rows:
        for row in csv.DictReader(rows, delimiter="\t"):
            if row["launch"] == "period":
                period = float(row["arrival_ps"])
            elif row["pin"].endswith("_clk"):
                key = (row["pin"], row["launch"], row["analysis"])
                arrivals.setdefault(key, []).append(float(row["arrival_ps"]))
    if not period:
        fail(f"no core_clk period at {corner}")

    # The high phase runs from the pin's rise after a rising edge to its fall
    # after the next falling edge. Each edge comes through one of two flops
    # (a flop or its twin, alternating), so every rise is paired with every
    # fall within one analysis, which bounds both pairings that occur.
    for pin in ("dac_i_clk", "dac_q_clk"):
        phases = []
        for analysis in ("max", "min"):
            try:
                rises = arrivals[(pin, "rise", analysis)]
                falls = arrivals[(pin, "fall", analysis)]
            except KeyError:
                fail(f"no arrival at {pin} ({analysis}, {corner})")
            if len(rises) != 2 or len(falls) != 2:
                fail(f"expected two launching flops per edge at {pin} ({analysis}, {corner})")
            phases += [fall - rise for rise in rises for fall in falls]
        shortest = min(phases)
        longest = max(phases)
        duty = (100 * shortest / period, 100 * longest / period)
        inside = low <= duty[0] and duty[1] <= high
        passed &= inside
        results.append(f"{pin} {corner.upper()} {duty[0]:.1f}-{duty[1]:.1f}%")
        print(f"{pin} {corner.upper()}: high phase {shortest:.1f} to {longest:.1f} ps of {period:.0f},"
              f" duty {duty[0]:.1f} to {duty[1]:.1f}% ({'inside' if inside else 'outside'} {low:.0f} to {high:.0f}%)")

figure = f"{', '.join(results)} ({'; '.join(sorted(labels))})"
if not passed:
    fail(figure)
print(f"CHECK clock_duty PASS {figure}")
