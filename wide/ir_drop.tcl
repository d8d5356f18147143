# Static IR drop of each rail in the stated case, for a given bank macro

source flow/common.tcl

proc give_up {reason} {
  puts "CHECK ir_drop FAIL cannot run, $reason"
  exit 1
}

# Typical views, for the cells' power
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach family {SIMPLE AO OA INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib.gz]
  }
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib]
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_*.lib]
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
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

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, and the solver refuses a grid
# without one, so they get the value of the sign-off analysis.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 0.01 -capacitance 0.0
}

set supply $::env(CHECK_SUPPLY_V)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Cell power of the sign-off run, by instance
if {![file isfile $::env(CHECK_POWER)]} {
  give_up "no sign-off power $::env(CHECK_POWER)"
}
set report [open $::env(CHECK_POWER)]
gets $report header
set columns [split $header \t]
set name_column [lsearch -regexp $columns {^(instance|name)$}]
set power_column [lsearch -regexp $columns {^(total|power)_(w|mw)$}]
if {$name_column < 0 || $power_column < 0} {
  error "no instance or power column in $::env(CHECK_POWER): $header"
}
set to_watts [expr {[string match *_mw [lindex $columns $power_column]] ? 1e-3 : 1.0}]
set cells 0
while {[gets $report line] >= 0} {
  set fields [split $line \t]
  set inst [lindex $fields $name_column]
  if {[get_cells -quiet $inst] ne ""} {
    set_pdnsim_inst_power -inst $inst -power [expr {[lindex $fields $power_column] * $to_watts}]
    incr cells
  }
}
close $report
if {$cells == 0} {
  give_up "no instance of $::env(CHECK_POWER) is in $database"
}

# Macro power of the stated case
# Every macro must be a bank or a table, so that none is left at no power.
set banks {}
set unmapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(CHECK_BANK_MASTER)} {
    lappend banks [$inst getName]
  } elseif {$master eq $::env(CHECK_TABLE_MASTER)} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(CHECK_TABLE_MW) * 1e-3}]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend unmapped "[$inst getName] ($master)"
  }
}
if {[llength $unmapped] > 0} {
  give_up "no stated figure for [llength $unmapped] macros, first [lindex $unmapped 0]"
}
if {[llength $banks] != $::env(CHECK_BANKS)} {
  give_up "[llength $banks] envelope banks of $::env(CHECK_BANK_MASTER), not $::env(CHECK_BANKS)"
}

# Bump sites
# The chip's bumps sit on a 50 um grid from half a pitch inside the origin,
# VDD and VSS alternating. Each feeds the nearest M9 strap of its net.
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch $::env(CHECK_BUMP_PITCH)
proc strap_centers {net_name} {
  global block
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centers [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  lsort -real -unique $centers
}

# Every bank takes its turn as the bank being read and the worst case of
# each rail is kept, because consecutive words lie in consecutive banks and
# a pulse can read any of them.
set sources {}
foreach {net volts} [list VDD $supply VSS 0.0] {
  set straps [strap_centers $net]
  if {[llength $straps] == 0} {
    error "no M9 straps on $net"
  }
  dict set sources $net [file join $::env(CHECK_OUT_DIR) $net.vsrc]
  set vsrc [open [dict get $sources $net] w]
  set sites($net) 0
  for {set x [expr {$pitch / 2}]} {$x < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$pitch / 2}]} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $pitch}]} {
      set column [expr {int($x / $pitch) + int($y / $pitch)}]
      if {($column % 2 == 0) != ($net eq "VDD")} {
        continue
      }
      set nearest [lindex $straps 0]
      foreach strap $straps {
        if {abs($strap - $x) < abs($nearest - $x)} {
          set nearest $strap
        }
      }
      puts $vsrc "$nearest, $y, 1.2, $volts"
      incr sites($net)
    }
  }
  close $vsrc
  set worst($net) 0.0
  set worst_bank($net) ""
}

foreach read $banks {
  foreach bank $banks {
    set power [expr {$bank eq $read ? $::env(CHECK_BANK_READ_MW) : $::env(CHECK_BANK_IDLE_MW)}]
    set_pdnsim_inst_power -inst $bank -power [expr {$power * 1e-3}]
  }
  foreach {net volts} [list VDD $supply VSS 0.0] {
    set voltages [file join $::env(CHECK_OUT_DIR) $net.voltage.csv]
    analyze_power_grid -net $net -vsrc [dict get $sources $net] -voltage_file $voltages
    set csv [open $voltages]
    gets $csv
    while {[gets $csv line] >= 0} {
      set drop [expr {abs($volts - [lindex [split $line ,] end])}]
      if {$drop > $worst($net)} {
        set worst($net) $drop
        set worst_bank($net) $read
      }
    }
    close $csv
  }
}

set results {}
set failures 0
foreach net {VDD VSS} {
  set percent [expr {100 * $worst($net) / $supply}]
  lappend results [format "%s %.1f mV (%.2f%%, %d sites)" $net [expr {1000 * $worst($net)}] $percent $sites($net)]
  puts "$net worst with $worst_bank($net) read"
  if {$percent > $::env(CHECK_IR_PCT)} {
    incr failures
  }
}

set summary "[join $results {, }] of $::env(CHECK_IR_PCT)% (cell power of the sign-off run,\
 [llength $banks] banks, [file tail [file dirname $database]])"
if {$failures > 0} {
  puts "CHECK ir_drop FAIL $summary"
  exit 1
}
puts "CHECK ir_drop PASS $summary"
