#!/usr/bin/env python3
"""Clock-path slew at each corner and mode, where the constraints limit it."""
import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import layout_session  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--constraints", default="constraints", help="folder of the mode SDC files")
parser.add_argument("--db", help="layout database in place of the latest stage's")
parser.add_argument("--stage", default="cts", help="stage of that database")
args = parser.parse_args()


def fail(figure):
    print(f"CHECK clock_slew FAIL {figure}")
    sys.exit(1)


# Limits by mode
# common.sdc is sourced by every mode, so a limit there binds them all.
folder = pathlib.Path(args.constraints)
pattern = re.compile(r"^\s*set_max_transition\s+(?=.*-clock_path)(?:-\S+\s+)*?([0-9.]+)", re.M)
shared = pattern.findall((folder / "common.sdc").read_text()) if (folder / "common.sdc").is_file() else []
limits = {}
for sdc in sorted(folder.glob("*.sdc")):
    if sdc.name == "common.sdc":
        continue
    found = pattern.findall(sdc.read_text()) + shared
    if found:
        limits[sdc] = min(float(value) for value in found)

if not limits:
    print(f"CHECK clock_slew PASS not applicable: no set_max_transition -clock_path in {folder}/*.sdc,"
          " so the constraints set no clock-path slew limit to measure")
    sys.exit(0)

if args.db:
    stage, database = args.stage, pathlib.Path(args.db)
else:
    stage, database = layout_session.latest_stage()
if stage in ("place", "global_place", None):
    fail(f"clock-path slew limit set, but no clock tree yet (latest stage {stage})")

figures = []
over = 0
for sdc, limit in limits.items():
    mode = sdc.stem
    for corner in ("ss", "ff"):
        try:
            table, label = layout_session.run_corner(
                "checks/clock_slew.tcl", corner, "clock_slew", database=database, stage=stage,
                settings={"FUNC_SDC": str(sdc), "CHECK_MODE": mode, "CHECK_SLEW_LIMIT": str(limit)})
        except RuntimeError as error:
            fail(str(error))
        with open(table) as rows:
            pins = list(csv.DictReader(rows, delimiter="\t"))
        if not pins:
            fail(f"no clock-network pin found in {mode} at {corner}")
        worst = max(pins, key=lambda pin: float(pin["slew_ps"]))
        failing = [pin for pin in pins if float(pin["slew_ps"]) > limit]
        over += len(failing)
        figures.append(f"{mode} {corner.upper()} {float(worst['slew_ps']):.1f} of {limit:g} ps"
                       f" ({len(failing)} of {len(pins)} pins over)")
        for pin in failing[:5]:
            print(f"{mode} {corner.upper()}: {pin['pin']} {pin['slew_ps']} ps")

figure = f"{', '.join(figures)} ({label})"
if over:
    fail(figure)
print(f"CHECK clock_slew PASS {figure}")
