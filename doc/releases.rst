Releases
========

Medaka-PGC has seven current releases on their own final layouts, 1.0.1 to
2.4.1, and release 3.0 in work. Releases 1.0 to 2.4, whose final layouts
make rebuilds as the start of 1.0.1 to 2.4.1, are superseded. This document
records what each release is, how it was signed off and what was noted about
it, with the figures of every release, the pictures and the make targets.
The README gives the status and the targets in short.

Releases 1.0.1 to 2.4.1
-----------------------

Releases 1.0 to 2.4 hid the sticky core bits of STATUS from the first read
after an APB reset alone, because the synchronizer that carries them into
``pclk`` took ``apb_rst`` as its reset (specification, section Releases
1.0.1 to 2.4.1, STATUS after an APB reset; run record ``runs/status.rst``).
Each of 1.0.1, 1.1.1, 2.0.1, 2.1.1, 2.2.1, 2.3.1 and 2.4.1 is the release
with the same first two numbers, with that reset removed by a metal-only
ECO on its final database (``make status``): the six next-state gates of the
synchronizer keep their place and take their data on both inputs, and the
seven nets touched are rerouted, globally on M2 to M5, with no router violation. No
cell is added, removed, moved or resized, every other section of the final
DEF equals the base release's but in 2.4.1 (``make status-K-eco-check``),
and the masks
to re-cut are M2 to M4 in 2.0.1 and 2.1.1, M2 to M5 in 1.0.1, 1.1.1,
2.2.1 and 2.3.1 and M2 to M6 in 2.4.1, with the vias between them. The flow's timing of each database is
its base release's on ``core_clk``. The run ``reset_apb`` of each new
release's bench holds the core bits across ``presetn`` alone
(``status_fix/bench.patch``), and fails on the releases before the fix.

Each new release has its own configuration, generated from its base
release's with the same limits (``signoff/medaka_pgc*_status.toml``), and
its own checks are the base release's own checks on the new database, the
base release's lane table, exactly and lane by lane within 0.5 ps, the
release's own lane table (``doc/lane_offsets_1_0_1.rst`` to
``doc/lane_offsets_2_4_1.rst``), the lane cells and wires against the base,
the DEF comparison, the masks and the configuration against its generator.

In the clean run ``status_clean`` (a clean checkout of commit 9739fb6, ``make
signoff SIGNOFF_ARGS=--release``, ``runs/status.rst``) 1.0.1 to 2.4.1 gave
SIGNOFF PASS with the release bars, each with the figures of its base
release but the synthesized cell count and, in 2.4.1, setup at SS (+15.0
against +14.5 ps), and every final DEF equalled run ``status_eco``'s byte for
byte. Four own checks failed and are listed: 2.4.1's DEF comparison finds one
net besides the seven (the router moved one M2 pin access of ``_26523_`` by
36 nm; 2.4.1 re-cuts M2 to M6 for its own nets anyway), and the lane tables of
2.0.1, 2.2.1 and 2.3.1 differ from their bases' by 0.1 ps in 76, 37 and 6 of
120 entries, with every lane's timed window unchanged and each release's own
table holding exactly.

Release 3.0
-----------

Release 3.0 is release 2.4 with the envelope memory in eight
``fakeram_256x128`` banks in place of sixteen ``fakeram_256x64``
(specification, section Release 3.0, eight envelope banks; run record
``runs/wide.rst``). Pair ``p`` lies in word ``p >> 1``, in bank ``p[3:1]``,
so a read fetches two pairs and a long pulse reads a bank every other cycle.
Each channel's word registers hold the word between reads behind a clock
gate, and a pair commit is a read-modify-write in ``write_port``: a merge
read in a cycle without a pulse read into a gated 128-bit merge register,
then the write in a later cycle in which the pulse does not read the bank.
It is a drop-in for 2.4. Ports, pins, APB map, leads and the 8-cycle
envelope latency are 2.4's, and the locked bench with 1.1's, 2.3's and
2.4's patches passes on its RTL and netlists as it stands. The commit
latency from an APB write is 30 to 46 core cycles at 800 ps and 25 to 38
at 1,000 ps, inside the 12 to 60 at which the case generator proves every
case. 3.0's own case (``wide/cases/``, played after the ``apb`` run's cases
by ``wide/bench.patch``) lands commits on every read phase of a train that
plays the other half of their words.

Each bank takes the place of the two 2.4 banks whose pairs it holds, two to
a column in 2.4's four columns, the bottom row at 21.6 um and the top edge
at 189.84 um. The layout is run ``wide_3`` (commit 3c666b5, layout inputs
at bfb38f1), with an inclusive region that holds the write FIFO and the
commit registers in the control strip, a setup ECO after routing and a
threshold-voltage recovery after it, which moves 3,385 combinational SLVT
cells with 25 ps of setup slack to spare to their RVT or LVT twins on the
same wires. Its sign-off with ``--record`` gave "SIGNOFF FAIL
medaka_pgc-wide (not signed off): 26 passed; failed: goals; open:
mutants", the goal that failed being the stale pending row of the cell
power, which was then removed, and every own check passes. Over the pulse
train it draws 24.54 mW, 4.22 mW in the macros (goal 4.36 mW, from the
specification's count of 248 word and 98 table reads) and 20.31 mW in the
cells (goal 20.4 mW), and the stated IR case with 3.0's mapping of 256x128
banks reads 17.1 / 17.6 mV (2.45% and 2.52%).

3.0's source now takes the STATUS fix of releases 1.0.1 to 2.4.1, so its
layout was built again from synthesis (run ``wide_4``, commits c9fdae5 and
b3f681f; ``runs/status.rst``). On that layout the recovery first moved the
scan enable tree's buffers, which mode ``func`` does not time, and mode
``func_base`` missed by 16.9 ps at SS from ``scan_en`` into SE pins, so the
recovery now leaves the 674 cells of that tree alone. It moves 908 cells to
RVT and 797 to LVT, the cells draw 20.117 mW over the pulse train and the
macros 4.219 mW (24.335 mW in all), and slack passes in every mode and
corner. In runs ``status_signoff`` and ``status_clean`` its sign-off with
``--release`` gave "SIGNOFF FAIL medaka_pgc-wide (not signed off): 28 passed;
failed: mutants", on the listed item alone (25 of 30, the same five survivors, and the analysis of
the unused-read rule again at its 12 s CPU limit), with every own check
passing: setup at SS +1.1 ps, hold +40.3 ps at SS and +10.2 ps at FF on
``core_clk``, the DAC window +1.10 / +1.64 ps, skew 68.8 ps and insertion
273.6 ps, SLVT 12.6% of the cells, and the stated IR case at the pulse
train's cell power 15.9 / 18.1 mV (2.27% and 2.59%). The whole-run power
and the stated case while playing were not measured again on ``wide_4``.

