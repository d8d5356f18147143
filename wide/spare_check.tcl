# Spare islands of release 3.0 in the latest layout, with the DDR fences named

set here [file dirname [info script]]
source [file join $here .. flow common.tcl]

proc give_up {reason} {
  puts "CHECK spares FAIL cannot run, $reason"
  exit 1
}

# Inputs
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  foreach stage {final trim eco route decap cts place global_place spares} {
    set database $build/$stage/$design.odb
    if {[file exists $database]} {
      break
    }
  }
}
if {![file exists $database]} {
  give_up "no database $database"
}
if {![info exists ::env(SPARE_ISLANDS)] || ![file exists $::env(SPARE_ISLANDS)]} {
  give_up "no island plan (SPARE_ISLANDS)"
}
if {[info exists ::env(SPARE_CHAINS)] && $::env(SPARE_CHAINS) ne ""} {
  set chain_table $::env(SPARE_CHAINS)
} else {
  set chain_table $build/global_place/scan_chains.tsv
}
if {[info exists ::env(CHECK_SCRATCH)] && $::env(CHECK_SCRATCH) ne ""} {
  set scratch [file join $::env(CHECK_SCRATCH) spares]
} else {
  set scratch build/owncheck/spares
}
file mkdir $scratch

# Layouts before the clock tree (the landing check reads global placement)
# have no leaves yet, so there the flops are held to their clock port's net.
set before_tree [expr {[info exists ::env(SPARE_CHECK_BEFORE_TREE)] && $::env(SPARE_CHECK_BEFORE_TREE) eq "1"}]

# Island plan
set plan [open $::env(SPARE_ISLANDS)]
set islands {}
while {[gets $plan line] >= 0} {
  if {$line eq "" || [string match "#*" $line] || [string match "island*" $line]} {
    continue
  }
  lassign [split $line "\t"] number region x y flop_a flop_b
  set prefix [format spare_%02d $number]
  lappend islands $prefix
  set island_region($prefix) $region
  set planned_clock(${prefix}_flop_a) $flop_a
  set planned_clock(${prefix}_flop_b) $flop_b
}
close $plan
if {[llength $islands] == 0} {
  give_up "no island in $::env(SPARE_ISLANDS)"
}

# Kit, read from the table that spares.tcl builds it from
set script [open [file join $here .. spares spares.tcl]]
set command ""
while {[gets $script line] >= 0} {
  if {$command eq "" && ![regexp {^set (vt|kit_rows) } $line]} {
    continue
  }
  append command $line "\n"
  if {[info complete $command]} {
    set kit_setting([lindex $command 1]) [lindex $command 2]
    set command ""
  }
}
close $script
if {![info exists kit_setting(vt)] || ![info exists kit_setting(kit_rows)]} {
  give_up "no kit table in spares/spares.tcl"
}
set kit {}
foreach row $kit_setting(kit_rows) {
  foreach {kind short} $row {
    lappend kit $kind $short$kit_setting(vt)
  }
}

# Database and cell clocks
# cell_clocks.tcl reads the views and the database itself, so it is
# sourced in place of read_db, and its table is read back for the reach.
set ::env(CELL_CLOCKS_DB) $database
set ::env(CELL_CLOCKS) [file join $scratch cell_clocks.tsv]
source [file join $here .. spares cell_clocks.tcl]
set block [ord::get_db_block]

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
      return 1
    }
  }
  return 0
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc microns {value} {
  format %.3f [expr {$value / [$::block getDbUnitsPerMicron]}]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# Source of a net, back through buffers (and inverters when allowed),
# {port name inversions}, {pin iterm inversions} or {open "" inversions}
proc source_of {net with_inverters} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_inverter $inst] && $with_inverters} {
      incr inversions
    } elseif {![is_buffer $inst]} {
      return [list pin $driver $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list open "" $inversions]
}

proc source_text {found} {
  lassign $found type what inversions
  switch -- $type {
    port { set text "port $what" }
    pin { set text "[[$what getInst] getName]/[[$what getMTerm] getName]" }
    default { set text "nothing" }
  }
  if {$inversions % 2} {
    append text " inverted"
  }
  return $text
}

