Every release on the playing basis
==================================

Releases 1.0 to 2.3 took power and IR drop over the whole workload run,
about nine tenths of which loads the memories over APB. Release 2.4 takes
them over the pulse train, the playing channel, and the requirements'
stated IR case has a bank being read. Run ``playing_1`` measured every
release's final database on that basis, each over its own pulse train at its
own clock.

Run ``playing_1``: the targets of ``make playing`` (``playing-1_0`` to
``playing-2_4_whole``, at 4 and 6 sign-off jobs) in the working checkout at
commit 736b418 (``playing-2_4`` ran first, from an earlier draft of the same
three steps), whose seven final DEFs equal those of run ``release_2_3``
and ``gated_3`` byte for byte. Each target checks its window, runs
``signoff run CONFIG --only power,ir`` on a measurement configuration that
``make signoff`` does not run, and then the release's own stated IR check
with that run's cell power and the release's own macro figures (scaled by
1.25 for 2.1 to 2.4). The whole-run basis of 1.0 to 2.3 is the clean run
``release_2_4b``'s sign-off and own checks, and 2.4's whole run is
measured by ``signoff/medaka_pgc_gated_whole.toml``. The table is written by
``playing/playing_table.py``.

Windows
-------

``playing/power_window.py`` plays each release's own workload run under a
probe of the pins and takes the ``core_clk`` edge before the first fire
taken to the last marker fall:

.. list-table::
   :header-rows: 1

   * - releases
     - period
     - first fire taken
     - last marker fall
     - window
   * - 1.0, 1.1, 2.0
     - 1.0 ns
     - 3,506.5 ns (case edge 60)
     - 4,025.5 ns (case edge 579)
     - 3,505.5 to 4,025.5 ns, 520 cycles
   * - 2.1 to 2.4
     - 0.8 ns
     - 3,494.8 ns (case edge 60)
     - 3,910.0 ns (case edge 579)
     - 3,494.0 to 3,910.0 ns, 520 cycles

Every configuration's window equals the derived one ("CHECK power_window
PASS" in each target). The check failed on a copy of 2.4's configuration
whose window starts one cycle early::

  CHECK power_window FAIL one_cycle_early: [power] 3493.2 to 3910.0 ns, derived from_ns = 3494.0, to_ns = 3910.0 (520 cycles of 0.8 ns; first fire at 3494.800 ns, case edge 60; last marker fall at 3910.000 ns, case edge 579)
  CHECK power_window_test PASS a window one cycle early fails

Results
-------

Run playing_1 gives the playing basis, and run release_2_4b's make signoff the whole-run basis of 1.0 to 2.3.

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

The table is checked too: it fails when a report or a line is missing, as
it did with the whole-run basis pointed at an empty folder ("CHECK
playing_table FAIL a measurement is missing").

Power by group over the pulse train (TT, mode ``func``, the kit's macro
model):

.. list-table::
   :header-rows: 1

   * - release
     - total (mW)
     - macros (mW)
     - cells (mW)
     - clock (mW)
     - sign-off IR
   * - 1.0
     - 66.23
     - 50.80
     - 15.43
     - 2.44
     - 0.85%
   * - 1.1
     - 66.24
     - 50.80
     - 15.44
     - 2.44
     - 0.85%
   * - 2.0
     - 66.39
     - 50.80
     - 15.59
     - 2.56
     - 1.06%
   * - 2.1
     - 83.54
     - 62.92
     - 20.63
     - 3.13
     - 1.46%
   * - 2.2
     - 83.92
     - 62.92
     - 21.00
     - 3.39
     - 1.38%
   * - 2.3
     - 83.92
     - 62.92
     - 21.00
     - 3.39
     - 1.38%
   * - 2.4
     - 27.06
     - 6.87
     - 20.18
     - 2.79
     - 0.89%

2.4 over the whole run draws 8.18 mW (2.85 mW in the macros, 5.33 mW in the
cells), with 0.72% sign-off IR.

While playing, releases 2.1, 2.2 and 2.3 miss the stated case: the cells
draw 20.6 to 21.0 mW at 1.25 GHz, and their grid gives 23.6 to 23.7 mV on
VDD and 26.5 to 29.2 mV on VSS, over the 21 mV of 3%. 2.4 holds it at 15.1 /
17.4 mV. 1.0 and 1.1 hold it at 20.0 mV on VSS (2.85%) and 2.0 at 20.7 mV
(2.96%), so the 1.0 outline needs no release with 2.4's gating and grid for
it. The sign-off's own IR check, which spreads the run's power over the
instances, passes every release on both bases (at most 1.46%). No released
configuration, script, grid or DEF was changed.

What was not checked: the figures are estimates on zero-delay activity and
the kit's macro model, as every power figure of the project. The stated
case's macro figures are the requirements', not the model's.

Release 3.0
-----------

Run ``playing_4``: ``make playing-3_0`` and ``make playing-3_0_whole`` (4
sign-off jobs) in the working checkout at commit bfb38f1, on the final
layout of run ``wide_3``, which is release 3.0's. 3.0 is measured over its
pulse train by its own configuration and over the whole run by
``signoff/medaka_pgc_wide_whole.toml``, and its stated case takes 3.0's
mapping of 256x128 banks (specification, section Stated IR case of release
3.0). The table is ``playing/playing_table.py --keys 3_0 3_0_whole``. The
table above keeps run ``playing_1``, whose whole-run basis came from the
clean run ``release_2_4b``.

.. list-table::
   :header-rows: 1

   * - release
     - cells, whole run / playing (mW)
     - macros playing (mW)
     - stated case VDD, whole run / playing (mV)
     - stated case VSS, whole run / playing (mV)
     - while playing
   * - 3.0
     - 5.29 / 20.31
     - 4.22
     - 11.7 / 17.1
     - 13.8 / 17.6
     - within 3% (2.52%)

3.0 draws 24.54 mW while playing (4.22 mW in the macros) and 6.98 mW over
the whole run (1.69 mW in the macros), with 0.85% and 0.68% sign-off IR.
Two earlier runs measured earlier layouts. ``playing_2`` (commit 695353a)
took run ``wide_1``'s, whose write FIFO stood out of the pclk spares'
reach: 5.19 / 20.23 mW of cells, 11.6 / 16.1 mV on VDD and 13.9 / 18.3 mV
on VSS. ``playing_3`` (commit 259baf3) took run ``wide_2``'s, the same
placement and wires before the threshold-voltage recovery: 5.35 / 20.53
mW of cells, 11.7 / 17.2 mV on VDD and 13.9 / 17.7 mV on VSS.
