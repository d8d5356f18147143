# Medaka-PGC

Medaka-PGC is one timed pulse generator channel of a qubit control chip. Software loads
pulse descriptors and complex envelopes over APB, and the channel sequencer fires a
descriptor for an absolute start time. At that time the channel plays the envelope under a
CORDIC carrier into its I/Q DAC pair, two complex samples per 1 ns core cycle, as 14-bit
double-data-rate lanes with a forwarded clock per group. The block is flat, in ASAP7, with
sixteen envelope banks and two pulse-table macros.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of run `first_route`, drawn by `make readme-picture`
(signal and clock wires over the cells; the supply mesh and fill are hidden). The bank block
is at the north edge, the pulse table in the south band, control in the west strip and the
DDR fences at the east pins.

## Status

Not signed off. The layout routes clean and passes DRC, LVS, the grid, IR drop, power,
clock and equivalence checks, but the DAC lanes miss their window against the forwarded
clocks at every corner, and the items in `signoff/pending` are open. RTL freeze has not
been declared.

| target | limit | measured | run (commit) |
|---|---|---|---|
| core_clk setup, SS | met | +15 ps (core_clk paths), DAC lanes -61 ps | first_route (5ab6f54) |
| hold, SS and FF | met | core_clk and pclk met; DAC lanes -50 ps at SS, -11 ps at FF | first_route (5ab6f54) |
| DAC lane window | ±30 ps, both edges, SS and FF | 23 of 120 lane edges outside at SS, worst 56 ps; FF inside | first_route, own check (5ab6f54) |
| forwarded-clock duty cycle | 47 to 53% | 47.0 to 47.9% (dac_i_clk, SS) | first_route, own check (5ab6f54) |
| core_clk skew / insertion, SS | 80 / 350 ps | 30 / 231 ps (sign-off); 61 / 251 ps over every sink (own check) | first_route (5ab6f54) |
| samples per cycle | at least 2.0 | 2.00 | bench workload (eba687d) |
| envelope latency | at most 9 cycles | 8 | bench workload (eba687d) |
| outline | 1.5:1, 56% at the floorplan | 137.7 x 208.4 um core, 1.51:1 | first_route (5ab6f54) |
| SLVT share | at most 32% of cells | 8.8% | first_route, own check (5ab6f54) |
| static IR drop | 3% per rail | 0.82% (sign-off, every bank at 2.5 mW); 2.84% VDD, 3.06% VSS in the stated case (estimate) | first_route (5ab6f54) |
| routing | M1 to M7 signals, M8/M9 supply | 0 router violations, 0 DRC | first_route (5ab6f54) |
| placed instances | about 50,000 (estimate) | 30,041 at QUEUE_DEPTH 16 | first_route (5ab6f54) |

The placed instance count is well under the estimate even at the largest legal queue depth;
the sizing is recorded in `runs/README.rst` and not padded.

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
| `make cases` | regenerates the bench's expected streams from the reference model |

`build/` holds every result; it is never committed.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: bench runs, figures, coverage, mutants and what is not covered
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
