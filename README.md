# Medaka-PGC

Medaka-PGC is one timed pulse generator channel of a qubit control chip. Software loads
pulse descriptors and complex envelopes over APB, and the channel sequencer fires a
descriptor for an absolute start time. At that time the channel plays the envelope under a
CORDIC carrier into its I/Q DAC pair, two complex samples per core cycle, as 14-bit
double-data-rate lanes with a forwarded clock per group. The block is flat, in ASAP7, with
sixteen envelope banks and two pulse-table macros (eight 256x128 banks from 3.0 on). Releases
1.0 and 1.1 run at 1.0 GHz on the requirements' outline, 2.0 on a 13.5% smaller one, and 2.1
to 3.0 at 1.25 GHz on 2.0's.

![Floorplan of release 2.4](doc/images/floorplan_2_4.png)

Release 2.4's floorplan (`make gated-floorplan-picture`, run `release_2_4b`): four bank
columns over the pulse tables, each macro's clock gate (green) at its clock pin, the control
logic in the west strip and the output stage and DDR fences at the DAC pins on the east edge.
3.0's floorplan and every routed picture are listed in `doc/releases.rst`.

## Status

| release | what it is | commit | run | verdict | open items |
|---|---|---|---|---|---|
| 3.0 | 2.4 with eight 256x128 envelope banks and read-modify-write commits, with the STATUS fix, laid out again | f157294 | `wide_4`, `status_clean` | SIGNOFF FAIL with `--release` on the open item alone, own checks pass | mutants (tool row) |
| 2.4.1 | 2.4 with the STATUS fix as a metal-only ECO | b3f681f | `status_clean` | SIGNOFF PASS with `--release`, own checks pass but one | DEF comparison finds one more net (listed), release gate under the 1% rule, review row U2 |
| 2.3.1 | 2.3 with the STATUS fix as a metal-only ECO | b3f681f | `status_clean` | SIGNOFF PASS with `--release`, own checks pass but one | lane table 0.1 ps off 2.3's (listed), stated IR case missed while playing |
| 2.2.1 | 2.2 with the STATUS fix as a metal-only ECO | b3f681f | `status_clean` | SIGNOFF PASS with `--release`, own checks pass but one | lane table 0.1 ps off 2.2's (listed), stated IR case missed while playing |
| 2.1.1 | 2.1 with the STATUS fix as a metal-only ECO | b3f681f | `status_clean` | SIGNOFF PASS with `--release`, own checks pass | stated IR case missed while playing |
| 2.0.1 | 2.0 with the STATUS fix as a metal-only ECO | b3f681f | `status_clean` | SIGNOFF PASS with `--release`, own checks pass but one | lane table 0.1 ps off 2.0's (listed) |
| 1.1.1 | 1.1 with the STATUS fix as a metal-only ECO | b3f681f | `status_clean` | SIGNOFF PASS with `--release`, own checks pass | none |
| 1.0.1 | 1.0 with the STATUS fix as a metal-only ECO | b3f681f | `status_clean` | SIGNOFF PASS with `--release`, own checks pass | none |
| 1.0 to 2.4 | superseded by 1.0.1 to 2.4.1; make rebuilds their layouts as the ECOs' start | as before | `release_3_0` | SIGNOFF PASS, `--release` PASS in `release_3_0` | STATUS hides the core bits after an APB reset alone |

Releases 1.0.1 to 2.4.1 replace 1.0 to 2.4, which hid the sticky core bits of STATUS from
the first read after an APB reset alone; each is its base release with the synchronizer's
reset removed by a metal-only ECO (`status_fix/`, `runs/status.rst`), and 3.0 takes the same
fix in its source and is laid out again. The clean run `status_clean` is a clean checkout of
commit 9739fb6 with `build/` empty, in which `make signoff SIGNOFF_ARGS=--release` signed off
all eight current releases with the release bars, then `make handoff` built every release's
views (`runs/status_clean_signoff.txt`). It gave SIGNOFF PASS for 1.0.1 to 2.4.1 and FAIL for
3.0 on its listed mutant row alone, and its fifteen final DEFs equal those of runs
`status_eco` and `wide_4` byte for byte. The own checks pass but for four listed misses.
1.0 to 2.4 were last signed off in the clean run `release_3_0`
(`runs/release_3_0_signoff.txt`), and `make signoff-superseded` signs them off again. Each
release's record is in `doc/releases.rst`.


