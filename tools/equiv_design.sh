#!/usr/bin/env bash
# Equivalence of a medaka_pgc netlist with the RTL of a design file
# usage: tools/equiv_design.sh DESIGN_JSON NETLIST WORK_DIR [STAGES_DIR]
set -euo pipefail

top=medaka_pgc
root=$(cd "$(dirname "$0")/.." && pwd -P)
here=$root/tools/eqcheck
design=$(readlink -e "$1")
shift
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-4}

netlist=$(readlink -e "$1")
stages=${3:+$(readlink -e "$3")}

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so we resolve the folder and put the inputs in in/.
mkdir -p "$2"
work=$(readlink -e "$2")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Libraries at SS, macros last
lib=$platform/lib/NLDM
cells=()
for vt in RVT LVT SLVT; do
  for family in SIMPLE AO OA INVBUF; do
    matches=("$lib"/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz)
    cells+=("$(readlink -e "${matches[0]}")")
  done
  cells+=("$lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
# The session's MACROS names the release's macros, 1.0's by default
macros=()
for macro in ${MACROS:-fakeram_256x64 fakeram7_128x64}; do
  macros+=("$lib/$macro.lib")
done

# Reference from the RTL, without the scan outputs that the flow rewires.
# The design file's paths count from the project's root.
cd "$root"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
ref_libs=()
for file in "$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "${macros[@]}"; do
  ref_libs+=(--lib "$file")
done
gatesyn ref --top $top "${ref_libs[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"

# Netlist copy without the scan outputs
python3 "$here/strip_scan_out.py" "$netlist" "$work/in/net.v" $top

# Job
hints=""
if [ -n "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi
liberty=$(printf "'%s', " "${cells[@]}" "${macros[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$hints|" -e "s|@THREADS@|$threads|" \
  "$here/job.yaml.in" > "$work/job.yaml"

# Only exit 0 is a pass: 2 means no answer, which can hide a real fault
cd "$work"
eqcheck --config job.yaml
