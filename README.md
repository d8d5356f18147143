# Medaka-PGC

Medaka-PGC is one timed pulse generator channel of a qubit control chip. Software loads
pulse descriptors and complex envelopes over APB, and the channel sequencer fires a
descriptor for an absolute start time. At that time the channel plays the envelope under a
CORDIC carrier into its I/Q DAC pair, two complex samples per core cycle (1 ns, or 0.8 ns
from release 2.1 on), as 14-bit double-data-rate lanes with a forwarded clock per group. The
block is flat, in ASAP7, with sixteen envelope banks and two pulse-table macros.

![Routed layout of release 2.4](doc/images/layout_2_4.png)

The picture is release 2.4's final routed layout (run `gated_3`), drawn by `make
gated-readme-picture` from its DEF, and its congestion map is `doc/images/congestion_2_4.png`
(`make gated-congestion-picture`). Each of the 18 macro clock gates stands within 0.9 um of
its macro's clock pin, at the west edge of each bank and table.

![Used spares and ECO nets of release 2.3](doc/images/eco_2_3.png)

The second picture is release 2.3's final layout (run `metal_2`), drawn by `make
metal-readme-picture METAL_RUN_NAME=metal_2` from its DEF: the whole die on the left and
the control strip around the used islands on the right, standard cells grey, the spares
left blue, the 13 used spares red and the 26 ECO nets black, SRAM macros green and the DDR
fences orange. The bank block stands against the north edge with the pulse table under its
west end, control fills the west strip and channel A, the carrier and mixer fill channel B,
the east region and the area east of the tables, and the DDR fences sit at the east pins.
The routed layout with its wires is `doc/images/layout_2_3.png` (same make target).
Release 2.2's pictures are `doc/images/islands_2_2.png` (its spare islands and decap) and
`layout_2_2.png`, release 2.1's `layout_2_1.png` and `placed_2_1.png`, release 2.0's
`layout_2_0.png` and `placed_2_0.png`, and release 1.0's `layout.png` and `placed.png`.

![Routed track use per gcell of release 2.3, M2 to M7](doc/images/congestion_2_3.png)

The congestion map is routed track use against track capacity per router gcell on M2 to M7
of release 2.3's final layout (run `metal_2`), drawn by `make metal-congestion-picture`.
Release 2.2's is `doc/images/congestion_2_2.png` (`make spares-congestion-picture`, run
`spares_1`), and `make congestion-pictures` draws those of releases 2.0 and 2.1
(`doc/images/congestion_2_0.png`, run `compact_2`, and `congestion_2_1.png`, run `fast_2`).
The router writes no map of its own once no overflow is left.

## Status: release 2.4 (and 2.3, 2.2, 2.1, 2.0, 1.1, 1.0)

Release 2.4 is release 2.3's function with a clock gate on every macro, laid out afresh on
2.2's frame (specification, section Release 2.4, gated macro clocks; run record
`runs/gated.rst`; its steps and tools in `tools/README.rst`). Each of the 18 macros has its
own `ICGx5` gate with SE on `scan_en`, whose enable is the same registered net as the macro's
`ce_in`: the next cycle's `ce`, computed beside the release and the write port, so a macro is
clocked in exactly the cycles in which it reads or writes. The carrier's step-phasor delay is
clocked stage by stage behind a token that travels with the release. From 2.4 on, power and
IR drop are taken over the workload's pulse train (3,494 to 3,910 ns), the playing channel,
where 1.0 to 2.3 took them over the whole run, which is mostly the idle channel loading its
memories. On that basis 2.2 draws 83.92 mW (62.92 mW in the macros, 21.00 mW in the cells)
and 2.4 27.06 mW (6.87 and 20.18 mW), and 2.2's grid misses the stated IR case at the
playing power (23.7 / 29.2 mV), which 2.4's grid (fed halo rails and a triple M8 mesh) holds
at 15.1 / 17.4 mV (2.16% and 2.48%). The figures are estimates on the kit's macro model,
which charges a read, a write and an idle edge alike (integration notes, section Release 2.4).

The layout is run `gated_3` (commit 742e603), whose whole sign-off with `--record` gave
"SIGNOFF PASS medaka_pgc-gated: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record". Its goals hold the macros at 6.87 mW (at most 8) and the cells at 20.18 mW
(at most 2.2's 21.00 in the same window). 2.2's own checks, the spare and decap checks and
the new gate structure check pass on it.

From a clean checkout of commit dc219c2 with an empty build folder and the lock beside it
(run `release_2_4`), `make signoff` rebuilt all seven layouts: the final DEFs of 1.0 to 2.3
are byte for byte those of run `release_2_3`, and 2.4's is that of `gated_3`'s inputs. It
signs off the newest release first and gave SIGNOFF PASS for `medaka_pgc-gated` (29 checks,
every own check passing, the per-lane table equal to the one built) and then for
`medaka_pgc` (29), `medaka_pgc-mute` (30), `medaka_pgc-compact` (29) and `medaka_pgc-fast`
(29), every own check passing. It was signing off 2.2 again when the session landed. In the
same checkout, beside it, `make spares-signoff` and `make metal-signoff` gave SIGNOFF PASS
for `medaka_pgc-spares` (29) and `medaka_pgc-metal` (30) with every own check passing. So
every release has a SIGNOFF PASS on this commit, but not all from one `make signoff`.
`make handoff` built the views of all seven releases, whose
read-backs pass, and 2.4's abstract has 2.2's 213 signal pins exactly, with its supply pins
unchanged. `signoff run --release` on 2.4's configuration gives SIGNOFF FAIL on `mutants`
alone (25 of 30, see below). The verdict lines are in `runs/release_2_4_signoff.txt`.

Open on release 2.4:

- `signoff run --release` holds 2.4's mutants to the design's own bench, the locked 2.3
  bench, which catches 25 of the 30 drawn (83.3%, bar 85%). The survivor that a test can
  reach, a pop of the carrier queue in the cycle after a sync's flush, is caught by 2.4's
  own sync case, which the locked bench plays as an extra bench run (`gated/cases/`); with it
  `make signoff` passes at 26 of 30, but an extra bench does not count at a release, and the
  locked bench has no free run.
- The recovery's release gate (the carrier's amplitude and phase advance clocked only at a
  release) gains 0.06 mW, 0.2% of the block, below the 1% that a change must gain. It is in
  the release, because the layout, record row and per-lane table were built from it before
  its part of the gain was read.
- The enable registers take the reset's next value from the reset synchronizer's first stage
  through up to three gates (design review row U2).
- The clean run `release_2_4` did not finish within the session: 2.4, 1.0, 1.1, 2.0 and 2.1
  passed in `make signoff`, 2.2 and 2.3 in their own targets beside it, and `make signoff`
  was signing off 2.2 again when the session landed. A first clean run on commit 2ff5f3c
  stopped when the disk filled.


### Release 2.3

Release 2.3 is release 2.2 with CONTROL bit 1, `late_mute`, built from 2.2's spare cells on
2.2's final routed database as a metal-only ECO: no cell added, removed, moved or resized
(specification, section Release 2.3, late mute as a metal-only ECO; run record
`runs/metal_eco.rst`). While `late_mute` is 1, the late event that sets STATUS.late also
sets `mute`, so the channel goes silent two edges later, the pulse in play and the queued
pulses included. Bit 1 used to read 0 with writes ignored, so software that writes ones into
the unused bits of CONTROL now turns late mute on (integration notes, section Release 2.3).
The logic is three spare flops (`late_mute` and the two stages of its read-back
synchronizer) and ten spare gates in control-strip islands 5 and 6, found and wired by
`metal_eco/metal_eco.tcl`, which writes the list of used spares
(`metal_eco/used_spares.tsv`) and reroutes the 26 touched nets. The router moved one
neighbour and no clock or fence net, and the masks to re-cut are M2 to M5 and V1 to V4:
every base layer, M1, M6, M7 and the power layers V7 to M9 are 2.2's. The layout is run
`metal_2`, the second mapping, after the review had found that the first (`metal_1`)
rerouted two long reset nets with M6 and M7 wiring. Its whole sign-off passed every check
but `record`, which had no row yet, and a second run with `--record` wrote the row. Every
own check passed on it, the spare check with the used-spare list ("13 used spares as
listed, 797 of 810 spares left"), the mask comparison and the rerouted-net check among them.
Pins, clocks, chains, power, IR and the DAC window are 2.2's, and the abstract's pins equal
2.2's.

Release 2.3 is commit 3b1813d. From a clean checkout with an empty build folder and the lock
beside it, `make signoff` on that commit (run `release_2_3`, 147 minutes beside the release
run) rebuilds all six releases and gives SIGNOFF PASS for `medaka_pgc` (29 checks),
`medaka_pgc-mute` (30), `medaka_pgc-compact` (29), `medaka_pgc-fast` (29),
`medaka_pgc-spares` (29) and `medaka_pgc-metal` (30, its frozen check and goals among them:
0 cells added, removed, moved or resized, 27 nets rerouted of at most 52). The final DEFs of
1.0 to 2.2 are byte for byte those of run `release_2_2`, and 2.3's is that of run `metal_2`.
Every own check passes on all six databases, and each committed per-lane table equals the one
built for its release. `signoff run --release` on 2.3's configuration gives SIGNOFF PASS (30
checks), and `make handoff` builds the views of all six releases, whose read-backs pass; 2.3's
abstract has 2.2's 215 pins exactly. The verdict lines are in `runs/release_2_3_signoff.txt`.
Nothing is pending, and no pending list is kept.

Release 2.3 leaves the spares near the control strip thinner: with islands 5 and 6 partly
used, 1,363 cells are more than 20 um from a free `AO22` and 361 of the 558 `pclk` cells more
than 20 um from a free `pclk` flop, so a later ECO there reaches further. The reach is
reported and not held for 2.3.

### Release 2.2

Release 2.2 is release 2.1 with spare cells and decap designed in, laid out afresh on 2.1's
frame and signed off at 800 ps (`func`) and 1,000 ps (`func_base`), as the base for later
metal-only ECOs (specification, section Release 2.2, spare cells and decap; run record
`runs/spares.rst`). It has 45 spare islands of 18 RVT cells (810 cells: 10 `pclk` and 80
`core_clk` scan flops, 720 gates and tie cells), placed and fixed before global placement,
with every standard cell outside the macros, halos and fences within 18.4 um of every kind.
13,098 decap cells (2,999 um2, 48.4 pF at TT, measured in the circuit simulator) fill half
of the free sites after the clock tree. The spare flops are clocked by ordinary leaves and
sit in the scan chains, which grow to 258 and 988 or 989 flops. Function, constraints, pins,
fences and grid are 2.1's, and the abstract's pins equal 2.1's. The layout is run
`spares_1`, the first and only layout. Its whole sign-off passed every check but `record`,
which had no row yet, and a second run with `--record` gave "SIGNOFF PASS medaka_pgc-spares:
28 passed" and wrote the row. Every own check passed on it, the spare and decap checks
among them.

Release 2.2 is commit 3fae4a8. From a clean checkout with an empty build folder and the
lock beside it, `make signoff` on that commit (run `release_2_2`, 103 minutes) rebuilds all
five releases and gives SIGNOFF PASS for `medaka_pgc` (29 checks), `medaka_pgc-mute` (30),
`medaka_pgc-compact` (29), `medaka_pgc-fast` (29) and `medaka_pgc-spares` (29). The final
DEFs of 1.0 to 2.1 are byte for byte those of run `release_2_1`, and 2.2's is that of run
`spares_1`. Every own check passes on all five databases, the spare check ("45 islands, 810
cells, worst reach 18.360 um") and the decap check ("13098 cells, 2999.0 um2, 48.37 pF")
among them, and each committed per-lane table equals the one built for its release. `signoff
run --release` on 2.2's configuration gives SIGNOFF PASS (29 checks), and `make handoff`
builds the views of all five releases, whose read-backs pass; 2.2's abstract has 2.1's 215
pins exactly. The verdict lines are in `runs/release_2_2_signoff.txt`. Nothing is pending,
and no pending list is kept.

Three figures of release 2.2 are thinner than 2.1's, although every check passes. The stated IR
case reads 16.3 mV on VDD and 19.2 mV on VSS (2.32% and 2.74%), 0.2 mV over 2.1 on each rail,
so the chip's share shrinks again (integration notes, section Release 2.2). The sync input
`sync_time[16]` has +3.2 ps of setup at SS (2.1: +4.1 ps), and the DAC window's margin at SS
is +1.64 / +1.55 ps (2.1: +1.83 / +1.64 ps). The droop figures per region are an upper bound
with the decap alone, and judge nothing.

### Release 2.1

Release 2.1 is release 2.0 closed at 1.25 GHz: exactly 2.0's function, outline and pins,
with `core_clk` and both forwarded clocks at 800 ps, so that two complex samples a cycle
give 2.5 GS/s, and signed off at 2.0's 1,000 ps as well (mode `func_base`). It has its own
synthesis for 800 ps, grid straps, clock tree with scan-enable buffers for the fences, and
a setup ECO on the routed database (specification, section Release 2.1, the 1.25 GHz grade;
run record `runs/fast.rst`). The layout is run `fast_2`, whose whole sign-off gave "SIGNOFF
PASS medaka_pgc-fast: 28 passed" with every own check passing.

Release 2.1 is commit 32efe91. From a clean checkout with an empty build folder, `make
signoff` on that commit (run `release_2_1`, 95 minutes) rebuilds all four releases and gives
SIGNOFF PASS for `medaka_pgc` (29 checks), `medaka_pgc-mute` (30), `medaka_pgc-compact`
(29) and `medaka_pgc-fast` (29). The final DEFs of 1.0, 1.1 and 2.0 are byte for byte those
of run `release_2_0`, and 2.1's is that of run `fast_2`. Every own check passes on all four
databases, and each committed per-lane table equals the one built for its release.
`signoff run --release` on the grade's configuration gives SIGNOFF PASS (29 checks), and
`make handoff` builds the views of all four releases, whose read-backs pass; 2.1's abstract
has 2.0's 215 pins exactly. The verdict lines are in `runs/release_2_1_signoff.txt`.
Nothing is pending, and no pending list is kept.

Two items of release 2.1 are open against its plan, although every check passes. Its grid
holds the stated IR case at 1.25 GHz to 16.1 mV on VDD and 19.0 mV on VSS (2.30% and
2.72%), within 3% but over release 2.0's 13.1 and 16.4 mV, which no legal M5 to M7 grid
under the kept M8/M9 mesh reaches. So 2.1 is not a drop-in for IR, and the chip keeps a
smaller share (integration notes, section Release 2.1). And the 1.1 bench assumed a pclk of
exactly ten core cycles, so at 800 ps the grade runs it with a patch
(`fast/bench.patch`) that stretches one core cycle before each CONTROL write of the mute
case. The case data and expected pins are unchanged (verification, section on release 2.1).

Release 2.0 is a compact derivative for the next tape-out: exactly release 1.1's function,
laid out afresh at 65% starting utilization in a die of 132.138 x 197.910 um (26,151 um2,
13.5% less than 1.0), with its own floorplan, pins, power grid, clock tree and routing
(specification, section Release 2.0, compact outline; run record `runs/compact.rst`).
Release 2.0 is commit 9cb9753. From a clean checkout, `make signoff` on that commit (run
`release_2_0`) rebuilds all three releases, each final DEF byte for byte equal to that of its
release run, and gives SIGNOFF PASS for `medaka_pgc` (28 checks), `medaka_pgc-mute` (29
checks) and `medaka_pgc-compact` (29 checks). The lock check was not applicable to the first
two in that run, whose checkout had no lock beside it. Run on the same checkout alone, it
passes for both. The project's own checks pass on all three databases, and each committed per-lane table equals the one
built for its release. `signoff run --release` on the derivative's configuration also gives
SIGNOFF PASS, and `make handoff` builds the views of all three releases, whose read-backs
pass. The verdict lines are in `runs/release_2_0_signoff.txt`. Nothing is pending, and no
pending list is kept.

Two weaknesses of release 2.0 are noted, although every check passes. Its grid carries the
stated case at 16.4 mV on VSS, within the 3% limit but over the 14 mV aim for the block's
share of the chip's drop, so the chip keeps less of its own budget (integration notes,
section Release 2.0). With the planned 25 mW of cell power spread by area in place of the
sign-off run's 4.6 mW, the stated case fails 3% on 2.0 (3.76%) and also on 1.0 (3.12%).
Further items are listed in the run record `runs/compact.rst`.

Release 1.1 is commit 1500f3b (run `release_1_1`, `runs/release_1_1_signoff.txt`), the
channel mute as a functional ECO on the routed 1.0 database (run record `runs/mute_eco.rst`).
Release 1.0 is commit bdd0804 (run `release_1_0`, `runs/release_1_0_signoff.txt`). `make`
still rebuilds both databases exactly, and their per-lane tables are `doc/lane_offsets.rst`
and `doc/lane_offsets_1_1.rst`; 2.0's is `doc/lane_offsets_2_0.rst`.

In release 1.0 the DAC lanes meet the timed window against their forwarded clocks at SS, TT and FF, after
four layouts with one XOR per lane had missed it at SS. Each lane flop has a complementary
twin, and the layout builds each lane and forwarded clock from two NOR2 stages, so that every
pin edge comes from one flop edge (run record DAC window, section Fifth layout).

RTL freeze was declared at commit eba687d. The DAC lane change of commit 627c318 came after
it, on the sign-off report of run `xor_lanes`, and left the outline unchanged. The outline
that the frozen netlist gave at 56% utilization is a core of 137.754 x 208.440 um in a die
of 142.074 x 212.760 um (30,228 um2); the flow holds it, and the locked limits bound the die
area to it.

Every figure below is from run `release_1_0` (commit bdd0804), `release_1_1` (commit 1500f3b),
`release_2_0` (commit 9cb9753), `fast_2` (layout inputs at commit 1b3c7c7, sign-off of the
working tree at commit 32efe91) and `spares_1` (sign-off of the working tree at commit
55d5452, recorded at dcbdf4c; run `release_2_2` rebuilt its final DEF byte for byte from
commit 3fae4a8) and `metal_2` (sign-off of the working tree at commit f6c69d8, ECO stage at
941ba62) and `gated_3` (sign-off of commit 742e603 with `--record`). A 1.1 entry "as 1.0"
means the ECO left it unchanged. The 2.1 to 2.4 figures are for mode `func` (800 ps) unless
the entry names `func_base` (1,000 ps). 2.4's power and IR figures are taken over the pulse
train, the earlier releases' over the whole workload run.

| target | limit | 1.0 | 1.1 | 2.0 | 2.1 | 2.2 | 2.3 | 2.4 |
|---|---|---|---|---|---|---| --- | --- |
| die area | 30,228 um2 (1.0, 1.1); 26,200 um2 (2.0 to 2.4) | 30,228 um2 | as 1.0 | 26,151 um2 | 26,151 um2 | 26,151 um2 | 26,151 um2 | 26,151 um2 |
| outline | 1.5:1 die, long edges east and west; 56% (1.0) or 65% (2.0) at the start, 2.0's coordinates (2.1) | core 137.754 x 208.440 um, 56.1% | as 1.0 | core 127.818 x 193.590 um, 65.05% | as 2.0, 65.9% at the start | as 2.1, 65.9% at the start | as 2.2 | as 2.2, 65.8% at the start |
| core_clk setup, SS | met at 1.0 ns (1.0 to 2.0); at 0.8 and 1.0 ns (2.1, 2.2) | +30.6 ps | +30.5 ps | +30.2 ps | +4.1 ps at 800 ps (func), +73.0 ps at 1,000 ps (func_base) | +3.2 ps at 800 ps (func), +56.3 ps at 1,000 ps (func_base) | +3.2 ps at 800 ps (func), +56.3 ps at 1,000 ps (func_base) | +14.5 ps at 800 ps (func), +55.1 ps at 1,000 ps (func_base) |
| hold, SS and FF (register paths) | met | +42.0 / +11.8 ps | +40.6 / +11.7 ps | +39.2 / +10.6 ps | +32.8 / +10.2 ps (both modes) | +27.5 / +10.5 ps (both modes) | +27.5 / +10.5 ps (both modes) | +36.6 / +8.5 ps (both modes) |
| DAC window, timed (±30 ps less 10 ps uncertainty), setup / hold | met at SS, TT and FF | SS +1.5 / +1.7, TT +6.6 / +6.0, FF +8.4 / +8.3 ps | as 1.0 | SS +1.64 / +1.41, TT +6.60 / +5.74, FF +8.05 / +7.99 ps | SS +1.83 / +1.64, TT +6.73 / +5.95, FF +8.26 / +8.26 ps (both modes) | SS +1.64 / +1.55, TT +6.69 / +5.98, FF +8.22 / +8.27 ps (both modes) | as 2.2, every lane within 0.001 ps of 2.2's | SS +1.81 / +1.57, TT +6.73 / +5.98, FF +8.21 / +8.27 ps (both modes) |
| DAC lane offset, raw, both edges | ±30 ps at SS and FF | worst 3.9 ps | worst 3.9 ps | worst 4.1 ps | worst 3.9 ps | worst 4.0 ps | worst 4.0 ps | worst 3.9 ps |
| forwarded-clock duty cycle | 47 to 53% | 50.7 to 51.2% SS, 50.4 to 50.8% FF | 50.8 to 51.2% SS, 50.4 to 50.8% FF | 50.7 to 51.5% SS, 50.2 to 50.5% FF | 51.1 to 51.6% SS, 50.3 to 50.9% FF at 800 ps; 50.9 to 51.3% SS, 50.3 to 50.7% FF at 1,000 ps | 50.8 to 51.4% SS, 50.4 to 50.7% FF at 800 ps; 50.7 to 51.1% SS, 50.3 to 50.6% FF at 1,000 ps | 50.8 to 51.4% SS, 50.4 to 50.7% FF at 800 ps; 50.7 to 51.1% SS, 50.3 to 50.6% FF at 1,000 ps | 51.1 to 51.6% SS, 50.5 to 51.0% FF at 800 ps; 50.9 to 51.3% SS, 50.4 to 50.8% FF at 1,000 ps |
| core_clk skew / insertion, SS | 80 / 350 ps | 32 / 217 ps (sign-off); 66 / 239 ps over every sink (own check) | 32 / 218 ps; 66 / 239 ps | 31 / 214 ps (sign-off); 58.5 / 238.8 ps (own check) | 29 / 218 ps (sign-off); 44.9 / 242.7 ps (own check) | 32 / 223 ps (sign-off); 45.6 / 247.8 ps over every sink, spare flops in (own check) | 32 / 223 ps (sign-off); 45.6 / 247.8 ps (own check) | 30 / 239 ps (sign-off); 44.7 / 261.5 ps over every sink, macro pins behind their gates (own check) |
| samples per cycle | at least 2.0 | 2.00 (2.0 GS/s at 1.0 GHz) | 2.00 (2.0 GS/s) | 2.00 (2.0 GS/s) | 2.00 (2.5 GS/s at 1.25 GHz) | 2.00 (2.5 GS/s at 1.25 GHz) | 2.00 (2.5 GS/s at 1.25 GHz) | 2.00 (2.5 GS/s at 1.25 GHz) |
| envelope latency | at most 9 cycles | 8 | 8 | 8 | 8 | 8 | 8 | 8 |
| routing | signals on M1 to M7, M8 and M9 supply | 0 router violations, 0 DRC markers judged | as 1.0 | 0 router violations, 0 DRC markers judged | 0 router violations, 0 DRC markers judged | 0 router violations, 0 DRC markers judged | 0 router violations, 0 DRC markers judged | 0 router violations, 0 DRC markers judged |
| SLVT share | at most 32% of cells (2.2: spares in, and of the functional cells alone) | 11.6% | 11.5% | 9.4% | 18.2% | 18.0% with spares, 18.4% of the functional cells | 18.0% with spares, 18.4% of the functional cells | 20.5% with spares, 21.0% of the functional cells |
| static IR drop | 3% per rail | 0.83% (sign-off); 1.78% / 1.86% stated case (own check) | as 1.0 | 0.85% (sign-off); 1.88% / 2.35% stated case (own check) | 1.07% (sign-off); 2.30% / 2.72% stated case at 1.25 GHz (own check) | 0.97% (sign-off); 2.32% / 2.74% stated case at 1.25 GHz (own check) | 0.97% (sign-off); 2.32% / 2.74% stated case at 1.25 GHz (own check) | 0.89% (sign-off, pulse train); 2.16% / 2.48% stated case at 1.25 GHz, cells at their playing power (own check) |
| coverage | 90% of lines and branches | 99.8% / 98.8% | 99.8% / 98.8% | 99.8% / 98.8% | 99.8% / 98.8% at 800 ps | 99.8% / 98.8% at 800 ps (2.1's RTL and bench) | 99.8% / 98.8% at 800 ps (patched RTL and bench) | 99.8% / 98.8% at 800 ps (2.3's bench on 2.4's RTL) |
| mutants | 85% of all, 70% of control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 at 800 ps | 26 of 30, 18 of 20 at 800 ps | 26 of 30, 18 of 20 at 800 ps | 26 of 30, 18 of 20 at 800 ps with the extra bench run; 25 of 30 by the design's own bench, which binds at a release |
| cells | 60,000 synthesized cells planned in the limits (about 50,000 placed estimated) | 25,166 synthesized, 31,529 placed | 25,182 / 31,688 | 25,182 / 31,450 | 27,446 / 34,666 | 27,446 / 35,499 with 810 spares (34,689 without), 48,597 with 13,098 decap | 2.2's 35,499 placed and 48,597 with decap, none added, removed, moved or resized; reference synthesis of the patched RTL 26,803 | 26,870 synthesized / 34,752 placed with 810 spares, 47,780 with 13,028 decap |
| release 1.1 ECO | cells moved 0; added and removed within twice the estimates (280, 384); lanes unchanged; each lane's window within 0.5 ps of 1.0 | | 0 moved, 281 added, 122 removed; largest lane change 0.0 ps | |  | |  | |
| release 2.0 to 2.4 fences | 1.0's lane cells at 1.0's offsets from their pins, one leaf per clock edge | | | 256 lane cells equal, 4 leaves (own check) | 256 lane cells equal, 4 leaves (own check) | 256 lane cells equal, 4 leaves (own check) | 256 lane cells equal, 4 leaves (own check) | 256 lane cells equal, 4 leaves (own check) |
| release 2.3 metal-only ECO | cells added, removed, moved and resized 0; nets rerouted at most 52; every layer below M1 and V7 to M9 unchanged; no clock or fence net rerouted | | | | | | 0 / 0 / 0 / 0; 27 nets rerouted (26 ECO nets, 1 neighbour); masks to re-cut M2 to M5 and V1 to V4 | |

The DRC deck judges random windows of the die (66 of 330 for 1.0, 56 of 280 for 2.0), and
the kit has no LVS deck, so the metal is traced to the cells' pins. The window's margin at SS
is small in every release (1.4 to 1.8 ps). Most of what is left is the derates on the cells
that a lane and its clock do not share. The flow's own stage timing reads the window about
6 ps worse than sign-off, because the layout tool's timer takes the reconvergence credit one
buffer above the fence's leaf (run record Release 1.1 mute ECO, section Window reading). The
ECO's timing step and the window step of releases 2.0 and 2.1 correct for it, and the 1.0
stages are unchanged.

The cell count is well under the planned size even at the largest legal queue depth. The
sizing is recorded in the table of runs (section Sizing), and nothing was added to reach a
count. The design is flat, so flat timing across a hierarchy does not apply.

## Build and test

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the tools
named in `tools/README.rst` (synthesis, layout, simulation and equivalence, with their
versions and the step each one runs), Verilator, KLayout and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command), about 20 minutes: for release 1.0 the model self-test, bench with coverage and mutants, the bench at queue depths 5, 6 and 7, flow through global placement with the floorplan and scan check, equivalence of the placed netlist and early sign-off; for release 1.1 the lock, design and bench of its configuration; for release 2.4 its model self-test, the lock, design and bench of its configuration at 800 ps, its flow through global placement with its floorplan checks and the spare check before the tree, equivalence with the patched RTL and early sign-off. Releases 2.0 to 2.2 run the floorplan, spare and stage scripts that 2.4's flow runs, and 2.4's bench is 2.3's locked bench on 2.4's RTL, so their steps gave way to 2.4's. 2.3 places nothing of its own, so it had no flow step. On a clean clone with an empty HOME at 4 threads it passed 12 steps in 24m05s on commit 742e603, beside a sign-off run and two layout runs |
| `make bench` | the ten bench runs of the 1.0 RTL under the sign-off command |
| `make place` | synthesis through detailed placement |
| `make layout` | through clock trees, routing, the ECO, fill and GDS |
| `make signoff` | for release 2.4 (first), release 1.0, the 1.1 ECO, the 2.0 derivative, the 2.1 grade, 2.2 with spares and decap and the 2.3 metal-only ECO: the whole sign-off on each final layout, the project's own checks (Own sign-off checks, in `checks/`) and each committed per-lane table against the one just built; for the 1.1 ECO also the lane cells and wires, each lane's window and the frozen table against 1.0, for 2.0 to 2.3 the fence structure against 1.0, for 2.1 to 2.3 the duty cycle at 1,000 ps too, for 2.2 the spare and decap checks, for 2.3 the spare check with its used-spare list, the mask comparison, the rerouted nets and the generated files, and for 2.4 the spare and decap checks, the gate structure check and its generated sync case |
| `make eco` | the 1.1 ECO: patched sources, synthesis, cone copy and proof, layout change and GDS under `build/medaka_pgc_mute/` |
| `make eco-timing` | the ECO's own timing at SS and FF, on the ECO and on the 1.0 database |
| `make compact` | release 2.0: synthesis of the patched sources through GDS and pictures under `build/medaka_pgc_compact/` |
| `make compact-window` | release 2.0's timing and per-lane window at SS and FF, after the clock tree and on the final layout |
| `make compact-regions` | planned and placed cell area per region of release 2.0 |
| `make fast` | release 2.1: synthesis for 800 ps through the setup ECO, GDS and pictures under `build/medaka_pgc_fast/` |
| `make fast-paths` | release 2.1's worst paths by class at SS in mode `func`, on the stage that `FAST_PATH_STAGE` names |
| `make fast-window` | release 2.1's per-lane window at SS and FF, after the clock tree and on the final layout |
| `make fast-regions` | planned and placed cell area per region of release 2.1 |
| `make spares` | release 2.2: synthesis, the spare islands before global placement, decap after the tree, through the setup ECO, GDS and pictures under `build/medaka_pgc_spares/` |
| `make spares-paths`, `spares-window` | release 2.2's worst paths by class and its per-lane window, as for 2.1 |
| `make spares-spare-check`, `spares-decap-check` | the spare check (pin by pin, and the 20 um reach) and the decap check (per region, with the droop bound) |
| `make spares-decap-cap` | measures each decap master's capacitance in the circuit simulator and rewrites `spares/decap_cap.tsv` and its deck |
| `make metal` | release 2.3: the patched source and design file, the reference synthesis, the ECO stage on 2.2's final database (edited database, used-spare list, route), GDS and picture under `build/medaka_pgc_metal/` |
| `make metal-edit-proofs` | structure, equivalence and RTL proofs of 2.3's edited netlist before its route |
| `make metal-spare-check`, `metal-masks`, `metal-rerouted` | the spare check with the used-spare list, the mask comparison with 2.2's GDS, and the rerouted nets by kind against 2.2's DEF |
| `make metal-generated` | copies the used-spare list and the crossing entry made from it into `metal_eco/` and `signoff/` (`metal-generated-check` compares them) |
| `make metal-spare-check-test` | the spare check's own cases on scratch copies of 2.2's database (`metal_eco/mask_compare_test.sh` for the mask comparison) |
| `make gated` | release 2.4: the patched source and design file, synthesis, the gates fixed beside their macros before global placement, the layout through the trim and fill, GDS and pictures under `build/medaka_pgc_gated/` |
| `make gated-enable-paths`, `gated-paths`, `gated-window` | release 2.4's enable paths (ENA, SE, `ce_in`, the enable registers' D) at SS on the stage that `GATED_ENABLE_STAGE` names, its worst paths by class and its per-lane window |
| `make gated-gate-check`, `gated-gate-check-test` | the gate structure check of the final netlist, and its own cases on broken copies of it |
| `make gated-cases` | regenerates 2.4's sync case in `gated/cases/` from the reference model (`gated-cases-check` compares it) |
| `make spares-playing` | release 2.2's power and IR over the pulse train, and its stated IR case on that power, which misses 3% on 2.2's grid |
| `make congestion-pictures` | the congestion maps of releases 2.0 and 2.1 (`make congestion-map` for any routed database) |
| `make lane-table` | rebuilds the committed per-lane offset table from the final layout (`eco-lane-table`, `compact-lane-table`, `fast-lane-table`, `spares-lane-table`, `metal-lane-table` and `gated-lane-table` for 1.1, 2.0, 2.1, 2.2, 2.3 and 2.4) |
| `make handoff` | the hand-off views of all seven releases: abstract LEF, SS and FF timing models, netlist, SPEF, SDC (for 2.1 to 2.4 one per mode) and GDS; 2.1's abstract pins are held to 2.0's, 2.2's to 2.1's, 2.3's to 2.2's and 2.4's signal pins to 2.2's, with its supply pins listed |
| `make depth-check` | the bench at queue depths 5, 6 and 7, outside the sign-off bench |
| `make lane-model` | the DAC lane model against sign-off (`LANE_MODEL_SET` picks a candidate search) |
| `make cases` | regenerates the bench's expected streams from the reference model |

`build/` holds every result; it is never committed.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking of each release
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: bench runs, figures, coverage, mutants and what is not covered
- `doc/integration.rst`: notes for chip integration
- `doc/lane_offsets.rst`: DAC lane offsets, the per-lane table of run `release_1_0`, generated by `checks/lane_offsets.py`
- `doc/lane_offsets_1_1.rst`: the per-lane table of release 1.1 (run `release_1_1`)
- `doc/lane_offsets_2_0.rst`: the per-lane table of release 2.0 (run `release_2_0`)
- `doc/lane_offsets_2_1.rst`: the per-lane table of release 2.1 (run `release_2_1`)
- `doc/lane_offsets_2_2.rst`: the per-lane table of release 2.2 (run `release_2_2`)
- `doc/lane_offsets_2_3.rst` and `doc/lane_offsets_2_4.rst`: the per-lane tables of releases 2.3 and 2.4
- `eco/`: the release 1.1 patches and ECO scripts
- `compact/`: release 2.0's settings, pin table, floorplan, grid, window timing and region plan
- `fast/`: release 2.1's constraints, design file, bench patch, settings, grid, tree, setup ECO, hand-off and checks
- `metal_eco/`: release 2.3's patches, ECO stage, checks and generated files
- `gated/`: release 2.4's RTL and recovery patches, design file, settings, gate stage, global placement, grid, enable-path report, checks, sync case and hand-off
- `spares/`: release 2.2's island plan, spare and decap stages, stitching, decap measurement, spare and decap checks, pictures and hand-off
- `runs/`: the table of runs and a record of each run that decided something
