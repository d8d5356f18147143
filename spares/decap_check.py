#!/usr/bin/env python3
"""Decap check of release 2.2, on the layout after the last placement stage.

Usage: decap_check.py --def final.def --floorplan-def floorplan.def --caps spares/decap_cap.tsv
                      [--power instances.tsv --vdd 0.7 --clock-ghz 1.25] [--out report.txt]
"""
import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "compact"))
import region_plan as compact_plan  # noqa: E402

REGIONS = ["strip", "channel_a", "channel_b", "east", "south", "fences", "elsewhere"]
FENCE_KEEPOUT = 1.08
# Clearance at the SRAMs' pin edges, kept for their input hold buffers
PIN_CLEARANCE = 2.0
ROTATED = ("E", "W", "FE", "FW")
NOT_LOGIC = ("DECAP", "FILLER", "TAPCELL", "fakeram")


class CheckFailed(Exception):
    pass


def fail_on_read(function, *args, what):
    try:
        return function(*args)
    except SystemExit as error:
        raise CheckFailed("%s: %s" % (what, error))
    except (OSError, UnicodeDecodeError) as error:
        raise CheckFailed("%s unreadable: %s" % (what, error))
    except (AttributeError, ValueError, IndexError, KeyError) as error:
        raise CheckFailed("%s not parsed (%s: %s)" % (what, type(error).__name__, error))


def read_layout(path):
    """The DEF by compact/region_plan.py's reader, with the placement status,
    named fences and fence membership that it leaves out."""
    layout = compact_plan.read_def(path)
    text = open(path).read()
    header = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not header or not re.search(r"^END DESIGN\s*$", text, re.M):
        raise ValueError("no COMPONENTS section or no END DESIGN")
    status = {}
    master_of = {}
    member = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", compact_plan.section(text, "COMPONENTS"), re.M | re.S):
        name = found.group(1).replace("\\", "")
        body = found.group(3)
        placement = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\b", body)
        status[name] = placement.group(1) if placement else "UNPLACED"
        master_of[name] = found.group(2)
        region = re.search(r"\+ REGION (\S+)", body)
        if region:
            member[name] = region.group(1)
    placed = sum(1 for value in status.values() if value != "UNPLACED")
    if len(status) != int(header.group(1)) or placed != len(layout["comps"]):
        raise ValueError("%d components declared, %d read, %d placed of which %d read with a place"
                         % (int(header.group(1)), len(status), placed, len(layout["comps"])))
    fences = {}
    for found in re.finditer(r"^\s*- (\S+)((?:\s*\( -?\d+ -?\d+ \)){2,})(.*?);", compact_plan.section(text, "REGIONS"),
                             re.M | re.S):
        kind = re.search(r"\+ TYPE (\S+)", found.group(3))
        if kind and kind.group(1) != "FENCE":
            continue
        points = [int(v) / layout["units"] for v in re.findall(r"-?\d+", found.group(2))]
        fences[found.group(1)] = [points[i:i + 4] for i in range(0, len(points) - 3, 4)]
    patterns = []
    for found in re.finditer(r"^\s*- (\S+)(.*?);", compact_plan.section(text, "GROUPS"), re.M | re.S):
        region = re.search(r"\+ REGION (\S+)", found.group(2))
        if region:
            names = found.group(2)[:found.group(2).find("+")] if "+" in found.group(2) else found.group(2)
            patterns += [(pattern.replace("\\", ""), region.group(1)) for pattern in names.split()]
    layout.update(status=status, master_of=master_of, member=member, group_patterns=patterns, named_fences=fences)
    return layout


def region_of(name, layout):
    if name in layout["member"]:
        return layout["member"][name]
    for pattern, region in layout["group_patterns"]:
        if pattern == name or fnmatch.fnmatchcase(name, pattern):
            return region
    return None


def read_caps(path):
    caps = {}
    header = None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t") if "\t" in line else line.split()
        if header is None:
            header = fields
            if "master" not in header or "cap_fF" not in header:
                raise ValueError("header without master and cap_fF columns")
            continue
        row = dict(zip(header, fields))
        caps[row["master"]] = float(row["cap_fF"])
    if not caps:
        raise ValueError("no rows")
    return caps


def cap_of(master, caps):
    if master in caps:
        return caps[master]
    return caps.get(re.sub(r"_ASAP7_75t_\w+$", "", master))


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if not {"instance", "cell", "total_w"} <= set(header):
            raise ValueError("header without instance, cell and total_w columns")
        name_at, cell_at, total_at = header.index("instance"), header.index("cell"), header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) > max(name_at, cell_at, total_at):
                power[fields[name_at]] = (fields[cell_at], float(fields[total_at]))
    if not power:
        raise ValueError("no rows")
    return power


