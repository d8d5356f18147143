# Scan stitching by location, release 2.2
# Release 1.0's stitching (flow/scan_stitch.tcl) with one change: no chain
# ends on a spare flop, so that a spare taken into use by a metal-only ECO
# never drives a scan output. The spare flops are stitched like the others.
# Chain 0 holds the pclk flops, chains 1 to 7 the core_clk flops in equal
# shares. Flops are ordered along a serpentine of horizontal bands, and each
# chain takes a run of it, so its wires stay short. Falling-edge flops lead
# their chain, so that each holds its own bit during shift.

set block [ord::get_db_block]
set band_height 10.8

source [file join [file dirname [info script]] .. flow scan_lib.tcl]

# Scan flops by domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  set flop_domain([$inst getName]) $root
  switch -- $root {
    core_clk { lappend core_flops $inst }
    pclk { lappend apb_flops $inst }
    default { error "scan flop [$inst getName] on unknown clock $root" }
  }
}

proc serpentine_key {inst} {
  global band_height
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  return [list $band $along]
}

proc serpentine {insts} {
  set keyed [lmap inst $insts {concat [serpentine_key $inst] [list $inst]}]
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

proc falling_first {insts} {
  set falling {}
  set rising {}
  foreach inst $insts {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  return [concat $falling $rising]
}

# The last flop may not be a synchronizer's first stage or a spare: move
# the nearest one that is neither to the end.
proc safe_end {insts domain} {
  for {set i [expr {[llength $insts] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $insts $i]
    if {![string match SDFL* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
        ![first_stage $inst $domain]} {
      return [concat [lreplace $insts $i $i] [list $inst]]
    }
  }
  error "no flop can end a $domain chain"
}

# Chains
set chains(0) [safe_end [falling_first [serpentine $apb_flops]] pclk]
set core_order [serpentine $core_flops]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set total [llength $core_order]
set start 0
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set end [expr {($total * $chain) / $core_chains}]
  set chains($chain) [safe_end [falling_first [lrange $core_order $start [expr {$end - 1}]]] core_clk]
  set start $end
}

# Stitching
# scan_in[k] feeds the head's SI, each QN feeds the next SI, and the tail's
# QN drives scan_out[k] in place of the constant that the RTL ties it to.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc release_tie {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

set chain_file [open $build/global_place/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tclock\tedge"
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $chains($chain) {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    puts $chain_file "$chain\t$position\t[$inst getName]\t$flop_domain([$inst getName])\t$edge"
    incr position
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  release_tie $out
  $out connect $net
  puts "Scan chain $chain: [llength $chains($chain)] flops"
}
close $chain_file
