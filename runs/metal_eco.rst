Release 2.3, late mute as a metal-only ECO
==========================================

CONTROL bit 1, ``late_mute``, built from release 2.2's spare cells on 2.2's
final routed database, with no cell added, removed, moved or resized
(specification, section Release 2.3, late mute as a metal-only ECO). The
runs:

* ``metal_1``, the working tree before commit 941ba62: the first mapping
  (an ``OR2`` on ``late_event``'s QN and ``core_rst``, and the nearest nets
  of the reset tree), edited, proved before routing and routed. Not signed
  off.
* ``metal_2``, the working tree at commit 941ba62 (ECO stage) and f6c69d8
  (bench): the mapping after the review, with the reset taken from the reset
  stage's own QN. Proved before routing, routed, and signed off whole: every
  check passed but ``record``, which had no row yet, and a second run with
  ``--record`` wrote it. Every own check passed. This layout is release 2.3.
* ``release_2_3``, a clean checkout of commit 3b1813d: ``make signoff`` of
  all six releases, ``signoff run --release`` of 2.3 and ``make handoff``
  (``release_2_3_signoff.txt``). Every verdict is SIGNOFF PASS and every own
  check passes. The six final DEFs equal those of ``release_2_2`` and
  ``metal_2``.
* ``metal_2`` with the touched nets' top layer at M4 in place of M5, as a
  trial of fewer masks. The same layers changed, so M5 stays.

The ECO stage takes 11 seconds on 8 threads, the detailed route of the 26
nets under one second of it.

Mapping
-------

