# STATUS synchronizer without reset, as a metal-only ECO on a released
# final database

source [file join [file dirname [info script]] .. flow common.tcl]

read_views
read_db $::env(STATUS_START)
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

proc master_of {inst} {
  [$inst getMaster] getName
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

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [master_of $inst]
}

# Polarity of apb_rst on a net
# The reset stage's second flop holds apb_rst, so a net that reaches its Q
# or QN through buffers and inverters alone carries apb_rst (1) or its
# inverse (0). Any other net gives -1.
set reset_flop [find_one {u_apb_own_stage.stage2$*}]

proc reset_polarity {net} {
  global reset_flop
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set cell [driver $net]
    if {$cell eq $reset_flop} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [[$iterm getMTerm] getName]
        }
      }
      set level [expr {$pin eq "QN" ? 0 : 1}]
      return [expr {$inversions % 2 ? 1 - $level : $level}]
    }
    set inputs [signal_inputs $cell]
    if {[llength $inputs] != 1 || ![regexp {^(INV|BUF|HB)} [master_of $cell]]} {
      return -1
    }
    if {[string match INV* [master_of $cell]]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  return -1
}

# Next-state gates of the six stages
# Each stage's D comes, through buffers at most, from a two-input AND or OR
# gate of its data and apb_rst. Under reset that input is at the gate's
# controlling value, and out of reset at the other one, so moving it onto
# the data input keeps the gate's function out of reset and removes the
# reset.
set edits {}
foreach stage {stage1 stage2} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set flop [find_one "u_apb_slave.u_status_sync.$stage\\\[$bit\\\]\$*"]
    set gate [driver [pin_net $flop D]]
    while {[is_buffer $gate]} {
      set gate [driver [[lindex [signal_inputs $gate] 0] getNet]]
    }
    set master [master_of $gate]
    if {![regexp {^(N?AND2|N?OR2)x} $master -> family]} {
      error "next-state gate [$gate getName] of [$flop getName] is $master, not a two-input AND or OR"
    }
    set controlling [expr {[string match *AND2 $family] ? 0 : 1}]
    set reset_pin ""
    set data_pin ""
    foreach iterm [signal_inputs $gate] {
      set polarity [reset_polarity [$iterm getNet]]
      if {$polarity == -1} {
        set data_pin $iterm
      } elseif {$polarity == $controlling && $reset_pin eq ""} {
        set reset_pin $iterm
      } else {
        error "[$gate getName] ($master) takes apb_rst at the wrong level"
      }
    }
    if {$reset_pin eq "" || $data_pin eq ""} {
      error "[$gate getName] ($master) of [$flop getName] has no apb_rst input and one data input"
    }
    lappend edits [list $flop $gate $reset_pin $data_pin]
    note [format "%-36s %-10s %-22s reset %s on %s, data %s on %s" [$flop getName] [$gate getName] $master \
      [[$reset_pin getMTerm] getName] [[$reset_pin getNet] getName] \
      [[$data_pin getMTerm] getName] [[$data_pin getNet] getName]]
  }
}

# Edits
# The touched nets are routed on the layers of the rest of the signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(STATUS_ROUTE_TOP_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(CTS_MAX_LAYER)
global_route -start_incremental
set touched [dict create]
foreach edit $edits {
  lassign $edit flop gate reset_pin data_pin
  set old [$reset_pin getNet]
  set data [$data_pin getNet]
  dict set touched [$old getName] 1
  dict set touched [$data getName] 1
  $reset_pin disconnect
  $reset_pin connect $data
}

# Edited netlist before routing, for the proofs
write_db $build/edit/$design.odb
write_def $build/edit/$design.def

# Routing of the touched nets
# Only these lose their wires, and the detailed router mends what they
# meet.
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

foreach name $rerouted {
  set net [$block findNet $name]
  set wire [$net getWire]
  note [format "wire %-12s %2d pins %8s um" $name [llength [$net getITerms]] \
    [expr {$wire eq "NULL" ? "none" : [um [$wire getLength]]}]]
}
close $report

write_db $build/final/$design.odb
write_def $build/final/$design.def
