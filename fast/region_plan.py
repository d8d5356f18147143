#!/usr/bin/env python3
"""Cell area per region of release 2.1: planned and placed.

Release 2.0's method (compact/region_plan.py, whose functions are used
unchanged) with the units' areas taken from the grade's own trial placement
and carrier and mixer cells shared into channel A and the east region, so
that the growth at 800 ps does not land in the south-east area.

Usage: region_plan.py --unit-def trial_placed.def --floorplan-def floorplan.def
                      [--placed-def placed.def] [--out report.txt]
"""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "compact"))
import region_plan as compact_plan  # noqa: E402

LIMIT = 0.60

PLAN = dict(compact_plan.PLAN)
PLAN["u_carrier"] = {"channel_a": 0.1, "channel_b": 0.3, "east": 0.3, "south": 0.3}
PLAN["u_mixer"] = {"channel_b": 0.5, "east": 0.35, "south": 0.15}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit-def", required=True, help="placed DEF of the grade's trial netlist")
    parser.add_argument("--floorplan-def", required=True, help="floorplan DEF of the grade")
    parser.add_argument("--placed-def", help="placed or routed DEF of the grade")
    parser.add_argument("--out")
    parser.add_argument("--limit", type=float, default=LIMIT, help="planned share that no region may pass")
    args = parser.parse_args()

    sizes = compact_plan.lef_sizes()
    units = compact_plan.unit_areas(compact_plan.read_def(args.unit_def), sizes)
    floorplan = compact_plan.read_def(args.floorplan_def)
    boxes, free, _ = compact_plan.region_boxes(floorplan, sizes)

    planned = collections.Counter()
    lines = ["Unit areas of %s, um2:" % args.unit_def]
    for unit, value in units.most_common():
        share = PLAN.get(unit)
        if share is None:
            sys.exit("region_plan: unit %s has no row in the plan" % unit)
        for region, fraction in share.items():
            planned[region] += value * fraction
        shares = ", ".join("%s %.0f%%" % (region, 100 * fraction) for region, fraction in share.items())
        lines.append("  %-24s %8.1f  %s" % (unit, value, shares))
    lines.append("  %-24s %8.1f" % ("total", sum(units.values())))

    placed = None
    if args.placed_def:
        placed = compact_plan.placed_areas(compact_plan.read_def(args.placed_def), sizes, boxes,
                                           floorplan["fences"])

    lines.append("")
    header = "%-10s %9s %9s %8s" % ("region", "free um2", "plan um2", "plan %")
    if placed is not None:
        header += " %9s %8s" % ("placed", "placed %")
    lines.append(header)
    over = []
    for region in compact_plan.REGIONS:
        share = planned[region] / free[region]
        if share > args.limit:
            over.append(region)
        row = "%-10s %9.1f %9.1f %7.1f%%" % (region, free[region], planned[region], 100 * share)
        if placed is not None:
            row += " %9.1f %7.1f%%" % (placed[region], 100 * placed[region] / free[region])
        lines.append(row)
    total_free = sum(free.values())
    row = "%-10s %9.1f %9.1f %7.1f%%" % ("all", total_free, sum(planned.values()),
                                         100 * sum(planned.values()) / total_free)
    if placed is not None:
        row += " %9.1f %7.1f%%" % (sum(placed.values()), 100 * sum(placed.values()) / total_free)
        if placed.get("elsewhere"):
            row += "  (%.1f um2 outside every region)" % placed["elsewhere"]
    lines.append(row)
    lines.append("")
    for region in compact_plan.REGIONS:
        box = boxes.get(region)
        where = "x %.2f-%.2f, y %.2f-%.2f um" % tuple(box[i] for i in (0, 2, 1, 3)) if box else "as fenced"
        lines.append("  %-10s %s (%s)" % (region, compact_plan.REGION_TEXT[region], where))
    if over:
        lines.append("plan over %.0f%% in %s" % (100 * args.limit, ", ".join(over)))
    else:
        lines.append("plan within %.0f%% in every region" % (100 * args.limit))

    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
