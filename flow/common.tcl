# Views, constraints and stage files shared by the layout stages

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_TOP)
set build $::env(BUILD_DIR)

proc read_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach family {SIMPLE AO OA INVBUF} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
  foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Stage database and DEF
proc load_stage {stage} {
  global build design
  read_views
  read_db $build/$stage/$design.odb
}

proc save_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}

# Constraints at SS, with their derates, the platform's wire values and
# the cells that no step may add
proc read_constraints {} {
  global platform
  read_sdc $::env(FUNC_SDC)
  source $platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Master area in um2
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Cells of the rebuilt DAC lanes and forwarded clocks, which timing repair
# must leave alone: the four flops of every lane, its gates and its pin
# buffer. The taps, hold flops and reset copies of the fences stay free, so
# that hold on the paths that leave a fence can be repaired.
proc dac_lane_cells {} {
  get_cells {u_ddr_i.*rise_q* u_ddr_i.*fall_q* u_ddr_i.*_pair u_ddr_i.*_lane u_ddr_i.*_out
             u_ddr_q.*rise_q* u_ddr_q.*fall_q* u_ddr_q.*_pair u_ddr_q.*_lane u_ddr_q.*_out}
}
