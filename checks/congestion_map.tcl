# Routed track use and capacity per gcell, M2 to M7

source flow/common.tcl

read_views
read_db $::env(CONGESTION_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}

# Gcell grid
# The global router's grid is taken when the database holds one, and rows
# of 15 otherwise, or when CONGESTION_GCELL_ROWS asks for another size.
set grid [$block getGCellGrid]
if {[info exists ::env(CONGESTION_GCELL_ROWS)] && $::env(CONGESTION_GCELL_ROWS) ne ""} {
  set grid NULL
  set rows $::env(CONGESTION_GCELL_ROWS)
} else {
  set rows 15
}
if {$grid ne "NULL"} {
  set edges(x) [$grid getGridX]
  set edges(y) [$grid getGridY]
  set grid_note "router gcell grid, [llength $edges(x)] x [llength $edges(y)] gcells of\
    [format %.3f [expr {double([lindex $edges(x) 1] - [lindex $edges(x) 0]) / $micron}]] um"
} else {
  set site [[lindex [$block getRows] 0] getSite]
  set step [expr {$rows * [$site getHeight]}]
  foreach axis {x y} low [list [$die xMin] [$die yMin]] high [list [$die xMax] [$die yMax]] {
    set edges($axis) {}
    for {set edge $low} {$edge < $high - $step / 2} {incr edge $step} {
      lappend edges($axis) $edge
    }
  }
  set grid_note "$rows rows a gcell, [llength $edges(x)] x [llength $edges(y)] gcells of\
    [format %.3f [expr {double($step) / $micron}]] um"
}

# The last gcell of each axis runs to the die edge.
foreach axis {x y} high [list [$die xMax] [$die yMax]] {
  if {[lindex $edges($axis) end] < $high} {
    lappend edges($axis) $high
  }
}
set count(x) [expr {[llength $edges(x)] - 1}]
set count(y) [expr {[llength $edges(y)] - 1}]

proc bin {axis coordinate} {
  global edges count
  set index [lsearch -sorted -integer -bisect $edges($axis) $coordinate]
  expr {$index < 0 ? 0 : ($index >= $count($axis) ? $count($axis) - 1 : $index)}
}

# Adds the length from low to high along one axis, at the given coordinate
# across it, to the gcells of a layer, in tracks: the share of each gcell's
# length along the layer's preferred direction.
proc spread {table name axis low high across} {
  global edges along
  upvar #0 $table sums
  set cross [expr {$axis eq "x" ? "y" : "x"}]
  set other [bin $cross $across]
  for {set index [bin $axis $low]} {$index <= [bin $axis $high]} {incr index} {
    set start [lindex $edges($axis) $index]
    set end [lindex $edges($axis) $index+1]
    set overlap [expr {min($high, $end) - max($low, $start)}]
    if {$overlap <= 0} {
      continue
    }
    if {$axis eq $along($name)} {
      set length [expr {$end - $start}]
    } else {
      set length [expr {[lindex $edges($cross) $other+1] - [lindex $edges($cross) $other]}]
    }
    set key [expr {$axis eq "x" ? "$name,$index,$other" : "$name,$other,$index"}]
    if {![info exists sums($key)]} {
      set sums($key) 0.0
    }
    set sums($key) [expr {$sums($key) + double($overlap) / $length}]
  }
}

# Tracks
# Each track of a layer's preferred direction falls into one row (M2, M4,
# M6) or column (M3, M5, M7) of gcells.
foreach name $layers {
  set layer [$tech findLayer $name]
  set track_grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set along($name) x
    set across($name) y
    set tracks($name) [expr {$track_grid eq "NULL" ? {} : [lsort -integer -unique [$track_grid getGridY]]}]
  } else {
    set along($name) y
    set across($name) x
    set tracks($name) [expr {$track_grid eq "NULL" ? {} : [lsort -integer -unique [$track_grid getGridX]]}]
  }
  set half_width($name) [expr {[$layer getWidth] / 2}]
  set pitch($name) [$layer getPitch]
  set spacing($name) [$layer getSpacing]
  for {set index 0} {$index < $count($across($name))} {incr index} {
    set track_count($name,$index) 0
  }
  foreach track $tracks($name) {
    incr track_count($name,[bin $across($name) $track])
  }
}

# Blockages
# A shape blocks a track where a default wire on it would come closer than
# the layer's spacing for that shape's width. Blocked lengths of a track are
# merged before they are spread, so overlapping shapes count once.
proc block_shape {name xlow ylow xhigh yhigh} {
  global tech tracks along half_width blocked
  if {![info exists along($name)]} {
    return
  }
  set width [expr {min($xhigh - $xlow, $yhigh - $ylow)}]
  set length [expr {max($xhigh - $xlow, $yhigh - $ylow)}]
  set margin [expr {[[$tech findLayer $name] getSpacing $width $length] + $half_width($name)}]
  if {$along($name) eq "x"} {
    set cross_low [expr {$ylow - $margin}]
    set cross_high [expr {$yhigh + $margin}]
    set interval [list [expr {$xlow - $margin}] [expr {$xhigh + $margin}]]
  } else {
    set cross_low [expr {$xlow - $margin}]
    set cross_high [expr {$xhigh + $margin}]
    set interval [list [expr {$ylow - $margin}] [expr {$yhigh + $margin}]]
  }
  set first [expr {[lsearch -sorted -integer -bisect $tracks($name) $cross_low] + 1}]
  for {set index $first} {$index < [llength $tracks($name)]} {incr index} {
    set track [lindex $tracks($name) $index]
    if {$track >= $cross_high} {
      break
    }
    if {$track > $cross_low} {
      lappend blocked($name,$index) $interval
    }
  }
}