# Fences and keep-outs
# Release 3.0 also has an inclusive placement region in the control strip,
# which is no fence: its cells are judged for reach, and spares may stand
# in it. The fences are the two DDR regions.
set fence_boxes {}
set fence_count 0
foreach region [$block getRegions] {
  if {![string match ddr_* [$region getName]]} {
    continue
  }
  incr fence_count
  foreach box [$region getBoundaries] {
    lappend fence_boxes [box_list $box]
  }
}
if {$fence_count != 2} {
  give_up "$fence_count DDR fences in $database, not 2"
}
set keepouts $fence_boxes
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x1 [expr {$x1 - [$halo xMin]}]
    set y1 [expr {$y1 - [$halo yMin]}]
    set x2 [expr {$x2 + [$halo xMax]}]
    set y2 [expr {$y2 + [$halo yMax]}]
  }
  lappend keepouts [list $x1 $y1 $x2 $y2]
}

# Spares in the database
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+)_(.+)$} $name -> prefix kind]} {
    continue
  }
  incr spare_count
  dict lappend found_spares $prefix $kind
}
if {$spare_count == 0} {
  give_up "no spare cell in $database"
}
dict for {prefix kinds} $found_spares {
  if {![info exists island_region($prefix)]} {
    fail "island $prefix ([llength $kinds] cells) is not in the plan"
  }
}

# Chain list
set chains_read 0
if {[file exists $chain_table]} {
  set table [open $chain_table]
  gets $table
  while {[gets $table line] >= 0} {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] chain position name clock
    lappend chain_rows($chain) [list $position $name]
    set chain_of($name) [list $chain $clock]
    set chains_read 1
  }
  close $table
  foreach chain [array names chain_rows] {
    set chain_order($chain) [lmap row [lsort -integer -index 0 $chain_rows($chain)] {lindex $row 1}]
  }
}
if {!$chains_read} {
  fail "no chain list $chain_table"
}

# Pin by pin
proc check_flop {inst prefix} {
  global planned_clock chains_read chain_of chain_order fence_boxes flop_clock before_tree
  set name [$inst getName]
  set clock $planned_clock($name)

  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net getName] ne "${prefix}_lo"} {
    fail "$name/D is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${prefix}_lo"
  }

  set found [source_of [[$inst findITerm SE] getNet] 1]
  if {[set text [source_text $found]] ne "port scan_en"} {
    fail "$name/SE comes from $text, not scan_en"
  }

  # Clock leaf
  set leaf [[$inst findITerm CLK] getNet]
  set found [source_of $leaf 1]
  set flop_clock($name) [expr {[lindex $found 0] eq "port" ? [lindex $found 1] : "none"}]
  if {$leaf eq "NULL"} {
    fail "$name/CLK is open"
  } elseif {$before_tree} {
    # Before the clock tree the flop must hang on its clock port's own net.
    if {[llength [$leaf getBTerms]] == 0 || [[lindex [$leaf getBTerms] 0] getName] ne $clock} {
      fail "$name/CLK is on [$leaf getName], not on the net of port $clock"
    }
  } elseif {[set driver [driver_of $leaf]] eq "NULL"} {
    fail "$name/CLK is on [$leaf getName], not on a leaf of the clock tree"
  } else {
    set buffer [$driver getInst]
    if {![is_buffer $buffer]} {
      fail "$name/CLK leaf [$leaf getName] is driven by [[$buffer getMaster] getName], not a clock buffer"
    }
    if {[overlaps [box_list [$buffer getBBox]] $fence_boxes]} {
      fail "$name/CLK leaf [$leaf getName] is driven from inside a fence"
    }
    set lanes 0
    set macros 0
    foreach iterm [$leaf getITerms] {
      if {[string match {u_ddr_[iq].*} [[$iterm getInst] getName]]} {
        incr lanes
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macros
      }
    }
    if {$lanes > 0 || $macros > 0} {
      fail "$name/CLK leaf [$leaf getName] carries $lanes DAC lane pins and $macros macro pins"
    }
    set found [source_of [[$buffer findITerm A] getNet] 1]
    if {[set text [source_text $found]] ne "port $clock"} {
      fail "$name/CLK leaf [$leaf getName] comes from $text, not straight from $clock"
    }
  }

  # Scan chain
  # Timing repair rebuffers scan paths with inverter pairs as well as
  # buffers, and may share a functional inverter, so an even number of
  # inverters is accepted between a QN and the next SI.
  if {!$chains_read} {
    return
  }
  if {![info exists chain_of($name)]} {
    fail "$name is in no scan chain"
    return
  }
  lassign $chain_of($name) chain listed_clock
  if {$listed_clock ne $clock || ($clock eq "pclk") != ($chain == 0)} {
    fail "$name ($clock) is listed in chain $chain as $listed_clock"
  }
  set order $chain_order($chain)
  set index [lsearch -exact $order $name]
  if {$index == 0} {
    set expected "port scan_in\[$chain\]"
  } else {
    set expected "[lindex $order [expr {$index - 1}]]/QN"
  }
  set found [source_text [source_of [[$inst findITerm SI] getNet] 1]]
  if {$found ne $expected} {
    fail "$name/SI comes from $found, not $expected (chain $chain, position $index)"
  }
  if {$index == [llength $order] - 1} {
    fail "$name ends chain $chain"
    return
  }
  set next [[ord::get_db_block] findInst [lindex $order [expr {$index + 1}]]]
  if {$next eq "NULL" || [$next findITerm SI] eq "NULL"} {
    fail "$name: the next flop of chain $chain, [lindex $order [expr {$index + 1}]], is not in the layout"
  } elseif {[source_text [source_of [[$next findITerm SI] getNet] 1]] ne "$name/QN"} {
    fail "$name/QN does not reach [$next getName]/SI (chain $chain, position [expr {$index + 1}])"
  }
}

