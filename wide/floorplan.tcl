# Floorplan of release 3.0: 2.4's outline, pins, fences and taps around
# eight 256x128 banks

source [file join [file dirname [info script]] .. flow common.tcl]

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Outline
lassign $::env(COMPACT_DIE) die_left die_bottom die_width die_height
lassign $::env(COMPACT_CORE) core_left core_bottom core_right core_top
initialize_floorplan -site $::env(SITE) \
  -die_area [list $die_left $die_bottom $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set margin $core_left
set core_area [expr {($cell_area + $macro_area) / $::env(COMPACT_UTILIZATION)}]
set width [expr {(-$margin + sqrt($margin * $margin + 6.0 * $core_area)) / 3.0}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%d sites, %d rows)" \
  $die_width $die_height $core_width $core_height \
  [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}]]
puts [format "Area: cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Derivation from this netlist, for the record: (%.3f + %.3f) / %s = %.3f um2, width %.5f um, core %.3f x %.3f um" \
  $cell_area $macro_area $::env(COMPACT_UTILIZATION) $core_area $width \
  [snap_up $width $site_width] [snap_down [expr {$core_area / [snap_up $width $site_width]}] $row_height]]

proc grid_x {x} {
  global core_left site_width
  expr {$core_left + [snap_up [expr {$x - $core_left}] $site_width]}
}
proc grid_y_down {y} {
  global core_bottom row_height
  expr {$core_bottom + [snap_down [expr {$y - $core_bottom}] $row_height]}
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Envelope banks
# Bank b holds the pairs of 2.4's banks 2b and 2b+1, so it takes their place:
# column 2 * (b / 4) + (b / 2) % 2, upper row for even b. Channel A then gets
# banks 0 to 3 and channel B banks 4 to 7, and the channel logic keeps 2.4's
# side of the block. The even columns are mirrored so that each column pair
# faces its channel. The bottom row starts at the tables' top edge and the
# upper row one bank pitch above it, both on the grid common to the rows and
# the M4 tracks.
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set channel $::env(COMPACT_BANK_CHANNEL)
set m4_pitch [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
set row_dbu [$site getHeight]
set bank_grid [ord::dbu_to_microns [expr {$row_dbu / [gcd $row_dbu $m4_pitch] * $m4_pitch}]]
set bank_pitch [snap_up $bank_height $bank_grid]

set column_x(0) [grid_x [expr {$core_left + $::env(COMPACT_BANK_BLOCK_WEST)}]]
set column_x(1) [grid_x [expr {$column_x(0) + $bank_width + $channel}]]
set m4_spacing [ord::dbu_to_microns [[$tech findLayer M4] getSpacing]]
set column_x(2) [grid_x [expr {$column_x(1) + $bank_width + $m4_spacing}]]
set column_x(3) [grid_x [expr {$column_x(2) + $bank_width + $channel}]]

set table_master [[ord::get_db] findMaster fakeram7_128x64]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set block_bottom [expr {$core_bottom + $table_height}]
set block_top [expr {$block_bottom + $bank_pitch}]
if {$block_top + $bank_height > $core_bottom + $::env(WIDE_BLOCK_TOP_MAX) + 1e-6} {
  error [format "the bank block reaches %.3f um, above %s um" \
    [expr {$block_top + $bank_height - $core_bottom}] $::env(WIDE_BLOCK_TOP_MAX)]
}

set banks [macros_of fakeram_256x128]
if {[llength $banks] != 8} {
  error "expected 8 envelope banks, found [llength $banks]"
}
foreach inst $banks {
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "no bank index in [$inst getName]"
  }
  set column [expr {2 * ($bank / 4) + ($bank / 2) % 2}]
  set row [expr {$bank % 2}]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_fixed $inst $column_x($column) [expr {$block_top - $row * $bank_pitch}] $orient
}
set block_right [expr {$column_x(3) + $bank_width}]

# Pulse table
# Both halves stand at the core's south edge under the west end of the bank
# block, pins west, and their top edge is the bottom bank row's bottom edge,
# as in 2.4.
set tables [macros_of fakeram7_128x64]
if {[llength $tables] != 2} {
  error "expected 2 pulse table macros, found [llength $tables]"
}
# The bottom banks' first read-data pins sit at their pin-side corners, just
# above the shared edge, so each table stands a few sites away from its
# column's pin edge: west under column 0 and east under column 1.
set table_shift $::env(COMPACT_TABLE_SHIFT)
place_fixed [lindex $tables 0] [expr {$column_x(0) - $table_shift}] $core_bottom R0
place_fixed [lindex $tables 1] [expr {$column_x(1) + $table_shift}] $core_bottom R0
puts [format "Bank block: x %.3f to %.3f um, y %.3f to %.3f um; tables y %.3f to %.3f um (core coordinates)" \
  [expr {$column_x(0) - $core_left}] [expr {$block_right - $core_left}] \
  [expr {$block_bottom - $core_bottom}] [expr {$block_top + $bank_height - $core_bottom}] \
  0.0 [expr {$block_bottom - $core_bottom}]]

# Halos
set halo_x [ord::microns_to_dbu $::env(MACRO_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_HALO_Y)]
foreach inst [concat $banks $tables] {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# Back-to-back columns, with the hard blockage of release 1.0 over the
# sliver between them
set seam_left [expr {$column_x(1) + $bank_width - $::env(MACRO_HALO_X)}]
set seam_right [expr {$column_x(2) + $::env(MACRO_HALO_X)}]
odb::dbBlockage_create $block \
  [ord::microns_to_dbu $seam_left] [ord::microns_to_dbu $block_bottom] \
  [ord::microns_to_dbu $seam_right] [ord::microns_to_dbu $core_top]

# Pins
set layer_h $::env(PIN_LAYER_H)
set layer_v $::env(PIN_LAYER_V)

proc bus_bits {bus width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$bus\[$i\]"
  }
  return $bits
}

# West and south pins from the pin table, in 1.0's order
set placed_pins {}
set table [open $::env(COMPACT_PIN_TABLE)]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name side layer x y
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin table names $name, which the netlist does not have"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend placed_pins $name
}
close $table

# DAC groups
# In bit order with the forwarded clock in the middle, as in 1.0, at centres
# given in the settings: each keeps its 1.0 phase on the 2.16 um grid of
# rows and M4 tracks, so that every pin snaps to its track as in 1.0 and the
# lane cells keep their offsets from their pins.
set pitch $::env(DAC_PIN_PITCH)
foreach group {i q} {
  set center $::env(COMPACT_DAC_[string toupper $group]_CENTER)
  set order [concat [lrange [bus_bits dac_${group}_data 14] 0 6] dac_${group}_clk \
                    [lrange [bus_bits dac_${group}_data 14] 7 13] dac_${group}_mark]
  set index 0
  foreach name $order {
    set y [expr {$center + ($index - 7) * $pitch}]
    place_pin -pin_name $name -layer $layer_h -location [list $die_width $y] -force_to_die_boundary
    lappend placed_pins $name
    incr index
  }
  set dac_span($group) [list [expr {$center - 7 * $pitch}] [expr {$center + 8 * $pitch}]]
}

foreach port [get_ports *] {
  if {[lsearch -exact $placed_pins [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no place"
  }
}

# DDR fences, as in release 1.0
foreach group {i q} {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_ports dac_${group}_clk]] \
    -filter "direction == output"] 0]
  set owner [get_full_name [get_cells -of_objects $driver]]
  set prefix [string range $owner 0 [string last . $owner]]
  lassign $dac_span($group) low high
  set x1 [grid_x [expr {$core_right - $::env(DDR_FENCE_WIDTH)}]]
  set y1 [grid_y_down [expr {$low - $::env(DDR_FENCE_MARGIN)}]]
  set y2 [grid_y_down [expr {$high + $::env(DDR_FENCE_MARGIN) + $row_height}]]
  set region [odb::dbRegion_create $block ddr_$group]
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $core_right] [ord::microns_to_dbu $y2]
  $region setRegionType EXCLUSIVE
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $region addInst $inst
      incr members
    }
  }
  puts "Fence ddr_$group: $members cells of ${prefix}*"
  if {$members == 0} {
    error "fence ddr_$group holds no cells"
  }
}

