# Fill and the database for sign-off

source [file join [file dirname [info script]] common.tcl]

load_stage eco

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage final
