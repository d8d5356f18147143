Release 2.1, the 1.25 GHz grade
===============================

Release 2.0's function, outline, macro places, pins, fences and M8/M9 mesh
were closed with ``core_clk``, ``fwd_i`` and ``fwd_q`` at 800 ps
(specification, section Release 2.1, the 1.25 GHz grade). The runs:

* ``fast_trial``, the working tree before commit ddf1788: synthesis for
  800 ps, release 2.0's floorplan and grid, the 1.0 tree script. Routed to read
  the scan-enable paths after extraction.
* ``fast_1``, commit ddf1788: a scan-enable branch that repair was free to
  rebuild, release 2.0's grid, whole sign-off.
* Four tree-stage trials on working trees between ddf1788 and 1de1db6, each
  routed (section Scan enable).
* ``fast_2``, layout inputs at commit 1b3c7c7: the grade's own grid, held
  scan-enable buffers per half fence and the setup ECO on the routed
  database. Its whole sign-off passed every check but ``record``, which had
  no row yet. A second run with ``--record`` wrote the row. This layout is
  release 2.1.
* ``release_2_1``, a clean checkout of commit 32efe91: ``make signoff`` of
  all four releases, ``signoff run --release`` of the grade and ``make
  handoff``, all passing (``release_2_1_signoff.txt``). The four final DEFs
  equal those of ``release_2_0`` and ``fast_2``.

Each run took about five minutes from synthesis to GDS on 8 threads. The
2.0 column below is run ``compact_2`` (reproduced by ``release_2_0``).

Trial paths
-----------

Synthesis for 800 ps gave 27,464 cells against 25,210 at 1,000 ps, with
16,034.3 um² of Liberty area (macros in) against 15,832.3 um². Its own
estimate, with ideal clocks and wires by fan-out, read -403.9 ps against
-466.9 ps at 1,000 ps, which the layout's repair closes in both. The trial
was read at the clock tree stage at SS in mode ``func``, with scan flops,
clock gates, derates and uncertainty (``make fast-paths``):

::

    stage cts, SS, mode func (func.sdc), propagated clocks
    class                                  wns_ps  failing  worst
    scan_in to the fences                     8.2        0  scan_in[5] -> u_ddr_i.fall_q_n[10]$_SDFF_NP1_/SI
    scan_en to the fences                   -34.8       64  scan_en -> u_ddr_i.fall_q[11]$_SDFF_NP0_/SE
    fire and sync inputs                     27.0        0  sync_time[17] -> u_time_base.sync_time_q[17]$_DFF_P_/D
    fire_ready                               84.2        0  u_fire_unit.fire_ready$_DFF_P_/QN -> fire_ready
    register to register                     10.7        0  u_gate_queue.read_pointer[0]$_DFFE_PP_/QN -> u_fire_unit.fire_ready$_DFF_P_/D
    into SRAM macros                         56.1        0  u_env_queue.read_pointer[0]$_DFFE_PP_/QN -> ...gen_bank[15].u_bank.u_macro/addr_in[0]
    out of SRAM macros                      233.6        0  ...gen_bank[4].u_bank.u_macro/rd_out[17] -> u_envelope_reader.channel_word[0][17]$_DFF_P_/D

Per unit, the worst register paths were the fire unit (+10.7 ps), the
carrier's CORDIC (+14.8 ps) and the mixer (+15.3 ps). Every path but one
class met, so the RTL is unchanged. The one class is the half-cycle path
from ``scan_en`` to the 64 falling-edge lane flops. Routed with the 1.0 tree
script, it read -7.7 ps (46 endpoints), while ``scan_in`` to the chain heads
read +59.2 ps. The budgets at 800 ps are in the specification. The
plan's 185 ps for the scan-in path leaves out the lane flops' clock, which
arrives about 30 ps before the mean arrival from which the input delay
counts, so about 150 ps remain from the pin.

Regions
-------

