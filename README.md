# Medaka-PGC

Medaka-PGC is one timed pulse generator channel of a qubit control chip. Software loads
pulse descriptors and complex envelopes over APB, and the channel sequencer fires a
descriptor for an absolute start time. At that time the channel plays the envelope under a
CORDIC carrier into its I/Q DAC pair, two complex samples per 1 ns core cycle, as 14-bit
double-data-rate lanes with a forwarded clock per group. The block is flat, in ASAP7, with
sixteen envelope banks and two pulse-table macros.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of run `release_1_0`, drawn by `make readme-picture`
(signal and clock wires over the cells; the supply mesh and fill are hidden). The bank block
is at the north edge, the pulse table in the south band, control in the west strip and the
DDR fences at the east pins. The placed cells alone are drawn in `doc/images/placed.png`.

## Status: release 1.1 (and 1.0)

Release 1.1 adds a software mute (CONTROL at 0xC00C, bit 0), made as a functional ECO on the
routed database of release 1.0 (specification, section Release 1.1 ECO; run record
`runs/mute_eco.rst`). Release 1.1 is commit 1500f3b. From a clean checkout, `make signoff` on
that commit (run `release_1_1`) rebuilds the 1.0 layout and the ECO and gives SIGNOFF PASS for
both configurations, `medaka_pgc` (29 checks) and `medaka_pgc-mute` (30 checks), the
project's own checks pass on both databases, and each committed per-lane table equals the one
built for its release. `signoff run --release` on the ECO's configuration also gives SIGNOFF
PASS (30 checks). `make handoff` builds the views of both releases and both read-backs pass. The verdict
lines are in `runs/release_1_1_signoff.txt`. Nothing is open, and no pending list is kept.

The ECO copied 277 cells of the changed registers' cones from the patched netlist and added
3 flops and 1 repair buffer (281 cells), removed 122 gates of the old cones, moved no 1.0
cell, and rerouted 608 nets (739 by the sign-off comparison, the router's own changes
included). The DAC lane cells and their wires are unchanged, and every lane's timed window
slack equals 1.0's at SS and FF (largest change 0.0 ps of the 0.5 ps allowed).

Release 1.0 is commit bdd0804 (run `release_1_0`, `runs/release_1_0_signoff.txt`). `make`
still rebuilds its database exactly, its per-lane table is `doc/lane_offsets.rst`, and its
figures below are unchanged by the ECO except where the 1.1 column says otherwise.

The DAC lanes meet the timed window against their forwarded clocks at SS, TT and FF, after
four layouts with one XOR per lane had missed it at SS. Each lane flop has a complementary
twin, and the layout builds each lane and forwarded clock from two NOR2 stages, so that every
pin edge comes from one flop edge (run record DAC window, section Fifth layout).

RTL freeze was declared at commit eba687d. The DAC lane change of commit 627c318 came after
it, on the sign-off report of run `xor_lanes`, and left the outline unchanged. The outline
that the frozen netlist gave at 56% utilization is a core of 137.754 x 208.440 um in a die
of 142.074 x 212.760 um (30,228 um2); the flow holds it, and the locked limits bound the die
area to it.

Every figure below is from run `release_1_0` (commit bdd0804) and, for 1.1, from run
`release_1_1` (commit 1500f3b).

