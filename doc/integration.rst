==============================
Medaka-PGC integration notes
==============================

Medaka-PGC is one channel of the pulse generator, a flat ASAP7 block of 142.074
x 212.760 um that the chip places sixteen times, each beside its I/Q DAC pair. These
notes list what chip integration gets from the block and what the chip must
provide to it. The ports and their behaviour are in the interface
specification, and the sizes, budgets and their derivations in the
specification.

Release 1.1
===========

Release 1.1 adds the channel mute (CONTROL at 0xC00C, interface specification,
section Registers) as a functional ECO on the routed database of release 1.0.
For the chip it changes only what software sees at that address:

* Reads and writes of 0xC00C complete with OKAY. In 1.0 they answered
  PSLVERR, so software that probed the address for an error must stop doing
  so. Writing 1 to bit 0 silences every lane and marker of the channel from
  the pair launched two ``core_clk`` edges after the write is applied, while
  the time counter, the queues and the forwarded clocks keep running.
  ``core_rst_n`` clears the mute and ``presetn`` alone keeps it.
* The ports, pin shapes, pin order, outline, supply straps (M8 and M9),
  placement of every 1.0 cell and the clock tree are those of 1.0, as the
  ECO's frozen check shows. The DAC lane cells and their wires are unchanged,
  and each lane's timed window slack is within 0.5 ps of 1.0's, so the DAC
  pairing and the forwarded-clock constraints at the chip stay as they are.
