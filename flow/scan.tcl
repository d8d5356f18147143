# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

load_stage pdn

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# The twin has two more pins, so the flop is made anew under its own name,
# with its nets, supplies and fence, and SE goes to scan_en.
proc replace_flop {inst twin} {
  global block scan_enable
  set name [$inst getName]
  set region [$inst getRegion]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $flop
  }
}

# Every DFFHQNx<n> becomes SDFHx<n> and every DFFLQNx<n> becomes SDFLx<n>.
# The asynchronous flops of the reset synchronizers have no scan twin and
# stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  replace_flop $inst $twin
  incr swapped
}

puts "Scan swap: $swapped flops, [llength $kept] other sequential cells"
foreach line $kept {
  puts "  not swapped: $line"
  if {![string match "*(ICG*" $line] && ![string match "*(DFFASRHQN*" $line]} {
    error "flop without a scan twin: $line"
  }
}

save_stage scan
