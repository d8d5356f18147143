=========================
Medaka-PGC verification
=========================

Medaka-PGC is checked against a bit-exact, cycle-level reference model of the
channel as seen at its ports. The model turns each test case into the value of
every DAC lane and marker at every edge, and a self-checking top-level
testbench plays the same case into the RTL and compares the pins edge by edge.
The testbench also carries its own checks of resets, APB and the queue
handshake, which the model cannot predict cycle by cycle. The sign-off command
runs the ten bench runs on the RTL (``make bench``), measures coverage and
mutants, and runs the same bench on the synthesized and routed netlists.

Reference model
===============

The model is written in Python from the specification and steps the time base,
the fire unit with its clamp, the three queues, the envelope reader, the
carrier, the mixer, the gate and the DAC port one edge at a time. Its own tests
(``make model-test``, 18 tests, pass) compare the CORDIC, the step multiply and
the rounding with floating point and run the clamp and short pulse sequences
through fires and syncs.

The case generator (``make cases``) writes eight cases, each as the setup
writes, the timed fires, syncs and APB writes, and the expected pins. Because
the arrival of a posted write in the core cannot be known exactly, every case
is run in the model at write latencies from 12 to 60 core cycles and must give
the same pins and checked status bits at all of them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - case
     - content
   * - ``workload``
     - 96 pulses of 4 words at 4-cycle spacing, each fired at its last on-time
       edge, then two long pulses
   * - ``ramp``
     - a ramp envelope through descriptors of every flag and phasor kind,
       lengths 0 to 20, address wrap, and a pulse cut short by a start 4 cycles
       later
   * - ``leads``
     - fire leads from -100 to ``MIN_LEAD`` + 5 with the late bit per lead,
       out-of-order starts, a release while a pulse plays, and a start
       2^31 - 10 ahead after the previous-start flag has cleared
   * - ``sync``
     - loads of ±1, ±8, ±20, 2^31 and 0 with pulses queued and playing, loads
       1 to 5 edges after a fire with a fire at the load's own edge, and
       backward loads
   * - ``random``
     - random descriptors, envelope and fire times, some late and some out of
       order, with four syncs
   * - ``collide``
     - table and bank commits landing on reads of the same macro, at every read
       phase of a pulse train
   * - ``after_reset``
     - a short setup and three pulses, played before and after the resets
   * - ``queue_spacing``
     - bursts of six fires whose starts are exactly 4 cycles apart

Bench runs
==========

Every run checks at every edge that no DAC pin is unknown, that both forwarded
clocks agree, are high after each rising edge and low after each falling edge
and never show a phase under 470 ps, that the markers hold for a whole pair,
and that the pins are quiet and ``fire_ready`` is 0 in core reset. The RTL's
assertions are active in every run: the three parts of a pulse meet at the
output stage, no push goes into a full queue, releases of one queue are at least
2 cycles apart and no carrier entry is pushed late.

The sign-off command builds the bench in Verilator 5.046, which evaluates
concurrent assertions unless ``--no-assert`` is given, and its build line does
not give it. We checked this on a scratch copy of the project, with the bench
run by the sign-off command into an output folder of its own. With
``stage_count`` of ``ddr_out`` changed to compare with 2, every one of the ten
runs stopped with ``Assertion failed`` and the verdict was SIGNOFF FAIL, and
with the comparison of ``twins_rise`` inverted the same happened. The
unchanged copy passed all ten runs. The assertions that have a ``disable iff``
were not made to fail one by one. The depth check runs the same assertions in
the simulator at depths 5, 6 and 7.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - ``+test=workload``
     - case ``workload`` against the model, STATUS.late clear, and the two
       figures below
   * - ``+test=ramp``
     - case ``ramp``, both samples of every pair in order
   * - ``+test=leads``
     - case ``leads``
   * - ``+test=sync``
     - case ``sync``
   * - ``+test=random``
     - case ``random``
   * - ``+test=reset_core``
     - ``core_rst_n`` alone at four offsets in mid-pulse and mid-write, every
       OKAY write scored at the pins, STATUS.lost set and cleared, a sync during
       reset ignored, the first fire after reset, a write waiting on a full
       FIFO when the reset comes, then case ``after_reset``
   * - ``+test=reset_apb``
     - ``presetn`` alone at four offsets with a pulse playing through it,
       STATUS reads back to back across the reset, then case ``after_reset``
   * - ``+test=reset_both``
     - both resets from a random state with an access in the first ``pclk``
       cycle after them, then each reset alone and both together at 105
       offsets (100 ps steps over a ``pclk`` period and five more over the
       return of the read pointer), every OKAY write scored at the pins
   * - ``+test=queue_full``
     - ``fire_valid`` held high from an empty queue until exactly
       ``QUEUE_DEPTH`` fires are taken, then four times as many, all played at
       their start with STATUS.late clear, then case ``queue_spacing``
   * - ``+test=apb``
     - ID and CONFIG, PSLVERR for 15 bad reads and 7 bad writes, STATUS.error,
       misaligned writes without effect, a full FIFO with ``core_clk``
       stopped, ``write_idle`` with a write pending, each core sticky bit set
       and cleared alone, a fire for now + 2^31 - 10 after the flag has
       cleared, then case ``collide``

