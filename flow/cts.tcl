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
# Synthesis maps each lane's output function to whatever cells it likes, so
# every lane and the forwarded clock are rebuilt alike from the QN of their
# four flops: a first-stage NOR2 of the rise and fall flops (rise flop on
# DAC_RISE_INPUT), another of their complementary twins, a second-stage
# NOR2 of the two and the pin's buffer. Each pin edge then comes from one
# flop edge through arcs without state conditions. The flops get the
# strongest scan flop, and every other load of their QN (feedback logic and
# scan chain) moves behind a small tap buffer, so that each QN sees the same
# two pins whatever the chain or the logic does.
proc flop_of {region name} {
  foreach inst [$region getRegionInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isSequential] && [regexp "\\.[string map {[ \\[ ] \\]} $name](\\\$|$)" $inst_name]} {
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

# Width of a cell in a row, or of the room that a number leaves
proc span {item} {
  expr {[string is integer -strict $item] ? $item : [[$item getMaster] getWidth]}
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
  set lanes [list dac_${group}_clk clock_ dac_${group}_mark {[14]}]
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend lanes "dac_${group}_data\[$bit\]" "\[$bit\]"
  }

  # Lane gates
  set rise_input $::env(DAC_RISE_INPUT)
  set fall_input [expr {$rise_input eq "A" ? "B" : "A"}]
  set built {}
  foreach {port key} $lanes {
    set name u_ddr_$group.[string map {[ _ ] ""} $port]
    if {$key eq "clock_"} {
      set flop_names [list clock_rise_q clock_rise_q_n clock_fall_q clock_fall_q_n]
    } else {
      set flop_names [list rise_q$key rise_q_n$key fall_q$key fall_q_n$key]
    }
    set flops [lmap flop_name $flop_names { flop_of $region $flop_name }]
    lassign $flops rise rise_twin fall fall_twin
    foreach flop [list $rise $rise_twin] {
      $flop swapMaster [$db findMaster $::env(DAC_RISE_FLOP)]
    }
    foreach flop [list $fall $fall_twin] {
      $flop swapMaster [$db findMaster $::env(DAC_FALL_FLOP)]
    }

    set pair [new_cell $::env(DAC_PAIR_CELL) ${name}_pair $region]
    set twin_pair [new_cell $::env(DAC_PAIR_CELL) ${name}_twin_pair $region]
    set gate [new_cell $::env(DAC_LANE_CELL) ${name}_lane $region]
    set output [new_cell $::env(DAC_OUTPUT_CELL) ${name}_out $region]
    foreach {first rise_flop fall_flop} [list $pair $rise $fall $twin_pair $rise_twin $fall_twin] {
      [$first findITerm $rise_input] connect [[$rise_flop findITerm QN] getNet]
      [$first findITerm $fall_input] connect [[$fall_flop findITerm QN] getNet]
      set first_net [odb::dbNet_create $block [$first getName]_net]
      [$first findITerm Y] connect $first_net
    }
    [$gate findITerm A] connect [[$pair findITerm Y] getNet]
    [$gate findITerm B] connect [[$twin_pair findITerm Y] getNet]
    set gate_net [odb::dbNet_create $block ${name}_lane_net]
    [$gate findITerm Y] connect $gate_net
    [$output findITerm A] connect $gate_net
    set port_net [[$block findBTerm $port] getNet]
    [$port_net getFirstOutput] disconnect
    [$output findITerm Y] connect $port_net
    lappend built [list $port $name $rise $rise_twin $fall $fall_twin $pair $twin_pair $gate $output]
  }
  set removed [remove_dead_logic $region]

  # Tap buffers and placement
  # Each lane sits on the two rows that meet at its pin's height, flush
  # with the fence's east end. Each rising flop, its tap and its pair gate
  # lie in a line on the lower row, with the falling flop of that pair and
  # its tap above them, so every flop output reaches its gate and tap over
  # the same short wire. The second stage and the pin buffer close the
  # upper row. Pins are four rows apart, so every lane has the same cells
  # and wires to its pin, the clock lane included.
  foreach lane $built {
    lassign $lane port name rise rise_twin fall fall_twin pair twin_pair gate output
    set taps {}
    foreach flop [list $rise $rise_twin] first [list $pair $twin_pair] suffix {rise_tap rise_twin_tap} {
      lappend taps [tap_output $flop [$first findITerm $rise_input] ${name}_$suffix $region]
    }
    foreach flop [list $fall $fall_twin] first [list $pair $twin_pair] suffix {fall_tap fall_twin_tap} {
      lappend taps [tap_output $flop [$first findITerm $fall_input] ${name}_$suffix $region]
    }
    lassign $taps rise_tap rise_twin_tap fall_tap fall_twin_tap
    set lower [list $rise $rise_tap $pair $rise_twin $rise_twin_tap $twin_pair]
    set upper [list $fall $fall_tap [[$pair getMaster] getWidth] $fall_twin $fall_twin_tap $gate $output]

    set pin_box [[$block findBTerm $port] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set boundary [expr {[$fence yMin] + (($pin_y - [$fence yMin] + $row_height / 2) / $row_height) * $row_height}]
    set lower_row [dict get $rows_at [expr {$boundary - $row_height}]]
    set upper_row [dict get $rows_at $boundary]
    set east [expr {min([free_east $lower_row [$fence xMin] [$fence xMax]], [free_east $upper_row [$fence xMin] [$fence xMax]])}]
    set widths {}
    foreach row [list $lower $upper] {
      set width 0
      foreach item $row {
        incr width [span $item]
      }
      lappend widths $width
    }
    set x [expr {(($east - max([lindex $widths 0], [lindex $widths 1])) / $site_width) * $site_width}]
    if {$x < [$fence xMin]} {
      error "lane $port does not fit in fence ddr_$group"
    }
    set y_low [expr {$boundary - $row_height}]
    foreach row [list $lower $upper] y [list $y_low $boundary] orient [list [$lower_row getOrient] [$upper_row getOrient]] {
      set x_next $x
      foreach item $row {
        if {![string is integer -strict $item]} {
          place_at $item $x_next $y $orient
        }
        set x_next [expr {$x_next + [span $item]}]
      }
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
# The clock pins of a DAC group move to three leaf buffers inside its fence,
# fed from the parent net of the leaves that served the group: one for the
# rising lane flops and their twins, one for the falling ones, and one for
# the rest of the fence. A lane and its forwarded clock are compared on one
# edge at a time, and on each edge they share their last buffer, so only
# the leaf wires separate them. Lighter leaves give the lane flops faster
# clock edges, whose early and late slews then differ less. The buffers
# stand just west of the lane column, level with the clock lane.
foreach group {i q} {
  set region [$block findRegion ddr_$group]
  set sinks [dict create rise {} fall {} local {}]
  set parents [dict create]
  foreach inst [$region getRegionInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq $::env(DAC_RISE_FLOP)} {
      dict lappend sinks rise $pin
    } elseif {$master eq $::env(DAC_FALL_FLOP)} {
      dict lappend sinks fall $pin
    } else {
      dict lappend sinks local $pin
    }
    set driver [[[$pin getNet] getFirstOutput] getInst]
    dict incr parents [[$driver findITerm A] getNet]
  }
  set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
  lassign $lane_column($group) x y
  set old_drivers {}
  foreach leaf {rise fall local} master [list $::env(CTS_LANE_BUFFER) $::env(CTS_LANE_BUFFER) $::env(CTS_FENCE_BUFFER)] \
      offset [list 0 $row_height [expr {-2 * $row_height}]] {
    set leaf_x [expr {$x - [[$db findMaster $master] getWidth] - 10 * $site_width}]
    set buffer [add_clock_buffer ddr_${group}_${leaf}_leaf $master $parent $leaf_x [expr {$y + $offset}]]
    $region addInst $buffer
    foreach pin [dict get $sinks $leaf] {
      lappend old_drivers [[[$pin getNet] getFirstOutput] getInst]
      $pin disconnect
      $pin connect [[$buffer findITerm Y] getNet]
    }
    puts "Fence ddr_$group: [llength [dict get $sinks $leaf]] clock pins on [$buffer getName], fed from [$parent getName]"
  }
  foreach driver [lsort -unique $old_drivers] {
    remove_if_unloaded $driver
  }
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
# The lane cells and their nets are balanced by construction, and the
# forwarded clocks are the data of their own lanes, so no repair may touch
# them.
set ddr_cells [dac_lane_cells]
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
