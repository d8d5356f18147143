#!/usr/bin/env python3
"""Four-state reset simulation of the RTL and the synthesized netlist."""
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/medaka_pgc/synth/medaka_pgc.v")
parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design file's")
parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
parser.add_argument("--bench", default="tb/reset_xcheck_tb.sv")
parser.add_argument("--scratch", default="build/owncheck_scratch/reset_xcheck")
parser.add_argument("--seed", default="1")
args = parser.parse_args()

simulator = shlex.split(os.environ.get("CHECK_SIM", ""))
threads = os.environ.get("CHECK_THREADS", "4")
scratch = pathlib.Path(args.scratch)
scratch.mkdir(parents=True, exist_ok=True)
bench = args.bench
macro_models = sorted(str(path) for path in pathlib.Path("sim").glob("*.sv"))


def fail(figure):
    print(f"CHECK reset_xcheck FAIL {figure}")
    sys.exit(1)


if not simulator:
    fail("no simulator command (CHECK_SIM is empty)")

# Cell models
cells = scratch / "cells"
models = subprocess.run(
    [sys.executable, "checks/cell_models.py",
     os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"), str(cells)])
if models.returncode != 0:
    fail("cell models could not be written")

rtl_files = args.rtl or json.load(open(args.design))["files"]
views = {
    "rtl": rtl_files + macro_models + [bench],
    "netlist": macro_models + [args.netlist, bench],
}

figures = []
passed = True
for view, sources in views.items():
    missing = [name for name in sources if not pathlib.Path(name).is_file()]
    if missing:
        figures.append(f"{view}: missing {missing[0]}")
        passed = False
        continue

    source_list = scratch / f"{view}.lst"
    source_list.write_text("".join(f"{name}\n" for name in sources))
    log = scratch / f"{view}.log"
    with open(log, "w") as out:
        run = subprocess.run(
            simulator + ["reset_xcheck_tb", args.seed, str(source_list), str(cells / "cells.lst"), threads],
            stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text()

    counts = dict(re.findall(r"(\w+_unknown|dac_high_in_reset) (\d+)", text))
    view_passed = run.returncode == 0 and "XCHECK PASS" in text and len(counts) == 3
    if not view_passed:
        passed = False
        for line in text.splitlines():
            if "UNKNOWN" in line or "rror" in line:
                print(f"{view}: {line.strip()}")
                break
    if counts:
        figures.append(f"{view}: dac_unknown={counts.get('dac_unknown', '?')}"
                       f" control_unknown={counts.get('control_unknown', '?')}"
                       f" dac_high_in_reset={counts.get('dac_high_in_reset', '?')}")
    else:
        figures.append(f"{view}: no result (exit {run.returncode}, see {log})")

print(f"CHECK reset_xcheck {'PASS' if passed else 'FAIL'} {'; '.join(figures)}")
sys.exit(0 if passed else 1)
