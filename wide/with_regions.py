#!/usr/bin/env python3
"""Runs a region script of release 2.2 or 2.4 on release 3.0's floorplan.

The island plan and the decap regions (spares/island_plan.py and
spares/decap_regions.py) import region_plan from compact/, whose outlines
look for 256x64 banks. This runner loads wide/region_plan.py under that
name first, so the script's own import finds it already loaded and reads
3.0's banks, and the script itself runs unchanged.

Usage: with_regions.py SCRIPT [ARGUMENTS ...]
"""
import os
import runpy
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import region_plan  # noqa: E402,F401

if len(sys.argv) < 2:
    sys.exit(__doc__.strip().splitlines()[-1])
script = sys.argv.pop(1)
sys.argv[0] = script
runpy.run_path(script, run_name="__main__")
