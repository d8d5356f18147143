DAC window
==========

The second pass through the clock tree, routing, hold ECO and fill, aimed at
the DAC lanes' window against their forwarded clocks and at the port
buffers. The timing figures are from a sign-off run of slack, electrical and
clocks on the filled database, and the offset and duty figures from the
project's own checks on that run's parasitics.

Cause
-----

At SS the first route missed the window by 62 ps (setup) and 50 ps (hold).
Both groups shared one leaf buffer per fence, and the timer credited the
tree down to it (35 ps of reconvergence credit), so the whole miss lay in
the flop, the lane XOR and the pin wire. The worst setup path of the first
route, lane against forwarded clock on the falling edge::

    lane   u_ddr_i.fall_q[10]/QN  fall 142.7 ps  6.64 fF  (SDFLx1)
           dac_i_data_10_out/Y    rise  67.8 ps  10.99 fF (XOR2x2, pin load)
    clock  u_ddr_i.clock_fall_q/QN rise  91.2 ps 2.54 fF  (SDFLx1)
           dac_i_clk_out/Y        fall  42.7 ps

Three things added up. Every QN also drove feedback logic and a scan
input, and where the chain left the fence the QN carried a long wire, so the
loads ran from 2.4 to 6.6 fF on the weak x1 flops. The I group's offset came
from this too: ``clock_rise_q`` drove the scan input of a mixer register
outside the fence (5.72 fF), which made the forwarded clock's rise about
40 ps late against lanes at 2.4 fF, so every rise-edge lane of the group
looked early. Second, the XOR drove the pin load directly, where its arcs
for a rising and a falling input differ by up to 25 ps. Third, the lane
cells lay scattered over the fence, so their pin wires differed.

Fix
---

The clock tree stage now builds every lane and both forwarded clocks from
the same cells, in one place:

* rise and fall flops swapped to ``SDFHx4`` and ``SDFLx4``, the fastest and
  most even rise and fall of QN among the scan flops at SS and FF,
* every other load of a lane flop's QN (feedback logic, scan chain) moved
  behind a ``BUFx2`` tap, so each QN drives exactly the lane gate and the
  tap, the clock lanes included,
* ``XNOR2x2`` (SLVT, rise flop on A), ``INVx2`` and ``BUFx6f`` at the pin.
  This pairing was chosen by the Liberty arcs at SS and FF at the real slews
  and loads. It beat an XOR with a buffer by 8 ps on the falling edge at SS,
  because the XNOR's slow input arc falls on the flop's fast QN edge,
* each lane placed and fixed on the two rows that meet at its pin's height,
  flush with the fence's east end, so every lane has the same wires to its
  pin, with the leaf buffer just west of the column, level with the clock
  lane in the middle.

The hold flop was not added to the clock lanes. With the taps, the D-side
logic no longer loads the lane flops, so it would change nothing at the
pins. The RTL is unchanged, since synthesis keeps register polarity and the
kit's flops have QN only, so a kit XOR instantiated in RTL would sit behind
two inverters.

Every other switching port now meets a ``BUFx4`` (inputs by buffer_ports,
``scan_mode`` and the outputs by insert_buffer).

Results
-------

=================================== ===================== =====================
Figure                              First route           This run
=================================== ===================== =====================
fwd_i setup / hold, SS              -62.3 / -50.5 ps      -18.2 / -17.0 ps
fwd_q setup / hold, SS              -41.6 / -28.2 ps      -20.1 / -16.3 ps
fwd setup / hold, TT (worst group)  -31.1 / -23.8 ps      -6.2 / -2.9 ps
fwd setup / hold, FF (worst group)  -15.4 / -10.8 ps      +0.5 / +3.7 ps
Lane offsets, worst of SS and FF    56 ps, 23 of 120 out  20.8 ps, none out
dac_i_clk duty, SS                  47.0 to 47.9%         48.6 to 50.8%
dac_q_clk duty, SS                  not recorded          48.7 to 50.9%
Duty, FF (both clocks)              not recorded          49.7 to 50.7%
Register setup / hold, SS           +15.2 / +29.3 ps      +16.9 / +31.7 ps
Register hold, FF                   +7.7 ps               +5.1 ps
clocks (tree, slew, port skew)      pass                  pass
electrical (port_buffers)           fail, 90 ports        pass
Router violations                   0                     0
=================================== ===================== =====================

