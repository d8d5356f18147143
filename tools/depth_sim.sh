#!/bin/sh
# One testbench run at another queue depth than the design's
# Usage: depth_sim.sh DEPTH TEST LOG [THREADS]
set -e
depth=$1
test=$2
log=$3
threads=${4:-4}

scratch=$(dirname "$log")/files
mkdir -p "$scratch"
python3 checks/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$scratch/cells"

args=$scratch/depth$depth.f
sed -e '/^$/d' -e 's/^/-v /' "$scratch/cells/cells.lst" > "$args"
ls sim/*.sv >> "$args"
python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' >> "$args"
echo tests/depth_top.sv >> "$args"

poppy sim -f "$args" -nospecify --top depth_top -G QUEUE_DEPTH="$depth" \
  --seed 1 --threads "$threads" +test="$test" +period_ns=1 > "$log" 2>&1
