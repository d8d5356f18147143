Release 3.0, eight envelope banks
=================================

Release 2.4 with the envelope memory in eight ``fakeram_256x128`` banks and
every pair commit a read-modify-write (specification, section Release 3.0,
eight envelope banks). The runs:

* ``wide_bench``, commit 4a4621c: the locked bench with 1.1's, 2.3's and
  2.4's bench patches on 3.0's first RTL (``make wide-bench``). All twelve
  runs passed ("PASS bench 16 of 16 items passed").
* ``wide_ci_bench``, commit 0fe36b0 with 3.0's bench patch in the working
  tree: bench, coverage and mutants. The mutants caught 22 of 30, and the
  check tried no survivor, because its prover could not model the design
  (a ``$mem_v2`` cell).
* ``wide_mutants``, commit 0dfd480 with 3.0's case in the working tree:
  the same checks after the word registers moved into each channel's block.
  25 of 30 and 18 of 20.
* ``wide_try``: the first full layout and sign-off of the RTL of commit
  0dfd480 with the layout files later committed in 30a1864. It failed
  ``mutants`` (25 of 30) and ``record`` (no row) and passed the other 27
  checks.
* ``wide_1``, commit 695353a: ``wide_try``'s layout rebuilt byte for byte
  (final DEF sha256 ae57ffc6...), signed off with ``--record``, then
  ``make wide-own-checks``, whose spare check failed.
* ``wide_strip_1`` to ``wide_strip_4``: four layouts with an inclusive
  placement region in the control strip (below). The fourth, with the
  setup ECO after routing, is kept.
* ``wide_2``, commit 259baf3: ``wide_strip_4``'s layout rebuilt byte for
  byte in the release's build folder (final DEF sha256 2d505528...), signed
  off with ``--record``, then ``make wide-own-checks``. This layout is
  its cells missed their power goal (below).
* ``wide_vt``: a trial build of the threshold-voltage recovery after the
  setup ECO (``wide/vt_recovery.tcl``, margin 25 ps) in a build folder of
  its own, with ``signoff run --only slack,electrical,power``: both timing
  checks passed with the slack as on ``wide_2``, and 24.535 mW over the
  pulse train. A try of the router's own power recovery
  (``repair_timing -recover_power``) in the setup ECO stage before it
  changed no cell and was not kept.
* ``wide_3``, commit 3c666b5 (layout inputs at bfb38f1): the layout with the
  recovery built in the release's build folder (final DEF sha256
  25a072d3..., equal to ``wide_vt``'s), signed off with ``--record``, then
  ``make wide-own-checks``, ``make wide-lane-table`` (only its commit line
  changed) and ``make wide-handoff``. This layout is release 3.0.
* ``playing_2``, ``playing_3`` and ``playing_4``: 3.0 on the playing basis
  and over the whole run, on the layouts of ``wide_1``, ``wide_2`` and
  ``wide_3`` (``runs/playing.rst``).
* ``release_3_0``, the clean run of commit 3c666b5 (a clean checkout, an
  empty build folder, the lock beside it): ``make signoff`` of all eight
  releases in 136 minutes, then ``signoff run signoff/medaka_pgc_wide.toml
  --release`` (27 minutes) and ``make handoff``. 3.0: "SIGNOFF OPEN
  medaka_pgc-wide (not signed off): 28 passed; open: mutants" and, at
  ``--release``, "SIGNOFF FAIL ... failed: mutants" with the record check
  passing. 1.0 to 2.4 passed, every own check passed, and all eight final
  DEFs equal those of ``release_2_4b`` and ``wide_3`` byte for byte
  (``runs/release_3_0_signoff.txt``).
* ``make wide-handoff`` on ``wide_3`` (as on ``wide_2``): "handoff PASS 0
  failed", "CHECK lef_signal_pins PASS 213 signal pins equal to
  build/medaka_pgc_gated/handoff/medaka_pgc.lef", both supply pins "the
  same", and "CHECK handoff_sdc PASS 27 checks on func func_base shift".

The layout takes about three and a half minutes from synthesis to GDS on 8
threads, and the sign-off 28 to 34 minutes.

Sign-off of runs ``wide_1``, ``wide_2`` and ``wide_3``
-----------------------------------------------------