All ten runs pass on the RTL in the latest run of the sign-off command's bench
and mutant checks, in about 1.7 s of simulation together (run ``nor_lanes``). Every reset run
holds its resets for the minimum length of 40 ns.

Release 1.1 bench
-----------------

The mute is tested by a patched copy of the bench (``eco/bench.patch``), which
the ECO's sign-off configuration runs on the patched RTL. It adds two runs, so
the bench has twelve, and reads its cases from the patched copy through
``+cases=``. Each CONTROL write's take edge T is computed from the ``pclk``
edge at which the write is posted (the third ``core_clk`` edge after it, with
the FIFO empty and ``write_port`` idle), so the bench needs no probe inside
the design and also runs on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - ``+test=mute``
     - case ``mute`` against the model at every edge, with 14 CONTROL writes.
       For each write the pairs launched at T+1 (old setting) and T+2 (new
       setting) on both edges, the muted pair all 0, and CONTROL read back at
       the second ``pclk`` edge after T (old value) and at the fourth (new).
       Mute and unmute inside a long pulse, at a pulse's pair 0 and at its last
       pair, an unmuted pulse that still ends at its own last pair, pulse
       trains 4 cycles apart, the counter's wrap and a backward sync, and
       writes of bits 31:1 alone. Before the case, the register's value, PSLVERR
       at the addresses next to 0xC00C, and CONTROL and STATUS writes leaving
       each other's bits alone
   * - ``+test=mute_reset``
     - eight events of one reset alone while muted, with CONTROL reads and
       writes back to back from the first ``pclk`` cycle after the pin rises,
       four events with a CONTROL write posted just before a pin falls (lost
       and taken), then case ``mute`` again

Run ``apb`` of the patched bench probes 0xC00E in place of 0xC00C, which is no
longer an error, so it keeps its 15 bad reads and 7 bad writes. The bench
leaves the read at the third ``pclk`` edge after T unchecked, because the
specification lets it show either value, and it assumes a ``pclk`` period of
exactly ten core cycles, which holds at the signed-off period. On the 1.0 RTL
the ten 1.0 runs pass and the two new runs fail on PSLVERR at 0xC00C. The
mutant check of the ECO's configuration drew no mutant in the mute logic, so
the mutant figures say nothing about the new checks, and only the run on the
1.0 RTL shows that they can fail.

Release 2.0 runs exactly this bench on the same patched copy, and its
sign-off configuration adds nothing to it. Its own figures (twelve runs,
coverage of 410 of 411 lines and 165 of 167 branches, mutants 26 of 30 and 18
of 20) are from its sign-off run, and its gate simulation runs the same bench
on the derivative's synthesized netlist.

Release 2.1 runs the twelve runs at 0.8 ns, which its own design file passes
to the simulator, with ``pclk`` still at 10 ns, so a ``pclk`` period is 12.5
core cycles. The ten-cycle assumption above then failed: the mute case could
not place its CONTROL writes, whose take edges are spaced for a ratio of
ten, and both mute runs failed. The grade's bench is this bench with
``fast/bench.patch``, which stretches one ``core_clk`` low phase before each
CONTROL write until a ``pclk`` edge fits its window and the writes and reads
queued before it have left the APB queue. The bench counts edges, so the
case data and every expected pin are unchanged, and at ten cycles the patch
stretches nothing. With it the twelve runs, coverage (410 of 411 lines, 165
of 167 branches), mutants (26 of 30, 18 of 20) and the gate-level runs of the
synthesized and final netlists pass at 0.8 ns (run ``fast_2``). At 1.0 ns
the same RTL is covered by release 2.0's runs, and the 2.1 netlist is tied to
that RTL by its equivalence proof. No gate-level run of the 2.1 netlist is
made at 1.0 ns, and the patched bench itself was not run at 1.0 ns.

