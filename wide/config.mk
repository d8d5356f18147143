# Layout settings of release 3.0, eight envelope banks
# Included by wide/layout.mk. Release 2.4's settings (gated/config.mk and
# the settings of 2.2, 2.1 and 2.0 beneath it) stand, with these added.

# Macros
# The banks keep 2.4's columns, channels and table shift. The upper bank's
# top edge may reach 2.4's block top (core coordinates, um).
WIDE_BLOCK_TOP_MAX = 193.2

# Power grid
WIDE_PDN_SCRIPT = wide/pdn.tcl

# Spare islands and decap
# 2.2's island plan and decap regions, run on 3.0's region outlines
WIDE_REGION_RUN = python3 wide/with_regions.py

# Placement
# 2.4's target density. The cell area is within 1% of 2.4's.
WIDE_PLACE_DENSITY = 0.62

# Sync-input trim
# 2.4's margin of 5 ps of FF hold
WIDE_TRIM_HOLD_MARGIN = $(GATED_TRIM_HOLD_MARGIN)

# Setup ECO after routing
# The repair's margin at SS on extracted parasitics (ps). The flow's margin
# of 10 ps at the tree stage left one bank enable path 1.9 ps short after
# routing.
WIDE_SETUP_ECO_MARGIN = 5

# Threshold-voltage recovery after the setup ECO
# The setup slack at SS that every path through a moved cell keeps (ps):
# twice the tree stage's margin of 10 ps, plus the 5.3 ps by which the
# sign-off read the worst core_clk path below the flow on run wide_2's
# database. And the share of the kit's 320 ps slew limit that a moved
# cell's output may reach (percent).
WIDE_VT_RECOVERY_MARGIN = 25
WIDE_VT_RECOVERY_SLEW = 50
