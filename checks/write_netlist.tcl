# Netlist of a layout stage, for gate-level simulation

source flow/common.tcl

set stage $::env(NETLIST_STAGE)
load_stage $stage
write_verilog $::env(NETLIST_FILE)
