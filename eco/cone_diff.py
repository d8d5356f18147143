#!/usr/bin/env python3
"""Changed registers between two synthesized netlists, and the edits that copy their cones."""
import argparse
import collections
import gzip
import os
import pathlib
import random
import json
import re
import shlex
import subprocess
import sys
import threading

# Cone values recurse as deep as the logic, which needs a large stack
sys.setrecursionlimit(1000000)
threading.stack_size(1 << 29)

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="1.0 synthesized netlist")
parser.add_argument("--new", required=True, help="patched synthesized netlist")
parser.add_argument("--def", dest="layout", required=True, help="DEF of the 1.0 final layout")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for the cells' functions")
parser.add_argument("--out", required=True)
parser.add_argument("--prefix", default="eco_mute")
parser.add_argument("--patterns", type=int, default=65536, help="random patterns of the comparison")
parser.add_argument("--equiv", required=True,
                    help="command that proves GOLDEN CANDIDATE WORK_DIR equal, with a JSON report in WORK_DIR")
parser.add_argument("--rounds", type=int, default=12)
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
MASK = (1 << args.patterns) - 1

# Pin directions
outputs = collections.defaultdict(set)
for lef in args.lef:
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)

# Cell functions
# Each output pin's Liberty function becomes a Python expression over
# integers that hold one bit per random pattern.
functions = collections.defaultdict(dict)
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as library:
        for line in library:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if found and cell and pin:
                # The kit's functions use only !, * and + on pin names, and 0 and 1.
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", found.group(1))
                expression = re.sub(r"!(v\['\w+'\])", r"(MASK ^ \1)", expression)
                expression = expression.replace("*", "&").replace("+", "|")
                if expression.strip() == "1":
                    expression = "MASK"
                if "!" in expression or "'" in expression.replace("v['", "").replace("']", ""):
                    sys.exit(f"unsupported Liberty function {found.group(1)} of {cell}/{pin}")
                functions[cell][pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")

# Instances of the 1.0 final layout, without the escapes of its names
placed = set()
layout = pathlib.Path(args.layout).read_text()
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", layout, re.M | re.S).group(1)
for name in re.findall(r"^\s*-\s+(\S+)\s", components, re.M):
    placed.add(name.replace("\\", ""))
del layout

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def base(name):
    """A register's name without the cell kind that synthesis appends, which
    can change with the logic in front of it ($_DFF_P_, $_SDFF_PP0_ and so on)."""
    return re.sub(r"\$_\w+_$", "", name)


def leaf_value(name):
    return random.Random(name).getrandbits(args.patterns)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.inputs = set()
        self.outputs = set()
        for kind, bits, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if bits:
                    high, low = map(int, bits[1:-1].split(":"))
                    members = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    members = [name]
                (self.inputs if kind == "input" else self.outputs).update(members)
        self.text = text
        self.cells = {}
        body = text[text.index(");") + 2:]
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", pins):
                if net.startswith("{"):
                    # A macro's bus, most significant bit first
                    bits = re.findall(r"\\\S+\s|[^,{}\s]+", net)
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = plain(bit)
                elif net.strip():
                    connections[pin] = plain(net)
            self.cells[plain(name)] = (master, connections)
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.values = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def value(self, net):
        """Bits of a net over the random patterns. Registers, macros and ports are
        leaves whose values follow from their names, so both netlists share them."""
        if net in self.values:
            return self.values[net]
        if net in self.inputs or net not in self.driver:
            result = leaf_value(f"P:{net}")
        else:
            name, pin = self.driver[net]
            master, connections = self.cells[name]
            if self.sequential(name):
                result = leaf_value(f"R:{base(name)}:{pin}")
            else:
                if pin not in functions[master]:
                    sys.exit(f"no Liberty function for {master}/{pin}")
                inputs = {p: self.value(n) for p, n in connections.items() if p not in outputs[master]}
                result = eval(functions[master][pin], {"MASK": MASK, "v": inputs}) & MASK
        self.values[net] = result
        return result

    def sinks(self):
        """Every input pin of a register or macro, and every output port."""
        for name, (master, connections) in self.cells.items():
            if self.sequential(name):
                for pin, net in connections.items():
                    if pin not in outputs[master]:
                        yield (base(name), pin), net
        for port in self.outputs:
            yield ("PORT", port), port


def main():
    old = Netlist(args.old)
    new = Netlist(args.new)

    # Changed sinks
    # A sink changes when its function over the random patterns differs.
    # Random patterns can miss a rare difference (an address decode) and can
    # match a net falsely, so the netlist that the edits give is proved
    # against the patched one. Every sink that the proof finds different is
    # then copied with its whole cone, until the proof passes.
    old_sinks = dict(old.sinks())
    old_names = {base(name): name for name in old.cells if old.sequential(name)}
    new_names = {base(name) for name in new.cells if new.sequential(name)}
    new_flops = sorted(name for name in new.cells if new.sequential(name) and base(name) not in old_names)
    removed_flops = sorted(name for name in old_names if name not in new_names)
    if removed_flops:
        sys.exit(f"registers removed by the patch, which this script does not handle: {removed_flops[:5]}")
    new_sinks = dict(new.sinks())

    matches = {}
    for net in old.driver:
        name, pin = old.driver[net]
        if name in placed and not old.sequential(name):
            matches.setdefault(old.value(net), (name, pin))

    def cone(netlist, net, cells, cut):
        stack = [net]
        while stack:
            net = stack.pop()
            if net not in netlist.driver:
                continue
            name, _ = netlist.driver[net]
            if netlist.sequential(name) or name in cells or (cut and netlist.value(net) in matches):
                continue
            cells.add(name)
            master, connections = netlist.cells[name]
            stack.extend(n for p, n in connections.items() if p not in outputs[master])
        return cells

    forced = {}
    for round_number in range(1, args.rounds + 1):
        changed = []
        for sink, net in sorted(new_sinks.items()):
            name, pin = sink
            if name != "PORT" and name not in old_names:
                continue
            if sink in forced:
                changed.append((sink, net, forced[sink]))
            elif sink not in old_sinks:
                changed.append((sink, net, "new pin"))
            elif new.value(net) != old.value(old_sinks[sink]):
                changed.append((sink, net, "function differs"))
        for name in new_flops:
            master, connections = new.cells[name]
            for pin, net in connections.items():
                if pin not in outputs[master] and pin != "CLK":
                    changed.append(((name, pin), net, "new register"))

        new_cone = set()
        for sink, net, reason in changed:
            cut = reason != "proved different, cone copied whole"
            if cut and net in new.driver and new.value(net) in matches and not new.sequential(new.driver[net][0]):
                continue
            cone(new, net, new_cone, cut)
        edits, predicted = write_edits(old, new, changed, new_cone, new_flops, old_names, matches)

        # Proof of the edited netlist
        (out / "predicted.v").write_text(predicted)
        work = out / f"equiv_{round_number}"
        proof = subprocess.run(shlex.split(args.equiv) + [args.new, str(out / "predicted.v"), str(work)])
        print(f"round {round_number}: {len(changed)} changed sinks, {len(new_cone)} cells to copy, "
              f"proof exit {proof.returncode}")
        if proof.returncode == 0:
            break
        try:
            failing = json.loads((work / "eqcheck_report.json").read_text())["diagnosis"]["failing"]
        except (OSError, KeyError, ValueError):
            sys.exit(f"the proof of round {round_number} gave no list of failing points ({work})")
        added = 0
        for point in failing:
            name, _, kind = point["golden"].rpartition(":")
            sink = (base(name), "D") if kind == "data" else ("PORT", point["golden"])
            if sink not in new_sinks:
                sys.exit(f"the proof names {point['golden']}, which is no sink of the patched netlist")
            if forced.get(sink) == "proved different, cone copied whole":
                sys.exit(f"{point['golden']} still differs with its whole cone copied")
            forced[sink] = "proved different, cone copied whole"
            added += 1
        if not added:
            sys.exit(f"the proof of round {round_number} failed without a failing point ({work})")
    else:
        sys.exit(f"no proof after {args.rounds} rounds")

    old_cone = set()
    for (name, pin), net, reason in changed:
        if (name, pin) in old_sinks:
            cone(old, old_sinks[(name, pin)], old_cone, False)

    with open(out / "changed.tsv", "w") as table:
        table.write("instance\tpin\treason\n")
        for (name, pin), net, reason in changed:
            table.write(f"{name}\t{pin}\t{reason}\n")
    with open(out / "estimate.tsv", "w") as table:
        table.write("figure\testimate\tbasis\n")
        table.write(f"cells_added\t{len(new_cone) + len(new_flops)}\t"
                    f"{len(new_cone)} cells of the changed sinks' cones in the patched netlist, "
                    f"cut where a 1.0 net has the same function, and {len(new_flops)} new registers\n")
        table.write(f"cells_removed\t{len(old_cone)}\tcells of the same sinks' cones in the 1.0 netlist, "
                    f"an upper bound, since gates that also feed unchanged sinks stay\n")
    (out / "cone_edits.tcl").write_text(edits)
    print(f"{len(changed)} changed sinks, {len(new_flops)} new registers, "
          f"{len(new_cone)} cells to copy, {len(old_cone)} cells in the old cones, proved in round {round_number}")


def verilog_name(net, netlist):
    if net in netlist.inputs or net in netlist.outputs or re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return f"\\{net} "


def write_edits(old, new, changed, new_cone, new_flops, old_names, matches):
    """The layout session's edits, and the 1.0 netlist with the same edits."""
    nets = {}

    def reference(net):
        if net in new.inputs:
            return ("port", net)
        if net in new.driver:
            name, pin = new.driver[net]
            if name in new_cone:
                nets.setdefault(net, f"{args.prefix}_net_{len(nets) + 1}")
                return ("new", nets[net])
            if new.sequential(name):
                return ("leaf", old_names.get(base(name), name), pin)
            return ("leaf",) + matches[new.value(net)]
        return ("open",)

    def tcl(ref):
        if ref[0] == "port":
            return f"{{port {{{ref[1]}}}}}"
        if ref[0] == "new":
            return f"{{new {ref[1]}}}"
        if ref[0] == "leaf":
            return f"{{leaf {{{ref[1]}}} {ref[2]}}}"
        return "{open}"

    def netlist_net(ref):
        if ref[0] == "port":
            return verilog_name(ref[1], old)
        if ref[0] == "new":
            return ref[1]
        if ref[0] == "leaf":
            if ref[1] in old.cells:
                return verilog_name(old.cells[ref[1]][1][ref[2]], old)
            flat = re.sub(r"\W", "_", base(ref[1]))
            return f"{args.prefix}_{flat}_{ref[2]}"
        return ""

    names = {name: f"{args.prefix}_{index}" for index, name in enumerate(sorted(new_cone), 1)}
    lines = ["# Generated by eco/cone_diff.py from the 1.0 and the patched synthesized netlists"]
    cells = []
    for name in new_flops:
        lines.append(f"eco_register {{{name}}} {new.cells[name][0]}")
    for name in sorted(new_cone):
        master, connections = new.cells[name]
        refs = {pin: reference(net) for pin, net in sorted(connections.items())}
        lines.append(f"eco_cell {names[name]} {master} {{{' '.join(f'{p} {tcl(r)}' for p, r in refs.items())}}}")
        cells.append((master, names[name], refs))
    for name in new_flops:
        master, connections = new.cells[name]
        refs = {pin: reference(net) for pin, net in sorted(connections.items())}
        clock = refs["CLK"]
        if clock[0] != "port":
            sys.exit(f"new register {name} is clocked by {clock}, not by a clock port")
        lines.append(f"eco_register_pins {{{name}}} "
                     f"{{{' '.join(f'{p} {tcl(r)}' for p, r in refs.items() if p != 'CLK')}}} {clock[1]}")
        cells.append((master, verilog_name(name, new), refs))
        refs["QN"] = ("leaf", name, "QN")
    sink_moves = {}
    for (name, pin), net, reason in changed:
        if name == "PORT":
            lines.append(f"eco_port {{{pin}}} {tcl(reference(net))}")
        elif reason != "new register":
            ref = reference(net)
            lines.append(f"eco_sink {{{old_names[name]}}} {pin} {tcl(ref)}")
            sink_moves.setdefault(old_names[name], {})[pin] = netlist_net(ref)

    # The 1.0 netlist with the edits
    text = old.text
    for name, pins in sink_moves.items():
        escaped = verilog_name(name, old)
        start = text.index(f" {escaped} " if escaped.startswith("\\") else f" {escaped} (")
        stop = text.index(");", start)
        block = text[start:stop]
        for pin, net in pins.items():
            block, count = re.subn(rf"\.{pin}\((\\\S+\s|[^)\s]*)\)", f".{pin}({net})", block)
            if count != 1:
                sys.exit(f"pin {pin} of {name} not found in the 1.0 netlist")
        text = text[:start] + block + text[stop:]
    wires = sorted(set(nets.values()) | {netlist_net(("leaf", name, "QN")) for name in new_flops})
    first_wire = text.index("\n  wire ") + 1
    text = text[:first_wire] + "".join(f"  wire {wire};\n" for wire in wires) + text[first_wire:]
    added = []
    for master, name, refs in cells:
        pins = ", ".join(f".{pin}({netlist_net(ref)})" for pin, ref in refs.items() if ref[0] != "open")
        added.append(f"  {master} {name} ({pins});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(added) + "\n" + text[end:]
    return "\n".join(lines) + "\n", text

# A thread gets the large stack. Its exit status is passed on, so that a
# failure inside it fails the script.
status = []


def guarded():
    try:
        main()
        status.append(0)
    except SystemExit as stop:
        print(stop.code if isinstance(stop.code, str) else f"exit {stop.code}", file=sys.stderr)
        status.append(1)


thread = threading.Thread(target=guarded)
thread.start()
thread.join()
sys.exit(status[0] if status else 1)
