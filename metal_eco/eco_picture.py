#!/usr/bin/env python3
"""Picture of the release 2.3 layout with the used spares and the ECO's nets.

The left panel is the whole die, the right one the control strip around the
used islands at a larger scale.

Usage: eco_picture.py --def final.def --used used_spares.tsv --nets rerouted.txt --out picture.png [--title TEXT]
"""
import argparse
import csv
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "compact"))
sys.path.insert(0, os.path.join(here, "..", "checks"))
import region_plan as compact_plan  # noqa: E402
from congestion_map import Canvas  # noqa: E402

MACRO = (196, 226, 170)
CELL = (170, 170, 170)
SPARE = (90, 120, 200)
USED = (220, 30, 30)
WIRE = (20, 20, 20)
FENCE = (240, 170, 40)
PAPER = (255, 255, 255)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--nets", required=True, help="the ECO's rerouted nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title")
    args = parser.parse_args()

    sizes = compact_plan.lef_sizes()
    layout = compact_plan.read_def(args.def_file)
    units = layout["units"]
    with open(args.used) as handle:
        used = {row["instance"] for row in csv.DictReader((line for line in handle if not line.startswith("#")),
                                                             delimiter="\t")}
    eco_nets = {line.strip() for line in open(args.nets) if line.strip()}
    if not used or not eco_nets:
        sys.exit("eco_picture: no used spare or no ECO net")

    # Wire segments of the ECO's nets
    text = open(args.def_file).read()
    nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = []
    for found in re.finditer(r"^\s*- (\S+)(.*?);", nets_text, re.M | re.S):
        if found.group(1) not in eco_nets:
            continue
        for path in re.split(r"\+ ROUTED|NEW", found.group(2))[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            segments.extend(zip(points, points[1:]))

    cells = []
    for name, master, x, y, orient, rest in layout["comps"]:
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = MACRO if master.startswith("fakeram") else USED if name in used else \
            SPARE if name.startswith("spare_") else CELL
        cells.append((x, y, x + w, y + h, kind))
    used_boxes = [cell for cell in cells if cell[4] is USED]
    zoom = [min(c[0] for c in used_boxes) - 12, min(c[1] for c in used_boxes) - 12,
            max(c[2] for c in used_boxes) + 12, max(c[3] for c in used_boxes) + 12]
    for a, b in segments:
        zoom = [min(zoom[0], a[0] - 2, b[0] - 2), min(zoom[1], a[1] - 2, b[1] - 2),
                max(zoom[2], a[0] + 2, b[0] + 2), max(zoom[3], a[1] + 2, b[1] + 2)]

    die = layout["die"]
    scale, zoom_scale = 3.0, 12.0
    margin, legend = 16, 64
    die_width = round((die[2] - die[0]) * scale)
    die_height = round((die[3] - die[1]) * scale)
    zoom_width = round((zoom[2] - zoom[0]) * zoom_scale)
    zoom_height = round((zoom[3] - zoom[1]) * zoom_scale)
    width = die_width + zoom_width + 3 * margin
    height = max(die_height, zoom_height) + 2 * margin + 20 + legend
    canvas = Canvas(width, height)
    canvas.text(margin, margin, (args.title or os.path.basename(args.def_file)).upper())
    top = margin + 20

    def panel(left, window, factor, grow):
        pixels_high = round((window[3] - window[1]) * factor)
        pixels_wide = round((window[2] - window[0]) * factor)
        canvas.fill(left, top, pixels_wide, pixels_high, PAPER)

        def box(x1, y1, x2, y2, rgb, extra=0):
            x1, y1 = max(x1, window[0]), max(y1, window[1])
            x2, y2 = min(x2, window[2]), min(y2, window[3])
            if x2 <= x1 or y2 <= y1:
                return
            low = left + int((x1 - window[0]) * factor) - extra
            high = left + max(int((x2 - window[0]) * factor), int((x1 - window[0]) * factor) + 1) + extra
            upper = top + pixels_high - max(int((y2 - window[1]) * factor), int((y1 - window[1]) * factor) + 1) - extra
            lower = top + pixels_high - int((y1 - window[1]) * factor) + extra
            low, high = max(low, left), min(high, left + pixels_wide)
            upper, lower = max(upper, top), min(lower, top + pixels_high)
            if high > low and lower > upper:
                canvas.fill(low, upper, high - low, lower - upper, rgb)

        for fence in layout["fences"]:
            box(*fence, FENCE)
        for x1, y1, x2, y2, rgb in cells:
            if rgb is not USED:
                box(x1, y1, x2, y2, rgb)
        # A wire is drawn at least a pixel wide, since its centre line has no width
        half = 0.5 / factor
        for (ax, ay), (bx, by) in segments:
            box(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, WIRE)
        for x1, y1, x2, y2, rgb in used_boxes:
            box(x1, y1, x2, y2, USED, extra=grow)

    panel(margin, die, scale, 2)
    panel(2 * margin + die_width, zoom, zoom_scale, 0)

    left = margin
    row = height - legend + 8
    for rgb, label in ((CELL, "CELLS"), (SPARE, "SPARES LEFT"), (USED, "USED SPARES %d" % len(used_boxes)),
                       (WIRE, "ECO NETS %d" % len(eco_nets)), (MACRO, "SRAM"), (FENCE, "FENCES")):
        if left + 20 + len(label) * 12 > width - margin:
            left = margin
            row += 22
        canvas.fill(left, row, 14, 14, rgb)
        canvas.text(left + 20, row + 1, label)
        left += 20 + len(label) * 12 + 16
    canvas.write_png(args.out)
    print("eco_picture: %s, %d used spares, %d net segments, zoom %.1f-%.1f x %.1f-%.1f um"
          % (args.out, len(used_boxes), len(segments), zoom[0], zoom[2], zoom[1], zoom[3]))


if __name__ == "__main__":
    main()
