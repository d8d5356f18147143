# Synthesis of medaka_pgc for gatesyn, driven by tools.mk

set platform $::env(PLATFORM_DIR)
set out_dir $::env(SYNTH_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $::env(THREADS)

# Libraries at SS
# RVT comes first and alone carries the sequential cells, so flops, clock
# gates and the reset synchronizer flops are RVT. The macros' views are read
# last because the first library sets the time unit (ps).
foreach vt {RVT LVT SLVT} {
  foreach family {SIMPLE AO OA INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
  }
  if {$vt eq "RVT"} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

set_dont_use $::env(DONT_USE_CELLS)

# Register policy
# Registers keep their RTL names and polarity, so the equivalence check and
# the sign-off register checks pair them one to one, and constant or equal
# registers (reset synchronizer stages among them) are not merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The DDR output cells stay one module, so that the layout finds every cell
# of a group's fence by its instance path.
set_keep_hierarchy ddr_out

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(FUNC_SDC)

# Clock gates stay even where their enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 -fields {fanout cap slew} > $out_dir/worst_paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
