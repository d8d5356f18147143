# Worst paths of a stage at SS in mode func, by class

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set stage $::env(TIMING_STAGE)
read_one_corner_views ss
read_db $build/$stage/$design.odb

set tree [expr {$stage ni {floorplan pdn scan global_place place}}]
set ::clock_tree_built $tree
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
if {[[ord::get_db_block] designIsRouted]} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set out [open $::env(TRIAL_REPORT) w]
puts $out "stage $stage, SS, mode func ([file tail $::env(FUNC_SDC)]), [expr {$tree ? {propagated} : {ideal}}] clocks"
puts $out [format "%-34s %10s %8s  %s" class wns_ps failing worst]

# Classes of core_clk setup paths
set scan_ports [get_ports {scan_en scan_mode scan_in[*]}]
set fence_flops [get_cells {u_ddr_i.* u_ddr_q.*}]
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set classes [list \
  "scan_in to the fences" [list -from [get_ports {scan_in[*]}] -to $fence_flops] \
  "scan_en to the fences" [list -from [get_ports scan_en] -to $fence_flops] \
  "scan inputs, all endpoints" [list -from $scan_ports] \
  "fire and sync inputs" [list -from [get_ports {fire_* sync_*}]] \
  "fire_ready" [list -to [get_ports fire_ready]] \
  "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  "into SRAM macros" [list -to [get_pins -of_objects $macros -filter "direction == input"]] \
  "out of SRAM macros" [list -through [get_pins -of_objects $macros -filter "direction == output"]] \
]
foreach {name options} $classes {
  if {[catch {find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$options} paths]} {
    puts $out [format "%-34s %10s %8s  %s" $name error - $paths]
    continue
  }
  set wns ""
  set failing 0
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
      set worst "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$wns eq ""} {
    puts $out [format "%-34s %10s %8s  %s" $name none - -]
  } else {
    puts $out [format "%-34s %10.1f %8d  %s" $name $wns $failing $worst]
  }
}

# Worst register paths by unit of their endpoint
puts $out ""
puts $out "worst register-to-register path per endpoint unit"
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
  set end [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $end /.] 0]
  if {![dict exists $units $unit]} {
    dict set units $unit [list [get_property $path slack] "[get_full_name [get_property $path startpoint]] -> $end"]
  }
}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] slack text
  puts $out [format "  %-24s %8.1f  %s" $unit $slack $text]
}

# Detail of the worst path of each class
report_checks -path_delay max -from [get_ports {scan_in[*]}] -to $fence_flops -fields {slew cap fanout} -digits 1 > $::env(TRIAL_REPORT).scan_in
report_checks -path_delay max -from $scan_ports -to $fence_flops -fields {slew cap fanout} -digits 1 > $::env(TRIAL_REPORT).scan_fences
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(TRIAL_REPORT).registers
close $out
