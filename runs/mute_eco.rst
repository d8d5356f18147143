Release 1.1 mute ECO
====================

The channel mute was added to the final database of release 1.0 as a
functional ECO (specification, section Release 1.1 ECO). The figures below
are from two runs of commit 1500f3b: ``mute_eco``, in the working tree after
the 1.0 database of run ``release_1_0``, and ``release_1_1``, from a clean
checkout with an empty build folder, which rebuilt 1.0 and the ECO and gave the
same layout and figures. The 1.0 column is run ``release_1_0``.

Netlist change
--------------

The patched RTL synthesized to 25,182 logic cells (1.0: 25,166). The cone
step compared every register, macro and output port of the two synthesized
netlists over 65,536 random patterns of the cells' Liberty functions. It
found 61 sinks whose next state differs, besides the inputs of the three new
flops, copied their cones cut at the nets whose function the 1.0 layout
already has, and proved the edited 1.0 netlist against the patched one with
registers paired. The first proof failed on five sinks. Random patterns had
missed ``u_write_port.sync_jump`` and ``u_apb_slave.error_q`` and ``post_q``,
whose difference needs a FIFO address of 0x3003 or a ``paddr`` of 0xC00C,
and the cones of ``u_write_port.sync_same`` and ``read_data_q[0]`` had been
cut at a net that matched only on the patterns. With the whole cones of all
five copied, the second proof passed:

::

    67 changed sinks, 3 new registers, 277 cells to copy, 384 cells in the old cones, proved in round 2

The 67 sinks are the 58 output registers of ``output_stage``, the three core
sticky bits, ``error_q``, ``post_q`` and ``read_data_q[0]`` of ``apb_slave``,
and the D inputs of the three new flops. The estimates, written before the
layout step, were 280 cells added (277 cone cells and 3 flops) and 384
removed (every cell of the old cones, an upper bound), and the goals allow
twice each.

Layout change
-------------

The layout step took 30 seconds on 8 threads, detailed routing included.

::

    fillers removed: 360150
    cells removed: 122
    u_apb_slave.u_control_sync.stage1$_DFF_P_: leaf clknet_leaf_4_pclk, chain 0 in front of u_apb_slave.u_status_sync.stage1\[0\]$_DFF_P_
    u_apb_slave.u_control_sync.stage2$_DFF_P_: leaf clknet_leaf_4_pclk, chain 0 in front of u_apb_slave.u_status_sync.stage2\[1\]$_DFF_P_
    u_write_port.mute$_DFFE_PP_: leaf clknet_leaf_20_core_clk, chain 6 in front of u_fire_unit.flags\[2\]$_DFF_P_
    cells added: 281
    nets rerouted: 608
    fillers restored: 359222 of 360150

The 281 added cells are the 277 cone cells, the 3 flops and one buffer that
repair put on the new logic. The script removed the wires of 608 nets, the
new ones and those whose pins changed. The detailed router reported no
violation. The sign-off frozen check counts 739 nets whose wires differ from
1.0's, so the router also moved wires of 131 nets that the script did not
touch, none of them a lane net (``make eco-lanes``). 928 of the 360,150 fillers
gave way to new cells and the rest came back under their own names. The
frozen check does not count fill cells.

The first sign-off of the ECO failed one item, ``electrical/port_buffers``:
five ``paddr`` bits fed a new gate beside their input buffer. The script had
looked for the port buffer cell by name, and 1.0's repair had resized those
buffers. Any buffer alone on a port now counts as its port buffer, and the
next run passed.

Sign-off
--------

::

    SIGNOFF PASS medaka_pgc-mute: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    frozen: placement: frozen.except allows 122 changes; clock_tree: frozen.except allows 3 changes
    figures: cells_added=281 cells_removed=122 cells_resized=0 cells_moved=0 nets_rerouted=739

