====
Runs
====

One row per run that decided something. Slack is at SS in mode ``func`` unless a
column says otherwise. Area is the core area and, in parentheses, the standard cell
area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``trial_place`` (QUEUE_DEPTH 8)
     - 2a45b9c
     - detailed placement
     - +36.9
     - 0
     - not timed
     - not routed
     - not routed
     - 27,445 (3,420 synthesized)
   * - ``sizing`` (QUEUE_DEPTH 16, no record; its counts are in the record
       of ``trial_place``, frozen RTL column)
     - 2d9311f
     - detailed placement
     - +38.5
     - 0
     - not timed
     - not routed
     - not routed
     - 28,702 (4,129 synthesized)
   * - ``bench_first``
     - 7ad1a19
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``first_route``
     - 5ab6f54
     - GDS and whole sign-off
     - +15 core_clk, -61 DAC lanes
     - -0.95 (DAC lanes)
     - -50 DAC lanes at SS, -11 at FF; core_clk +38 SS, +11 FF
     - 0
     - 0
     - 28,702 (5,116)
   * - ``dac_window``
     - 902f1de
     - GDS, timing sign-off
     - +16.9 core_clk, -20.1 DAC lanes
     - see record
     - -17.0 DAC lanes at SS, +3.7 at FF; core_clk +31.7 SS, +5.1 FF
     - 0
     - 0
     - 28,702
   * - ``frozen_signoff``
     - 618d822
     - GDS and whole sign-off
     - +16.9 core_clk, -20.0 DAC lanes
     - -0.53 (DAC lanes)
     - -16.9 DAC lanes at SS, +3.7 at FF; core_clk +31.7 SS, +5.1 FF
     - 0
     - 0
     - 28,713 (5,152)
   * - ``slvt_lanes``
     - 4b97bf4
     - GDS and whole sign-off
     - +15.5 core_clk, -9.3 DAC lanes
     - -0.22 (DAC lanes)
     - -7.6 DAC lanes at SS, +5.1 at FF; core_clk +21.9 SS, +7.1 FF
     - 0
     - 0
     - 28,713 (5,119)
   * - ``xor_lanes``
     - 38d56ed
     - GDS and whole sign-off
     - +19.1 core_clk, -6.5 DAC lanes
     - -0.14 (DAC lanes)
     - -3.8 DAC lanes at SS, +5.2 TT, +7.6 FF; core_clk +22.3 SS, +7.3 FF
     - 0
     - 0
     - 28,713 (5,134)
   * - ``nor_lanes``
     - 1f1a048
     - GDS and whole sign-off, SIGNOFF PASS
     - +30.6 core_clk, +1.5 DAC lanes
     - 0
     - +1.7 DAC lanes at SS, +6.0 TT, +8.3 FF; core_clk +42.0 SS, +11.8 FF
     - 1 track on 1 gcell edge after global routing, 0 router violations
     - 0
     - 28,713 (5,252)
   * - ``release_1_0``
     - bdd0804
     - clean checkout, make signoff and signoff run --release, both SIGNOFF PASS
     - +30.6 core_clk, +1.5 DAC lanes
     - 0
     - +1.7 DAC lanes at SS, +6.0 TT, +8.3 FF; core_clk +42.0 SS, +11.8 FF
     - the layout of ``nor_lanes``, reproduced
     - 0
     - 28,713 (5,252)
   * - ``mute_eco`` (release 1.1 ECO on ``release_1_0``)
     - 1500f3b
     - ECO to GDS and whole sign-off of ``medaka_pgc-mute``, SIGNOFF PASS
       (an earlier run of the ECO failed five port buffers)
     - +30.5 core_clk, +1.5 DAC lanes
     - 0
     - +1.7 DAC lanes at SS, +6.0 TT, +8.3 FF; core_clk +40.6 SS, +11.7 FF
     - 608 nets rerouted by the script (739 changed), 0 router violations
     - 0
     - 28,713 (5,265)
   * - ``release_1_1``
     - 1500f3b
     - clean checkout, make signoff of both releases and signoff run
       --release of the ECO
     - as ``mute_eco``
     - 0
     - as ``mute_eco``
     - the layouts of ``release_1_0`` and ``mute_eco``, reproduced
     - 0
     - 28,713 (5,265)
   * - ``compact_1`` (release 2.0, first layout)
     - 76960d4
     - GDS; sign-off routing check only, which failed two M4 spacing faults
       at the bottom banks' corner pins beside the tables
     - +12.6 core_clk (flow's timer), +1.48 DAC lanes (own step)
     - 0
     - +1.09 DAC lanes at SS, +8.25 FF (own step)
     - 0 (5,549 tracks in the first pass)
     - 2
     - 24,744 (cell area not measured)
   * - ``compact_2`` (release 2.0, tables off the pin edges, fence taps)
     - 815aa8d
     - GDS and whole sign-off of ``medaka_pgc-compact``, all checks passed
       but ``record``, which had no row yet
     - +30.2 core_clk, +1.64 DAC lanes
     - 0
     - +1.41 DAC lanes at SS, +5.74 TT, +7.99 FF; core_clk +39.2 SS, +10.6 FF
     - 0 (5,549 tracks in the first pass)
     - 0
     - 24,744 (5,239)
   * - ``release_2_0``
     - 9cb9753
     - clean checkout, make signoff of all three releases, signoff run
       --release of the derivative and make handoff
     - as ``compact_2``
     - 0
     - as ``compact_2``
     - the layouts of ``release_1_0``, ``release_1_1`` and ``compact_2``,
       each final DEF byte for byte equal
     - 0
     - 24,744 (5,239)
   * - ``fast_trial`` (release 2.1, synthesis for 800 ps, 1.0 tree script)
     - working tree before ddf1788
     - routing; per-class paths at the tree stage and routed
     - -34.8 at the tree stage, -7.7 routed, both scan_en to the fences'
       falling-edge lane flops; register paths +10.7 at the tree stage
     - not read
     - not read
     - 0 (7,282 tracks in the first pass)
     - not judged
     - 24,744 (not measured)
   * - ``fast_1`` (release 2.1, scan-enable branch free for repair)
     - ddf1788
     - GDS and whole sign-off of ``medaka_pgc-fast``, which failed the mute
       runs at 12.5 pclk periods (bench, coverage, gate-level runs, mutants)
       and ``record``
     - +1.8 DAC lanes (sign-off); scan_en to the fences +11.6 routed
     - 0
     - +1.6 DAC lanes at SS
     - 0
     - 0
     - 24,744 (5,531.8)
   * - ``fast_2`` (release 2.1, own grid, held fence enables, setup ECO,
       bench patch)
     - layout inputs 1b3c7c7, sign-off at 32efe91
     - GDS, whole sign-off of ``medaka_pgc-fast`` (SIGNOFF PASS, 28 passed),
       then a second run with ``--record``; own checks, hand-off
     - +1.83 DAC lanes, +4.1 sync inputs at 800 ps; +73.0 register paths at
       1,000 ps (``func_base``)
     - 0
     - +1.64 DAC lanes at SS, +5.95 TT, +8.26 FF; core_clk +32.8 SS, +10.2 FF
     - 0 (7,439 tracks in the first pass)
     - 0
     - 24,744 (5,533.3)
   * - ``release_2_1``
     - 32efe91
     - clean checkout, make signoff of all four releases, signoff run
       --release of the grade and make handoff
     - as ``fast_2``
     - 0
     - as ``fast_2``
     - the layouts of ``release_2_0`` (1.0, 1.1, 2.0) and ``fast_2``, each
       final DEF byte for byte equal
     - 0
     - 24,744 (5,533.3)
   * - ``spares_trial`` (release 2.2, how the proofs take spare flops)
     - working tree before 5feb0ad
     - 2.1's final database with 43 unplaced islands and spliced spare
       flops; sign-off ``--only structure,equiv,rtl``, all passing with no
       new entry
     - not timed
     - not timed
     - not timed
     - not routed
     - not judged
     - 24,744 (not measured)
   * - ``spares_1`` (release 2.2, 45 spare islands, decap after the tree)
     - working tree at 55d5452 (sign-off), recorded at dcbdf4c
     - GDS, whole sign-off of ``medaka_pgc-spares`` (every check but
       ``record`` passed), then a second run with ``--record``; own checks,
       spare and decap checks, hand-off
     - +1.64 DAC lanes, +3.2 sync inputs at 800 ps; +56.3 at 1,000 ps
       (``func_base``)
     - 0
     - +1.55 DAC lanes at SS, +5.98 TT, +8.27 FF; core_clk +27.5 SS, +10.5 FF
     - 0 (7,248 tracks in the first pass)
     - 0
     - 24,744 (5,641.8 with spares; decap 2,999.0)
   * - ``release_2_2``
     - 3fae4a8
     - clean checkout, make signoff of all five releases, signoff run
       --release of 2.2 and make handoff
     - as ``spares_1``
     - 0
     - as ``spares_1``
     - the layouts of ``release_2_1`` (1.0 to 2.1) and ``spares_1``, each
       final DEF byte for byte equal
     - 0
     - 24,744 (5,641.8)
   * - ``metal_1`` (release 2.3, first mapping)
     - working tree before 941ba62
     - the ECO stage on 2.2's final database with an ``OR2`` on the
       nearest reset nets; ``--only structure,equiv,rtl`` on the edited
       netlist (all passing), routed (28 nets changed, 2 neighbours), mask
       comparison (M2 to M7 and V1 to V6 changed)
     - not signed off
     - not signed off
     - not signed off
     - 0
     - 0 router violations, not judged
     - 24,744 (5,641.8)
   * - ``metal_2`` (release 2.3, late mute from 13 spares)
     - working tree at f6c69d8 (sign-off), ECO stage at 941ba62
     - the ECO stage, ``--only structure,equiv,rtl`` on the edited netlist,
       then the whole sign-off of ``medaka_pgc-metal`` (every check but
       ``record`` passed) and a second run with ``--record``; own checks,
       spare check with the used-spare list, masks (M2 to M5 and V1 to V4
       changed), rerouted nets (27, 1 neighbour), hand-off
     - +1.64 DAC lanes, +3.2 sync inputs at 800 ps; +56.3 at 1,000 ps
     - 0
     - as ``spares_1``
     - 0
     - 0
     - 24,744 (5,641.8, no cell added, removed, moved or resized)
   * - ``release_2_3``
     - 3b1813d
     - clean checkout, make signoff of all six releases, signoff run
       --release of 2.3 and make handoff
     - as ``metal_2``
     - 0
     - as ``metal_2``
     - the layouts of ``release_2_2`` (1.0 to 2.2) and ``metal_2``, each
       final DEF byte for byte equal
     - 0
     - 24,744 (5,641.8)
   * - ``gated_3`` (release 2.4, gated macro clocks)
     - 742e603
     - the layout, the whole sign-off of ``medaka_pgc-gated`` with
       ``--record`` over the pulse train, own checks, gate structure, hand-off
     - +14.5 sync inputs at 800 ps; +55.1 at 1,000 ps
     - 0
     - +36.6 SS, +8.5 FF
     - 0
     - 0
     - 24,744
   * - ``release_2_4``
     - dc219c2
     - clean checkout, make signoff stopped after five releases, 2.2 and 2.3
       beside it, signoff run --release of 2.4 (mutants 25 of 30), make
       handoff
     - as ``gated_3``
     - 0
     - as ``gated_3``
     - the seven final DEFs byte for byte equal to ``release_2_3``'s and
       ``gated_3``'s
     - 0
     - 24,744
   * - ``release_2_4b``
     - 58e1d43
     - clean checkout, one make signoff of all seven releases (155 minutes,
       two side by side), signoff run --release of 2.4 and make handoff
     - as ``gated_3``
     - 0
     - as ``gated_3``
     - the seven final DEFs byte for byte equal to ``release_2_3``'s and
       ``gated_3``'s
     - 0
     - 24,744
   * - ``playing_1``
     - 736b418
     - power and stated IR case of every release over its pulse train
       (``make playing``), no layout
     - not timed
     - not timed
     - not timed
     - not routed here
     - not judged
     - as each release
   * - ``wide_mutants``
     - 0dfd480
     - bench, coverage and mutants of release 3.0 with its own case, no
       layout (25 of 30, 18 of 20)
     - not timed
     - not timed
     - not timed
     - not routed here
     - not judged
     - not placed
   * - ``wide_try``
     - 0dfd480 (RTL), 30a1864 (layout files)
     - release 3.0's first layout and whole sign-off (failed ``mutants``
       and ``record``)
     - +7.8 at 800 ps (``scan_en`` into a fence)
     - 0
     - +38.1 SS, +7.1 FF
     - 0
     - 0
     - 24,744
   * - ``wide_strip_1`` to ``wide_strip_3``
     - working tree after 695353a
     - three layouts of 3.0 with an inclusive placement region in the
       control strip, not kept (``wide.rst``)
     - -39.9, -4.7 and -24.5 at 800 ps (flow report)
     - not judged
     - not judged
     - 0
     - not judged
     - 24,744
   * - ``wide_1`` (release 3.0, eight envelope banks)
     - 695353a
     - ``wide_try``'s layout rebuilt byte for byte, the whole sign-off of
       ``medaka_pgc-wide`` with ``--record`` (SIGNOFF OPEN, mutants open at
       25 of 30), own checks (spare check failed)
     - as ``wide_try``
     - 0
     - as ``wide_try``
     - 0
     - 0
     - 24,744
   * - ``playing_2``
     - 695353a
     - release 3.0 over its pulse train and over the whole run, no layout
     - not timed
     - not timed
     - not timed
     - not routed here
     - not judged
     - as ``wide_1``
   * - ``wide_strip_4``
     - working tree after 695353a (committed in 259baf3)
     - 3.0 with the FIFO and commit registers in a band of the control
       strip and the setup ECO after routing, slack-only sign-off
     - +0.2 at 800 ps (a sync input)
     - 0
     - +38.6 SS, +9.6 FF
     - 0
     - 0
     - 24,744
   * - ``wide_2`` (release 3.0, eight envelope banks)
     - 259baf3
     - ``wide_strip_4``'s layout rebuilt byte for byte, the whole sign-off
       of ``medaka_pgc-wide`` with ``--record`` (failed ``goals`` on cell
       power, 20.535 of 20.4 mW, mutants open), own checks all passing,
       ``make wide-handoff``
     - +0.2 at 800 ps (a sync input)
     - 0
     - +38.6 SS, +9.6 FF
     - 0
     - 0
     - 24,744
   * - ``playing_3``
     - 259baf3
     - release 3.0 (``wide_2``) over its pulse train and over the whole
       run, no layout
     - not timed
     - not timed
     - not timed
     - not routed here
     - not judged
     - as ``wide_2``
   * - ``wide_vt``
     - bfb38f1 in the working tree
     - ``wide_2``'s layout with the threshold-voltage recovery, in a build
       folder of its own, ``--only slack,electrical,power``
     - +0.2 at 800 ps (a sync input)
     - 0
     - +38.6 SS, +9.6 FF
     - not routed here
     - not judged
     - 24,744
   * - ``wide_3`` (release 3.0, eight envelope banks)
     - 3c666b5
     - ``wide_vt``'s layout rebuilt byte for byte in the release's build
       folder, the whole sign-off of ``medaka_pgc-wide`` with ``--record``
       (failed ``goals`` only on the stale cell-power row, removed after it;
       cells 20.314 of 20.4 mW; mutants open), own checks all passing,
       ``make wide-handoff``
     - +0.2 at 800 ps (a sync input)
     - 0
     - +38.6 SS, +9.6 FF
     - 0
     - 0
     - 24,744
   * - ``release_3_0``
     - 3c666b5
     - clean checkout, one make signoff of all eight releases (136 minutes,
       two side by side), signoff run --release of 3.0 (failed on mutants
       alone, 25 of 30) and make handoff
     - as ``wide_3``
     - 0
     - as ``wide_3``
     - the eight final DEFs byte for byte equal to ``release_2_4b``'s and
       ``wide_3``'s
     - 0
     - 24,744
   * - ``playing_4``
     - bfb38f1
     - release 3.0 (``wide_3``) over its pulse train and over the whole
       run, no layout
     - not timed
     - not timed
     - not timed
     - not routed here
     - not judged
     - as ``wide_3``
   * - ``status_eco`` (releases 1.0.1 to 2.4.1)
     - b3f681f
     - metal-only ECO on the final database of each of 1.0 to 2.4, seven
       nets rerouted in each, run twice with the same DEFs
     - as each base in the flow's view (1.0.1 +23.1)
     - 0
     - as each base
     - 0
     - 0 router violations
     - as each base
   * - ``wide_4`` (release 3.0 with the STATUS fix)
     - c9fdae5, b3f681f
     - whole layout again from synthesis; first sign-off timing failed
       func_base at SS by 16.9 ps (scan_en into SE pins), then the recovery
       left the scan enable tree alone
     - +1.1 at 800 ps (sign-off)
     - 0
     - +36.2 SS, +10.2 FF
     - 0
     - 0
     - 24,744
   * - ``status_record``
     - b95011c
     - partial sign-off runs with --record that wrote the rows of the new
       configurations, no layout
     - not judged
     - not judged
     - not judged
     - not routed here
     - not judged
     - as each release
   * - ``status_signoff``
     - b95011c
     - make signoff SIGNOFF_ARGS=--release of 1.0.1 to 2.4.1 and 3.0 in the
       working tree, 2.4.1 and 2.3.1 run again alone (``status.rst``)
     - as ``status_eco`` and ``wide_4``
     - 0
     - as above
     - 0
     - 0
     - as each release
   * - ``status_clean``
     - 9739fb6
     - clean checkout, one make signoff SIGNOFF_ARGS=--release of 1.0.1 to
       2.4.1 and 3.0, two side by side, and make handoff (``status.rst``)
     - as ``status_signoff``
     - 0
     - as above
     - the fifteen final DEFs byte for byte equal to ``status_eco``'s,
       ``wide_4``'s and their bases'
     - 0
     - as each release

