# Design repair, detailed placement and timing at placement

source [file join [file dirname [info script]] common.tcl]

load_stage global_place
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Slew, load and fanout repair
# This also builds the buffer tree of scan_en, which reaches every scan flop
# and clock gate.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

detailed_placement
improve_placement
check_placement -verbose

global_connect
save_stage place

# Timing at SS, ideal clocks
# The DAC groups are timed against their forwarded clocks at the pins, which
# means little before the clock tree: their figures stand apart from those
# of core_clk and pclk.
estimate_parasitics -placement
set reports $build/place
report_design_area > $reports/area.rpt

set summary [open $reports/timing_summary.rpt w]
puts $summary [format "%-10s %10s %12s %8s" group wns_ps tns_ps failing]
foreach group {core_clk pclk fwd_i fwd_q} {
  set wns 1e9
  set tns 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $group -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-10s %10.1f %12.1f %8d" $group $wns $tns $failing]
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -from [all_registers] -to [all_registers] -fields {slew cap fanout} -digits 1 \
  > $reports/worst_register_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
