#!/usr/bin/env python3
"""Distance from each cell to the nearest spare of every kind, for spare_check.tcl.

Usage: spare_check.py --cells cells.tsv --spares spares.tsv --kinds "inv buf ... flop_pclk"
"""
import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from island_plan import REACH  # noqa: E402


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--kinds", required=True)
    args = parser.parse_args()

    cells = read_table(args.cells)
    spares = read_table(args.spares)
    places = numpy.array([(float(c["x_um"]), float(c["y_um"])) for c in cells]).reshape(-1, 2)
    clocks = [set(c["clocks"].split(",")) for c in cells]

    # One line per kind: kind, cells judged, spares, worst distance (um),
    # its cell and place, and the cells beyond reach. A flop kind
    # (flop_<clock>) is judged only for the cells of its clock.
    print("reach\t%.3f" % REACH)
    for kind in args.kinds.split():
        if kind.startswith("flop_"):
            clock = kind[len("flop_"):]
            judged = numpy.array([clock in c for c in clocks], dtype=bool)
        else:
            judged = numpy.ones(len(cells), dtype=bool)
        points = numpy.array([(float(s["x_um"]), float(s["y_um"])) for s in spares if s["kind"] == kind])
        count = int(judged.sum())
        if count == 0:
            print("%s\t0\t%d\t0.000\t-\t0.000\t0.000\t0" % (kind, len(points)))
            continue
        if len(points) == 0:
            print("%s\t%d\t0\tinf\t-\t0.000\t0.000\t%d" % (kind, count, count))
            continue
        # Nearest spare by blocks of cells, to bound the distance matrix
        nearest = numpy.empty(len(cells))
        for start in range(0, len(cells), 4096):
            block = places[start:start + 4096]
            distance = numpy.abs(block[:, None, :] - points[None, :, :]).sum(axis=2)
            nearest[start:start + 4096] = distance.min(axis=1)
        nearest[~judged] = -1.0
        worst = int(nearest.argmax())
        beyond = int((nearest > REACH + 1e-6).sum())
        print("%s\t%d\t%d\t%.3f\t%s\t%.3f\t%.3f\t%d" % (kind, count, len(points), nearest[worst],
              cells[worst]["instance"], places[worst][0], places[worst][1], beyond))


if __name__ == "__main__":
    main()