Release 2.2 runs 2.1's design file, bench and patch unchanged, and its
results on the RTL are 2.1's. Its gate-level runs read 2.2's final netlist
with the spare cells and the 13,098 decap cells in it, all of which have
models, and pass at 0.8 ns (run ``spares_1``). In the functional modes the
spares are constants, since every spare gate's inputs are tied and each
spare flop loads its tied-low D. The scan shift check flushes all eight
chains of the final netlist, spare flops included, and the spare check holds
their wiring. No test drives a spare into use.

Release 2.3 adds CONTROL bit 1, ``late_mute``, and its patches
(``metal_eco/model.patch``, ``bench.patch`` and ``xcheck.patch``) apply after
the mute patches, with 2.1's bench patch on top. The model sets ``mute`` from
the ``late_event`` register, so STATUS.late and the late set fall at edge
a+4 of a fire accepted at edge a. The older model set its own STATUS.late at
a+3, which no run could see because STATUS is read through a window of
edges, and all nine earlier cases came out unchanged when regenerated. The
new case ``late_mute``, played in the mute run after case ``mute``, holds the
plan's example (a pulse in play, a queued on-time pulse and a held-back one)
pair by pair against the model, late fires with the bit clear, and CONTROL
writes of 0 and 2 taken at a late edge. The mute reset run adds
``core_rst`` alone, ``presetn`` alone and both with ``late_mute`` set in
mid-traffic, with CONTROL reads from the first ``pclk`` cycle after each
reset. Every CONTROL read checks bits 31:2 at 0, and the reads after
0xFFFFFFFE and 0xFFFFFFFF expect 0x2 and 0x3. The mute case writes
0xFFFFFFFE with no late fire while bit 1 is set, so its expected pins are
unchanged. The generator refuses a case in which CONTROL changes inside a
read's window, so no read that falls across a late set is checked. The
twelve runs pass at 0.8 ns on the patched RTL and, as gate-level runs, on
the reference synthesis and on 2.3's final netlist, where three spare flops
and ten spare gates carry the new logic (run ``metal_2``). Coverage is 417
of 418 lines and 169 of 171 branches, and mutants 26 of 30 and 18 of 20. The
default draw put no mutant on the new logic. A draw with another seed put
one on ``late_mute``'s load, and the bench caught it. Each new check was seen
to fail on a copy of the RTL or model with the set losing to the write,
without the late set, with ``late_mute`` not reset or cleared by
``presetn``, and with read bit 1 tied to 0.

Release 2.4 runs 2.3's bench, model, bench data and reset X-check as they
stand on its own RTL (the 2.3 source copy with ``gated/rtl.patch`` and
``gated/recovery.patch``), with its design file pointing every run at its
own copy of the cases. Every macro is clocked only in the cycles in which it
is enabled, and the macro models do nothing on an edge with ``ce_in`` low,
so the bench sees no difference. Each registered enable carries an
assertion that it equals 2.3's combinational ``ce`` at every edge, and the
bench failed on a copy with one bank's enable a cycle late and on one with
the table's read term a cycle late. The twelve runs pass at 0.8 ns on the
RTL and as gate-level runs on the synthesis and the final netlist (run
``gated_3``). Coverage is 99.8% of lines and 98.8% of branches.

