# Late mute of release 2.3, made of release 2.2's spare cells on its final
# database by rewiring pins, with the touched nets rerouted

source [file join [file dirname [info script]] .. flow common.tcl]

read_views
read_db $::env(METAL_START)
set block [ord::get_db_block]
file mkdir $build/final $build/edit
set report [open $build/final/eco.rpt w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# Instances by name
# The database escapes the brackets of register names, so names are
# matched without the escapes.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find_one {pattern} {
  global by_name
  set found [dict keys $by_name $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, not one"
  }
  dict get $by_name [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no cell driver"
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc expect_master {inst pattern role} {
  if {![string match $pattern [master_of $inst]]} {
    error "$role [$inst getName] is [master_of $inst], not $pattern: the netlist differs from the mapping"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Source of a net through buffers, inverters and single-input cells, as a
# port name, with the number of inversions on the way
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set cell [driver $net]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    if {[string match INV* [master_of $cell]]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Cones of the patched registers in release 2.2's netlist
set mute [find_one {u_write_port.mute$*}]
set mute_next [pin_net $mute D]
set mute_gate [driver $mute_next]
expect_master $mute_gate AO32* "next-state gate of mute"
set load_term [pin_net $mute_gate A1]
set held [pin_net $mute_gate B2]
set held_gate [driver $held]
expect_master $held_gate INV* "hold term of mute"
if {[pin_net $held_gate A] ne $load_term} {
  error "the hold term of mute is not the load term inverted"
}
set head_data_0 [pin_net [find_one {u_write_port.commit_data\[0\]$*}] D]
if {[pin_net $mute_gate A2] ne $head_data_0} {
  error "the load group of mute does not take head_data\[0\]"
}
set head_data_1 [pin_net [find_one {u_write_port.commit_data\[1\]$*}] D]
set late_event [find_one {u_fire_unit.late_event$*}]
set late_event_n [pin_net $late_event QN]
note "mute: D [$mute_next getName] from [$mute_gate getName] ([master_of $mute_gate]), load term\
  [$load_term getName], head_data\[1\] [$head_data_1 getName], late_event QN [$late_event_n getName]"

# Reset tree of core_rst
# The reset stage's second flop holds core_rst, so its QN is the inverted
# reset, and every net below it through buffers and inverters carries one
# polarity. A net that the ECO joins is rerouted whole, so of the nets of
# the inverse within 20 um of the gate the shortest is taken.
set reset_flop [find_one {u_core_own_stage.stage2$*}]
set reset_nets [dict create 0 {} 1 {}]
set queue [list [list [pin_net $reset_flop QN] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net polarity
  set queue [lrange $queue 1 end]
  dict lappend reset_nets $polarity $net
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(INV|BUF|HB)} [master_of $cell]]} {
      continue
    }
    set out [pin_net $cell Y]
    lappend queue [list $out [expr {[string match INV* [master_of $cell]] ? 1 - $polarity : $polarity}]]
  }
}
note "core_rst tree: [llength [dict get $reset_nets 1]] nets of core_rst, [llength [dict get $reset_nets 0]] of its inverse"

proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}

proc reset_leaf {nets point} {
  set best ""
  foreach net $nets {
    set gap ""
    foreach iterm [$net getITerms] {
      set pin_gap [distance [centre [$iterm getInst]] $point]
      if {$gap eq "" || $pin_gap < $gap} {
        set gap $pin_gap
      }
    }
    if {$gap eq "" || $gap > [ord::microns_to_dbu 20]} {
      continue
    }
    if {$best eq "" || [wire_length $net] < [wire_length $best]} {
      set best $net
    }
  }
  if {$best eq ""} {
    error "no net of the core_rst tree within 20 um of [ord::dbu_to_microns [lindex $point 0]],\
      [ord::dbu_to_microns [lindex $point 1]]"
  }
  return $best
}

# Read side: the CONTROL read of bit 0
# Stage 2 of the mute read-back drives one gate besides its scan link. The
# other inputs of that pin's OR group are the inverted paddr[2] and the net
# that is 0 for the CONFIG and CONTROL addresses. The gate's output meets
# the register-read term in the B pair of read_data_q[0]'s next-state gate.
set mute_sync [find_one {u_apb_slave.u_control_sync.stage2$*}]
set mute_apb_n [pin_net $mute_sync QN]
set read_pins {}
foreach iterm [$mute_apb_n getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend read_pins $iterm
  }
}
if {[llength $read_pins] != 1} {
  error "the mute read-back drives [llength $read_pins] gates besides its scan link, not one"
}
set read_gate [[lindex $read_pins 0] getInst]
set read_group [string index [[[lindex $read_pins 0] getMTerm] getName] 0]
expect_master $read_gate OA332* "read gate of CONTROL bit 0"
set not_paddr_2 ""
set config_or_control ""
foreach iterm [$read_gate getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![$iterm isInputSignal] || [string index $pin 0] ne $read_group || $iterm eq [lindex $read_pins 0]} {
    continue
  }
  lassign [source_port [$iterm getNet]] port inversions
  if {$port eq "paddr\[2\]" && $inversions == 1} {
    set not_paddr_2 [$iterm getNet]
  } else {
    set config_or_control [$iterm getNet]
  }
}
if {$not_paddr_2 eq "" || $config_or_control eq ""} {
  error "the read gate's OR group does not hold the inverted paddr\[2\] and one other net"
}
set read_0_gate [driver [pin_net [find_one {u_apb_slave.read_data_q\[0\]$*}] D]]
expect_master $read_0_gate OAI22* "next-state gate of read_data_q\[0\]"
set register_read ""
foreach pair {{B1 B2} {B2 B1}} {
  if {[pin_net $read_0_gate [lindex $pair 0]] eq [pin_net $read_gate Y]} {
    set register_read [pin_net $read_0_gate [lindex $pair 1]]
  }
}
if {$register_read eq ""} {
  error "the read gate of bit 0 is not in the B pair of read_data_q\[0\]'s next-state gate"
}
set read_1 [find_one {u_apb_slave.read_data_q\[1\]$*}]
set read_1_next [pin_net $read_1 D]
note "read side: [$read_gate getName] ([master_of $read_gate]), inverted paddr\[2\] [$not_paddr_2 getName],\
  CONFIG or CONTROL [$config_or_control getName], register read [$register_read getName],\
  read_data_q\[1\] D [$read_1_next getName]"

