#!/bin/sh
# Release 2.3 spare check on scratch copies of release 2.2's final layout

set -u
cd "$(dirname "$0")/.."

threads=4
base=build/medaka_pgc_spares
scratch=build/metal_sparecheck_scratch
mkdir -p $scratch

# Layout tool and flow settings, read where make reads them
pnr=$(sed -n 's/^PNR_CMD = //p' tools/tools.mk | sed "s/\$(THREADS)/$threads/")
log_option=$(sed -n 's/^PNR_LOG = //p' tools/tools.mk)
setting() {
  sed -n "s/^export $1 = //p" flow/config.mk
}
export THREADS=$threads
export DESIGN_TOP="$(setting DESIGN_TOP)"
export PLATFORM_DIR="$(setting PLATFORM_DIR | sed "s|\$(FLOW_HOME)|${FLOW_HOME:?FLOW_HOME is not set}|")"
export MACROS="$(setting MACROS)"
export BUILD_DIR=$scratch
if [ -z "$pnr" ] || [ ! -f $base/final/$DESIGN_TOP.odb ]; then
  echo "spare_check_test: no layout command in tools/tools.mk or no $base/final/$DESIGN_TOP.odb"
  exit 1
fi

# Scratch databases and lists
# One session makes them all from release 2.2's final layout. used.odb takes
# spare_05_nor2_0 into use, with A on the nearest functional net and Y on a
# new net to the D of spare_05_flop_b, which is then used too. The others
# are used.odb with one change each: dont_touch cleared on the unused
# spare_20_xor2 (untouched.odb), the NOR2's B on the island's tie-high net
# (other_tie.odb), and spare_30_inv_0 moved by a site and unfixed, with its
# tie-high net unmarked (moved.odb).
cat > $scratch/make_scratch.tcl <<'EOF'
source flow/common.tcl
read_views
read_db $::env(SCRATCH_BASE)
set block [ord::get_db_block]
set folder $::env(SCRATCH_DIR)

set spare [$block findInst spare_05_nor2_0]
set master [[$spare getMaster] getName]
set low [$block findNet spare_05_lo]
set high [$block findNet spare_05_hi]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Functional nets by distance of their driver, clock and marked nets aside
lassign [centre $spare] spare_x spare_y
set candidates {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]
      || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    set skip 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] eq "CLK"
          || [string match spare_* [[$load getInst] getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    lassign [centre $inst] x y
    lappend candidates [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $net [$inst getName]]
  }
}
set candidates [lsort -real -index 0 $candidates]
lassign [lindex $candidates 0] distance near driver
set other [lindex $candidates 1 1]
puts [format "scratch: spare_05_nor2_0/A to %s (driven by %s, %.3f um away)" [$near getName] $driver \
  [ord::dbu_to_microns [expr {round($distance)}]]]

# Used spares, edited as the ECO stage does
set flop [$block findInst spare_05_flop_b]
foreach item [list $spare $flop $low] {
  $item setDoNotTouch 0
}
set pin_a [$spare findITerm A]
$pin_a disconnect
$pin_a connect $near
set output [odb::dbNet_create $block spare_05_nor2_0_y]
[$spare findITerm Y] connect $output
[$flop findITerm D] disconnect
[$flop findITerm D] connect $output
foreach item [list $spare $flop $low] {
  $item setDoNotTouch 1
}
write_db $folder/used.odb

proc write_list {file rows} {
  set handle [open $file w]
  puts $handle "# Used spares of a scratch ECO on release 2.2's final layout"
  puts $handle "role\tinstance\tmaster\tisland\tpin\tnet"
  foreach row $rows {
    puts $handle [join $row "\t"]
  }
  close $handle
}
set row_a [list trial spare_05_nor2_0 $master 5 A [$near getName]]
set row_b [list trial spare_05_nor2_0 $master 5 B spare_05_lo]
set row_y [list trial spare_05_nor2_0 $master 5 Y spare_05_nor2_0_y]
set flop_rows {}
foreach pin {D CLK SE SI QN} {
  lappend flop_rows [list trial spare_05_flop_b [[$flop getMaster] getName] 5 $pin [[[$flop findITerm $pin] getNet] getName]]
}
write_list $folder/used.tsv [concat [list $row_a $row_b $row_y] $flop_rows]
write_list $folder/used_wrong.tsv [concat [list [lreplace $row_a end end [$other getName]] $row_b $row_y] $flop_rows]
write_list $folder/used_short.tsv [concat [list $row_a $row_y] $flop_rows]
write_list $folder/used_unknown_pin.tsv [concat [list $row_a $row_b $row_y [lreplace $row_y 4 4 C]] $flop_rows]
write_list $folder/empty.tsv {}

