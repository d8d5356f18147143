#!/usr/bin/env python3
"""Scan shift simulation through every chain of the latest layout netlist."""
import argparse
import csv
import os
import pathlib
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--stage", help="layout stage to write the netlist from (default: the latest)")
parser.add_argument("--netlist", help="simulate this netlist instead of writing one")
parser.add_argument("--chains", default="build/medaka_pgc/global_place/scan_chains.tsv")
parser.add_argument("--scratch", default="build/owncheck_scratch/scan_shift")
args = parser.parse_args()

build = pathlib.Path(os.environ.get("BUILD_DIR", "build/medaka_pgc"))
scratch = pathlib.Path(args.scratch)
scratch.mkdir(parents=True, exist_ok=True)
simulator = shlex.split(os.environ.get("CHECK_SIM", ""))
layout_tool = shlex.split(os.environ.get("CHECK_PNR", ""))
threads = os.environ.get("CHECK_THREADS", "4")


def fail(figure):
    print(f"CHECK scan_shift FAIL {figure}")
    sys.exit(1)


# Stitched chains
chain_file = pathlib.Path(args.chains)
if not chain_file.is_file():
    fail(f"no chain list {chain_file}")
stitched = {}
with open(chain_file) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        stitched.setdefault(int(row["chain"]), []).append(row["edge"])
if sorted(stitched) != list(range(8)):
    fail(f"chain list has chains {sorted(stitched)}, not 0 to 7")

# Netlist of the latest layout stage
netlist = args.netlist
if netlist is None:
    stages = [args.stage] if args.stage else ["final", "route", "cts", "place"]
    stage = next((name for name in stages if (build / name / "medaka_pgc.odb").is_file()), None)
    if stage is None:
        fail(f"no layout database among {stages}")
    if not layout_tool:
        fail("no layout tool command (CHECK_PNR is empty)")
    netlist = str(scratch / f"{stage}.v")
    written = subprocess.run(
        layout_tool + [str(scratch / "write_netlist.log"), "checks/write_netlist.tcl"],
        env={**os.environ, "NETLIST_STAGE": stage, "NETLIST_FILE": netlist},
        stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if written.returncode != 0 or not pathlib.Path(netlist).is_file():
        fail(f"netlist of stage {stage} could not be written")
if not pathlib.Path(netlist).is_file():
    fail(f"no netlist {netlist}")

# Cell models and the run
cells = scratch / "cells"
models = subprocess.run(
    [sys.executable, "checks/cell_models.py",
     os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"), str(cells)])
if models.returncode != 0 or not simulator:
    fail("no simulator command or cell models")

longest = max(len(flops) for flops in stitched.values())
cycles = 2 * longest + 64
sources = scratch / "sources.lst"
macro_models = sorted(str(path) for path in pathlib.Path("sim").glob("*.sv"))
sources.write_text("\n".join(macro_models + [netlist, "checks/scan_shift_tb.sv", f"+cycles={cycles}"]) + "\n")
log = scratch / "sim.log"
with open(log, "w") as out:
    run = subprocess.run(simulator + ["scan_shift_tb", "1", str(sources), str(cells / "cells.lst"), threads],
                         stdout=out, stderr=subprocess.STDOUT)
samples = re.findall(r"^SHIFT (\d+) ([01xz]{8}) ([01xz]{8})$", log.read_text(), re.M)
if run.returncode != 0 or len(samples) != cycles:
    fail(f"simulation ended after {len(samples)} of {cycles} cycles (exit {run.returncode}, see {log})")

# Chain k is bit k, the rightmost character of each vector.
failures = []
rows = []
for chain in range(8):
    stream_in = [sample[1][7 - chain] for sample in samples]
    stream_out = [sample[2][7 - chain] for sample in samples]
    edges = stitched[chain]
    length = len(edges)
    inversion = length % 2
    falling = edges.count("fall")

    # Every SDFH and SDFL drives the next scan input from QN, so a chain of
    # N flops shows its input inverted when N is odd. It shows it N cycles
    # later, or N - 1 when falling-edge flops lead the chain, because the
    # first of them takes its bit in the cycle it is driven and the first
    # rising flop half a cycle after the last of them.
    if edges[:falling] != ["fall"] * falling:
        failures.append(chain)
        rows.append(f"chain {chain}: a falling-edge flop follows a rising one in the stitched list")
        continue
    expected = length - (1 if falling else 0)
    measured = None
    for delay in range(1, cycles - 32):
        for flip in (0, 1):
            if all(stream_out[t] in "01" and int(stream_out[t]) == int(stream_in[t - delay]) ^ flip
                   for t in range(delay, cycles)):
                measured = (delay, flip)
                break
        if measured:
            break

    if measured is None:
        state = "no intact pattern"
        failures.append(chain)
    elif measured != (expected, inversion):
        state = f"shifts in {measured[0]} cycles with inversion {measured[1]}, expected {expected} and {inversion}"
        failures.append(chain)
    else:
        state = "intact"
    compared = cycles - expected
    rows.append(f"chain {chain}: {length} flops ({falling} falling), {expected} cycles, inversion {inversion},"
                f" {compared} bits compared, {state}")

for row in rows:
    print(row)
figure = f"{8 - len(failures)}/8 chains intact, lengths {' '.join(str(len(stitched[c])) for c in range(8))}"
if failures:
    fail(f"{figure}; failing chains {failures}")
print(f"CHECK scan_shift PASS {figure} ({pathlib.Path(netlist).name})")
