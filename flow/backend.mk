# Layout settings from the clock tree to the GDS, by stage of the flow

# Clock tree
export CTS_MIN_LAYER = M5
export CTS_MAX_LAYER = M7
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_FENCE_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_SRAM_BUFFER = BUFx6f_ASAP7_75t_L
export CTS_MAX_SKEW = 60

# DAC lanes
# Rise and fall flops, gate and pin driver of every lane and forwarded
# clock, chosen by their Liberty arcs at SS, TT and FF. The XOR drives the
# pin's buffer directly, because an inverter between them added its own
# rise and fall difference and its derated delay to the window. The rise
# flop goes on B, because the fall flop's setup at SS came out 1.5 ps
# better on A, for 0.2 ps on the rise edge.
# The flops are SLVT because a lane and its clock may leave through
# opposite QN edges, and the faster flop narrows that difference with the
# rest of its delay.
export DAC_RISE_FLOP = SDFHx4_ASAP7_75t_SL
export DAC_FALL_FLOP = SDFLx4_ASAP7_75t_SL
export DAC_LANE_CELL = XOR2x2_ASAP7_75t_SL
export DAC_RISE_INPUT = B
export DAC_OUTPUT_CELL = BUFx8_ASAP7_75t_SL
export DAC_TAP_BUFFER = BUFx2_ASAP7_75t_R

# Port buffers
export PORT_BUFFER = BUFx4_ASAP7_75t_R

# Timing repair margins (ps)
export SETUP_MARGIN = 10
export HOLD_MARGIN = 5

# Routing
# M8 and M9 carry only the supply mesh.
export ROUTE_TOP_LAYER = M7

# Fill
# Plain fillers of every threshold voltage, so that each implant is filled,
# and no decap cells, because those placed after routing can come too
# close to the wires.
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
