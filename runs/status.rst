STATUS after an APB reset, releases 1.0.1 to 2.4.1 and 3.0
==========================================================

In releases 1.0 to 2.4, and in 3.0 as it stood at commit 965e51c, the
first STATUS read that completed OKAY after ``presetn`` alone returned
late, sync_jump and sync_same as 0, and the next read returned them again.
The cause was the reset of ``u_status_sync`` in ``apb_slave``, which took
``apb_rst`` and cleared both stages, so the core's values came back two
``pclk`` edges after the release (specification, section Releases 1.0.1 to
2.4.1, STATUS after an APB reset). The fix ties that reset to 0
(``status_fix/rtl.patch``), and the test (``status_fix/bench.patch``, in run
``reset_apb``) fails without it:

.. code-block:: text

   BENCH FAIL first OKAY STATUS read after an APB reset reads 00000001, expected 0000000B (at 5955.370 ns)

That line is 1.0's and 1.1's. The copies at 800 ps fail at 5845.370 ns, and
the fixed copies of 1.0, 1.1, 2.3, 2.4 and 3.0 pass (verification document,
section STATUS across an APB reset).

The runs:

* ``status_eco``, commit b3f681f: the metal-only ECO on the final database
  of each of releases 1.0 to 2.4, built by ``make status``. The same stage
  run a second time gave the same seven final DEFs byte for byte.
* ``wide_4``, commits c9fdae5 and b3f681f: release 3.0 laid out afresh from
  its source with the fix.
* ``status_record``: the sign-off command with ``--record`` and ``--only
  bench,placement,power,slack,exceptions,size,routing`` on the eight
  configurations, to write their rows of ``runs/signoff.csv``.
* ``status_signoff``: ``make signoff SIGNOFF_ARGS=--release`` in the working
  tree, which runs the eight configurations with the release bars and every
  own check of each.

ECO
---

In every release synthesis maps each synchronizer stage's reset as a
``NOR2x1`` ahead of the flop's D, of the inverted data and ``apb_rst``. The
stage moved each gate's ``apb_rst`` input onto its data input, so each gate
is an inverter of its data, and rerouted the seven nets touched, six data
nets and the ``apb_rst`` net, with the global route on M2 to M5. The detailed router left no
violation in any release, and the stage takes about 20 seconds on 8
threads.

============ ============================ ========================== ==================
release      gates (``NOR2x1``)           ``apb_rst`` net after      data wires (um)
============ ============================ ========================== ==================
1.0.1        ``_29601_`` to ``_29606_``   ``_08142_``, driver only   1.5 to 19.0
1.1.1        as 1.0.1                     ``_08142_``, driver only   1.5 to 20.2
2.0.1        ``_29980_`` to ``_29985_``   ``_08145_``, 2 loads       2.3 to 12.1
2.1.1        ``_30886_`` to ``_30891_``   ``net296``, 2 loads        3.7 to 8.2
2.2.1        ``_30886_`` to ``_30891_``   ``net313``, driver only    1.4 to 20.9
2.3.1        as 2.2.1                     ``net313``, driver only    1.4 to 20.9
2.4.1        ``_30717_`` to ``_30722_``   ``_08209_``, 16 loads      3.9 to 14.6
============ ============================ ========================== ==================