``make fast-regions`` takes the units' areas from the trial's own global
placement (5,023.2 um², against 4,814.7 um² in 1.0's placement that 2.0's
plan used) and shares the grown carrier and mixer into channel A and the east
region. Figures are cell area over free area, taps aside:

============== ========= ========= ================== ============== ==============
region         free um²  planned   fast_2, global pl. fast_2, final  2.0, final
============== ========= ========= ================== ============== ==============
control strip  2,799     47.5%     40.0%              46.9%          38.5%
channel A      2,712     40.9%     49.0%              57.3%          52.8%
channel B      2,406     47.5%     45.7%              47.0%          44.5%
east region    2,306     32.7%     38.3%              39.4%          36.6%
south-east     1,339     44.4%     36.9%              37.7%          43.3%
DDR fences     322       29.6%     27.4%              37.9%          37.3%
all            11,884    42.3%     42.3%              46.5%          43.1%
============== ========= ========= ================== ============== ==============

As in 2.0, the placer put more of the queues into channel A than planned and
less of everything into the south-east area. Channel A is the fullest region
at 57.3% in the final layout, under 60%.

Scan enable
-----------

Every tree-stage trial below ran the 1.0 tree script first and was routed and
extracted with the same settings. The estimate at the tree stage read these
paths 20 to 45 ps worse than extraction, so each was judged routed.

======================================================== ========= ================
tree stage                                               grid      routed, SS (ps)
======================================================== ========= ================
1.0 tree script alone (``fast_trial``)                   2.0       -7.7
branch from the pin, free for repair (``fast_1``)        2.0       +11.6
branch buffered for slew, then held whole               2.0       -111.4
one held ``BUFx12f`` per fence, 32 flops                 2.0       -5.8
one held ``BUFx12f`` per fence, 32 flops                 fast      +1.9
one held ``BUFx24`` per fence, 32 flops                  fast      -6.7
one held ``BUFx16f`` per fence, fed from the pin         fast      +2.3
one held ``BUFx12f`` per half fence, fed from the pin    fast      +9.8
======================================================== ========= ================

In ``fast_1`` repair removed the branch's trunk and hung the lane flops on
rebuilt chains of the enable tree, so the branch was not what got built,
although the result was good. Held whole after slew repair, the branch had
five cells for 230 um. With one held buffer per fence, repair split the 32
loads behind it or left a 32 ps stage. With one buffer per half fence, fed
straight from the pin, repair builds each way as a two-pin chain of inverters
(as it does for ``scan_in``), and each buffer drives 16 flops in 30 ps:

::

    scan_en (in)                     13.9  414.1
    rebuffer7420/Y (INVx5)           14.9  429.0
    rebuffer7421/Y (INVx6)           16.6  445.6
    rebuffer7422/Y (INVx6)           18.5  464.1
    rebuffer7423/Y (INVx6)           15.9  480.0
    load_slew7419/Y (BUFx12f)        19.0  499.0
    scan_en_ddr_i_lower/Y (BUFx12f)  30.5  529.5
    u_ddr_i.clock_fall_q_n/SE         4.2  533.7   slack +9.8

At sign-off the path is no longer among the worst. In mode ``func_base``
(1,000 ps) it has +73.0 ps.

Sync inputs
-----------

``fast_2`` before its setup ECO read -9.6 ps at SS on
``sync_time[1]`` and nine sync registers below zero. The sync inputs keep
800 - 550 - 30 ps less setup and the register's early clock, about 160 ps,
and their paths carried three or four hold buffers of 30 to 40 ps each at SS:
three from the tree stage's repair, one from the hold ECO at FF. FF hold on
these paths was 26 to 31 ps, against the 10 ps repair margin. The stage
``trim`` (``fast/trim_hold.tcl`` for FF hold in a session of its own, then
``fast/trim.tcl`` at SS) took out 20 of those buffers where FF hold keeps
the margin, and routed the change:

::

    u_time_base.sync_time_q[1]$_DFF_P_/D   setup -13.3 ps at SS, hold 31.4 ps at FF: hold9176 (29.8 ps SS, 12.0 ps FF)
    ...
    20 hold buffers removed