``wide_1``: "SIGNOFF OPEN medaka_pgc-wide (not signed off): 27 passed; open:
mutants". Its own checks passed except the spare check, "CHECK spares FAIL
1 failure: 161 cells beyond 20.000 um of a flop_pclk spare, worst 42.714 um
at u_write_fifo.write_count[2] (46.521, 122.715)".

``wide_2``: "SIGNOFF FAIL medaka_pgc-wide (not signed off): 26 passed;
failed: goals; open: mutants", the goal being "cell_power_mw: 20.535 (at
most 20.4)". With that goal listed in ``signoff/pending`` as well, the
verdict is OPEN. The record check wrote its 17 figures to
``runs/signoff.csv``. Every own check passes (spare reach at most 18.4 um for every kind, 15.8 um for pclk flops; lane offsets at most 4.1 ps of 30; duty 50.4 to 52.5%; tree 63.7 / 274.6 ps; stated case 17.2 / 17.7 mV).

``wide_3``: "SIGNOFF FAIL medaka_pgc-wide (not signed off): 26 passed;
failed: goals; open: mutants", the failed item being "pending/cell_power_mw:
nothing fails under the pending row medaka_pgc-wide:goals:cell_power_mw:
remove the row". The goal itself passed at 20.314 mW, and the row was
removed, which leaves mutants as the only open item. The record check wrote
its 17 figures to ``runs/signoff.csv``. Every own check passes with the same
figures as on ``wide_2`` but for SLVT (12.0% of the cells, was 21.5%) and
the stated case (17.1 / 17.6 mV). The recovery moved 2,204 cells to RVT and
1,181 to LVT and kept 2,614 candidates in SLVT; 821 combinational SLVT cells
had under 25 ps of slack and were not tried.

.. list-table::
   :header-rows: 1

   * - figure (mode ``func``)
     - 3.0 ``wide_3``
     - 3.0 ``wide_2``
     - 3.0 ``wide_1``
     - 2.4 ``gated_3``
   * - ``core_clk`` setup, SS
     - +0.2 ps
     - +0.2 ps
     - +7.8 ps
     - +14.5 ps
   * - hold, SS / FF
     - +38.6 / +9.6 ps
     - +38.6 / +9.6 ps
     - +38.1 / +7.1 ps
     - +36.6 / +8.5 ps
   * - DAC window at SS, setup / hold
     - +1.65 / +1.32 ps
     - +1.65 / +1.32 ps
     - +1.71 / +1.49 ps
     - +1.81 / +1.57 ps
   * - DAC window at TT, FF (setup)
     - +6.62, +8.28 ps
     - +6.62, +8.28 ps
     - +6.66, +8.25 ps
     - +6.7, +8.2 ps
   * - clock skew / insertion (own)
     - 63.7 / 274.6 ps
     - 63.7 / 274.6 ps
     - 57.1 / 257.6 ps
     - 44.7 / 261.5 ps
   * - ``power_mw``, pulse train
     - 24.54
     - 24.76
     - 24.45
     - 27.06
   * - ``macro_power_mw``
     - 4.22 (goal 4.36)
     - 4.22 (goal 4.36)
     - 4.22
     - 6.87
   * - cells
     - 20.31 (goal 20.4)
     - 20.54, missed
     - 20.23
     - 20.18
   * - clock power
     - 2.86
     - 2.86
     - 2.68
     - 2.79
   * - sign-off IR
     - 0.85%
     - 0.85%
     - 0.90%
     - 0.89%
   * - stated case, VDD / VSS
     - 17.1 / 17.6 mV
     - 17.2 / 17.7 mV
     - 16.1 / 18.3 mV
     - 15.1 / 17.4 mV
   * - wire length
     - 311,958 um
     - 311,958 um
     - 296,754 um
     - not listed
   * - placed cells
     - 35,482
     - 35,482
     - 35,662
     - 34,752
   * - spare reach, pclk
     - 15.8 um
     - 15.8 um
     - 42.7 um, failed
     - within 20 um
   * - scan chains
     - 260, 7 x 1,029
     - 260, 7 x 1,029
     - as ``wide_2``
     - 260, 992 or 993

