# Clock arrival at every core_clk sink, SRAM clock pins included

source [file join [file dirname [info script]] timing_load.tcl]

set_timing_derate -early 1.0
set_timing_derate -late 1.0

set clock [get_clocks core_clk]
set half [expr {[get_property $clock period] / 2.0}]
set table [open_table {pin kind latency_max_ps latency_min_ps}]

# Falling-edge sinks count from the falling edge.
set sinks {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  lappend sinks $pin rise 0.0
}
foreach pin [all_registers -fall_clock core_clk -clock_pins] {
  lappend sinks $pin fall $half
}

set macro_pins 0
foreach {pin edge offset} $sinks {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "flop_$edge"}]
  if {$kind eq "sram"} {
    incr macro_pins
  }
  set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
  set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
  puts $table [join [list [get_full_name $pin] $kind [format %.1f $late] [format %.1f $early]] \t]
}
close $table
puts "core_clk sinks: [expr {[llength $sinks] / 3}], SRAM clock pins: $macro_pins"
