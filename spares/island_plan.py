#!/usr/bin/env python3
"""Spare-island plan of release 2.2, derived from the floorplan.

Each logic region (release 2.0's control strip, channels A and B, the east
region and the south-east area, from compact/region_plan.py's outlines) gets
islands on a regular grid whose pitch keeps every point of the region within
REACH um (Manhattan, cell centre to spare centre) of each kind of spare. A
column region of width w gets one column of islands at its centre, at a pitch
of at most 2 * (REACH - PLAN_MARGIN - w / 2 - a - b), where a and b are the
largest offsets of a kind from the island's centre in x and y; the
south-east area gets one row. The fences cut the east region's column into
spans, each treated as a region of its own, and each fence has one more
island just west of it at its centre height. The plan is then read back:
every free site of the regions (rows less halos, blockages and fences) is
checked against the nearest spare of every kind, and the plan fails if one
is beyond reach.

Every island of the control strip, which holds the APB logic, carries one
pclk flop and one core_clk flop; the others carry two core_clk flops.

Usage: island_plan.py --floorplan-def floorplan.def --out islands.tsv
"""
import argparse
import math
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "compact"))
import region_plan as compact_plan  # noqa: E402

REACH = 20.0
# The plan keeps a margin for the legalizer, which moves island cells by a
# few sites around taps and keep-outs.
PLAN_MARGIN = 0.5
ROW = 0.27
SITE = 0.054
FENCE_KEEPOUT = 1.08

# The kit in three rows, west to east: (kind, master). The flops' kinds are
# given per island.
KIT_ROWS = [
    [("flop_a", "SDFHx1"), ("flop_b", "SDFHx1"), ("tielo", "TIELOx1"), ("tiehi", "TIEHIx1")],
    [("inv", "INVx1"), ("inv", "INVx1"), ("buf", "BUFx4"), ("nand2", "NAND2x1"), ("nand2", "NAND2x1"),
     ("nor2", "NOR2x1"), ("nor2", "NOR2x1")],
    [("and2", "AND2x2"), ("or2", "OR2x2"), ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"), ("ao22", "AO22x1"),
     ("xor2", "XOR2x2"), ("xnor2", "XNOR2x2")],
]
VT = "_ASAP7_75t_R"


def kit_layout(sizes):
    """Offsets (um, from the island's lower left) of each kit cell's centre."""
    cells = []
    width = 0.0
    for row, items in enumerate(KIT_ROWS):
        x = 0.0
        for kind, master in items:
            w = sizes[master + VT][0]
            cells.append((kind, master + VT, x + w / 2, row * ROW + ROW / 2, x))
            x += w
        width = max(width, x)
    return cells, width, len(KIT_ROWS) * ROW


