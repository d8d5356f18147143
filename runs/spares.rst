Release 2.2, spare cells and decap
==================================

Release 2.1 with spare-cell islands and decap, laid out afresh on 2.1's frame
(specification, section Release 2.2, spare cells and decap). The runs:

* ``spares_trial``, the working tree before commit 5feb0ad: 2.1's final
  database with the 43 islands of the first plan added unplaced and each
  spare flop spliced into a chain, signed off with ``--only
  structure,equiv,rtl`` to see how the proofs take spare flops. All three
  passed with no new entry.
* ``spares_1``, the working tree at commit 55d5452: the first and only
  layout. Its whole sign-off passed
  every check but ``record``, which had no row yet, and a second run with
  ``--record`` wrote the row. Every own check passed. This layout is release
  2.2.
* ``release_2_2``, a clean checkout of commit 3fae4a8, whose layout inputs
  were last changed at ee292c6: ``make signoff`` of all five releases,
  ``signoff run --release`` of 2.2 and ``make handoff``
  (``release_2_2_signoff.txt``). The five final DEFs equal those of
  ``release_2_1`` and ``spares_1``.

The layout took about five minutes from synthesis to GDS on 8 threads, as
2.1's did. The 2.1 column below is run ``fast_2`` (reproduced by
``release_2_1``).

Islands
-------

The plan (``spares/island_plan.py``, from the floorplan) came before the
first layout and was changed once by the review (rows H4 and K6 of the
design review): the east region's spans now run to the fence edges, which
takes the count from 43 to 45, and the read-back covers every site. The
spare stage placed every island exactly where the plan put it.

============== ======= ======= ================ ===================
region         planned placed  largest shift    worst reach (final)
============== ======= ======= ================ ===================
control strip  10      10      0 um
channel A      10      10      0 um
channel B      9       9       0 um
east region    11      11      0 um
south-east     5       5       0 um
all            45      45      0 um             18.4 um (``XNOR2``)
============== ======= ======= ================ ===================

The spare check on the final database:

::

    Spare flops by clock: core_clk 80, pclk 10
      xnor2          45 spares,  33966 cells, worst 18.360 um at input3557 (2.457, 2.295)
      flop_core_clk  80 spares,  33422 cells, worst 17.064 um at hold5447 (2.673, 79.515)
      flop_pclk      10 spares,    558 cells, worst 15.876 um at hold3459 (2.511, 117.855)
    CHECK spares PASS 45 islands, 810 cells, worst reach 18.360 um (xnor2)