A first version took FF hold from a session with both corners loaded, which
read it about 7 ps better than a session of FF alone, and left one path at
+7.4 ps. With FF alone the worst sync register has +3.1 ps of setup at SS
(``sync_time[20]``, whose hold buffers are each worth more at FF than its
hold can spare) and +11.4 ps of hold at FF in the flow's reading. Sign-off
reads +4.1 ps and +10.2 ps.

Bench at 12.5 pclk periods
--------------------------

``fast_1``'s whole sign-off failed the mute runs (bench, coverage, gate-level
runs and mutants) at 0.8 ns:

::

    BENCH FAIL case mute: no pclk edge fits the CONTROL write of edge 170 (at 24309.200 ns)

The 1.1 bench posts each CONTROL write at the ``pclk`` edge between core edges
T-3 and T-2 of its take edge, and the mute case spaces its writes 70 core
edges apart, which suits only a ratio of 10. A first patch stretched one
core_clk low phase before each write until a ``pclk`` edge fitted, and the
run then failed later (88 edges differ from the model at edge 172), because a
write queued behind the two read-backs of the one before and was taken a
pclk period late. The patch now also waits for the APB queue, and all twelve
runs pass at 0.8 ns (``fast/bench.patch``, specification, section Sign-off
of release 2.1).

Window reading
--------------

``compact/window_timing.tcl`` ran unchanged on the grade's databases. On
the final layout of ``fast_1`` it read +1.46 ps setup and +1.07 ps hold at
SS, and that layout was not compared lane by lane. On the tree stage of
``fast_2`` it read the window at SS at +2.32 ps setup and
+1.41 ps hold, and on the final layout +1.47 ps and +1.37 ps. Against sign-off
per lane, the step reads every lane at SS 0.00 to 0.42 ps low at setup and
0.13 to 0.39 ps low at hold, and at FF within 0.05 ps. The flow's own stage
timer reads the worst lanes at -4.5 and -4.9 ps, the leaf-stage credit that
it leaves out, as in 2.0.

IR drop
-------

The stated case at 1.25 GHz takes 3.125 mW for the bank read, 0.375 mW for
each idle bank and 1.875 mW for each table, with the cells at the power of the
800 ps workload (sign-off run of ``fast_2``, 5.52 mW of cells in 68.37 mW).
Every bank takes its turn as the one read. On 2.0's grid, with 2.0's cell
power scaled by 1.25 x 1.15 as an estimate, the case read 16.7 mV on VDD and
20.9 mV on VSS (2.98%). The worst VSS node is at the east end of
``u_table_hi``'s top M4 pin, under bank 3, the farthest point from the ground
bumps. The worst VDD node is bank 0's top pin at the core's north edge. Along
the worst VSS path M9 and M8 take 13.4 mV, the vias between them 0.6 mV, M6
2.3 mV, M5 1.7 mV and M7 1.5 mV. Halving a layer's resistance over the
whole die lowered VDD and VSS by 3.6 and 4.1 mV for M9, 2.1 and 2.8 mV for
M8, and at most 2.1 mV for each of M5 to M7, and M6 and M7 are already at
the widest that the kit allows (0.544 um). With the mesh kept, no legal M5 to
M7 grid reaches 2.0's 13.1 and 16.4 mV: even straps of illegal widths read
14.8 and 17.2 mV.

``fast/pdn.tcl`` widens the four M6 pairs below the bank block to 0.544 um,
adds one M6 pair under the block, a second M7 pair in the west strip and in
channel A, and M5 at half pitch over the tables. On 2.0's final database that
estimate dropped to 16.3 and 19.4 mV. It takes M6 tracks in the south strip
(37.7 to 70.4 of 250) and M7 tracks in the west strip (42 to 64 of 235) and
channel A (43 to 64). The final layout of ``fast_2``:

