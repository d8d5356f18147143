# Clock tree of release 2.1: the 1.0 tree script, then scan-enable buffers
# of their own for the fences' falling-edge flops

source [file join [file dirname [info script]] .. flow cts.tcl]

# Scan enable of the fences
# In mode func scan_en is timed on core_clk at 20% of the period, so it
# must reach the falling-edge lane flops within half a cycle: 400 - 160 -
# 30 ps, less their SE setup and their early clock, leaves about 130 ps
# from the pin for the 230 um to fence I. Deep in the enable's repair
# tree these flops came 35 ps late. Each half of a fence gets a buffer of
# its own west of the fence for its 16 falling-edge flops, fed straight
# from the pin, so that timing repair buffers each way as the two-pin net
# that it is, as it does the scan_in nets. The buffers and their loads are
# held.
proc remove_unloaded_tree {inst} {
  global block
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    return
  }
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  if {$input ne "NULL" && [llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
    remove_unloaded_tree [[lindex [$input getITerms] 0] getInst]
  }
}

set enable_net [[$block findBTerm scan_en] getNet]
set fence_buffers {}
set fence_nets {}
foreach group {i q} {
  set region [$block findRegion ddr_$group]
  set fence [lindex [$region getBoundaries] 0]
  set middle [expr {([$fence yMin] + [$fence yMax]) / 2}]
  set quarter [expr {([$fence yMax] - [$fence yMin]) / 4}]
  foreach half {lower upper} y [list [expr {$middle - $quarter}] [expr {$middle + $quarter}]] {
    set name scan_en_ddr_${group}_$half
    set buffer [odb::dbInst_create $block [$db findMaster $::env(FAST_SCAN_ENABLE_BUFFER)] $name]
    set half_net($half) [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $half_net($half)
    $buffer setLocation [expr {[$fence xMin] - [ord::microns_to_dbu 4.0]}] $y
    $buffer setPlacementStatus PLACED
    lappend fence_buffers $name
    lappend fence_nets ${name}_net
  }

  set old_drivers {}
  set moved 0
  foreach inst [$region getRegionInsts] {
    if {[[$inst getMaster] getName] ne $::env(DAC_FALL_FLOP)} {
      continue
    }
    set enable [$inst findITerm SE]
    lappend old_drivers [[[$enable getNet] getFirstOutput] getInst]
    $enable disconnect
    $enable connect $half_net([expr {[lindex [$inst getLocation] 1] < $middle ? "lower" : "upper"}])
    incr moved
  }
  foreach driver [lsort -unique $old_drivers] {
    remove_unloaded_tree $driver
  }
  puts "Fence ddr_$group: $moved scan enable pins on two buffers of their own"
}
detailed_placement

# Repair, lanes and fence enables untouched
estimate_parasitics -placement
set fence_buffers [get_cells $fence_buffers]
set fence_nets [get_nets $fence_nets]
set_dont_touch $ddr_cells
set_dont_touch $ddr_nets
set_dont_touch $fence_buffers
set_dont_touch $fence_nets
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
unset_dont_touch $ddr_cells
unset_dont_touch $ddr_nets
unset_dont_touch $fence_buffers
unset_dont_touch $fence_nets

global_connect
save_stage cts

estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $reports/latency_repaired.rpt
write_slack_summary $reports/timing_summary.rpt {ss ff}
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/worst_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/worst_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
