# Layout settings from the clock tree to the GDS, by stage of the flow

# Clock tree
export CTS_MIN_LAYER = M5
export CTS_MAX_LAYER = M7
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_FENCE_BUFFER = BUFx6f_ASAP7_75t_L
export CTS_LANE_BUFFER = BUFx24_ASAP7_75t_L
export CTS_SRAM_BUFFER = BUFx6f_ASAP7_75t_L
export CTS_MAX_SKEW = 60

# DAC lanes
# Flops, gates and pin driver of every lane and forwarded clock, chosen with
# the lane model (flow/lane_model.py) from the Liberty tables at SS, TT and
# FF. Two stages of NOR2 over the flops and their twins carry each pin edge
# from one flop edge through arcs without state conditions, and their
# rising and falling paths mix the slow and fast edges of flop and gates.
# The flops are SLVT because their delay is the largest part of the path
# that the derates act on.
export DAC_RISE_FLOP = SDFHx4_ASAP7_75t_SL
export DAC_FALL_FLOP = SDFLx4_ASAP7_75t_SL
export DAC_PAIR_CELL = NOR2x2_ASAP7_75t_SL
export DAC_RISE_INPUT = B
export DAC_LANE_CELL = NOR2x1p5_ASAP7_75t_SL
export DAC_OUTPUT_CELL = BUFx6f_ASAP7_75t_SL
export DAC_TAP_BUFFER = BUFx2_ASAP7_75t_R

# Port buffers
export PORT_BUFFER = BUFx4_ASAP7_75t_R

# Timing repair margins (ps)
# Hold is repaired to 10 ps because the fence's own leaves clock its flops
# early, and its scan paths into the core then came within 5 ps at FF.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10

# Routing
# M8 and M9 carry only the supply mesh.
export ROUTE_TOP_LAYER = M7

# Fill
# Plain fillers of every threshold voltage, so that each implant is filled,
# and no decap cells, because those placed after routing can come too
# close to the wires.
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
