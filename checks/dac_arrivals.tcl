# Arrivals of every DAC lane and forwarded clock at its pin

source [file join [file dirname [info script]] timing_load.tcl]

# Offsets are read as raw arrivals, without derates or uncertainty. The
# forwarded clocks are taken out, so that their pins time as plain outputs
# and the paths through their two flops can be told apart.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
delete_generated_clock [get_clocks {fwd_i fwd_q}]

set table [open_table {corner group pin launch analysis through arrival_ps}]
set clock [get_clocks core_clk]
puts $table [join [list $corner - core_clk period - - [get_property $clock period]] \t]

foreach group {i q} {
  set lanes [concat [get_ports dac_${group}_data*] [get_ports dac_${group}_mark]]

  # Lanes, latest and earliest arrival over both pin transitions
  foreach lane $lanes {
    foreach launch {rise fall} {
      foreach analysis {max min} {
        foreach end [find_timing_paths -unconstrained -${launch}_from $clock -to $lane \
                       -path_delay $analysis -group_path_count 2 -endpoint_path_count 2] {
          puts $table [join [list $corner $group [get_full_name $lane] $launch $analysis - \
                              [ps [$end data_arrival_time]]] \t]
        }
      }
    }
  }

  # Forwarded clock, through each of the two flops of the launching edge
  # The pin rises after a rising edge and falls after a falling one, each
  # time through the flop or its twin, whichever toggles.
  set pin [get_ports dac_${group}_clk]
  foreach launch {rise fall} {
    foreach flop_name [list clock_${launch}_q clock_${launch}_q_n] {
      set flop [get_cells -quiet "u_ddr_${group}.${flop_name}\$*"]
      if {[llength $flop] != 1} {
        error "no single $flop_name flop of the dac_${group}_clk lane"
      }
      set output [get_pins -of_objects $flop -filter "direction==output"]
      foreach analysis {max min} {
        set ends [find_timing_paths -unconstrained -${launch}_from $clock -through $output \
                    -${launch}_to $pin -path_delay $analysis -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          error "no $launch path from $flop_name to dac_${group}_clk ($analysis)"
        }
        foreach end $ends {
          puts $table [join [list $corner $group [get_full_name $pin] $launch $analysis $flop_name \
                              [ps [$end data_arrival_time]]] \t]
        }
      }
    }
  }
}
close $table