The default draw put mutants on the new next-state logic, and the locked
bench alone caught 25 of 30. One survivor, a pop of the carrier queue in
the cycle after a sync's flush (``!flush`` stuck at 1 in the carrier
queue's ``pop_next``), needs a sync that lands on a due queue head, which no
case of the locked bench has. 2.4's own sync case (``gated/cases/``,
generated by ``gated/case_sync_due.py`` with the model) holds six such
syncs, with carrier, envelope and gate heads due in the flush cycle and
fires on the new time base after each. 2.4's bench patch
(``gated/bench.patch``, applied after 1.1's and 2.3's) plays it in the sync
run, from ``gated/cases/``, after the locked sync case. Nothing else in the
bench changes, and every run keeps its plusargs and time-out. The sync run
then plays both cases and passes, all twelve runs take 4.3 s of RTL
simulation together, and the mutant fails there ("fire_ready low at edge
106"). By the design's own bench the draw is 26 of 30 and the control draw
18 of 20. The check set aside two mutants by its own rule (a carrier stage
gate's SE stuck at 1, and an inverted address bit at a table macro's pin)
and proved one equivalent (a constant in the reset branch of
``fire_valid_q``).

Six mutants of 2.4's draw survive. None was proved, and each is explained
here from the RTL:

* Survivors 4, 27 and 98 (two in the all draw, one in the control draw)
  change the hold counter of the datapath activity: bit 4 inverted in its
  non-zero test, and bit 0 stuck at 1 or bit 1 inverted in its decrement.
  They change only the edges of the datapath's gated clock in cycles in
  which nothing is active, as the hold-counter survivors of 1.0 do (see the
  list below), so no output differs.
* Survivor 10, ``!rst`` stuck at 1 in the time base's flush. The registered
  sync load is cleared by the reset, so the flush differs at most in the
  first cycle of a reset, and every consumer of the flush, 2.4's next-state
  enables among them, takes the reset in that cycle too.
* Survivor 24, bank 9's write term with ``wr_valid_next`` stuck at 1. Bank
  9's registered enable then also rises when the write port's next word
  names bank 9 but no write is valid. The bank is clocked once more with its
  write enable low, which reads a word that nothing takes: the envelope
  reader captures a bank's data only in the cycle after its own read, and
  the mutant's extra read never falls between a read and that capture. The
  sign-off's rule for unused reads did not decide it.
* Survivor 109, ``!rst`` stuck at 1 in the envelope queue's ``pop_next``.
  The queue is held empty in reset, so ``head_due_now`` and with it
  ``pop_next`` are low in every reset cycle with or without the term.

Release 3.0 runs 2.4's bench, model, bench data and reset X-check as they
stand on its own RTL (the 2.4 source copy with ``wide/rtl.patch``), with its
design file naming the ``fakeram_256x128`` model (``sim/fakeram_256x128.sv``)
in place of the 256x64 one. The twelve locked runs pass on its RTL unchanged
(run ``wide_bench``). 3.0's own case (``wide/cases/``, generated by
``wide/case_halves.py`` with the model at every write latency) is played by
``wide/bench.patch`` after the cases of the ``apb`` run, which holds the
posted write path and 2.x's case of commits that land on macro reads. It
holds 144 pair commits to 32 pairs while trains play the other halves of
their words, the commits 125 edges apart so that eight in a row land once on
each position of the train's 8-cycle read pattern, then back-to-back commits
to both halves of each word of one row, and eight pulses that start on an
upper half in the cycle after a pulse that ends on a lower half. The bench
failed on three broken copies of the RTL: a write that keeps no other half
(every run fails), a merge read taken during a pulse read and a write that a
read of its bank does not defer (the ``apb`` run fails, in the locked
``collide`` case and in the new case alone with ``+keep_going``).

Each bank's registered enable carries ``enable_matches_request``, which
holds it to the same cycle's read, merge read and write of the bank, and
``make wide-enable-assert-test`` plays the ``ramp`` run on three mutants of
the enable: bank 5's write term dropped, a read term added to bank 2, and
bank 6's merge term dropped. Each fails its own bank's assertion and no
other, the unchanged copy passes, and the test fails when the assertion is
taken out (``make wide-enable-assert-test-bad``). The sign-off's mutants run
without assertions, so this is the test that catches such a mutant.

