# Medaka-PGC

Medaka-PGC is one timed pulse generator channel of a qubit control chip. Software loads
pulse descriptors and complex envelopes over APB, and the channel sequencer fires a
descriptor for an absolute start time. At that time the channel plays the envelope under a
CORDIC carrier into its I/Q DAC pair, two complex samples per 1 ns core cycle, as 14-bit
double-data-rate lanes with a forwarded clock per group. The block is flat, in ASAP7, with
sixteen envelope banks and two pulse-table macros.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of run `xor_lanes`, drawn by `make readme-picture`
(signal and clock wires over the cells; the supply mesh and fill are hidden). The bank block
is at the north edge, the pulse table in the south band, control in the west strip and the
DDR fences at the east pins. The placed cells alone are drawn in `doc/images/placed.png`.

## Status

Not signed off. RTL freeze is declared at commit eba687d. The outline that the frozen
netlist gives at 56% utilization is a core of 137.754 x 208.440 um in a die of
142.074 x 212.760 um (30,228 um2); the flow holds it, and the locked limits bound the die
area to it. The whole sign-off of the latest
layout (run `xor_lanes`, commit 38d56ed) passes 27 checks and fails one: the DAC lanes
miss the timed window against their forwarded clocks at SS by 6.5 ps (setup) and 3.8 ps
(hold), while TT and FF meet it. The raw per-lane offsets are within 13.9 ps of the clock
edge, inside the ±30 ps window, at SS and FF. Four layouts have missed the timed window at
SS; the open items and their cause are in `signoff/pending` and `runs/dac_window.rst`.

| target | limit | measured | run (commit) |
|---|---|---|---|
| core_clk setup, SS | met | +19.1 ps | xor_lanes (38d56ed) |
| hold, SS and FF | met | +22.3 ps SS, +7.3 ps FF (register paths) | xor_lanes (38d56ed) |
| DAC window, timed (±30 ps less 10 ps uncertainty) | met at SS and FF | -6.5 ps SS (setup), -3.8 ps SS (hold); TT +0.5 ps, FF +3.4 ps | xor_lanes (38d56ed) |
| DAC lane offset, raw, both edges | ±30 ps at SS and FF | worst 13.9 ps, 0 of 120 lane edges outside | xor_lanes, own check (38d56ed) |
| forwarded-clock duty cycle | 47 to 53% | 50.6 to 51.4% SS, 50.0 to 50.7% FF | xor_lanes, own check (38d56ed) |
| core_clk skew / insertion, SS | 80 / 350 ps | 27 / 229 ps (sign-off); 65 / 251 ps over every sink with SRAM clock pins (own check) | xor_lanes (38d56ed) |
| samples per cycle | at least 2.0 | 2.00 | bench workload (38d56ed) |
| envelope latency | at most 9 cycles | 8 | bench workload (38d56ed) |
| outline | 1.5:1, 56% at RTL freeze | 137.754 x 208.440 um core, 1.51:1, 56.1% | xor_lanes (38d56ed) |
| routing | signals on M1 to M7, M8 and M9 supply | 0 router violations, 0 DRC, LVS clean | xor_lanes (38d56ed) |
| SLVT share | at most 32% of cells | 9.2% | xor_lanes, own check (38d56ed) |
| static IR drop | 3% per rail | 0.83% (sign-off, every bank at 2.5 mW); 1.78% VDD, 1.88% VSS in the stated case (own check) | xor_lanes (38d56ed) |
| coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | xor_lanes (38d56ed) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | xor_lanes (38d56ed) |
| placed instances | about 50,000 (estimate) | 30,143 at QUEUE_DEPTH 16 | xor_lanes (38d56ed) |

The placed instance count is well under the estimate even at the largest legal queue depth.
The sizing is recorded in `runs/README.rst`, and nothing was added to reach a count. The
design is flat, so flat timing across a hierarchy does not apply.

## Build and test

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the tools
named in `tools/README.rst` (synthesis, layout, simulation and equivalence, with their
versions and the step each one runs), Verilator, KLayout and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): model self-test, bench with mutants, flow through global placement with the floorplan and scan check, equivalence of the placed netlist, early sign-off |
| `make bench` | the ten bench runs under the sign-off command |
| `make place` | synthesis through detailed placement |
| `make layout` | through clock trees, routing, the ECO, fill and GDS |
| `make signoff` | the whole sign-off on the final layout, then the project's own checks (`checks/README.rst`) |
| `make handoff` | the hand-off views: abstract LEF, SS and FF timing models, netlist, SPEF, SDC and GDS |
| `make depth-check` | the bench at queue depths 5, 6 and 7, outside the sign-off bench |
| `make cases` | regenerates the bench's expected streams from the reference model |

`build/` holds every result; it is never committed.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: bench runs, figures, coverage, mutants and what is not covered
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
