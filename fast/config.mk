# Layout settings of release 2.1, the 1.25 GHz grade
# Included by fast/fast.mk. The grade keeps release 2.0's outline, macro
# places, keep-outs, pins, fences and M8/M9 mesh (compact/config.mk, read
# unchanged), and runs the 1.0 and 2.0 stage scripts where they run
# unchanged, with these settings in each session's environment.

# Constraints of the grade: mode func at 800 ps, with mode func_base at
# 1,000 ps and mode shift checked at sign-off
FAST_FUNC_SDC = fast/func.sdc
FAST_MODE_SDC = fast/func.sdc fast/func_base.sdc fast/shift.sdc fast/functional.sdc fast/common.sdc

# Placement
# Target density of the global placer
FAST_PLACE_DENSITY = 0.62

# Clock tree
# Scan-enable buffers of the fences, one to 16 falling-edge lane flops
# (fast/cts.tcl)
FAST_SCAN_ENABLE_BUFFER = BUFx12f_ASAP7_75t_SL
