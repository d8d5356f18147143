#!/usr/bin/env python3
"""core_clk insertion delay and skew at SS over every sink."""
import argparse
import csv
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import layout_session  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--db", help="layout database in place of the latest stage's")
parser.add_argument("--stage", default="cts", help="stage of that database")
parser.add_argument("--skew", type=float, default=80.0, help="limit in ps")
parser.add_argument("--insertion", type=float, default=350.0, help="limit in ps")
parser.add_argument("--srams", type=int, default=18, help="SRAM clock pins expected among the sinks")
args = parser.parse_args()


def fail(figure):
    print(f"CHECK clock_tree FAIL {figure}")
    sys.exit(1)


if args.db:
    stage, database = args.stage, pathlib.Path(args.db)
else:
    stage, database = layout_session.latest_stage()
if stage in ("place", "global_place"):
    fail(f"no clock tree yet (latest stage {stage})")
try:
    table, label = layout_session.run_corner("checks/clock_sinks.tcl", "ss", "clock_tree",
                                             database=database, stage=stage)
except RuntimeError as error:
    fail(str(error))

with open(table) as rows:
    sinks = list(csv.DictReader(rows, delimiter="\t"))
srams = [sink for sink in sinks if sink["kind"] == "sram"]
if len(srams) != args.srams:
    fail(f"{len(srams)} SRAM clock pins among the sinks, not {args.srams}")

latest = max(sinks, key=lambda sink: float(sink["latency_max_ps"]))
earliest = min(sinks, key=lambda sink: float(sink["latency_min_ps"]))
insertion = float(latest["latency_max_ps"])
skew = insertion - float(earliest["latency_min_ps"])
sram_range = (min(float(sink["latency_min_ps"]) for sink in srams),
              max(float(sink["latency_max_ps"]) for sink in srams))
print(f"latest sink {latest['pin']} {insertion:.1f} ps, earliest {earliest['pin']} {earliest['latency_min_ps']} ps")
print(f"SRAM clock pins {sram_range[0]:.1f} to {sram_range[1]:.1f} ps")

figure = (f"insertion {insertion:.1f} ps of {args.insertion:.0f}, skew {skew:.1f} ps of {args.skew:.0f},"
          f" {len(sinks)} sinks with {len(srams)} SRAMs ({label})")
if insertion > args.insertion or skew > args.skew:
    fail(figure)
print(f"CHECK clock_tree PASS {figure}")
