#!/usr/bin/env python3
"""Floorplan of release 3.0 from its final DEF, drawn for the README.

Macros, logic regions, DDR fences, the macro clock gates and the pin
groups are drawn, with the main data flow as arrows. The power mesh and
the wiring are left out.

Usage: floorplan_picture.py --def build/medaka_pgc_wide/final/medaka_pgc.def --out doc/images/floorplan_3_0.png
"""
import argparse
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches  # noqa: E402
import matplotlib.pyplot as plt  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import region_plan  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = region_plan.lef_sizes()
layout = region_plan.read_def(args.def_path)
boxes, _, core = region_plan.region_boxes(layout, sizes)
text = open(args.def_path).read()
units = layout["units"]

# Pins by group
GROUPS = [
    ("DAC I", r"dac_i_", "#c0392b"),
    ("DAC Q", r"dac_q_", "#8e44ad"),
    ("fire", r"fire_", "#d35400"),
    ("sync", r"sync_", "#b7950b"),
    ("APB", r"(pclk|presetn|p[a-z]+)$|p(addr|wdata|rdata)", "#1e8449"),
    ("clock, reset", r"core_(clk|rst_n)", "#2e4053"),
    ("scan", r"scan_", "#7f8c8d"),
]
pins = {}
for found in re.finditer(r"^\s*- (\S+) \+ NET (?:(?!;).)*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                         region_plan.section(text, "PINS"), re.M | re.S):
    name = found.group(1).split("[")[0]
    if name in ("VDD", "VSS"):
        continue
    for label, pattern, colour in GROUPS:
        if re.match(pattern, name):
            pins.setdefault(label, []).append((int(found.group(2)) / units, int(found.group(3)) / units))
            break
    else:
        sys.exit(f"floorplan_picture: pin {name} is in no group")

die = layout["die"]
figure, axes = plt.subplots(figsize=(5.2, 7.4), dpi=110)
axes.set_xlim(die[0] - 14, die[2] + 14)
axes.set_ylim(die[1] - 8, die[3] + 8)
axes.set_aspect("equal")
axes.axis("off")
axes.add_patch(patches.Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, lw=1.2))

# Logic regions
REGIONS = {
    "strip": ("control strip\nAPB, FIFO,\nwrite port,\ntime base,\nfire unit,\nqueues", "#d6eaf8"),
    "channel_a": ("channel A", "#e8f8f5"),
    "channel_b": ("channel B\nenvelope\nreader,\nmixer", "#e8f8f5"),
    "east": ("east\noutput\nstage", "#fdebd0"),
    "south": ("south-east\ncarrier, mixer", "#fdebd0"),
}
for region, (label, colour) in REGIONS.items():
    x0, y0, x1, y1 = boxes[region]
    axes.add_patch(patches.Rectangle((x0, y0), x1 - x0, y1 - y0, color=colour, lw=0))
    axes.text((x0 + x1) / 2, (y0 + y1) / 2 + (25 if region in ("strip", "channel_b") else 0), label,
              ha="center", va="center", fontsize=5.5)

# Macros and their clock gates
macros = {}
for name, master, x, y, orient, rest in layout["comps"]:
    if master.startswith("fakeram"):
        width, height = sizes[master]
        macros[name.rsplit(".u_bank", 1)[0].rsplit(".u_macro", 1)[0]] = (x, y, width, height)
        axes.add_patch(patches.Rectangle((x, y), width, height, facecolor="#aeb6bf", edgecolor="#566573", lw=0.5))
        bank = re.search(r"gen_bank\[(\d+)\]", name)
        table = re.search(r"u_table_(hi|lo)", name)
        label = f"bank {bank.group(1)}" if bank else f"table {table.group(1)}"
        axes.text(x + width / 2, y + height / 2, label, ha="center", va="center", fontsize=5)
gates = 0
for name, master, x, y, orient, rest in layout["comps"]:
    if master.startswith("ICGx5"):
        owner = re.sub(r"\.u_(hi|lo)_clock_gate\..*", r".u_table_\1", name.split(".u_clock_gate")[0])
        target = [box for key, box in macros.items() if key == owner]
        if not target:
            continue
        mx, my, mw, mh = target[0]
        axes.plot([x, mx + mw / 2], [y, my + mh / 2], color="#117a65", lw=0.4)
        axes.plot(x, y, marker="s", ms=2.2, color="#117a65")
        gates += 1

# DDR fences
for x0, y0, x1, y1 in layout["fences"]:
    axes.add_patch(patches.Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="#c0392b", lw=1.0, ls="--"))
axes.text(core[2] - 5, layout["fences"][0][3] + 2, "DDR\nfences", ha="center", fontsize=5, color="#c0392b")

# Pin groups
for label, pattern, colour in GROUPS:
    points = pins.get(label, [])
    if not points:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axes.scatter(xs, ys, s=3, color=colour, zorder=3)
    mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
    west = mean_x < (die[0] + die[2]) / 2
    south = mean_y < die[1] + 5
    if south:
        axes.text(mean_x, die[1] - 5, label, ha="center", va="top", fontsize=6, color=colour)
    else:
        offset = 7.0 if label == "fire" else 1.5
        axes.text(die[0] - offset if west else die[2] + 1.5, mean_y, label, ha="right" if west else "left",
                  va="center", fontsize=6, color=colour, rotation=90)


# Data flow
def arrow(start, end, label=None):
    axes.annotate("", xy=end, xytext=start, arrowprops=dict(arrowstyle="->", color="#1b2631", lw=1.1))
    if label:
        axes.text((start[0] + end[0]) / 2, (start[1] + end[1]) / 2 + 2.5, label, ha="center", fontsize=5,
                  color="#1b2631")


strip = boxes["strip"]
east_x = (boxes["east"][0] + boxes["east"][2]) / 2
arrow((strip[0] + 2, 150), (macros["u_envelope_reader.gen_bank[0]"][0] + 5, 150), "writes")
arrow((strip[2] - 3, 60), (boxes["channel_b"][0] + 4, 60), "fires, queue heads")
arrow((boxes["channel_b"][0] + 7, 30), ((boxes["south"][0] + boxes["south"][2]) / 2, 12), "envelope")
arrow((boxes["south"][2] - 8, 12), (east_x, boxes["east"][1] + 12), "samples")
for x0, y0, x1, y1 in layout["fences"]:
    arrow((east_x - 2, boxes["east"][1] + 14), ((x0 + x1) / 2 - 2, y0))
    arrow((x1 - 1, (y0 + y1) / 2), (die[2], (y0 + y1) / 2))

banks = sum(1 for key in macros if "gen_bank" in key)
axes.set_title(f"Release 3.0 floorplan: {banks} banks, 2 tables, {gates} macro clock gates", fontsize=7)
figure.tight_layout()
figure.savefig(args.out)
print(f"{args.out}: {len(macros)} macros, {gates} clock gates, {sum(len(v) for v in pins.values())} pins")
