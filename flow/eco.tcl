# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Hold at FF is what is left after routing, and it is repaired in a
# session of that corner alone. With SS loaded as well, the timer saw a
# fraction of the misses that a session of one corner shows.
read_one_corner_views ff
read_db $build/route/$design.odb
set ::clock_tree_built 1
read_constraints

# Extracted parasitics
# The platform gives M8 and M9 no resistance, which the extractor refuses.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set reports $build/eco
file mkdir $reports

# Repair
# The lane cells and their nets stay as the clock tree stage left them.
set ddr_cells [dac_lane_cells]
set ddr_nets [get_nets -of_objects [get_pins -of_objects $ddr_cells -filter "direction == output"]]
set_dont_touch $ddr_cells
set_dont_touch $ddr_nets

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

unset_dont_touch $ddr_cells
unset_dont_touch $ddr_nets

# Route the changes
# The extraction above drops the router's patches, so the whole design goes
# through the detailed router again, which restores them.
detailed_route -output_drc $reports/drc.rpt -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1

global_connect
save_stage eco
