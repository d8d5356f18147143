# Clock tree of release 2.1: the 1.0 tree script, then a scan-enable branch
# of its own for the fences' falling-edge flops

source [file join [file dirname [info script]] .. flow cts.tcl]

# Scan enable of the fences
# In mode func scan_en is timed on core_clk at 20% of the period, so it
# reaches the falling-edge lane flops in half a cycle: 400 - 160 - 30 ps
# less their SE setup and the early clock, about 150 ps from the pin for
# 170 to 225 um. Deep in the enable's repair tree these flops came 35 ps
# late. They get a branch of their own from the pin: one driver beside
# it and one buffer west of each fence, which timing repair then buffers.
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

proc new_buffer {master name input x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

set enable_pin [$block findBTerm scan_en]
set pin_box [$enable_pin getBBox]
set trunk [new_buffer $::env(FAST_SCAN_ENABLE_BUFFER) scan_en_fences [$enable_pin getNet] \
  [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [expr {[[$block getCoreArea] yMin] + $row_height}]]]

foreach group {i q} {
  set region [$block findRegion ddr_$group]
  set fence [lindex [$region getBoundaries] 0]
  set branch [new_buffer $::env(FAST_SCAN_ENABLE_BUFFER) scan_en_ddr_$group $trunk \
    [expr {[ord::dbu_to_microns [$fence xMin]] - 4.0}] \
    [ord::dbu_to_microns [expr {([$fence yMin] + [$fence yMax]) / 2}]]]
  set old_drivers {}
  set moved 0
  foreach inst [$region getRegionInsts] {
    if {[[$inst getMaster] getName] ne $::env(DAC_FALL_FLOP)} {
      continue
    }
    set enable [$inst findITerm SE]
    lappend old_drivers [[[$enable getNet] getFirstOutput] getInst]
    $enable disconnect
    $enable connect $branch
    incr moved
  }
  foreach driver [lsort -unique $old_drivers] {
    remove_unloaded_tree $driver
  }
  puts "Fence ddr_$group: $moved scan enable pins on scan_en_ddr_$group"
}
detailed_placement

# Repair of the branch and the enable tree, lanes untouched
estimate_parasitics -placement
set_dont_touch $ddr_cells
set_dont_touch $ddr_nets
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
unset_dont_touch $ddr_cells
unset_dont_touch $ddr_nets

global_connect
save_stage cts

estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $reports/latency_repaired.rpt
write_slack_summary $reports/timing_summary.rpt {ss ff}