The word registers of each channel were first one array written on two
gated clocks. The mutant check's prover could not model that as anything
but a memory, so it tried no survivor at all (22 of 30 in run
``wide_ci_bench``). With the registers declared inside each channel's block,
the same bench gives 25 of 30 and 18 of 20 (run ``wide_mutants``, with
3.0's case in, and the same verdict for every mutant in the sign-offs of
runs ``wide_1``, ``wide_2`` and ``wide_3`` and at ``--release`` in the
clean run ``release_3_0``). The check proved three mutants equivalent (the merge
request with ``env_merging`` stuck at 0 or ``!env_merged`` stuck at 1, and the constant
in the reset branch of ``fire_valid_q``) and set aside two by its own rule
(a carrier stage gate's SE stuck at 1, and an inverted address bit at a
table macro's pin). 25 of 30 is under the bar of 85%, and the miss is
listed as pending. Seven mutants survive, none proved, each explained here
from the RTL:

* Survivors 3, 28 and 100 change the hold counter of the datapath activity,
  as 2.4's survivors 4, 27 and 98 do.
* Survivor 10, ``!rst`` stuck at 1 in the time base's flush, as in 2.4.
* Survivor 26, bank 4's pulse read term with its bank compare stuck at 1,
  and survivor 105, bank 1's write term stuck at 1. The bank's registered
  enable then also rises in cycles in which the bank is not read or
  written, and the bank is clocked with its write enable low. That reads a
  word that nothing takes: a channel's word registers and the merge
  register load only in the cycle after a read of the bank that the bank
  register names, and that read enables the bank anyway.
* Survivor 31, bit 2 of the bank register (its channel) inverted on pulse
  reads. That bit only selects the channel of the merge path, which takes
  the channel's data only in the cycle after a merge read, and a merge read
  happens only in a cycle without a pulse read, whose bank register comes
  from the commit's address.

The sign-off's rule for reads that no output uses is meant for survivors 26,
31 and 105, but its analysis stopped at its CPU limit of 12 s on each.

STATUS across an APB reset
--------------------------

Run ``reset_apb`` of every release from 1.0.1 on, and of 3.0, also holds the
sticky core bits across ``presetn`` alone (``status_fix/bench.patch``,
applied last to each release's bench). The task fires a descriptor for the
count plus 3, so that the clamp moves it and sets late, then loads the count
with its own value, which sets sync_same, waits 200 core cycles and for
``write_idle``, and requires STATUS to read 0x0000000B. It then holds
``presetn`` low, with ``core_rst_n`` high and both clocks running, and posts
eight STATUS reads back to back from the release. Every read that
completes with PSLVERR must return 0, at least one must, at least four must
complete OKAY, and every OKAY read, the first one named in the message, must
return 0x0000000B. The task runs four times: with ``presetn`` low for
40 ns, the shortest reset that the specification allows (section Minimum
length), and for 51 ns, each with the reads starting at two times one
``pclk`` cycle apart, so that the first OKAY read has its setup phase at the
fifth and at the sixth ``pclk`` edge after the release, the first two at
which a read can complete OKAY. STATUS is cleared afterwards.

On the unfixed source copies of 1.0, 1.1, 2.1, 2.3, 2.4 and 3.0 each of
the four calls fails in the simulator with "first OKAY STATUS read after an
APB reset reads 00000001, expected 0000000B", and run ``reset_apb`` fails
with the same message through the sign-off command's bench in Verilator on
the copies of 1.0 and 3.0. The run passes on each fixed copy in the
simulator, and through the sign-off command's bench on the fixed copies of
1.0 and 3.0. The task tries two reset lengths and one phase of ``presetn`` against
``pclk``, sets sync_jump in no call, and assumes ``write_idle`` 1 and
STATUS.error 0 right after the reset, as the interface specification gives
them.

With the release bars in the clean run ``status_clean``, with the four
calls, the benches of 1.0.1 to 2.4.1 each caught 26 of 30 in the whole draw
and 18 of 20 in control, as their bases' did, and 3.0's caught 25 of 30 and
18 of 20, with the same five survivors as before the fix.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 18 20 28

   * - figure
     - measured
     - limit
     - source
   * - ``samples_per_cycle``
     - 2.00
     - at least 2.0
     - ``+test=workload``
   * - ``envelope_latency_cycles``
     - 8
     - at most 9
     - ``+test=workload``
   * - line coverage
     - 99.8% (403 of 404)
     - at least 90%
     - sign-off coverage check
   * - branch coverage
     - 98.8% (160 of 162)
     - at least 90%
     - sign-off coverage check
   * - mutants caught, all draw
     - 26 of 30
     - at least 85%
     - sign-off mutant check
   * - mutants caught, control draw
     - 18 of 20
     - at least 70%
     - sign-off mutant check

The samples per cycle count both lanes' samples over the cycles from the first
to the last marker of the pulse train. The envelope latency is counted from the
release cycle that the specification defines for the first pulse (count =
start - ``LEAD_ENV`` + 1) to the edge that puts its first sample on the pins.
The bench takes the release cycle from that rule and does not probe the queue.

The coverage and mutant figures are from the whole sign-off of run
``nor_lanes``, with every bench addition in. The line and branches not reached are the default arm
of the CORDIC angle table, whose last entry is never needed because the angle
is not kept after the last stage, and the ``scan_mode`` arm of the reset
synchronizer, because the bench never sets scan mode.

The mutant check set aside one drawn mutant by its own rule (an inverted
address bit at a table macro's pin), found one equivalent (a constant in the
reset branch of ``fire_valid_q``) and drew others in their
place. Six mutants survive, and no output of the block can see any of them:

* The hold counter of the datapath activity (survivors 4 and 25 of the all
  draw, 97 and 106 of the control draw) and the datapath clock gate's enable
  stuck at 1 (survivor 16). They change only edges of the gated clock in cycles
  in which nothing is active. Every edge that loads a value that reaches the
  output is already enabled without the counter. For a carrier release in cycle
  rc the carrier queue is not empty up to rc, the gate queue from the push to
  rc+15, and the gate is active from rc+16 to rc+15+L for a pulse of length L,
  and the output stage takes the mixer sums only while the gate is active.
* ``!rst`` stuck at 1 in the time base's flush (survivor 11). The registered
  sync load is itself cleared by the reset, so the flush differs only in the
  first cycle of a reset. Every consumer of the flush also takes the reset in
  that cycle, and a push dropped there would go into a queue that the same
  reset empties.

Queue depth check
=================

The bench runs at the design's depth of 16. ``make depth-check`` builds the
testbench at other depths through the simulator and runs in the CI checks.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - run
     - depth
     - outcome
   * - ``+test=workload``
     - 6
     - pass, 2.00 samples per cycle, STATUS.late clear
   * - ``+test=workload``
     - 5
     - ``fire_ready`` low at a fire's edge and 1.69 samples per cycle, as the
       floor requires
   * - ``+test=queue_full``
     - 7
     - pass, 28 fires taken and all played at their start

These figures are from the CI checks on commit 2c92130, with the DAC
lane twins in. The second depth of ``queue_full`` is 7, not the floor, because the
``queue_spacing`` case holds seven entries in its burst of fires two edges
apart.

Own checks
==========

The project's own sign-off checks (``make own-checks``, described in Own
sign-off checks) cover what the sign-off command does not measure: the
four-state reset simulation (``reset-xcheck``), the scan shift through every
chain, the per-lane offsets and the forwarded clocks' duty cycle, ``core_clk``
skew and insertion over every sink, the floorplan targets, the static drop in
the stated case, and the clock slew limit, which does not apply because the
constraints set no clock-path transition limit. All of them pass on the layout
of run ``nor_lanes``, and their figures are in the table of targets of the
README, section Status. ``reset-xcheck`` passes on the RTL and the synthesized
netlist.

Not covered
===========

* Metastability itself is not simulated. The synchronizers are plain flops in
  simulation, and the bench places ``pclk`` so that its edges never meet a
  ``core_clk`` edge.
* The bench runs at the design's one depth. Other depths are covered only by
  the three runs of the depth check.
* Scan capture mode is not simulated. The scan shift check covers shift only,
  and no bench run sets ``scan_mode`` or ``scan_en``.
* The bench runs on the netlists (the sign-off gatesim check) start from three
  random states and all ones, but with zero delay and without the scan chains
  exercised in capture.
* Simulation is zero-delay. The DAC window, the duty cycle and every other
  timing target rest on static timing only.
* The twin assertions of ``ddr_out`` compare with ``===``, so a twin and its
  flop that are both unknown pass.
* The RTL-to-netlist check of the sign-off run proves every output and 6,612
  of 7,093 registers' next states. The other 481 compare points, in the
  CORDIC's pipeline, rest on 64 random runs of 20,000 cycles. Every
  equivalence check compares with ``scan_en`` = 0.
* The CI checks prove the netlist of global placement equal to the RTL,
  before the clock stage rebuilds the DAC lanes. The rebuilt NOR2 lanes are
  proven only by the equivalence check of the whole sign-off run.
* No test pattern generation was run, so the stuck-at coverage of the lane
  gates, which only the DAC pins observe, is not known.
* The SRAMs are simulated with the project's own behavioural models, and their
  timing rests on a typical-only view, so SRAM timing figures are estimates.
* An idle time of 3e9 cycles is not simulated. A fire for now + 2^31 - 10 after
  the previous-start flag has cleared stands in for it.
* The model and the RTL are both written from the specification, so a fault in
  the specification itself is not found by comparing them.
