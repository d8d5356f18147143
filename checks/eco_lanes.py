#!/usr/bin/env python3
"""DAC lane cells, lane nets and forwarded-clock cells of two layouts, compared from their DEF."""
import argparse
import fnmatch
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before", help="DEF of the earlier layout")
parser.add_argument("after", help="DEF of the later layout")
args = parser.parse_args()

# Lane and forwarded-clock cells, as the layout's clock tree stage builds them
LANE_CELLS = [f"u_ddr_{group}.{pattern}" for group in "iq"
              for pattern in ("*rise_q*", "*fall_q*", "*_pair", "*_lane", "*_out")]


def fail(figure):
    print(f"CHECK eco_lanes FAIL {figure}")
    sys.exit(1)


def read(path):
    """Lane components by name, and every net block by name."""
    text = pathlib.Path(path).read_text() if pathlib.Path(path).is_file() else None
    if text is None:
        fail(f"no DEF {path}")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section or not nets_section:
        fail(f"{path} has no COMPONENTS or NETS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            name = words[1].replace("\\", "")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in LANE_CELLS):
                components[words[1]] = " ".join(words[2:])
    nets = {}
    for block in re.split(r"\n(?=\s*- )", nets_section.group(1)):
        words = block.split()
        if len(words) >= 2 and words[0] == "-":
            nets[words[1]] = " ".join(words[2:])
    return components, nets


before_cells, before_nets = read(args.before)
after_cells, after_nets = read(args.after)
if not before_cells:
    fail(f"no lane cell in {args.before}")

# Lane nets: the nets that lane cells drive, from the flops' QN to the pins
lane_nets = set()
for net, body in before_nets.items():
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
    if any(cell in before_cells and pin in ("QN", "Y") for cell, pin in pins):
        lane_nets.add(net)

changed = []
for cell, placement in sorted(before_cells.items()):
    if after_cells.get(cell) != placement:
        changed.append(f"cell {cell}")
for cell in sorted(set(after_cells) - set(before_cells)):
    changed.append(f"new cell {cell}")
for net in sorted(lane_nets):
    if after_nets.get(net) != before_nets[net]:
        changed.append(f"net {net}")

figure = f"{len(before_cells)} lane cells and {len(lane_nets)} lane nets"
if changed:
    print("changed: " + "; ".join(changed[:8]) + (" ..." if len(changed) > 8 else ""))
    fail(f"{len(changed)} of {figure} differ")
print(f"CHECK eco_lanes PASS {figure} unchanged in master, place, connections and wires")