# Unused spare without its mark
set unused [$block findInst spare_20_xor2]
$unused setDoNotTouch 0
write_db $folder/untouched.odb
$unused setDoNotTouch 1

# Unused input on the other tie cell
$spare setDoNotTouch 0
$low setDoNotTouch 0
$high setDoNotTouch 0
set pin_b [$spare findITerm B]
$pin_b disconnect
$pin_b connect $high
$spare setDoNotTouch 1
$low setDoNotTouch 1
$high setDoNotTouch 1
write_db $folder/other_tie.odb

# Unused spare moved and unfixed, its tie net unmarked
$spare setDoNotTouch 0
$low setDoNotTouch 0
$high setDoNotTouch 0
$pin_b disconnect
$pin_b connect $low
$spare setDoNotTouch 1
$low setDoNotTouch 1
$high setDoNotTouch 1
set moved [$block findInst spare_30_inv_0]
$moved setDoNotTouch 0
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$moved setDoNotTouch 1
write_db $folder/moved.odb
EOF

start=$(date +%s)
SCRATCH_BASE=$base/final/$DESIGN_TOP.odb SCRATCH_DIR=$scratch \
  $pnr $log_option $scratch/make_scratch.log $scratch/make_scratch.tcl > $scratch/make_scratch.out 2>&1
status=$?
grep '^scratch:' $scratch/make_scratch.out
echo "scratch databases: exit $status, $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || [ ! -f $scratch/moved.odb ]; then
  tail -20 $scratch/make_scratch.log
  exit 1
fi

# Cases
# Each case runs the check in a session of its own and must end on the
# expected result, with the named fault among its lines.
failed=0
run_case() {
  name=$1
  database=$2
  list=$3
  expect=$4
  fault=$5
  out=$scratch/$name
  rm -rf $out
  mkdir -p $out
  start=$(date +%s)
  CHECK_DB=$database SPARE_ISLANDS=$base/spares/islands.tsv SPARE_CHAINS=$base/global_place/scan_chains.tsv \
    SPARE_USED=$list CHECK_SCRATCH=$out \
    $pnr $log_option $out/check.log metal_eco/spare_check.tcl > $out/stdout.txt 2>&1
  status=$?
  echo
  echo "== $name ($(( $(date +%s) - start )) s, exit $status), expected $expect"
  grep -E '^(Spare|Used|  |fail:|CHECK)' $out/stdout.txt
  result=$(tail -1 $out/stdout.txt | sed -n 's/^CHECK spares_used \(PASS\|FAIL\) .*/\1/p')
  if [ -z "$result" ]; then
    echo "CHECK spares_used FAIL did not run (see $out/check.log)"
    result=FAIL
  elif [ "$result" = PASS ] && [ $status -ne 0 ]; then
    result=FAIL
  fi
  if [ "$result" != "$expect" ]; then
    echo "case $name: WRONG, $result"
    failed=$((failed + 1))
  elif [ -n "$fault" ] && ! grep -q -F -- "$fault" $out/stdout.txt; then
    echo "case $name: WRONG, no line with '$fault'"
    failed=$((failed + 1))
  else
    echo "case $name: as expected"
  fi
}

run_case used $scratch/used.odb $scratch/used.tsv PASS ""
run_case wrong_row $scratch/used.odb $scratch/used_wrong.tsv FAIL "fail: spare_05_nor2_0/A is on"
run_case lost_mark $scratch/untouched.odb $scratch/used.tsv FAIL "fail: spare_20_xor2 is not dont_touch"
run_case release_2_2 $base/final/$DESIGN_TOP.odb $scratch/empty.tsv PASS "810 of 810 spares left in 45 islands"
run_case other_tie $scratch/other_tie.odb $scratch/used.tsv PASS "other tie net"
run_case missing_row $scratch/used.odb $scratch/used_short.tsv FAIL "fail: spare_05_nor2_0/B (on spare_05_lo) is not in the used list"
run_case moved $scratch/moved.odb $scratch/used.tsv FAIL "fail: spare_30_inv_0 has moved by (0.054, 0.000) um"
run_case unknown_pin $scratch/used.odb $scratch/used_unknown_pin.tsv FAIL "cannot run"
run_case no_list $scratch/used.odb $scratch/absent.tsv FAIL "cannot run"
run_case unused_on_release_2_2 $base/final/$DESIGN_TOP.odb $scratch/used.tsv FAIL "fail: spare_05_nor2_0/A is on spare_05_lo"

echo
if [ $failed -gt 0 ]; then
  echo "spare_check_test: $failed cases wrong"
  exit 1
fi
echo "spare_check_test: every case as expected"