Open and noted:

- Release 3.0 (runs `wide_4`, `status_clean`; `runs/wide.rst`, `runs/status.rst`) passes
  every sign-off check but mutants: with `--release` its own bench catches 25 of 30 (bar 85%),
  the same five survivors as before the fix, open in `signoff/pending`. They are explained in
  `doc/verification.rst`, no output can see them, and two are for the check's rule on unused
  reads, whose proof stopped again at its fixed 12 s CPU limit, so that row starts with
  "tool:", `make wide-enable-assert-test` stands in for the enable mutants, and `--release`
  cannot pass. On the new layout the cells draw 20.12 mW over the pulse train (goal 20.4 mW).
- Releases 2.1.1, 2.2.1 and 2.3.1, like 2.1, 2.2 and 2.3, miss the stated IR case while
  playing at 1.25 GHz (23.6 to 23.7 mV on VDD, 26.5 to 29.2 mV on VSS, against 21 mV, run
  `playing_1` on the base layouts). Their signed-off figures stand on the whole-run basis, and
  2.4.1 holds the case while playing (15.1 / 17.4 mV on 2.4). 1.0, 1.1 and 2.0 hold it at
  2.85% and 2.96% (integration notes, section Every release while playing). The playing runs
  were not repeated on 1.0.1 to 2.4.1, whose cells and wires differ from their bases' only in
  seven nets.
- 2.4's release gate in the carrier gains 0.2% of the block, under the 1% that a change must
  gain, and stays because the layout was built with it. The enable registers take the reset's
  next value from the reset synchronizer's first stage (review row U2). Both hold for 2.4.1.
- Own-check misses, listed in `signoff/pending`: 2.4.1's DEF comparison finds one net besides
  the seven that its ECO reroutes (the router moved one M2 pin access of `_26523_` by 36 nm;
  2.4.1 re-cuts M2 to M6 for its own nets anyway); and the lane tables of 2.0.1, 2.2.1 and
  2.3.1 differ from their bases' by 0.1 ps in 76, 37 and 6 of 120 entries, with every lane's
  timed window slack unchanged. In 2.0.1 that comes from the rerouted nets' coupling to the
  clock nets. Each release's own table (`doc/lane_offsets_1_0_1.rst` to
  `doc/lane_offsets_2_4_1.rst`) holds exactly.
- In 1.0.1, 1.1.1, 2.2.1 and 2.3.1 the gate that drove the synchronizer's reset is left with
  no load, since the ECO adds and removes no cell.
- Every power figure is an estimate from zero-delay activity and the kit's macro model.

## Targets

The current releases in the clean run `status_clean`, whose figures equal run `status_signoff`'s but the simulation times, mode `func` (1.0 ns for 1.0.1 to 2.0.1, 0.8 ns
for 2.1.1 to 3.0): setup is the worst `core_clk` path at SS, hold the worst of `core_clk` and
`pclk` at SS and FF, and the DAC window the sign-off's setup and hold figures. Power is over
the whole workload run for 1.0.1 to 2.3.1 and over the pulse train for 2.4.1 and 3.0, at TT.

| figure | 1.0.1 | 1.1.1 | 2.0.1 | 2.1.1 | 2.2.1 | 2.3.1 | 2.4.1 | 3.0 |
|---|---|---|---|---|---|---|---|---|
| verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | FAIL: mutants |
| `core_clk` setup, SS | +30.6 ps | +30.5 ps | +30.2 ps | +4.1 ps | +3.2 ps | +3.2 ps | +15.0 ps | +1.1 ps |
| hold, SS / FF | +42.0 ps / +11.8 ps | +40.6 ps / +11.7 ps | +39.2 ps / +10.6 ps | +32.8 ps / +10.2 ps | +27.5 ps / +10.5 ps | +27.5 ps / +10.5 ps | +36.6 ps / +8.5 ps | +36.2 ps / +10.2 ps |
| DAC window, setup / hold | +1.54 / +1.68 ps | +1.54 / +1.68 ps | +1.64 / +1.41 ps | +1.83 / +1.64 ps | +1.64 / +1.55 ps | +1.64 / +1.55 ps | +1.81 / +1.56 ps | +1.10 / +1.64 ps |
| mutants, all / control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 25 of 30, 18 of 20 |
| cells, synthesized / placed | 24,934 / 31,529 | 25,050 / 31,688 | 25,050 / 31,450 | 27,179 / 34,666 | 27,179 / 35,499 | 27,378 / 35,499 | 27,071 / 34,752 | 27,466 / 35,681 |
| static IR drop, sign-off | 0.83% | 0.83% | 0.85% | 1.07% | 0.97% | 0.97% | 0.89% | 0.89% |
| power, sign-off workload | 55.31 mW | 55.31 mW | 55.38 mW | 68.37 mW | 68.69 mW | 68.69 mW | 27.06 mW, cells 20.18 | 24.34 mW, cells 20.12 |

