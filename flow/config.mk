# Layout settings of medaka_pgc, by stage of the flow

export DESIGN_TOP = medaka_pgc
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export MACROS = fakeram_256x64 fakeram7_128x64
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R

# Cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have no scan twin with the same output, scan flops and
# clock gates come from the scan swap and the clock gate wrapper, and the
# x1p and xp cells crowd the M1 pins.
export DONT_USE_CELLS = *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*

# Floorplan
# The outline was derived from the synthesized area at 56% until RTL freeze,
# and is held from then on: the frozen netlist gave a core of 137.754 x
# 208.440 um in a die of 142.074 x 212.760 um.
export CORE_UTILIZATION = 0.56
export CORE_ASPECT = 1.5
export CORE_MARGIN = 2.16
export CORE_WIDTH ?= 137.754
export CORE_HEIGHT ?= 208.440

# Macros
export BANK_BLOCK_WEST = 15
export BANK_CHANNEL = 15
export TABLE_GAP = 15
export MACRO_HALO_X = 0.5
export MACRO_HALO_Y = 1.08

# Pins
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5
export DAC_PIN_PITCH = 1.08
export DAC_I_CENTER = 0.64
export DAC_Q_CENTER = 0.36
export SCAN_PIN_SPAN = 14

# DDR fences
export DDR_FENCE_WIDTH = 8.64
export DDR_FENCE_MARGIN = 1.08

# Taps
export TAP_DISTANCE = 25

# Power grid
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_M7_PITCH = 10.8
export PDN_TOP_PITCH = 21.6

# Asynchronous inputs, bounded by set_max_delay rather than an input delay
export ASYNC_INPUTS = core_rst_n presetn

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8
export SCAN_BALANCE = 0.05