The cell power took two steps. Without the region (run ``wide_1``, 20.23
mW) the write port's merge register sits beside the channel muxes in
channel A, the commit registers and the write FIFO's pclk side follow it,
and 161 cells stood beyond 20 um of a pclk spare, which fails the spare
check. With the region (run ``wide_2``) the cells drew 20.535 mW, most of
the rise in the clock tree and the repair buffers, and the recovery takes
0.22 mW off the same placement and wires.

One item is open. The design's own bench catches 25 of 30 mutants, under
the bar of 26. The five survivors are explained in the verification
document, none can reach an output, and two of them are for the check's
rule on unused reads, whose analysis stopped at its CPU limit, so the item
is listed in ``signoff/pending`` with a reason that starts with "tool:".
``make wide-handoff`` passes on ``wide_3`` with 2.4's 213 signal pins and
supply pins.

The clean run ``release_3_0`` (``runs/release_3_0_signoff.txt``) took a
clean checkout of commit 3c666b5 with an empty build folder and the lock
beside it. One ``make signoff`` (136 minutes) gave SIGNOFF PASS for 1.0 to
2.4 and "SIGNOFF OPEN medaka_pgc-wide (not signed off): 28 passed; open:
mutants" for 3.0, with every own check of all eight passing and every final
DEF byte for byte that of run ``release_2_4b`` (1.0 to 2.4) and ``wide_3``
(3.0). In the same checkout ``signoff run signoff/medaka_pgc_wide.toml
--release`` gave "SIGNOFF FAIL medaka_pgc-wide (not signed off): 28 passed;
failed: mutants" (25 of 30, record passed), and ``make handoff`` passed for
all eight, 3.0's abstract with 2.4's 213 signal pins.

Release 2.4
-----------

Release 2.4 is release 2.3's function with a clock gate on every macro, laid
out afresh on 2.2's frame (specification, section Release 2.4, gated macro
clocks; run record ``runs/gated.rst``). Each of the 18 macros has its own
``ICGx5`` gate with SE on ``scan_en``, whose enable is the same registered
net as the macro's ``ce_in``: the next cycle's ``ce``, computed beside the
release and the write port, so a macro is clocked in exactly the cycles in
which it reads or writes. The carrier's step-phasor delay is clocked stage
by stage behind a token that travels with the release.

From 2.4 on, power and IR drop are taken over the workload's pulse train,
the playing channel, where 1.0 to 2.3 took them over the whole run, which is
mostly the idle channel loading its memories. The window is derived from
the workload run by ``playing/power_window.py`` (3,494.0 to 3,910.0 ns at
800 ps). On that basis 2.4 draws 27.06 mW (6.87 mW in the macros, 20.18 mW
in the cells), and its grid (fed halo rails and a triple M8 mesh) holds the
stated IR case at 15.1 / 17.4 mV (2.16% and 2.48%). ``make playing``
measures every release on this basis (``runs/playing.rst``). The figures
are estimates on the kit's macro model, which charges a read, a write and an
idle edge alike (integration notes, section Release 2.4).

The layout is run ``gated_3`` (commit 742e603), whose whole sign-off with
``--record`` gave "SIGNOFF PASS medaka_pgc-gated: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record".

At a release the sign-off counts mutants by the design's own bench alone.
2.3's locked bench catches 25 of the 30 mutants drawn on 2.4's RTL, so 2.4
has a bench patch of its own (``gated/bench.patch``), under which the sync
run also plays 2.4's sync case from ``gated/cases/`` after the locked case.
That case lands syncs on due queue heads and catches a carrier-queue pop in
the cycle after a flush. With it the design's own bench catches 26 of 30
and 18 of 20 (verification, section on release 2.4, which lists the six
survivors).

Release 2.4 is commit 58e1d43. From a clean checkout of that commit with an
empty build folder and the lock beside it, ``make signoff`` (run
``release_2_4b``, 155 minutes, two sign-offs side by side) rebuilt all seven
layouts and gave SIGNOFF PASS for ``medaka_pgc-gated`` (29 checks),
``medaka_pgc`` (29), ``medaka_pgc-mute`` (30), ``medaka_pgc-compact`` (29),
``medaka_pgc-fast`` (29), ``medaka_pgc-spares`` (29) and ``medaka_pgc-metal``
(30), with every own check passing, 2.4's power window check among them.
The final DEFs of 1.0 to 2.3 are byte for byte those of run
``release_2_3``, and 2.4's is that of run ``gated_3``. In the same checkout
``signoff run --release`` on 2.4's configuration gave SIGNOFF PASS (mutants
26 of 30 and 18 of 20), and ``make handoff`` built the views of all seven
releases, whose read-backs pass. 2.4's abstract has 2.2's 213 signal pins
exactly, with its supply pins unchanged. The verdict lines are in
``runs/release_2_4b_signoff.txt``. Nothing is pending, and no pending list
is kept.

