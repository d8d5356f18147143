# Release 2.1 functional modes (ps, fF)
# Sourced by fast/func.sdc (core_clk at 800 ps) and fast/func_base.sdc
# (release 2.0's 1,000 ps), which set core_period first. Everything else
# is release 2.0's functional mode, with the scan ports at 20% of the
# period and the bounds of fast/common.sdc.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Forwarded DAC clocks
# Each is the clock lane of its group's DDR cells, so it rises with the
# rising edge of core_clk and falls with its falling edge.
create_generated_clock -name fwd_i -source [get_ports core_clk] -edges {1 2 3} [get_ports dac_i_clk]
create_generated_clock -name fwd_q -source [get_ports core_clk] -edges {1 2 3} [get_ports dac_q_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]
set_clock_uncertainty -setup 10 [get_clocks {fwd_i fwd_q}]
set_clock_uncertainty -hold 10 [get_clocks {fwd_i fwd_q}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_mode is low in functional operation, so every reset comes from its
# synchronizer. The bypass to the raw reset pins is timed in shift mode.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Fire and sync, west edge
set core_side [at_mean_arrival core_clk]
set fire_inputs [get_ports {fire_valid fire_index[*] fire_time[*]}]
set_input_delay {*}$core_side -max 400 $fire_inputs
set_input_delay {*}$core_side -min 0 $fire_inputs
set_output_delay {*}$core_side -max 400 [get_ports fire_ready]
set_output_delay {*}$core_side -min 0 [get_ports fire_ready]

set sync_inputs [get_ports {sync_load sync_time[*]}]
set_input_delay {*}$core_side -max 550 $sync_inputs
set_input_delay {*}$core_side -min 0 $sync_inputs

# APB, west edge
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Scan, south edge
# Chain 0 holds the pclk flops and chains 1 to 7 the core_clk flops, each
# port at 20% of its clock's period. The test enables reach clock gates of
# both domains and are timed on core_clk.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_side -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$apb_side -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_side -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[0]}]

# DAC lanes, east edge
# Every lane must switch within 30 ps of its group's forwarded clock edge
# at the pins, on both edges, so the delays count from the clock pin.
set i_lanes [get_ports {dac_i_data[*] dac_i_mark}]
set q_lanes [get_ports {dac_q_data[*] dac_q_mark}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach {clock lanes} [list fwd_i $i_lanes fwd_q $q_lanes] {
        set_output_delay -clock $clock -max -30 $lanes
        set_output_delay -clock $clock -min 30 $lanes
        set_output_delay -clock $clock -clock_fall -max -30 -add_delay $lanes
        set_output_delay -clock $clock -clock_fall -min 30 -add_delay $lanes

        # Pin timing of a forwarded clock: a lane and its clock leave on the
        # same core_clk edge, so setup is checked against that edge
        # (multicycle 0) and hold against it too (-1). The output delays
        # then bound the lane's offset from the clock pin on each side.
        # The pairing is shown by the bench, which compares every lane with
        # its expected sample after each rising and falling edge (runs ramp,
        # workload, random), and by the per-lane offset table at SS and FF.
        set_multicycle_path -setup 0 -rise_from [get_clocks core_clk] -rise_to [get_clocks $clock]
        set_multicycle_path -hold -1 -rise_from [get_clocks core_clk] -rise_to [get_clocks $clock]

        # The same for the odd samples, which leave on the falling edge.
        set_multicycle_path -setup 0 -fall_from [get_clocks core_clk] -fall_to [get_clocks $clock]
        set_multicycle_path -hold -1 -fall_from [get_clocks core_clk] -fall_to [get_clocks $clock]
    }
} else {
    # With an ideal core_clk the timer can't carry the clock through the
    # clock lanes' flops, so the forwarded clocks would reach their pins
    # with no latency and every lane would miss by its clock-to-output.
    # Until the tree is built we time all DAC pins as plain core_clk outputs.
    set dac_pins [get_ports {dac_i_data[*] dac_i_mark dac_i_clk dac_q_data[*] dac_q_mark dac_q_clk}]
    set_output_delay {*}$core_side -max 0 $dac_pins
    set_output_delay {*}$core_side -min 0 $dac_pins
}
