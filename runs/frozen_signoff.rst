Sign-off of the frozen RTL
==========================

The whole sign-off on the layout of the frozen RTL (commit c1542a6, outline held at a
core of 137.754 x 208.440 um), with the matched DAC lanes of ``dac_window``, the port
buffers and the renamed lane nets, followed by the project's own checks. The run took
about 15 minutes and its figures are in ``runs/signoff.csv``.

The verdict line::

    SIGNOFF FAIL medaka_pgc (not signed off): 27 passed; failed: slack; not applicable:
      frozen, antenna, rebuilt, levels, faults, record

Every check but ``slack`` passes, among them bench, gatesim (synthesized and final
netlists from three random starts and all ones), coverage, mutants, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, clocks,
electrical, sdc, constrained and exceptions. The four failing items are the DAC window::

    fail output_setup/func/SS -0.020014 ns, u_ddr_q.fall_q[14]/QN to dac_q_mark; 30 of 73 endpoints miss
    fail output_hold/func/SS  -0.016926 ns, u_ddr_i.fall_q[6]/QN to dac_i_data[6]; 30 of 73 endpoints miss
    fail output_setup/func/TT -0.006145 ns, u_ddr_q.fall_q[12]/QN to dac_q_data[12]
    fail output_hold/func/TT  -0.002863 ns, u_ddr_i.fall_q[6]/QN to dac_i_data[6]
    pass output_setup/func/FF  0.000506 ns
    pass output_hold/func/FF   0.003736 ns

The cause is the one that the run record DAC window gives: a lane and its forwarded clock can leave
through opposite QN edges of their flops and opposite XNOR arcs, and that spread with the
derates on the unshared cells exceeds the 20 ps each side that the window leaves after
the 10 ps uncertainty. The raw offsets in the project's table stay within 20.8 ps of the
30 ps window at SS and FF, so the pins meet the specification's window, but the timed
check with its uncertainty and derates does not. The items stand in ``signoff/pending``.

================================= ============== ==================
figure                            first_route    this run
================================= ============== ==================
core_clk setup, SS                +15.2 ps       +16.9 ps
hold, SS / FF (without DAC)       +29.3 / +7.7   +31.7 / +5.1 ps
DAC window, SS worst              -60.6 ps       -20.0 ps
DAC window, FF worst              -15.4 ps       +0.5 ps
clock skew / mean insertion, SS   30 / 231 ps    26 / 218 ps
IR drop (every bank at 2.5 mW)    0.82%          0.82%
power (workload, TT)              54.9 mW        55.1 mW
placed cells                      30,041         30,516
checks passed                     22             27
================================= ============== ==================

The project's own checks (``make own-checks``) after this run::

    CHECK reset_xcheck PASS rtl and netlist: no unknown control output or DAC pin after reset
    CHECK scan_shift PASS 8/8 chains intact, lengths 246 967 968 968 968 968 968 968
    CHECK lane_offsets PASS worst 20.8 ps of 30, 0 of 120 outside
    CHECK clock_duty PASS dac_i_clk SS 48.6-50.8%, dac_q_clk SS 48.7-50.9%, FF 49.7-50.7%
    CHECK clock_tree PASS insertion 240.1 ps of 350, skew 63.3 ps of 80, 6797 sinks with 18 SRAMs
    CHECK floorplan PASS outline 142.07 x 212.76 um (1.498:1), 56.1% at the start, SLVT 7.6%
    CHECK ir_drop PASS VDD 12.4 mV (1.77%), VSS 13.1 mV (1.88%) of 3%
    CHECK clock_slew PASS not applicable: the constraints set no clock-path slew limit

The static drop check first stopped on the power report's column names and ran again
after that was mended (commit 85bff9b). Its figure uses the workload's cell power at TT and
the stated macro powers, with bump sites read from the specification.
