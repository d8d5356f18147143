# Clock trees of core_clk and pclk, then timing repair at SS and FF

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners place
read_constraints

# Clock wires
# The platform prices clock wires at 51 ohm/um, where the M5 to M7 trunks
# have under 20, so the estimate is taken from M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(CTS_MAX_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]

# DAC lanes
# Synthesis maps the XOR at each lane's pin to whatever cells it likes, so
# every lane and the forwarded clock are rebuilt alike from their rise and
# fall flops' QN: an XOR (rise flop on DAC_RISE_INPUT) and the pin's
# buffer. The flops get the strongest scan flop, and every other load of
# their QN (feedback logic and scan chain) moves behind a small tap buffer,
# so that each QN sees the same two pins whatever the chain or the logic
# does.
proc flop_of {region name} {
  foreach inst [$region getRegionInsts] {
    if {[string first ".$name" [string map {\\ ""} [$inst getName]]] >= 0 && [[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  error "no $name in fence [$region getName]"
}

# Logic of a fence whose outputs drive nothing
proc remove_dead_logic {region} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$region getRegionInsts] {
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      set outputs {}
      set loaded 0
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} {
          continue
        }
        lappend outputs $pin
        set net [$pin getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set loaded 1
        }
      }
      if {$outputs ne {} && !$loaded} {
        foreach pin $outputs {
          if {[$pin getNet] ne "NULL"} {
            odb::dbNet_destroy [$pin getNet]
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc new_cell {master_name name region} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $region addInst $inst
  return $inst
}

# Moves every load of a flop's QN but the lane gate behind a tap buffer
proc tap_output {flop lane_pin name region} {
  global block
  set net [[$flop findITerm QN] getNet]
  set tap [new_cell $::env(DAC_TAP_BUFFER) $name $region]
  set tap_net [odb::dbNet_create $block ${name}_net]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [$pin getInst] eq [$lane_pin getInst]} {
      continue
    }
    $pin disconnect
    $pin connect $tap_net
  }
  foreach port [$net getBTerms] {
    $port disconnect
    $port connect $tap_net
  }
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  return $tap
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set rows_at [dict create]
foreach row [$block getRows] {
  dict set rows_at [[$row getBBox] yMin] $row
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# East end of the free sites of a row inside a fence, before its end cap
set well_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    lappend well_taps [$inst getBBox]
  }
}
proc free_east {row x_low x_high} {
  global well_taps
  set y [[$row getBBox] yMin]
  foreach box $well_taps {
    if {[$box yMin] == $y && [$box xMax] > $x_low && [$box xMin] < $x_high} {
      set x_high [$box xMin]
    }
  }
  return $x_high
}

foreach group {i q} {
  set region [$block findRegion ddr_$group]
  set fence [lindex [$region getBoundaries] 0]
  set lanes [list dac_${group}_clk clock_rise_q clock_fall_q dac_${group}_mark {rise_q[14]} {fall_q[14]}]
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend lanes "dac_${group}_data\[$bit\]" "rise_q\[$bit\]" "fall_q\[$bit\]"
  }

  # Lane gates
  set rise_input $::env(DAC_RISE_INPUT)
  set fall_input [expr {$rise_input eq "A" ? "B" : "A"}]
  set built {}
  foreach {port rise_name fall_name} $lanes {
    set name u_ddr_$group.[string map {[ _ ] ""} $port]
    set rise [flop_of $region $rise_name]
    set fall [flop_of $region $fall_name]
    $rise swapMaster [$db findMaster $::env(DAC_RISE_FLOP)]
    $fall swapMaster [$db findMaster $::env(DAC_FALL_FLOP)]
    set gate [new_cell $::env(DAC_LANE_CELL) ${name}_lane $region]
    set output [new_cell $::env(DAC_OUTPUT_CELL) ${name}_out $region]
    set gate_net [odb::dbNet_create $block ${name}_lane_net]
    [$gate findITerm $rise_input] connect [[$rise findITerm QN] getNet]
    [$gate findITerm $fall_input] connect [[$fall findITerm QN] getNet]
    [$gate findITerm Y] connect $gate_net
    [$output findITerm A] connect $gate_net
    set port_net [[$block findBTerm $port] getNet]
    [$port_net getFirstOutput] disconnect
    [$output findITerm Y] connect $port_net
    lappend built [list $port $name $rise $fall $gate $output]
  }
  set removed [remove_dead_logic $region]

  # Tap buffers and placement
  # Each lane sits on the two rows that meet at its pin's height, flush
  # with the fence's east end: rise flop, gate and rise tap below, fall
  # flop, pin buffer and fall tap above. Pins are four rows apart, so every
  # lane has the same cells and wires to its pin, the clock lane included.
  foreach lane $built {
    lassign $lane port name rise fall gate output
    set rise_tap [tap_output $rise [$gate findITerm $rise_input] ${name}_rise_tap $region]
    set fall_tap [tap_output $fall [$gate findITerm $fall_input] ${name}_fall_tap $region]

    set pin_box [[$block findBTerm $port] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set boundary [expr {[$fence yMin] + (($pin_y - [$fence yMin] + $row_height / 2) / $row_height) * $row_height}]
    set lower [dict get $rows_at [expr {$boundary - $row_height}]]
    set upper [dict get $rows_at $boundary]
    set east [expr {min([free_east $lower [$fence xMin] [$fence xMax]], [free_east $upper [$fence xMin] [$fence xMax]])}]
    set lower_width [expr {[[$rise getMaster] getWidth] + [[$gate getMaster] getWidth] + [[$rise_tap getMaster] getWidth]}]
    set upper_width [expr {[[$fall getMaster] getWidth] + [[$output getMaster] getWidth] + [[$fall_tap getMaster] getWidth]}]
    set x [expr {(($east - max($lower_width, $upper_width)) / $site_width) * $site_width}]
    if {$x < [$fence xMin]} {
      error "lane $port does not fit in fence ddr_$group"
    }
    set y_low [expr {$boundary - $row_height}]
    place_at $rise $x $y_low [$lower getOrient]
    place_at $gate [expr {$x + [[$rise getMaster] getWidth]}] $y_low [$lower getOrient]
    place_at $rise_tap [expr {$x + [[$rise getMaster] getWidth] + [[$gate getMaster] getWidth]}] $y_low [$lower getOrient]
    place_at $fall $x $boundary [$upper getOrient]
    set x_upper [expr {$x + [[$fall getMaster] getWidth]}]
    foreach inst [list $output $fall_tap] {
      place_at $inst $x_upper $boundary [$upper getOrient]
      set x_upper [expr {$x_upper + [[$inst getMaster] getWidth]}]
    }
    if {[string match *_clk $port]} {
      set lane_column($group) [list $x $y_low]
    }
  }
  puts "Fence ddr_$group: [llength $built] lanes rebuilt, $removed cells removed"
}

# Port buffers
# Every port that switches meets a buffer first: inputs after the pin and
# outputs before it, the DAC lanes having theirs already. scan_mode is
# constant under case analysis, which the port buffering skips, so it
# gets its buffer by hand like the outputs.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

proc port_point {port} {
  global block
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set buffered 0
foreach port [concat [get_ports scan_mode] [get_ports -filter "direction == output"]] {
  set name [get_full_name $port]
  if {[string match dac_* $name]} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects $port] \
    -location [port_point $name] -buffer_name [string map {[ _ ] ""} $name]_port
  incr buffered
}
puts "Port buffers: $buffered by hand"

# SRAM clock buffers
# Left on the clock net, the SRAMs would get a macro tree of their own and
# be clocked well apart from their flops. Behind a buffer of its own beside
# the pin, each SRAM is balanced as a leaf of the register tree.
set gap 1.5
foreach sram [get_cells -filter "is_macro"] {
  set inst [$block findInst [get_full_name $sram]]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set macro_x [ord::dbu_to_microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  set x [expr {$pin_x < $macro_x ? $pin_x - $gap - 1.0 : $pin_x + $gap}]
  set name [string map {. _ \\ "" [ "" ] ""} [get_full_name $sram]]
  insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins [get_pins -of_objects $sram -filter "name == clk"] \
    -location [list $x $pin_y] -buffer_name ${name}_clock -net_name ${name}_clock_net
}
detailed_placement

# Tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)

# New clock buffer on a parent net of the tree
proc add_clock_buffer {name master_name parent x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_if_unloaded {inst} {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# DDR fences
# Every clock pin of a DAC group moves to one leaf buffer inside its fence,
# fed from the parent net of the leaves that served the group. Lanes and
# forwarded clock then share their last buffer, so that only the leaf wire
# separates them. The buffer stands just west of the lane column, level
# with the clock lane in its middle.
foreach group {i q} {
  set region [$block findRegion ddr_$group]
  set pins {}
  set parents [dict create]
  foreach inst [$region getRegionInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend pins $pin
      set driver [[[$pin getNet] getFirstOutput] getInst]
      dict incr parents [[$driver findITerm A] getNet]
    }
  }
  set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
  lassign $lane_column($group) x y
  set x [expr {$x - [[$db findMaster $::env(CTS_FENCE_BUFFER)] getWidth] - 10 * $site_width}]
  set buffer [add_clock_buffer ddr_${group}_clock_leaf $::env(CTS_FENCE_BUFFER) $parent $x $y]
  $region addInst $buffer
  set old_drivers {}
  foreach pin $pins {
    lappend old_drivers [[[$pin getNet] getFirstOutput] getInst]
    $pin disconnect
    $pin connect [[$buffer findITerm Y] getNet]
  }
  foreach driver [lsort -unique $old_drivers] {
    remove_if_unloaded $driver
  }
  puts "Fence ddr_$group: [llength $pins] clock pins on [$buffer getName], fed from [$parent getName]"
}

detailed_placement
check_placement -verbose

# Tree figures before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build/cts
file mkdir $reports
report_cts -out_file $reports/cts.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/latency.rpt
report_clock_skew -digits 1 > $reports/skew.rpt

# Constraints behind the tree
# Port delays count from the mean arrival at the registers, and the DAC
# lanes from their forwarded clocks, once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Timing repair
# The DDR cells and the nets to the DAC pins are balanced by construction,
# and the forwarded clocks are the data of their own lanes, so no repair
# may touch them.
set ddr_cells [get_cells {u_ddr_i.* u_ddr_q.*}]
set ddr_nets [get_nets -of_objects [get_pins -of_objects $ddr_cells -filter "direction == output"]]
set_dont_touch $ddr_cells
set_dont_touch $ddr_nets

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

unset_dont_touch $ddr_cells
unset_dont_touch $ddr_nets

global_connect
save_stage cts

# Timing at SS and FF, placement estimates
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $reports/latency_repaired.rpt
write_slack_summary $reports/timing_summary.rpt {ss ff}
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/worst_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/worst_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
