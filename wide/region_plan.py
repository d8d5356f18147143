#!/usr/bin/env python3
"""Logic regions of release 3.0's floorplan.

Release 2.0's regions (compact/region_plan.py) around the eight 256x128
banks: the control strip, channels A and B, the east region, the south-east
area and the fences, with the free area of each. The spare-island plan, the
decap regions and the floorplan picture read their outlines from here.
"""
import glob
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
BANK_MASTER = "fakeram_256x128"
TABLE_MASTER = "fakeram7_128x64"
REGIONS = ["strip", "channel_a", "channel_b", "east", "south", "fences"]


def lef_sizes():
    sizes = {}
    files = glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [os.path.join(LEF_DIR, m + ".lef") for m in (BANK_MASTER, TABLE_MASTER)]
    if len(files) < 5:
        sys.exit("region_plan: cell LEFs not found under " + LEF_DIR)
    for path in files:
        macro = None
        for line in open(path):
            found = re.match(r"MACRO (\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if not start:
        return ""
    end = text.index("END " + name, start.end())
    return text[start.end():end]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = None
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    comps = []
    for found in re.finditer(r"^\s*- (\S+) (\S+)((?:(?!;).)*?)\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)((?:(?!;).)*);",
                             section(text, "COMPONENTS"), re.M | re.S):
        name = found.group(1).replace("\\", "")
        comps.append((name, found.group(2), int(found.group(5)) / units, int(found.group(6)) / units,
                      found.group(7), found.group(8)))
    nets = []
    for found in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        pins = re.findall(r"\( (\S+) \S+ \)", found.group(2))
        nets.append([p.replace("\\", "") for p in pins if p != "PIN"])
    blockages = []
    for found in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES"), re.S):
        blockages.append([int(v) / units for v in found.groups()])
    regions = []
    for found in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "REGIONS")):
        regions.append([int(v) / units for v in found.groups()[1:]])
    return {"die": die, "comps": comps, "nets": nets, "blockages": blockages, "fences": regions,
            "rows": rows, "units": units}


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


def region_boxes(floorplan, sizes):
    """Outlines of the regions, and the free area (rows minus keep-outs) of each."""
    comps = floorplan["comps"]
    banks = [(x, y, sizes[m][0], sizes[m][1]) for n, m, x, y, o, rest in comps if m == BANK_MASTER]
    tables = [(x, y, sizes[m][0], sizes[m][1]) for n, m, x, y, o, rest in comps if m == TABLE_MASTER]
    columns = sorted(set(b[0] for b in banks))
    if len(columns) != 4 or len(tables) != 2:
        sys.exit("region_plan: expected four bank columns and two tables in the floorplan")
    bank_w = banks[0][2]
    rows = floorplan["rows"]
    row_h = 0.27
    core = [min(int(r[0]) for r in rows) / floorplan["units"], min(int(r[1]) for r in rows) / floorplan["units"],
            max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / floorplan["units"],
            max(int(r[1]) for r in rows) / floorplan["units"] + row_h]
    block_bottom = min(b[1] for b in banks)
    table_right = max(t[0] + t[2] for t in tables)
    boxes = {
        "strip": [core[0], core[1], columns[0], core[3]],
        "channel_a": [columns[0] + bank_w, core[1], columns[1], core[3]],
        "channel_b": [columns[2] + bank_w, block_bottom, columns[3], core[3]],
        "east": [columns[3] + bank_w, block_bottom, core[2], core[3]],
        "south": [table_right, core[1], core[2], block_bottom],
    }
    # Free area: the rows that survive (taps and keep-outs removed), less the
    # halos, blockages and fences inside each region.
    row_boxes = []
    for r in rows:
        x, y = int(r[0]) / floorplan["units"], int(r[1]) / floorplan["units"]
        row_boxes.append([x, y, x + int(r[2]) * int(r[3]) / floorplan["units"], y + row_h])
    keepouts = []
    for name, master, x, y, orient, rest in comps:
        if master.startswith("fakeram"):
            width, height = sizes[master]
            halo = re.search(r"HALO (\d+) (\d+) (\d+) (\d+)", rest)
            h = [int(v) / floorplan["units"] for v in halo.groups()] if halo else [0, 0, 0, 0]
            keepouts.append([x - h[0], y - h[1], x + width + h[2], y + height + h[3]])
    keepouts += floorplan["blockages"]
    fences = floorplan["fences"]
    free = {}
    for region, box in boxes.items():
        total = sum(overlap(box, row) for row in row_boxes)
        # Keep-outs overlap each other, so they are taken off row by row.
        taken = 0.0
        for row in row_boxes:
            piece = [max(box[0], row[0]), max(box[1], row[1]), min(box[2], row[2]), min(box[3], row[3])]
            if piece[2] <= piece[0] or piece[3] <= piece[1]:
                continue
            spans = []
            for k in keepouts + fences:
                if k[1] < piece[3] and k[3] > piece[1]:
                    spans.append((max(k[0], piece[0]), min(k[2], piece[2])))
            spans = sorted(s for s in spans if s[1] > s[0])
            covered, reach = 0.0, piece[0]
            for left, right in spans:
                left = max(left, reach)
                if right > left:
                    covered += right - left
                    reach = right
            taken += covered * (piece[3] - piece[1])
        free[region] = total - taken
    fence_free = sum((f[2] - f[0]) * (f[3] - f[1]) for f in fences)
    boxes["fences"] = None
    free["fences"] = fence_free
    return boxes, free, core
