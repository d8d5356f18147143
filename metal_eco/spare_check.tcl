# Spare cells of release 2.3 against the ECO's list of used spares

set here [file dirname [info script]]
set spares_dir [file join $here .. spares]

proc give_up {reason} {
  puts "CHECK spares_used FAIL cannot run, $reason"
  exit 1
}

# Inputs
foreach name {CHECK_DB SPARE_ISLANDS SPARE_CHAINS SPARE_USED CHECK_SCRATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach name {CHECK_DB SPARE_ISLANDS SPARE_CHAINS SPARE_USED} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    give_up "no readable file $::env($name) ($name)"
  }
}
set database $::env(CHECK_DB)
set used_file $::env(SPARE_USED)
set chain_table $::env(SPARE_CHAINS)
set scratch [file join $::env(CHECK_SCRATCH) spares_used]
file mkdir $scratch
if {[catch {source [file join $here .. flow common.tcl]} message]} {
  give_up "flow settings: $message"
}

# Island plan
set plan [open $::env(SPARE_ISLANDS)]
set islands {}
while {[gets $plan line] >= 0} {
  if {$line eq "" || [string match "#*" $line] || [string match "island*" $line]} {
    continue
  }
  lassign [split $line "\t"] number region x y flop_a flop_b
  if {![string is integer -strict $number] || ![string is double -strict $x] || ![string is double -strict $y]} {
    give_up "unreadable island plan line: $line"
  }
  set prefix [format spare_%02d $number]
  lappend islands $prefix
  set island_region($prefix) $region
  set island_origin($prefix) [list $x $y]
  set planned_clock(${prefix}_flop_a) $flop_a
  set planned_clock(${prefix}_flop_b) $flop_b
}
close $plan
if {[llength $islands] == 0} {
  give_up "no island in $::env(SPARE_ISLANDS)"
}

# Kit, read from the table that the spare stage builds it from
set script [open [file join $spares_dir spares.tcl]]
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

# Used-spare list
set header {role instance master island pin net}
set handle [open $used_file]
set line_number 0
set header_seen 0
set used_names {}
while {[gets $handle line] >= 0} {
  incr line_number
  set line [string trimright $line "\r"]
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {!$header_seen} {
    if {$fields ne $header} {
      give_up "$used_file line $line_number is not the header ([join $header {, }])"
    }
    set header_seen 1
    continue
  }
  if {[llength $fields] != 6} {
    give_up "$used_file line $line_number has [llength $fields] fields, not 6"
  }
  lassign $fields role name master island pin net
  if {$role eq "" || $pin eq "" || $net eq ""} {
    give_up "$used_file line $line_number has an empty field"
  }
  if {![regexp {^(spare_\d+)_(.+)$} $name -> prefix kind] || ![info exists island_region($prefix)]} {
    give_up "$used_file line $line_number names $name, which is no spare of the island plan"
  }
  if {![dict exists $kit $kind]} {
    give_up "$used_file line $line_number names $name, whose kind $kind is not in the kit"
  }
  if {![string is integer -strict $island] || [format spare_%02d $island] ne $prefix} {
    give_up "$used_file line $line_number gives island $island for $name"
  }
  if {[info exists used_pins($name)] && [dict exists $used_pins($name) $pin]} {
    give_up "$used_file line $line_number lists $name/$pin a second time"
  }
  if {[info exists used_role($name)]} {
    if {$used_role($name) ne $role || $used_master($name) ne $master} {
      give_up "$used_file line $line_number gives $name as $role $master, an earlier line as $used_role($name) $used_master($name)"
    }
  } else {
    lappend used_names $name
    set used_role($name) $role
    set used_master($name) $master
    set used_pins($name) {}
  }
  dict set used_pins($name) $pin $net
}
close $handle
if {!$header_seen} {
  give_up "$used_file has no header ([join $header {, }])"
}

