# Layout settings from the clock tree to the GDS, by stage of the flow

# Clock tree
export CTS_MIN_LAYER = M5
export CTS_MAX_LAYER = M7
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_FENCE_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_SRAM_BUFFER = BUFx6f_ASAP7_75t_L
export CTS_MAX_SKEW = 60
export DAC_LANE_CELL = XOR2x2_ASAP7_75t_SL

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
