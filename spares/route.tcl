# Global and detailed routing, release 2.2
# Release 1.0's stage (flow/route.tcl) from the decap stage's database.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

load_stage_corners decap
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(CTS_MAX_LAYER)

# Global route
# It stops with an error if overflow is left, so detailed routing never
# starts on a congested route.
set reports $build/route
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
write_slack_summary $reports/global_route_timing.rpt {ss ff}

# Detailed route
detailed_route -output_drc $reports/drc.rpt -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1

save_stage route
