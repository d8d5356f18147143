# Setup ECO on the routed database of release 3.0
# The tree stage repairs setup on placement parasitics, and after routing a
# few paths into the bank enable flops, which end on one long wire each,
# came out a few ps short at SS. They are repaired here on extracted
# parasitics at SS alone, with the DAC lanes and their nets left as the
# tree stage made them, and hold at FF is held by the trim's table, which
# this stage does not change.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

read_one_corner_views ss
read_db $build/trim/$design.odb
set ::clock_tree_built 1
read_constraints
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set reports $build/setup_eco
file mkdir $reports

set ddr_cells [dac_lane_cells]
set ddr_nets [get_nets -of_objects [get_pins -of_objects $ddr_cells -filter "direction == output"]]
set_dont_touch $ddr_cells
set_dont_touch $ddr_nets

report_worst_slack -max > $reports/before.rpt
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $::env(WIDE_SETUP_ECO_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
report_worst_slack -max > $reports/after.rpt

unset_dont_touch $ddr_cells
unset_dont_touch $ddr_nets

# Route the changes
# The extraction above drops the router's patches, so the whole design goes
# through the detailed router again, which restores them.
detailed_route -output_drc $reports/drc.rpt -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1

global_connect
save_stage setup_eco