Sizing
======

The requirements make each queue 8 entries deep and accept 4 to 16 once trial synthesis
gives the area, and estimate about 50,000 placed instances. The first synthesis, at a
depth of 8, gave 21,949 cells and 28,984 placed instances (5,811 of them taps and end
caps). At 16, synthesis gave 25,102 cells and placement 32,833 instances (6,203 taps and
end caps, record ``trial_place``, frozen RTL column). Both are well below the estimate, so
16, the top of the accepted range, was taken, at 1,856 more flops a channel than 8. The
design is about 35% smaller than the estimate, and that is reported as it is. After the clock tree, repair and the hold ECO the final layout
of ``first_route`` holds 30,041 placed cells (sign-off figure, without fill and taps), and
that of ``nor_lanes``, with the twin lane flops, 31,529. The locked limits now give the
planned size as 60,000 cells, twice the measured size, and the sign-off size check reads
25,166 synthesized cells against it.

Records
=======

- ``bench_first.rst``: the first bench run against the full RTL
- ``trial_place.rst``: the trial netlist through placement and its worst paths
- ``first_route.rst``: the first pass through routing and the whole sign-off
- ``dac_window.rst``: matching the DAC lanes to their forwarded clocks, with the SLVT lane flops of ``slvt_lanes``, the XOR lane gate of ``xor_lanes`` and the complementary twins and NOR2 stages of ``nor_lanes``, which close the window
- ``frozen_signoff.rst``: the whole sign-off of the frozen RTL
- ``nor_lanes_signoff.txt``: the verdict and own-check lines of run ``nor_lanes``
- ``release_1_0_signoff.txt``: the verdict lines of release 1.0 (``make signoff``, ``signoff run --release``, ``make handoff``)
- ``mute_eco.rst``: the release 1.1 mute ECO on the 1.0 database
- ``release_1_1_signoff.txt``: the verdict lines of release 1.1
- ``compact.rst``: the release 2.0 derivative, its outline, regions, congestion and the two layouts ``compact_1`` and ``compact_2``
- ``release_2_0_signoff.txt``: the verdict lines of release 2.0 (``make signoff`` of all three releases, ``signoff run --release``, ``make handoff``)
- ``release_2_1_signoff.txt``: the verdict lines of release 2.1 (``make signoff`` of all four releases, ``signoff run --release``, ``make handoff``)
- ``fast.rst``: the release 2.1 speed grade, its trial paths, regions, scan enable, sync-input ECO, bench at 12.5 pclk periods, IR derivation, congestion and the before-and-after table against 2.0
- ``spares.rst``: release 2.2, its island plan against the placed islands, the decap measurement and per-region figures, the layout and the before-and-after table against 2.1
- ``release_2_2_signoff.txt``: the verdict lines of release 2.2 (``make signoff`` of all five releases, ``signoff run --release``, ``make handoff``)
- ``metal_eco.rst``: release 2.3, the late mute as a metal-only ECO: the mapping onto the spares, the proofs before routing, the two mappings, the rerouted nets, the masks and the before-and-after table against 2.2
- ``release_2_3_signoff.txt``: the verdict lines of release 2.3 (``make signoff`` of all six releases, ``signoff run --release``, ``make handoff``)
- ``gated.rst``: release 2.4, gated macro clocks: 2.2 on both power bases, the grid attempts with the drop by layer, the recovery candidates and their gains, the sync-input trim, the enable paths, the tree, the mutants and the extra sync case, power and IR by group, the comparison with 2.2 and the per-lane table
- ``release_2_4_signoff.txt``: the lines of the first clean run of release 2.4, ``release_2_4`` (``make signoff`` stopped before it finished, ``signoff run --release`` failing on ``mutants``, ``make handoff``)
- ``release_2_4b_signoff.txt``: the verdict lines of release 2.4 (run ``release_2_4b``: one ``make signoff`` of all seven releases, ``signoff run --release``, ``make handoff``)
- ``release_3_0_signoff.txt``: the verdict lines of the clean run ``release_3_0`` (one ``make signoff`` of all eight releases, ``signoff run --release`` of 3.0, ``make handoff``), written by ``clean_run_excerpt.py`` from the run's logs with the eight reference DEFs of runs ``release_2_4b`` and ``wide_3``. The script exits 1 on a missing log, report or DEF and on a DEF that differs; it did so on a copy of the call with a missing ``make signoff`` log, 1.0's DEF against 2.4's and a missing reference. The earlier ``release_*_signoff.txt`` files were written by hand-run scripts that are not kept.
- ``status.rst``: releases 1.0.1 to 2.4.1, the STATUS fix as a metal-only ECO on each laid-out release, and 3.0 laid out again with it (runs ``status_eco``, ``wide_4``, ``status_record``, ``status_signoff``, ``status_clean``)
- ``playing.rst``: every release on the playing basis (run ``playing_1``): the derived windows, power by group, and the stated IR case on both bases, with release 3.0 in run ``playing_4``
- ``wide.rst``: release 3.0, eight envelope banks: the runs, the sign-offs of ``wide_1``, ``wide_2`` and ``wide_3`` against 2.4, the mutants and the word registers, the spare reach with the four strip-region layouts, the setup ECO and the threshold-voltage recovery
