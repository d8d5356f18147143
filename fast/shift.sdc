# Release 2.1 scan shift (ps, fF)
# Release 2.0's shift mode with the bounds of fast/common.sdc.

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clocks at 100 MHz. The forwarded DAC clocks are
# not created, so the DAC pins are timed as ordinary outputs of core_clk.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_en is high while shifting: every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# scan_mode routes the raw reset pins past the reset synchronizers, so the
# tester owns both resets.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Ports, 20% of the tester period
# Chain 0 and the APB pins belong to pclk, everything else to core_clk.
set core_side [at_mean_arrival core_clk]
set apb_side [at_mean_arrival pclk]

set core_inputs [get_ports {fire_valid fire_index[*] fire_time[*] sync_load sync_time[*] scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {fire_ready dac_i_data[*] dac_i_mark dac_i_clk dac_q_data[*] dac_q_mark dac_q_clk scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 2000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 2000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[0]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[0]}]
set_input_delay {*}$apb_side -max 2000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs
