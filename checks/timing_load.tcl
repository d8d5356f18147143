# One corner of the latest layout, for the timing checks

source flow/common.tcl

set corner $::env(CHECK_CORNER)
set suffix [string toupper $corner]

# Views of this corner only
# Every session times one corner, so that forwarded clocks and their lanes
# are never timed against another corner's latency. The SRAMs have a
# typical view, which serves both corners.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach family {SIMPLE AO OA INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_*.lib.gz]
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${suffix}_nldm_220123.lib
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(CHECK_DB)

# Constraints and parasitics
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(FUNC_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} elseif {$::env(CHECK_EXTRACT)} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(CHECK_TABLE)].spef
  write_spef $spef
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Output table, one row per figure
proc open_table {header} {
  set table [open $::env(CHECK_TABLE) w]
  puts $table [join $header \t]
  return $table
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}