# Macro obstructions and pins
set transform_rect [odb::Rect]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    $transform_rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $transform_rect
    block_shape [$layer getName] [$transform_rect xMin] [$transform_rect yMin] \
      [$transform_rect xMax] [$transform_rect yMax]
  }
}

# Routing obstructions of the block
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  block_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Power grid
# Rails, straps, patches and the metal of every via in the grid
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        block_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] via_x via_y
      foreach cut [$via getBoxes] {
        set layer [$cut getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        block_shape [$layer getName] [expr {$via_x + [$cut xMin]}] [expr {$via_y + [$cut yMin]}] \
          [expr {$via_x + [$cut xMax]}] [expr {$via_y + [$cut yMax]}]
      }
    }
  }
}

# Blocked length per gcell
set die_low(x) [$die xMin]
set die_high(x) [$die xMax]
set die_low(y) [$die yMin]
set die_high(y) [$die yMax]
foreach key [array names blocked] {
  lassign [split $key ,] name index
  set axis $along($name)
  set track [lindex $tracks($name) $index]
  set merged {}
  foreach interval [lsort -integer -index 0 $blocked($key)] {
    lassign $interval low high
    set low [expr {max($low, $die_low($axis))}]
    set high [expr {min($high, $die_high($axis))}]
    if {$high <= $low} {
      continue
    }
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  foreach interval $merged {
    spread lost $name $axis {*}$interval $track
  }
}

# Routed use
# Every path segment of a signal net counts its length in the gcells that it
# crosses. A segment against the preferred direction counts the same way,
# because it takes about as much track length from the wires that it
# crosses. Vias and patches count nothing. A path under a non-default rule
# counts the tracks that its width takes, and its extra spacing is left out,
# because a clock wire between two straps would otherwise count twice what
# the one free track holds.
proc rule_tracks {rule name} {
  global pitch spacing
  if {$rule eq "NULL"} {
    return 1
  }
  expr {max(1, int(ceil(double([$rule getWidth] + $spacing($name)) / $pitch($name) - 1e-6)))}
}

set decoder [odb::dbWireDecoder]
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set layer_name ""
  set rule NULL
  set previous {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer_name [[$decoder getLayer] getName]
        set rule NULL
        set previous {}
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        set ndr [$rule getNonDefaultRule]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set layer [$decoder getLayer]
        set layer_name [$layer getName]
        if {$rule ne "NULL"} {
          set rule [$ndr getLayerRule $layer]
        }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous] && [info exists along($layer_name)]} {
          lassign $previous x1 y1
          lassign $point x2 y2
          set weight [rule_tracks $rule $layer_name]
          for {set copy 0} {$copy < $weight} {incr copy} {
            if {$y1 == $y2 && $x1 != $x2} {
              spread used $layer_name x [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] $y1
            } elseif {$x1 == $x2 && $y1 != $y2} {
              spread used $layer_name y [expr {min($y1, $y2)}] [expr {max($y1, $y2)}] $x1
            }
          }
        }
        set previous $point
      }
  }
}

# Table
set table [open $::env(CONGESTION_TSV) w]
puts $table "# database: $::env(CONGESTION_DB)"
puts $table "# grid: $grid_note"
puts $table "# nets: $routed of $signal_nets signal nets routed"
puts $table "# usage: path length per gcell over the gcell's length along the preferred direction,\
  segments against it counted the same way, vias and patches not counted,\
  non-default rules counted by the tracks of their width"
puts $table "# capacity: tracks of the layer's track grid in the gcell, less their length blocked by\
  macro obstructions and pins and by the power grid's wires and vias, each grown by spacing and half a wire width"
puts $table "layer\tx\ty\txlo_um\tylo_um\txhi_um\tyhi_um\tused\tcapacity"
foreach name $layers {
  for {set x 0} {$x < $count(x)} {incr x} {
    set xlow [lindex $edges(x) $x]
    set xhigh [lindex $edges(x) [expr {$x + 1}]]
    for {set y 0} {$y < $count(y)} {incr y} {
      set ylow [lindex $edges(y) $y]
      set yhigh [lindex $edges(y) [expr {$y + 1}]]
      set key "$name,$x,$y"
      set use [expr {[info exists used($key)] ? $used($key) : 0.0}]
      set cross [expr {$along($name) eq "x" ? $y : $x}]
      set capacity [expr {$track_count($name,$cross) - ([info exists lost($key)] ? $lost($key) : 0.0)}]
      puts $table [format "%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name $x $y \
        [expr {double($xlow) / $micron}] [expr {double($ylow) / $micron}] \
        [expr {double($xhigh) / $micron}] [expr {double($yhigh) / $micron}] \
        $use [expr {max($capacity, 0.0)}]]
    }
  }
}
close $table
puts "congestion table $::env(CONGESTION_TSV): $routed of $signal_nets signal nets routed, $grid_note"
