#!/usr/bin/env bash
# Register-paired equivalence of two synthesized medaka_pgc netlists
# usage: tools/eqcheck/compare_netlists.sh GOLDEN.v CANDIDATE.v WORK_DIR
# The report is WORK_DIR/eqcheck_report.json. Exit 0 means proved equal.
set -euo pipefail

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-4}
golden=$(readlink -e "$1")
candidate=$(readlink -e "$2")

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so the inputs go into in/ of the resolved folder.
mkdir -p "$3"
work=$(readlink -e "$3")
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck_report.json"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

lib=$platform/lib/NLDM
liberty=""
for vt in RVT LVT SLVT; do
  for family in SIMPLE AO OA INVBUF; do
    matches=("$lib"/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz)
    liberty+="'$(readlink -e "${matches[0]}")', "
  done
  liberty+="'$lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib', "
done
liberty+="'$lib/fakeram_256x64.lib', '$lib/fakeram7_128x64.lib'"

cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'medaka_pgc'
verilog_design2_top: 'medaka_pgc'
liberty_files: [$liberty]
registers: paired
clock: ['core_clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 900
report_json: 'eqcheck_report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