``wide_2``'s tightest setup path at SS is a sync input (``sync_time[3]``,
whose hold buffers the trim takes down to 5 ps of FF hold), and the DAC
window at the lanes' pins is next. The region moved the write FIFO and
the commit registers into the strip, 60 um or more from the banks'
``wd_in`` pins, so the commit path's wires grew by 15.2 mm and the clock
tree's power by 0.17 mW, which put the cells 0.135 mW over their goal.
``wide_3`` keeps ``wide_2``'s placement and wires and moves combinational
cells with slack to spare from SLVT to RVT or LVT, which takes 0.22 mW off
the cells (internal power 14.37 mW, was 14.54) and leaves every slack of
mode ``func`` as it was. Mode ``func_base``'s setup at SS reads +0.52 ps
(was +1.65 ps) and shift's +165.4 ps (was +221.1 ps).

Mutants
-------

The first RTL held each channel's 128 word registers as one array written
on two gated clocks. The prover read it as a memory and could not model it,
so the check tried no survivor for equivalence or for its rule on unused
reads, and 22 of 30 were caught. With the registers declared inside each
channel's generate block (commit 0dfd480, no change of function or cell
count) the check proved three mutants equivalent and set two aside, and the
same bench caught 25 of 30 and 18 of 20. A configuration with ``patience =
5`` gave the same, because the per-proof CPU limit of 12 s does not scale
with it, and it was not kept.

The five survivors of the all draw (3, 10, 26, 28, 31) are each explained in
the verification document, section Bench runs. Survivors 26 and 31 only add
reads of an idle bank or change a bank register bit that no read takes,
which the check's rule for unused reads is meant for, but its analysis
stopped at its CPU limit on both. No output can see any of the five, so a
better test cannot catch them. 25 of 30 is under the bar of 85%, and the
item is listed in ``signoff/pending`` with a reason that starts with
"tool:".

Spare reach and the control strip
---------------------------------

In 2.4 the write FIFO and the write port's commit registers sat in the
control strip, next to the strip's pclk spare flops. In 3.0 the write port's
128-bit merge register sits in channel A beside the channel muxes (median x
41.5 um, y 101 um), the commit registers follow it (x 36.5 um), and the
FIFO's entries and write pointer follow them (entries at median x 34.9 um,
write pointer at x 45.5 um, y 124 um), beyond 20 um of every pclk spare.

Four layouts tried an inclusive placement region in the strip:

* ``wide_strip_1``: the APB slave and the whole FIFO. In the floorplan the
  region broke the island plan, which reads the floorplan's regions, so it
  was made in the gate stage instead. ``core_clk`` then missed by 39.9 ps
  (the envelope queue's read pointer through the write acceptance into the
  FIFO's read pointer).
* ``wide_strip_2``: only the registers on ``pclk``. ``core_clk`` -4.7 ps,
  and 465 cells beyond reach, because the FIFO's entries sit behind clock
  gates and were not members.
* ``wide_strip_3``: the FIFO's entries, write pointer and read-pointer
  synchronizer in a band of the strip from 60 to 140 um. ``core_clk`` -24.5
  ps (the gate queue's pop), and still 54 cells beyond reach, mostly hold
  buffers on the entries' nets toward the commit path.

* ``wide_strip_4``: the FIFO's entries, write pointer and read-pointer
  synchronizer and the write port's commit registers in the band from 60 to
  112 um, where 2.4's FIFO stood under the gate queue. Spare reach passes
  (worst pclk reach 15.8 um, every kind within 18.4 um), and ``core_clk``
  came out at -6.3 ps in the flow's report and -1.9 ps in the sign-off, on
  one path: the release's address from the envelope queue's read pointer
  into bank 5's enable flop, whose last gate drives 11.7 fF of wire.

2.2's spare check counts every region as a fence, so a region in the strip
puts its spares "in a fence" and skips the reach of the cells inside it.
3.0's copy (``wide/spare_check.tcl``) takes the two DDR regions as the only
fences and fails if it does not find both. The last path is mended by a
setup ECO stage on the routed database (``wide/setup_eco.tcl``): setup
repair at SS on extracted parasitics with a margin of 5 ps, the DAC lanes
left alone, and the changes routed. The flow's report went from -6.3 to
+5.5 ps on ``core_clk`` at SS, and the sign-off's slack check passed
("setup/func/SS 0.000204 ns", on a sync input). CI's flow at 2 threads
also passes the spare check before the tree with the region (worst reach
18.1 um), where run ``wide_1``'s inputs had failed it in CI (154 cells).

What was not run or not met
---------------------------

* ``signoff run --release`` was not run, since the mutant check is open.
* The clean ``make signoff`` of eight releases was not run for 3.0 yet.
