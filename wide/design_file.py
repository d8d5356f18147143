#!/usr/bin/env python3
"""Names release 3.0's macros in its design file.

Release 3.0's design file is written like release 2.4's (fast/design_file.py,
then gated/design_file.py for the case folders), from 3.0's own source copy.
The envelope banks are fakeram_256x128 in place of fakeram_256x64, so the
design file's macro list is changed to match; nothing else is.

Usage: design_file.py --design build/medaka_pgc_wide/design.json
"""
import argparse
import json
import pathlib
import sys

OLD_BANK = "fakeram_256x64"
NEW_BANK = "fakeram_256x128"

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
args = parser.parse_args()

path = pathlib.Path(args.design)
design = json.loads(path.read_text())
macros = design.get("macros", [])
if macros.count(OLD_BANK) != 1:
    sys.exit(f"design_file: {path} does not list {OLD_BANK} once: {macros}")
design["macros"] = [NEW_BANK if macro == OLD_BANK else macro for macro in macros]
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"{path}: macros {' '.join(design['macros'])}")