| target | limit | measured | run (commit) |
|---|---|---|---|
| release 1.1 ECO | cells moved 0; added and removed within twice the estimates (280, 384); lanes unchanged; each lane's window within 0.5 ps of 1.0 | 0 moved, 281 added, 122 removed; 256 lane cells and nets unchanged; largest change 0.0 ps | release_1_1 |
| release 1.1 timing | met | core_clk setup +30.5 ps SS; hold +40.6 ps SS, +11.7 ps FF; window as 1.0 | release_1_1 |
| core_clk setup, SS | met | +30.6 ps | release_1_0 |
| hold, SS and FF | met | +42.0 ps SS, +11.8 ps FF (register paths) | release_1_0 |
| DAC window, timed (±30 ps less 10 ps uncertainty) | met at SS and FF | SS +1.5 ps (setup), +1.7 ps (hold); TT +6.6 / +6.0 ps; FF +8.4 / +8.3 ps | release_1_0 |
| DAC lane offset, raw, both edges | ±30 ps at SS and FF | worst 3.9 ps, 0 of 120 lane edges outside (per-lane table in `doc/lane_offsets.rst`) | release_1_0, own check |
| forwarded-clock duty cycle | 47 to 53% | 50.7 to 51.2% SS, 50.4 to 50.8% FF | release_1_0, own check |
| core_clk skew / insertion, SS | 80 / 350 ps | 32 / 217 ps (sign-off); 66 / 239 ps over every sink with SRAM clock pins (own check) | release_1_0 |
| samples per cycle | at least 2.0 | 2.00 | release_1_0, bench workload |
| envelope latency | at most 9 cycles | 8 | release_1_0, bench workload |
| outline | 1.5:1, 56% at RTL freeze | 137.754 x 208.440 um core, 1.51:1, 56.1% | release_1_0 |
| routing | signals on M1 to M7, M8 and M9 supply | 0 router violations; 0 DRC markers judged in the 66 of 330 windows that the deck ran on; no shorts or opens in the metal traced to the pins (the kit has no LVS deck) | release_1_0 |
| SLVT share | at most 32% of cells | 11.6% | release_1_0, own check |
| static IR drop | 3% per rail | 0.83% (sign-off, every macro at its Liberty power); 1.78% VDD, 1.86% VSS in the stated case (own check) | release_1_0 |
| coverage | 90% of lines and branches | 99.8% lines, 98.8% branches | release_1_0 |
| mutants | 85% of all, 70% of control | 26 of 30, 18 of 20 | release_1_0 |
| cells | 60,000 synthesized cells planned in the limits (about 50,000 placed estimated) | 25,166 synthesized, 31,529 placed at QUEUE_DEPTH 16 | release_1_0 |

The window's margin at SS is small (1.5 ps). Most of what is left is the derates on the
cells that a lane and its clock do not share, and the longer wire from the main pair's gate
to the second stage, which a later placement of the lane can shorten. The flow's own stage
timing reads the window about 6 ps worse than sign-off, because the layout tool's timer
takes the reconvergence credit one buffer above the fence's leaf (run record Release 1.1
mute ECO, section Window reading). The ECO's own timing step corrects for it; the 1.0 stages
are unchanged.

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
| `bash .ci/run` | the landing checks (the test command): model self-test, bench with coverage and mutants, the bench at queue depths 5, 6 and 7, flow through global placement with the floorplan and scan check, equivalence of the placed netlist, early sign-off, and the lock, design and bench of the ECO's configuration |
| `make bench` | the ten bench runs under the sign-off command |
| `make place` | synthesis through detailed placement |
| `make layout` | through clock trees, routing, the ECO, fill and GDS |
| `make signoff` | for release 1.0 and then the 1.1 ECO: the whole sign-off on the final layout, the project's own checks (Own sign-off checks, in `checks/`) and the committed per-lane table against the one just built; for the ECO also the lane cells and wires, each lane's window and the frozen table against 1.0 |
| `make eco` | the 1.1 ECO: patched sources, synthesis, cone copy and proof, layout change and GDS under `build/medaka_pgc_mute/` |
| `make eco-timing` | the ECO's own timing at SS and FF, on the ECO and on the 1.0 database |
| `make lane-table` | rebuilds the committed per-lane offset table from the final layout |
| `make handoff` | the hand-off views of both releases: abstract LEF, SS and FF timing models, netlist, SPEF, SDC and GDS |
| `make depth-check` | the bench at queue depths 5, 6 and 7, outside the sign-off bench |
| `make lane-model` | the DAC lane model against sign-off (`LANE_MODEL_SET` picks a candidate search) |
| `make cases` | regenerates the bench's expected streams from the reference model |

`build/` holds every result; it is never committed.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: bench runs, figures, coverage, mutants and what is not covered
- `doc/integration.rst`: notes for chip integration
- `doc/lane_offsets.rst`: DAC lane offsets, the per-lane table of run `release_1_0`, generated by `checks/lane_offsets.py`
- `doc/lane_offsets_1_1.rst`: the per-lane table of release 1.1 (run `release_1_1`)
- `eco/`: the release 1.1 patches and ECO scripts
- `runs/`: the table of runs and a record of each run that decided something
