# Functional ECO of release 1.1 on the final database of release 1.0

source [file join [file dirname [info script]] .. flow common.tcl]

set eco_dir $::env(ECO_DIR)
read_views
read_db $::env(ECO_START)
set block [ord::get_db_block]
file mkdir $eco_dir/layout
set report [open $eco_dir/layout/eco.rpt w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Start state
# The database escapes the brackets of register names and the netlist does
# not, so instances are looked up without the escapes.
set start_status [dict create]
set by_name [dict create]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc find_inst {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "no instance $name in the database"
  }
  dict get $by_name $name
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Fillers
# Their places are kept, so that those which no new cell needs come back
# under their own names.
remove_fillers
note "fillers removed: [llength $fillers]"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(CTS_MAX_LAYER)
global_route -start_incremental

# Cone edits
set touched_nets [dict create]
set swept_start {}
set new_registers {}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] 1
  }
}

proc net_of {reference} {
  global block
  switch [lindex $reference 0] {
    new {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 1]]
      }
      return $net
    }
    leaf {
      set inst [find_inst [lindex $reference 1]]
      set pin [$inst findITerm [lindex $reference 2]]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_[lindex $reference 2]"]
        $pin connect $net
      }
      return $net
    }
    port {
      # An input port feeds its loads through the buffer that the flow put
      # on it, which repair may have resized, so new loads go behind that
      # buffer too.
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      set loads {}
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          lappend loads $pin
        }
      }
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach pin [[[lindex $loads 0] getInst] getITerms] {
          if {[$pin isOutputSignal]} {
            return [$pin getNet]
          }
        }
      }
      return $net
    }
    open {
      return NULL
    }
  }
  error "unknown net reference $reference"
}

proc connect_pins {inst pins} {
  foreach {pin reference} $pins {
    set net [net_of $reference]
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
      touch $net
    }
  }
}

proc eco_register {name master} {
  global block by_name
  # The scan twin of the synthesized flop, as the 1.0 scan step maps it
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    error "no scan twin for $master"
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  dict set by_name $name $inst
}

proc eco_cell {name master pins} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  connect_pins $inst $pins
}

proc eco_register_pins {name pins clock} {
  global new_registers
  set inst [find_inst $name]
  connect_pins $inst $pins
  lappend new_registers [list $inst $clock]
}

proc eco_sink {name pin reference} {
  global swept_start
  set inst [find_inst $name]
  set old [[$inst findITerm $pin] getNet]
  [$inst findITerm $pin] disconnect
  set net [net_of $reference]
  [$inst findITerm $pin] connect $net
  touch $net
  touch $old
  lappend swept_start $old
}

proc eco_port {name reference} {
  error "the patch changes the cone of output port $name, which this script does not copy"
}

source $::env(ECO_EDITS)