def snap(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--without", type=int, action="append", default=[],
                        help="read the plan back with this island left out (a test of the read-back)")
    args = parser.parse_args()

    sizes = compact_plan.lef_sizes()
    floorplan = compact_plan.read_def(args.floorplan_def)
    boxes, _, core = compact_plan.region_boxes(floorplan, sizes)
    fences = sorted(floorplan["fences"], key=lambda f: -f[1])
    cells, width, height = kit_layout(sizes)
    a = max(abs(c[2] - width / 2) for c in cells)
    b = max(abs(c[3] - height / 2) for c in cells)

    islands = []  # (region, centre x, centre y, note)
    notes = []
    for region in ("strip", "channel_a", "channel_b", "east"):
        x0, y0, x1, y1 = boxes[region]
        w = x1 - x0
        pitch_max = 2 * (REACH - PLAN_MARGIN - w / 2 - a - b)
        # The east region is cut by the fences and their keep-outs into
        # spans, each with islands at half a pitch from its ends.
        spans = [(y0, y1)]
        if region == "east":
            spans = []
            bottom = y0
            for fence in sorted(fences, key=lambda f: f[1]):
                spans.append((bottom, fence[1]))
                bottom = fence[3]
            spans.append((bottom, y1))
        for low, high in spans:
            h = high - low
            count = math.ceil(h / pitch_max)
            pitch = h / count
            notes.append("%-9s column, %.2f x %.2f um (y %.2f to %.2f): pitch at most %.2f um, %d islands at %.2f um"
                         % (region, w, h, low, high, pitch_max, count, pitch))
            for k in range(count):
                islands.append([region, (x0 + x1) / 2, low + pitch / 2 + k * pitch, ""])
    x0, y0, x1, y1 = boxes["south"]
    w, h = x1 - x0, y1 - y0
    pitch_max = 2 * (REACH - PLAN_MARGIN - h / 2 - a - b)
    count = math.ceil(w / pitch_max)
    pitch = w / count
    notes.append("%-9s row, %.2f x %.2f um: pitch at most %.2f um, %d islands at %.2f um"
                 % ("south", w, h, pitch_max, count, pitch))
    for k in range(count):
        islands.append(["south", x0 + pitch / 2 + k * pitch, (y0 + y1) / 2, ""])

    # One island just west of each fence, at its centre height
    for fence in fences:
        islands.append(["east", fence[0] - FENCE_KEEPOUT - SITE - width / 2, (fence[1] + fence[3]) / 2,
                        "west of fence"])

    # Lower-left corners on the site and row grid
    rows = []
    for number, island in enumerate(sorted(islands, key=lambda i: (i[0] != "strip", i[1], i[2]))):
        region, cx, cy = island[:3]
        llx = snap(cx - width / 2 - core[0], SITE) + core[0]
        lly = snap(cy - height / 2 - core[1], 2 * ROW) + core[1]
        flops = ("pclk", "core_clk") if region == "strip" else ("core_clk", "core_clk")
        rows.append((number, region, llx, lly, flops, island[3]))

    # Read-back: every free site of the regions against each kind's nearest
    kinds = {}
    for number, region, llx, lly, flops, _ in rows:
        if number in args.without:
            continue
        for kind, master, ox, oy, _ in cells:
            if kind.startswith("flop"):
                kind = "flop_" + flops[0 if kind == "flop_a" else 1]
            kinds.setdefault(kind, []).append((llx + ox, lly + oy))
    kinds = {kind: numpy.array(points) for kind, points in kinds.items()}
    keepouts = list(floorplan["blockages"]) + list(floorplan["fences"])
    for name, master, x, y, orient, rest in floorplan["comps"]:
        if master.startswith("fakeram"):
            mw, mh = sizes[master]
            keepouts.append([x - 0.5, y - 1.08, x + mw + 0.5, y + mh + 1.08])
    worst = {}
    checked = 0
    for region in ("strip", "channel_a", "channel_b", "east", "south"):
        x0, y0, x1, y1 = boxes[region]
        xs = numpy.arange(x0 + SITE / 2, x1, SITE)
        for y in numpy.arange(y0 + ROW / 2, y1, ROW):
            free = numpy.ones(len(xs), dtype=bool)
            for k in keepouts:
                if k[1] <= y <= k[3]:
                    free &= ~((xs >= k[0]) & (xs <= k[2]))
            points = xs[free]
            if len(points) == 0:
                continue
            checked += len(points)
            for kind, spots in kinds.items():
                if kind == "flop_pclk" and region != "strip":
                    continue
                reach = (numpy.abs(points[:, None] - spots[None, :, 0]) + numpy.abs(y - spots[None, :, 1])).min(axis=1)
                index = int(reach.argmax())
                if reach[index] > worst.get(kind, (0,))[0]:
                    worst[kind] = (float(reach[index]), region, float(points[index]), float(y))

    with open(args.out, "w") as out:
        out.write("# Generated by spares/island_plan.py from %s. Columns: island, region, lower-left x and y (um),\n"
                  "# clock of flop a and flop b, note.\n" % args.floorplan_def)
        out.write("island\tregion\tx_um\ty_um\tflop_a\tflop_b\tnote\n")
        for number, region, llx, lly, flops, note in rows:
            out.write("%d\t%s\t%.3f\t%.3f\t%s\t%s\t%s\n" % (number, region, llx, lly, flops[0], flops[1], note))
    print("Island kit: %d cells, %.3f x %.2f um, %.3f um2; largest offsets of a kind %.2f um (x), %.2f um (y)"
          % (len(cells), width, height, sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells), a, b))
    for line in notes:
        print(line)
    print("Islands: %d, cells %d, area %.1f um2" % (len(rows), len(rows) * len(cells),
          len(rows) * sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells)))
    failed = False
    for kind in sorted(worst):
        d, region, x, y = worst[kind]
        print("  worst reach %-10s %5.2f um at (%.2f, %.2f) in %s" % (kind, d, x, y, region))
        failed |= d > REACH
    print("%d free sites read" % checked)
    if failed or checked == 0:
        sys.exit("island_plan: FAIL, a site lies beyond %.0f um of a spare kind" % REACH)
    print("island_plan: PASS, every free site within %.0f um of every kind" % REACH)


if __name__ == "__main__":
    main()