# Rows over the block
# The 84 um banks end 3.75 um below the core's top, where 2.4's rows ended
# under the halo. A cell in the rows over the block would stand far from
# every channel and spare island, so those rows are cut back to the strip
# and the east region before the taps go in, and the space over the block
# carries wires only.
set cut_left [ord::microns_to_dbu [expr {$column_x(0) - $::env(MACRO_HALO_X)}]]
set cut_right [ord::microns_to_dbu [expr {$block_right + $::env(MACRO_HALO_X)}]]
set strip_bottom [ord::microns_to_dbu [expr {$block_top + $bank_height + $::env(MACRO_HALO_Y)}]]
set site_dbu [$site getWidth]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_bottom} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_left - $x1) / $site_dbu}]
  set east_x [expr {$x1 + (($cut_right - $x1 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  odb::dbRow_create $block ${name}_west $site $x1 $y $orient HORIZONTAL $west_sites $site_dbu
  odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL \
    [expr {($x2 - $east_x) / $site_dbu}] $site_dbu
  incr cut
}
puts "Rows over the bank block cut back: $cut"

# Taps, as in release 1.0
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

set taps_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [$box xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_at [$box yMin]]} {
    foreach x [dict get $taps_at [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    puts [format "Removing untapped row %s (%.2f um)" [$row getName] \
      [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]]
    odb::dbRow_destroy $row
  }
}

# Fence taps
# In 1.0 tapcell's 25 um pitch put a well tap one site west of the east end
# cap in every even row of the east region, and the lanes stand west of it.
# The derivative's narrower region gets no such tap, so each even row of a
# fence gets one, and the lanes keep their 1.0 offsets from their pins.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_width [$tap_master getWidth]
set core_bottom_dbu [ord::microns_to_dbu $core_bottom]
set added 0
foreach group {i q} {
  set fence [lindex [[$block findRegion ddr_$group] getBoundaries] 0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $core_bottom_dbu) / [$site getHeight]}]
    if {[$box yMin] < [$fence yMin] || [$box yMin] >= [$fence yMax] || $index % 2 != 0 ||
        [$box xMax] != [$fence xMax]} {
      continue
    }
    set tap [odb::dbInst_create $block $tap_master FENCE_TAP_${group}_$index]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {[$box xMax] - 2 * $tap_width}] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "Fence taps: $added"

save_stage floorplan