# Spares
# A flop's clock is the port that its CLK leaf comes from.
set taken [dict create]
set used {}

proc spare_kind {inst} {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)} [$inst getName] -> island kind]} {
    return [list [scan $island %d] $kind]
  }
  return {}
}

proc take {kind point role {clock ""}} {
  global block taken used
  set best ""
  foreach inst [$block getInsts] {
    lassign [spare_kind $inst] island spare
    if {$spare ne $kind || [dict exists $taken [$inst getName]]} {
      continue
    }
    if {$clock ne "" && [lindex [source_port [pin_net $inst CLK]] 0] ne $clock} {
      continue
    }
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no free spare $kind $clock for $role"
  }
  dict set taken [$best getName] $role
  lappend used [list $role $best]
  note [format "%-10s %-18s %-20s %7s um from its target" $role [$best getName] [master_of $best] [um $best_gap]]
  return $best
}

set core_point [centre $mute]
set read_point [centre $read_1]
set late_mute [take flop $core_point late_mute core_clk]
set load_gate [take and2 $core_point load]
set hold_gate [take nor2 $core_point hold]
set next_gate [take ao22 $core_point next]
set event_gate [take nor2 $core_point event]
set late_gate [take nand2 $core_point late]
set old_gate [take inv $core_point old]
set set_gate [take oai22 $core_point set]
set stage_1 [take flop [centre $late_mute] stage_1 pclk]
set stage_2 [take flop $read_point stage_2 pclk]
set read_a_gate [take nor2 $read_point read_a]
set read_b_gate [take nor2 $read_point read_b]
set read_gate_1 [take ao22 $read_point read]

# The two stages must sit in neighbouring islands of the control strip, as
# the specification's mapping has them.
lassign [spare_kind $stage_1] island_1
lassign [spare_kind $stage_2] island_2
if {abs($island_1 - $island_2) != 1} {
  error "the synchronizer's stages are in islands $island_1 and $island_2, not neighbours"
}

# Inputs left on their tie net
# The AO22 and OAI22 serve as two-input ORs, with the spare input at the
# value that passes the other, so no input moves to the other tie cell.
foreach {inst pin tie} [list $next_gate B2 hi $set_gate A2 lo $set_gate B2 lo $read_gate_1 A2 hi] {
  lassign [spare_kind $inst] island
  if {[[pin_net $inst $pin] getName] ne [format spare_%02d_%s $island $tie]} {
    error "[$inst getName]/$pin is not on its island's tie-$tie net"
  }
}

# Edits
# The spares and the tie nets that the ECO edits are dont_touch, so the mark
# is cleared while they are rewired and set again afterwards. The touched
# nets are routed on M5 and below.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_ROUTE_TOP_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(CTS_MAX_LAYER)
global_route -start_incremental
set touched [dict create]
set tie_nets [dict create]
foreach entry $used {
  [lindex $entry 1] setDoNotTouch 0
}

