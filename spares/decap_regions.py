#!/usr/bin/env python3
"""Region outlines for the decap stage, from the floorplan DEF.

Usage: decap_regions.py --floorplan-def floorplan.def --out regions.tsv
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "compact"))
import region_plan as compact_plan  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = compact_plan.lef_sizes()
    boxes, _, _ = compact_plan.region_boxes(compact_plan.read_def(args.floorplan_def), sizes)

    with open(args.out, "w") as out:
        out.write("# Region outlines of %s (compact/region_plan.py), um\n" % args.floorplan_def)
        out.write("region\tx1_um\ty1_um\tx2_um\ty2_um\n")
        for region in compact_plan.REGIONS:
            box = boxes.get(region)
            if box:
                out.write("%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % (region, *box))


if __name__ == "__main__":
    main()
