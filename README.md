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

## Status: release 1.0

Release 1.0 is commit bdd0804. From a clean checkout, `make signoff` on that commit (run
`release_1_0`) gives SIGNOFF PASS with 29 checks passing and none failing, the project's own
checks all pass, and the committed per-lane table equals the one it builds. Later commits
change only documents, the tools' step table and the generator's choice of which files name
the table's commit, not the design, its constraints or its flow.
`signoff run --release` on the same build also gives SIGNOFF PASS (29 checks). `make handoff`
builds every hand-off view and its read-back passes (26 items). The verdict lines are in
`runs/release_1_0_signoff.txt`. Nothing is open, and no pending list is kept.

The DAC lanes meet the timed window against their forwarded clocks at SS, TT and FF, after
four layouts with one XOR per lane had missed it at SS. Each lane flop now has a
complementary twin, and the layout builds each lane and forwarded clock from two NOR2
stages, so that every pin edge comes from one flop edge (run record DAC window, section
Fifth layout). The layout is the one of run `nor_lanes`, which the release run reproduced.

RTL freeze was declared at commit eba687d. The DAC lane change of commit 627c318 came after
it, on the sign-off report of run `xor_lanes`, and left the outline unchanged. The outline
that the frozen netlist gave at 56% utilization is a core of 137.754 x 208.440 um in a die
of 142.074 x 212.760 um (30,228 um2); the flow holds it, and the locked limits bound the die
area to it.

Every figure below is from run `release_1_0` (commit bdd0804).

| target | limit | measured | run (commit) |
|---|---|---|---|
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
timing reads the window about 6 ps worse than sign-off, and that difference has not been
traced.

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
| `bash .ci/run` | the landing checks (the test command): model self-test, bench with coverage and mutants, the bench at queue depths 5, 6 and 7, flow through global placement with the floorplan and scan check, equivalence of the placed netlist, early sign-off |
| `make bench` | the ten bench runs under the sign-off command |
| `make place` | synthesis through detailed placement |
| `make layout` | through clock trees, routing, the ECO, fill and GDS |
| `make signoff` | the whole sign-off on the final layout, then the project's own checks (Own sign-off checks, in `checks/`), then the committed per-lane table against the one just built |
| `make lane-table` | rebuilds the committed per-lane offset table from the final layout |
| `make handoff` | the hand-off views: abstract LEF, SS and FF timing models, netlist, SPEF, SDC and GDS |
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
- `runs/`: the table of runs and a record of each run that decided something