proc check_gate {inst prefix} {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fail "$pin is open"
      } elseif {[$net getName] ni [list ${prefix}_lo ${prefix}_hi]} {
        fail "$pin is on [$net getName], not a tie net of its island"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$others > 0} {
        fail "$pin drives $others pins on [$net getName]"
      }
    }
  }
}

# A tie net must be driven by its own island's tie cell alone and load
# only that island's cells.
proc check_tie {inst prefix polarity} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "${prefix}_$polarity"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${prefix}_$polarity"
    }
  }
  set net [[ord::get_db_block] findNet ${prefix}_$polarity]
  if {$net eq "NULL"} {
    return
  }
  set drivers {}
  set strangers 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      lappend drivers $name
    } elseif {![string match ${prefix}_* $name]} {
      incr strangers
    }
  }
  if {$drivers ne [list [$inst getName]]} {
    fail "${prefix}_$polarity is driven by [join $drivers {, }], not [$inst getName] alone"
  }
  if {$strangers > 0 || [llength [$net getBTerms]] > 0} {
    fail "${prefix}_$polarity reaches $strangers cells and [llength [$net getBTerms]] ports outside its island"
  }
}

set spare_places {}
set islands_complete 0
foreach prefix $islands {
  set missing {}
  foreach {kind master_name} $kit {
    if {[$block findInst ${prefix}_$kind] eq "NULL"} {
      lappend missing $kind
    }
  }
  if {[llength $missing] == [llength $kit] / 2} {
    fail "island $prefix ($island_region($prefix)) is missing"
    continue
  } elseif {$missing ne {}} {
    fail "island $prefix lacks [join $missing {, }]"
  } else {
    incr islands_complete
  }
  foreach kind [dict get $found_spares $prefix] {
    if {![dict exists $kit $kind]} {
      fail "${prefix}_$kind is not a cell of the kit"
    }
  }

  foreach {kind master_name} $kit {
    set inst [$block findInst ${prefix}_$kind]
    if {$inst eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    incr master_count($master)
    if {$master ne $master_name} {
      fail "$name is $master, not $master_name"
    }

    # Placement
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[overlaps [box_list [$inst getBBox]] $fence_boxes]} {
      fail "$name stands in a fence"
    }

    switch -glob -- $kind {
      flop_* {
        check_flop $inst $prefix
        incr clock_count($flop_clock($name))
        set reach_kind flop_$planned_clock($name)
      }
      tielo - tiehi {
        check_tie $inst $prefix [string range $kind 3 end]
        set reach_kind $kind
      }
      default {
        check_gate $inst $prefix
        set reach_kind [regsub {_\d+$} $kind ""]
      }
    }
    lassign [centre $inst] x y
    lappend spare_places [list $name $reach_kind [microns $x] [microns $y]]
  }
}

