# Enable paths of the macro clock gates at SS in mode func, on a stage's
# database: into each gate's ENA, into the macros' ce_in, and into the
# enable registers' D, with the worst path of each class written out

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set stage $::env(TIMING_STAGE)
read_one_corner_views ss
read_db $build/$stage/$design.odb

set tree [expr {$stage ni {floorplan pdn scan gates global_place place}}]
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

set gates [get_cells -filter "ref_name =~ ICGx5*" *]
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set enable_flops [get_cells {u_envelope_reader.gen_bank*bank_enable* u_pulse_table.enable*}]
if {[llength $gates] != 10 || [llength $macros] != 10} {
  error "[llength $gates] macro clock gates and [llength $macros] macros, not 10 each"
}
if {[llength $enable_flops] == 0} {
  error "no enable registers found"
}

set out [open $::env(ENABLE_REPORT) w]
puts $out "stage $stage, SS, mode func ([file tail $::env(FUNC_SDC)]), [expr {$tree ? {propagated} : {ideal}}] clocks"
puts $out [format "%-28s %6s %10s %8s  %s" class pins wns_ps failing worst]
set classes [list \
  "gate enables (ENA)" [get_pins -of_objects $gates -filter "name == ENA"] \
  "gate test enables (SE)" [get_pins -of_objects $gates -filter "name == SE"] \
  "macro ce_in" [get_pins -of_objects $macros -filter "name == ce_in"] \
  "enable registers (D)" [get_pins -of_objects $enable_flops -filter "name == D"] \
]
foreach {name pins} $classes {
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1000 -endpoint_path_count 1]
  set wns ""
  set failing 0
  set worst ""
  set worst_path ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
      set worst "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      set worst_path $path
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$wns eq ""} {
    error "no timed path into $name"
  }
  puts $out [format "%-28s %6d %10.1f %8d  %s" $name [llength $pins] $wns $failing $worst]
}
close $out

report_checks -path_delay max -to [get_pins -of_objects $gates -filter "name == ENA"] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file rootname $::env(ENABLE_REPORT)]_ena.rpt
report_checks -path_delay max -to [get_pins -of_objects $enable_flops -filter "name == D"] \
  -fields {slew cap fanout} -digits 1 > [file rootname $::env(ENABLE_REPORT)]_d.rpt