An earlier clean run, ``release_2_4`` on commit dc219c2, signed off every
release but not all from one ``make signoff``, and its ``--release`` run
failed on ``mutants`` at 25 of 30, before the bench patch
(``runs/release_2_4_signoff.txt``).

Two items of 2.4 are noted, although every check passes. The release gate
of the carrier (its amplitude and phase advance clocked only at a release)
gains 0.06 mW, 0.2% of the block, under the 1% that a change must gain, and
stays because the layout, the record and the per-lane table were built with
it. The enable registers take the reset's next value from the reset
synchronizer's first stage through up to three gates (review row U2), and
no test covers a settling first stage.

Release 2.3
-----------

Release 2.3 is release 2.2 with CONTROL bit 1, ``late_mute``, built from 2.2's spare cells on
2.2's final routed database as a metal-only ECO: no cell added, removed, moved or resized
(specification, section Release 2.3, late mute as a metal-only ECO; run record
``runs/metal_eco.rst``). While ``late_mute`` is 1, the late event that sets STATUS.late also
sets ``mute``, so the channel goes silent two edges later, the pulse in play and the queued
pulses included. Bit 1 used to read 0 with writes ignored, so software that writes ones into
the unused bits of CONTROL now turns late mute on (integration notes, section Release 2.3).
The logic is three spare flops (``late_mute`` and the two stages of its read-back
synchronizer) and ten spare gates in control-strip islands 5 and 6, found and wired by
``metal_eco/metal_eco.tcl``, which writes the list of used spares
(``metal_eco/used_spares.tsv``) and reroutes the 26 touched nets. The router moved one
neighbour and no clock or fence net, and the masks to re-cut are M2 to M5 and V1 to V4:
every base layer, M1, M6, M7 and the power layers V7 to M9 are 2.2's. The layout is run
``metal_2``, the second mapping, after the review had found that the first (``metal_1``)
rerouted two long reset nets with M6 and M7 wiring. Its whole sign-off passed every check
but ``record``, which had no row yet, and a second run with ``--record`` wrote the row. Every
own check passed on it, the spare check with the used-spare list ("13 used spares as
listed, 797 of 810 spares left"), the mask comparison and the rerouted-net check among them.
Pins, clocks, chains, power, IR and the DAC window are 2.2's, and the abstract's pins equal
2.2's.

Release 2.3 is commit 3b1813d. From a clean checkout with an empty build folder and the lock
beside it, ``make signoff`` on that commit (run ``release_2_3``, 147 minutes beside the release
run) rebuilds all six releases and gives SIGNOFF PASS for ``medaka_pgc`` (29 checks),
``medaka_pgc-mute`` (30), ``medaka_pgc-compact`` (29), ``medaka_pgc-fast`` (29),
``medaka_pgc-spares`` (29) and ``medaka_pgc-metal`` (30, its frozen check and goals among them:
0 cells added, removed, moved or resized, 27 nets rerouted of at most 52). The final DEFs of
1.0 to 2.2 are byte for byte those of run ``release_2_2``, and 2.3's is that of run ``metal_2``.
Every own check passes on all six databases, and each committed per-lane table equals the one
built for its release. ``signoff run --release`` on 2.3's configuration gives SIGNOFF PASS (30
checks), and ``make handoff`` builds the views of all six releases, whose read-backs pass; 2.3's
abstract has 2.2's 215 pins exactly. The verdict lines are in ``runs/release_2_3_signoff.txt``.
Nothing is pending, and no pending list is kept.

Release 2.3 leaves the spares near the control strip thinner: with islands 5 and 6 partly
used, 1,363 cells are more than 20 um from a free ``AO22`` and 361 of the 558 ``pclk`` cells more
than 20 um from a free ``pclk`` flop, so a later ECO there reaches further. The reach is
reported and not held for 2.3.

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells and decap designed in, laid out afresh on 2.1's
frame and signed off at 800 ps (``func``) and 1,000 ps (``func_base``), as the base for later
metal-only ECOs (specification, section Release 2.2, spare cells and decap; run record
``runs/spares.rst``). It has 45 spare islands of 18 RVT cells (810 cells: 10 ``pclk`` and 80
``core_clk`` scan flops, 720 gates and tie cells), placed and fixed before global placement,
with every standard cell outside the macros, halos and fences within 18.4 um of every kind.
13,098 decap cells (2,999 um2, 48.4 pF at TT, measured in the circuit simulator) fill half
of the free sites after the clock tree. The spare flops are clocked by ordinary leaves and
sit in the scan chains, which grow to 258 and 988 or 989 flops. Function, constraints, pins,
fences and grid are 2.1's, and the abstract's pins equal 2.1's. The layout is run
``spares_1``, the first and only layout. Its whole sign-off passed every check but ``record``,
which had no row yet, and a second run with ``--record`` gave "SIGNOFF PASS medaka_pgc-spares:
28 passed" and wrote the row. Every own check passed on it, the spare and decap checks
among them.