def box_of(x, y, orient, size):
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b, margin=0.0):
    eps = 1e-6
    return (a[0] < b[2] + margin - eps and a[2] > b[0] - margin + eps and
            a[1] < b[3] + margin - eps and a[3] > b[1] - margin + eps)


def where(cx, cy, boxes, fence_boxes):
    for fence in fence_boxes:
        if fence[0] <= cx <= fence[2] and fence[1] <= cy <= fence[3]:
            return "fences"
    for region in REGIONS[:5]:
        box = boxes[region]
        if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
            return region
    return "elsewhere"


def check(args, lines):
    # Inputs
    for path in [args.def_file, args.floorplan_def, args.caps] + ([args.power] if args.power else []):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise CheckFailed("input missing or unreadable: %s" % path)

    sizes = fail_on_read(compact_plan.lef_sizes, what="cell LEFs")
    caps = fail_on_read(read_caps, args.caps, what="caps table %s" % args.caps)
    floorplan = fail_on_read(compact_plan.read_def, args.floorplan_def, what="floorplan DEF %s" % args.floorplan_def)
    boxes, _, _ = fail_on_read(compact_plan.region_boxes, floorplan, sizes, what="region outlines")
    layout = fail_on_read(read_layout, args.def_file, what="DEF %s" % args.def_file)
    power = fail_on_read(read_power, args.power, what="power table %s" % args.power) if args.power else None

    # Keep-outs of the layout, with the floorplan's where the layout lacks them
    blockages = list(layout["blockages"])
    blockages += [b for b in floorplan["blockages"] if b not in blockages]
    fences = dict(layout["named_fences"])
    if not fences and floorplan["fences"]:
        raise CheckFailed("the DEF has no fences but the floorplan has %d" % len(floorplan["fences"]))
    fence_boxes = [box for rects in fences.values() for box in rects]
    macros = []
    pin_bands = []
    for name, master, x, y, orient, rest in layout["comps"]:
        if master.startswith("fakeram") or "HALO" in rest:
            if master not in sizes:
                raise CheckFailed("no LEF size for macro %s (%s)" % (name, master))
            box = box_of(x, y, orient, sizes[master])
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
            margin = [int(v) / layout["units"] for v in halo.groups()] if halo else [0, 0, 0, 0]
            macros.append((name, box, [box[0] - margin[0], box[1] - margin[1],
                                       box[2] + margin[2], box[3] + margin[3]]))
            # The SRAMs' signal pins lie on their west edge as drawn, east
            # once mirrored or turned.
            if master.startswith("fakeram"):
                edge = box[0] if orient in ("N", "FS") else box[2]
                pin_bands.append((name, [edge - PIN_CLEARANCE, box[1], edge + PIN_CLEARANCE, box[3]]))

    # Decap cells
    problems = []
    cells = collections.Counter()
    area = collections.Counter()
    cap = collections.Counter()
    masters = collections.Counter()
    near_fence = 0
    for name, master, x, y, orient, rest in layout["comps"]:
        if not master.startswith("DECAP"):
            continue
        masters[master] += 1
        if master.startswith("DECAPx2b"):
            problems.append("%s is a %s, which has no simulation model" % (name, master))
        value = cap_of(master, caps)
        if value is None:
            problems.append("%s: master %s is not in the caps table" % (name, master))
            value = 0.0
        if master not in sizes:
            problems.append("%s: no LEF size for %s" % (name, master))
            continue
        if layout["status"].get(name) != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, layout["status"].get(name)))
        box = box_of(x, y, orient, sizes[master])
        for macro, body, halo in macros:
            if overlaps(box, body):
                problems.append("%s lies in macro %s" % (name, macro))
            elif overlaps(box, halo):
                problems.append("%s lies in the halo of macro %s" % (name, macro))
        for macro, band in pin_bands:
            if overlaps(box, band):
                problems.append("%s lies within %.1f um of the pin edge of %s" % (name, PIN_CLEARANCE, macro))
        for blockage in blockages:
            if overlaps(box, blockage):
                problems.append("%s lies in the placement blockage at (%.3f %.3f) (%.3f %.3f)" % (name, *blockage))
        owner = region_of(name, layout)
        for fence, rects in fences.items():
            if any(overlaps(box, rect) for rect in rects):
                if owner != fence:
                    problems.append("%s lies in fence %s but is not a member of it" % (name, fence))
            elif any(overlaps(box, rect, FENCE_KEEPOUT) for rect in rects):
                near_fence += 1
                problems.append("%s lies within the %.2f um keep-out of fence %s" % (name, FENCE_KEEPOUT, fence))
        region = where((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, boxes, fence_boxes)
        cells[region] += 1
        area[region] += (box[2] - box[0]) * (box[3] - box[1])
        cap[region] += value / 1000.0
    for name, state in layout["status"].items():
        if state == "UNPLACED" and layout["master_of"][name].startswith("DECAP"):
            problems.append("%s is not placed" % name)

    # Cell power by region, macros and physical cells aside
    cell_power = collections.Counter()
    unplaced_power = 0.0
    unplaced_count = 0
    if power is not None:
        where_cell = {}
        for name, master, x, y, orient, rest in layout["comps"]:
            if master.startswith(NOT_LOGIC) or master not in sizes:
                continue
            box = box_of(x, y, orient, sizes[master])
            where_cell[name] = where((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, boxes, fence_boxes)
        for name, (cell, total) in power.items():
            if name in where_cell:
                cell_power[where_cell[name]] += total
            elif name not in layout["master_of"] and not cell.startswith(NOT_LOGIC):
                unplaced_power += total
                unplaced_count += 1

    # Report
    lines.append("Decap cells of %s, regions of %s" % (args.def_file, args.floorplan_def))
    header = "%-10s %7s %10s %8s" % ("region", "cells", "area um2", "C pF")
    if power is not None:
        header += " %9s %8s %12s" % ("power mW", "Q pC", "dV mV")
    lines.append(header)
    frequency = args.clock_ghz * 1e9
    for region in REGIONS + ["east+fences", "all"]:
        if region == "all":
            n, a, c, p = sum(cells.values()), sum(area.values()), sum(cap.values()), sum(cell_power.values())
        elif region == "east+fences":
            # The fences hold no decap, so their charge is drawn from the east region's.
            n, a, c, p = [sum(table[r] for r in ("east", "fences")) for table in (cells, area, cap, cell_power)]
        else:
            n, a, c, p = cells[region], area[region], cap[region], cell_power[region]
        row = "%-10s %7d %10.1f %8.2f" % (region, n, a, c)
        if power is not None:
            charge = p / (args.vdd * frequency) * 1e12
            droop = "%7.0f" % (1000 * charge / c) if c > 0 else "%7s" % "-"
            row += " %9.3f %8.3f %s estimate" % (1000 * p, charge, droop)
        lines.append(row)
    lines.append("Masters: " + ", ".join("%s %d" % (m, masters[m]) for m in sorted(masters)))
    lines.append("Decap within %.2f um of a fence: %d" % (FENCE_KEEPOUT, near_fence))
    if power is not None:
        lines.append("Power from %s at %.2f V and %.3f GHz: total_w of the standard cells by their centre, with "
                     "decap, fill and tap cells aside. Macros are taken to carry their own decoupling and are "
                     "left out." % (args.power, args.vdd, args.clock_ghz))
        lines.append("Q = P / (VDD f) is the charge of one cycle and dV = Q / C_decap its droop if the decap alone "
                     "supplied it, with the grid and the cells' own capacitance left out, so dV is a first-order "
                     "estimate and an upper bound.")
        if unplaced_count:
            lines.append("%d standard cells of the power table (%.3f mW) are not in this DEF and are left out."
                         % (unplaced_count, 1000 * unplaced_power))

    if problems:
        for problem in problems[:20]:
            lines.append("  " + problem)
        if len(problems) > 20:
            lines.append("  and %d more" % (len(problems) - 20))
        more = " (and %d more)" % (len(problems) - 1) if len(problems) > 1 else ""
        raise CheckFailed(problems[0] + more)
    total = sum(cells.values())
    if total == 0:
        raise CheckFailed("no decap cells in %s" % args.def_file)
    lines.append("CHECK decap PASS %d cells, %.1f um2, %.2f pF" % (total, sum(area.values()), sum(cap.values())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the last placement stage")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--caps", required=True, help="decap capacitance table")
    parser.add_argument("--power", help="sign-off power per instance")
    parser.add_argument("--vdd", type=float, default=0.7)
    parser.add_argument("--clock-ghz", type=float, default=1.25)
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    passed = True
    try:
        check(args, lines)
    except CheckFailed as error:
        lines.append("CHECK decap FAIL %s" % error)
        passed = False
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
