#!/usr/bin/env python3
"""Envelope bank block of a layout against the bank columns of a reference.

The banks must keep the reference's four columns and each column's turn, so
that the pins of a column pair face their shared channel. Channel A (columns
0 and 1) holds the lower half of the bank numbers and channel B the upper
half. Every column holds the same number of banks, in rows common to all
columns, and the top bank edge stays at or below the given height over the
core's bottom row.

Usage: bank_block.py REFERENCE.def LAYOUT.def [--master M] [--banks N] [--top UM]
"""
import argparse
import collections
import os
import re
import sys

TABLE_MASTER = "fakeram7_128x64"
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")


def fail(figure):
    print(f"CHECK bank_block FAIL {figure}")
    sys.exit(1)


def read_def(path):
    """Units, the core's bottom and every macro as (master, x, y, turn)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or not rows or start < 0 or end < 0:
        fail(f"{path} has no units, rows or components")
    macros = {}
    for found in re.finditer(r"^\s*- (\S+) (fakeram\S*)(.*?);", text[start:end], re.M | re.S):
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", found.group(3))
        if not place:
            fail(f"macro {found.group(1)} is not placed in {path}")
        macros[found.group(1).replace("\\", "")] = (found.group(2), int(place.group(1)), int(place.group(2)),
                                                    place.group(3))
    return int(units.group(1)), min(int(y) for y in rows), macros


def lef_height(master):
    try:
        text = open(os.path.join(LEF_DIR, master + ".lef")).read()
    except OSError as error:
        fail(f"no LEF of {master} ({error})")
    return float(re.search(r"^\s*SIZE [\d.]+ BY ([\d.]+)", text, re.M).group(1))


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="layout whose bank columns and turns are kept")
parser.add_argument("layout")
parser.add_argument("--master", default="fakeram_256x128")
parser.add_argument("--banks", type=int, default=8)
parser.add_argument("--top", type=float, default=193.2, help="highest bank edge over the core's bottom (um)")
args = parser.parse_args()

# Reference columns and their turns
_, _, reference = read_def(args.reference)
turns = {}
for master, x, _, turn in reference.values():
    if master != TABLE_MASTER:
        turns.setdefault(x, set()).add(turn)
columns = sorted(turns)
if len(columns) != 4 or any(len(found) != 1 for found in turns.values()):
    fail(f"{args.reference} has no four bank columns of one turn each")

# Banks of the layout by number
units, core_bottom, macros = read_def(args.layout)
failures = []
banks = {}
for name, (master, x, y, turn) in sorted(macros.items()):
    if master == TABLE_MASTER:
        continue
    number = re.search(r"gen_bank\[(\d+)\]", name)
    if master != args.master or not number:
        failures.append(f"{name} is a {master}, not one of the {args.master} banks")
        continue
    banks[int(number.group(1))] = (name, x, y, turn)
if sorted(banks) != list(range(args.banks)):
    failures.append(f"banks {sorted(banks)}, not 0 to {args.banks - 1}")

# Columns, turns, channels and rows
rows = collections.defaultdict(list)
for number, (name, x, y, turn) in sorted(banks.items()):
    if x not in turns:
        failures.append(f"{name} stands at x {x / units:.3f} um, in none of the reference's columns")
        continue
    column = columns.index(x)
    rows[column].append(y)
    if turn not in turns[x]:
        failures.append(f"{name} is turned {turn} in column {column}, not {min(turns[x])}")
    if (column < 2) != (number < args.banks // 2):
        failures.append(f"bank {number} lies in column {column}, in the other channel")
row_sets = {tuple(sorted(found)) for found in rows.values()}
if len(rows) != 4 or len(row_sets) != 1 or len(next(iter(row_sets))) != args.banks // 4:
    failures.append(f"columns hold {[len(rows[column]) for column in range(4)]} banks, not {args.banks // 4}"
                    " each in common rows")

height = lef_height(args.master)
top = max(y for _, _, y, _ in banks.values()) / units + height - core_bottom / units if banks else 0.0
if top > args.top + 1e-6:
    failures.append(f"the top bank edge is {top:.3f} um over the core's bottom, above {args.top} um")

if failures:
    for failure in failures:
        print(f"fail: {failure}")
    fail(failures[0] if len(failures) == 1 else f"{len(failures)} problems, first: {failures[0]}")
print(f"CHECK bank_block PASS {len(banks)} {args.master} banks in 4 columns of {args.banks // 4}"
      f" at the reference's places and turns, top edge {top:.2f} um of {args.top}")
