# Outline, macros, keep-outs, pins, DDR fences and taps

source [file join [file dirname [info script]] common.tcl]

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

# Synthesized area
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

# Outline
# The die is 1.5:1 with its long edges east and west. With a margin m round
# the core, core height = 1.5 * core width + m, and the core holds cells and
# macros at the set utilization.
set margin $::env(CORE_MARGIN)
set aspect $::env(CORE_ASPECT)
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
  set width [expr {(-$margin + sqrt($margin * $margin + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
  set core_width [snap_up $width $site_width]
  set core_height [snap_down [expr {$core_area / $core_width}] $row_height]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
puts [format "Area: cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro placement
# Macros sit on the site grid of the core and turn only by R0 or MY, so their
# M4 pins keep their direction.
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

# Envelope banks
# Bank b lies in channel pair b/8 (the first mux level of the envelope
# reader), column (b/4)%2 of that pair and row b%4 from the north. The west
# column of a pair is mirrored so that both columns' pins face the channel.
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set channel $::env(BANK_CHANNEL)

# The banks' pins are on M4, so their edges must lie on the M4 track grid
# as well as on the rows, or the router finds no access to them.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set m4_pitch [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
set row_dbu [$site getHeight]
set bank_grid [ord::dbu_to_microns [expr {$row_dbu / [gcd $row_dbu $m4_pitch] * $m4_pitch}]]
set bank_pitch [snap_up $bank_height $bank_grid]

set column_x(0) [grid_x [expr {$core_left + $::env(BANK_BLOCK_WEST)}]]
set column_x(1) [grid_x [expr {$column_x(0) + $bank_width + $channel}]]
set m4_spacing [ord::dbu_to_microns [[$tech findLayer M4] getSpacing]]
set column_x(2) [grid_x [expr {$column_x(1) + $bank_width + $m4_spacing}]]
set column_x(3) [grid_x [expr {$column_x(2) + $bank_width + $channel}]]
set block_top [expr {$core_bottom + [snap_down [expr {$core_top - $bank_height - $core_bottom}] $bank_grid]}]

set banks [macros_of fakeram_256x64]
if {[llength $banks] != 16} {
  error "expected 16 envelope banks, found [llength $banks]"
}
foreach inst $banks {
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "no bank index in [$inst getName]"
  }
  set column [expr {2 * ($bank / 8) + ($bank / 4) % 2}]
  set row [expr {$bank % 4}]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_fixed $inst $column_x($column) [expr {$block_top - $row * $bank_pitch}] $orient
}
set block_bottom [expr {$block_top - 3 * $bank_pitch}]
set block_right [expr {$column_x(3) + $bank_width}]

# Pulse table
# Both halves stand in the south band under the west end of the bank block,
# pins west towards the fire unit, with a tapped channel between them.
set tables [macros_of fakeram7_128x64]
if {[llength $tables] != 2} {
  error "expected 2 pulse table macros, found [llength $tables]"
}
set table_master [[ord::get_db] findMaster fakeram7_128x64]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_x $column_x(0)
foreach inst $tables {
  place_fixed $inst $table_x $core_bottom R0
  set table_x [grid_x [expr {$table_x + $table_width + $::env(TABLE_GAP)}]]
}

# Halos
set halo_x [ord::microns_to_dbu $::env(MACRO_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_HALO_Y)]
foreach inst [concat $banks $tables] {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# Back-to-back columns
# The two middle columns turn their backs on each other, at least one M4
# spacing apart so that the SRAMs' own M4 shapes keep their distance. The
# sliver left by the site grid between them gets a hard blockage, so that
# no cell lands where it has no pin access.
set seam_left [expr {$column_x(1) + $bank_width - $::env(MACRO_HALO_X)}]
set seam_right [expr {$column_x(2) + $::env(MACRO_HALO_X)}]
odb::dbBlockage_create $block \
  [ord::microns_to_dbu $seam_left] [ord::microns_to_dbu $block_bottom] \
  [ord::microns_to_dbu $seam_right] [ord::microns_to_dbu $core_top]

# Pins
set die_middle [expr {$die_height / 2.0}]
set layer_h $::env(PIN_LAYER_H)
set layer_v $::env(PIN_LAYER_V)

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc bus_bits {bus width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$bus\[$i\]"
  }
  return $bits
}

# Clock and reset at mid-height on the west edge
place_pin -pin_name core_clk -layer $layer_h -location [list 0 $die_middle] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $layer_h -location [list 0 [expr {$die_middle - 1.08}]] \
  -force_to_die_boundary

# DAC groups
# Bits in order from south to north, the marker after the top bit and the
# forwarded clock between bits 6 and 7, so that it sits in the middle of its
# group's span.
set pitch $::env(DAC_PIN_PITCH)
foreach group {i q} {
  set center [grid_y_down [expr {$::env(DAC_[string toupper $group]_CENTER) * $die_height}]]
  set order [concat [lrange [bus_bits dac_${group}_data 14] 0 6] dac_${group}_clk \
                    [lrange [bus_bits dac_${group}_data 14] 7 13] dac_${group}_mark]
  set index 0
  foreach name $order {
    set y [expr {$center + ($index - 7) * $pitch}]
    place_pin -pin_name $name -layer $layer_h -location [list $die_width $y] -force_to_die_boundary
    incr index
  }
  set dac_span($group) [list [expr {$center - 7 * $pitch}] [expr {$center + 8 * $pitch}]]
}

# Interfaces by edge
set apb_ports [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set fire_ports [port_names {fire_* sync_*}]
set scan_ports [port_names {scan_*}]
set_io_pin_constraint -pin_names $apb_ports \
  -region left:[expr {$die_middle + 5}]-[expr {$die_height - 5}]
set_io_pin_constraint -pin_names $fire_ports -region left:5-[expr {$die_middle - 5}]
set_io_pin_constraint -pin_names $scan_ports -region bottom:0-[expr {$core_left + $::env(SCAN_PIN_SPAN)}]

set grouped [concat core_clk core_rst_n $apb_ports $fire_ports $scan_ports \
  [port_names {dac_*}]]
foreach port [get_ports *] {
  if {[lsearch -exact $grouped [get_full_name $port]] < 0} {
    error "port [get_full_name $port] belongs to no pin group"
  }
}
place_pins -hor_layers $layer_h -ver_layers $layer_v

# DDR fences
# One exclusive region per DAC group at the east edge of the core, spanning
# the group's pins, holds every cell of the ddr_out instance that drives the
# group's forwarded clock.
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

# Taps
# Rows stop short of every macro by its halo. A piece of row that tapcell
# leaves without a tap is removed afterwards so that no cell can land there.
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

save_stage floorplan