The other rows were not tabulated again for 1.0.1 to 2.4.1, whose ECO moves no cell and
changes seven nets. Against the base releases' figures in the table below, the synthesized
cell count differs, because it comes from a new synthesis of the fixed source, and so do
2.4.1's setup and DAC-window hold (+15.0 and +1.56 ps against 2.4's +14.5 and +1.57 ps);
every other figure above equals its base's.

The table below is that of the base releases, each column from the sign-off of the run that its
head names, for mode `func`
(1.0 ns for 1.0 to 2.0, 0.8 ns for 2.1 to 3.0). The playing rows are from run `playing_1`
(3.0: `playing_4`; `make playing`, `runs/playing.rst`), and the clean run `release_3_0` rebuilt
the final DEFs of 1.0 to 3.0 byte for byte. The runs' commits are bdd0804 (`release_1_0`), 1500f3b (`release_1_1`),
9cb9753 (`release_2_0`), 32efe91 (`fast_2`), 55d5452 (`spares_1`), f6c69d8 (`metal_2`),
742e603 (`gated_3`), 736b418 (`playing_1`), 3c666b5 (`wide_3`) and bfb38f1 (`playing_4`). The whole-run
power and stated case of 2.4 and 3.0 are from their playing runs, since both are signed off
over the pulse train. The whole record, with `func_base` and FF figures, is in
`doc/releases.rst`.

