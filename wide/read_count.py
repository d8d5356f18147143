#!/usr/bin/env python3
"""Macro reads of the workload's pulse train and the macro power they take."""
import argparse
import os
import pathlib
import re
import sys
import tomllib

# The model folder is locked, so no bytecode is written into it.
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import pgc_model as model  # noqa: E402
from gen_cases import WRITE_LATENCIES  # noqa: E402

BANK_MACRO = "fakeram_256x128"
TABLE_MACRO = "fakeram7_128x64"
BANKS = 8
TABLES = 2
BANK_MACRO_2_4 = "fakeram_256x64"
BANKS_2_4 = 16
GOAL_MARGIN = 1.05

parser = argparse.ArgumentParser()
parser.add_argument("--config", default="signoff/medaka_pgc_wide.toml")
parser.add_argument("--cases", default="tests/cases")
parser.add_argument("--libs", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
args = parser.parse_args()


def fail(message):
    print(f"read_count FAIL: {message}")
    sys.exit(1)


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


# Case files

def hex_lines(path, digits):
    values = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{%d}" % digits, line):
            fail(f"unparsed line {number} of {path}: {line[:40]!r}")
        values.append(int(line, 16))
    if not values:
        fail(f"no entries in {path}")
    return values


stem = pathlib.Path(args.cases) / "workload"
setup_words = hex_lines(f"{stem}_setup.hex", 12)
timed_words = hex_lines(f"{stem}_timed.hex", 32)
expect_words = hex_lines(f"{stem}_expect.hex", 16)

end_marker = (1 << 48) - 1
if end_marker not in setup_words:
    fail(f"{stem}_setup.hex has no end entry")
setup = [(word >> 32, word & model.MASK32) for word in setup_words[:setup_words.index(end_marker)]]

timed = [(word >> 96, word >> 64 & model.MASK32, word >> 32 & model.MASK32, word & model.MASK32)
         for word in timed_words]
if [entry[1] for entry in timed].count(model.OP_END) != 1:
    fail(f"{stem}_timed.hex needs exactly one end entry")
unknown = [entry for entry in timed if entry[1] > model.OP_STATUS]
if unknown:
    fail(f"timed entry at edge {unknown[0][0]} has op {unknown[0][1]}")

# Descriptors as the setup leaves them
port = model.WritePort()
try:
    for addr, data in setup:
        port.apply(addr, data)
except model.ModelError as error:
    fail(f"setup of {stem}: {error}")

# Count of each edge
# A later sync flushes queued and playing pulses, which this count does not
# follow, so such a case is refused.
syncs = [entry for entry in timed if entry[1] == model.OP_SYNC]
if len(syncs) != 1 or syncs[0][0] != 0:
    fail(f"{len(syncs)} syncs in {stem}_timed.hex, the count follows only the opening one")
first_count = syncs[0][2]


def count_at(edge):
    return (first_count + edge) & model.MASK32


# Train window in case edges
# The window runs from the edge before the first fire to the last marker
# fall. Its place in time is make power-window's check, so only its length
# is compared with the configuration here.
fires = [entry for entry in timed if entry[1] == model.OP_FIRE]
marked = [edge for edge, word in enumerate(expect_words) if word >> 56 & 3]
if not fires or not marked:
    fail(f"no fire or no marker in {stem}_*.hex")
window_start = fires[0][0] - 1
window_end = marked[-1] + 1
window_cycles = window_end - window_start

config = tomllib.loads(read_text(args.config))
power = config.get("power", {})
if "from_ns" not in power or "to_ns" not in power:
    fail(f"no [power] window in {args.config}")
window_ns = power["to_ns"] - power["from_ns"]

modes = {mode.get("name"): mode for mode in config.get("mode", [])}
if "func" not in modes or not modes["func"].get("sdc"):
    fail(f"no mode func with an SDC in {args.config}")
period_match = re.search(r"^set core_period (\d+(?:\.\d+)?)", read_text(modes["func"]["sdc"][0]), re.M)
if not period_match:
    fail(f"no core_period in {modes['func']['sdc'][0]}")
period_ns = float(period_match.group(1)) / 1000.0
if abs(window_ns - window_cycles * period_ns) > 1e-6:
    fail(f"[power] spans {window_ns:.3f} ns, the train {window_cycles} cycles of {period_ns:g} ns")

macro_names = [macro.get("name") for macro in config.get("macro", [])]
for name in (BANK_MACRO, TABLE_MACRO):
    if name not in macro_names:
        fail(f"{args.config} names no macro {name}")

# Pulses, each cut at the next start
pulses = []
previous_start = None
for edge, _, index, fire_time in fires:
    row = port.table[index & 0x7F]
    if row is None:
        fail(f"fire at edge {edge} of unwritten descriptor {index}")
    descriptor = model.Descriptor.from_bits(row)
    now = count_at(edge)
    previous_valid = previous_start is not None and not model.time_at_or_after(
        now + model.MIN_LEAD, previous_start + model.MIN_SPACING)
    start, _ = model.clamp(now, fire_time, previous_start or 0, previous_valid)
    pulses.append({"edge": edge, "now": now, "start": start, "pair": descriptor.env_start,
                   "length": descriptor.env_length})
    previous_start = start

for pulse, following in zip(pulses, pulses[1:] + [None]):
    played = pulse["length"]
    if following is not None:
        played = min(played, model.wrap(following["start"] - pulse["start"], 32))
    pulse["played"] = played

word_reads = 0
pair_reads = 0
table_reads = 0
for pulse in pulses:
    if not window_start <= pulse["edge"] <= window_end:
        continue
    table_reads += 1
    last_pin_edge = pulse["edge"] + model.wrap(pulse["start"] - pulse["now"], 32) + pulse["played"]
    if last_pin_edge > window_end:
        fail(f"the pulse fired at edge {pulse['edge']} plays past the window's end at edge {window_end}")
    if pulse["played"] == 0:
        continue
    pair_reads += pulse["played"]
    word_reads += 1 + sum(1 for k in range(1, pulse["played"]) if (pulse["pair"] + k) % 2 == 0)

# Commits that may land in the window
# A posted write lands within the generator's write latencies of its edge.
merge_reads = 0
bank_writes = 0
table_writes = 0
for edge, op, addr, _ in timed:
    if op != model.OP_APB_WRITE:
        continue
    if edge + max(WRITE_LATENCIES) + 1 < window_start or edge + min(WRITE_LATENCIES) > window_end:
        continue
    target = port.target(addr & 0xFFFF)
    if target is None:
        continue
    if target[0] == "table":
        if any(pulse["edge"] > edge and index == target[1] for pulse, (_, _, index, _) in zip(pulses, fires)):
            fail(f"descriptor {target[1]} is rewritten at edge {edge} and fired after it")
        table_writes += 1
    else:
        merge_reads += 1
        bank_writes += 1

# Kit figures
# Energy is in pF times V squared, so pJ, and pJ per ns is mW.


def liberty(name):
    text = read_text(pathlib.Path(args.libs) / f"{name}.lib")
    if not re.search(r'voltage_unit\s*:\s*"1V"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        fail(f"{name}.lib is not in V and pF")
    if not re.search(r'leakage_power_unit\s*:\s*"1uW"', text):
        fail(f"{name}.lib gives leakage in another unit than uW")
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.]+)", text, re.M)
    clock = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not leakage or not clock:
        fail(f"no leakage or no clk pin in {name}.lib")
    edges = []
    for kind in ("rise_power", "fall_power"):
        table = re.search(kind + r"\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", clock.group(1))
        if not table:
            fail(f"no {kind} on clk in {name}.lib")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"the clk {kind} of {name}.lib depends on the slew")
        edges.append(values.pop())
    return sum(edges), float(leakage.group(1)) / 1000.0