It failed on a copy of that database with channel A's islands removed
("25 failures ... island spare_10 (channel_a) is missing", 8,169 cells beyond
20 um, worst 49.2 um) and on one with ``spare_12_flop_a``'s SE moved to its
tie-low net ("spare_12_flop_a/SE comes from spare_12_tielo/L, not
scan_en"). Repair had put inverter pairs on five spare scan links by the
tree stage, so the check traces SI and QN through buffers and inverters with
an even number of inversions (row H1). No spare flop was resized, hung on a
fence leaf or left at a chain's tail.

Decap
-----

The capacitance of each master, from ``make spares-decap-cap`` (AC at 1 MHz
on the 0.7 V supply, the kit's extracted netlist and TT models, ngspice-45):

============= ========= ======= =========
master        width     C       per area
============= ========= ======= =========
DECAPx10      1.188 um  5.36 fF 16.7 fF/um²
DECAPx6       0.756 um  3.25 fF 15.9 fF/um²
DECAPx4       0.540 um  2.19 fF 15.0 fF/um²
DECAPx2       0.324 um  1.13 fF 13.0 fF/um²
DECAPx1       0.216 um  0.56 fF 9.6 fF/um²
============= ========= ======= =========

The result is flat within 0.01% from 1 kHz to 100 MHz, and a slow supply
ramp gave the same within 0.2%. The kit's pre-layout netlist gives about a
third less, its wiring aside. The script failed on a netlist without
``DECAPx4`` ("decap_cap: FAIL DECAPx4_ASAP7_75t_R not found") and on an
empty model file. The model card's ``version``, ``coremod``, ``capmod`` and
``nseg`` are not read by the simulator's model, which was left as it is.

The decap stage placed 13,098 cells after the tree. Per region, from the
decap check on the final layout with the sign-off power of the 800 ps
workload (the droop is the bound of the specification, with the decap
alone supplying one cycle's charge):

============== ======= ======== ======== ========= ========== ==========
region         cells   area     C        free left cell power droop bound
============== ======= ======== ======== ========= ========== ==========
control strip  3,306   765.9 um² 12.37 pF 45.6%     1.18 mW    109 mV
channel A      2,416   520.3 um² 8.33 pF  56.9%     1.08 mW    149 mV
channel B      2,328   502.0 um² 8.04 pF  58.1%     1.53 mW    218 mV
east region    3,222   767.0 um² 12.42 pF 45.1%     0.85 mW    78 mV
east + fences  3,222   767.0 um² 12.42 pF           1.56 mW    144 mV
south-east     1,826   443.9 um² 7.21 pF  43.7%     0.48 mW    76 mV
all            13,098  2,999 um² 48.37 pF 50.0%     5.84 mW    138 mV
============== ======= ======== ======== ========= ========== ==========

"Free left" is the share of each region's free sites after the tree that
the decap left open (the stage's own report). The routed-database ECO put
1,522 hold buffers and 277 resized cells into that reserve (2.1: 1,482 and
202) and legalized them with no failure, and the trim stage removed one
buffer. The bounds are large because the decap is small
against the cells' own and the grid's capacitance, which the estimate leaves
out. Channel B, with the mixer, has the most power for its decap.

The check failed on a copy of the layout with one decap moved into a bank's
halo, one moved into fence ``ddr_i``, and one moved 0.7 um east of bank 0's
pin edge ("decap_1 lies within 2.0 um of the pin edge of
u_envelope_reader.gen_bank[0].u_bank.u_macro").

Layout
------

``spares_1`` followed 2.1's flow with the spare stage before global
placement and the decap stage after the tree. It was judged at each stage
against ``fast_2``:

============================ ================ ================
stage, SS, mode func         ``fast_2``       ``spares_1``
============================ ================ ================
placement, ideal clocks      -13.4 ps (55)    -26.5 ps (64)
tree, scan_en to the fences  -26.9 ps         -26.0 ps
tree, fire and sync inputs   +22.2 ps         +36.8 ps
tree, register to register   +11.5 ps         +12.8 ps
global route                 -9.3 ps (64)     -7.2 ps (33)
final (flow's report)        +3.1 ps          +7.6 ps
============================ ================ ================

The misses before routing are the scan-enable paths to the 64 falling-edge
lane flops, which the tree's held buffers close once routed, as in 2.1. The
first global-route pass overflowed on 7,248 tracks (2.1: 7,439) and ended
with none. The router left no violation, so no further layout was needed.
The sync input ``sync_time[16]`` has +3.2 ps at sign-off, against
``sync_time[20]``'s +4.1 ps in 2.1, and the DAC window is 0.19 ps thinner
at SS.

The congestion map (``make spares-congestion-picture``,
``doc/images/congestion_2_2.png``) reads 13.0% of the M2 to M7 tracks in use
against 2.1's 12.7%, with no gcell over capacity.

Before and after
----------------

Sign-off figures of ``spares_1`` against ``fast_2`` (release 2.1), and the
project's own checks where marked.

================================== ============================== ==============================
figure                             2.1                            2.2
================================== ============================== ==============================
setup, SS, func                    +4.1 ps (sync input)           +3.2 ps (sync input)
setup, SS, func_base               +73.0 ps                       +56.3 ps (scan_en to a spare SE)
hold, SS / FF, both modes          +32.8 / +10.2 ps               +27.5 / +10.5 ps
setup and hold, shift, SS          +325.9 / +32.8 ps              +336.6 / +27.5 ps
DAC window SS, setup / hold        +1.83 / +1.64 ps               +1.64 / +1.55 ps (both modes)
DAC window TT                      +6.73 / +5.95 ps               +6.69 / +5.98 ps
DAC window FF                      +8.26 / +8.26 ps               +8.22 / +8.27 ps
raw lane offsets, worst            3.9 ps                         4.0 ps
duty cycle, SS and FF              50.3 to 51.6% (800 ps)         50.4 to 51.4% (800 ps)
                                   50.3 to 51.3% (1,000 ps)       50.3 to 51.1% (1,000 ps)
skew / insertion, own check        44.9 / 242.7 ps                45.6 / 247.8 ps
clock skew / latency, sign-off     29.2 / 217.6 ps                31.8 / 223.4 ps
port registers from mean arrival   14.6 ps                        16.2 ps (limit 40 ps)
power at TT, workload              68.37 mW (cells 5.52 mW)       68.69 mW (cells 5.84 mW)
IR, sign-off case                  1.07%                          0.97%
IR, stated case (own check)        16.1 / 19.0 mV                 16.3 / 19.2 mV (2.32 / 2.74%)
cells, synthesized                 27,446                         27,446
placed cells without spares        34,666                         34,689
placed cells with spares           34,666                         35,499
placed cells with spares and decap 34,666                         48,597
cell area                          5,533.3 um²                    5,641.8 um² (spares 102.4)
decap                              none                           13,098 cells, 2,999 um², 48.4 pF
SLVT, floorplan check              18.2%                          18.0% (spares in)
SLVT, functional cells             18.2%                          18.4%
starting utilization               65.9%                          65.9%
wire length                        278,277 um                     283,666 um
first-pass overflow, final         7,439 tracks, 0                7,248 tracks, 0
router violations, DRC markers     0, 0                           0, 0
scan chains                        248, 6 x 977, 978              258, 3 x 988, 4 x 989
================================== ============================== ==============================

Unchecked and left open
-----------------------

* The droop figures are an upper bound with the decap alone, not a
  simulation of the supply, and they judge nothing.
* The decap capacitance is the TT figure at 27 C with every device on. No
  other corner was simulated.
* The reset X-check reads the synthesized netlist, which holds no spares.
* The proofs hold the spares in mode func only. Their clocks, scan wiring and
  ties rest on the spare check, and their use in a real ECO is untried.
* The hand-off read-back does not compare the chain lengths. The scan shift
  check reads them from the final netlist.
* The sync input ``sync_time[16]`` has +3.2 ps of setup at SS, 0.9 ps less
  than 2.1's worst.