| target | limit | 1.0 `release_1_0` | 1.1 `release_1_1` | 2.0 `release_2_0` | 2.1 `fast_2` | 2.2 `spares_1` | 2.3 `metal_2` | 2.4 `gated_3` | 3.0 `wide_3` |
|---|---|---|---|---|---|---|---|---|---|
| die area | 30,228 um2 (1.x), 26,200 um2 (2.x) | 30,228 um2 | 30,228 um2 | 26,151 um2 | 26,151 um2 | 26,151 um2 | 26,151 um2 | 26,151 um2 | 26,151 um2 |
| `core_clk` setup, SS | met | +30.6 ps | +30.5 ps | +30.2 ps | +4.1 ps | +3.2 ps | +3.2 ps | +14.5 ps | +0.2 ps |
| hold, SS / FF | met | +42.0 / +11.8 ps | +40.6 / +11.7 ps | +39.2 / +10.6 ps | +32.8 / +10.2 ps | +27.5 / +10.5 ps | +27.5 / +10.5 ps | +36.6 / +8.5 ps | +38.6 / +9.6 ps |
| DAC window at SS, setup / hold | met at SS, TT and FF | +1.5 / +1.7 ps | as 1.0 | +1.64 / +1.41 ps | +1.83 / +1.64 ps | +1.64 / +1.55 ps | +1.64 / +1.55 ps | +1.81 / +1.57 ps | +1.65 / +1.32 ps |
| forwarded-clock duty | 47 to 53% | 50.4 to 51.2% | 50.4 to 51.2% | 50.2 to 51.5% | 50.3 to 51.6% | 50.4 to 51.4% | 50.4 to 51.4% | 50.5 to 51.6% | 50.4 to 52.5% |
| skew / insertion, every sink | 80 / 350 ps | 66 / 239 ps | 66 / 239 ps | 58.5 / 238.8 ps | 44.9 / 242.7 ps | 45.6 / 247.8 ps | 45.6 / 247.8 ps | 44.7 / 261.5 ps | 63.7 / 274.6 ps |
| samples per cycle, envelope latency | at least 2.0, at most 9 cycles | 2.00, 8 | 2.00, 8 | 2.00, 8 | 2.00, 8 | 2.00, 8 | 2.00, 8 | 2.00, 8 | 2.00, 8 |
| SLVT share | at most 32% | 11.6% | 11.5% | 9.4% | 18.2% | 18.0% | 18.0% | 20.5% | 12.0% |
| cell power, whole run / playing (`playing_1`) | none | 4.56 / 15.43 mW | 4.57 / 15.44 mW | 4.63 / 15.59 mW | 5.52 / 20.63 mW | 5.84 / 21.00 mW | 5.84 / 21.00 mW | 5.33 / 20.18 mW | 5.29 / 20.31 mW (goal 20.4) |
| static IR drop, sign-off | 3% per rail | 0.83% | 0.83% | 0.85% | 1.07% | 0.97% | 0.97% | 0.89% (pulse train) | 0.85% (pulse train) |
| stated IR case, whole run, VDD / VSS | 21 mV (3%) | 12.5 / 13.0 mV | 12.5 / 13.0 mV | 13.1 / 16.4 mV | 16.1 / 19.0 mV | 16.3 / 19.2 mV | 16.3 / 19.2 mV | 10.4 / 13.3 mV | 11.7 / 13.8 mV (3.0 mapping) |
| stated IR case, playing, VDD / VSS (`playing_1`) | 21 mV (3%) | 17.7 / 20.0 mV | 17.8 / 20.0 mV | 18.3 / 20.7 mV | **23.6 / 26.5 mV, missed** | **23.7 / 29.2 mV, missed** | **23.7 / 29.2 mV, missed** | 15.1 / 17.4 mV | 17.1 / 17.6 mV (3.0 mapping) |
| coverage, lines / branches | 90% | 99.8 / 98.8% | 99.8 / 98.8% | 99.8 / 98.8% | 99.8 / 98.8% | 99.8 / 98.8% | 99.8 / 98.8% | 99.8 / 98.8% | 99.8 / 98.8% |
| mutants, all / control | 26 of 30, 14 of 20 | 26, 18 | 26, 18 | 26, 18 | 26, 18 | 26, 18 | 26, 18 | 26, 18 (own bench, `release_2_4b`) | **25**, 18 (own bench, `wide_3` and `release_3_0`, open) |
| cells, synthesized / placed | about 50,000 placed estimated | 25,166 / 31,529 | 25,182 / 31,688 | 25,182 / 31,450 | 27,446 / 34,666 | 27,446 / 35,499 (48,597 with decap) | as 2.2 | 26,870 / 34,752 (47,780 with decap) | 27,323 / 35,482 (46,630 with decap) |
| routing | signals M1 to M7 | 0 violations | 0 violations | 0 violations | 0 violations | 0 violations | 0 violations | 0 violations | 0 violations |

## Build and test

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the tools
named in `tools/README.rst` (synthesis, layout, simulation and equivalence, with their
versions and the step each one runs), Verilator, KLayout and the `signoff` command, which is
the project's sign-off.

- `bash .ci/run` is the test command: the CI checks, in three groups side by side. 3.0's group
  (8 threads) runs its model self-test, its case check, its enable assertion test and its
  bench with coverage and mutants, while its bench patch is not locked. 1.0.1's group (6
  threads) runs the model self-test, 1.0.1's bench with coverage and mutants, the queue depth
  check and the seven configurations of 1.0.1 to 2.4.1 against their generator. The third (2
  threads) runs the flows of 1.0 and 3.0 through global placement with their floorplan, scan
  and spare checks, each placed netlist's equivalence and early sign-off, and 1.1.1's bench.
  The steps of 2.0 to 2.4 gave way: 3.0's flow runs their stage scripts, and 3.0's bench
  applies their bench patches, 2.4's now locked. Alone on a clean clone with an empty HOME
  it passed 16 steps in 17m15s on commit 6ac2fcc; the commits after it change documents
  only.
- `make` builds every release's layout from the committed files into `build/`, and `make
  signoff` signs the current releases off with the project's own checks (`checks/README.rst`);
  `make signoff-superseded` signs off 1.0 to 2.4.
- `make handoff` builds the hand-off views of every release, 1.0.1 to 2.4.1 included, and
  `make playing` measures 1.0 to 3.0 over their pulse trains.
- The other targets are listed in `doc/releases.rst`, section Make targets.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking of each release
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/verification.rst`: bench runs, coverage, mutants and what is not covered
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review table
- `doc/releases.rst`: each release's record, figures, pictures and make targets
- `doc/lane_offsets*.rst`: the per-lane DAC tables, one per release
- `runs/`: run records and the sign-off lines of every clean run