# Reach
# Judged are the placed standard cells outside the macros, their halos and
# the fences, with the clocks that cell_clocks.tcl gives them.
set table [open $::env(CELL_CLOCKS)]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  set clocks_by_name([lindex $fields 0]) [lindex $fields 5]
}
close $table

set cells_file [file join $scratch reach_cells.tsv]
set out [open $cells_file w]
puts $out "instance\tmaster\tx_um\ty_um\tclocks"
set judged 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [physical $master] || [string match spare_* $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lassign [centre $inst] x y
  if {[inside $x $y $keepouts]} {
    continue
  }
  puts $out "$name\t[$master getName]\t[microns $x]\t[microns $y]\t$clocks_by_name($name)"
  incr judged
}
close $out
if {$unplaced > 0} {
  fail "$unplaced cells are not placed, so their reach is not judged"
}
if {$judged == 0} {
  fail "no placed cell to judge the reach by"
}

set spares_file [file join $scratch reach_spares.tsv]
set out [open $spares_file w]
puts $out "instance\tkind\tx_um\ty_um"
foreach place $spare_places {
  puts $out [join $place "\t"]
}
close $out

set reach_kinds {}
foreach {kind master_name} $kit {
  if {[string match flop_* $kind]} {
    continue
  }
  set reach_kind [regsub {_\d+$} $kind ""]
  if {$reach_kind ni $reach_kinds} {
    lappend reach_kinds $reach_kind
  }
}
foreach clock [lsort -unique [lmap name [array names planned_clock] {set planned_clock($name)}]] {
  lappend reach_kinds flop_$clock
}
if {[catch {exec python3 [file join $here .. spares spare_check.py] --cells $cells_file --spares $spares_file \
      --kinds $reach_kinds} reach_table]} {
  give_up "reach helper failed: $reach_table"
}

set worst_reach 0.0
set worst_kind ""
set reach_lines {}
foreach line [split $reach_table "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "reach"} {
    set limit [lindex $fields 1]
    continue
  }
  lassign $fields kind count spares distance cell x y beyond
  lappend reach_lines [format "  %-14s %2d spares, %6d cells, worst %6s um at %s (%s, %s)" \
    $kind $spares $count $distance $cell $x $y]
  if {$beyond > 0} {
    fail "$beyond cells beyond $limit um of a $kind spare, worst $distance um at $cell ($x, $y)"
  }
  if {$worst_reach ne "inf" && ($distance eq "inf" || $distance > $worst_reach)} {
    set worst_reach $distance
    set worst_kind $kind
  }
}

# Report
set placed_cells [llength $spare_places]
puts "Spare islands: $islands_complete of [llength $islands] complete, $placed_cells cells ([file tail [file dirname $database]])"
foreach master [lsort [array names master_count]] {
  puts [format "  %-22s %4d" $master $master_count($master)]
}
puts "Spare flops by clock: [join [lmap clock [lsort [array names clock_count]] {format "%s %d" $clock $clock_count($clock)}] {, }]"
puts "Reach within $limit um of $judged cells:"
foreach line $reach_lines {
  puts $line
}

if {[llength $failures] > 0} {
  puts "Failures ([llength $failures]):"
  foreach failure $failures {
    puts "  $failure"
  }
  set shown [lrange $failures 0 9]
  set more [expr {[llength $failures] > 10 ? ", and [expr {[llength $failures] - 10}] more" : ""}]
  set count [expr {[llength $failures] == 1 ? "1 failure" : "[llength $failures] failures"}]
  puts "CHECK spares FAIL $count: [join $shown {; }]$more"
  exit 1
}
puts "CHECK spares PASS [llength $islands] islands, $placed_cells cells, worst reach $worst_reach um ($worst_kind)"
