#!/usr/bin/env python3
"""Nets whose pins or wiring differ between release 2.2's final DEF and 2.3's.

Each changed net is listed as an ECO net (the ECO stage's list) or as a
neighbour that the router moved. The check fails if a clock net, a net with
a pin on a fence member or a wire inside a fence, or a special net changed,
or if an ECO net is not in the 2.3 DEF.

Usage: rerouted_nets.py --before 2.2.def --after 2.3.def --eco-nets LIST --out REPORT
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--eco-nets", required=True, help="nets that the ECO stage rerouted, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    print(f"CHECK rerouted FAIL {text}")
    sys.exit(1)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return text[start:end]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    regions = {}
    for found in re.finditer(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ TYPE FENCE", text, re.M):
        regions[found.group(1)] = tuple(int(found.group(k)) for k in range(2, 6))
    members = set()
    for found in re.finditer(r"^\s*- (\S+) \S+ .*?\+ REGION (\S+)", section(text, "COMPONENTS"), re.M):
        members.add(found.group(1))
    nets = {}
    for found in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        body = found.group(2)
        split = body.find("+ ")
        head = body if split < 0 else body[:split]
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        nets[found.group(1)] = (pins, " ".join(body[split:].split()) if split >= 0 else "", "USE CLOCK" in body)
    return regions, members, nets, section(text, "SPECIALNETS")


before_regions, before_members, before, before_special = read_def(args.before)
after_regions, after_members, after, after_special = read_def(args.after)
eco_nets = [line.strip() for line in open(args.eco_nets) if line.strip()]
if not before_regions or before_regions != after_regions:
    fail("the fence regions are missing or differ")


def in_fence(routing):
    for x, y in re.findall(r"\( (-?\d+) (-?\d+)", routing):
        for x0, y0, x1, y1 in before_regions.values():
            if x0 <= int(x) <= x1 and y0 <= int(y) <= y1:
                return True
    return False


# Changed nets by kind
changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
missing = [name for name in eco_nets if name not in after]
rows = []
faults = []
for name in changed:
    kind = "eco" if name in eco_nets else "neighbour"
    old = before.get(name, (frozenset(), "", False))
    new = after.get(name, (frozenset(), "", False))
    flags = []
    if old[2] or new[2]:
        flags.append("clock")
    if any(cell in before_members for cell, _ in old[0] | new[0]) or in_fence(old[1]) or in_fence(new[1]):
        flags.append("fence")
    if name not in before:
        flags.append("new")
    rows.append((name, kind, ",".join(flags)))
    if "clock" in flags or "fence" in flags:
        faults.append(name)

with open(args.out, "w") as out:
    out.write("net\tkind\tflags\n")
    for row in rows:
        out.write("\t".join(row) + "\n")

eco_count = sum(1 for row in rows if row[1] == "eco")
neighbours = [row[0] for row in rows if row[1] == "neighbour"]
print(f"changed nets: {len(rows)} ({eco_count} of the ECO's {len(eco_nets)}, {len(neighbours)} neighbours)")
for name in neighbours[:20]:
    print(f"  neighbour {name}")
if missing:
    fail(f"ECO nets not in {args.after}: {' '.join(missing[:5])}")
if before_special != after_special:
    fail("the special nets (power grid) differ")
if faults:
    fail(f"{len(faults)} clock or fence nets changed: {' '.join(faults[:5])}")
print(f"CHECK rerouted PASS {len(rows)} nets changed ({eco_count} ECO nets, {len(neighbours)} neighbours), "
      f"no clock, fence or special net among them")
