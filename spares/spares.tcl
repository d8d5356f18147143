# Spare islands of release 2.2, placed and fixed before global placement
# Each island of the plan (spares/island_plan.py, read from SPARE_ISLANDS)
# gets the kit in three rows from its lower-left corner: two SDFHx1 flops
# with a tie-low and a tie-high cell, two inverters, a BUFx4, two NAND2 and
# two NOR2, then AND2, OR2, AOI22, OAI22, AO22, XOR2 and XNOR2, all RVT.
# Gates: every input on the island's tie nets (AND-type gates on tie-high,
# the others on tie-low), output unconnected. Flops: D on tie-low, CLK on
# the net of the island's clock port (the clock tree gives it an ordinary
# leaf), SE on scan_en, wired here because the scan stage wires only the
# flops it swaps; SI and QN are left to the stitching after global
# placement, which keeps them off the chains' tails. The islands are
# moved to legal sites and fixed, and the gates, tie cells and tie nets are
# marked dont_touch. The flops stay free for the clock tree builder.

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage scan
set block [ord::get_db_block]
set db [ord::get_db]

set vt _ASAP7_75t_R
set kit_rows {
  {flop_a SDFHx1 flop_b SDFHx1 tielo TIELOx1 tiehi TIEHIx1}
  {inv_0 INVx1 inv_1 INVx1 buf BUFx4 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1}
  {and2 AND2x2 or2 OR2x2 aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 xor2 XOR2x2 xnor2 XNOR2x2}
}
# Gates whose inputs go to tie-high
set high_gates {NAND2x1 AND2x2 AOI22x1 AO22x1 XNOR2x2}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$bterm getNet]
}
set scan_enable [port_net scan_en]
set clock_net(core_clk) [port_net core_clk]
set clock_net(pclk) [port_net pclk]

# Rows by their lower edge, for orientation
set site_height [[lindex [$block getRows] 0] getSite]
set row_height [$site_height getHeight]
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

set islands [open $::env(SPARE_ISLANDS)]
set count 0
set cells 0
set spare_insts {}
while {[gets $islands line] >= 0} {
  if {[string match "#*" $line] || [string match "island*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] number region x y flop_a flop_b
  set prefix [format "spare_%02d" $number]
  set lo [odb::dbNet_create $block ${prefix}_lo]
  set hi [odb::dbNet_create $block ${prefix}_hi]
  set x0 [ord::microns_to_dbu $x]
  set y0 [ord::microns_to_dbu $y]
  set clock(flop_a) $flop_a
  set clock(flop_b) $flop_b
  set row_index 0
  foreach row $kit_rows {
    set cx $x0
    set cy [expr {$y0 + $row_index * $row_height}]
    if {![info exists row_orient($cy)]} {
      error "island $number: no row at y [ord::dbu_to_microns $cy] um"
    }
    foreach {kind short} $row {
      set master [$db findMaster $short$vt]
      if {$master eq "NULL"} {
        error "no master $short$vt"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $row_orient($cy)
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      lappend spare_insts $inst
      incr cx [$master getWidth]
      incr cells
      switch -glob -- $short {
        TIELO* { [$inst findITerm L] connect $lo }
        TIEHI* { [$inst findITerm H] connect $hi }
        SDFH* {
          [$inst findITerm D] connect $lo
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock_net($clock($kind))
        }
        default {
          set tie [expr {$short in $high_gates ? $hi : $lo}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie
            }
          }
        }
      }
    }
    incr row_index
  }
  incr count
}
close $islands
puts "Spare islands: $count, cells $cells"

# Legal places: the island moves east or west by whole sites until each of
# its cells lies inside a row and clear of the fixed cells (taps, macros
# with their halos), the placement blockages and the fences with their
# keep-out. The legalizer is not used, since it would place every other
# cell too.
proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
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
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear {x1 y1 x2 y2} {
  global obstacles row_boxes
  set inside 0
  foreach r $row_boxes {
    lassign $r rx1 ry1 rx2 ry2
    if {$ry1 == $y1 && $x1 >= $rx1 && $x2 <= $rx2} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach o $obstacles {
    lassign $o ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
      return 0
    }
  }
  return 1
}
set site_width [$site_height getWidth]
set worst 0
foreach number [lsort -unique [lmap inst $spare_insts {lindex [split [$inst getName] _] 1}]] {
  set members [lsearch -all -inline -glob [lmap inst $spare_insts {$inst getName}] spare_${number}_*]
  set members [lmap name $members {$block findInst $name}]
  set placed 0
  for {set step 0} {$step <= 400 && !$placed} {incr step} {
    set shift [expr {($step % 2 == 0 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    set ok 1
    foreach inst $members {
      lassign [box_of $inst] x1 y1 x2 y2
      if {![clear [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]} {
        set ok 0
        break
      }
    }
    if {$ok} {
      foreach inst $members {
        lassign [$inst getLocation] lx ly
        $inst setLocation [expr {$lx + $shift}] $ly
      }
      set moved [ord::dbu_to_microns [expr {abs($shift)}]]
      if {$moved > $worst} {
        set worst $moved
      }
      set placed 1
    }
  }
  if {!$placed} {
    error "island $number: no legal place within 400 sites"
  }
}
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "Spare islands placed: largest shift from the plan %.3f um" $worst]

# The plan keeps 0.5 um of its reach for such shifts.
if {$worst > 0.5} {
  error [format "an island moved %.3f um from the plan, more than its 0.5 um margin" $worst]
}

global_connect
save_stage spares
