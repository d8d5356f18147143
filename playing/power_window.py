#!/usr/bin/env python3
"""Power window of a release's pulse train, from its own workload run.

The release's testbench plays its workload run (the plusargs and the first
clock's period that the sign-off gives it) under playing/window_probe.sv,
which prints the edge at which the first fire is taken and every fall of
the markers at the pins. The window runs from the core_clk edge before the
first fire to the last marker fall. The case files give the same span in
edges, and the two must agree.

  power_window.py --config signoff/X.toml --scratch DIR           prints it
  power_window.py --config signoff/X.toml --scratch DIR --check   compares
                                                                  [power]
"""
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--scratch", required=True)
parser.add_argument("--check", action="store_true")
parser.add_argument("--threads", default=os.environ.get("CHECK_THREADS", "4"))
args = parser.parse_args()

name = pathlib.Path(args.config).stem


def fail(figure):
    print(f"CHECK power_window FAIL {name}: {figure}")
    sys.exit(1)


config = tomllib.loads(pathlib.Path(args.config).read_text())
variables = config.get("vars", {})


def resolved(text):
    return re.sub(r"\$(\w+)", lambda match: variables[match.group(1)], text)


design_path = pathlib.Path(resolved(config["design"]))
if not design_path.is_file():
    fail(f"no design file {design_path}")
design = json.loads(design_path.read_text())
bench = design["bench"]
period = float(design["clocks"][0]["period_ns"])

# Workload run
runs = bench["plusargs"]
wanted = config.get("power", {}).get("workload")
if wanted:
    chosen = [run for run in runs if wanted in run or wanted == run.replace(" +", ",").lstrip("+")]
else:
    chosen = [run for run in runs if "workload" in run] or runs[:1]
if len(chosen) != 1:
    fail(f"{len(chosen)} workload runs in {design_path}")
run = chosen[0]
# A run without +cases reads the testbench's own default folder.
cases = re.search(r"\+cases=(\S+)", run)
stem = pathlib.Path(cases.group(1) if cases else "tests/cases") / "workload"

# Span in edges from the case files
# A timed entry holds edge, kind, a and b from the high word down, and kind 1
# is a fire. An expected word holds the two marker bits at 57:56.


def hex_words(path):
    if not path.is_file():
        fail(f"no case file {path}")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        try:
            words.append(int(line, 16))
        except ValueError:
            fail(f"unparsed line {number} of {path}")
    return words


timed = hex_words(pathlib.Path(f"{stem}_timed.hex"))
expect = hex_words(pathlib.Path(f"{stem}_expect.hex"))
fire_edges = [entry >> 96 for entry in timed if (entry >> 64) & 0xFFFFFFFF == 1 and entry >> 96 != 0xFFFFFFFF]
marked = [edge for edge, word in enumerate(expect) if (word >> 56) & 3 and word != (1 << 64) - 1]
if not fire_edges or not marked:
    fail(f"no fire or no marker in {stem}_*.hex")
case_span = marked[-1] + 1 - fire_edges[0]

# Workload run under the probe
scratch = pathlib.Path(args.scratch)
scratch.mkdir(parents=True, exist_ok=True)
simulator = shlex.split(os.environ.get("CHECK_SIM", ""))
if not simulator:
    fail("no simulator command (CHECK_SIM is empty)")
cells = scratch / "cells"
models = subprocess.run([sys.executable, "checks/cell_models.py",
                         os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"), str(cells)],
                        capture_output=True, text=True)
if models.returncode != 0:
    fail("cell models could not be written")
macro_models = [resolved(model) for macro in config.get("macro", []) for model in macro["model"]]
sources = ["playing/window_probe.sv"] + design["files"] + macro_models + bench["files"]
missing = [source for source in sources if not pathlib.Path(source).is_file()]
if missing:
    fail(f"missing {missing[0]}")
source_list = scratch / "sources.lst"
source_list.write_text("".join(f"{source}\n" for source in sources))
plusargs = run.split() + [f"+period_ns={period:g}"]
log = scratch / "workload.log"
with open(log, "w") as out:
    simulation = subprocess.run(simulator + ["window_probe", "1", str(source_list), str(cells / "cells.lst"),
                                             args.threads] + plusargs,
                                stdout=out, stderr=subprocess.STDOUT)
text = log.read_text()
if simulation.returncode != 0 or "BENCH PASS" not in text:
    fail(f"workload run did not pass (exit {simulation.returncode}, see {log})")
fires = [float(value) for value in re.findall(r"^WINDOW fire (\S+)", text, re.M)]
falls = [float(value) for value in re.findall(r"^WINDOW marker_fall (\S+)", text, re.M)]
if len(fires) != 1 or not falls:
    fail(f"{len(fires)} first fires and {len(falls)} marker falls in {log}")

# Window
from_ns = round(fires[0] - period, 3)
to_ns = round(falls[-1], 3)
pin_span = round((to_ns - fires[0]) / period, 3)
if pin_span != case_span:
    fail(f"pins give {pin_span} edges from the first fire to the last marker fall, the cases {case_span}")
figure = (f"from_ns = {from_ns:.1f}, to_ns = {to_ns:.1f} ({round((to_ns - from_ns) / period)} cycles"
          f" of {period:g} ns; first fire at {fires[0]:.3f} ns, case edge {fire_edges[0]};"
          f" last marker fall at {to_ns:.3f} ns, case edge {marked[-1] + 1})")
if not args.check:
    print(figure)
    sys.exit(0)

power = config.get("power", {})
stated = (power.get("from_ns"), power.get("to_ns"))
if stated[0] is None or stated[1] is None:
    fail("no [power] window in the configuration")
if abs(stated[0] - from_ns) > 0.0005 or abs(stated[1] - to_ns) > 0.0005:
    fail(f"[power] {stated[0]} to {stated[1]} ns, derived {figure}")
print(f"CHECK power_window PASS {name}: {figure}")
