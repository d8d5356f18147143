# Views at the slow and fast corners

# The SRAMs have a typical view only, which serves both corners. The kit
# ships two dates of one fast library, and the older one matches the rest.
proc read_corner_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  define_corners ss ff
  foreach corner {ss ff} {
    set suffix [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
      foreach family {SIMPLE AO OA INVBUF} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_*.lib.gz]] 0]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${suffix}_nldm_220123.lib
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Views of one corner alone, as sign-off times them
proc read_one_corner_views {corner} {
  global platform
  set suffix [string toupper $corner]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach family {SIMPLE AO OA INVBUF} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_*.lib.gz]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${suffix}_nldm_220123.lib
  foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc load_stage_corners {stage} {
  global build design
  read_corner_views
  read_db $build/$stage/$design.odb
}

# Worst slack, total negative slack and failing endpoints of each group
proc write_slack_summary {file corners} {
  set summary [open $file w]
  puts $summary [format "%-6s %-10s %-6s %10s %12s %8s" corner group check wns_ps tns_ps failing]
  foreach corner $corners {
    foreach check {max min} {
      foreach group {core_clk pclk fwd_i fwd_q} {
        set wns 1e9
        set tns 0.0
        set failing 0
        foreach end [find_timing_paths -path_group $group -path_delay $check -corner $corner \
                       -group_path_count 100000 -endpoint_path_count 1] {
          set slack [get_property $end slack]
          if {$slack < $wns} {
            set wns $slack
          }
          if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
          }
        }
        puts $summary [format "%-6s %-10s %-6s %10.1f %12.1f %8d" $corner $group \
          [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns $failing]
      }
    }
  }
  close $summary
}
