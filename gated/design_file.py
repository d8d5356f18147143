#!/usr/bin/env python3
"""Points the bench runs of a release's design file at its own case folder.

Release 2.3's bench patch names 2.3's source copy in every run's +cases,
so release 2.4's design file, written by fast/design_file.py from 2.4's
copy, would read 2.3's build folder. Every run's +cases is replaced by
the folder given, which must hold the cases.

The bench of release 2.4 also reads its own case folder, which is listed
beside the copy's cases with --data.

Usage: design_file.py --design build/medaka_pgc_gated/design.json
                      --cases build/medaka_pgc_gated/source/tests/cases/
                      --data gated/cases
"""
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--cases", required=True)
parser.add_argument("--data", nargs="*", default=[])
args = parser.parse_args()

cases = args.cases.rstrip("/") + "/"
if not pathlib.Path(cases).is_dir():
    sys.exit(f"design_file: no case folder {cases}")

path = pathlib.Path(args.design)
design = json.loads(path.read_text())
runs = design["bench"]["plusargs"]
moved = []
for run in runs:
    if len(re.findall(r"\+cases=\S+", run)) != 1:
        sys.exit(f"design_file: run '{run}' has no single +cases")
    moved.append(re.sub(r"\+cases=\S+", f"+cases={cases}", run))
design["bench"]["plusargs"] = moved
for folder in args.data:
    if not pathlib.Path(folder).is_dir():
        sys.exit(f"design_file: no data folder {folder}")
design["bench"]["data"] = [cases.rstrip("/")] + [folder.rstrip("/") for folder in args.data]
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"{path}: {len(moved)} runs read their cases from {cases}")
