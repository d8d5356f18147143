# Release 2.1, the 1.25 GHz grade of the compact derivative: release 2.0's
# function, outline and pins, with core_clk and the forwarded clocks at
# 800 ps in mode func and at release 2.0's 1,000 ps in mode func_base. The
# 1.0 limits cannot be included, because an included period cannot be
# tightened, so they are repeated here with the new clocks.
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Crossings and reset pins are bounded by one core_clk period of the faster
# setting in every mode
[timing]
max_delay_ns = 0.8

# Clocks, functional mode at 1.25 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

# Forwarded clocks carry the same PLL edge as their data, so jitter cancels
[[timing.clock]]
name = ["fwd_i", "fwd_q"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.010]

# Clocks, functional mode at 1.0 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func_base"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fwd_i", "fwd_q"]
modes = ["func_base"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.010]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "func_base", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Clocks, scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# DAC lanes, edge-aligned to their group's forwarded clock at the pin
[[timing.port]]
name = ["dac_i_data*", "dac_i_mark", "dac_q_data*", "dac_q_mark"]
modes = ["func", "func_base"]
output_ns = [0.030, -0.030]
against = "pin"
both_edges = true
load_ff = 10

# Fire command
[[timing.port]]
name = ["fire_*"]
modes = ["func", "func_base"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Time sync
[[timing.port]]
name = ["sync_*"]
modes = ["func", "func_base"]
input_ns = [0.0, 0.550]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "func_base"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "func_base"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_envelope_latency_cycles"
max = 9

# Outline of release 2.0: 132.138 x 197.910 um
[[goal]]
figure = "die_area_um2"
max = 26200
