# Verilog netlist of a stage database, for the equivalence check

source [file join [file dirname [info script]] common.tcl]

load_stage $::env(NETLIST_STAGE)
write_verilog $build/$::env(NETLIST_STAGE)/$design.v
