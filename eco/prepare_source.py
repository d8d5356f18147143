#!/usr/bin/env python3
"""Patched copy of the release 1.0 sources for the release 1.1 ECO."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# Copy of the 1.0 sources
for folder in ["rtl", "tb", "tests/cases", "model"]:
    shutil.copytree(folder, out / folder)
shutil.copy("design.json", out / "design.json")

# Patches, in order
for patch in args.patches:
    applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(out), "-i",
                              str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    if applied.returncode != 0:
        sys.exit(f"{patch} does not apply:\n{applied.stdout}{applied.stderr}")

# Paths of the copy
# The sign-off command and the testbench run from the project's root, so the
# copy's design file names its own files through the build folder.
design = json.loads((out / "design.json").read_text())


def moved(path):
    return str(out / path) if (out / path).exists() else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"{out}: {len(args.patches)} patches applied")