The raw offsets are now -18 to +21 ps at SS and -7 to +9 ps at FF. The
falling edge is the widest, -18 to +21 ps, and the rising edge -14 to +7
ps.

What is left
------------

The timed window still misses at SS by 20 ps (and at TT by 6 ps). The
worst setup path now reads::

    lane   fall_q[12]/CLK 734.3, QN fall 87.9, XNOR rise 31.0, INV 6.4, BUF 21.4  -> 882.1
    clock  clock_fall_q/CLK 699.1, QN rise 64.8, XNOR rise 21.5, INV 4.9, BUF 18.8 -> 810.5

After the 31.5 ps of reconvergence credit, 40 ps separate lane and clock
against the 20 ps that the window leaves after uncertainty. The flop's two
QN edges make 23 ps of it (15.5 ps in the Liberty arcs, the rest in the 5%
derates), the XNOR's two input arcs 9.5 ps, inverter, buffer and pin wire
4 ps and the leaf wire 3.7 ps. No RVT flop, gate or driver of the kit brings
this under 20 ps. The best pairing found in the Liberty arcs still needs 29
ps on the falling edge at SS with ideal wires. Every edge at the pin
reaches it through either edge of a flop's QN, and the timer cannot pair
the lane's edge with the clock's, so the spread of those two edges and the
derates on about 145 ps of unshared path stay in the window whatever the
cells. A lane that is unate in the clock, such as a multiplexer selected by
the forwarded clock's own leaf, would remove the flop edges from the
window, but its select path is then the clock itself, and a clock that is
the data earns no reconvergence credit in sign-off, so the 5% derates would
apply to the whole tree of about 220 ps. That costs more than it saves, and
the architecture keeps the XOR cell.

The lane-offset and duty checks pick the parasitics of the last full
sign-off run before their own extraction. Until that run is repeated on
this layout, they need ``SIGNOFF_OUT=build/ddr_timing``, which is how the
figures above were taken. The bench was not rerun, because the RTL did not
change. Scan shift through the swapped flops and taps, and equivalence of
the new netlist, were left to the next full sign-off run.

Third layout: SLVT lane flops
-----------------------------

The flops' two QN edges were the largest share of the spread, and they
scale with the flop's delay. The lane flops were therefore swapped to the
SLVT ``SDFHx4`` and ``SDFLx4`` (commit 4b97bf4), with every other cell of the
lane as above. The layout sessions and the own timing checks now also read the
SLVT sequential library. The whole sign-off was run on that layout
(``slvt_lanes`` in the table of runs):

=================================== ===================== =====================
Figure                              Second layout         SLVT lane flops
=================================== ===================== =====================
DAC window setup / hold, SS         -20.0 / -16.9 ps      -9.3 / -7.6 ps
DAC window setup / hold, TT         -6.1 / -2.9 ps        -1.5 / +0.6 ps
DAC window setup / hold, FF         +0.5 / +3.7 ps        +2.5 / +5.1 ps
Lane offsets, worst of SS and FF    20.8 ps               14.1 ps
Duty, SS                            48.6 to 50.9%         49.3 to 51.3%
Register setup, SS                  +16.9 ps              +15.5 ps
Register hold, SS / FF              +31.7 / +5.1 ps       +21.9 / +7.1 ps
SLVT share of cells                 7.6%                  9.5%
=================================== ===================== =====================

The timed window still misses at SS by 9.3 ps on the setup side and 7.6 ps on
the hold side, and at TT by 1.5 ps, with every other sign-off check passing.
The raw offsets, which the specification's window is written against, are
within 14.1 ps of the clock edge at SS and FF. What remains is the same
spread between the flops' two QN edges and the XNOR's two arcs, now about
29 ps after reconvergence credit against the 20 ps that the 10 ps
uncertainty leaves.

