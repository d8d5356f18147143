# Fill and the database for sign-off, after the grade's setup ECO

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage trim

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage final
