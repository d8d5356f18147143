Release 3.0, eight envelope banks
=================================

Release 2.4 with the envelope memory in eight ``fakeram_256x128`` banks and
every pair commit a read-modify-write (specification, section Release 3.0,
eight envelope banks). The runs:

* ``wide_bench``, commit 4a4621c: the locked bench with 1.1's, 2.3's and
  2.4's bench patches on 3.0's first RTL (``make wide-bench``). All twelve
  runs passed ("PASS bench 16 of 16 items passed").
* ``wide_ci_bench``, commit 0fe36b0 with 3.0's bench patch in the working
  tree: bench, coverage and mutants. The mutants caught 22 of 30, and the
  check tried no survivor, because its prover could not model the design
  (a ``$mem_v2`` cell).
* ``wide_mutants``, commit 0dfd480 with 3.0's case in the working tree:
  the same checks after the word registers moved into each channel's block.
  25 of 30 and 18 of 20.
* ``wide_try``: the first full layout and sign-off of the RTL of commit
  0dfd480 with the layout files later committed in 30a1864. It failed
  ``mutants`` (25 of 30) and ``record`` (no row) and passed the other 27
  checks.
* ``wide_strip_1`` to ``wide_strip_3``: three layouts with an inclusive
  placement region in the control strip, none kept (below).
* ``wide_1``, commit 695353a: ``wide_try``'s layout rebuilt byte for byte
  (final DEF sha256 ae57ffc6...), signed off with ``--record``, then
  ``make wide-own-checks``.
* ``playing_2``: 3.0 on the playing basis and over the whole run
  (``runs/playing.rst``).

The layout takes about three and a half minutes from synthesis to GDS on 8
threads, and the sign-off 34 minutes.

Sign-off of run ``wide_1``
--------------------------

"SIGNOFF OPEN medaka_pgc-wide (not signed off): 27 passed; open: mutants;
not applicable: frozen, antenna, rebuilt, levels, faults, record". The
record check wrote its 17 figures to ``runs/signoff.csv``.

================================ ================= ================
figure (mode ``func``)           3.0 ``wide_1``    2.4 ``gated_3``
================================ ================= ================
``core_clk`` setup, SS           +7.8 ps           +14.5 ps
hold, SS / FF                    +38.1 / +7.1 ps   +36.6 / +8.5 ps
DAC window at SS, setup / hold   +1.71 / +1.49 ps  +1.81 / +1.57 ps
DAC window at TT, FF (setup)     +6.66, +8.25 ps   +6.7, +8.2 ps
clock skew / insertion (own)     57.1 / 257.6 ps   44.7 / 261.5 ps
``power_mw``, pulse train        24.45             27.06
``macro_power_mw``               4.22 (goal 4.36)  6.87
cells                            20.23 (goal 20.4) 20.18
sign-off IR                      0.90%             0.89%
stated case, VDD / VSS           16.1 / 18.3 mV    15.1 / 17.4 mV
SLVT share                       20.7%             20.5%
placed cells                     35,662            34,752
scan chains                      260, 7 x 1,029    260, 992 or 993
================================ ================= ================

The tightest paths at SS are the DAC window at the lanes' pins
(``u_ddr_q.fall_q[12]`` to ``dac_q_data[12]``), and ``core_clk``'s worst
setup is ``scan_en`` into a DDR fence's scan input. The window passes at SS, TT and
FF, the lane offsets are at most 3.8 ps of 30, and the forwarded clocks'
duty is 51.0 to 52.5% at SS. The stated case's worst points are at banks 7
(VDD) and 6 (VSS) read.

Own checks of run ``wide_1``: every check passes except the spare check.
"CHECK spares FAIL 1 failure: 161 cells beyond 20.000 um of a flop_pclk
spare, worst 42.714 um at u_write_fifo.write_count[2] (46.521, 122.715)".
The per-lane table passes once written by ``make wide-lane-table``.

Mutants
-------

The first RTL held each channel's 128 word registers as one array written
on two gated clocks. The prover read it as a memory and could not model it,
so the check tried no survivor for equivalence or for its rule on unused
reads, and 22 of 30 were caught. With the registers declared inside each
channel's generate block (commit 0dfd480, no change of function or cell
count) the check proved three mutants equivalent and set two aside, and the
same bench caught 25 of 30 and 18 of 20. A configuration with ``patience =
5`` gave the same, because the per-proof CPU limit of 12 s does not scale
with it, and it was not kept.

The five survivors of the all draw (3, 10, 26, 28, 31) are each explained in
the verification document, section Bench runs. Survivors 26 and 31 only add
reads of an idle bank or change a bank register bit that no read takes,
which the check's rule for unused reads is meant for, but its analysis
stopped at its CPU limit on both. No output can see any of the five, so a
better test cannot catch them. 25 of 30 is under the bar of 85%, and the
item is listed in ``signoff/pending`` with a reason that starts with
"tool:".

Spare reach and the control strip
---------------------------------

In 2.4 the write FIFO and the write port's commit registers sat in the
control strip, next to the strip's pclk spare flops. In 3.0 the write port's
128-bit merge register sits in channel A beside the channel muxes (median x
41.5 um, y 101 um), the commit registers follow it (x 36.5 um), and the
FIFO's entries and write pointer follow them (entries at median x 34.9 um,
write pointer at x 45.5 um, y 124 um), beyond 20 um of every pclk spare.

Three layouts tried an inclusive placement region in the strip:

* ``wide_strip_1``: the APB slave and the whole FIFO. In the floorplan the
  region broke the island plan, which reads the floorplan's regions, so it
  was made in the gate stage instead. ``core_clk`` then missed by 39.9 ps
  (the envelope queue's read pointer through the write acceptance into the
  FIFO's read pointer).
* ``wide_strip_2``: only the registers on ``pclk``. ``core_clk`` -4.7 ps,
  and 465 cells beyond reach, because the FIFO's entries sit behind clock
  gates and were not members.
* ``wide_strip_3``: the FIFO's entries, write pointer and read-pointer
  synchronizer in a band of the strip from 60 to 140 um. ``core_clk`` -24.5
  ps (the gate queue's pop), and still 54 cells beyond reach, mostly hold
  buffers on the entries' nets toward the commit path.

The spare check also counts every region as a fence, so a region in the
strip puts its spares "in a fence" and skips the reach of the cells inside
it. None of the three is kept, and the released layout is ``wide_try``'s.
The spare reach of 3.0 is open.

What was not run or not met
---------------------------

* ``signoff run --release`` was not run, since the mutant check is open.
* ``make handoff`` and the clean ``make signoff`` of eight releases were not
  run for 3.0 yet.
* The spare check fails, as above.
