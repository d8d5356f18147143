# Global placement and scan stitching, release 2.2
# Release 1.0's stage (flow/global_place.tcl) from the spare stage's
# database, with the stitching of spares/scan_stitch.tcl; the fixed islands
# stand in the placement as obstacles.

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage spares
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

source [file join [file dirname [info script]] scan_stitch.tcl]

global_connect
save_stage global_place