bank_cycle, bank_leakage = liberty(BANK_MACRO)
table_cycle, table_leakage = liberty(TABLE_MACRO)
bank_cycle_2_4, bank_leakage_2_4 = liberty(BANK_MACRO_2_4)

bank_cycles = word_reads + merge_reads + bank_writes
table_cycles = TABLES * (table_reads + table_writes)
clock_mw = (bank_cycles * bank_cycle + table_cycles * table_cycle) / window_ns
leakage_mw = BANKS * bank_leakage + TABLES * table_leakage
estimate = clock_mw + leakage_mw

estimate_2_4 = ((pair_reads * bank_cycle_2_4 + table_cycles * table_cycle) / window_ns
                + BANKS_2_4 * bank_leakage_2_4 + TABLES * table_leakage)

# Report
rows = [
    ("pulses fired in the window", f"{table_reads}"),
    ("pairs played", f"{pair_reads}"),
    ("word reads", f"{word_reads} ({word_reads / window_cycles:.3f} a cycle)"),
    ("table reads", f"{table_reads}, both table macros"),
    ("merge reads", f"{merge_reads}"),
    ("bank writes", f"{bank_writes}"),
    ("table writes", f"{table_writes}"),
    ("clocked bank cycles", f"{bank_cycles} at {bank_cycle:.3f} pJ"),
    ("clocked table cycles", f"{table_cycles} at {table_cycle:.3f} pJ"),
    ("clock pins", f"{clock_mw:.3f} mW"),
    ("leakage", f"{leakage_mw:.3f} mW ({BANKS} banks, {TABLES} tables)"),
    ("macro power estimate", f"{estimate:.3f} mW"),
    ("goal, estimate plus 5%", f"{estimate * GOAL_MARGIN:.3f} mW"),
    ("2.4's macros by the same count", f"{estimate_2_4:.3f} mW ({pair_reads} bank reads, {BANKS_2_4} banks)"),
]
print(f"Workload train: case edges {window_start} to {window_end}, {window_cycles} cycles of {period_ns:g} ns "
      f"({window_ns:.1f} ns)")
for label, value in rows:
    print(f"  {label:32s} {value}")
