name,figure,value
medaka_pgc,bench_envelope_latency_cycles,8
medaka_pgc,bench_samples_per_cycle,2
medaka_pgc,cell_area_um2,5252.02
medaka_pgc,core_area_um2,28713.4
medaka_pgc,die_area_um2,30227.7
medaka_pgc,excepted_endpoints,1464
medaka_pgc,exceptions,13
medaka_pgc,hold_slack_ns,0.001684
medaka_pgc,max_delays_ns,1
medaka_pgc,multicycles,-1
medaka_pgc,period_ns,1
medaka_pgc,power_mw,55.3069
medaka_pgc,setup_slack_ns,0.001545
medaka_pgc,synth_cells,25176
medaka_pgc,timed_endpoints,38431
medaka_pgc,wire_length_um,256486
medaka_pgc-compact,bench_envelope_latency_cycles,8
medaka_pgc-compact,bench_samples_per_cycle,2
medaka_pgc-compact,cell_area_um2,5239.4
medaka_pgc-compact,core_area_um2,24744.3
medaka_pgc-compact,die_area_um2,26151.4
medaka_pgc-compact,excepted_endpoints,1476
medaka_pgc-compact,exceptions,13
medaka_pgc-compact,hold_slack_ns,0.001414
medaka_pgc-compact,max_delays_ns,1
medaka_pgc-compact,multicycles,-1
medaka_pgc-compact,period_ns,1
medaka_pgc-compact,power_mw,55.3757
medaka_pgc-compact,setup_slack_ns,0.001635
medaka_pgc-compact,synth_cells,25192
medaka_pgc-compact,timed_endpoints,38446
medaka_pgc-compact,wire_length_um,270630
medaka_pgc-compact-status,bench_envelope_latency_cycles,8
medaka_pgc-compact-status,bench_samples_per_cycle,2
medaka_pgc-compact-status,cell_area_um2,5239.4
medaka_pgc-compact-status,core_area_um2,24744.3
medaka_pgc-compact-status,die_area_um2,26151.4
medaka_pgc-compact-status,excepted_endpoints,1476
medaka_pgc-compact-status,exceptions,13
medaka_pgc-compact-status,hold_slack_ns,0.001414
medaka_pgc-compact-status,max_delays_ns,1
medaka_pgc-compact-status,multicycles,-1
medaka_pgc-compact-status,period_ns,1
medaka_pgc-compact-status,power_mw,55.3757
medaka_pgc-compact-status,setup_slack_ns,0.001635
medaka_pgc-compact-status,synth_cells,25050
medaka_pgc-compact-status,timed_endpoints,38446
medaka_pgc-compact-status,wire_length_um,270625
medaka_pgc-fast,bench_envelope_latency_cycles,8
medaka_pgc-fast,bench_samples_per_cycle,2
medaka_pgc-fast,cell_area_um2,5533.33
medaka_pgc-fast,core_area_um2,24744.3
medaka_pgc-fast,die_area_um2,26151.4
medaka_pgc-fast,excepted_endpoints,2530
medaka_pgc-fast,exceptions,13
medaka_pgc-fast,hold_slack_ns,0.001636
medaka_pgc-fast,max_delays_ns,0.8
medaka_pgc-fast,multicycles,-1
medaka_pgc-fast,period_ns,0.8
medaka_pgc-fast,power_mw,68.3663
medaka_pgc-fast,setup_slack_ns,0.001833
medaka_pgc-fast,synth_cells,27446
medaka_pgc-fast,timed_endpoints,61243
medaka_pgc-fast,wire_length_um,278277
medaka_pgc-fast-status,bench_envelope_latency_cycles,8
medaka_pgc-fast-status,bench_samples_per_cycle,2
medaka_pgc-fast-status,cell_area_um2,5533.33
medaka_pgc-fast-status,core_area_um2,24744.3
medaka_pgc-fast-status,die_area_um2,26151.4
medaka_pgc-fast-status,excepted_endpoints,2530
medaka_pgc-fast-status,exceptions,13
medaka_pgc-fast-status,hold_slack_ns,0.001636
medaka_pgc-fast-status,max_delays_ns,0.8
medaka_pgc-fast-status,multicycles,-1
medaka_pgc-fast-status,period_ns,0.8
medaka_pgc-fast-status,power_mw,68.3663
medaka_pgc-fast-status,setup_slack_ns,0.001833
medaka_pgc-fast-status,synth_cells,27179
medaka_pgc-fast-status,timed_endpoints,61243
medaka_pgc-fast-status,wire_length_um,278265
medaka_pgc-gated,bench_envelope_latency_cycles,8
medaka_pgc-gated,bench_samples_per_cycle,2
medaka_pgc-gated,cell_area_um2,5613.78
medaka_pgc-gated,cell_power_mw,20.1833
medaka_pgc-gated,core_area_um2,24744.3
medaka_pgc-gated,die_area_um2,26151.4
medaka_pgc-gated,excepted_endpoints,2692
medaka_pgc-gated,exceptions,13
medaka_pgc-gated,hold_slack_ns,0.001565
medaka_pgc-gated,max_delays_ns,0.8
medaka_pgc-gated,multicycles,-1
medaka_pgc-gated,period_ns,0.8
medaka_pgc-gated,power_mw,27.0551
medaka_pgc-gated,setup_slack_ns,0.001811
medaka_pgc-gated,synth_cells,26870
medaka_pgc-gated,timed_endpoints,62067
medaka_pgc-gated,wire_length_um,280473
medaka_pgc-gated-status,bench_envelope_latency_cycles,8
medaka_pgc-gated-status,bench_samples_per_cycle,2
medaka_pgc-gated-status,cell_area_um2,5613.78
medaka_pgc-gated-status,cell_power_mw,20.1832
medaka_pgc-gated-status,core_area_um2,24744.3
medaka_pgc-gated-status,die_area_um2,26151.4
medaka_pgc-gated-status,excepted_endpoints,2692
medaka_pgc-gated-status,exceptions,13
medaka_pgc-gated-status,hold_slack_ns,0.001565
medaka_pgc-gated-status,max_delays_ns,0.8
medaka_pgc-gated-status,multicycles,-1
medaka_pgc-gated-status,period_ns,0.8
medaka_pgc-gated-status,power_mw,27.055
medaka_pgc-gated-status,setup_slack_ns,0.001811
medaka_pgc-gated-status,synth_cells,27071
medaka_pgc-gated-status,timed_endpoints,62067
medaka_pgc-gated-status,wire_length_um,280471
medaka_pgc-metal,bench_envelope_latency_cycles,8
medaka_pgc-metal,bench_samples_per_cycle,2
medaka_pgc-metal,cell_area_um2,5641.82
medaka_pgc-metal,core_area_um2,24744.3
medaka_pgc-metal,die_area_um2,26151.4
medaka_pgc-metal,excepted_endpoints,2582
medaka_pgc-metal,exceptions,13
medaka_pgc-metal,hold_slack_ns,0.00155
medaka_pgc-metal,max_delays_ns,0.8
medaka_pgc-metal,multicycles,-1
medaka_pgc-metal,period_ns,0.8
medaka_pgc-metal,power_mw,68.6881
medaka_pgc-metal,setup_slack_ns,0.001638
medaka_pgc-metal,synth_cells,26803
medaka_pgc-metal,timed_endpoints,61702
medaka_pgc-metal,wire_length_um,283782
medaka_pgc-metal-status,bench_envelope_latency_cycles,8
medaka_pgc-metal-status,bench_samples_per_cycle,2
medaka_pgc-metal-status,cell_area_um2,5641.82
medaka_pgc-metal-status,core_area_um2,24744.3
medaka_pgc-metal-status,die_area_um2,26151.4
medaka_pgc-metal-status,excepted_endpoints,2582
medaka_pgc-metal-status,exceptions,13
medaka_pgc-metal-status,hold_slack_ns,0.00155
medaka_pgc-metal-status,max_delays_ns,0.8
medaka_pgc-metal-status,multicycles,-1
medaka_pgc-metal-status,period_ns,0.8
medaka_pgc-metal-status,power_mw,68.688
medaka_pgc-metal-status,setup_slack_ns,0.001638
medaka_pgc-metal-status,synth_cells,27378
medaka_pgc-metal-status,timed_endpoints,61702
medaka_pgc-metal-status,wire_length_um,283779
medaka_pgc-mute,bench_envelope_latency_cycles,8
medaka_pgc-mute,bench_samples_per_cycle,2
medaka_pgc-mute,cell_area_um2,5265.48
medaka_pgc-mute,core_area_um2,28713.4
medaka_pgc-mute,die_area_um2,30227.7
medaka_pgc-mute,excepted_endpoints,1476
medaka_pgc-mute,exceptions,13
medaka_pgc-mute,hold_slack_ns,0.001684
medaka_pgc-mute,max_delays_ns,1
medaka_pgc-mute,multicycles,-1
medaka_pgc-mute,period_ns,1
medaka_pgc-mute,power_mw,55.3136
medaka_pgc-mute,setup_slack_ns,0.001545
medaka_pgc-mute,synth_cells,25192
medaka_pgc-mute,timed_endpoints,38446
medaka_pgc-mute,wire_length_um,257861
medaka_pgc-mute-status,bench_envelope_latency_cycles,8
medaka_pgc-mute-status,bench_samples_per_cycle,2
medaka_pgc-mute-status,cell_area_um2,5265.48
medaka_pgc-mute-status,core_area_um2,28713.4
medaka_pgc-mute-status,die_area_um2,30227.7
medaka_pgc-mute-status,excepted_endpoints,1476
medaka_pgc-mute-status,exceptions,13
medaka_pgc-mute-status,hold_slack_ns,0.001684
medaka_pgc-mute-status,max_delays_ns,1
medaka_pgc-mute-status,multicycles,-1
medaka_pgc-mute-status,period_ns,1
medaka_pgc-mute-status,power_mw,55.3136
medaka_pgc-mute-status,setup_slack_ns,0.001545
medaka_pgc-mute-status,synth_cells,25050
medaka_pgc-mute-status,timed_endpoints,38446
medaka_pgc-mute-status,wire_length_um,257857
medaka_pgc-spares,bench_envelope_latency_cycles,8
medaka_pgc-spares,bench_samples_per_cycle,2
medaka_pgc-spares,cell_area_um2,5641.82
medaka_pgc-spares,core_area_um2,24744.3
medaka_pgc-spares,die_area_um2,26151.4
medaka_pgc-spares,excepted_endpoints,2570
medaka_pgc-spares,exceptions,13
medaka_pgc-spares,hold_slack_ns,0.00155
medaka_pgc-spares,max_delays_ns,0.8
medaka_pgc-spares,multicycles,-1
medaka_pgc-spares,period_ns,0.8
medaka_pgc-spares,power_mw,68.688
medaka_pgc-spares,setup_slack_ns,0.001639
medaka_pgc-spares,synth_cells,27446
medaka_pgc-spares,timed_endpoints,61693
medaka_pgc-spares,wire_length_um,283666
medaka_pgc-spares-status,bench_envelope_latency_cycles,8
medaka_pgc-spares-status,bench_samples_per_cycle,2
medaka_pgc-spares-status,cell_area_um2,5641.82
medaka_pgc-spares-status,core_area_um2,24744.3
medaka_pgc-spares-status,die_area_um2,26151.4
medaka_pgc-spares-status,excepted_endpoints,2570
medaka_pgc-spares-status,exceptions,13
medaka_pgc-spares-status,hold_slack_ns,0.00155
medaka_pgc-spares-status,max_delays_ns,0.8
medaka_pgc-spares-status,multicycles,-1
medaka_pgc-spares-status,period_ns,0.8
medaka_pgc-spares-status,power_mw,68.688
medaka_pgc-spares-status,setup_slack_ns,0.001638
medaka_pgc-spares-status,synth_cells,27179
medaka_pgc-spares-status,timed_endpoints,61693
medaka_pgc-spares-status,wire_length_um,283663
medaka_pgc-status,bench_envelope_latency_cycles,8
medaka_pgc-status,bench_samples_per_cycle,2
medaka_pgc-status,cell_area_um2,5252.02
medaka_pgc-status,core_area_um2,28713.4
medaka_pgc-status,die_area_um2,30227.7
medaka_pgc-status,excepted_endpoints,1464
medaka_pgc-status,exceptions,13
medaka_pgc-status,hold_slack_ns,0.001684
medaka_pgc-status,max_delays_ns,1
medaka_pgc-status,multicycles,-1
medaka_pgc-status,period_ns,1
medaka_pgc-status,power_mw,55.3069
medaka_pgc-status,setup_slack_ns,0.001545
medaka_pgc-status,synth_cells,24934
medaka_pgc-status,timed_endpoints,38431
medaka_pgc-status,wire_length_um,256482
medaka_pgc-wide,bench_envelope_latency_cycles,8
medaka_pgc-wide,bench_samples_per_cycle,2
medaka_pgc-wide,cell_area_um2,5729.58
medaka_pgc-wide,cell_power_mw,20.3142
medaka_pgc-wide,core_area_um2,24744.3
medaka_pgc-wide,die_area_um2,26151.4
medaka_pgc-wide,excepted_endpoints,2650
medaka_pgc-wide,exceptions,13
medaka_pgc-wide,hold_slack_ns,0.001636
medaka_pgc-wide,max_delays_ns,0.8
medaka_pgc-wide,multicycles,-1
medaka_pgc-wide,period_ns,0.8
medaka_pgc-wide,power_mw,24.3352
medaka_pgc-wide,setup_slack_ns,0.001101
medaka_pgc-wide,synth_cells,27466
medaka_pgc-wide,timed_endpoints,63850
medaka_pgc-wide,wire_length_um,306183
