# Floorplan, constraint and scan checks of release 2.1 at global placement
# Release 1.0's check (flow/check_placed.tcl) with the starting utilization
# reported and held above a floor, since the grade's outline is fixed.
# Every rule that fails is listed, and the run exits with 1 if any did.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow scan_lib.tcl]

set failures 0
set results [open $::env(CHECK_REPORT) w]
proc note {line} {
  puts $::results $line
  puts $line
}
proc fail {message} {
  global failures
  note "FAIL $message"
  incr failures
}
proc pass {message} {
  note "ok   $message"
}

read_views
if {[string match *.def $::env(CHECK_DB)]} {
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
read_constraints

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Outline
set aspect [expr {$die_height / $die_width}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.01} {
  fail [format "outline %.2f x %.2f um is %.3f:1, not %s:1" $die_width $die_height $aspect $::env(CORE_ASPECT)]
} else {
  pass [format "outline %.2f x %.2f um (%.3f:1, long edges east and west)" $die_width $die_height $aspect]
}

# Utilization
# At the floorplan the synthesized cells and the macros fill the core to the
# set share. Cells added since (scan twins, buffers, taps) are reported.
set macro_area 0.0
set logic_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP CORE_SPACER}} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set synth_area 0.0
set netlist [open $::env(SYNTH_NETLIST)]
set text [read $netlist]
close $netlist
foreach {line cell} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} $text] {
  set synth_area [expr {$synth_area + [master_area [[ord::get_db] findMaster $cell]]}]
}
set floorplan_share [expr {($synth_area + $macro_area) / $core_area}]
# On release 2.0's fixed outline the utilization follows the netlist, so it
# is reported and held above the floor of that outline.
if {$floorplan_share <= $::env(CHECK_UTILIZATION_ABOVE) / 100.0} {
  fail [format "floorplan utilization %.1f%%, not above %s%%" [expr {100 * $floorplan_share}] \
    $::env(CHECK_UTILIZATION_ABOVE)]
} else {
  pass [format "floorplan utilization %.1f%% (synthesized cells %.1f um2, macros %.1f um2)" \
    [expr {100 * $floorplan_share}] $synth_area $macro_area]
}
note [format "     placed utilization %.1f%% (cells %.1f um2, taps %.1f um2)" \
  [expr {100 * ($logic_area + $physical_area + $macro_area) / $core_area}] $logic_area $physical_area]

# Macros
set site_width 0.054
set row_height 0.27
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMin]] - $core_left}]
  set y [expr {[ord::dbu_to_microns [$box yMin]] - $core_bottom}]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {abs($x / $site_width - round($x / $site_width)) > 1e-6 ||
      abs($y / $row_height - round($y / $row_height)) > 1e-6} {
    fail [format "%s at (%.3f, %.3f) is off the site grid" $name $x $y]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name reaches outside the core"
  }
  if {[$inst getHalo] eq "NULL"} {
    fail "$name has no halo"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
pass "[llength $macros] macros checked for turn, grid, core, halo and overlap"

# Keep-outs
set hard_blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    incr hard_blockages
  }
}
if {$hard_blockages == 0} {
  fail "no placement blockage between the back-to-back bank columns"
} else {
  pass "$hard_blockages placement blockage(s)"
}

# Pin sides
proc pin_side {name} {
  global block die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return missing
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set sides {
  west {core_clk core_rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr
        fire_* sync_*}
  east {dac_*}
  south {scan_*}
}
set sided {}
dict for {side patterns} $sides {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      lappend sided $name
      if {[set found [pin_side $name]] ne $side} {
        fail "$name lies $found, not $side"
      }
    }
  }
}
foreach port [get_ports *] {
  if {[[$block findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[get_full_name $port] ni $sided} {
    fail "[get_full_name $port] belongs to no side"
  }
}
pass "[llength $sided] pins checked for their edge"

proc pin_y {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Clock at mid-height, scan pins at the west end of the south edge
set middle [expr {[$die yMax] / 2}]
if {abs([pin_y core_clk] - $middle) > [ord::microns_to_dbu 2.0]} {
  fail "core_clk is not at mid-height"
}
foreach port [get_ports scan_*] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  if {[ord::dbu_to_microns [$box xMax]] > $core_left + $::env(SCAN_PIN_SPAN) + 1} {
    fail "[get_full_name $port] is not at the west end of the south edge"
  }
}

# DAC groups in bit order, the forwarded clock in the middle
foreach group {i q} {
  set expected {}
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend expected "dac_${group}_data\[$bit\]"
  }
  set expected [concat [lrange $expected 0 6] dac_${group}_clk [lrange $expected 7 end] \
    dac_${group}_mark]
  set found [lsort -command {apply {{a b} {expr {[pin_y $a] - [pin_y $b]}}}} $expected]
  if {$found ne $expected} {
    fail "DAC group $group is not in bit order: $found"
  } else {
    pass "DAC group $group in bit order, dac_${group}_clk in the middle"
  }
}

# DDR fences
foreach group {i q} {
  set region [$block findRegion ddr_$group]
  if {$region eq "NULL"} {
    fail "no fence ddr_$group"
    continue
  }
  set members [llength [$region getRegionInsts]]
  if {$members == 0} {
    fail "fence ddr_$group holds no cells"
  } else {
    pass "fence ddr_$group holds $members cells"
  }
}

# Routing layers
# Signals are routed up to M7 and their pins stay below M8, which with M9
# carries the supply mesh.
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signal routing is set up to $::env(MAX_ROUTING_LAYER), not M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach layer {M8 M9} {
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr straps
        }
      }
    }
  }
  if {$straps == 0} {
    fail "no supply straps on $layer"
  } else {
    pass "$straps supply straps on $layer"
  }
}

