# Macro clock gates of release 3.0, placed and fixed beside their pins

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage spares

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Fixed cells with their halos, blockages and the fences with their keep-out
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  lassign [box_of $inst] x1 y1 x2 y2
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x1 [expr {$x1 - [$halo xMin]}]
    set y1 [expr {$y1 - [$halo yMin]}]
    set x2 [expr {$x2 + [$halo xMax]}]
    set y2 [expr {$y2 + [$halo yMax]}]
  }
  lappend obstacles [list $x1 $y1 $x2 $y2]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout [ord::microns_to_dbu 1.08]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

# Orientation of the row that holds a box, or empty where none does
proc row_for {x1 y1 x2} {
  global rows
  foreach row $rows {
    lassign $row rx1 ry1 rx2 ry2 orient
    if {$ry1 == $y1 && $x1 >= $rx1 && $x2 <= $rx2 && ($x1 - $rx1) % $::site_width == 0} {
      return $orient
    }
  }
  return ""
}

proc clear {x1 y1 x2 y2} {
  global obstacles
  foreach box $obstacles {
    lassign $box ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
      return 0
    }
  }
  return 1
}

# Gates
# Each gate takes the legal spot nearest to its macro's clock pin, searched
# over the rows within four of the pin's and up to 20 um along them. The
# banks' clock pins are at their top corners, which face the channels, so
# every gate lands in its channel beside the pin.
set core_y [[$block getCoreArea] yMin]
set reach [ord::microns_to_dbu 20.0]
set placed 0
set farthest 0.0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pin [$macro findITerm clk]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$macro getName]: clk is not driven by a clock gate"
  }
  set gate [$driver getInst]
  if {[llength [$net getITerms]] != 2} {
    error "[$macro getName]: the gated net has [expr {[llength [$net getITerms]] - 2}] other loads"
  }

  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set pin_row [expr {($pin_y - $core_y) / $row_height}]

  set best {}
  for {set row_step -4} {$row_step <= 4} {incr row_step} {
    set y [expr {$core_y + ($pin_row + $row_step) * $row_height}]
    for {set shift 0} {$shift <= $reach} {incr shift $site_width} {
      foreach x [list [expr {$pin_x - $width - $shift}] [expr {$pin_x + $shift}]] {
        set x [expr {$x - ($x % $site_width)}]
        set orient [row_for $x $y [expr {$x + $width}]]
        if {$orient eq "" || ![clear $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
          continue
        }
        set gate_x [expr {$x < $pin_x ? $x + $width : $x}]
        set distance [expr {abs($gate_x - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $x $y $orient]
        }
      }
    }
  }
  if {$best eq {}} {
    error "[$macro getName]: no legal spot for [$gate getName] within 20 um of its clock pin"
  }

  lassign $best distance x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
  set distance [ord::dbu_to_microns $distance]
  puts [format "Gate %s at (%.3f, %.3f) um, %.2f um from the clock pin of %s" \
    [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $distance [$macro getName]]
  set farthest [expr {max($farthest, $distance)}]
  incr placed
}
puts [format "Macro clock gates placed: %d, farthest %.2f um from its pin" $placed $farthest]

if {$placed != 10} {
  error "expected 10 macro clock gates, placed $placed"
}

# Write FIFO and commit registers in the control strip
# The pclk spare flops stand only in the strip's islands. Without a region
# the write port's commit registers follow its merge register to channel
# A's muxes, and the FIFO's entries and write pointer follow them, out of
# the spares' reach. The region holds them in the band of the strip where
# 2.4 placed them, under the gate queue. It is inclusive, so the strip's
# other logic stays free, and it is made here, after the island plan has
# read the floorplan's regions.
set bank_west [ord::microns_to_dbu 1e9]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin] - [[$inst getHalo] xMin])}]
  }
}
set core [$block getCoreArea]
set band [odb::dbRegion_create $block commit_band]
odb::dbBox_create $band [$core xMin] [ord::microns_to_dbu 60.0] $bank_west [ord::microns_to_dbu 112.0]
$band setRegionType INCLUSIVE
set count 0
foreach inst [$block getInsts] {
  foreach pattern {u_write_fifo.gen_entry* u_write_fifo.write_* u_write_fifo.u_read_sync* \
                   u_write_port.commit_* u_write_port.even_sample*} {
    if {[string match $pattern [$inst getName]]} {
      $band addInst $inst
      incr count
      break
    }
  }
}
puts [format "Region commit_band to x = %.3f um, y 60 to 112 um: %d cells" [ord::dbu_to_microns $bank_west] $count]
if {$count == 0} {
  error "region commit_band holds no cells"
}

save_stage gates
