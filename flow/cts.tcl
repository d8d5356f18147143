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

# DAC lane outputs
# Synthesis maps the XOR at each lane's pin to whatever cells it likes
# (XNOR with an inverter, AO22 with two). Every lane and the forwarded
# clock are rebuilt as one fast XOR of their rise and fall flops' QN, so
# that they leave through the same cells. The XOR is non-unate, and each
# edge at the pin comes through either transition of a flop, so its delay
# counts twice in the window at the pins.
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

set lane_master [$db findMaster $::env(DAC_LANE_CELL)]
foreach group {i q} {
  set region [$block findRegion ddr_$group]
  set rebuilt 0
  set lanes [list dac_${group}_clk clock_rise_q clock_fall_q dac_${group}_mark {rise_q[14]} {fall_q[14]}]
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend lanes "dac_${group}_data\[$bit\]" "rise_q\[$bit\]" "fall_q\[$bit\]"
  }
  foreach {port rise_flop fall_flop} $lanes {
    set net [[$block findBTerm $port] getNet]
    set rise [[[flop_of $region $rise_flop] findITerm QN] getNet]
    set fall [[[flop_of $region $fall_flop] findITerm QN] getNet]
    set old [[$net getFirstOutput] getInst]
    if {[$old getMaster] eq $lane_master} {
      set inputs [lsort [list [[$old findITerm A] getNet] [[$old findITerm B] getNet]]]
      if {$inputs eq [lsort [list $rise $fall]]} {
        continue
      }
    }
    set lane [odb::dbInst_create $block $lane_master u_ddr_$group.[string map {[ _ ] ""} $port]_out]
    [$lane findITerm A] connect $fall
    [$lane findITerm B] connect $rise
    [$net getFirstOutput] disconnect
    [$lane findITerm Y] connect $net
    $lane setLocation {*}[$old getLocation]
    $lane setPlacementStatus PLACED
    $region addInst $lane
    incr rebuilt
  }
  puts "Fence ddr_$group: $rebuilt lanes rebuilt, [remove_dead_logic $region] cells removed"
}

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
    -location [list $x $pin_y] -buffer_name ${name}_clock -net_name ${name}_clock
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
# separates them.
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
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
