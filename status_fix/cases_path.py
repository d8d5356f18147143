#!/usr/bin/env python3
"""Point a source copy's bench runs at the copy's own case folder."""
import json
import pathlib
import re
import sys

path = pathlib.Path(sys.argv[1])
design = json.loads(path.read_text())
cases = f"+cases={path.parent / 'tests' / 'cases'}/"
runs = [re.sub(r"\+cases=\S+", cases, run) for run in design["bench"]["plusargs"]]
moved = sum(old != new for old, new in zip(design["bench"]["plusargs"], runs))
design["bench"]["plusargs"] = runs
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"{path}: {moved} runs read their cases from {cases[7:]}")
