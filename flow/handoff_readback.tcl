# Read-back of the hand-off views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set views $build/handoff
set report [open $::env(HANDOFF_READBACK) w]

# Netlist, parasitics and constraints
read_one_corner_views ss
read_verilog $views/$design.v
link_design $design
foreach corner {ss ff} {
  read_spef $views/${design}_$corner.spef
}
read_sdc $views/${design}_func.sdc

# Every object that the constraints name must be in the netlist.
set unresolved 0
set sdc [open $views/${design}_func.sdc]
foreach {match kind name} [regexp -all -inline {get_(pins|ports|cells|nets) \{([^\}]+)\}} [read $sdc]] {
  if {[llength [get_$kind -quiet $name]] == 0} {
    puts "unresolved $kind $name"
    incr unresolved
  }
}
close $sdc
puts $report "sdc_errors $unresolved"

# Abstract
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
puts $report "lef_size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
puts $report "lef_pins [llength [$master getMTerms]]"

# Timing models
foreach corner {ss ff} {
  read_liberty $views/${design}_$corner.lib
  puts $report "lib_pins_$corner [llength [get_lib_pins ${design}_$corner/$design/*]]"
}
close $report