proc connect {inst pin net} {
  global touched tie_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[regexp {^spare_\d+_(hi|lo)$} [$old getName]]} {
      $old setDoNotTouch 0
      dict set tie_nets [$old getName] $old
    }
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc new_net {name} {
  global block touched
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set touched $name 1
  return $net
}

set late_mute_n [pin_net $late_mute QN]
set reset_for_load [reset_leaf [dict get $reset_nets 0] [centre $load_gate]]
set reset_for_late [reset_leaf [dict get $reset_nets 0] [centre $late_gate]]
note "core_rst leaves (inverse): [$reset_for_load getName] for the load gate, [$reset_for_late getName] for the late gate"

# late_mute: hold, or load head_data[1], and clear on core_rst
set load_net [new_net late_mute_load]
connect $load_gate A $load_term
connect $load_gate B $reset_for_load
connect $load_gate Y $load_net
set hold_net [new_net late_mute_hold]
connect $hold_gate A $load_term
connect $hold_gate B $late_mute_n
connect $hold_gate Y $hold_net
set next_net [new_net late_mute_next]
connect $next_gate A1 $load_net
connect $next_gate A2 $head_data_1
connect $next_gate B1 $hold_net
connect $next_gate Y $next_net
connect $late_mute D $next_net

# mute: set by a late event while late_mute is 1
set event_net [new_net late_mute_event]
connect $event_gate A $late_mute_n
connect $event_gate B $late_event_n
connect $event_gate Y $event_net
set late_net [new_net late_mute_event_n]
connect $late_gate A $event_net
connect $late_gate B $reset_for_late
connect $late_gate Y $late_net
set old_net [new_net mute_next_n]
connect $old_gate A $mute_next
connect $old_gate Y $old_net
set set_net [new_net mute_next_late]
connect $set_gate A1 $late_net
connect $set_gate B1 $old_net
connect $set_gate Y $set_net
connect $mute D $set_net

# Synchronizer into pclk
# The first stage's D is late_mute's QN with no gate between, so the first
# stage holds the complement and the second stage late_mute again.
connect $stage_1 D $late_mute_n
connect $stage_2 D [pin_net $stage_1 QN]
set late_mute_apb_n [pin_net $stage_2 QN]

# CONTROL read of bit 1
set read_a_net [new_net late_mute_read_a]
connect $read_a_gate A $config_or_control
connect $read_a_gate B $late_mute_apb_n
connect $read_a_gate Y $read_a_net
set read_b_net [new_net late_mute_read_b]
connect $read_b_gate A $not_paddr_2
connect $read_b_gate B $register_read
connect $read_b_gate Y $read_b_net
set read_next_net [new_net read_data_next_1]
connect $read_gate_1 A1 $read_1_next
connect $read_gate_1 B1 $read_a_net
connect $read_gate_1 B2 $read_b_net
connect $read_gate_1 Y $read_next_net
connect $read_1 D $read_next_net

foreach entry $used {
  [lindex $entry 1] setDoNotTouch 1
}
foreach net [dict values $tie_nets] {
  $net setDoNotTouch 1
}
note "tie nets edited: [lsort [dict keys $tie_nets]]"

# Used-spare list, every signal pin with its net
set list_file [open $build/final/used_spares.tsv w]
puts $list_file "# Generated by metal_eco/metal_eco.tcl from $::env(METAL_START). Do not edit."
puts $list_file "role\tinstance\tmaster\tisland\tpin\tnet"
foreach entry $used {
  lassign $entry role inst
  lassign [spare_kind $inst] island
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $list_file [join [list $role [$inst getName] [master_of $inst] $island [[$iterm getMTerm] getName] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
  }
}
close $list_file

# Edited netlist before routing, for the proofs
write_db $build/edit/$design.odb
write_def $build/edit/$design.def

# Routing of the touched nets
# Only these lose their wires. The global router keeps them to M5 and
# below, and the detailed router mends what they meet.
set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set rerouted_file [open $build/final/rerouted.txt w]
puts $rerouted_file [join $rerouted \n]
close $rerouted_file
note "nets rerouted: [llength $rerouted]"

global_route -end_incremental
detailed_route -output_drc $build/final/drc.rpt -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1

# Wire of each rerouted net
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  note [format "wire %-28s %8s um" $name [expr {$wire eq "NULL" ? "none" : [um [$wire getLength]]}]]
}
close $report

write_db $build/final/$design.odb
write_def $build/final/$design.def
