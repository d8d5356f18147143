# Threshold-voltage recovery on the routed database of release 3.0
# At TT an SLVT cell of the kit draws 10 to 20% more internal power than its
# RVT twin, and its input pins about 6% more capacitance, while the twins
# have the same outline, pins and obstructions but for the threshold layer.
# Each combinational SLVT cell whose worst path at SS has slack to spare is
# therefore moved to its RVT twin, or else its LVT twin, on the routed
# wires, which no swap changes. A swap stands only if every path through
# the cell keeps the recovery's margin at SS and the cell's output slew
# stays within its share of the kit's limit. Flops, clock cells, the DAC
# lanes and the spares are left as they are, so the tree, the lanes and
# hold at FF, which a slower data cell can only improve, stay as the trim
# and the setup ECO left them. The buffers and inverters of the scan
# enable tree are left too: mode func holds scan_en at 0, so they look free
# there, but mode func_base times scan_en into every SE pin within 800 ps.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

read_one_corner_views ss
read_db $build/setup_eco/$design.odb
set ::clock_tree_built 1
read_constraints
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set reports $build/vt_recovery
file mkdir $reports
set margin $::env(WIDE_VT_RECOVERY_MARGIN)
set slew_bar [expr {$::env(WIDE_VT_RECOVERY_SLEW) / 100.0 * 320.0}]
set block [ord::get_db_block]
set db [ord::get_db]

report_worst_slack -max > $reports/before.rpt
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

set lanes {}
foreach cell [dac_lane_cells] {
  dict set lanes [[sta::sta_to_db_inst $cell] getName] 1
}

# Scan enable tree
set scan_tree [dict create]
set nets [get_nets -of_objects [get_ports scan_en]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set inst [sta::sta_to_db_inst $cell]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $scan_tree [$inst getName]]} {
        continue
      }
      dict set scan_tree [$inst getName] 1
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend next [get_nets -of_objects $out]
      }
    }
  }
  set nets $next
}
puts "Vt recovery: [dict size $scan_tree] cells in the scan enable tree"

# Candidates with their slack
set candidates {}
set left [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  if {[$master isSequential]} {
    dict incr left flops
    continue
  }
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    dict incr left spares
    continue
  }
  if {[dict exists $lanes [$inst getName]]} {
    dict incr left lanes
    continue
  }
  if {[dict exists $scan_tree [$inst getName]]} {
    dict incr left scan_tree
    continue
  }
  set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $pins] != 1 || [[sta::sta_to_db_pin $pins] getNet] eq "NULL"} {
    dict incr left not_one_output
    continue
  }
  set pin [lindex $pins 0]
  if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
    dict incr left clock
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack < $margin} {
    dict incr left short
    continue
  }
  lappend candidates [list $slack $inst $pin $name]
}
puts "Vt recovery: [llength $candidates] candidates at $margin ps or more; left as they are: $left"

set swapped [dict create]
set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst pin name
  set done 0
  foreach flavor {R L} {
    set twin [$db findMaster [regsub {_SL$} $name _$flavor]]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    set new_slack [get_property $pin slack_max]
    set new_slew [get_property $pin slew_max]
    if {$new_slack ne "INF" && $new_slack >= $margin && $new_slew <= $slew_bar} {
      dict incr swapped $flavor
      set done 1
      break
    }
    $inst swapMaster [$db findMaster $name]
  }
  if {!$done} {
    incr kept
  }
}
puts "Vt recovery: to RVT [expr {[dict exists $swapped R] ? [dict get $swapped R] : 0}],\
  to LVT [expr {[dict exists $swapped L] ? [dict get $swapped L] : 0}], kept in SLVT $kept"

report_worst_slack -max > $reports/after.rpt
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "Vt recovery: slew violations $slew_before before, $slew_after after;\
  capacitance violations $cap_before before, $cap_after after"
if {$slew_after > $slew_before || $cap_after > $cap_before} {
  error "the Vt recovery added slew or capacitance violations"
}

save_stage vt_recovery