The stage found every net by query and stopped at none of its structure
checks. The load term of ``mute`` is ``_29224_`` (the A1 input of the
``AO32`` ``_49246_`` that drives ``mute``'s D, with its inverse on B2),
``head_data[1]`` is ``_09523_`` (``commit_data[1]``'s D), ``late_event``'s QN
is ``_06923_``, and ``!core_rst`` is the reset stage's QN ``_06897_``. On the
read side the mute read-back's second stage drives the ``OA332`` ``_30829_``,
whose OR group holds the inverted ``paddr[2]`` (``_09330_``) and the
CONFIG-or-CONTROL net ``_09329_``, and the register-read term is ``_09336_``.

============ ================= ====================== =========== ============================
role         spare             kind                   island      distance to anchor (centres)
============ ================= ====================== =========== ============================
late_mute    spare_05_flop_b   SDFHx1, core_clk       5           5.2 um (``mute``)
load         spare_05_and2     AND2x2                 5           7.6 um
hold         spare_05_nor2_1   NOR2x1                 5           5.7 um
next         spare_05_ao22     AO22x1                 5           5.8 um
event        spare_05_nor2_0   NOR2x1                 5           6.0 um
late         spare_05_nand2_1  NAND2x1                5           6.3 um
old          spare_05_inv_1    INVx1                  5           7.3 um
set          spare_05_oai22    OAI22x1                5           6.3 um
stage_1      spare_05_flop_a   SDFHx1, pclk           5           1.4 um (``late_mute``)
stage_2      spare_06_flop_a   SDFHx1, pclk           6           6.3 um (``read_data_q[1]``)
read_a       spare_06_nor2_0   NOR2x1                 6           7.4 um
read_b       spare_06_nor2_1   NOR2x1                 6           7.7 um
read         spare_06_ao22     AO22x1                 6           8.1 um
============ ================= ====================== =========== ============================

Three flops and ten gates in two islands, with every unused input on the
tie net that 2.2 gave it. The list with every pin is
``metal_eco/used_spares.tsv``.

First proofs, before routing
----------------------------

The edited database of each run was signed off with ``--only
structure,equiv,rtl`` before its route (``make metal-edit-proofs``):

::

    PASS  structure    6 of 6 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  rtl          7 of 7 items passed, 239 s
            note: not a full proof: 493 of 22783 compare points rest on 20000 random cycles

equiv proved 7,170 of 7,170 registers' next states and 7,099 of 7,099
registers' clocks and resets (2.2: 7,096), and rtl 6,677 of 7,170 next
states, with the rest on random cycles, all of them CORDIC pipeline bits as
in 2.2. So the proofs took the three spare flops as the RTL's ``late_mute``
and synchronizer stages with no entry in the configuration, the first stage
included, which holds the complement of the RTL's register. The register
count stays 7,170 as in 2.2, 16 fewer than the flops in the netlist. How
the proofs count the unused spare flops is not traced.

metal_1 and the review
----------------------

``metal_1`` joined the nearest nets of the ``core_rst`` tree, ``net3181``
(``core_rst``) and ``net3367`` (``!core_rst``), 84 and 86 um long with M6 and
M7 wiring. A joined net is rerouted whole, so ``metal_1`` changed M6, V6, M7
and V5 as well as M2 to M5 and V1 to V4, and moved two neighbours
(``net3218`` and ``net3510``). The review's row N2 had found the same from
the 2.2 DEF. ``metal_2`` takes ``!core_rst`` from the reset stage's QN net
(12 um, M1 and M2) for both gates that need the reset, and builds the late
term as ``NAND2(NOR2(late_mute QN, late_event QN), !core_rst)`` on the
``OAI22``'s A1, so the ``OR2`` is no longer used and a second ``NOR2`` and a
``NAND2`` are. The stage now takes the shortest net of the tree within 20 um
of the gate. ``metal_2``'s proofs before routing are the lines above.

With the touched nets' global route limited to M4, the masks were the same
as with M5, because ``head_data[1]`` (``_09523_``) had M5 wiring in 2.2 and
is rerouted whole.

Rerouted nets
-------------

27 nets differ from 2.2's final DEF (``make metal-rerouted``): the 26 ECO
nets and one neighbour that the router moved.

================================ ===== ==========================================================
kind                             nets  nets, with the wire length after the route
================================ ===== ==========================================================
new nets of the spare outputs    10    ``late_mute_load`` 1.5, ``late_mute_hold`` 0.2,
                                       ``late_mute_next`` 1.0, ``late_mute_event`` 0.6,
                                       ``late_mute_event_n`` 0.4, ``mute_next_n`` 1.2,
                                       ``mute_next_late`` 5.7, ``late_mute_read_a`` 0.5,
                                       ``late_mute_read_b`` 0.2, ``read_data_next_1`` 7.8 um
existing nets with pins added    12    ``_29224_`` 8.7, ``_09523_`` 34.6, ``_06897_`` 12.4,
or moved                               ``_06923_`` 23.1, ``_29226_`` 7.4, ``_09344_`` 8.6,
                                       ``spare_05_flop_b_scan_q`` 5.8, ``spare_05_flop_a_scan_q``
                                       20.4, ``spare_06_flop_a_scan_q`` 8.0, ``_09329_`` 9.4,
                                       ``_09330_`` 11.7, ``_09336_`` 10.0 um
tie nets                         4     ``spare_05_hi`` 3.4, ``spare_05_lo`` 3.9, ``spare_06_hi``
                                       4.6, ``spare_06_lo`` 4.4 um
neighbours moved by the router   1     ``net3510`` (the buffered ``paddr[2]``)
================================ ===== ==========================================================

None is a clock net, a net with a pin on a fence member or a wire in a
fence, or a special net, and the detailed route left 0 violations. The
sign-off's ``nets_rerouted`` is 27, against the goal of 52.

Masks
-----

``make metal-masks``, 2.2's GDS against 2.3's, flat, layer by layer:

::

    CHECK masks PASS 47 rows, base and power-only layers the same, masks to re-cut: M2 V1 V2 M3 V3 M4 V4 M5

M1, V5, M6, V6 and M7 are unchanged as well as every base layer and V7 to
M9. The masks to re-cut are M2, M3, M4, M5, V1, V2, V3 and V4.

Lane table
----------

``doc/lane_offsets_2_3.rst`` differs from 2.2's in five of its 120 entries,
each by 0.1 ps (``dac_i_data[2]`` rise and ``dac_i_data[4]`` rise, ``dac_q_data[5]``
fall and ``dac_q_data[7]`` fall at SS, ``dac_i_data[0]`` fall at FF). The
table's raw arrivals are read at 0.1 ps, and no raw arrival of any lane moved
by more than one such step. The sign-off window slack of every lane is within
0.001 ps of 2.2's. The lanes' cells and wires are 2.2's (fence structure
check and rerouted-net check), and the new extraction changes the
capacitance of the upper clock-tree nets by at most 0.007 fF, through
coupling to the ECO's wires in the control strip.

Before and after
----------------

Sign-off figures of ``metal_2`` against ``spares_1`` (release 2.2), and the
project's own checks where marked.

================================== ============================== ==============================
figure                             2.2                            2.3
================================== ============================== ==============================
setup, SS, func                    +3.2 ps (sync_time[16])        +3.2 ps (sync_time[16])
setup, FF, func                    +94.4 ps                       +92.7 ps
setup, SS / FF, func_base          +56.3 / +154.4 ps              +56.3 / +152.7 ps
hold, SS / FF, func and func_base  +27.5 / +10.5 ps               +27.5 / +10.5 ps
setup, SS / FF, shift              +336.6 / +558.9 ps             +285.6 / +536.5 ps (``mute``'s D)
hold, SS / FF, shift               +27.5 / +10.5 ps               +27.5 / +10.5 ps
``mute`` D, setup SS, func         +230.4 ps                      +146.2 ps
``late_mute`` D, setup SS / hold FF none                          +190.4 / +53.6 ps
stage 2 D, hold FF                 none                           +28.0 ps
DAC window SS, setup / hold        +1.64 / +1.55 ps               +1.64 / +1.55 ps (both modes)
DAC window TT                      +6.69 / +5.98 ps               +6.69 / +5.98 ps
DAC window FF                      +8.22 / +8.27 ps               +8.22 / +8.27 ps
duty cycle (own check)             50.4 to 51.4% (800 ps)         50.4 to 51.4% (800 ps)
                                   50.3 to 51.1% (1,000 ps)       50.3 to 51.1% (1,000 ps)
skew / insertion, own check        45.6 / 247.8 ps                45.6 / 247.8 ps
clock skew / latency, sign-off     31.8 / 223.4 ps                31.9 / 223.4 ps
port registers from mean arrival   16.2 ps                        16.2 ps
power at TT, workload              68.69 mW                       68.69 mW
IR, sign-off case                  0.97%                          0.97%
IR, stated case (own check)        16.3 / 19.2 mV                 16.3 / 19.2 mV
cells placed (sign-off)            35,499                         35,499
cells with decap, fill aside       48,597                         48,597
cells added / removed / moved      none                           0 / 0 / 0, resized 0
synthesized cells (reference)      27,446                         26,803
registers (synthesis)              7,096                          7,099
wire length                        283,666 um                     283,782 um
vias                               339,476                        339,557
router violations, DRC markers     0, 0                           0, 0
spares left                        810 of 810                     797 of 810
spares' worst reach (own check)    18.4 um (``XNOR2``)            36.2 um (``AO22``), reported
scan chains                        258, 3 x 988, 4 x 989          258, 3 x 988, 4 x 989
================================== ============================== ==============================

The spares left by kind are 79 ``core_clk`` and 8 ``pclk`` flops, 89
``INV``, 89 ``NAND2``, 86 ``NOR2``, 44 ``AND2``, 44 ``OAI22``, 43 ``AO22``, and
45 each of ``BUFx4``, ``OR2``, ``AOI22``, ``XOR2``, ``XNOR2``, ``TIELO`` and
``TIEHI``. With islands 5 and 6 partly used, 1,363 cells are more than 20 um
from a free ``AO22`` and 361 of the 558 ``pclk`` cells more than 20 um from a
free ``pclk`` flop. The reach is reported, not held.

The reference synthesis of the patched RTL has 643 cells fewer than 2.2's
synthesis of the unpatched RTL, from the same script and constraints. The
layout does not use it, and the difference is not traced.

Unchecked and left open
-----------------------

* The ECO script was written while the review of the specification section
  ran, and its first version (``metal_1``) was routed before the review's
  report came. The review's fixes went into ``metal_2``.
* How the proofs count the unused spare flops (7,170 registers for 7,186
  flops) is not traced, as in 2.2.
* The bench checks no CONTROL read that falls across a late set, because the
  case generator keeps CONTROL steady in every read's window.
* The crossing pattern ``u_write_port.late*`` of the status bits would also
  match an RTL register named ``late_mute``. The crossings check reads the
  final netlist, where the bit is the spare flop that its own entry names.
* The floorplan check reads the starting utilization from the reference
  synthesis, so it gives 65.7% for 2.3 against 65.9% for 2.2, although the
  layout is 2.2's.
* The spare check's place rule works from the island plan and the kit
  widths, so an island shifted by whole sites within 0.5 um would pass it.
  The frozen check holds every cell to 2.2's place.