# Dead gates
# A gate whose outputs drive nothing is removed, and then the gates that
# drove only it, until none is left. Registers, macros and the DAC lane
# cells are never removed.
set lane_cells [dict create]
foreach cell [dac_lane_cells] {
  dict set lane_cells [get_full_name $cell] 1
}
set removed {}
set work $swept_start
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [dict exists $lane_cells [$driver getName]]} {
    continue
  }
  set used 0
  foreach pin [$driver getITerms] {
    set other [$pin getNet]
    if {[$pin isOutputSignal] && $other ne "NULL" && $other ne $net && [llength [$other getITerms]] > 1} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  foreach pin [$driver getITerms] {
    set input [$pin getNet]
    if {$input ne "NULL" && [$pin isInputSignal]} {
      lappend work $input
      touch $input
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
}
set removed_file [open $eco_dir/layout/removed.tsv w]
puts $removed_file "instance\tmaster"
foreach row [lsort $removed] {
  puts $removed_file [join $row \t]
}
close $removed_file
note "cells removed: [llength $removed]"

# Nets left without a pin
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}

proc new_insts {} {
  global block start_status
  set insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Start places
# Each new cell starts at the mean of the pins that it connects to, which
# for a cone converges from the registers at its ends.
proc pin_point {pin} {
  set box [[$pin getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spread_new_cells {} {
  set cells [new_insts]
  set position [dict create]
  foreach inst $cells {
    dict set is_new [$inst getName] 1
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [[$other getInst] getName]
          if {$neighbour eq [$inst getName]} {
            continue
          }
          if {[dict exists $position $neighbour]} {
            lassign [dict get $position $neighbour] x y
          } elseif {[dict exists $is_new $neighbour]} {
            continue
          } else {
            lassign [pin_point $other] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach term [$net getBTerms] {
          set box [$term getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        dict set position [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $position [$inst getName]]} {
      error "new cell [$inst getName] connects to nothing placed"
    }
    $inst setLocation {*}[dict get $position [$inst getName]]
    $inst setPlacementStatus PLACED
  }
}
spread_new_cells

# Clock leaves and scan chains of the new flops
# Each new flop takes the leaf of its clock port whose buffer is nearest,
# and enters the scan chain in front of the nearest rising-edge flop on that
# leaf, so its scan wire stays short and full scan stays full.
set chains [open $::env(ECO_CHAINS_IN)]
set chain_header [gets $chains]
set chain_rows {}
while {[gets $chains line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $chains
set chained [dict create]
foreach row $chain_rows {
  dict set chained [lindex $row 2] [lindex $row 4]
}

foreach entry $new_registers {
  lassign $entry inst clock
  lassign [$inst getLocation] x y
  set best ""
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_$clock" [$net getName]]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no clock leaf of $clock"
  }
  set leaf [lindex $best 1]
  [$inst findITerm CLK] connect $leaf
  touch $leaf

  set neighbour ""
  foreach pin [$leaf getITerms] {
    set sink [$pin getInst]
    if {$sink eq $inst || ![dict exists $chained [$sink getName]]} {
      continue
    }
    if {[dict get $chained [$sink getName]] ne "rise"} {
      continue
    }
    lassign [$sink getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$neighbour eq "" || $distance < [lindex $neighbour 0]} {
      set neighbour [list $distance $sink]
    }
  }
  if {$neighbour eq ""} {
    error "no chained rising-edge flop on [$leaf getName]"
  }
  set neighbour [lindex $neighbour 1]
  set scan_enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $scan_enable
  touch $scan_enable
  set chain_in [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_in
  set output [[$inst findITerm QN] getNet]
  [$neighbour findITerm SI] connect $output
  touch $chain_in
  touch $output

  set index [lsearch -exact -index 2 $chain_rows [$neighbour getName]]
  set row [lindex $chain_rows $index]
  set chain_rows [linsert $chain_rows $index [list [lindex $row 0] 0 [$inst getName] [lindex $row 3] rise]]
  note "[$inst getName]: leaf [$leaf getName], chain [lindex $row 0] in front of [$neighbour getName]"
}

set out [open $eco_dir/layout/scan_chains.tsv w]
puts $out $chain_header
set count [dict create]
foreach row $chain_rows {
  set chain [lindex $row 0]
  dict incr count $chain
  puts $out [join [lreplace $row 1 1 [expr {[dict get $count $chain] - 1}]] \t]
}
close $out

# Repair of the new logic
# Every 1.0 cell and net is held, so slew, capacitance and setup repair can
# only buffer and size what the ECO created.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set new_names [dict create]
foreach inst [new_insts] {
  dict set new_names [$inst getName] 1
}
set held_cells {}
foreach cell [get_cells *] {
  if {![dict exists $new_names [get_full_name $cell]]} {
    lappend held_cells $cell
  }
}
set held_nets {}
foreach net [get_nets *] {
  if {![dict exists $touched_nets [get_full_name $net]]} {
    lappend held_nets $net
  }
}
set_dont_touch $held_cells
set_dont_touch $held_nets
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_touch $held_cells
unset_dont_touch $held_nets
foreach inst [new_insts] {
  foreach pin [$inst getITerms] {
    touch [$pin getNet]
  }
}

# Legal places
# Every 1.0 cell is locked, so legalization can only move new cells, and a
# keep-out two rows deep around each DAC fence holds them off the lanes.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_outs {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [odb::dbBlockage_create $block \
      [expr {[$box xMin] - 2 * $row_height}] [expr {[$box yMin] - 2 * $row_height}] \
      [expr {[$box xMax] + 2 * $row_height}] [expr {[$box yMax] + 2 * $row_height}]]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach blockage $keep_outs {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

set added [open $eco_dir/layout/added.tsv w]
puts $added "instance\tmaster\tx_um\ty_um"
foreach inst [new_insts] {
  lassign [$inst getLocation] x y
  puts $added [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $added
note "cells added: [llength [new_insts]]"

# Routing of the touched nets
# Only these lose their wires. The global router then routes them around
# the rest, and the detailed router routes them and mends what they meet.
set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
set rerouted_file [open $eco_dir/layout/rerouted.txt w]
puts $rerouted_file [join $rerouted \n]
close $rerouted_file
note "nets rerouted: [llength $rerouted]"

global_route -end_incremental
detailed_route -output_drc $eco_dir/layout/drc.rpt -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1

# Fill
# A 1.0 filler comes back under its own name unless a new cell covers
# part of it, and the gaps around the new cells get new fillers.
set new_boxes [dict create]
foreach inst [new_insts] {
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set master [[ord::get_db] findMaster $master]
  set clash 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      lassign $span low high
      if {$x < $high && $x + [$master getWidth] > $low} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
note "fillers restored: $restored of [llength $fillers]"
close $report

file mkdir $eco_dir/final
write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
