# Outline, utilization, pin sides and SLVT share of the latest layout

source flow/common.tcl

read_views
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  foreach stage {final route cts place} {
    set database $build/$stage/$design.odb
    if {[file exists $database]} {
      break
    }
  }
}
read_db $database

set failures {}
set figures {}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set aspect [expr {$height / $width}]
lappend figures [format "outline %.2f x %.2f um (%.3f:1)" $width $height $aspect]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.01} {
  lappend failures [format "outline is %.3f:1 with its long edges east and west, not %s:1" $aspect $::env(CORE_ASPECT)]
}

# Utilization
# The share that fixed the outline counts the synthesized cells and the
# macros. Cells added since (scan, buffers, clock tree, taps) are reported
# in the placed share.
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set placed_area 0.0
set cells 0
set slvt 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
  }
}
set synth_area 0.0
set netlist [open $::env(SYNTH_NETLIST)]
foreach {line cell} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} [read $netlist]] {
  set synth_area [expr {$synth_area + [master_area [[ord::get_db] findMaster $cell]]}]
}
close $netlist
set start_share [expr {100 * ($synth_area + $macro_area) / $core_area}]
set placed_share [expr {100 * ($placed_area + $macro_area) / $core_area}]
lappend figures [format "utilization %.1f%% at the start, %.1f%% placed" $start_share $placed_share]
# A release on a fixed outline reports its starting utilization and holds
# it above a floor instead (CHECK_UTILIZATION_ABOVE, percent).
if {[info exists ::env(CHECK_UTILIZATION_ABOVE)] && $::env(CHECK_UTILIZATION_ABOVE) ne ""} {
  if {$start_share <= $::env(CHECK_UTILIZATION_ABOVE)} {
    lappend failures [format "start utilization %.1f%%, not above %s%%" $start_share $::env(CHECK_UTILIZATION_ABOVE)]
  }
} elseif {abs($start_share - 100 * $::env(CORE_UTILIZATION)) > 0.5} {
  lappend failures [format "start utilization %.1f%%, not %.0f%%" $start_share [expr {100 * $::env(CORE_UTILIZATION)}]]
}

# SLVT share of the cells, taps, fill and macros aside
set slvt_share [expr {100.0 * $slvt / $cells}]
lappend figures [format "SLVT %.1f%% of %d cells" $slvt_share $cells]

# Spare cells are RVT, so the share of the functional cells alone is given too.
if {$spares > 0} {
  lappend figures [format "SLVT %.1f%% of the %d functional cells (%d spares aside)" \
    [expr {100.0 * $slvt / ($cells - $spares)}] [expr {$cells - $spares}] $spares]
}
if {$slvt_share > $::env(CHECK_SLVT_PCT)} {
  lappend failures [format "SLVT share %.1f%% over %s%%" $slvt_share $::env(CHECK_SLVT_PCT)]
}

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    dac_* { set side east }
    scan_* { set side south }
    default { set side west }
  }
  incr pins
  if {[set found [pin_side $bterm]] ne $side} {
    lappend failures "$name lies $found, not $side"
  }
}
lappend figures "$pins pins on their sides"

# Outline and keep-outs given as coordinates
# A release whose outline is written out as coordinates passes them here,
# with the place of its tables and bank block (core coordinates, um).
if {[info exists ::env(CHECK_DIE)] && $::env(CHECK_DIE) ne ""} {
  set given_die [lmap value $::env(CHECK_DIE) {ord::microns_to_dbu $value}]
  set given_core [lmap value $::env(CHECK_CORE) {ord::microns_to_dbu $value}]
  if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $given_die} {
    lappend failures "die is not at $::env(CHECK_DIE) um"
  }
  if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne $given_core} {
    lappend failures "core is not at $::env(CHECK_CORE) um"
  }
  lappend figures [format "die %.0f um2" [expr {$width * $height}]]

  set block_top 0
  set block_bottom 1e12
  set tables {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend failures "[$inst getName] is turned [$inst getOrient]"
    }
    if {[$inst getHalo] eq "NULL"} {
      lappend failures "[$inst getName] has no halo"
    }
    if {[$master getName] eq $::env(CHECK_TABLE_MASTER)} {
      lappend tables $box
    } else {
      set block_top [expr {max($block_top, [$box yMax])}]
      set block_bottom [expr {min($block_bottom, [$box yMin])}]
    }
  }
  if {$block_top > [$core yMax]} {
    lappend failures [format "bank block reaches %.3f um, above the core's top" \
      [ord::dbu_to_microns [expr {$block_top - [$core yMin]}]]]
  }
  lassign $::env(CHECK_TABLE_SPAN) table_low table_high
  foreach box $tables {
    set low [ord::dbu_to_microns [expr {[$box yMin] - [$core yMin]}]]
    set high [ord::dbu_to_microns [expr {[$box yMax] - [$core yMin]}]]
    if {abs($low - $table_low) > 1e-6 || abs($high - $table_high) > 1e-6} {
      lappend failures [format "a table spans %.3f to %.3f um, not %s to %s um" $low $high $table_low $table_high]
    }
  }
  if {[llength $tables] != 2 || abs([ord::dbu_to_microns [expr {$block_bottom - [$core yMin]}]] - $table_high) > 1e-6} {
    lappend failures "the bottom bank row does not start at the tables' top edge"
  }
  set hard 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      incr hard
    }
  }
  if {$hard == 0} {
    lappend failures "no hard placement blockage between the back-to-back bank columns"
  }
  lappend figures [format "bank block %.2f to %.2f um, tables %s to %s um" \
    [ord::dbu_to_microns [expr {$block_bottom - [$core yMin]}]] \
    [ord::dbu_to_microns [expr {$block_top - [$core yMin]}]] $table_low $table_high]

  # Routing layers: signal wires up to M7, supply straps on M8 and M9
  set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] &&
          [[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  if {$high_wires > 0} {
    lappend failures "$high_wires signal wire shapes above M7"
  }
  foreach layer {M8 M9} {
    set straps 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
              incr straps
            }
          }
        }
      }
    }
    if {$straps == 0} {
      lappend failures "no supply straps on $layer"
    }
  }
}

set summary "[join $figures {, }] ([file tail [file dirname $database]])"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "fail: $failure"
  }
  puts "CHECK floorplan FAIL $summary"
  exit 1
}
puts "CHECK floorplan PASS $summary"
