First route
===========

The first pass from the placed database through the clock trees, routing,
a hold ECO, fill and GDS, with the queue depth at 16 (25,084 synthesized
cells, 7,029 registers), followed by one complete sign-off run on the filled
database. Each stage took under a minute on 8 threads, and the sign-off run
took 9.4 minutes.

Results
-------

The timing figures are from extracted parasitics in sessions of one corner
(the stage reports ``timing_ss.rpt`` and ``timing_ff.rpt``), and from the
sign-off run where so marked.

================================== ==================== ====================
Figure                             After routing        After the hold ECO
================================== ==================== ====================
core_clk setup WNS, SS             +8.0 ps              +8.0 ps
core_clk hold WNS, SS              +2.0 ps              +37.9 ps
core_clk hold WNS, FF              -7.7 ps (1 end)      +10.6 ps
pclk hold WNS, FF                  -5.7 ps (1 end)      +8.8 ps
fwd_i setup / hold, SS             -62.3 / -50.5 ps     -62.3 / -50.5 ps
fwd_q setup / hold, SS             -41.6 / -28.2 ps     -41.6 / -28.2 ps
Global route overflow              0                    0
Router violations                  0                    0
================================== ==================== ====================

The clock tree (SS, with the 5% derates) reaches the register and SRAM
clock pins between 195 and 273 ps. Sign-off reads a mean arrival of 231 ps,
30 ps of skew and a clock slew of 31 ps. The sign-off run passed routing,
drc, lvs, macros, grid, ir (0.82% drop), power (54.9 mW), clocks and
equivalence.

Failing checks
--------------

Every DAC lane misses its window against the forwarded clock, at all three
corners::

    fail output_setup/func/SS: -0.060556 ns, u_ddr_i.fall_q[10]$_SDFF_NP0_/QN to dac_i_data[10]; 30 of 73 endpoints miss
    fail output_hold/func/SS: -0.049707 ns, u_ddr_i.rise_q[5]$_SDFF_PP0_/QN to dac_i_data[5]; 30 of 73 endpoints miss
    fail output_setup/func/FF: -0.015356 ns; 25 of 73 endpoints miss
    fail output_hold/func/FF: -0.0108 ns; 20 of 73 endpoints miss

Both groups share one leaf buffer per fence, and every lane now leaves
through the same XOR2x2 cell as the forwarded clock. What is left is the
timer's view of the lane XOR. It is non-unate, and a clock edge at the pin
comes through either a rising or a falling QN, so the late lane and the
early clock take different transitions of the flop and the XOR. After the
common leaf this puts about 80 ps between early and late at SS, against a
timed window of 40 ps. A faster lane cell (SLVT XOR in place of RVT) gained
about 8 ps. The next fix belongs to the DDR cell and its constraints
rather than to the layout: a lane that is positive-unate in the clock (a
multiplexer selected by the clock, or lanes and clock through matched
gates whose sense is declared), or a rise and fall uncertainty that prices
the transition mismatch, as synthesis already suggests for these paths.

``electrical`` fails on ``port_buffers``: 90 ports reach logic with no
buffer between (core_rst_n, dac_i_clk, dac_i_data[0] and 87 more). The DAC
ports are left unbuffered on purpose until the lane structure is settled,
because a buffer adds to the transition mismatch above. The other ports
need buffers at the clock tree stage.

The bench runs ``reset_core``, ``reset_apb`` and ``reset_both`` fail on the
RTL and both netlists alike (a wrong sample after a reset in the
``after_reset`` case), which also stops ``coverage`` and ``mutants``. These
are not layout faults. ``record`` fails until a run with ``--record`` is
committed.

Notes on the flow
-----------------

The SRAM rows were not on the M4 track grid, so the router found no access
to 2,224 SRAM pins, and the back-to-back bank columns stood 20 nm apart,
which broke M4 spacing between the SRAMs' own shapes. The floorplan now
places banks on a 2.16 um grid (rows and M4 tracks both) and keeps one M4
spacing between the middle columns.

Hold repair in a session with SS and FF loaded together saw under half the
FF hold misses that a session of FF alone shows, so the ECO repairs hold
in an FF session.
