# Timing of one stage at one corner
# Forwarded clocks are timed in a session of one corner. With both loaded,
# a generated clock's latency mixes them.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
read_one_corner_views $corner
read_db $build/$stage/$design.odb

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# Routed stages are extracted, the others estimated
if {[[ord::get_db_block] designIsRouted]} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set reports $build/$stage
set summary [open $reports/timing_$corner.rpt w]
puts $summary [format "%-10s %-6s %10s %12s %8s" group check wns_ps tns_ps failing]
foreach check {max min} {
  foreach group {core_clk pclk fwd_i fwd_q} {
    set wns 1e9
    set tns 0.0
    set failing 0
    foreach end [find_timing_paths -path_group $group -path_delay $check \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$slack < $wns} {
        set wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    puts $summary [format "%-10s %-6s %10.1f %12.1f %8d" $group \
      [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns $failing]
  }
}
close $summary

report_clock_latency -include_internal_latency -digits 1 > $reports/latency_$corner.rpt
report_clock_skew -digits 1 >> $reports/latency_$corner.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$corner.rpt