Fourth layout: the lane chain from the Liberty tables
-----------------------------------------------------

To see whether any choice of cells could close the rest, a small model of the
lane chain was written from the NLDM tables. That model was not kept in the
repository, so its figures are not repeated here. The lane model that is now
committed (``flow/lane_model.py``, ``make lane-model``) puts each candidate
chain into the static timer with the kit's Liberty tables, the derates, the
uncertainty and the multicycle pairing of the functional constraints, and takes
the wire loads and the leaf wire delays from a routed layout. On the chain of
run ``xor_lanes`` it gives -6.6 / -3.1 ps at SS against sign-off's -6.5 / -3.8
ps. Over 648 chains of one XOR or XNOR (every size and flavour, the rise flop
on A or B, pin buffers from x4 to x16 in LVT and SLVT) none meets the window
at SS, the best summing setup and hold to -8.8 ps (``LANE_MODEL_SET=xor``). The
chain chosen for the fourth layout is the SLVT ``XOR2x2`` with the rise flop on
B driving an SLVT ``BUFx8`` at the pin, without the inverter, whose own rise and
fall difference and derated delay had counted against the window.

That chain (commit 38d56ed) was laid out and signed off whole (run
``xor_lanes``):

=================================== ===================== =====================
Figure                              SLVT lane flops       XOR to pin buffer
=================================== ===================== =====================
DAC window setup / hold, SS         -9.3 / -7.6 ps        -6.5 / -3.8 ps
DAC window setup / hold, TT         -1.5 / +0.6 ps        +0.5 / +5.2 ps
DAC window setup / hold, FF         +2.5 / +5.1 ps        +3.4 / +7.6 ps
Lane offsets, worst of SS and FF    14.1 ps               13.9 ps
Register setup / hold, SS           +15.5 / +21.9 ps      +19.1 / +27.5 ps
=================================== ===================== =====================

The worst path is now a rising edge (``dac_q_data[12]``): the lane's QN fall
47.6 ps, XOR rise 33.8 ps and buffer 27.0 ps against the clock's QN rise
43.1 ps, XOR 19.1 ps and buffer 24.1 ps. The XOR's slower arc is 14.7 ps of the
21.9 ps difference, the flop's two QN edges 4.5 ps, and the derates most of the
rest, with 4.4 ps of leaf wire left after reconvergence credit. Four layouts
with different, reasoned changes have missed the timed window at SS (-60.6,
-20.0, -9.3 and -6.5 ps), and no XOR chain of the kit meets it in the model. TT and FF meet it, and the raw
offsets are within 13.9 ps of the clock edge.

Fifth layout: complementary twins and two NOR2 stages
-----------------------------------------------------

With every XOR chain out of reach, the lane structure itself was changed. The
window's two sides add up: with 10 ps of uncertainty on each, setup slack plus
hold slack is 40 ps less the early-to-late spread of the lane and of the clock
at the pin, and that sum was -10.3 ps in run ``xor_lanes``. Most of the spread
came from the gate's function. Through an XOR, every pin edge can come from
either QN edge of a flop through either sense of the gate, for the lanes and
the clock alike.

Each rising and falling flop now has a complementary twin, and the lane is
(~rise | ~fall) & (~rise_n | ~fall_n) in the RTL, built in the layout as a
``NOR2x2`` of each pair's QN and a ``NOR2x1p5`` of the two, ahead of a
``BUFx6f`` (commits 627c318 and 884d85c). At each edge only one pair toggles,
in opposite directions, and only the first-stage gate whose other input is 0
passes it, so a pin rise always comes from a QN rise and a pin fall from a QN
fall, through arcs without state conditions. The rising and the falling lane
flops moved to a ``BUFx24`` leaf each, 32 pins apiece, in place of one
``BUFx12f`` for all 49 flops of the fence.

