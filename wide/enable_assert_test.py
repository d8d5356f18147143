#!/usr/bin/env python3
"""The bank enable assertion of release 3.0, on mutants of its enable terms.

Each mutant copies the release's source, changes one bank's term in the
registered enable of envelope_reader.sv and plays one bench run in the
simulator. That bank's enable_matches_request must fail in the run, and no other
bank's. The
unchanged copy plays the same run first and must pass, so that a failure
comes from the mutant.

  enable_assert_test.py --config signoff/medaka_pgc_wide.toml --scratch DIR
"""
import argparse
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

ENABLE = "bank_enable <= (rel_valid_next ? release_bank_next : pulse_bank_next) || merge_bank_next || write_next;"

# Name, bank, and the enable's new right-hand side
MUTANTS = [
    ("write term of bank 5 dropped", 5,
     "(rel_valid_next ? release_bank_next : pulse_bank_next) || merge_bank_next || (write_next && b != 5);"),
    ("read term added to bank 2", 2,
     "(rel_valid_next ? release_bank_next : pulse_bank_next) || merge_bank_next || write_next"
     " || (b == 2 && pulse_read_next);"),
    ("merge read term of bank 6 dropped", 6,
     "(rel_valid_next ? release_bank_next : pulse_bank_next) || (merge_bank_next && b != 6) || write_next;"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--scratch", required=True)
parser.add_argument("--test", default="ramp")
parser.add_argument("--threads", default=os.environ.get("CHECK_THREADS", "4"))
parser.add_argument("--drop-assertion", action="store_true",
                    help="take the assertion out of every copy, the check's own bad input")
args = parser.parse_args()


def fail(figure):
    print(f"CHECK enable_assertion FAIL {figure}")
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
runs = [run for run in bench["plusargs"] if f"+test={args.test} " in f"{run} "]
if len(runs) != 1:
    fail(f"{len(runs)} bench runs of test {args.test} in {design_path}")
reader = [path for path in design["files"] if path.endswith("/envelope_reader.sv")]
if len(reader) != 1:
    fail(f"no single envelope_reader.sv in {design_path}")
reader_text = pathlib.Path(reader[0]).read_text()
if reader_text.count(ENABLE) != 1:
    fail(f"the registered enable is not written once as expected in {reader[0]}")
if args.drop_assertion:
    reader_text = re.sub(r"enable_matches_request : assert property.*?;\n", "", reader_text, flags=re.S)

simulator = shlex.split(os.environ.get("CHECK_SIM", ""))
if not simulator:
    fail("no simulator command (CHECK_SIM is empty)")
scratch = pathlib.Path(args.scratch)
if scratch.exists():
    shutil.rmtree(scratch)
scratch.mkdir(parents=True)
cells = scratch / "cells"
models = subprocess.run([sys.executable, "checks/cell_models.py",
                         os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"), str(cells)],
                        capture_output=True, text=True)
if models.returncode != 0:
    fail("cell models could not be written")
macro_models = [resolved(model) for macro in config.get("macro", []) for model in macro["model"]]
libraries = scratch / "libraries.lst"
libraries.write_text("".join(f"{path}\n" for path in [*(cells / "cells.lst").read_text().split(), *macro_models]))


def play(label, text):
    folder = scratch / label
    folder.mkdir()
    mutated = folder / "envelope_reader.sv"
    mutated.write_text(text)
    sources = [str(mutated) if path == reader[0] else path for path in design["files"]] + bench["files"]
    listing = folder / "sources.lst"
    listing.write_text("".join(f"{source}\n" for source in sources))
    log = folder / "run.log"
    with open(log, "w") as out:
        result = subprocess.run(simulator + [bench["top"], "1", str(listing), str(libraries), args.threads]
                                + runs[0].split() + [f"+period_ns={period:g}"],
                                stdout=out, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text(), log


# Unchanged copy
status, text, log = play("unchanged", reader_text)
if status != 0 or "BENCH PASS" not in text or "enable_matches_request" in text:
    fail(f"the unchanged copy does not pass test {args.test} (exit {status}, see {log})")
print(f"unchanged: test {args.test} passes")

# Mutants
caught = 0
for number, (name, bank, enable) in enumerate(MUTANTS, 1):
    status, text, log = play(f"mutant_{number}", reader_text.replace(ENABLE, "bank_enable <= " + enable))
    lines = [line for line in text.splitlines() if "enable_matches_request" in line]
    on_bank = [line for line in lines if f"gen_bank[{bank}]" in line]
    others = [line for line in lines if f"gen_bank[{bank}]" not in line]
    if on_bank and not others:
        caught += 1
        print(f"mutant {number} ({name}): gen_bank[{bank}].enable_matches_request fails, {len(on_bank)} lines")
    else:
        print(f"mutant {number} ({name}): its bank's assertion does not fail alone "
              f"({len(on_bank)} lines on bank {bank}, {len(others)} on others, see {log})")

if caught != len(MUTANTS):
    fail(f"{caught} of {len(MUTANTS)} enable mutants fail their bank's assertion")
print(f"CHECK enable_assertion PASS {len(MUTANTS)} of {len(MUTANTS)} enable mutants fail their bank's "
      f"assertion in test {args.test}, the unchanged copy passes")