# Scan chains
# Each chain is traced from its scan_in port through SI and QN to its
# scan_out port.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    set flop_domain([$inst getName]) [clock_root $inst]
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
            ![string match ICG* $master] && ![string match DFFASR* $master]} {
    fail "[$inst getName] ($master) is neither a scan flop nor a reset synchronizer flop"
  }
}

set asynchronous 0
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    incr asynchronous
  }
}
if {$asynchronous != 8} {
  fail "$asynchronous non-scan reset synchronizer flops, expected 8"
}

set chained 0
set core_lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set net [$in getNet]
  set flops {}
  set pending {}
  while {$net ne "NULL" && [llength $flops] <= [llength $scan_flops]} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] [$out getName]] >= 0} {
      break
    }
    set next NULL
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    # Repair may have put buffers or inverter pairs between two flops or in
    # front of scan_out: the chain goes on behind them.
    if {$next eq "NULL" && [llength $buffers] > 0} {
      set pending [concat [lrange $buffers 1 end] $pending]
      set net [[[lindex $buffers 0] findITerm Y] getNet]
      continue
    }
    if {$next eq "NULL" && [llength $pending] > 0} {
      set net [[[lindex $pending 0] findITerm Y] getNet]
      set pending [lrange $pending 1 end]
      continue
    }
    if {$next eq "NULL"} {
      set net NULL
      break
    }
    lappend flops $next
    set pending {}
    set net [[$next findITerm QN] getNet]
  }
  if {$net eq "NULL" || [llength $flops] == 0} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    continue
  }
  incr chained [llength $flops]

  set domains [lsort -unique [lmap inst $flops {set flop_domain([$inst getName])}]]
  set edges [lmap inst $flops {string match SDFL* [[$inst getMaster] getName]}]
  set last_fall [lsearch -all $edges 1]
  if {[llength $last_fall] > 0 && [lindex $last_fall end] != [llength $last_fall] - 1} {
    fail "chain $chain has falling-edge flops after rising-edge ones"
  }
  set tail [lindex $flops end]
  if {[first_stage $tail $flop_domain([$tail getName])]} {
    fail "chain $chain ends on a synchronizer's first stage [$tail getName]"
  }
  if {$chain == 0} {
    if {$domains ne "pclk"} {
      fail "chain 0 holds clocks $domains"
    }
  } else {
    if {$domains ne "core_clk"} {
      fail "chain $chain holds clocks $domains"
    }
    lappend core_lengths [llength $flops]
  }
  note [format "     chain %d: %4d flops, %d falling-edge, clock %s" $chain [llength $flops] \
    [llength $last_fall] $domains]
}
if {$chained != [llength $scan_flops]} {
  fail "$chained of [llength $scan_flops] scan flops are on a chain"
}
if {[llength $core_lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if {$longest - $shortest > $::env(SCAN_BALANCE) * $longest} {
    fail "core chains range from $shortest to $longest flops"
  } else {
    pass "core chains balanced ($shortest to $longest flops)"
  }
}

# Constraints
# Unconstrained endpoints and ports without delays fail. A constraint that
# matches nothing stops the run as it reads the SDC (tools.mk).
set setup_report $build/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -loops -generated_clocks > $setup_report
set report [open $setup_report]
set setup_text [read $report]
close $report
# The asynchronous reset pins have no input delay on purpose: the SDC bounds
# them with set_max_delay into their synchronizers. Any other port listed
# under a warning fails.
set async_inputs $::env(ASYNC_INPUTS)
set warning ""
set listed {}
foreach line [concat [split $setup_text \n] [list "Warning: end"]] {
  if {[string match "Warning:*" $line]} {
    if {$warning ne ""} {
      set others {}
      foreach port $listed {
        if {$port ni $async_inputs} {
          lappend others $port
        }
      }
      if {[string match "*missing set_input_delay*" $warning] && [llength $others] == 0} {
        pass "constraints: only the asynchronous inputs ($listed) have no input delay"
      } else {
        fail "constraints: [string trim [string range $warning 8 end]] [lrange $listed 0 9]"
      }
    }
    set warning $line
    set listed {}
  } elseif {[string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}

# Legal placement and supplies
# A database from global placement is legalized here, in memory only, so
# that macros, rows and rails are held to the same checks as after detailed
# placement.
if {[catch {
  if {[file tail [file dirname $::env(CHECK_DB)]] ne "place"} {
    detailed_placement
  }
  check_placement -verbose
} message]} {
  fail "placement: $message"
} else {
  pass "placement legal"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  } else {
    pass "supply $net reaches every instance"
  }
}

note "$failures rule(s) failed"
close $results
if {$failures > 0} {
  exit 1
}