The lane model (``make lane-model``) chose the cells before layout. An
``AOI22`` over the four flops, as first considered, still summed to -1.7 ps at
SS with the old leaf, because its arcs carry state conditions and its slow
rising arc lines up with the flop's slow QN fall. Splitting the leaves brought
it to about 0 ps. Two NOR2 stages summed to +1.9 ps with the same cells on lane
and clock (-0.3 / +2.2 ps), with the leaf wires of the old layout. That is
still a miss by 0.3 ps on the setup side, within the model's own error, so
the model did not strictly predict closure. The layout was made on the
positive sum, because the setup side carried the old layout's leaf wire spread
of 4.1 ps, which the lighter leaves were expected to shrink. In the layout it
came to about 0.6 ps. The
change went to review with the requirements and the specification beside its
first trial layout, and the findings are rows D1 to D8 of the design review. The main ones
were acted on: the lane-offset and duty checks now read both flops of each
edge, main and twin flops sit symmetric about their gates, the scan and reset
paths that leave a fence were freed for hold repair, and the interface
specification says that the port carries no data during test.

The whole sign-off of the layout (run ``nor_lanes``, commit 1f1a048) passes
every check. The worst window paths at SS are::

    setup, falling edge (dac_q_data[12])
      lane   fall_q[12]/CLK 739.7, QN fall 50.4, pair rise 12.4, lane fall 11.4, buffer 23.0  -> 838.1
      clock  clock_fall_q_n/CLK 705.6, QN fall 43.9, pair rise 8.6, lane fall 7.6, buffer 19.4 -> 786.2
      reconvergence credit 33.4, slack +1.5 ps
    hold, rising edge (dac_q_data[6])
      lane   rise_q_n[6]/CLK 199.2, QN fall 39.9, pair rise 8.3, lane fall 7.6, buffer 19.4 -> 275.5
      clock  clock_rise_q/CLK 231.7, QN rise 48.3, pair fall 11.6, lane rise 11.1, buffer 22.5 -> 326.5
      reconvergence credit 32.7, slack +1.7 ps

Both sides are set by the main pair against the twin pair: the main pair's
gate drives a longer wire to the second stage (2.0 fF against 0.86 fF), which
the next change to the lane placement can even out.

=================================== ===================== =====================
Figure                              XOR to pin buffer     Twins, NOR2 stages
=================================== ===================== =====================
DAC window setup / hold, SS         -6.5 / -3.8 ps        +1.5 / +1.7 ps
DAC window setup / hold, TT         +0.5 / +5.2 ps        +6.6 / +6.0 ps
DAC window setup / hold, FF         +3.4 / +7.6 ps        +8.4 / +8.3 ps
Lane offsets, worst of SS and FF    13.9 ps               3.9 ps
Duty, SS                            50.6 to 51.4%         50.7 to 51.2%
Duty, FF                            50.0 to 50.7%         50.4 to 50.8%
Register setup, SS                  +19.1 ps              +30.6 ps
Register hold, SS / FF              +27.5 / +7.3 ps       +42.0 / +11.8 ps
Placed cells                        30,143                31,529
Cell area                           5,134 um2             5,252 um2
SLVT share of cells                 9.2%                  11.6%
Whole sign-off                      27 pass, slack fails  28 pass (SIGNOFF PASS)
=================================== ===================== =====================

The register figures are the worst ``core_clk`` paths in mode ``func``. Hold at
FF is repaired to 10 ps now, because the fence's own leaves clock its hold
flops and reset copies early, and in an interim run their scan paths into the
core came within 4.7 ps at FF while repair was barred from every cell of the
port. Repair now leaves only the lane cells alone. The own checks (reset
X-check, scan shift over chains of 246 and 977 flops, lane offsets, duty cycle,
clock tree, floorplan, IR drop) all pass on this layout.

The flow's own timing of the final stage reads the window about 6 ps worse at
SS than sign-off does (-4.4 ps setup and -4.2 ps hold), with the same cells and
routes. That difference was not traced. The window is judged by sign-off
alone, and the flow's figure is not used for it.
