#!/usr/bin/env python3
"""Design file of release 2.1, generated from release 1.1's patched one.

Release 2.1 has release 1.1's function from the same patched source copy,
so its design file is that one with core_clk at 0.8 ns (period and
target) and the grade's functional constraints. The sign-off command
passes the first clock's period to every bench and gate-level run, so the
bench, gate-level runs, mutants and the power workload then run at
800 ps. The bench is the patched copy's with fast/bench.patch applied,
which lets its CONTROL writes land where pclk is not a whole number of
core periods. RTL and bench data are the patched copy's.

Usage: design_file.py --source build/medaka_pgc_mute/src/design.json
                      --bench-patch fast/bench.patch --out DIR
"""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

PERIOD_NS = 0.8
FUNC_SDC = "fast/func.sdc"

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="design file of the patched source copy")
parser.add_argument("--bench-patch", required=True)
parser.add_argument("--out", required=True, help="folder of the design file and the bench copy")
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
    sys.exit("design_file: core_clk is not the first and only core clock of the source design file")
clocks[0]["period_ns"] = PERIOD_NS
clocks[0]["target_ns"] = PERIOD_NS
design["flow"]["sdc"] = [FUNC_SDC]

# Bench copy with the grade's patch
source_root = pathlib.Path(args.source).parent
out = pathlib.Path(args.out)
bench_root = out / "src"
if bench_root.exists():
    shutil.rmtree(bench_root)
benches = []
for path in design["bench"]["files"]:
    relative = pathlib.Path(path).relative_to(source_root)
    target = bench_root / relative
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(path, target)
    benches.append(str(target))
applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(bench_root), "-i",
                          str(pathlib.Path(args.bench_patch).resolve())], capture_output=True, text=True)
if applied.returncode != 0:
    sys.exit(f"{args.bench_patch} does not apply:\n{applied.stdout}{applied.stderr}")
design["bench"]["files"] = benches

with open(out / "design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"{out / 'design.json'}: core_clk at {PERIOD_NS} ns, bench patched by {args.bench_patch}")
