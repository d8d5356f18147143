#!/usr/bin/env python3
"""Structure of the macro clock gates in a flat gate-level netlist."""
import argparse
import collections
import re
import sys

MACROS = 18
CLOCK = "core_clk"
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<bad>.)
""", re.VERBOSE | re.DOTALL)

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = re.compile(r"([A-E][0-9]?|CI|CLK|D|SE|SI|ENA|RESETN|SETN|clk|ce_in|we_in|addr_in|wd_in)\Z")
FLOPS = ("DFF", "SDF", "ASYNC")
SEQUENTIAL = FLOPS + ("DHL", "DLL", "ICG", "fakeram")


class ParseError(Exception):
    def __init__(self, position, message):
        super().__init__(message)
        self.position = position


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def bit_name(name, index):
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def constant_bits(text, position):
    width, _, value = text.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower().replace("?", "z")
    if base == "d":
        if not digits.isdigit():
            raise ParseError(position, f"decimal constant {text} with x or z")
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(c * step if c in "xz" else format(int(c, 16), f"0{step}b") for c in digits)
    width = int(width) if width else len(bits)
    return ["1'b" + bit for bit in bits[-width:].rjust(width, "0")]


class Netlist:
    def __init__(self, text):
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "bad":
                raise ParseError(match.start(), f"unexpected character {match.group()!r}")
            if kind not in ("space", "comment"):
                self.tokens.append((kind, match.group(), match.start()))
        self.end = len(text)
        self.index = 0
        self.modules = []
        self.directions = {}
        self.ranges = {}
        self.cells = {}
        self.assigns = []
        while self.peek()[0] != "end":
            self.module()

    # Token cursor
    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "", self.end)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (value and token[1] != value) or (kind and token[0] != kind):
            raise ParseError(token[2], f"expected {value or kind}, found {token[1] or 'end of file'!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, text, position = self.peek()
        if kind not in ("name", "escaped"):
            raise ParseError(position, f"expected a name, found {text or 'end of file'!r}")
        self.index += 1
        if kind == "escaped" and not SIMPLE.match(text[1:]):
            return text
        return text.lstrip("\\")

    def integer(self):
        kind, text, position = self.take(kind="number")
        if not text.isdigit():
            raise ParseError(position, f"expected an index, found {text!r}")
        return int(text)

    # Statements
    def module(self):
        self.take("module")
        self.modules.append(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            word = self.peek()[1]
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assign()
            else:
                self.instance()
        self.take("endmodule")

    def declaration(self):
        direction = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            span = (high, self.integer())
            self.take("]")
        while True:
            name = self.identifier()
            if span:
                self.ranges[name] = span
            if direction != "wire":
                for bit in self.bits(name):
                    self.directions[bit] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self):
        position = self.take("assign")[2]
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise ParseError(position, f"assign of {len(right)} bits to {len(left)}")
        self.assigns.extend(zip(left, right))

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise ParseError(self.peek()[2], "parameters on a cell instance")
        position = self.peek()[2]
        name = self.identifier().lstrip("\\")
        if name in self.cells:
            raise ParseError(position, f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = (cell, pins)

    # Expressions, as lists of bits from the most significant
    def expression(self):
        kind, text, position = self.peek()
        if text == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in text:
                raise ParseError(position, f"unsized constant {text}")
            return constant_bits(text, position)
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take("[")
        high = low = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        return self.bits(name, (high, low))

    def bits(self, name, span=None):
        span = span or self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)]


class Check:
    def __init__(self, netlist, gate_cell):
        self.cells = netlist.cells
        self.gate_cell = gate_cell
        self.failures = []
        self.assigns_used = set()
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)

        # Connectivity
        for bit, direction in netlist.directions.items():
            if direction in ("input", "inout"):
                self.drivers[bit].append(("port", bit, None))
            if direction in ("output", "inout"):
                self.loads[bit].append(("port", bit, None))
        unknown = set()
        for name, (cell, pins) in self.cells.items():
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    table = self.drivers
                elif INPUT_PINS.match(pin):
                    table = self.loads
                else:
                    unknown.add(f"{cell} pin {pin}")
                    continue
                for bit in bits:
                    if not bit.startswith("1'b"):
                        table[bit].append(("cell", name, pin))
        for pin in sorted(unknown):
            self.fail(f"direction of {pin} is not known")
        for left, right in netlist.assigns:
            self.drivers[left].append(("assign", right, None))
            self.loads[right].append(("assign", left, None))

    def fail(self, message):
        self.failures.append(message)

    def describe(self, driver):
        kind, name, pin = driver
        if kind == "cell":
            return f"{self.cells[name][0]} {name} pin {pin}"
        if kind == "port":
            return f"port {name}"
        return {"constant": f"constant {name}", "none": f"undriven net {name}",
                "several": f"net {name} with several drivers", "loop": f"loop at net {name}"}.get(kind, kind)

    def pin_net(self, name, pin):
        bits = self.cells[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    # Up through buffers and assigns to the first other driver
    # Enable and SE paths may also pass inverters, because the timing repair
    # builds the scan_en tree from inverter pairs. The count is returned so
    # that the caller can ask for an even number.
    def trace(self, net, inverters=False):
        steps = []
        inverted = 0
        seen = {net}
        while True:
            if net.startswith("1'b"):
                return steps, inverted, net, ("constant", net, None)
            found = self.drivers.get(net, [])
            if len(found) != 1:
                return steps, inverted, net, ("several" if found else "none", net, None)
            kind, name, pin = found[0]
            if kind == "assign":
                steps.append(f"assign {net} = {name}")
                self.assigns_used.add(steps[-1])
                upper = name
            elif kind == "cell" and pin == "Y" and (is_buffer(self.cells[name][0])
                                                    or inverters and self.cells[name][0].startswith("INV")):
                steps.append(name)
                inverted += self.cells[name][0].startswith("INV")
                upper = self.pin_net(name, "A")
                if upper is None:
                    return steps, inverted, net, ("none", f"{name} pin A", None)
            else:
                return steps, inverted, net, found[0]
            if upper in seen:
                return steps, inverted, net, ("loop", upper, None)
            seen.add(upper)
            net = upper

    # Down through buffers and assigns to every other load
    def fanout(self, net):
        sinks = []
        stack = [net]
        seen = {net}
        while stack:
            net = stack.pop()
            for load in self.loads.get(net, []):
                kind, name, pin = load
                if kind == "assign":
                    self.assigns_used.add(f"assign {name} = {net}")
                    lower = name
                elif kind == "cell" and is_buffer(self.cells[name][0]) and pin == "A":
                    lower = self.pin_net(name, "Y")
                else:
                    sinks.append(load)
                    continue
                if lower is not None and lower not in seen:
                    seen.add(lower)
                    stack.append(lower)
        return sinks

    def macro(self, macro):
        row = {"macro": macro, "gate": "-", "buffers": "-", "flop": "-", "enable": "-", "scan": "-"}
        clock = self.pin_net(macro, "clk")
        if clock is None:
            self.fail(f"{macro}: clk is not connected to one net")
            return row, None

        # Clock pin back to its gate
        steps, _, _, source = self.trace(clock)
        kind, gate, pin = source
        if kind != "cell" or not self.cells[gate][0].startswith("ICG") or pin != "GCLK":
            note = ""
            if kind == "cell" and self.cells[gate][0].startswith("INV"):
                note = " (an inverter is not a clock buffer)"
            self.fail(f"{macro}: clk comes from {self.describe(source)}{note}"
                      f" through {len(steps)} buffers, not from a clock gate")
            return row, None
        gate_cell = self.cells[gate][0]
        row["gate"] = gate
        row["buffers"] = ", ".join(steps) if steps else "none"
        if "DC" in gate_cell:
            self.fail(f"{macro}: gate {gate} is the DC variant {gate_cell}")
        elif gate_cell != self.gate_cell:
            self.fail(f"{macro}: gate {gate} is {gate_cell}, not {self.gate_cell}")

        # Gate clock from the tree
        gate_clock = self.pin_net(gate, "CLK")
        clock_source = self.trace(gate_clock)[3] if gate_clock else ("none", f"{gate} pin CLK", None)
        if clock_source != ("port", CLOCK, None):
            self.fail(f"{macro}: CLK of gate {gate} comes from {self.describe(clock_source)}, not from {CLOCK}")

        # Gated net and the nets below it
        for kind, name, pin in self.fanout(self.pin_net(gate, "GCLK")):
            if (kind, name, pin) == ("cell", macro, "clk"):
                continue
            if kind == "port":
                self.fail(f"{macro}: the clock of gate {gate} reaches port {name}")
                continue
            load_cell = self.cells[name][0]
            what = "register" if load_cell.startswith(SEQUENTIAL) else "cell"
            self.fail(f"{macro}: {what} {load_cell} {name} pin {pin} hangs on the clock of gate {gate}")

        # Enable against ce_in
        enable = self.pin_net(gate, "ENA")
        chip_enable = self.pin_net(macro, "ce_in")
        if enable is None or chip_enable is None:
            self.fail(f"{macro}: ENA of {gate} or ce_in is not connected to one net")
        else:
            enable_steps, enable_inverted, enable_net, enable_source = self.trace(enable, inverters=True)
            macro_steps, macro_inverted, macro_net, macro_source = self.trace(chip_enable, inverters=True)
            kind, flop, pin = enable_source
            row["enable"] = "same net" if enable == chip_enable else \
                f"copy, {len(enable_steps)} steps to ENA and {len(macro_steps)} to ce_in"
            if enable_net != macro_net:
                self.fail(f"{macro}: ENA of {gate} traces to {self.describe(enable_source)},"
                          f" ce_in to {self.describe(macro_source)}")
                row["enable"] = "different"
            elif enable_inverted % 2 != macro_inverted % 2:
                self.fail(f"{macro}: ENA of {gate} is the inverse of ce_in")
                row["enable"] = "inverse"
            elif kind != "cell" or not self.cells[flop][0].startswith(FLOPS) or pin not in ("Q", "QN"):
                self.fail(f"{macro}: enable net {enable_net} comes from {self.describe(enable_source)}, not a flop")
            else:
                row["flop"] = f"{flop} ({self.cells[flop][0]} {pin})"
                owner = macro.split(".u_bank")[0] if ".u_bank" in macro else macro.split(".")[0]
                if not flop.startswith(owner + "."):
                    self.fail(f"{macro}: enable flop {flop} is not in {owner}")
                flop_clock = self.pin_net(flop, "CLK")
                flop_source = self.trace(flop_clock)[3] if flop_clock else ("none", f"{flop} pin CLK", None)
                if flop_source != ("port", CLOCK, None):
                    self.fail(f"{macro}: enable flop {flop} is clocked from {self.describe(flop_source)},"
                              f" not from {CLOCK} through buffers")

        # Scan enable
        scan = self.pin_net(gate, "SE")
        if scan is None:
            self.fail(f"{macro}: SE of {gate} is not connected to one net")
            return row, gate
        scan_steps, scan_inverted, _, scan_source = self.trace(scan, inverters=True)
        if scan_source != ("port", "scan_en", None):
            self.fail(f"{macro}: SE of {gate} comes from {self.describe(scan_source)}, not from scan_en")
            row["scan"] = "no"
        elif scan_inverted % 2:
            self.fail(f"{macro}: SE of {gate} is scan_en inverted ({scan_inverted} inverters)")
            row["scan"] = "inverted"
        else:
            row["scan"] = f"yes, {len(scan_steps)} steps, {scan_inverted} inverters"
        return row, gate

    def run(self):
        macros = sorted(name for name, (cell, _) in self.cells.items() if cell.startswith("fakeram"))
        rows = []
        gates = collections.defaultdict(list)
        for macro in macros:
            row, gate = self.macro(macro)
            rows.append(row)
            if gate:
                gates[gate].append(macro)
        for gate, driven in sorted(gates.items()):
            if len(driven) > 1:
                self.fail(f"gate {gate} clocks {len(driven)} macros: {', '.join(driven)}")
        if len(macros) != MACROS:
            self.fail(f"{len(macros)} macros, expected {MACROS}")
        if len(gates) != MACROS:
            self.fail(f"{len(gates)} macro clock gates, expected {MACROS}")
        self.count = len(macros)
        return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--gate-cell", default="ICGx5_ASAP7_75t_R")
    parser.add_argument("--out", help="table of the macros (TSV)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
    except OSError as error:
        print(f"fail: {error}")
        print("CHECK gate_structure FAIL netlist not readable")
        return 1
    try:
        netlist = Netlist(text)
    except ParseError as error:
        line = text.count("\n", 0, error.position) + 1
        content = text.splitlines()[line - 1].strip() if text else ""
        print(f"fail: {args.netlist}:{line}: {error}: {content[:200]}")
        print(f"CHECK gate_structure FAIL netlist does not parse at line {line}")
        return 1

    if len(netlist.modules) != 1:
        print(f"fail: {len(netlist.modules)} modules ({', '.join(netlist.modules[:4])}),"
              " but only a flat netlist of one module can be checked")
        print("CHECK gate_structure FAIL hierarchical netlist")
        return 1

    check = Check(netlist, args.gate_cell)
    rows = check.run()
    for step in sorted(check.assigns_used):
        print(f"note: {step} is read as a buffer")
    if args.out:
        with open(args.out, "w") as table:
            table.write("macro\tgate\tbuffers between\tenable flop\tENA against ce_in\tSE on scan_en\n")
            for row in rows:
                table.write("\t".join(row.values()) + "\n")

    if check.failures:
        for message in check.failures:
            print(f"fail: {message}")
        count = len(check.failures)
        reason = check.failures[0] if count == 1 else f"{count} problems, first: {check.failures[0]}"
        print(f"CHECK gate_structure FAIL {reason}")
        return 1
    print(f"CHECK gate_structure PASS {check.count} macros, each on its own {args.gate_cell},"
          " enables registered, SE on scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
