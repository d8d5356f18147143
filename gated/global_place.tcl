# Global placement and scan stitching of release 2.4
# Release 2.2's stage, from the database with the macro clock gates fixed

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage gates
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

source [file join [file dirname [info script]] .. spares scan_stitch.tcl]

global_connect
save_stage global_place
