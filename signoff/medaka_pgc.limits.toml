kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Forwarded clocks carry the same PLL edge as their data, so jitter cancels
[[timing.clock]]
name = ["fwd_i", "fwd_q"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.010]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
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
modes = ["func"]
output_ns = [0.030, -0.030]
against = "pin"
both_edges = true
load_ff = 10

# Fire command
[[timing.port]]
name = ["fire_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Time sync
[[timing.port]]
name = ["sync_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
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

# Outline, fixed at RTL freeze: the frozen netlist at 56% utilization gives a
# die of 142.074 x 212.760 um
[[goal]]
figure = "die_area_um2"
max = 30228
