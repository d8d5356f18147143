# Clock of every standard cell, for the spare-island reach
# A flop belongs to the clock at the root of its CLK net. A combinational
# cell belongs to the clock of every flop or macro that captures what it
# drives, traced back from each capturing pin (scan enable and scan input
# aside) through combinational cells; a cell that reaches no capturing pin
# (port logic, the scan-enable tree, clock buffers) belongs to core_clk. Writes a table of
# instance, master, centre (um), kind and clocks to CELL_CLOCKS.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow scan_lib.tcl]

read_views
read_db $::env(CELL_CLOCKS_DB)
set block [ord::get_db_block]

proc physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# Clock root of a sequential pin's net; macros name it CE or clk
proc root_of_net {net} {
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Capturing cells and their clocks
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} {
    continue
  }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [string match -nocase {*clk*} [$mterm getName]]} {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set clock_pin $iterm
        break
      }
    }
  }
  if {$clock_pin eq "" || ![$master isSequential] && ![$master isBlock]} {
    continue
  }
  set root [root_of_net [$clock_pin getNet]]
  if {$root eq ""} {
    continue
  }
  set name [$inst getName]
  set sequential($name) $root
  dict lappend clocks_of $name $root
  foreach iterm [$inst getITerms] {
    if {$iterm eq $clock_pin || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # Scan enable and scan input are test paths, not the cell's function
    if {[[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    lappend frontier [list [$iterm getNet] $root]
  }
}

# Back through combinational drivers, once per cell and clock
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net root
    if {[info exists seen($net,$root)]} {
      continue
    }
    set seen($net,$root) 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set name [$source getName]
    if {[info exists sequential($name)]} {
      continue
    }
    if {![info exists mark($name,$root)]} {
      set mark($name,$root) 1
      dict lappend clocks_of $name $root
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [list [$iterm getNet] $root]
      }
    }
  }
  set frontier $next
}

set out [open $::env(CELL_CLOCKS) w]
puts $out "instance\tmaster\tx_um\ty_um\tkind\tclocks"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  set y [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  set name [$inst getName]
  if {[physical $master]} {
    set kind physical
  } elseif {[info exists sequential($name)]} {
    set kind sequential
  } else {
    set kind logic
  }
  set clocks [expr {[dict exists $clocks_of $name] ? [join [lsort -unique [dict get $clocks_of $name]] ,] : "core_clk"}]
  if {$kind eq "physical"} {
    set clocks "-"
  }
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [$master getName] $x $y $kind $clocks]
}
close $out