============================================ ================== ==================
figure                                       1.0                1.1
============================================ ================== ==================
core_clk setup, SS / FF (ps)                 +30.6 / +140.9     +30.5 / +142.8
hold, SS / FF (ps)                           +42.0 / +11.8      +40.6 / +11.7
shift mode setup, SS (ps)                    +435.5             +424.5
DAC window setup / hold, SS (ps)             +1.5 / +1.7        +1.5 / +1.7
DAC window setup / hold, TT (ps)             +6.6 / +6.0        +6.6 / +6.0
DAC window setup / hold, FF (ps)             +8.4 / +8.3        +8.4 / +8.3
largest change of a lane's window slack      n/a                0.0 ps of 0.5
power on the workload, TT (mW)               55.31              55.31
static IR drop, sign-off                     0.83%              0.83%
static IR drop, stated case (own check)      1.78% / 1.86%      1.78% / 1.86%
synthesized / placed cells                   25,166 / 31,529    25,182 / 31,688
cell area (um2)                              5,252.0            5,265.5
scan chain lengths                           246, 7 x 977       248, 5 x 977, 978, 977
============================================ ================== ==================

The scan shift check passed on all eight chains with the new flops. The
reset X-check passed on the patched RTL and netlist, and its bench now reads
CONTROL after reset (0). The bench's twelve runs, gate simulation, coverage
(410 of 411 lines, 165 of 167 branches) and mutants (26 of 30, 18 of 20)
passed in the sign-off run. The RTL-to-netlist check rests on random runs
for 486 of 22,703 compare points in the CORDIC, as in 1.0.

Window reading
--------------

The flow's own final-stage timing read the window about 6 ps worse at SS than
sign-off, and this was traced on the worst lane paths of 1.0. At setup
(``dac_q_data[12]``, falling edge) the flow read -4.4 ps and sign-off +1.5 ps,
at hold (``dac_q_data[6]``, rising edge) -4.1 and +1.7 ps.

============================ =========== =========== ================
part of the gap, ps          setup       hold        cause
============================ =========== =========== ================
reconvergence credit         +5.61       +5.55       credit point
parasitics                   +0.38       +0.18       extractor
rounding                     -0.01       0.00
total                        +5.99       +5.73
============================ =========== =========== ================

The lane flops and the forwarded clock's flops hang on one leaf net of the
fence. Sign-off credits the common clock path down to that leaf buffer's
output, while the layout tool's timer stops one buffer higher, at the output
of the buffer that drives the leaf, so the leaf stage's late and early spread
(about 5.6 ps at SS) is never credited. Its reconvergence settings were on
(same pin), and changing the mode left the credit at 27.8 ps. On an ordinary
register path its credit equals sign-off's. The rest is the extraction: the
layout tool's extractor gives the leaf nets a few tenths of a fF more than
sign-off's SPEF. Derates, the forwarded clocks' latency, the point where the
arrival is read and the output delays' reference were the same in both.

The ECO's own timing step (``eco/eco_timing.tcl``) extracts with sign-off's
via resistances through a SPEF, and for each lane takes the credit again at
the pin where the launch flop's clock path and the forwarded clock's source
path part. On 1.0 and on the ECO it reads each lane's window within 0.4 ps of
sign-off at SS and 0.03 ps at FF (worst SS setup +1.16 ps and hold
+1.48 ps, against sign-off's +1.5 and +1.7 ps), so it errs on the safe side. The 1.0 stages are
unchanged. The same step reads ``core_clk`` setup at SS as +23.1 ps on both
databases where sign-off reads +30.6 and +30.5 ps. That 7.5 ps difference on
register paths has not been traced, so the step's register slack is only
compared before and after, never against the limit.

Not checked or left open
------------------------

* Random patterns missed three changed sinks and matched two nets falsely.
  The proof found all five, so the method depends on the checker's list of
  failing points, which gives at most 16 a round.
* The router changed wires of 131 nets outside the ECO's list. None is a
  lane net, but the ECO cannot say in advance which nets it will touch.
* No mutant of the sign-off draw lay in the mute logic. Only the bench runs
  on the 1.0 RTL show that the new checks fail on a missing mute.
* Timing through the SRAM macros rests on typical-only views, as in 1.0.
