#!/usr/bin/env python3
"""Design file of release 2.1, generated from release 1.1's patched one.

Release 2.1 has release 1.1's function from the same patched source copy,
so its design file is that one with core_clk at 0.8 ns (period and
target) and the grade's functional constraints. The sign-off command
passes the first clock's period to every bench and gate-level run, so the
bench, gate-level runs, mutants and the power workload then run at
800 ps. Everything else is copied unchanged.

Usage: design_file.py --source build/medaka_pgc_mute/src/design.json --out FILE
"""
import argparse
import json
import sys

PERIOD_NS = 0.8
FUNC_SDC = "fast/func.sdc"

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="design file of the patched source copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
    sys.exit("design_file: core_clk is not the first and only core clock of the source design file")
clocks[0]["period_ns"] = PERIOD_NS
clocks[0]["target_ns"] = PERIOD_NS
design["flow"]["sdc"] = [FUNC_SDC]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
