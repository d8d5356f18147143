# Decap cells of release 2.2, placed and fixed after the clock tree

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage cts
set block [ord::get_db_block]
set db [ord::get_db]

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set reserve [setting DECAP_RESERVE 0.35]
set min_gap [setting DECAP_MIN_GAP 12]
set clearance [ord::microns_to_dbu [setting DECAP_MACRO_CLEARANCE 2.0]]

# Masters, largest first
# DECAPx2b is never used, because it has no simulation model.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {
  set master [$db findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no master ${name}_ASAP7_75t_R"
  }
  lappend masters $master
  set sites($master) [expr {[$master getWidth] / $site_width}]
}
set smallest $sites([lindex $masters end])

# Region outlines
set regions {}
set table [open $::env(DECAP_REGIONS)]
while {[gets $table line] >= 0} {
  if {$line eq "" || [string match "#*" $line] || [string match "region*" $line]} {
    continue
  }
  lassign [split $line "\t"] name x1 y1 x2 y2
  lappend regions [list $name [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
}
close $table
set region_names [concat [lmap region $regions {lindex $region 0}] elsewhere]
foreach name $region_names {
  set free($name) 0
  set decap_length($name) 0
  set decap_cells($name) 0
}

# Rows by their lower edge
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Sites taken by cells, row by row
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend taken($y) [list [$box xMin] [$box xMax]]
  }
}

# Keep-outs: macros with their halos, placement blockages and fences
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins west south east north
  lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts [concat $keepouts $fences]

# Sites left free for the ECO: the fence keep-out and a band along each
# macro's pin edge, where the hold buffers of the SRAM inputs land.
# The pin edge is the one nearest to most of the macro's signal pins, as
# placed, so the macro's orientation is taken into account.
set keepout [ord::microns_to_dbu 1.08]
set no_decap {}
foreach fence $fences {
  lassign $fence x1 y1 x2 y2
  lappend no_decap [list [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] \
    [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]]
}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  array set votes {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create west [expr {$cx - $x1}] east [expr {$x2 - $cx}] \
      south [expr {$cy - $y1}] north [expr {$y2 - $cy}]]
    incr votes([lindex [lsort -stride 2 -index 1 -integer $distance] 0])
  }
  set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get votes]] 0]
  incr pin_edges($edge)
  switch $edge {
    west { lappend no_decap [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] $x1 [expr {$y2 + $clearance}]] }
    east { lappend no_decap [list $x2 [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]] }
    south { lappend no_decap [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] $y1] }
    north { lappend no_decap [list [expr {$x1 - $clearance}] $y2 [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]] }
  }
}
puts "Macro pin edges: [join [lmap edge [lsort [array names pin_edges]] {format "%s %d" $edge $pin_edges($edge)}] {, }]"

# Free length of a piece of row, shared out among the regions
proc share_free {y x1 x2} {
  global regions free row_height
  set middle [expr {$y + $row_height / 2}]
  set rest [expr {$x2 - $x1}]
  foreach region $regions {
    lassign $region name rx1 ry1 rx2 ry2
    if {$middle < $ry1 || $middle >= $ry2} {
      continue
    }
    set length [expr {min($x2, $rx2) - max($x1, $rx1)}]
    if {$length > 0} {
      incr free($name) $length
      incr rest -$length
    }
  }
  incr free(elsewhere) $rest
}

proc region_of {x y} {
  global regions
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return elsewhere
}