Release 2.2 is commit 3fae4a8. From a clean checkout with an empty build folder and the
lock beside it, ``make signoff`` on that commit (run ``release_2_2``, 103 minutes) rebuilds all
five releases and gives SIGNOFF PASS for ``medaka_pgc`` (29 checks), ``medaka_pgc-mute`` (30),
``medaka_pgc-compact`` (29), ``medaka_pgc-fast`` (29) and ``medaka_pgc-spares`` (29). The final
DEFs of 1.0 to 2.1 are byte for byte those of run ``release_2_1``, and 2.2's is that of run
``spares_1``. Every own check passes on all five databases, the spare check ("45 islands, 810
cells, worst reach 18.360 um") and the decap check ("13098 cells, 2999.0 um2, 48.37 pF")
among them, and each committed per-lane table equals the one built for its release. ``signoff
run --release`` on 2.2's configuration gives SIGNOFF PASS (29 checks), and ``make handoff`
builds the views of all five releases, whose read-backs pass; 2.2's abstract has 2.1's 215
pins exactly. The verdict lines are in ``runs/release_2_2_signoff.txt``. Nothing is pending,
and no pending list is kept.

Three figures of release 2.2 are thinner than 2.1's, although every check passes. The stated IR
case reads 16.3 mV on VDD and 19.2 mV on VSS (2.32% and 2.74%), 0.2 mV over 2.1 on each rail,
so the chip's share shrinks again (integration notes, section Release 2.2). The sync input
``sync_time[16]`` has +3.2 ps of setup at SS (2.1: +4.1 ps), and the DAC window's margin at SS
is +1.64 / +1.55 ps (2.1: +1.83 / +1.64 ps). The droop figures per region are an upper bound
with the decap alone, and judge nothing.

Release 2.1
-----------

Release 2.1 is release 2.0 closed at 1.25 GHz: exactly 2.0's function, outline and pins,
with ``core_clk`` and both forwarded clocks at 800 ps, so that two complex samples a cycle
give 2.5 GS/s, and signed off at 2.0's 1,000 ps as well (mode ``func_base``). It has its own
synthesis for 800 ps, grid straps, clock tree with scan-enable buffers for the fences, and
a setup ECO on the routed database (specification, section Release 2.1, the 1.25 GHz grade;
run record ``runs/fast.rst``). The layout is run ``fast_2``, whose whole sign-off gave "SIGNOFF
PASS medaka_pgc-fast: 28 passed" with every own check passing.

Release 2.1 is commit 32efe91. From a clean checkout with an empty build folder, ``make
signoff`` on that commit (run ``release_2_1``, 95 minutes) rebuilds all four releases and gives
SIGNOFF PASS for ``medaka_pgc`` (29 checks), ``medaka_pgc-mute`` (30), ``medaka_pgc-compact``
(29) and ``medaka_pgc-fast`` (29). The final DEFs of 1.0, 1.1 and 2.0 are byte for byte those
of run ``release_2_0``, and 2.1's is that of run ``fast_2``. Every own check passes on all four
databases, and each committed per-lane table equals the one built for its release.
``signoff run --release`` on the grade's configuration gives SIGNOFF PASS (29 checks), and
``make handoff`` builds the views of all four releases, whose read-backs pass; 2.1's abstract
has 2.0's 215 pins exactly. The verdict lines are in ``runs/release_2_1_signoff.txt``.
Nothing is pending, and no pending list is kept.

Two items of release 2.1 are open against its plan, although every check passes. Its grid
holds the stated IR case at 1.25 GHz to 16.1 mV on VDD and 19.0 mV on VSS (2.30% and
2.72%), within 3% but over release 2.0's 13.1 and 16.4 mV, which no legal M5 to M7 grid
under the kept M8/M9 mesh reaches. So 2.1 is not a drop-in for IR, and the chip keeps a
smaller share (integration notes, section Release 2.1). And the 1.1 bench assumed a pclk of
exactly ten core cycles, so at 800 ps the grade runs it with a patch
(``fast/bench.patch``) that stretches one core cycle before each CONTROL write of the mute
case. The case data and expected pins are unchanged (verification, section on release 2.1).

Release 2.0
-----------

Release 2.0 is a compact derivative for the next tape-out: exactly release 1.1's function,
laid out afresh at 65% starting utilization in a die of 132.138 x 197.910 um (26,151 um2,
13.5% less than 1.0), with its own floorplan, pins, power grid, clock tree and routing
(specification, section Release 2.0, compact outline; run record ``runs/compact.rst``).
Release 2.0 is commit 9cb9753. From a clean checkout, ``make signoff`` on that commit (run
``release_2_0``) rebuilds all three releases, each final DEF byte for byte equal to that of its
release run, and gives SIGNOFF PASS for ``medaka_pgc`` (28 checks), ``medaka_pgc-mute`` (29
checks) and ``medaka_pgc-compact`` (29 checks). The lock check was not applicable to the first
two in that run, whose checkout had no lock beside it. Run on the same checkout alone, it
passes for both. The project's own checks pass on all three databases, and each committed per-lane table equals the one
built for its release. ``signoff run --release`` on the derivative's configuration also gives
SIGNOFF PASS, and ``make handoff`` builds the views of all three releases, whose read-backs
pass. The verdict lines are in ``runs/release_2_0_signoff.txt``. Nothing is pending, and no
pending list is kept.

Two weaknesses of release 2.0 are noted, although every check passes. Its grid carries the
stated case at 16.4 mV on VSS, within the 3% limit, so the chip keeps less of the 21 mV
for its own bumps and top metal (integration notes, section IR drop). With the planned 25 mW of cell power spread by area in place of the
sign-off run's 4.6 mW, the stated case fails 3% on 2.0 (3.76%) and also on 1.0 (3.12%).
Further items are listed in the run record ``runs/compact.rst``.

Releases 1.1 and 1.0
--------------------

Release 1.1 is commit 1500f3b (run ``release_1_1``, ``runs/release_1_1_signoff.txt``), the
channel mute as a functional ECO on the routed 1.0 database (run record ``runs/mute_eco.rst``).
Release 1.0 is commit bdd0804 (run ``release_1_0``, ``runs/release_1_0_signoff.txt``). ``make``
still rebuilds both databases exactly, and their per-lane tables are ``doc/lane_offsets.rst``
and ``doc/lane_offsets_1_1.rst``; 2.0's is ``doc/lane_offsets_2_0.rst``.

In release 1.0 the DAC lanes meet the timed window against their forwarded clocks at SS, TT and FF, after
four layouts with one XOR per lane had missed it at SS. Each lane flop has a complementary
twin, and the layout builds each lane and forwarded clock from two NOR2 stages, so that every
pin edge comes from one flop edge (run record DAC window, section Fifth layout).

RTL freeze was declared at commit eba687d. The DAC lane change of commit 627c318 came after
it, on the sign-off report of run ``xor_lanes``, and left the outline unchanged. The outline
that the frozen netlist gave at 56% utilization is a core of 137.754 x 208.440 um in a die
of 142.074 x 212.760 um (30,228 um2); the flow holds it, and the locked limits bound the die
area to it.

Figures by release
------------------

Every figure below is from run ``release_1_0`` (commit bdd0804), ``release_1_1`` (commit 1500f3b),
``release_2_0`` (commit 9cb9753), ``fast_2`` (layout inputs at commit 1b3c7c7, sign-off of the
working tree at commit 32efe91) and ``spares_1`` (sign-off of the working tree at commit
55d5452, recorded at dcbdf4c; run ``release_2_2`` rebuilt its final DEF byte for byte from
commit 3fae4a8) and ``metal_2`` (sign-off of the working tree at commit f6c69d8, ECO stage at
941ba62) and ``gated_3`` (sign-off of commit 742e603 with ``--record``). A 1.1 entry "as 1.0"
means the ECO left it unchanged. The 2.1 to 2.4 figures are for mode ``func`` (800 ps) unless
the entry names ``func_base`` (1,000 ps). 2.4's power and IR figures are taken over the pulse
train, the earlier releases' over the whole workload run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.0
     - 1.1
     - 2.0
     - 2.1
     - 2.2
     - 2.3
     - 2.4
   * - die area
     - 30,228 um2 (1.0, 1.1); 26,200 um2 (2.0 to 2.4)
     - 30,228 um2
     - as 1.0
     - 26,151 um2
     - 26,151 um2
     - 26,151 um2
     - 26,151 um2
     - 26,151 um2
   * - outline
     - 1.5:1 die, long edges east and west; 56% (1.0) or 65% (2.0) at the start, 2.0's coordinates (2.1)
     - core 137.754 x 208.440 um, 56.1%
     - as 1.0
     - core 127.818 x 193.590 um, 65.05%
     - as 2.0, 65.9% at the start
     - as 2.1, 65.9% at the start
     - as 2.2
     - as 2.2, 65.8% at the start
   * - core_clk setup, SS
     - met at 1.0 ns (1.0 to 2.0); at 0.8 and 1.0 ns (2.1, 2.2)
     - +30.6 ps
     - +30.5 ps
     - +30.2 ps
     - +4.1 ps at 800 ps (func), +73.0 ps at 1,000 ps (func_base)
     - +3.2 ps at 800 ps (func), +56.3 ps at 1,000 ps (func_base)
     - +3.2 ps at 800 ps (func), +56.3 ps at 1,000 ps (func_base)
     - +14.5 ps at 800 ps (func), +55.1 ps at 1,000 ps (func_base)
   * - hold, SS and FF (register paths)
     - met
     - +42.0 / +11.8 ps
     - +40.6 / +11.7 ps
     - +39.2 / +10.6 ps
     - +32.8 / +10.2 ps (both modes)
     - +27.5 / +10.5 ps (both modes)
     - +27.5 / +10.5 ps (both modes)
     - +36.6 / +8.5 ps (both modes)
   * - DAC window, timed (±30 ps less 10 ps uncertainty), setup / hold
     - met at SS, TT and FF
     - SS +1.5 / +1.7, TT +6.6 / +6.0, FF +8.4 / +8.3 ps
     - as 1.0
     - SS +1.64 / +1.41, TT +6.60 / +5.74, FF +8.05 / +7.99 ps
     - SS +1.83 / +1.64, TT +6.73 / +5.95, FF +8.26 / +8.26 ps (both modes)
     - SS +1.64 / +1.55, TT +6.69 / +5.98, FF +8.22 / +8.27 ps (both modes)
     - as 2.2, every lane within 0.001 ps of 2.2's
     - SS +1.81 / +1.57, TT +6.73 / +5.98, FF +8.21 / +8.27 ps (both modes)
   * - DAC lane offset, raw, both edges
     - ±30 ps at SS and FF
     - worst 3.9 ps
     - worst 3.9 ps
     - worst 4.1 ps
     - worst 3.9 ps
     - worst 4.0 ps
     - worst 4.0 ps
     - worst 3.9 ps
   * - forwarded-clock duty cycle
     - 47 to 53%
     - 50.7 to 51.2% SS, 50.4 to 50.8% FF
     - 50.8 to 51.2% SS, 50.4 to 50.8% FF
     - 50.7 to 51.5% SS, 50.2 to 50.5% FF
     - 51.1 to 51.6% SS, 50.3 to 50.9% FF at 800 ps; 50.9 to 51.3% SS, 50.3 to 50.7% FF at 1,000 ps
     - 50.8 to 51.4% SS, 50.4 to 50.7% FF at 800 ps; 50.7 to 51.1% SS, 50.3 to 50.6% FF at 1,000 ps
     - 50.8 to 51.4% SS, 50.4 to 50.7% FF at 800 ps; 50.7 to 51.1% SS, 50.3 to 50.6% FF at 1,000 ps
     - 51.1 to 51.6% SS, 50.5 to 51.0% FF at 800 ps; 50.9 to 51.3% SS, 50.4 to 50.8% FF at 1,000 ps
   * - core_clk skew / insertion, SS
     - 80 / 350 ps
     - 32 / 217 ps (sign-off); 66 / 239 ps over every sink (own check)
     - 32 / 218 ps; 66 / 239 ps
     - 31 / 214 ps (sign-off); 58.5 / 238.8 ps (own check)
     - 29 / 218 ps (sign-off); 44.9 / 242.7 ps (own check)
     - 32 / 223 ps (sign-off); 45.6 / 247.8 ps over every sink, spare flops in (own check)
     - 32 / 223 ps (sign-off); 45.6 / 247.8 ps (own check)
     - 30 / 239 ps (sign-off); 44.7 / 261.5 ps over every sink, macro pins behind their gates (own check)
   * - samples per cycle
     - at least 2.0
     - 2.00 (2.0 GS/s at 1.0 GHz)
     - 2.00 (2.0 GS/s)
     - 2.00 (2.0 GS/s)
     - 2.00 (2.5 GS/s at 1.25 GHz)
     - 2.00 (2.5 GS/s at 1.25 GHz)
     - 2.00 (2.5 GS/s at 1.25 GHz)
     - 2.00 (2.5 GS/s at 1.25 GHz)
   * - envelope latency
     - at most 9 cycles
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
   * - routing
     - signals on M1 to M7, M8 and M9 supply
     - 0 router violations, 0 DRC markers judged
     - as 1.0
     - 0 router violations, 0 DRC markers judged
     - 0 router violations, 0 DRC markers judged
     - 0 router violations, 0 DRC markers judged
     - 0 router violations, 0 DRC markers judged
     - 0 router violations, 0 DRC markers judged
   * - SLVT share
     - at most 32% of cells (2.2: spares in, and of the functional cells alone)
     - 11.6%
     - 11.5%
     - 9.4%
     - 18.2%
     - 18.0% with spares, 18.4% of the functional cells
     - 18.0% with spares, 18.4% of the functional cells
     - 20.5% with spares, 21.0% of the functional cells
   * - static IR drop
     - 3% per rail
     - 0.83% (sign-off); 1.78% / 1.86% stated case (own check)
     - as 1.0
     - 0.85% (sign-off); 1.88% / 2.35% stated case (own check)
     - 1.07% (sign-off); 2.30% / 2.72% stated case at 1.25 GHz (own check)
     - 0.97% (sign-off); 2.32% / 2.74% stated case at 1.25 GHz (own check)
     - 0.97% (sign-off); 2.32% / 2.74% stated case at 1.25 GHz (own check)
     - 0.89% (sign-off, pulse train); 2.16% / 2.48% stated case at 1.25 GHz, cells at their playing power (own check)
   * - coverage
     - 90% of lines and branches
     - 99.8% / 98.8%
     - 99.8% / 98.8%
     - 99.8% / 98.8%
     - 99.8% / 98.8% at 800 ps
     - 99.8% / 98.8% at 800 ps (2.1's RTL and bench)
     - 99.8% / 98.8% at 800 ps (patched RTL and bench)
     - 99.8% / 98.8% at 800 ps (2.3's bench on 2.4's RTL)
   * - mutants
     - 85% of all, 70% of control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 at 800 ps
     - 26 of 30, 18 of 20 at 800 ps
     - 26 of 30, 18 of 20 at 800 ps
     - 26 of 30, 18 of 20 at 800 ps by the design's own bench with 2.4's bench patch (``signoff run --release`` of run ``release_2_4b``)
   * - cells
     - 60,000 synthesized cells planned in the limits (about 50,000 placed estimated)
     - 25,166 synthesized, 31,529 placed
     - 25,182 / 31,688
     - 25,182 / 31,450
     - 27,446 / 34,666
     - 27,446 / 35,499 with 810 spares (34,689 without), 48,597 with 13,098 decap
     - 2.2's 35,499 placed and 48,597 with decap, none added, removed, moved or resized; reference synthesis of the patched RTL 26,803
     - 26,870 synthesized / 34,752 placed with 810 spares, 47,780 with 13,028 decap
   * - release 1.1 ECO
     - cells moved 0; added and removed within twice the estimates (280, 384); lanes unchanged; each lane's window within 0.5 ps of 1.0
     - 
     - 0 moved, 281 added, 122 removed; largest lane change 0.0 ps
     - 
     - 
     - 
     - 
     - 
   * - release 2.0 to 2.4 fences
     - 1.0's lane cells at 1.0's offsets from their pins, one leaf per clock edge
     - 
     - 
     - 256 lane cells equal, 4 leaves (own check)
     - 256 lane cells equal, 4 leaves (own check)
     - 256 lane cells equal, 4 leaves (own check)
     - 256 lane cells equal, 4 leaves (own check)
     - 256 lane cells equal, 4 leaves (own check)
   * - release 2.3 metal-only ECO
     - cells added, removed, moved and resized 0; nets rerouted at most 52; every layer below M1 and V7 to M9 unchanged; no clock or fence net rerouted
     - 
     - 
     - 
     - 
     - 
     - 0 / 0 / 0 / 0; 27 nets rerouted (26 ECO nets, 1 neighbour); masks to re-cut M2 to M5 and V1 to V4
     - 

The DRC deck judges random windows of the die (66 of 330 for 1.0, 56 of 280 for 2.0), and
the kit has no LVS deck, so the metal is traced to the cells' pins. The window's margin at SS
is small in every release (1.4 to 1.8 ps). Most of what is left is the derates on the cells
that a lane and its clock do not share. The flow's own stage timing reads the window about
6 ps worse than sign-off, because the layout tool's timer takes the reconvergence credit one
buffer above the fence's leaf (run record Release 1.1 mute ECO, section Window reading). The
ECO's timing step and the window step of releases 2.0 and 2.1 correct for it, and the 1.0
stages are unchanged.

The cell count is well under the planned size even at the largest accepted queue depth,
and the choice of 16 and its cost against 8 are in the specification (section Queue
depth). The design is flat, so flat timing across a hierarchy does not apply.

Pictures
--------

The README shows release 2.4's floorplan (``doc/images/floorplan_2_4.png``,
``make gated-floorplan-picture``). The routed pictures follow.

.. figure:: images/floorplan_3_0.png

   Floorplan of release 3.0

Release 3.0's floorplan (``make wide-floorplan-picture``, run ``wide_3``):
eight banks two to a column in 2.4's columns, with the macro clock gates at
the banks' clock pins at their top corners. Its routed layout is
``doc/images/layout_3_0.png`` (``make wide-readme-picture``) and its
congestion map ``doc/images/congestion_3_0.png`` (``make
wide-congestion-picture``, no gcell over capacity). The three pictures of
run ``wide_3`` equal those of ``wide_2`` byte for byte, because the
threshold-voltage recovery moves no cell and no wire.

.. figure:: images/layout_2_4.png

   Routed layout of release 2.4

This is release 2.4's final routed layout (run ``gated_3``), drawn by ``make
gated-readme-picture`` from its DEF, and its congestion map is ``doc/images/congestion_2_4.png``
(``make gated-congestion-picture``). Each of the 18 macro clock gates stands within 0.9 um of
its macro's clock pin, at the west edge of each bank and table.

.. figure:: images/eco_2_3.png

   Used spares and ECO nets of release 2.3

This picture is release 2.3's final layout (run ``metal_2``), drawn by ``make
metal-readme-picture METAL_RUN_NAME=metal_2`` from its DEF: the whole die on the left and
the control strip around the used islands on the right, standard cells grey, the spares
left blue, the 13 used spares red and the 26 ECO nets black, SRAM macros green and the DDR
fences orange. The bank block stands against the north edge with the pulse table under its
west end, control fills the west strip and channel A, the carrier and mixer fill channel B,
the east region and the area east of the tables, and the DDR fences sit at the east pins.
The routed layout with its wires is ``doc/images/layout_2_3.png`` (same make target).
Release 2.2's pictures are ``doc/images/islands_2_2.png`` (its spare islands and decap) and
``layout_2_2.png``, release 2.1's ``layout_2_1.png`` and ``placed_2_1.png``, release 2.0's
``layout_2_0.png`` and ``placed_2_0.png``, and release 1.0's ``layout.png`` and ``placed.png``.

.. figure:: images/congestion_2_3.png

   Routed track use per gcell of release 2.3, M2 to M7

The congestion map is routed track use against track capacity per router gcell on M2 to M7
of release 2.3's final layout (run ``metal_2``), drawn by ``make metal-congestion-picture``.
Release 2.2's is ``doc/images/congestion_2_2.png`` (``make spares-congestion-picture``, run
``spares_1``), and ``make congestion-pictures`` draws those of releases 2.0 and 2.1
(``doc/images/congestion_2_0.png``, run ``compact_2``, and ``congestion_2_1.png``, run ``fast_2``).
The router writes no map of its own once no overflow is left.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``bash .ci/run``
     - the CI checks (the test command), in three groups side by side; the steps and those that gave way are listed in the README
   * - ``make bench``
     - the ten bench runs of the 1.0 RTL under the sign-off command
   * - ``make place``
     - synthesis through detailed placement
   * - ``make layout``
     - through clock trees, routing, the ECO, fill and GDS
   * - ``make signoff``
     - builds every layout, then signs off the current releases, 3.0 and 1.0.1 to 2.4.1, two side by side (3.0 and 2.4.1 first), and runs each release's own checks after its run: for 3.0 those of ``make signoff-superseded`` below, and for each of 1.0.1 to 2.4.1 its base release's common own checks on the new database, the base's lane table exactly and each lane's window within 0.5 ps of it, the release's own lane table, the lane cells and wires, the DEF comparison with the base, the masks and the configuration against its generator; ``SIGNOFF_ARGS=--release`` passes the release bars to every run
   * - ``make signoff-superseded``
     - signs off releases 1.0 to 2.4, which 1.0.1 to 2.4.1 replace, and 3.0, in the same two lanes: the whole sign-off on each final layout, the project's own checks (``checks/README.rst``) and each committed per-lane table against the one just built; for the 1.1 ECO also the lane cells and wires, each lane's window and the frozen table against 1.0, for 2.0 to 2.4 the fence structure against 1.0, for 2.1 to 2.4 the duty cycle at 1,000 ps too, for 2.2 and 2.4 the spare and decap checks, for 2.3 the spare check with its used-spare list, the mask comparison, the rerouted nets and the generated files, and for 2.4 the gate structure check, its generated sync case and its power window
   * - ``make status``
     - releases 1.0.1 to 2.4.1: each one's patched source, synthesis, ECO on its base release's final database, timing at SS and FF, GDS and netlist under ``build/medaka_pgc*_status/``; ``make status-K-signoff`` (K such as ``2_4``) signs one off with its own checks
   * - ``make status-configs``
     - writes the seven configurations ``signoff/medaka_pgc*_status.toml`` from their base releases' (``status_fix/status_config.py``); ``make status-config-checks`` holds them to it
   * - ``make status-def-compare-test``
     - shows the DEF comparison of the STATUS ECO failing on a moved cell, an unlisted net and a wrong pin count
   * - ``make eco``
     - the 1.1 ECO: patched sources, synthesis, cone copy and proof, layout change and GDS under ``build/medaka_pgc_mute/``
   * - ``make eco-timing``
     - the ECO's own timing at SS and FF, on the ECO and on the 1.0 database
   * - ``make compact``
     - release 2.0: synthesis of the patched sources through GDS and pictures under ``build/medaka_pgc_compact/``
   * - ``make compact-window``
     - release 2.0's timing and per-lane window at SS and FF, after the clock tree and on the final layout
   * - ``make compact-regions``
     - planned and placed cell area per region of release 2.0
   * - ``make fast``
     - release 2.1: synthesis for 800 ps through the setup ECO, GDS and pictures under ``build/medaka_pgc_fast/``
   * - ``make fast-paths``
     - release 2.1's worst paths by class at SS in mode ``func``, on the stage that ``FAST_PATH_STAGE`` names
   * - ``make fast-window``
     - release 2.1's per-lane window at SS and FF, after the clock tree and on the final layout
   * - ``make fast-regions``
     - planned and placed cell area per region of release 2.1
   * - ``make spares``
     - release 2.2: synthesis, the spare islands before global placement, decap after the tree, through the setup ECO, GDS and pictures under ``build/medaka_pgc_spares/``
   * - ``make spares-paths``, ``spares-window``
     - release 2.2's worst paths by class and its per-lane window, as for 2.1
   * - ``make spares-spare-check``, ``spares-decap-check``
     - the spare check (pin by pin, and the 20 um reach) and the decap check (per region, with the droop bound)
   * - ``make spares-decap-cap``
     - measures each decap master's capacitance in the circuit simulator and rewrites ``spares/decap_cap.tsv`` and its deck
   * - ``make metal``
     - release 2.3: the patched source and design file, the reference synthesis, the ECO stage on 2.2's final database (edited database, used-spare list, route), GDS and picture under ``build/medaka_pgc_metal/``
   * - ``make metal-edit-proofs``
     - structure, equivalence and RTL proofs of 2.3's edited netlist before its route
   * - ``make metal-spare-check``, ``metal-masks``, ``metal-rerouted``
     - the spare check with the used-spare list, the mask comparison with 2.2's GDS, and the rerouted nets by kind against 2.2's DEF
   * - ``make metal-generated``
     - copies the used-spare list and the crossing entry made from it into ``metal_eco/`` and ``signoff/`` (``metal-generated-check`` compares them)
   * - ``make metal-spare-check-test``
     - the spare check's own cases on scratch copies of 2.2's database (``metal_eco/mask_compare_test.sh`` for the mask comparison)
   * - ``make gated``
     - release 2.4: the patched source and design file, synthesis, the gates fixed beside their macros before global placement, the layout through the trim and fill, GDS and pictures under ``build/medaka_pgc_gated/``
   * - ``make gated-enable-paths``, ``gated-paths``, ``gated-window``
     - release 2.4's enable paths (ENA, SE, ``ce_in``, the enable registers' D) at SS on the stage that ``GATED_ENABLE_STAGE`` names, its worst paths by class and its per-lane window
   * - ``make gated-gate-check``, ``gated-gate-check-test``
     - the gate structure check of the final netlist, and its own cases on broken copies of it
   * - ``make gated-cases``
     - regenerates 2.4's sync case in ``gated/cases/`` from the reference model (``gated-cases-check`` compares it)
   * - ``make wide``
     - release 3.0: the patched source and design file, synthesis with 3.0's macros, the layout through the trim, the setup ECO, the threshold-voltage recovery and fill, GDS and pictures under ``build/medaka_pgc_wide/``
   * - ``make wide-signoff``, ``wide-own-checks``
     - release 3.0's sign-off run and its own checks (2.4's with ten macros, and the bank block)
   * - ``make wide-enable-assert-test``, ``wide-enable-assert-test-bad``
     - the bank enable assertion on three mutants of one bank's enable term, and the test failing without the assertion
   * - ``make wide-cases``, ``wide-read-count``, ``wide-check-tests``
     - regenerates 3.0's case (``wide-cases-check`` compares it), counts the pulse train's word and table reads with the macro power estimate (``wide-read-count-test``), and the new checks' failing copies
   * - ``make playing``
     - every release's power and stated IR case over its own pulse train, and 2.4's over the whole run, with each window checked against the workload run, then the table of both bases (``runs/playing.rst``); ``make playing-configs`` writes the measurement configurations and ``playing-configs-check`` compares them
   * - ``make power-window``, ``power-window-test``
     - the window check of one configuration (``WINDOW_CONFIG``), and the check failing on a window one cycle early
   * - ``make spares-playing``
     - 2.2's earlier measurement on the playing basis, which ``make playing`` repeats
   * - ``make gated-floorplan-picture``
     - the README's floorplan picture of 2.4 from its final DEF
   * - ``make congestion-pictures``
     - the congestion maps of releases 2.0 and 2.1 (``make congestion-map`` for any routed database)
   * - ``make lane-table``
     - rebuilds the committed per-lane offset table from the final layout (``eco-lane-table``, ``compact-lane-table``, ``fast-lane-table``, ``spares-lane-table``, ``metal-lane-table`` and ``gated-lane-table`` for 1.1, 2.0, 2.1, 2.2, 2.3 and 2.4, and ``status-K-lane-table`` for 1.0.1 to 2.4.1 from their sign-off runs)
   * - ``make handoff``
     - the hand-off views of all eight releases: abstract LEF, SS and FF timing models, netlist, SPEF, SDC (for 2.1 to 2.4 one per mode) and GDS; 2.1's abstract pins are held to 2.0's, 2.2's to 2.1's, 2.3's to 2.2's 2.4's signal pins to 2.2's and 3.0's to 2.4's, with their supply pins listed
   * - ``make depth-check``
     - the bench at queue depths 5, 6 and 7, outside the sign-off bench
   * - ``make lane-model``
     - the DAC lane model against sign-off (``LANE_MODEL_SET`` picks a candidate search)
   * - ``make cases``
     - regenerates the bench's expected streams from the reference model

``build/`` holds every result, and is never committed.
