# Slew at every clock-network pin against the SDC's clock-path limit

source [file join [file dirname [info script]] timing_load.tcl]

set table [open_table {corner mode pin slew_ps limit_ps}]
set limit $::env(CHECK_SLEW_LIMIT)
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $table [join [list $corner $::env(CHECK_MODE) [get_full_name $pin] [format %.1f $slew] $limit] \t]
}
close $table