# Database and cell clocks
# cell_clocks.tcl reads the views and the database itself, so it is
# sourced in place of read_db, and its table is read back for the reach.
set ::env(CELL_CLOCKS_DB) $database
set ::env(CELL_CLOCKS) [file join $scratch cell_clocks.tsv]
if {[catch {source [file join $spares_dir cell_clocks.tcl]} message]} {
  give_up "reading $database: $message"
}
set block [ord::get_db_block]
set db [ord::get_db]

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

proc net_text {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

# Listed instances and pins must exist, or the list does not fit the layout.
foreach name $used_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    give_up "$used_file names $name, which is not in $database"
  }
  set master [$db findMaster $used_master($name)]
  if {$master eq "NULL"} {
    give_up "$used_file gives $name the unknown master $used_master($name)"
  }
  foreach pin [dict keys $used_pins($name)] {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      give_up "$used_file lists $name/$pin, which is no signal pin of $used_master($name)"
    }
  }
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
  format %.3f [expr {double($value) / [$::block getDbUnitsPerMicron]}]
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
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [box_list $box]
  }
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

# Rows by their lower edge
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

# Spares in the database
set found_spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_(.+)$} [$inst getName] -> prefix kind]} {
    dict lappend found_spares $prefix $kind
  }
}
if {[dict size $found_spares] == 0} {
  give_up "no spare cell in $database"
}
dict for {prefix kinds} $found_spares {
  if {![info exists island_region($prefix)]} {
    fail "island $prefix ([llength $kinds] cells) is not in the plan"
  }
}

# Chain list
set table [open $chain_table]
gets $table
while {[gets $table line] >= 0} {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] chain position name clock
  lappend chain_rows($chain) [list $position $name]
  set chain_of($name) [list $chain $clock]
}
close $table
if {[array size chain_rows] == 0} {
  give_up "no chain in $chain_table"
}
foreach chain [array names chain_rows] {
  set chain_order($chain) [lmap row [lsort -integer -index 0 $chain_rows($chain)] {lindex $row 1}]
}

# Spare flops
# A used flop keeps its CLK, SE, SI and QN, so only its D is left to the
# list. Timing repair rebuffers scan paths with inverter pairs as well as
# buffers, and may share a functional inverter, so an even number of
# inverters is accepted between a QN and the next SI.
proc check_flop {inst prefix used} {
  global planned_clock chain_of chain_order fence_boxes
  set name [$inst getName]
  set clock $planned_clock($name)

  if {!$used} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [$net getName] ne "${prefix}_lo"} {
      fail "$name/D is on [net_text $net], not ${prefix}_lo"
    }
  }

  set found [source_of [[$inst findITerm SE] getNet] 1]
  if {[set text [source_text $found]] ne "port scan_en"} {
    fail "$name/SE comes from $text, not scan_en"
  }

  # Clock leaf
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    fail "$name/CLK is open"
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

# Spare gates left unused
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

# Used spares, pin by pin against the list
# An input listed on a tie net may sit on either tie net of its island,
# because the ECO may move an unused input to the other tie cell. A pin
# listed on the net "-" must be open.
proc check_used {inst prefix} {
  global used_pins used_master moved_ties listed_pins
  set name [$inst getName]
  set listed $used_pins($name)
  if {[[$inst getMaster] getName] ne $used_master($name)} {
    fail "$name is [[$inst getMaster] getName], the used list gives $used_master($name)"
  }
  set seen {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend seen $pin
    set net [net_text [$iterm getNet]]
    if {![dict exists $listed $pin]} {
      fail "$name/$pin (on $net) is not in the used list"
      continue
    }
    incr listed_pins
    set want [dict get $listed $pin]
    if {$want eq "-"} {
      set want "no net"
    }
    set ties [list ${prefix}_lo ${prefix}_hi]
    if {$net eq $want} {
      continue
    }
    if {[$iterm isInputSignal] && $want in $ties && $net in $ties} {
      lappend moved_ties "$name/$pin"
      continue
    }
    fail "$name/$pin is on $net, the used list gives $want"
  }
  foreach pin [dict keys $listed] {
    if {$pin ni $seen} {
      fail "$name has no pin $pin, which the used list gives on [dict get $listed $pin]"
    }
  }
}