::

    CHECK ir_drop PASS VDD 16.1 mV (2.30%, 6 sites), VSS 19.0 mV (2.72%, 6 sites) of 3% (cell power of the sign-off run, final)

This is within 3% and over 2.0's drops, so 2.1 is not a drop-in for IR, and
the integration notes give the chip's new share. The sign-off drop, with
every macro at its Liberty power, is 1.07% (7.5 mV).

Congestion
----------

Global routing of ``fast_2`` ended with no overflow. Its first pass
overflowed more than 2.0's, at the same tightest spot:

::

    fast_2:    Overflow of the first routes: 7439 tracks on 4481 gcell edges
               Tightest area (44.5, 100.3) (46.7, 102.6) um: 107% of what detailed routing can fill; 0.3% of the die is above 100%.
    compact_2: Overflow of the first routes: 5549 tracks on 3189 gcell edges
               Tightest area (44.5, 100.3) (46.7, 102.6) um: 110% of what detailed routing can fill; 0.2% of the die is above 100%.

``make congestion-pictures`` draws routed track use against capacity per
router gcell (0.57 um) on M2 to M7 (``doc/images/congestion_2_1.png`` and
``congestion_2_0.png``). 2.1 uses 12.7% of the tracks against 2.0's 12.3%.
The busiest gcells line the M5 to M7 straps, where one or two free tracks
remain, and channel A's M3 and M5. One M4 gcell reads 102%, where a jog
against the preferred direction is counted on top of the tracks.

Before and after
----------------

Sign-off figures of ``fast_2`` against ``compact_2`` (release 2.0), and the
project's own checks where marked.

================================== ========================== ==========================
figure                             2.0 (1,000 ps)             2.1
================================== ========================== ==========================
setup, register paths, SS          +30.2 ps                   +4.1 ps (func), +73.0 ps (func_base)
hold, register paths, SS / FF      +39.2 / +10.6 ps           +32.8 / +10.2 ps (both modes)
setup and hold, shift, SS          +389.2 / +39.2 ps          +325.9 / +32.8 ps
DAC window SS, setup / hold        +1.64 / +1.41 ps           +1.83 / +1.64 ps (both modes)
DAC window TT                      +6.60 / +5.74 ps           +6.73 / +5.95 ps
DAC window FF                      +8.05 / +7.99 ps           +8.26 / +8.26 ps
raw lane offsets, worst            4.1 ps                     3.9 ps
duty cycle, SS and FF              50.2 to 51.5%              50.3 to 51.6% (800 ps), 50.3 to 51.3% (1,000 ps)
skew / insertion, own check        58.5 / 238.8 ps            44.9 / 242.7 ps
clock skew, sign-off               31.2 ps                    29.2 ps
port registers from mean arrival   16.3 ps                    14.6 ps (limit 40 ps)
power at TT, workload              55.38 mW                   68.37 mW (cells 5.52 mW)
IR, sign-off case                  0.85%                      1.07%
IR, stated case (own check)        13.1 / 16.4 mV             16.1 / 19.0 mV (at 1.25 GHz)
cells, synthesized / placed        25,192 / 31,450            27,446 / 34,666
cell area                          5,239.4 um²                5,533.3 um²
SLVT share                         9.4%                       18.2%
starting utilization               65.05%                     65.9%
wire length                        270,630 um                 278,277 um
first-pass overflow, final         5,549 tracks, 0            7,439 tracks, 0
router violations, DRC markers     0, 0                       0, 0
scan chains                        248, 6 x 977, 978          248, 6 x 977, 978
================================== ========================== ==========================

Unchecked and left open
-----------------------

* The reset X-check bench runs at its own 1.0 ns.
* No gate-level simulation of the 2.1 netlist runs at 1,000 ps.
* The scan-enable figures moved by up to 20 ps between trials that differ
  in small ways, so the +9.8 ps at SS rests on this layout and not on a
  model of the path.
* ``sync_time[20]`` has +4.1 ps of setup at sign-off. Its hold buffers are
  BUFx4 cells, and none can go without leaving FF hold under the margin.
