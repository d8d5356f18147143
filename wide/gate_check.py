#!/usr/bin/env python3
"""Macro clock gate structure with 2.4's check, for a given macro list."""
import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "gated"))
import gate_check  # noqa: E402

parser = argparse.ArgumentParser(add_help=False)
parser.add_argument("--masters", nargs="+", default=["fakeram_256x128=8", "fakeram7_128x64=2"],
                    help="each macro master with its count, as MASTER=COUNT")
own, rest = parser.parse_known_args()
sys.argv[1:] = rest
MASTERS = {master: int(count) for master, count in (item.split("=") for item in own.masters)}


class ListedCheck(gate_check.Check):
    def run(self):
        rows = super().run()
        found = collections.Counter(cell for cell, _ in self.cells.values() if cell.startswith("fakeram"))
        for master in sorted(set(found) | set(MASTERS)):
            if found[master] != MASTERS.get(master, 0):
                self.fail(f"{found[master]} instances of {master}, expected {MASTERS.get(master, 0)}")
        return rows


gate_check.MACROS = sum(MASTERS.values())
gate_check.Check = ListedCheck
sys.exit(gate_check.main())