# Tie cells and tie nets
# A tie net must be driven by its own island's tie cell alone, load only
# inputs of that island's spares and stay dont_touch.
proc check_tie {inst prefix polarity} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "${prefix}_$polarity"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [net_text $net], not ${prefix}_$polarity"
    }
  }
}

proc check_tie_net {prefix polarity} {
  global kit
  set name ${prefix}_$polarity
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "tie net $name is missing"
    return
  }
  if {![$net isDoNotTouch]} {
    fail "tie net $name is not dont_touch"
  }
  set drivers {}
  set strangers {}
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    set pin "$cell/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } elseif {![$iterm isInputSignal] || ![regexp "^${prefix}_(.+)\$" $cell -> kind] || ![dict exists $kit $kind]} {
      lappend strangers $pin
    }
  }
  set tie_cell ${prefix}_tie$polarity
  if {[llength $drivers] != 1 || ![string match $tie_cell/* [lindex $drivers 0]]} {
    fail "tie net $name is driven by [expr {$drivers eq {} ? "nothing" : [join $drivers {, }]}], not $tie_cell alone"
  }
  if {[llength $strangers] > 0} {
    set shown [join [lrange $strangers 0 2] {, }]
    if {[llength $strangers] > 3} {
      append shown " and [expr {[llength $strangers] - 3}] more"
    }
    fail "tie net $name reaches $shown, not a spare input of its island"
  }
  if {[llength [$net getBTerms]] > 0} {
    fail "tie net $name reaches [llength [$net getBTerms]] ports"
  }
}

# Island layout
# Every cell must stand where the spare stage put it: at its offset in the
# island's row, in the row's orientation, with the island's one shift by
# whole sites, of at most the plan's 0.5 um margin.
proc check_island_place {prefix} {
  global kit_setting island_origin row_height row_orient block db
  lassign $island_origin($prefix) x y
  set x0 [ord::microns_to_dbu $x]
  set y0 [ord::microns_to_dbu $y]
  set offsets {}
  set shifts {}
  set row_index 0
  foreach row $kit_setting(kit_rows) {
    set cx $x0
    set cy [expr {$y0 + $row_index * $row_height}]
    foreach {kind short} $row {
      set master [$db findMaster $short$kit_setting(vt)]
      set inst [$block findInst ${prefix}_$kind]
      if {$inst ne "NULL"} {
        lassign [$inst getLocation] lx ly
        lappend offsets [list $inst [expr {$lx - $cx}] [expr {$ly - $cy}] $cy]
        dict incr shifts [expr {$lx - $cx}]
      }
      incr cx [$master getWidth]
    }
    incr row_index
  }
  if {[llength $offsets] == 0} {
    return
  }
  set shift [lindex [lsort -integer -stride 2 -index 1 -decreasing $shifts] 0]
  if {abs($shift) > [ord::microns_to_dbu 0.5]} {
    fail "island $prefix stands [microns $shift] um from its plan, more than 0.5 um"
  }
  foreach item $offsets {
    lassign $item inst dx dy cy
    set name [$inst getName]
    if {$dx != $shift || $dy != 0} {
      fail "$name has moved by ([microns [expr {$dx - $shift}]], [microns $dy]) um in its island"
    } elseif {[info exists row_orient($cy)] && [$inst getOrient] ne $row_orient($cy)} {
      fail "$name is [$inst getOrient], its row $row_orient($cy)"
    }
  }
}

set moved_ties {}
set listed_pins 0
set used_lines {}
set spare_places {}
set islands_complete 0
set cell_count 0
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
  check_island_place $prefix
  check_tie_net $prefix lo
  check_tie_net $prefix hi

  foreach {kind master_name} $kit {
    set inst [$block findInst ${prefix}_$kind]
    if {$inst eq "NULL"} {
      continue
    }
    incr cell_count
    set name [$inst getName]
    set used [info exists used_role($name)]
    set master [[$inst getMaster] getName]
    if {$master ne $master_name} {
      fail "$name is $master, not $master_name"
    }

    # Placement and mark
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[overlaps [box_list [$inst getBBox]] $fence_boxes]} {
      fail "$name stands in a fence"
    }
    if {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }

    switch -glob -- $kind {
      flop_* {
        check_flop $inst $prefix $used
        set reach_kind flop_$planned_clock($name)
      }
      tielo - tiehi {
        check_tie $inst $prefix [string range $kind 3 end]
        set reach_kind $kind
      }
      default {
        if {!$used} {
          check_gate $inst $prefix
        }
        set reach_kind [regsub {_\d+$} $kind ""]
      }
    }
    if {$used} {
      check_used $inst $prefix
      lappend used_lines [format "  %-10s %-18s %-20s %2d pins" $used_role($name) $name $master \
        [dict size $used_pins($name)]]
      continue
    }
    incr left_count($reach_kind)
    lassign [centre $inst] x y
    lappend spare_places [list $name $reach_kind [microns $x] [microns $y]]
  }
}

# Reach of the spares left
# Measured as the release 2.2 check does, over the placed standard cells
# outside the macros, their halos and the fences, and reported only.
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
  fail "$unplaced cells are not placed, so the reach is not measured for them"
}
if {$judged == 0} {
  fail "no placed cell to measure the reach over"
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
if {[catch {exec python3 [file join $spares_dir spare_check.py] --cells $cells_file --spares $spares_file \
      --kinds $reach_kinds} reach_table]} {
  give_up "reach helper failed: $reach_table"
}

set worst_reach 0.0
set worst_kind ""
set reach_lines {}
set limit ""
foreach line [split $reach_table "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "reach"} {
    set limit [lindex $fields 1]
    continue
  }
  lassign $fields kind count spares distance cell x y beyond
  set total [expr {[info exists left_count($kind)] ? $left_count($kind) : 0}]
  if {$spares != $total} {
    give_up "reach helper counted $spares spares of kind $kind, the check $total"
  }
  lappend reach_lines [format "  %-14s %3d left, worst %7s um at %s (%s, %s), %d of %d cells beyond %s um" \
    $kind $spares $distance $cell $x $y $beyond $count [format %g $limit]]
  if {$worst_reach ne "inf" && ($distance eq "inf" || $distance > $worst_reach)} {
    set worst_reach $distance
    set worst_kind $kind
  }
}

# Report
set used_count [llength $used_names]
set left [llength $spare_places]
puts "Spare islands: $islands_complete of [llength $islands] complete, $cell_count cells ([file tail $database])"
set listed_total [llength [concat {*}[lmap name $used_names {dict keys $used_pins($name)}]]]
puts "Used spares: $used_count, $listed_pins of $listed_total listed pins found on their cells ([file tail $used_file])"
foreach line $used_lines {
  puts $line
}
if {[llength $moved_ties] > 0} {
  puts "Used spares' inputs on the other tie net of their island: [join $moved_ties {, }]"
}
puts "Spares left by kind and clock, with their reach over $judged cells (reported, not judged):"
foreach line $reach_lines {
  puts $line
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "fail: $failure"
  }
  set shown [lrange $failures 0 9]
  set more [expr {[llength $failures] > 10 ? ", and [expr {[llength $failures] - 10}] more" : ""}]
  set count [expr {[llength $failures] == 1 ? "1 fault" : "[llength $failures] faults"}]
  puts "CHECK spares_used FAIL $count: [join $shown {; }]$more"
  exit 1
}
puts "CHECK spares_used PASS $used_count used spares as listed, $left of $cell_count spares left in\
  [llength $islands] islands, worst reach $worst_reach um ($worst_kind)"