Where the ``apb_rst`` net keeps no load, its driving inverter or buffer
stays in place with an unloaded output, since the ECO adds and removes no
cell. The masks to re-cut (``make status-K-masks``, the mask comparison of
release 2.3's ECO) are M2 to M4 and V1 to V3 in 2.0.1 and 2.1.1, M2 to M5
and V1 to V4 in 1.0.1, 1.1.1, 2.2.1 and 2.3.1, and M2 to M6 and V1 to V5 in 2.4.1,
and M1, the base layers and the power-only layers V7 to M9 are unchanged.

The flow's own timing of each final database (one corner a session) equals
its base release's on ``core_clk`` in every release, and on ``pclk`` within
1.2 ps:

============ ================================
release      ``core_clk`` at SS, setup / hold
============ ================================
1.0.1        +23.1 / +42.3 ps
1.1.1        +23.1 / +42.3 ps
2.0.1        +23.2 / +42.3 ps
2.1.1        +3.1 / +29.6 ps
2.2.1        +7.6 / +19.1 ps
2.3.1        +7.6 / +19.1 ps
2.4.1        +10.9 / +36.4 ps
============ ================================

Release 3.0 laid out again
--------------------------

The fix changes 3.0's synthesized netlist, so every stage of its layout
ran again. The first sign-off timing of the new layout (``--only slack``)
failed mode ``func_base`` at SS:

.. code-block:: text

   fail setup/func_base/SS: -0.016934 ns (at least 0), scan_en to u_write_fifo.gen_entry[3].value[33]$_DFF_P_/SE; 11 of 23718 endpoints miss

The path runs through the scan enable tree, whose buffers the Vt recovery
had moved to RVT (``INVx1_ASAP7_75t_R``, ``BUFx6f_ASAP7_75t_R``,
``BUFx5_ASAP7_75t_R``): the recovery judges mode ``func``, which holds
``scan_en`` at 0, so those cells looked free, while ``func_base`` times
``scan_en`` into every SE pin within 800 ps. The recovery now leaves the
674 cells of that tree alone (commit c9fdae5). A trial that also refused a
swap where a driver of the cell's inputs lost slack below the margin kept
only two more cells in SLVT and left the flow's own figure (-2.1 ps on
``fire_ready``, which the sign-off's timing does not show) as it was, so it
was not kept. With the tree left alone, ``--only slack,power,goals`` passed
slack in every mode and corner and gave 24.335 mW over the pulse train,
20.117 mW in the cells (goal 20.4 mW) and 4.219 mW in the macros. The
recovery moved 908 cells to RVT and 797 to LVT and kept 1,494 in SLVT, of
3,199 candidates with 25 ps of slack.

Sign-off
--------

The sign-off command does not take ``--release`` and ``--record`` in one
run ("CI and releases compare figures with the record; write it in a run of
your own"), so run ``status_record`` wrote each new configuration's rows of
``runs/signoff.csv`` with ``--record`` and ``--only`` the checks that give
them (bench, placement, power, slack, exceptions, size, routing, then
constrained, and for 2.4.1 and 3.0 power and goals). A trial of 2.4.1's
configuration before its last rows were in failed the record check on the
missing figure ("1 figures are not in runs/signoff.csv (--record writes
them): timed_endpoints"), and the rows were then written. ``make signoff
SIGNOFF_ARGS=--release`` (run ``status_signoff``, working tree at commit
b95011c with the new rows not yet committed) then gave:

.. code-block:: text

   SIGNOFF FAIL medaka_pgc-wide (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-compact-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-mute-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-spares-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-fast-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-gated-status: 30 passed; not applicable: antenna, rebuilt, levels, faults   (run alone)
   SIGNOFF PASS medaka_pgc-metal-status: 30 passed; not applicable: antenna, rebuilt, levels, faults   (run alone)

3.0's one failed item is its listed mutant row, 25 of 30 with the same five
survivors as before the fix, whose unused-read analysis stopped again at
its 12 s CPU limit (``prlimit --cpu=12`` in ``proofs/spread26.log.cmd``).
With eleven sign-off runs side by side the machine ran out of memory and
the kernel killed 2.4.1's first run in the lanes. It was run again alone at
4 threads and gave "SIGNOFF PASS medaka_pgc-gated-status: 30 passed". 2.3.1's run in the lanes was stopped so that it could run alone at 6 threads, and that run gave "SIGNOFF PASS medaka_pgc-metal-status: 30 passed".

Own checks. Every own check of 3.0 passed (17 lines). Each of 1.0.1 and
1.1.1 passed its 13 check lines, but the make targets ended with "exit:
Illegal number" on a quoting fault of the template (fixed in commit
26b3c1f), and they were run again after it. Four checks failed and stay
listed in ``signoff/pending``:

* ``status-2_4-eco-check``: "CHECK status_eco FAIL 1 nets differ that the
  ECO does not list, such as ['_26523_']". The detailed router moved one M2
  pin access of that net by 36 nm while it routed the ECO's nets, and 2.4.1
  re-cuts M2 to M6 and V1 to V5, where the others re-cut M2 to M4 or M5.
* The exact lane tables of 2.0.1, 2.2.1 and 2.3.1: 76, 37 and 6 of their 136 lines
  differ from the base release's committed table, each figure by 0.1 ps at
  most (2.0.1's ``dac_i_data[0]`` fall at SS, -3.1 against -3.2 ps), with
  the lane cells and wires unchanged. The window check added beside it
  (``checks/lane_window.py``) finds a largest change of 0.0 ps in the timed
  window slack over 120 lane edges in each.

Every other own check passed: 1.1.1's 14 lines and 1.0.1's after the fix, 2.1.1's 15, and the 14 lines of 2.2.1 and 2.4.1 but the misses above. 2.3.1's own checks, run on the output of its run alone once its timing and power were written, passed but the exact lane table.

Clean run status_clean
----------------------

Three changes came after run ``status_signoff``, none of them to a layout
input:

* The test holds ``presetn`` low for 40 ns, the specification's shortest
  reset, as well as for 51 ns (``status_fix/bench.patch``, commit eac64e5).
  Each of its four calls failed in the simulator on the unfixed source
  copies of 1.0, 1.1, 2.1, 2.3, 2.4 and 3.0, and run ``reset_apb`` failed
  through the sign-off command's bench on those of 1.0 and 3.0, with the
  message above; it passed on each fixed copy.
* Each of 1.0.1 to 2.4.1 has its own per-lane table,
  ``doc/lane_offsets_1_0_1.rst`` to ``doc/lane_offsets_2_4_1.rst``, generated
  from its output of run ``status_signoff`` (``make status-K-lane-table``)
  and held exactly by its own checks, beside the comparison with the base
  release's table (commit 9739fb6). Given 2.0's table in place of 2.0.1's,
  the new check failed ("CHECK lane_table FAIL doc/lane_offsets_2_0.rst
  differs from the table just built"), and it passed on 2.0.1's own.
* The three lane tables that differ from their bases' were traced for
  2.0.1: 2.0's sign-off parasitics at SS, extracted again from its own
  final layout (``--only parasitics``), gave 2.0's committed offsets in all
  120 lane entries, while 2.0.1's differ from them in 160 nets, the root
  net ``core_clk`` and leaf nets of both clock trees among them. The seven
  rerouted nets are the only wires that changed, so the others differ by
  their coupling to them. 2.1's gave its table exactly too,
  and 2.1.1's parasitics differ from 2.1's in 133 nets, but its offsets
  round to the same figures.

Run ``status_clean`` is a clean checkout of commit 9739fb6 with ``build/``
empty and the lock beside it: ``make signoff SIGNOFF_ARGS=--release``, then
``make handoff`` (``runs/status_clean_signoff.txt``, written by
``runs/clean_run_excerpt.py``).

``make signoff`` took 193 minutes, with the fifteen layouts built first
(3.0's in a ``make wide`` of its own beside the chain, 6 minutes), and
exited 2 on the expected items alone: "make signoff: failed: wide-current
sign-off status-2_4 own checks status-2_0 own checks status-2_2 own checks
status-2_3 own checks". The verdicts:

.. code-block:: text

   SIGNOFF PASS medaka_pgc-gated-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL medaka_pgc-wide (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-mute-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-compact-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-fast-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-spares-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS medaka_pgc-metal-status: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the eight reports equals run ``status_signoff``'s but the
simulation times. 3.0's failed item is again its listed mutant row: 25 of
30 with the same five survivors, the unused-read analysis of survivor 26
again stopped by its CPU limit (``prlimit --cpu=12``, last progress line at
10.81 s). The
benches of 1.0.1 to 2.4.1 each caught 26 of 30 and 18 of 20. 129 own-check
lines passed and four failed, the listed misses: 2.4.1's DEF comparison
(``_26523_``) and the comparison of the lane tables of 2.0.1, 2.2.1 and
2.3.1 with their bases'. Every release's own lane table held exactly.

``make handoff`` then built and checked the views of all fifteen layouts in
9 minutes (exit 0, 15 times "handoff PASS 0 failed"). The fifteen final
DEFs of the clean checkout equal byte for byte those of the working tree
that runs ``status_eco`` (the seven ECOs and their starts) and ``wide_4``
made. The lines are in ``runs/status_clean_signoff.txt``.
