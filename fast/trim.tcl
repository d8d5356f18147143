# Setup ECO on the routed database of release 2.1: hold buffers that cost
# setup at SS, taken out where FF hold (fast/trim_hold.tcl) has room

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# Hold is repaired at FF alone after routing, and the buffers that it and
# the tree stage put on the sync inputs cost 30 ps each at SS, where these
# paths keep only about 160 ps at 800 ps. Where an input path misses the
# setup margin at SS and holds more than the repair margin at FF, its hold
# buffers are taken out, nearest to the register first, for as long as FF
# hold keeps the margin. Only buffers in a single chain (one load in, one
# load out) are taken, so that no other path changes.
read_one_corner_views ss
read_db $build/eco/$design.odb
set ::clock_tree_built 1
read_constraints
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set reports $build/trim
file mkdir $reports
set log [open $reports/trim.rpt w]

# Hold at FF from its own session (fast/trim_hold.tcl)
set hold_table [open $reports/hold_ff.tsv]
while {[gets $hold_table line] >= 0} {
  lassign [split $line \t] endpoint slack cell delay
  set hold_slack($endpoint) $slack
  set fast_delay($endpoint,$cell) $delay
}
close $hold_table

proc chain_buffer {inst_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match hold* $inst_name]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  expr {[llength [$input getITerms]] == 2 && [llength [$input getBTerms]] == 0
        && [llength [$output getITerms]] == 2}
}

# Arrival at every pin of a path
proc arrivals {path} {
  set result {}
  foreach point [get_property $path points] {
    dict set result [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $result
}

set removed {}
set failing [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max [expr {$::env(SETUP_MARGIN) / 1.0}]]
foreach path $failing {
  set endpoint [get_full_name [get_property $path endpoint]]
  set setup [get_property $path slack]
  if {![info exists hold_slack($endpoint)]} {
    continue
  }
  set hold $hold_slack($endpoint)
  set slow [arrivals $path]
  set need [expr {$::env(SETUP_MARGIN) - $setup}]
  set spare [expr {$hold - $::env(HOLD_MARGIN)}]

  # Buffers of the path, nearest to the register first
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[chain_buffer $cell] && $cell ni $removed} {
        set buffers [linsert $buffers 0 $cell]
      }
    }
  }

  set gained 0.0
  foreach cell $buffers {
    if {$gained >= $need} {
      break
    }
    if {![info exists fast_delay($endpoint,$cell)]} {
      break
    }
    set slow_delay [expr {[dict get $slow $cell/Y] - [dict get $slow $cell/A]}]
    if {$fast_delay($endpoint,$cell) > $spare} {
      continue
    }
    set spare [expr {$spare - $fast_delay($endpoint,$cell)}]
    set gained [expr {$gained + $slow_delay}]
    lappend removed $cell
    puts $log [format "%-44s setup %6.1f ps at SS, hold %6.1f ps at FF: %s (%.1f ps SS, %.1f ps FF)" \
      $endpoint $setup $hold $cell $slow_delay $fast_delay($endpoint,$cell)]
  }
}
puts $log "[llength $removed] hold buffers removed"
close $log

if {[llength $removed] > 0} {
  global_route -start_incremental
  remove_buffers {*}$removed
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1
}

global_connect
save_stage trim
