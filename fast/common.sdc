# Release 2.1: drivers, derates and asynchronous paths of all three modes
# Release 2.0's common constraints with the crossing and reset-pin bounds
# at 800 ps, one core_clk period of the faster setting, in every mode.

# Drivers and loads
# Timing views for integration are written with ::timing_views set to 1,
# because the model would otherwise count this driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# pclk to core_clk
# These clocks are asynchronous. The only paths are the write FIFO's Gray
# write pointer into its synchronizer and the FIFO entries, which are read
# only once that pointer shows them. One core_clk period of the faster
# setting (800 ps) keeps the Gray bits within one sample of each other and
# the entries ahead of the pointer.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]

# Hold between unrelated edges has no meaning here, and the synchronizers
# take care of capture.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# core_clk to pclk
# The Gray read pointer and the three sticky status bits, each into a
# two-flop synchronizer, and scan_en, which is timed on core_clk and is
# static in functional operation. The read pointer can step every core_clk
# cycle, so its bits must arrive within one core_clk period of each other:
# 800 ps, the period of the faster setting, in every mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]

# Hold between unrelated edges has no meaning here, and the synchronizers
# take care of capture.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# Reset pins
# core_rst_n and presetn are asynchronous and assert the four reset
# synchronizers directly. One core_clk period of the faster setting
# (800 ps) from pin to flop is a small part of the 40 ns minimum reset
# pulse, so every synchronizer sees the reset early in it. Release is
# resynchronized in each domain.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]

# The reset pins have no clock, so no hold relation exists to check.
set_false_path -hold -from [get_ports {core_rst_n presetn}]
