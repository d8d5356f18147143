# Fill and the database for sign-off, after release 3.0's setup ECO and
# threshold-voltage recovery

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage vt_recovery

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage final