* The hand-off views of 1.1 come from the ECO's database
  (``build/medaka_pgc_mute/handoff/``, written by the same scripts as 1.0's),
  and the per-lane table of 1.1 is ``doc/lane_offsets_1_1.rst``. The scan
  chains are longer by the three new flops (chain 0 by two, chain 6 by one),
  so the tester's chain lengths must follow the ECO's chain list.

Release 2.0
===========

Release 2.0 is a compact derivative for the next tape-out. Its function is
exactly release 1.1's, with the mute at 0xC00C, and only its implementation
is new (specification, section Release 2.0, compact outline). For the chip it
changes:

* Outline. The die is 132.138 x 197.910 um (26,151 um², 13.5% less), still
  with the long edges east and west, so a column of sixteen channels with 5 um
  gaps is 16 x 197.91 + 15 x 5 = 3,242 um tall.
* Pin positions. Every pin keeps its side and order. The west pins keep their
  1.0 pitch and lie 7.44 um further south (``core_clk`` at y = 98.94 um,
  mid-height). The scan pins keep their x on the south edge. The DAC groups
  keep their pitch and order, with ``dac_i_clk`` at y = 127.452 um (1.0:
  136.092) and ``dac_q_clk`` at y = 72.108 um (1.0: 76.428). Each lane's cells
  stand where they stood relative to its pin in 1.0.
* Abstract. The LEF has the new outline and pins, and its VDD and VSS pins are
  the derivative's M9 straps, which start 5.0 um into the core where 1.0's
  started 2.0 um in, still in pairs every 21.6 um. On this die every bump
  site of the 50 um grid lies within 9.84 um of a strap of its net.
* Timing views. The DAC window at SS is +1.64 ps (setup) and +1.41 ps (hold)
  against 1.0's +1.5 and +1.7 ps, and the per-lane table is
  ``doc/lane_offsets_2_0.rst``. ``core_clk`` insertion is 238.8 ps with
  58.5 ps of skew over every sink (own check).
* Scan. The chains hold 248, 6 x 977 and 978 flops, as the derivative's chain
  list gives them, so the tester's chain lengths follow that list.
* IR drop. The stated case measured 13.1 mV (VDD) and 16.4 mV (VSS), against
  1.0's 12.5 and 13.0 mV, because the same power is drawn from a smaller
  area. Over the whole run this leaves the chip's bumps and top metal at most
  7.9 mV on VDD and 4.6 mV (0.65%) on VSS with 2.0, and while playing 2.7 and
  0.3 mV (section IR drop).

The hand-off views of 2.0 come from the derivative's database
(``build/medaka_pgc_compact/handoff/``), written and read back by the same
scripts as 1.0's.

Release 2.1
===========

Release 2.1 is release 2.0 closed at 1.25 GHz for the chip's next DAC
generation, which samples at 2.5 GS/s (two complex samples a cycle). Its
function, outline, pins and mesh are release 2.0's, and the one layout is
signed off with ``core_clk`` at 800 ps (mode ``func``) and at 1,000 ps (mode
``func_base``), so a chip can take 2.1 in 2.0's place at either PLL setting
(specification, section Release 2.1, the 1.25 GHz grade). For the chip it
changes:

* Clocks. ``core_clk`` and the forwarded clocks may run at 800 ps or
  1,000 ps. The chip's SDC takes ``medaka_pgc_func.sdc`` of the hand-off at
  1.25 GHz and ``medaka_pgc_func_base.sdc`` at 1.0 GHz, and
  ``medaka_pgc_shift.sdc`` in scan shift. Uncertainties and the port
  budgets keep their picoseconds and nanoseconds at both settings, and the
  scan ports take 20% of the period. The bounds on the crossings and reset
  pins are 800 ps in every mode. The forwarded clocks' duty cycle is 50.3 to
  51.6% at 800 ps and 50.3 to 51.3% at 1,000 ps, and no phase after reset is
  shorter than 47% of the period (376 ps at 800 ps).
* Cycle counts. The leads, ``MIN_LEAD`` and the latency keep their cycles,
  so in time they shrink at 1.25 GHz: ``MIN_LEAD`` is 18.4 ns, the envelope
  latency 6.4 ns and the least start spacing 3.2 ns. The 40 ns minimum reset
  pulse still covers the 48 core cycles that it must span.
* Pins and abstract. Every pin has release 2.0's name, layer and rectangle,
  which the hand-off read-back holds against 2.0's abstract. The supply pins
  are 2.0's M9 straps.
* Timing views. The SS and FF timing models and the SPEF come from the final
  layout with the ``func`` constraints. ``core_clk`` insertion is 242.7 ps
  with 44.9 ps of skew over every sink (own check), so the sixteen channels'
  ``core_clk`` edges must be balanced to the tighter period. The DAC window
  at SS is +1.83 ps (setup) and +1.64 ps (hold) in both functional modes,
  and the per-lane table is ``doc/lane_offsets_2_1.rst``.
* Scan. The chains hold 248, 6 x 977 and 978 flops, as 2.0's.
* Power. The block takes 68.4 mW at TT on the workload at 800 ps (55.4 mW
  in 2.0 at 1,000 ps). The macros take 62.9 mW of it from their Liberty
  power alone.
* IR drop. In the stated case scaled to 1.25 GHz (3.125 mW for the bank
  read, 0.375 mW per idle bank, 1.875 mW per table, cells at the 800 ps
  workload's power) the block drops 16.1 mV on VDD and 19.0 mV on VSS
  (2.30% and 2.72%), over 2.0's 13.1 and 16.4 mV, although the grade's
  grid has more M6 and M7 metal. With the M8/M9 mesh kept, no legal change
  of M5 to M7 reaches 2.0's figures. Release 2.1 is therefore not a drop-in
  for IR: with 2.1 the chip's bumps and top metal may drop at most 2.0 mV
  (0.28%) on VSS and 4.9 mV (0.70%) on VDD, so that the total stays within
  3% (21 mV).

The hand-off views of 2.1 come from the grade's database
(``build/medaka_pgc_fast/handoff/``): the 1.0 script writes the abstract,
netlist, ``func`` constraints, SPEF and timing models, and
``fast/handoff.tcl`` the ``func_base`` and ``shift`` constraints.

Known issue, found after release 2.1: while the pulse train plays, its stated IR case
reads 23.6 / 26.5 mV on VDD and VSS, over the 21 mV of 3% (section Every release
while playing). Its signed-off figure stands on the whole-run basis. Release 2.4
holds the case while playing.

Release 2.2
===========

Release 2.2 is release 2.1 with spare-cell islands and decap, laid out
afresh on 2.1's frame and signed off at 800 ps (``func``) and 1,000 ps
(``func_base``) (specification, section Release 2.2, spare cells and decap).
It is the base for later metal-only ECOs. Pins, outline, clocks and
constraints are 2.1's, and the chip takes it in 2.1's place. For the chip it
changes:

* Spare cells. 45 islands of 18 RVT cells, 810 in all, placed and fixed in
  the control strip (10), channel A (10), channel B (9), the east region (11,
  two of them just west of the fences) and the south-east area (5). Every
  standard cell outside the macros, halos and fences has a complete kit
  within 20 um (worst 18.4 um). By kind:

  .. list-table::
     :header-rows: 1
     :widths: 40 20 40

     * - cell
       - count
       - wiring
     * - ``SDFHx1``, ``pclk``
       - 10
       - one in each control-strip island, in chain 0
     * - ``SDFHx1``, ``core_clk``
       - 80
       - in chains 1 to 7
     * - ``INVx1``, ``NAND2x1``, ``NOR2x1``
       - 90 each
       - inputs tied, output open
     * - ``BUFx4``, ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``,
         ``AO22x1``, ``XOR2x2``, ``XNOR2x2``
       - 45 each
       - inputs tied, output open
     * - ``TIELOx1``, ``TIEHIx1``
       - 45 each
       - the island's tie nets ``spare_NN_lo`` and ``spare_NN_hi``

  Instances are named ``spare_NN_KIND``. A metal-only ECO lifts a gate's
  inputs off the tie nets onto the new logic and joins its output to the net
  that it must drive. A spare flop keeps its CLK (an ordinary leaf of its
  clock), SE, SI and QN, and only its D is lifted off ``spare_NN_lo``. Its
  output is QN, which already feeds the next flop's SI, so the chain list
  and the tester's program stay valid. No chain ends on a spare.
* Scan. The chains hold 258 (``pclk``) and 988 or 989 (``core_clk``)
  flops, against 2.1's 248 and 977 or 978, so a tester program made for
  2.1 does not fit. The chain list of the layout
  (``build/medaka_pgc_spares/global_place/scan_chains.tsv``) gives each
  chain's order, and the scan shift check flushes all eight on the final
  netlist.
* Decap. 13,098 RVT decap cells (``DECAPx10`` to ``DECAPx1``), 2,999 um² and
  48.4 pF at TT, measured in the circuit simulator from the kit's netlist.
  They fill half of the free sites outside the fences, which get none, and
  the rest is kept for later ECOs. The SRAM macros are taken to carry their
  own decoupling.
* Timing views. ``core_clk`` insertion is 247.8 ps with 45.6 ps of skew
  over every sink, spare flops included (own check). Setup at SS is +3.2 ps
  in ``func`` (a sync input) and +56.3 ps in ``func_base``. The DAC window
  at SS is +1.64 ps (setup) and +1.55 ps (hold) in both modes, and the
  per-lane table is ``doc/lane_offsets_2_2.rst``.
* Power. 68.7 mW at TT on the 800 ps workload (2.1: 68.4 mW), of which the
  macros take 62.9 mW.
* IR drop. In the stated case at 1.25 GHz the block drops 16.3 mV on VDD
  and 19.2 mV on VSS (2.32% and 2.74%), against 2.1's 16.1 and 19.0 mV, so
  the chip's share for 2.1 shrinks by 0.2 mV on each rail: at most 1.8 mV
  on VSS and 4.7 mV on VDD from its bumps and top metal. The sign-off drop is
  0.97%.

The hand-off views of 2.2 come from its own database
(``build/medaka_pgc_spares/handoff/``), written by 2.1's scripts. The
netlist holds the spares and the decap cells, which chip LVS sees, and
leaves out fill and taps. The abstract's pins equal 2.1's.

Known issue, found after release 2.2: while the pulse train plays, its stated IR case
reads 23.7 / 29.2 mV on VDD and VSS, over the 21 mV of 3% (section Every release
while playing). Its signed-off figure stands on the whole-run basis. Release 2.4
holds the case while playing.

Release 2.3
===========

Release 2.3 is the metal-only revision of release 2.2. It adds the late
mute, CONTROL bit 1 (specification, section Release 2.3, late mute as a
metal-only ECO), built from 2.2's spare cells on 2.2's final layout, with
no cell added, removed, moved or resized. The chip takes it in 2.2's place,
with the same base masks.

* Masks to re-cut. M2, M3, M4 and M5, and the vias V1, V2, V3 and V4. Every
  layer below M1 (wells, fins, active, gate and gate cut, implant and
  threshold layers, local interconnect, V0), M1 itself, V5, M6, V6, M7 and
  the power layers V7 to M9 are identical to 2.2's, layer by layer, in the
  merged GDS (``make metal-masks``).
* CONTROL. Bit 1, ``late_mute``, is read and write and cleared by
  ``core_rst`` only. While it is 1, a fire whose start the clamp moves sets
  ``mute`` at the edge at which it sets STATUS.late, and the channel is
  silent from two edges later until software clears ``mute``. The pulse in
  play and the queued pulses are cut too (interface specification, section
  CONTROL). In 2.2 bit 1 read 0 and writes to it did nothing, so software
  that writes ones into the unused bits of CONTROL (0xFFFFFFFE or
  0xFFFFFFFF, for example) turns late mute on in 2.3. Such software must
  write bit 1 as 0. Bits 31:2 still read 0.
* Spares used and left. 13 spares in two control-strip islands: in island
  5 the ``core_clk`` flop (``late_mute``), the ``pclk`` flop (the read-back
  synchronizer's first stage), the ``AND2``, both ``NOR2``, a ``NAND2``, the
  ``AO22``, an ``INV`` and the ``OAI22``; in island 6 the ``pclk`` flop
  (second stage), both ``NOR2`` and the ``AO22``. The list with every pin is
  ``metal_eco/used_spares.tsv``. Left: 797 of 810, among them 79 ``core_clk``
  and 8 ``pclk`` flops, 89 ``INV``, 89 ``NAND2``, 86 ``NOR2``, 44 ``AND2``,
  44 ``OAI22`` and 43 ``AO22``, and every ``BUFx4``, ``OR2``, ``AOI22``,
  ``XOR2``, ``XNOR2`` and tie cell. Near islands 5 and 6 the nearest free
  ``AO22`` is now up to 36 um away and the nearest free ``pclk`` flop up
  to 35 um, so a later ECO there reaches further.
* What stays. Pins and the abstract (equal to 2.2's), outline, clocks and
  their trees, fences and lanes, the grid, fill and decap, constraints, and
  the scan chains with their lengths (258 and 988 or 989) and order: the
  used flops keep their SI and QN links, so a tester program made for 2.2
  runs on 2.3. Power is 68.69 mW at TT on the 800 ps workload, and the
  stated IR case 16.3 mV on VDD and 19.2 mV on VSS, both as in 2.2.
* Timing views. Setup at SS is +3.2 ps in ``func`` and +56.3 ps in
  ``func_base``, and the DAC window +1.64 / +1.55 ps, as in 2.2. At SS the
  ``prdata`` outputs have 2.7 ps less setup and hold slack at their pins
  than in 2.2 (5.41 ns and 150 ps left), and the timing models carry the new
  paths into ``read_data_q[1]``, which pass two more gates.

The hand-off views of 2.3 come from its own database
(``build/medaka_pgc_metal/handoff/``), written by 2.2's scripts, and the
abstract's pins equal 2.2's.

Known issue, found after release 2.3: while the pulse train plays, its stated IR case
reads 23.7 / 29.2 mV on VDD and VSS, over the 21 mV of 3% (section Every release
while playing). Its signed-off figure stands on the whole-run basis. Release 2.4
holds the case while playing.

Release 2.4
===========

Release 2.4 is release 2.3's function with a clock gate on every macro and
a gated step delay in the carrier (specification, section Release 2.4, gated
macro clocks), laid out afresh on 2.2's frame. The chip takes it in place of
2.2 or 2.3: outline, signal pins and their shapes, pin order, clocks and
their constraints, the DDR fences and their lanes, and the M9 supply straps
are 2.2's, and no port, register or cycle changes from 2.3. What differs:

* Power. Release 2.4's figures are taken over the workload's pulse train
  (the playing channel), where 1.0 to 2.3 took them over the whole run,
  which is mostly the idle channel loading its memories. The table gives
  both states, per channel and for sixteen channels, at TT and 1.25 GHz.
  Every figure is an estimate: the kit's macro model charges the same
  energy for a read, a write and an idle edge, and the requirements'
  figures (2.5 mW for the bank being read, 0.3 mW for an idle bank and
  1.5 mW for each table macro at 1.0 GHz) are scaled by 1.25, as in 2.1.

  .. list-table::
     :header-rows: 1

     * - basis
       - idle (loading), one channel
       - playing, one channel
       - idle, sixteen
       - playing, sixteen
     * - 2.2 and 2.3, kit's model
       - 68.69 mW (whole run)
       - 83.92 mW
       - 1,099 mW
       - 1,343 mW
     * - 2.4, kit's model
       - 5.88 mW
       - 27.06 mW
       - 94 mW
       - 433 mW
     * - macros by the requirements' figures, ungated (2.2, 2.3)
       - 9.75 mW
       - 12.50 mW
       - 156 mW
       - 200 mW
     * - macros by the requirements' figures, idle macros gated (2.4)
       - about 0
       - 4.06 mW
       - about 0
       - 65 mW

  The last two rows are the macros alone: add the cells, 3.50 mW while
  loading and 20.18 mW while playing in 2.4 (21.00 mW playing in 2.2). With
  the requirements' figures gating saves about 8.4 mW a playing channel and
  about 9.8 mW an idle one, against about 56 and 60 mW by the kit's model. The
  macros' Liberty leakage (2.32 mW a channel) is in the kit's rows and stays.
* IR drop. The stated case takes the cells' playing power (20.18 mW) with
  the requirements' macro figures and no credit for gating: 15.1 mV on VDD
  and 17.4 mV on VSS at the 50 um bump grid, 2.16% and 2.48%. 2.2's grid
  gave 23.3 / 26.9 mV for the first 2.4 layout's cells and 23.7 / 29.2 mV
  for 2.2's playing cells. The chip's share under 21 mV is therefore 5.9 mV
  on VDD and 3.6 mV on VSS for a playing channel. The figures of 1.0 to 2.3 (2.2: 16.3 /
  19.2 mV) were taken at whole-run cell power.
* Supply pins. The M9 straps, and with them the abstract's supply pins, are
  2.2's. M8 has three VDD/VSS pairs in every 21.6 um, at 2.0 um, in place of
  one at 1.6 um. M8 stays inside the block and carries no signal.
* Scan chains. Chain 0 has 260 flops and the core chains 992 or 993 (four of
  992, three of 993), against 258 and 988 or 989 in 2.2 and 2.3: the 17
  enable flops, the carrier's 9 step tokens and ``late_mute`` with the two
  stages of its read-back synchronizer are 29 new scan flops, and 2.3's
  spare flops are free again. A tester program for 2.2 or 2.3 does not fit
  2.4, and the chain list of the release's netlist must be used.
* Spares. All 810 spares are free, in 2.2's 45 islands, and 2.3's late-mute
  mapping does not apply: the late mute is RTL logic in 2.4.
* Timing views. The DAC window keeps +1.81 / +1.57 ps at SS (2.2: +1.64 /
  +1.55). ``core_clk`` setup at SS is +14.5 ps in ``func`` and +55.1 ps in
  ``func_base`` (2.2: +3.2 and +56.3 ps), and hold +36.6 ps at SS and
  +8.5 ps at FF (2.2: +27.5 and +10.5 ps), the sync inputs being the
  tightest in setup at 800 ps and in hold at FF. The macros' clock pins
  come from their gates and the buffers under them, which the views carry.

The hand-off views of 2.4 come from its own database
(``build/medaka_pgc_gated/handoff/``), written by 2.2's scripts, and the
abstract's signal pins equal 2.2's.

Release 3.0
===========

Release 3.0 is release 2.4 with the envelope memory in eight
``fakeram_256x128`` banks in place of sixteen ``fakeram_256x64``
(specification, section Release 3.0, eight envelope banks). It is a drop-in
for 2.4: ports, pins and their shapes, APB map, descriptor format, leads,
``MIN_LEAD`` (23), the 8-cycle envelope latency, clocks and modes are 2.4's.
Software sees no change. It still writes one 32-bit sample at a time, the
odd sample of a pair still commits the pair, and every sequence of APB
writes and fires that the interface fixes gives the same pins. A commit may
wait longer, up to four cycles more than in 2.4 (interface specification,
section Where requests meet), which the interface leaves free. What differs
for the chip:

* Macros. Eight ``fakeram_256x128`` banks (16.72 x 84 um) and the two
  ``fakeram7_128x64`` table macros, ten in all, each with its own clock
  gate. The capacity (8,192 samples) and the macro area are 2.4's.
* Power. Over the pulse train at TT and 1.25 GHz the block draws
  24.54 mW, of which 4.22 mW in the macros and
  20.31 mW in the cells (2.4: 27.06, 6.87 and 20.18 mW), within the
  release's goal of 20.4 mW for the cells. A read
  fetches two pairs, so a long pulse reads a bank every other cycle, and the
  eight macros that go save 1.03 mW of leakage. Over the whole workload run,
  mostly the idle channel loading its memories, it draws 6.98 mW
  (1.69 mW in the macros, 5.29 mW in the cells; 2.4: 8.18 mW).
  Every figure is an estimate on the kit's macro model, which charges a read,
  a write and an idle edge alike (runs ``wide_3`` and ``playing_4``).
* IR drop. The requirements give the stated case for 256x64 banks, so 3.0
  maps it as a departure: each 256x128 bank counts as two 256x64 banks, so
  the bank being read draws 2 x 2.5 mW, because a read fetches all 128 bits,
  each idle bank 0.6 mW and each table macro 1.5 mW, all times 1.25 at
  1.25 GHz (15.25 mW, 2.75 mW more than 2.4's case). At the pulse train's
  cell power this reads 17.1 mV on VDD and 17.6 mV on VSS at the 50 um bump
  grid (2.45% and 2.52%), so the chip's share under 21 mV is 3.9 mV on VDD
  and 3.4 mV on VSS for a playing channel (2.4: 5.9 and 3.6 mV).
* Scan chains. Chain 0 has 260 flops and the seven core chains 1,029 each,
  against 2.4's 260 and 992 or 993: the 128 extra word flops and the 128
  of the merge register come in with a few control flops, and eight bank
  enable flops go.
  A tester program made for 2.4 does not fit 3.0, and the chain list of the
  release's netlist must be used.
* Spares and supply pins. 2.2's 45 islands and 810 spares, and 2.4's M8/M9
  mesh and supply pins.

Releases 1.0.1 to 2.4.1
=======================

Each of releases 1.0.1, 1.1.1, 2.0.1, 2.1.1, 2.2.1, 2.3.1 and 2.4.1 takes the
place of the release with the same first two numbers, and 3.0 carries the same
fix. After ``presetn`` alone every STATUS read that completes OKAY shows the
late, sync_jump and sync_same bits that the core holds, where the earlier
releases showed them as 0 in the first such read and again in the next
(interface specification, section Registers). A driver that reads and clears
STATUS after an APB reset no longer misses a late fire or counts it twice.
Nothing else changes for the chip:

* The fix is a metal-only ECO on each release's final layout. Ports, pin
  shapes, pin order, outline, every cell and its place, the clock tree,
  the scan chains and the supply layers V7 to M9 are the base release's, as
  each release's frozen check and DEF comparison show. The masks to re-cut
  are M2 to M4 or M5 with the vias between them, and M2 to M6 in 2.4.1
  (``make status-K-masks``).
* The hand-off views come from the new database with the base release's
  scripts (``build/medaka_pgc*_status/handoff/``, ``make handoff``). Each
  abstract has exactly the pins and outline of its base release's abstract,
  and the netlist and parasitics name the six rewired gates. The timing
  models are rebuilt from the new database. In 1.0.1, 1.1.1, 2.2.1 and
  2.3.1 their tables are the base release's to within 0.42 ps at SS and
  0.20 ps at FF, and in 2.1.1 to within 5.1 and 2.0 ps. In 2.0.1 and 2.4.1
  some tables have other sizes, so those two were not compared point by
  point. Take the new release's views.
* Each release has its own per-lane DAC table, ``doc/lane_offsets_1_0_1.rst``
  to ``doc/lane_offsets_2_4_1.rst``. Those of 1.0.1, 1.1.1, 2.1.1 and 2.4.1
  give the base release's offsets exactly. Those of 2.0.1, 2.2.1 and 2.3.1
  differ from their bases' in 76, 37 and 6 of the 120 lane entries, by
  0.1 ps at most, and every lane's timed window slack is its base's to
  0.0 ps. In 2.0.1 the cause was traced to the coupling of the rerouted
  nets to clock nets, the root net ``core_clk`` among them.

Every release while playing
===========================

Releases 1.0 to 2.3 were signed off with power and IR drop over the whole
workload run, which is mostly the idle channel loading its memories. That
figure stands as each release's signed-off result. The requirements'
stated IR case has a bank being read, which is the playing channel, so
every release was measured again over its own pulse train at its own clock
(``make playing``, run ``playing_1``, record ``runs/playing.rst``). The
stated case takes the cells' power of that window with the requirements'
macro figures, scaled by 1.25 at 1.25 GHz as each release's own check
scales them.

.. list-table::
   :header-rows: 1

   * - release
     - cells, whole run / playing (mW)
     - macros playing (mW)
     - stated case VDD, whole run / playing (mV)
     - stated case VSS, whole run / playing (mV)
     - while playing
   * - 1.0
     - 4.56 / 15.43
     - 50.80
     - 12.5 / 17.7
     - 13.0 / 20.0
     - within 3% (2.85%)
   * - 1.1
     - 4.57 / 15.44
     - 50.80
     - 12.5 / 17.8
     - 13.0 / 20.0
     - within 3% (2.85%)
   * - 2.0
     - 4.63 / 15.59
     - 50.80
     - 13.1 / 18.3
     - 16.4 / 20.7
     - within 3% (2.96%)
   * - 2.1
     - 5.52 / 20.63
     - 62.92
     - 16.1 / 23.6
     - 19.0 / 26.5
     - missed 3% (3.79%)
   * - 2.2
     - 5.84 / 21.00
     - 62.92
     - 16.3 / 23.7
     - 19.2 / 29.2
     - missed 3% (4.18%)
   * - 2.3
     - 5.84 / 21.00
     - 62.92
     - 16.3 / 23.7
     - 19.2 / 29.2
     - missed 3% (4.18%)
   * - 2.4
     - 5.33 / 20.18
     - 6.87
     - 10.4 / 15.1
     - 13.3 / 17.4
     - within 3% (2.48%)
   * - 3.0 (run ``playing_4``)
     - 5.29 / 20.31
     - 4.22
     - 11.7 / 17.1
     - 13.8 / 17.6
     - within 3% (2.52%)

Releases 2.1, 2.2 and 2.3 miss the stated case while playing. This is a
known issue, found after their release: at 1.25 GHz their cells draw about
21 mW while the pulse train plays, and their grid gives 23.6 to 23.7 mV on
VDD and 26.5 to 29.2 mV on VSS at the 50 um bump grid, over the 21 mV of
3%. A chip that plays one of these releases at 1.25 GHz must budget that
drop, or take release 2.4, which holds the case while playing at 15.1 /
17.4 mV with the same pins and frame. Nothing of 2.1 to 2.3 is changed.

Release 3.0's row takes 3.0's own mapping of the stated case, in which the
256x128 bank being read draws 2 x 2.5 mW (section Release 3.0), and holds
it while playing at 17.1 / 17.6 mV.

Releases 1.0 and 1.1, on the requirements' outline at 1.0 GHz, hold the
case while playing at 17.7 to 17.8 mV on VDD and 20.0 mV on VSS (2.85%),
and 2.0 at 18.3 / 20.7 mV (2.96%), so no release on the 1.0 outline with
2.4's gating and grid is needed for it. Their margin under 21 mV is small:
1.0 mV on VSS for 1.0 and 1.1 and 0.3 mV for 2.0.

Hand-off views
==============

``make handoff`` writes every view from the final routed database of each
release, into ``build/medaka_pgc/handoff/`` for 1.0,
``build/medaka_pgc_mute/handoff/`` for 1.1,
``build/medaka_pgc_compact/handoff/`` for 2.0, ``build/medaka_pgc_fast/handoff/``
for 2.1 and ``build/medaka_pgc_spares/handoff/`` for 2.2. It then reads each view back and checks it
against the layout's DEF: the abstract's size and pins, an arc to every output
in both timing models with SS slower than FF, every port in the netlist and in
both SPEF files, no fill or tap cell in the netlist, and an SDC that needs no
other file and resolves on the netlist. The result goes to ``check.rpt`` in the
same directory. The views describe the block as built, and the whole
sign-off of run ``release_1_0`` passes on it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - abstract (LEF)
     - outline, pins on M4 (east and west) and M5 (south), VDD and VSS pins on
       the M9 straps, and obstructions over the whole outline on M1 to M9
   * - timing models (Liberty)
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written in a session with
       only its own corner loaded and the constraints read without the input
       driving cell, so that the cell is not counted into every arc
   * - netlist (Verilog)
     - the routed netlist with scan chains stitched, without fill and tap
       cells
   * - parasitics (SPEF)
     - SS and FF, extracted with the one RC rule set that serves both corners
   * - constraints (SDC)
     - mode ``func`` in one self-contained file, with the forwarded clocks and
       the DAC window. The ``shift`` constraints are not part of the hand-off.
   * - layout (GDS)
     - a copy of the merged block layout
   * - per-lane offset table
     - committed in the doc folder, section `Per-lane offset table`_

Every view comes from one database, the filled layout of the final stage. The
abstract, netlist and constraints are written in one session at SS. Each
corner's parasitics and timing model are written in a session that has only
that corner's libraries loaded, because with both loaded the fast model took
the slow clock-to-output and would hide hold misses at the top. The constraints
are read without the inputs' driving cell for the timing models and the SDC,
since the chip drives those inputs with its own cells. The SRAM macros have a
typical view only, so every timing figure of a path through a bank or table
macro is an estimate, timed with the 10% derate that the constraints give the
macros at SS and FF, and the macros' share of power and IR drop rests on their
Liberty power alone.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - clock
     - period
     - notes
   * - ``core_clk``
     - 1.0 ns; 0.8 or 1.0 ns with release 2.1
     - from the west pin at mid-height. The block's tree has about 217 ps of
       insertion at SS to the mean register (sign-off figure of run
       ``release_1_0``), and the sixteen channels must get their ``core_clk``
       edges balanced, because the sync reaches all of them in one cycle
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``core_clk``. The block crosses it only
       through its FIFO and two-flop synchronizers
   * - ``fwd_i``, ``fwd_q``
     - as ``core_clk``
     - generated clocks on ``dac_i_clk`` and ``dac_q_clk``, from ``core_clk``
       with edges {1 2 3}. They leave the block as data and go to the DAC,
       not back into the chip's logic

The hand-off SDC creates the four clocks on the block's own ports. At the top
the chip defines ``core_clk`` and ``pclk`` at their sources and takes over the
forwarded clocks as generated clocks on the block's DAC pins, with
``-source`` at the block's ``core_clk`` pin, followed through the block's
timing model. The DAC window's output delays then move to the chip's DAC pins,
against those generated clocks, with the chip's own wires added on both sides.

Per-lane offset table
=====================

``make lane-offsets`` writes the table to
``build/owncheck/lane_offsets/lane_offsets.rst`` from the final timing of the
routed block. For each group (I and Q), each of its 15 lanes (data bits 0 to 13
and the marker), each corner (SS and FF) and each launch edge (rising and
falling), it gives the earliest and latest arrival at the pin relative to the
group's forwarded clock edge at its pin, in ps, without derates or
uncertainty, and whether the lane is inside ±30 ps. Beside each it gives the
setup and hold slack of the timed window at the lane's pin from the sign-off
timing, with derates and the 10 ps uncertainty, the worse of the two edges.
The target is judged on the timed slack, and the raw offsets show how far
each lane is from its clock in fact. The table (DAC lane offsets, generated
into the doc folder) is delivered with the hand-off views, and its first line
names the run and the commit of the RTL, constraints, flow and tools that it
comes from. ``make lane-table`` rebuilds it from the final layout, and
``make signoff`` fails when the committed table differs from the one it
builds. The committed table is that of run ``release_1_0``, in which every
lane is within 3.9 ps of its clock at SS and FF, and the timed slack is at
least 1.5 ps at SS and 8.3 ps at FF. The
forwarded clocks' duty cycle is not in the table, and ``make clock-duty``
checks it at the pins (50.4 to 51.2%).

Envelope latency
================

The envelope latency measured in the testbench is 8 cycles (the workload run,
``+test=workload``, which prints it as ``FIGURE envelope_latency_cycles``, in
the sign-off bench of run ``release_1_0``), against the specification's limit
of 9. The bench counts from the release cycle that
the specification defines for the first pulse (section Pipeline and leads) to
the edge that puts its first sample on the pins.

For the sequencer the latency that counts is the lead: the first pair of a
pulse leaves the pins at the edge at which the channel's count equals the start
time, and a fire is on time when it comes at least ``MIN_LEAD`` cycles before
its start (specification, section Fire, clamp and due times). Starts must be at
least 4 cycles apart. The queues are 16 entries deep (``QUEUE_DEPTH``, which
CONFIG reports), so up to 16 fires can wait for their start before
``fire_ready`` drops. Six are enough to sustain starts 4 cycles apart.

Resets and sync
===============

The chip must provide the following.

* ``core_rst_n`` and ``presetn`` are asynchronous and active low. Each is held
  low for at least 40 ns (specification, section Resets), in any order, with
  both ``core_clk`` and ``pclk`` running, because the block's registers reset
  on clock edges.
* The DAC front end ignores the lanes from the fall of ``core_rst_n`` until the
  first pulse after reset. The forwarded clocks are low in reset and restart
  with a full high phase, never with a phase shorter than 47% of the period
  (470 ps at 1.0 GHz, 376 ps at 1.25 GHz).
* ``scan_mode`` and ``scan_en`` are 0 in functional mode, and a core reset
  follows every test, because scan leaves the DAC lanes' complementary flops in
  unrelated states (interface specification, section DAC port).
* One sync goes to all sixteen channels, so that every channel samples it at
  the same ``core_clk`` edge. The block's registers sample it with 550 ps of input
  delay, so the chip's clock tree must keep the sixteen ``core_clk`` pins
  balanced and the sync path within that budget at every channel.

A sync load that changes the count empties the channel's queues and cuts the
pulse in play, so the sequencer should load a new time only while its channels
are idle and fire again afterwards. Loading the running count is harmless and
sets STATUS.sync_same, which software can use to check that the channels agree.

Scan
====

The block has eight scan chains, stitched by location after placement. Chain
0 holds the 246 ``pclk`` flops, and chains 1 to 7 hold 977 ``core_clk`` flops
each, falling-edge flops first. ``scan_in`` and ``scan_out`` of each chain are
on the south edge, at its west end. With ``scan_mode`` and ``scan_en`` high,
every chain shifts at 100 MHz (``make scan-shift`` on the final netlist), and
``scan_mode`` bypasses the four reset synchronizers so that the tester owns
the resets. Every scan flop passes its inverted output, so a chain of N flops
shows its input N cycles later (N - 1 when falling-edge flops lead it),
inverted when N is odd. The shift constraints time ``scan_en`` and the chains
at 20% of the period in and out. Capture has not been simulated, and no test
patterns have been generated.

Power
=====

With the switching activity of the bench's workload run (4.1 us of pulses at
two samples per cycle), the block takes 55.3 mW at TT in the sign-off run of
``release_1_0``. The sixteen banks and two table macros take 50.7 mW of it
(2.3 mW of it leakage), from their Liberty power alone, so that share is an
estimate. The cells take about 4.6 mW, of which 0.06 mW is leakage. The
activity comes from a zero-delay simulation, so glitch power is left out.

IR drop
=======

The static drop limit of 3% per rail (21 mV of the nominal 0.7 V) applies to
the chip as a whole, and the drops of the chip's bumps and top metal and of
the block add. The project's own check holds the block's stated case to the
whole 3%, and the chip's bumps and top metal may take what the block's
measured drop leaves of the 21 mV on each rail. The stated case has a bank
being read, so the block's drop while playing sets that share:

.. list-table::
   :header-rows: 1

   * - release
     - block while playing, VDD / VSS (mV)
     - left for the chip, VDD / VSS (mV)
   * - 1.0
     - 17.7 / 20.0
     - 3.3 / 1.0
   * - 1.1
     - 17.8 / 20.0
     - 3.2 / 1.0
   * - 2.0
     - 18.3 / 20.7
     - 2.7 / 0.3
   * - 2.1 to 2.3
     - 23.6 to 23.7 / 26.5 to 29.2
     - none, the block alone is over 3% (section Every release while playing)
   * - 2.4
     - 15.1 / 17.4
     - 5.9 / 3.6
   * - 3.0
     - 17.1 / 17.6
     - 3.9 / 3.4

The block's sign-off run checks the block alone against 3% with every macro
at its Liberty power (0.83% in run ``release_1_0``), so the chip's analysis
must add the block's measured drop to its own.

The block is fed only at bump sites on M9, with a 50 um bump pitch and VDD and
VSS alternating. Its M9 straps run north-south in VDD/VSS pairs every 21.6 um,
so a bump is never more than 10.8 um from a strap of its net. The chip must
join each bump to the nearest strap of its net, which is how the own check
feeds the grid.

Tiling
======

The outline is 142.074 x 212.760 um (30,228 um²), with the long edges east and
west, so sixteen channels stack north-south in a column of about 3.48 mm with
their DAC pairs along the east side.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins
   * - east
     - the I group around 30 um above mid-height and the Q group around 30 um
       below, each contiguous in bit order with the forwarded clock in the
       middle
   * - west
     - ``core_clk`` at mid-height, APB north of it, ``core_rst_n``, fire and
       sync south of it
   * - south
     - the 18 scan pins at the west end
   * - north
     - none

Tiles are placed in R0 only, so that every channel has the same pin order and
the same grid alignment. A gap of at least 5 um between tiles carries the scan
nets from each tile's south edge to the west, which puts the column at
16 x 212.76 + 15 x 5 = 3,479 um. The M8 and M9 straps continue across the gaps.

What is not signed off
======================

Nothing that the sign-off command checks is open in run ``release_1_0``. The
figures that rest on estimates are the SRAM paths (typical view only, with a
10% derate), the macros' power and their share of the IR drop, and the power's
missing glitch share. The sign-off checks have limits of their own on this kit.
The design rule deck ran on 66 of the die's 330 windows, which it draws at
random, and leaves 15 rules that stock blocks break unjudged. The kit has no
LVS deck, so the layout's metal and vias were traced to the cells' pins and no
device was extracted. The macros are black boxes with their LEF pins. The
RTL-to-netlist check proved 6,612 of 7,093 registers' next states and every
output, and the other 481 compare points (in the CORDIC's pipeline) rest on
random simulation. Every equivalence check compares with ``scan_en`` = 0. The DAC window's margin at SS is 1.5 ps, and the flow's
own stage timing reads it about 6 ps worse than sign-off does, a difference that
was not traced. Metastability, scan capture and test pattern coverage are not
covered by any check.
