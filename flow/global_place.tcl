# Global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

source [file join [file dirname [info script]] scan_stitch.tcl]

global_connect
save_stage global_place
