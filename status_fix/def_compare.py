#!/usr/bin/env python3
"""Hold a metal-only ECO's final DEF to its start: only the listed nets may differ."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="final DEF of the base release")
parser.add_argument("--final", required=True, help="final DEF of the ECO")
parser.add_argument("--rerouted", required=True, help="nets that the ECO reroutes, one a line")
parser.add_argument("--pins", type=int, required=True, help="pins that the ECO moves")
args = parser.parse_args()


def fail(message):
    print(f"CHECK status_eco FAIL {message}")
    sys.exit(1)


SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS", "FILLS",
            "NONDEFAULTRULES"}


def sections(path):
    """The DEF's sections as lists of lines, its other lines, and its nets by name."""
    parts = {}
    rest = []
    nets = {}
    current = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if words and words[0] in SECTIONS:
                    current = words[0]
                    parts[current] = [line]
                elif not line.startswith(("#", "DESIGN ")):
                    rest.append(line)
                continue
            if words[:2] == ["END", current]:
                parts[current].append(line)
                current = None
                continue
            if current != "NETS":
                parts[current].append(line)
                continue
            if words and words[0] == "-" and net is None:
                net = words[1]
                nets[net] = []
            if net is None:
                fail(f"{path}: a line of NETS outside a net: {line.strip()}")
            nets[net].append(line)
            if line.rstrip().endswith(";"):
                net = None
    if "NETS" not in parts or "COMPONENTS" not in parts:
        fail(f"{path} has no NETS or COMPONENTS section")
    if current is not None:
        fail(f"{path}: section {current} has no end")
    del parts["NETS"]
    nets = {name: "".join(lines) for name, lines in nets.items()}
    return parts, nets, "".join(rest)


start_parts, start_nets, start_rest = sections(args.start)
final_parts, final_nets, final_rest = sections(args.final)
rerouted = set(pathlib.Path(args.rerouted).read_text().split())
if not rerouted:
    fail(f"{args.rerouted} lists no net")

# Everything but the nets
for name in sorted(set(start_parts) | set(final_parts)):
    if start_parts.get(name) != final_parts.get(name):
        fail(f"section {name} differs from the start")
if start_rest != final_rest:
    fail("the header or the lines between sections differ from the start")

# Nets
if set(start_nets) != set(final_nets):
    added = sorted(set(final_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(final_nets))
    fail(f"nets added {added[:5]} or removed {removed[:5]}")
changed = {name for name in start_nets if start_nets[name] != final_nets[name]}
unlisted = sorted(changed - rerouted)
if unlisted:
    fail(f"{len(unlisted)} nets differ that the ECO does not list, such as {unlisted[:5]}")


def connections(net):
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\+ (ROUTED|USE)", net)[0]))


moved = 0
for name in changed:
    moved += len(connections(final_nets[name]) - connections(start_nets[name]))
if moved != args.pins:
    fail(f"{moved} pins join another net, not {args.pins}")

print(f"CHECK status_eco PASS {len(changed)} nets differ from the start, all listed, {moved} pins moved, "
      f"{len(start_parts['COMPONENTS'])} component lines and every other section equal")
