#!/usr/bin/env python3
"""Picture of a release 2.2 layout with its spare islands and decap.

Usage: island_picture.py --def final.def --out picture.png [--scale PX_PER_UM] [--title TEXT]
"""
import argparse
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "compact"))
sys.path.insert(0, os.path.join(here, "..", "checks"))
import region_plan as compact_plan  # noqa: E402
from congestion_map import Canvas  # noqa: E402

MACRO = (196, 226, 170)
CELL = (150, 150, 150)
DECAP = (90, 120, 200)
SPARE = (220, 30, 30)
FENCE = (240, 170, 40)
INK = (0, 0, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--title", help="caption, by default the DEF's name")
    args = parser.parse_args()

    sizes = compact_plan.lef_sizes()
    layout = compact_plan.read_def(args.def_file)
    die = layout["die"]
    scale = args.scale
    margin = 16
    legend = 70
    width = round((die[2] - die[0]) * scale) + 2 * margin
    height = round((die[3] - die[1]) * scale) + 2 * margin + 20 + legend
    canvas = Canvas(width, height)
    canvas.text(margin, margin, (args.title or os.path.basename(args.def_file)).upper())
    top = margin + 20
    die_pixels = round((die[3] - die[1]) * scale)

    def box(x1, y1, x2, y2, rgb, grow=0):
        left = margin + int((x1 - die[0]) * scale) - grow
        right = margin + max(int((x2 - die[0]) * scale), int((x1 - die[0]) * scale) + 1) + grow
        upper = top + die_pixels - max(int((y2 - die[1]) * scale), int((y1 - die[1]) * scale) + 1) - grow
        lower = top + die_pixels - int((y1 - die[1]) * scale) + grow
        left, right = max(left, 0), min(right, width)
        upper, lower = max(upper, 0), min(lower, height)
        if right > left and lower > upper:
            canvas.fill(left, upper, right - left, lower - upper, rgb)

    canvas.fill(margin, top, width - 2 * margin, die_pixels, (255, 255, 255))
    for fence in layout["fences"]:
        box(*fence, FENCE)
    spares = []
    counts = {"cells": 0, "decap": 0, "spares": 0}
    for name, master, x, y, orient, rest in layout["comps"]:
        if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fakeram"):
            box(x, y, x + w, y + h, MACRO)
        elif name.startswith("spare_"):
            spares.append((x, y, x + w, y + h))
        elif master.startswith("DECAP"):
            box(x, y, x + w, y + h, DECAP)
            counts["decap"] += 1
        else:
            box(x, y, x + w, y + h, CELL)
            counts["cells"] += 1
    # Islands on top, drawn a pixel larger so that each shows at this scale
    for spare in spares:
        box(*spare, SPARE, grow=1)
    counts["spares"] = len(spares)

    left = margin
    row = height - legend + 8
    for rgb, label in ((CELL, "CELLS %d" % counts["cells"]), (DECAP, "DECAP %d" % counts["decap"]),
                       (SPARE, "SPARES %d" % counts["spares"]), (MACRO, "SRAM"), (FENCE, "FENCES")):
        canvas.fill(left, row, 14, 14, rgb)
        canvas.text(left + 20, row + 1, label)
        left += 20 + len(label) * 12 + 16
        if left > width - 160:
            left = margin
            row += 24
    canvas.write_png(args.out)
    print("island_picture: %s, %d spare cells" % (args.out, counts["spares"]))


if __name__ == "__main__":
    main()