# Decap in the middle of one gap of free sites
# Both ends of every gap are left to the timing ECO on the routed database,
# whose hold buffers and resized cells the legalizer places next to the
# cells they serve, so that none has to move far.
proc fill_gap {y x1 x2 orient} {
  global site_width row_height reserve min_gap masters sites smallest zones_here block count \
    decap_length decap_cells used
  share_free $y $x1 $x2
  set gap [expr {($x2 - $x1) / $site_width}]
  if {$gap < $min_gap} {
    return
  }
  set kept [expr {int(ceil($reserve * $gap - 1e-9))}]
  set pieces [list [list [expr {$x1 + $kept / 2 * $site_width}] [expr {$x2 - ($kept - $kept / 2) * $site_width}]]]
  foreach zone $zones_here {
    lassign $zone zx1 zx2
    set zx1 [expr {$x1 + floor(double($zx1 - $x1) / $site_width) * $site_width}]
    set zx2 [expr {$x1 + ceil(double($zx2 - $x1) / $site_width) * $site_width}]
    set next {}
    foreach piece $pieces {
      lassign $piece a b
      if {$zx2 <= $a || $zx1 >= $b} {
        lappend next $piece
        continue
      }
      if {$zx1 > $a} {
        lappend next [list $a [expr {int($zx1)}]]
      }
      if {$zx2 < $b} {
        lappend next [list [expr {int($zx2)}] $b]
      }
    }
    set pieces $next
  }
  foreach piece $pieces {
    lassign $piece a b
    set left [expr {($b - $a) / $site_width}]
    if {$left < $smallest} {
      continue
    }
    set chosen {}
    foreach master $masters {
      while {$left >= $sites($master)} {
        lappend chosen $master
        incr left -$sites($master)
      }
    }
    set x [expr {$a + $left / 2 * $site_width}]
    foreach master $chosen {
      set inst [odb::dbInst_create $block $master decap_$count]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr count
      set width [$master getWidth]
      set name [region_of [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
      incr decap_length($name) $width
      incr decap_cells($name)
      incr used([$master getName])
      incr x $width
    }
  }
}

# Gaps row by row, between cells, keep-outs and row ends
if {[$block findInst decap_0] ne "NULL"} {
  error "the database already holds decap cells"
}
set count 0
foreach master $masters {
  set used([$master getName]) 0
}
foreach y [lsort -integer [array names row_spans]] {
  set top [expr {$y + $row_height}]
  set blocked [expr {[info exists taken($y)] ? $taken($y) : {}}]
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$y1 < $top && $y2 > $y} {
      lappend blocked [list $x1 $x2]
    }
  }
  set blocked [lsort -integer -index 0 $blocked]
  set zones_here {}
  foreach box $no_decap {
    lassign $box x1 y1 x2 y2
    if {$y1 < $top && $y2 > $y} {
      lappend zones_here [list $x1 $x2]
    }
  }
  foreach span $row_spans($y) {
    lassign $span row_x1 row_x2 orient
    set x $row_x1
    foreach piece $blocked {
      lassign $piece x1 x2
      if {$x2 <= $x} {
        continue
      }
      if {$x1 >= $row_x2} {
        break
      }
      # Keep-out edges off the site grid are rounded inward to it.
      set end [expr {$row_x1 + ($x1 - $row_x1) / $site_width * $site_width}]
      if {$end > $x} {
        fill_gap $y $x $end $orient
      }
      set x [expr {max($x, $row_x1 + ($x2 - $row_x1 + $site_width - 1) / $site_width * $site_width)}]
    }
    if {$x < $row_x2} {
      fill_gap $y $x $row_x2 $orient
    }
  }
}

# Report per region
set free(all) [tcl::mathop::+ {*}[lmap name $region_names {set free($name)}]]
set decap_length(all) [tcl::mathop::+ {*}[lmap name $region_names {set decap_length($name)}]]
set decap_cells(all) $count
set row_um [ord::dbu_to_microns $row_height]
puts [format "%-10s %9s %9s %7s %11s %9s" region "free um2" "decap um2" cells "reserve um2" "reserve %"]
foreach name [concat $region_names all] {
  set free_area [expr {[ord::dbu_to_microns $free($name)] * $row_um}]
  set decap_area [expr {[ord::dbu_to_microns $decap_length($name)] * $row_um}]
  set left [expr {$free_area - $decap_area}]
  set share [expr {$free_area > 0 ? 100 * $left / $free_area : 0}]
  puts [format "%-10s %9.1f %9.1f %7d %11.1f %8.1f%%" $name $free_area $decap_area $decap_cells($name) $left $share]
}
puts "Decap masters: [join [lmap master $masters {format "%s %d" [$master getName] $used([$master getName])}] {, }]"

check_placement -verbose

# Spare flops
# They stayed free for the tree builder, which stops on a dont_touch sink.
# From here on repair must neither size nor move them.
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "Spare flops held: $held"

global_connect
save_stage decap
