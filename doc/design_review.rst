========================
Medaka-PGC design review
========================

This table keeps the faults that the review of the plan found, each with its
failing case, and the fix that the specification now carries. Rows R1 to R11
come from the first review, rows S1 to S3 from a second review of the
revised plan, and rows D1 to D8 from a review of the change to the DAC lanes
(complementary twins, two NOR2 stages and a leaf per clock edge). That review
ran beside the first trial layout of the change, and its findings were acted
on before the final layout. These rows are its only record. Rows E1 to E5
come from the plan's own review of the release 1.1 mute, and rows M1 to M6
from a review of its specification and ECO plan before any RTL was written.
Rows C1 to C5 come from the plan's own review of the release 2.0 compact
outline, and rows P1 to P6 from a review of the derivative's specification
section and floorplan derivation before its first layout. Rows G1 to G7
come from the plan's own review of the release 2.1 speed grade, and rows F1
to F8 from one review of the grade's specification section, its
constraints and its tree script. Row F9 was found by a sign-off run. That review read the trial layouts
(``fast_trial`` and ``fast_1``, both routed to read the scan-enable path
after extraction) and came before the layout that was signed off. Rows K1
to K7 come from the plan's own review of release 2.2 (spare cells and
decap), and rows H1 to H8 from one review of 2.2's specification section
and its first scripts, held before the first 2.2 layout (``spares_1``).
It read the island plan, the spare stage and stitching, and the decap and
spare checks as far as they existed, and ran no flow. Rows L1 to L5 come
from the plan's own review of release 2.3 (late mute as a metal-only ECO),
and rows N1 to N9 from one review of 2.3's specification section, which
read the 2.2 netlist and layout and ran timing of its own but no flow. That
review was started before the ECO script was written, but its report came
after the script's first version had run (``metal_1``), so the script was
changed after it (rows N2 and N8) and the signed-off layout is ``metal_2``.
Rows T1 to T3 come from the plan's own review of release 2.4 (gated macro
clocks), and rows U1 to U12 from one review of 2.4's specification section.
That review read the section, the patch and scripts, the first 2.4 layout
(on 2.2's grid) and its sign-off run, and ran one timing session of its own
but no flow. It came after the first layout and before the layout that was
signed off.
Rows V1 to V6 come from the plan's own review of release 3.0 (eight
envelope banks).
The last column names the bench run or check that covers the
fix and gives its outcome where it has run. Bench runs are named by their
plusarg and the project's own checks by their make target (Own sign-off
checks). The bench outcomes are from the latest run of the ten runs on the
RTL, which all pass.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - test or run, outcome
   * - R1
     - high
     - A fire for now + 12 is on time for the envelope but late for the
       carrier, which then reaches the mixer after the envelope, so the first
       samples play under the previous pulse's carrier. A passed or
       out-of-order start, or a counter jump between a pulse's releases, splits
       a pulse the same way.
     - ``fire_unit`` clamps the start once for all three parts (earliest
       on-time start, at least 4 cycles after the previous start) and sets
       STATUS.late. A count-changing sync load empties the queues and ends the
       pulse in play. An equal load does nothing.
     - Fixed. ``+test=leads`` (start minus now from -100 to ``LEAD_CARRIER`` +
       5, fires out of order) and ``+test=sync`` (loads of ±1, ±8, ±20 and
       2^31 with entries queued), both against the model, with the alignment
       assertions at the top. Pass.
   * - R2
     - high
     - The DDR flops have no reset and feed back through their XORs, so every
       lane stays unknown in a four-state simulation. In silicon the output
       registers would be clock-gated from reset to the first pulse, so the
       zero forced at rounding never reaches the lanes.
     - The DAC port and the output stage reset synchronously from registered
       copies of the core reset and are never gated. The forwarded clocks stop
       low in reset and restart with a full high phase.
     - Fixed. ``make reset-xcheck`` (four states, all 32 DAC pins, no fire)
       passes on the RTL and the synthesized netlist. ``+test=reset_core``
       and ``+test=reset_both`` (lanes 0 in reset and until the first pulse,
       no forwarded-clock phase under 470 ps) pass on the RTL, and on the
       synthesized and final netlists from three random starts and all ones
       in the sign-off gatesim check of run ``nor_lanes``.
   * - R3
     - high
     - The register that feeds a DDR cell holds pair k+1 by the falling edge,
       so the fall flop sends the odd sample of pair k+1 and that of pair k is
       never sent.
     - A hold flop per lane takes the odd sample with the rise flop, and the
       fall flop takes it from there.
     - Fixed. ``+test=ramp``, a ramp envelope at 2 samples per cycle checked
       sample by sample against the model. Pass.
   * - R4
     - high
     - The pclk side sees a falling ``core_rst_n`` two edges late, so a write
       can complete OKAY and then be flushed. ``presetn`` alone clears only the
       write pointer, and the core reads stale entries and applies an old write
       after newer ones.
     - A synchronizer per reset pin in each domain. Either reset empties the
       FIFO on both sides and holds both pointers at zero until both domains
       are out of reset, APB answers PSLVERR while the core side is in reset,
       and lost writes set STATUS.lost. The 40 ns minimum length is derived
       from the pointer clearing and crossing.
     - Fixed. ``+test=reset_core``, ``+test=reset_apb`` and
       ``+test=reset_both``: each reset alone and together at the minimum
       length, across a ``pclk`` period in 100 ps steps and in each cycle of a
       FIFO transfer, with every OKAY write scored against the memory as seen
       at the DAC pins. Pass since the staging registers clear on either reset
       (run record Bench first run).
   * - R5
     - medium
     - SDFH and SDFL have no reset pin and DFFASRHQNx1 has no scan input, so an
       asynchronously reset pointer, credit or ready flop falls outside every
       chain.
     - Synchronous reset everywhere except the eight reset synchronizer
       flops.
     - Fixed. The flow's floorplan and scan check traces every chain on the
       placed design. ``make scan-shift`` shifts a pattern through all eight
       chains of the final netlist of run ``nor_lanes`` (246 and seven
       of 977 flops) and passes (run record DAC window).
   * - R6
     - medium
     - A gate entry is held for about 20 cycles when the fire comes just in
       time for the carrier, so at 4-cycle spacing a shallow queue drops
       ``fire_ready`` and the fires are moved late.
     - The specification derives the floor from the leads and the credit
       rule, which counts a head due within 3 cycles as free. A credit then
       counts for 17 cycles, and the floor is 6 (specification, section Queue
       depth). ``QUEUE_DEPTH`` is 16, the top of the accepted range
       (specification, section Queue depth).
     - Fixed. ``+test=workload`` at depth 16 with each fire at the last
       on-time cycle: 2.00 samples per cycle, STATUS.late clear, pass.
       ``make depth-check``: the workload passes at depth 6 and finds
       ``fire_ready`` low at depth 5, as it must.
   * - R7
     - medium
     - ``fire_ready`` and the fire inputs are registered, so with 7 of 8
       entries used and ``fire_valid`` held high, fires are accepted at two
       edges in a row and two pushes go into one entry.
     - ``fire_ready`` also counts the fire that may be accepted at the edge
       at which it is loaded.
     - Fixed. ``+test=queue_full`` (valid held high into a nearly full queue)
       at depth 16 in the bench and at depth 7 in ``make depth-check``, with
       the assertion against a push into a full queue. Pass at both.
   * - R8
     - medium
     - A head due in cycle d pops in d+1. The head advances only at the end of
       d+1, so the compare in d+1 still sees it and pops again in d+2,
       releasing the next entry early or underflowing.
     - The release cycle does not compare, so releases of one queue are at
       least 2 cycles apart.
     - Fixed. ``+test=queue_full`` with bursts at exactly 4-cycle spacing
       (model case ``queue_spacing``), and the release-spacing assertion in
       every queue. Pass.
   * - R9
     - high
     - Four bank columns and two 15 um channels are 96.9 um wide and 168 um
       tall. With the pulse table and a channel west of them the block reaches
       112 um of the 145 um core planned then and leaves 16 um for the mixer,
       carrier and DDR fences.
     - The bank block sits against the north edge of the core from 15 to
       112 um, the table macros in the south band below it, the control in a
       15 um west strip and the datapath east and south (specification,
       section Placement).
     - Fixed. The layout of run ``first_route`` routes with 0 global route
       overflow, 0 router violations and 0 DRC errors, with both DAC fences
       at their pins (run record First route). The east region's
       density and congestion maps are not recorded.
   * - R10
     - medium
     - Chain 0 holds only the ``pclk`` flops (about 250) and each core chain
       370 or more, so eight chains cannot be balanced within 5%.
     - Chains 1 to 7 are balanced among themselves. Chain 0 is as long as the
       ``pclk`` domain.
     - Fixed. The flow's floorplan and scan check in CI: chain 0 holds the
       246 ``pclk`` flops and chains 1 to 7 hold 977 flops each at
       QUEUE_DEPTH 16, with the DAC lanes' twins (run ``nor_lanes``). Pass.
   * - R11
     - not taken
     - A reading of the locked limits in which the port entries before the
       last one leave some ports without a driver or load.
     - None. The sign-off command binds each key to the first matching entry
       that has that key, so the last entry gives the driver and load of every
       port in both modes.
     - Not taken. The constraint check of the full sign-off run on
       ``first_route`` finds the driver and load of every port in both modes.
       Pass.
   * - S1
     - high
     - Nothing retires the previous start, so the spacing clamp compares with
       a stale one. After 3e9 idle cycles a fire for count + 100 is moved by
       1.29 s, and after a sync from 1,000,000 back to 0 a fire for 1,000
       plays at 1,000,004.
     - A valid flag on the previous start, cleared by the core reset, by a
       count-changing load and at the end of every cycle in which
       count + 21 >= previous start + 4. The spacing clamp
       applies only while it is set.
     - Fixed. ``+test=apb`` and ``+test=leads`` (a fire for now + 2^31 - 10
       after the flag has cleared sets no late bit and plays nothing),
       ``+test=sync`` (a backward load followed by a fire). Pass.
   * - S2
     - high
     - A fire accepted two edges before a count-changing load is pushed after
       the queues were emptied and plays at a start from the old time base,
       misaligned with the new one.
     - A count-changing load also discards every fire accepted before it and
       not yet pushed and returns its credits. A fire accepted at the load's
       sampling edge belongs to the new time.
     - Fixed. ``+test=sync`` with loads at each edge between a fire's
       acceptance and its push, against the model. Pass.
   * - S3
     - high
     - A reset synchronizer asserts asynchronously, and its output drove
       synchronous resets, enables and PSLVERR directly, so in a running
       domain a pointer or credit flop could be caught mid-transition and
       ``pslverr`` could change inside a transfer.
     - Two plain flops on the receiving clock behind each synchronizer, and
       only their output is used. The two extra edges of assertion delay are
       part of the 40 ns derivation.
     - Fixed. ``+test=reset_core``, ``+test=reset_apb`` and
       ``+test=reset_both`` at many phases of both clocks, the crossing check
       of the full sign-off run and ``make reset-xcheck``. Pass.
   * - D1
     - high
     - The lane model, fed with the wires of the old layout, put the chosen
       chain at -0.25 ps (setup) and +2.19 ps (hold) at SS, inside its own
       error of 0.75 ps on hold, so the change was not shown to close the
       window before layout.
     - The layout was placed so that every flop output reaches its gate and
       tap over the same short wire, and the lane flops hang on lighter
       leaves. The pending rows were kept until a whole sign-off run of the
       new layout had passed.
     - Run ``nor_lanes``: the whole sign-off meets the timed window at SS,
       TT and FF (run record DAC window, fifth layout). Pass.
   * - D2
     - high
     - The lane-offset and clock-duty checks looked for one flop per clock
       edge and for both QN edges of it, so with the twins they could not run
       and the per-lane offset table could not be made.
     - Both checks take each launching flop by name, main and twin, and pair
       every rise with every fall for the duty cycle.
     - ``make lane-offsets`` and ``make clock-duty`` on run ``nor_lanes``.
       Pass.
   * - D3
     - medium
     - Each pin edge comes from the main flop or its twin, chosen by the
       stable pair, so the forwarded clock alternates between them and the
       second stage's two inputs (about 1.7 ps apart on a falling pin edge at
       SS) give a two-cycle pattern on clock and lanes.
     - Documented in the specification (The DAC port). Main and twin lie
       symmetric about their first-stage gates, so only the cell's own
       difference is left, and the timer and both own checks take the worse
       of the two paths.
     - The timed window of run ``nor_lanes`` and ``make clock-duty``. Pass.
   * - D4
     - medium
     - Twins that do not hold the complement give wrong levels and pulses of
       a few picoseconds at the pins. Scan shift loads both with unrelated
       values, and power-up leaves them arbitrary until the first edges.
     - The interface specification (DAC port) says that the port carries no
       data during test and before the first reset, and that a core reset
       must follow test. The twins recover at their first clocking edge.
     - Assertions ``twins_rise`` and ``twins_fall`` are in the RTL. The
       review's own simulation, which the project did not keep, saw
       ``twins_rise`` fire on a twin that loads the uncomplemented data. No
       project run shows them firing, and the bench under the sign-off
       command may not evaluate assertions (verification notes, section Not
       covered). Open as a test gap.
   * - D5
     - low
     - The second stage, ``NOR2x1p5``, is on the flow's don't-use list, which
       keeps the x1p cells out because their pins crowd M1.
     - The 32 cells are placed by hand beside the pins. The exception and its
       reason are in the specification (The DAC port).
     - Router violations and the sign-off DRC of run ``nor_lanes``: 0. The
       deck ran on a random 66 of the die's 330 windows, so the fences may not
       have been among them. Pass, with that limit.
   * - D6
     - medium
     - With three leaves, hold paths that leave a fence (reset copies, scan
       hops through the lane taps) came within 5 ps at FF, and repair could
       not touch them because every cell of the port was held.
     - Repair now holds only the lane cells and their nets, and hold is
       repaired to 10 ps.
     - The whole sign-off of run ``nor_lanes``: ``core_clk`` hold at FF
       (run record DAC window, fifth layout). Pass.
   * - D7
     - low
     - The forwarded clock's rise and fall now come through two different
       leaf buffers, which moves its duty cycle.
     - Both lane leaves are the same cell with the same load, level with the
       clock lane.
     - ``make clock-duty`` on run ``nor_lanes``. Pass.
   * - D8
     - low
     - The specification, the run records and the pending list described the
       XOR lanes and one leaf, and the RTL changed after the RTL freeze.
     - The specification, the interface specification, this table and the run
       records were updated with the change, and the pending list was emptied
       once the whole sign-off passed. The outline is unchanged.
     - No test applies. Done.
   * - E1
     - high
     - The ECO copies the changed registers' cones into the database and
       sweeps the dead gates. The output registers and the STATUS clear
       decode (which also matches 0xC00C) get new cones and lose their old
       gates, and the frozen placement check counts every removed cell, so it
       fails with only the new clock sinks excepted.
     - The replaced gates are listed under ``except`` with their reason, and
       the ``cells_removed`` goal bounds them, estimated from the patch's
       synthesis before the layout step.
     - The ECO's ``frozen`` check and its ``cells_added``, ``cells_removed``
       and ``cells_moved`` figures. Run ``mute_eco``: pass, 122 removed gates
       and 3 clock sinks excepted, 281 added, 122 removed, 0 moved.
   * - E2
     - high
     - Forcing the gate inactive stops its countdown, and lets the datapath
       clock gate close. A pulse muted at pair 10 of 64 and unmuted 40 cycles
       later would play 54 more pairs, 40 past its end.
     - The mute masks only the lane and marker terms at the output registers.
       Gate state, countdown and clock-gate enable run as in 1.0.
     - Bench runs with mute and unmute inside a pulse, lanes and markers
       checked against the model up to and after its last pair
       (``+test=mute``). Pass.
   * - E3
     - high
     - A pclk copy of the mute disagrees with the core after one reset alone.
       ``core_rst_n`` alone clears the core bit and keeps the copy, and
       ``presetn`` alone clears the copy while the lanes stay muted.
     - Read-back is the core's bit through a two-flop synchronizer, and only
       ``core_rst`` clears it.
     - Bench: each reset alone while muted, CONTROL read after it and the
       lanes checked (``+test=mute_reset``). Pass.
   * - E4
     - high
     - The committed per-lane table is compared byte for byte and its header
       names the last commit of the flow, constraints and RTL. An ECO script
       committed under ``flow/`` would change the 1.0 header and fail 1.0's
       table check, and one table cannot equal both releases.
     - Each release keeps its own table, held to its own build, with a header
       commit from that layout's own inputs. The ECO's scripts live in
       ``eco/`` and the 1.0 stages are not edited.
     - ``make signoff`` from a clean checkout, with both table checks (run
       ``release_1_1``).
   * - E5
     - medium
     - A goal on the window at TT has no figure, because the sign-off slack
       figures are the worst over all endpoints and the lane table covers SS
       and FF only. New hold paths from the mute flop can move the FF hold
       figure with no lane touched.
     - The window is compared lane by lane from the two tables' timed slack
       at SS and FF, within 0.5 ps.
     - ``make lane-window`` on the 1.1 table against 1.0's. Run
       ``mute_eco``: largest change 0.0 ps.
   * - M1
     - high
     - The 1.0 database has 359,150 fillers in every free site. Each new cell
       displaces some (the mute flop covers 12 or 13), the frozen placement
       check counts them as removed start cells, and new fillers in the gaps
       count as added cells, so both figures could reach 3 to 4 times the
       estimates.
     - 1.0 fillers that no new cell covers come back under their own names,
       the displaced ones are listed under ``except``, and the estimates
       leave fill out. Where the figures count fill anyway, the goal is
       judged as given and a miss is listed with its cause.
     - The ECO's ``frozen`` check and its figures. The check does not count
       fill cells, and 928 displaced fillers needed no entry. Pass.
   * - M2
     - high
     - The changed output registers sit in the rows next to both DAC fences
       (``q_even[4]`` at y 86.94 um, one row from the ddr_q fence), so their
       copied cones and new wires would land beside the lanes, and the router
       can move neighbouring wires whatever their status.
     - New cells keep two rows away from each fence, and the ECO script
       compares every lane wire with 1.0's and stops on a difference.
     - ``make eco-lanes`` and the lane window comparison. Run ``mute_eco``:
       256 lane cells and 256 lane nets unchanged, although the router moved
       wires of 131 other nets. Pass.
   * - M3
     - medium
     - The copied cones get no repair. The mute net spans about 250 um from
       the sticky-bit leaf to the output registers, past the flop's
       capacitance limit at SS.
     - The new flops go on the leaf nearest to their placed position, and
       slew, capacitance and setup are repaired on the ECO's own cells and
       nets. Hold is judged by the ECO's timing step and sign-off.
     - The ECO's electrical and slack checks at SS and FF. Pass in run
       ``mute_eco``, after a first run had failed five port buffers
       (run record Release 1.1 mute ECO).
   * - M4
     - low
     - ``write_port``'s head check admits only 0x3001 in the register page
       and fires on the first CONTROL write (0x3003).
     - The RTL patch adds 0x3003 to it.
     - Every bench run with a CONTROL write. Pass.
   * - M5
     - low
     - The read-back text said the synchronizer holds 0 within two ``pclk``
       edges of the power-up reset. A first flop that resolves late needs
       three.
     - The specification now says three, matching the read at the fourth
       edge.
     - Bench: core reset alone while muted, CONTROL read after it
       (``+test=mute_reset``). Pass. A late-resolving flop is not simulated.
   * - M6
     - low
     - The DAC port text gave the mute rule in counts. After a backward sync
       or the counter's wrap, a pulse that the RTL mutes falls outside that
       rule.
     - The rule is given in edges (the pair at T+2 and every later pair until
       the next CONTROL write takes effect), with counts only for a pulse in
       play.
     - The reference model keeps the mute as a register, and ``+test=mute``
       mutes across the counter's wrap and a backward sync. Pass.
   * - C1
     - low
     - The derivative's limits include the 1.0 limits, whose only outline
       row is a die bound of 30,228 um², which the new bound of 26,200 um²
       supersedes. The fault is in the floorplan check, which would still
       hold 1.0's outline, 56% and a halo between the tables and the bottom
       bank row.
     - The floorplan check takes the derivative's outline as coordinates,
       65% starting utilization, the bank block's top at or below the core's
       top and the tables at 0 to 21.6 um against the bottom bank row.
     - ``make compact-floorplan-check`` in CI (step ``compact-ci-check``).
       Pass on ``compact_2``. Run on 1.0's final database it fails with
       four faults (56.1% start utilization, die, core, bottom bank row).
   * - C2
     - medium
     - Outside the channels the free area falls from about 11,000 to about
       6,400 um², the depth-16 queues would take half the control strip, and
       channel A is closed on M1 to M4.
     - Each region's density was derived before the first layout, with the
       queues in the strip and channel A and channel B taking the second mux
       level and half the mixer. The fallback was narrower channels with
       scripted taps.
     - ``make compact-regions`` and the global route summary (run record
       Release 2.0 compact derivative). Planned 28.5 to 53.3% per region,
       placed 27.1 to 48.2% in ``compact_2``, no overflow after global
       routing. The floorplan stood.
   * - C3
     - medium
     - The grid was argued from the stated case (7 mW in the bank block),
       while the sign-off drop loads every bank, and the drop scales with the
       current on a fixed grid.
     - The grid keeps 1.0's layers and pitches, and both cases are run on
       the derivative.
     - Sign-off ``ir`` and ``make ir-drop`` on ``compact_2``. Pass: 0.85%
       (sign-off) and 1.88% / 2.35% (stated case, worse rail VSS).
   * - C4
     - medium
     - At placement there is no clock tree, so the lanes read far outside
       the window, and the 6 ps correction of 1.0 was measured on 1.0's tree.
     - Only the fence structure is checked at placement. From the tree on,
       ``compact/window_timing.tcl`` reads the window with the credit at each
       lane's branch pin on the derivative's tree.
     - ``make compact-fences`` and ``make compact-window``. On ``compact_2``
       the step read every lane at SS 0.06 to 0.33 ps (setup) and 0.10 to
       0.51 ps (hold) below sign-off.
   * - C5
     - low
     - With the 1.5:1 ratio on the core, the core is 0.69 um shorter than
       the 193.2 um column, and one more row fix takes the die over the
       bound.
     - The outline is derived with the ratio on the die, written as
       coordinates, and held by the floorplan check.
     - ``make compact-floorplan-check``. Pass: die 132.138 x 197.910 um,
       bank block 21.6 to 193.2 um.
   * - P1
     - medium
     - The specification expected the stated-case drop under 2.2% by
       scaling 1.0's 1.86%, but that figure took the cells at the sign-off
       run's 4.6 mW, while the specification also named 25 mW of cells. With
       25 mW the load is 2.4 times as large.
     - The specification says which cell power the check takes (the
       sign-off run's, as for 1.0) and drops the 2.2% claim. Both powers are
       run.
     - ``make ir-drop`` on ``compact_2``. With the sign-off run's power it
       passes (2.35%). With 25 mW spread by area it fails: 3.76% on VSS, and
       3.12% on 1.0's grid. This is listed as a weakness, not a target.
   * - P2
     - low
     - The specification said the sign-off drop loads every bank at 2.5 mW.
       Sign-off takes every macro at its Liberty power, 2.82 mW.
     - The specification states the case as sign-off runs it.
     - Sign-off ``ir`` on ``compact_2``: 0.85% with 50.7 mW in the macros.
   * - P3
     - medium
     - With 1.0's mesh offset the last M9 pair ends at x = 116 um, and the
       VDD bump sites at x = 125 um lie 12.0 um from a strap of their net,
       more than 1.0's 10.8 um.
     - ``compact/pdn.tcl`` starts the M8/M9 mesh 5.0 um into the core.
     - Read from the final DEF of ``compact_2``: every bump site within
       9.84 um of an M8 and an M9 strap of its net. Sign-off ``ir`` and
       ``make ir-drop`` pass.
   * - P4
     - medium
     - The bottom banks abut the tables. The bank's VSS strap on M4 runs
       along the shared edge, and pins at the bank's corner come close to
       the table's obstruction, where 1.0 kept one M4 spacing between
       macros.
     - The first routed layout was held to the sign-off routing check
       before anything else.
     - ``compact_1`` failed it with two M4 spacing faults at ``rd_out[0]``
       of the bottom banks of columns 0 and 1. ``compact_2`` moved each table
       two sites off its column's pin edge and passed (0 router faults, the
       routing trace found no short). The VSS strap still touches the table's
       obstruction, which neither check reports.
   * - P5
     - low
     - The derivation's printed area was rounded, and with the rounded
       figures the width snaps to 2,366 sites. The site count turns on about
       0.02 um² of cell area.
     - The derivation is printed in full, and the specification notes the
       margin. The outline stays fixed as coordinates.
     - The floorplan step's log of ``compact_2``: 24,761.494 um², width
       127.76417 um, 2,367 sites.
   * - P6
     - low
     - By 1.0's rule the DAC pins would lie at another phase against the M4
       tracks, so each lane would move 0.006 to 0.024 um against its 1.0
       cells.
     - The DAC centres keep 1.0's phase on the 2.16 um grid of rows and
       tracks (127.44 and 72.09 um).
     - ``make compact-fences``, which holds every lane cell's offset from its
       pin to 1.0's exactly. Failed on ``compact_1`` (lanes two sites east,
       from a missing fence tap), passed on ``compact_2``.
   * - G1
     - high
     - The sign-off command passes the design file's first clock period to
       every bench and gate-level run, and the patched design file says
       1.0 ns, so the grade's bench, gate-level runs, mutants and power
       workload would all run at 1,000 ps.
     - The grade has its own design file (``fast/design_file.py``) with
       ``core_clk`` at 0.8 ns. The twelve runs are the 1.1 bench's, and
       1.0 GHz simulation rests on 2.0's runs and the 2.1 netlist's
       equivalence proof.
     - The sign-off bench and gate-level runs of ``fast_2`` show
       ``+period_ns=0.8``. Power reads 68.4 mW against 2.0's 55.4 mW. At
       12.5 pclk periods the 1.1 bench failed its mute runs, which needed a
       bench patch (row F9). With it all twelve runs, the gate-level runs and
       the mutants pass.
   * - G2
     - high
     - Any edit under ``rtl``, ``constraints``, ``flow``, ``design.json``,
       the synthesis script, the two tool makefiles, ``eco`` or ``compact``
       moves the three earlier per-lane tables' header commit.
     - The grade's constraints, settings and changed scripts are in
       ``fast/``. Shared checks in ``checks/`` take new settings, and the
       1.0, 1.1 and 2.0 stages are not touched.
     - Run ``release_2_1`` (commit 32efe91, clean checkout): ``make
       signoff`` passes all four table checks, and the final DEFs of 1.0,
       1.1 and 2.0 equal those of ``release_2_0`` byte for byte.
   * - G3
     - medium
     - The stated IR case scales by 1.25 at the same energy per cycle, which
       takes 2.0's grid to about 2.9 to 3.2% on VSS, while the chip's budget
       was set with 2.0's 16.4 mV.
     - The case is run at 3.125, 0.375 and 1.875 mW with the 800 ps
       workload's cell power, and the M5 to M7 straps are derived again in
       ``fast/pdn.tcl`` with the M8/M9 mesh kept.
     - ``make ir-drop`` with the scaled case on ``fast_2``: 16.1 mV on
       VDD and 19.0 mV on VSS (2.30%, 2.72%), within 3% but over 2.0's
       drops, which no legal M5 to M7 grid under the kept mesh reaches. The
       integration notes give the chip's new share. The sign-off ``ir``
       check passes at 1.07%.
   * - G4
     - medium
     - ``scan_in`` reaches the falling-edge chain heads in the fences by the
       falling edge, 185 ps at 800 ps for 170 to 225 um.
     - The path is in the budget table, and the per-class path report
       (``make fast-paths``) reads it from the first placed run on.
     - ``scan_in`` met from the first placed run (+8.2 ps at the
       tree stage, +55.5 ps routed on ``fast_2``). ``scan_en`` to the same
       flops missed (-34.8 ps at the tree stage, -7.7 ps routed) and got
       buffers of its own per half fence, +9.8 ps routed (run record, section
       Scan enable).
   * - G5
     - medium
     - The growth lands in the carrier and mixer, which fill the south-east
       area and channel B, and a grown netlist fails 2.0's 65% floorplan
       hold in CI.
     - ``fast/region_plan.py`` plans from the trial's own areas with carrier
       and mixer cells shared into channel A and the east region. The
       grade's floorplan checks hold 2.0's outline and keep-outs as
       coordinates and report the starting utilization, held above 65%.
     - Planned at most 47.5% per region, placed at most 49.0% at
       global placement and 57.3% (channel A) in the final layout. The
       grade's floorplan checks run in CI and failed as they should with a
       floor of 70%.
   * - G6
     - medium
     - Repeated with only the periods changed, the 1.0 limits would leave
       ``func_base`` without port, window and ``pclk`` bounds, and the reset
       crossing entry would leave the reset pins without a scheme there.
     - Every mode-scoped entry of the grade's configuration names
       ``func_base`` beside ``func``.
     - ``signoff validate`` passes, and the ``sdc``, ``crossings``
       and ``constrained`` checks of ``fast_2`` pass (33, 11 and 26 items).
   * - G7
     - low
     - The restart rule was written as "no phase shorter than 470 ps", which
       every nominal phase at 800 ps breaks.
     - The rule is stated as 47% of the period (376 ps at 800 ps), and the
       integration notes give both settings.
     - The specification (section The DAC port) and the integration notes'
       clock table state it so. The bench's monitor already checks 0.47 of
       the period.
   * - F1
     - high
     - The section promised M5 to M7 straps derived again, while the grade
       still ran 2.0's grid script, which would reach about 16 mV on VDD and
       20 mV on VSS in the scaled case. The own check fails only above 3%,
       and without sign-off power it would spread 25 mW, not 31.25 mW.
     - ``fast/pdn.tcl`` is the grade's grid, derived from where the worst
       drop lies, and the check's fallback takes 31.25 mW. The 2.0 drops are
       compared in the documents and not made a check limit, because the
       kept mesh makes them unreachable.
     - ``make ir-drop`` on ``fast_2``: 16.1 and 19.0 mV, over 2.0's figures,
       stated in the specification and the integration notes.
   * - F2
     - medium
     - The scan-enable branch of ``fast/cts.tcl`` was dissolved by the repair
       after it: its trunk was removed and the lane flops hung on rebuilt
       chains of the enable tree, so the script did not build what the
       section described.
     - The flops get one held buffer per half fence, fed from the pin, and
       the buffers and their loads are held through repair. The section
       describes that structure and the trials before it.
     - Routed ``fast_2``: +9.8 ps, against -7.7 ps without the buffers
       (run record, section Scan enable).
   * - F3
     - low
     - The tree stage's worst-path, electrical and area reports were written
       before the scan-enable change.
     - ``fast/cts.tcl`` writes them again at its end.
     - The reports of ``fast_2``'s tree stage show the scan-enable buffers.
   * - F4
     - medium
     - The 185 ps scan-in budget leaves out the lane flops' early clock,
       about 30 ps, which the scan-enable reading counts.
     - The budget table gives the same arithmetic for both paths, about
       150 ps from the pin.
     - The specification's budget table.
   * - F5
     - medium
     - The integration notes had nothing for a chip taking 2.1 in 2.0's
       place, and the interface gave ``core_clk`` as 1.0 GHz only.
     - A Release 2.1 section gives the constraints per setting, the 800 ps
       bounds, insertion and skew, window and table, chains, power, IR and
       the chip's new share, and times at 1.25 GHz. The interface gives both
       settings.
     - The integration notes and the interface specification.
   * - F6
     - low
     - The reset X-check bench runs at a fixed 1.0 ns.
     - The specification says so. The bench runs without delays, so the
       period matters little.
     - ``make reset-xcheck`` passes on the grade's netlist at 1.0 ns.
   * - F7
     - low
     - The floorplan check holds the starting utilization above 65%, while
       the section said it only reports it.
     - The section says that the check reports it and holds it above 65%.
     - 65.9% on ``fast_2``.
   * - F8
     - low
     - The region plan's sentence did not match ``fast/region_plan.py``,
       which keeps channel B's shares and moves a tenth of the carrier into
       channel A and a twentieth of the mixer into the east region.
     - The sentence follows the script.
     - ``make fast-regions``.
   * - F9
     - high
     - Found by ``fast_1``'s sign-off, not by the review: at 12.5 pclk
       periods the 1.1 bench could not place the mute case's CONTROL writes,
       which it posts at the pclk edge between core edges T-3 and T-2 of
       each take edge and spaces for a ratio of ten.
     - ``fast/bench.patch`` stretches one core_clk low phase before each
       write until a pclk edge fits and the APB queue is free. Edges are
       counted, so the case data and expected pins stay.
     - The bench, coverage, gate-level and mutant checks of ``fast_2`` pass
       at 0.8 ns, the mute runs among them.
   * - K1
     - high
     - Every spare input tied and every output open put each spare flop's SE
       on a tie, so it loads 0 on every shift cycle and its chain carries
       no pattern. Wired as chain flops instead, the spare check as written
       would fail on about 140 pins.
     - Rules per kind. Gates: inputs on the island's tie nets, outputs
       open. Flops: D tied low, CLK on an ordinary leaf of the island's
       clock, SE on ``scan_en`` wired by the spare stage, SI and QN in a
       chain of that clock and never its tail. The spare check holds exactly
       that against the stitched chain list.
     - ``make spares-spare-check`` on ``spares_1``: PASS, 45 islands, 810
       cells. Scan shift through all eight chains: PASS, 8 of 8 chains intact (258, 988, 989, 988, 989, 988, 989, 989).
   * - K2
     - high
     - Decap placed after the tree in the exclusive DDR fences is not a
       member of them, and the ECO and trim stages' legalizer would push it
       into the strip west of the fences.
     - The fences get no decap and the decap stage keeps their 1.08 um
       keep-out clear. The decap check reads the final layout.
     - ``make spares-decap-check`` on ``spares_1``: PASS, 13,098 cells, 2,999.0 um², 48.37 pF, none in a fence or its keep-out.
       ``make spares-fences``: PASS, 32 lanes and 4 leaves, 0 differences.
   * - K3
     - medium
     - A reach check over cells outside "the bank block and the fences"
       would pass with no island in channel A or B, and a ``core_clk`` cell
       could count a ``pclk`` spare flop.
     - Reach over every standard cell outside the macros, halos and fences,
       channels included, with the two flop clocks as separate kinds.
     - The spare check reads 33,422 ``core_clk`` and 558 ``pclk`` cells,
       worst 18.4 um (``XNOR2``). With channel A's islands removed it failed
       (8,169 cells beyond 20 um, worst 49.2 um).
   * - K4
     - medium
     - A largest-first fill from every ``DECAP*`` master can pick
       ``DECAPx2b``, which has no simulation model, and the gate-level runs
       read the final netlist with nothing removed.
     - The masters are ``DECAPx10``, ``x6``, ``x4``, ``x2`` and ``x1``, and
       the decap check fails on ``x2b``.
     - No ``DECAPx2b`` in ``spares_1``. Gate-level runs and scan shift on
       the final netlist: sign-off's gate-level runs passed (24 of 24 items) on the final netlist with its 13,098 decap cells, and scan shift passed.
   * - K5
     - low
     - "Spare cells change no function" is false in scan shift: the chains
       grow, so a tester program made for 2.1 misaligns.
     - The claim is limited to the functional modes, and the
       specification, integration notes and hand-off give the new lengths.
     - Chains of ``spares_1``: 258, 988 (chains 1, 3, 5) and 989 (2, 4, 6,
       7), against 248, 977 and 978.
   * - K6
     - low
     - The listed kit is 18 cells, and the plan's area needs the ``xp``
       sizes that the flow bars. Its island count was low for 15 um strips.
     - The specification derives the count per region from the kit's
       extent: 45 islands, 810 cells, 102.4 um².
     - The spare check counts 45 islands and 810 cells on ``spares_1``.
   * - K7
     - low
     - The plan listed a frozen check that 2.1 does not have, the reset
       X-check never sees the spares, and sign-off reports no Vt split.
     - The own checks of 2.2 are listed in ``spares-own-checks``. The SLVT
       share is reported with and without the spares by the floorplan
       check.
     - Floorplan check on ``spares_1``: SLVT 18.0% of 35,499 cells, 18.4% of
       the 34,689 functional cells.
   * - H1
     - high
     - The spare check traced SI back through buffers only, but repair puts
       inverter pairs on scan paths (in 2.1, 165 flop links), so about four
       correct spare links would fail.
     - SI and QN are traced through buffers and inverters, with an even
       number of inversions.
     - The spare check passes on ``spares_1`` from the tree stage on.
   * - H2
     - high
     - The CI step ran the spare check on the global placement, where
       every spare CLK still hangs on its clock port's net, so it failed
       every time.
     - Before the tree the check holds each spare flop to its clock port's
       net, and from the tree on to a leaf.
     - ``make spares-ci-check`` passes. The before-tree rule failed on the
       tree stage's database (90 flops on leaves).
   * - H3
     - medium
     - The section said the proofs' trial ran on 2.1's final database,
       without saying that the islands were unplaced and the flops spliced
       at arbitrary chain places, or that its 85 new compare points are not
       the 86 flops of the trial.
     - The section calls it a trial of how the checks take spare flops, and
       the proof is sign-off's run on 2.2's final layout. The spare check,
       not the proof, holds the spares' clocks and scan wiring.
     - Sign-off of ``spares_1``: equiv (6 of 6 items) and rtl (7 of 7) passed with no new entry.
   * - H4
     - medium
     - The plan's read-back sampled every tenth site and every second row,
       and cut the east spans at the fences' keep-out, where the placer
       does put cells. At site resolution two kinds came within 0.07 um of
       the 20 um reach, and an island could move 21.6 um unnoticed.
     - The east spans run to the fence edges (3 + 2 + 4 islands, 45 in all),
       the read-back covers every site, and the spare stage fails if an
       island moves more than 0.5 um.
     - Plan read-back: worst 18.7 um over 795,092 sites. With island 12 left
       out it failed (25.6 um). Islands of ``spares_1`` moved 0 um.
   * - H5
     - medium
     - The droop estimate (59 to 196 mV per region on a trial) had no
       statement of what it is, the fences' charge was not counted, and the
       check dropped the estimate silently when no power table was there.
     - The specification calls it an upper bound, not judged. The check
       adds an east-plus-fences row and the sign-off target always passes
       the power table, so a missing one fails.
     - ``make spares-decap-check``: PASS with sign-off's power, bound 76 to 218 mV per region and 144 mV for the east region with the fences.
   * - H6
     - medium
     - The section left out the hand-off and the integration notes: the
       new chain lengths, the spare count by kind and how a metal-only ECO
       takes a spare.
     - Subsections on the chains (with a table) and the hand-off, and a
       release 2.2 entry in the integration notes.
     - ``make handoff``: read-back PASS, LEF pins equal 2.1's (215 pins, 225 shapes). The read-back does not compare chain lengths. The scan shift check reads them from the final netlist.
   * - H7
     - low
     - The decap check only counted decap near a fence and did not look at
       the 2 um band at the SRAM pin edges, so either violation passed.
     - Both fail.
     - A decap moved 0.7 um east of bank 0's pin edge failed: "decap_1 lies
       within 2.0 um of the pin edge of
       u_envelope_reader.gen_bank[0].u_bank.u_macro".
   * - H8
     - low
     - The SLVT share of the functional cells alone had no figure.
     - The floorplan check gives it beside the share with spares.
     - 18.4% of 34,689 cells on ``spares_1``.
   * - L1
     - high
     - The 1.1 mute run writes CONTROL = 0xFFFFFFFE and 0xFFFFFFFF and
       expects reads of 0 and 1, its read check fails on any of bits 31:1,
       and the mute case writes 0xFFFFFFFE at edges 170 and 730. With bit 1
       live each of these reads bit 1 set, and software made for 2.2 that
       writes ones into the unused bits turns late mute on.
     - The interface document and the integration notes state the change of
       bit 1 from 2.2. The 2.3 bench patch moves the 1.1 checks to bits 31:2
       and expects reads with bit 1 as written, and the model tracks
       ``late_mute`` through the mute case. No late event falls in the mute
       case, so its expected pins stay.
     - ``+test=mute`` at 800 ps on the patched RTL reads 0x2 and 0x3 after
       those writes with bits 31:2 at 0, and the model's self-test (24
       tests) passes. Pass. The gate-level runs of the 2.3 sign-off repeat
       it on the final netlist.
   * - L2
     - high
     - A fire at count 1000 for start 1100 and a second at 1001 for 1050:
       the second is held back to 1104 and is late, and the first, on time,
       plays silent too, so "the moved pulse and every pulse after it" was
       wrong. Muting from the moved pulse's first pair would need state per
       queue entry.
     - ``mute`` rises at the edge at which STATUS.late sets, as a CONTROL
       write of 1 taken there would, and every pair launched two edges later
       or after is silent. The interface document gives the example's edges
       (set at 1005, silent from 1007), and the model follows it.
     - The ``late_mute`` case of ``+test=mute`` (a pulse in play, a queued
       on-time pulse and a held-back one) against the model pair by pair.
       Pass. A copy without the late set failed it (171 of 2,150 edges
       differ from the model).
   * - L3
     - medium
     - The crossings check reads the final netlist, where ``late_mute`` is a
       spare flop that no ``from`` pattern names, so the new crossing would
       be unlisted. An extra constraint file adds nothing, because the
       grade's constraints bound every ``core_clk`` to ``pclk`` path to
       800 ps.
     - A synchroniser entry names the spare flop, generated from the ECO's
       used-spare list by ``metal_eco/crossing_entry.py`` and held to the
       build by ``make metal-generated-check``. ``late_mute``'s QN drives
       the first stage's D with no gate between. No constraint file is
       added.
     - The crossings check of the 2.3 sign-off: 12 of 12 items. Pass.
   * - L4
     - low
     - 2.2 marks every spare gate, tie cell, tie net and spare flop
       dont_touch, so the ECO's first disconnect stops with an error.
     - The ECO clears the mark only on the spares that it takes and the tie
       nets that it edits, and sets it again. The spare check holds that
       every spare and tie net keeps the mark.
     - A probe session on 2.2's database stopped with ODB-0370 on the first
       disconnect of a spare's pin. The ECO stage runs clean, and the spare
       check on the 2.3 database passes ("13 used spares as listed, 797 of
       810 spares left").
   * - L5
     - low
     - ``AOI22`` and ``AO22`` are tied high and ``OAI22`` low, so a half-used
       gate with its spare inputs left on their ties is constant, and the
       estimate of eight to twelve gates would rest on two-input gates.
     - An unused input may move to the island's other tie cell where the
       function needs it, and the spare check accepts either tie net. The
       mapping uses the two ``AO22`` as ORs with one input on tie-high and
       the ``OAI22`` as a NAND with A2 and B2 on tie-low, so no input moves.
     - The equivalence proofs of the edited and the final netlist pass, and
       the spare check passes with every unused input on the tie net that
       2.2 gave it.
   * - N1
     - high
     - The router moves neighbours whatever their status, and nothing
       checked that clock nets and fence nets stay: the frozen check holds
       the tree's cells and the power layers, and the mask comparison only
       the layers below M1 and V7 to M9.
     - ``metal_eco/rerouted_nets.py`` compares every net's pins and wiring
       with 2.2's final DEF, lists the changed nets as ECO nets or
       neighbours, and fails on a clock net, a fence net or a special net.
       The splice route from special nets was kept in reserve, because the
       plain route moved one neighbour.
     - ``make metal-rerouted`` on ``metal_2``: 27 nets changed (26 ECO nets
       and the neighbour ``net3510``), none a clock, fence or special net.
       Pass. A copy of the 2.3 DEF with one point of
       ``clknet_leaf_65_core_clk`` moved by 36 nm failed it ("1 clock or
       fence nets changed").
   * - N2
     - medium
     - The nearest reset nets were trunk nets of the core reset tree
       (``net3181``, 9 pins, with M6 and M7 wiring, and ``net3367``, with
       M6), and a joined net is rerouted whole, so M6, M7, V5 and V6 would
       change and the worst ``core_rst`` path (+117 ps at SS) would move.
     - Both gates take ``!core_rst`` from the reset stage's own QN net
       (12 um, M1 and M2 only). The late term becomes ``NAND2(NOR2(late_mute
       QN, late_event QN), !core_rst)`` on the ``OAI22``'s A1, with A2 on
       tie-low. The stage takes the shortest net of the tree within 20 um.
     - ``metal_1`` (the first mapping) changed M2 to M7 and V1 to V6.
       ``metal_2`` changes M2 to M5 and V1 to V4 only.
   * - N3
     - low
     - The goal ``nets_rerouted`` was 60, not twice the specification's
       estimate of 26.
     - 52.
     - The goals check of the 2.3 sign-off: 27 rerouted nets. Pass.
   * - N4
     - medium
     - The first stage holds the complement of the RTL's register. The
       proofs promise matching start states only, so an unreset register of
       the other polarity might not be matched.
     - Kept, because ``late_mute``'s QN must drive the first stage's D with
       no gate between (row L3). The edited netlist was tried against the
       proofs before routing, with an inverter pair in reserve on the second
       stage's side.
     - ``structure``, ``equiv`` and ``rtl`` on the edited netlist of
       ``metal_2``, before routing: 6, 6 and 7 items passed, equiv with 7,099
       of 7,099 registers' clocks and resets (2.2: 7,096), so the three spare
       flops were matched to the RTL's registers. Pass.
   * - N5
     - medium
     - The section deferred the example's exact edges to the interface
       document, whose CONTROL section still said that bits 31:1 read 0.
     - The interface document has a CONTROL subsection with bit 1, the
       example's edges, the write at a late edge and the change from 2.2,
       and the integration notes state the change.
     - Read against the model's edges. The ``late_mute`` case holds them.
   * - N6
     - medium
     - The section named no test of late mute.
     - A subsection lists the cases and the runs that hold them.
     - ``+test=mute`` and ``+test=mute_reset`` pass on the RTL, and the
       gate-level runs of the 2.3 sign-off repeat them on the final netlist.
   * - N7
     - low
     - Distances and counts in the section were wrong (3.6 and 4.3 um, both
       ``NOR2`` of island 5 for the core, "three registers and one new").
     - Restated from the stage's own measure (5.2 and 6.3 um, centre to
       centre) and as two changed and three new registers. The run record
       gives every rerouted net's wire length.
     - ``metal_eco/metal_eco.tcl``'s report.
   * - N8
     - low
     - "The nearest free spare" had no anchor. Measured from the first
       stage, the nearest free ``pclk`` flop is island 4's, not island 6's.
     - Each role's anchor is stated, and the stage stops unless the two
       stages are in neighbouring islands.
     - The report of ``metal_2``: stage 1 in island 5, stage 2 in island 6.
   * - N9
     - low
     - No hand-off for 2.3 was described, and the release sits in
       ``metal_eco/`` although the project keeps ECO patches in ``eco/``.
     - A hand-off subsection, and the reason for ``metal_eco/`` (release
       1.1's provenance header names the whole ``eco`` folder).
     - ``make handoff``: 2.3's read-back and its abstract's pins against
       2.2's.
   * - T1
     - high
     - The power window moves to the workload's pulse train, and the own
       stated IR case takes the cells' power per instance from the sign-off
       run, so it takes the playing power. 2.2's 19.2 mV on VSS rested on
       5.84 mW of cells averaged over a run that is mostly APB loading with
       the datapath gated, and at about 1.05 mV per mW the 1.8 mV left under
       21 mV would be used up. The stated case would fail on 2.2's grid.
     - The pulse train stays the basis. 2.2 is measured on it first (power
       and stated case, by a configuration of its own), and the work follows
       the drop map: the cells' playing power, the grid below M8, then the
       mesh, with the M9 straps kept under the bumps. The figures of 1.0 to
       2.3 stay as signed off, with their basis stated.
     - ``signoff/medaka_pgc_spares_playing.toml`` on 2.2: cells 21.00 mW,
       stated case 23.7 / 29.2 mV (3.39 / 4.18%), a miss as foreseen. The
       ``ir-drop`` check of 2.4 in ``make signoff``.
   * - T2
     - medium
     - An enable taken from the release mux for the gate misses. ``ICGx5``
       takes about 70 ps at SS and its enable setup is 62 to 70 ps, so the
       enable is due 90 to 115 ps before ``ce_in`` was, and the paths into
       the banks had +56 ps in 2.1's trial. The flow does not resize
       ``ICG`` cells, so an ``ICGx1`` wrapper would need a buffer behind it.
     - Registered enables: the next cycle's one-hot read enable beside the
       release, ORed with the next cycle's write decode, one register per
       macro driving both ``ce_in`` and the gate. The wrapper instantiates
       ``ICGx5``, and the DC variants are not used.
     - ``make gated-enable-paths`` from the placed database on, the clock
       slew at the macro pins in ``clocks``, and ``gated-gate-check`` on the
       final netlist.
   * - T3
     - low
     - The locked 2.3 bench patch points every run's ``+cases`` at 2.3's
       source copy, which a build of 2.4 alone does not make, so 2.4's bench
       would fail to open its cases in CI.
     - 2.4's design file points ``+cases`` at 2.4's own source copy
       (``gated/design_file.py``).
     - ``make gated-bench`` on a clean clone in CI.
   * - U1
     - high
     - The first sign-off run fails ``mutants``: 25 of 30 caught, against 26
       (2.3: 26). Two survivors are in the new logic: the carrier queue's
       ``pop_next`` with ``!flush`` stuck at 1 (a pop in the cycle after a
       sync's flush) and bank 9's write term stuck at 1 (an idle bank read
       that no port shows). The enable assertions run in RTL simulation
       only, not on the mutated design.
     - The locked bench and the draw stay. A better test is added: a sync
       case of 2.4's own that lands a sync while a carrier entry is due.
       It first ran as an extra bench run, which a release does not count.
       2.4's bench patch (``gated/bench.patch``) now plays it in the
       design's own sync run, from ``gated/cases/``, after the locked sync
       case, and the extra run is gone. The survivors left are listed in
       the verification document.
     - ``mutants`` in the 2.4 sign-off and in ``signoff run --release``
       (26 of 30, 18 of 20).
   * - U2
     - medium
     - ``rst_next`` is the reset stage's first flop, the first stage of the
       synchronizer of the reset's asynchronous assertion, and it now feeds
       the 17 enable flops through up to three gates, where 2.2 used only
       the second stage (row S3).
     - Kept, because the enable must equal ``ce`` in the cycle in which the
       reset rises. The hazard and its small cost in settling time are
       stated in the section.
     - Not covered by a test. ``crossings`` passes, as it does not judge
       this.
   * - U3
     - medium
     - The gate's drive is derived for the macro pin, but the tree builder
       puts a ``BUFx16f`` under each gate, so the gate drives about 2.4 fF.
     - The section says so. ``ICGx5`` stays: an ``ICGx1`` would save well
       under 1% of the block's power.
     - ``clocks`` in the sign-off (clock slew at the macro pins, 25.5 ps at
       TT in the first run).
   * - U4
     - medium
     - The enable budget did not match the layout (setup 81.6 ps with a
       95 ps slew, gate clock 94 ps early), and the tight path, into the
       enable flops' D at +24.3 ps, was not named.
     - The section gives the measured budget and names the path, and
       ``gated-enable-paths`` reports the enable flops' D.
     - ``make gated-enable-paths`` on the final database.
   * - U5
     - medium
     - The scan chains change (260 and 991 or 992 flops on the first
       layouts, 260 and 992 or 993 with the recovery, against 2.2's 258 and
       988 or 989), so a tester program for 2.2 or 2.3 does not fit.
     - Stated in the section and in the integration notes.
     - ``scan-shift`` on the final netlist.
   * - U6
     - medium
     - The section promised a power recovery and gave none.
     - A subsection with the cells' power by group and each change with its
       measured gain.
     - Section Power recovery of release 2.4 and the run record.
   * - U7
     - medium
     - The IR figures on 2.2's placement come from scratch runs, no make
       target repeats 2.2's stated case at the window's power, 2.4's own
       figure was missing, and the chip's share was not restated.
     - ``make spares-playing`` repeats 2.2's measurement, the run record
       gives the grid variants, and the section and integration notes give
       2.4's figures and the chip's share.
     - ``ir-drop`` on 2.4 in ``make signoff``.
   * - U8
     - low
     - The 62.85 mW included 2.32 mW of leakage, there are 17 enable flops,
       not 18, and the macro estimate adds up to 7.4 mW.
     - Corrected.
     - Read.
   * - U9
     - low
     - Row T2 put the macro pins' clock slew in ``electrical``. It is in
       ``clocks``.
     - Row T2 corrected.
     - Read.
   * - U10
     - low
     - The window rests on two hard-coded times that nothing checks.
     - ``playing/power_window.py`` derives the window from the workload
       run itself: it plays the run under a probe of the pins, takes the
       edge before the first fire to the last marker fall, and checks the
       span against the case files. ``make power-window`` compares the
       configuration's window with it, and it failed on a copy whose
       window starts one cycle early (``make power-window-test``).
     - ``power_window`` in 2.4's own checks and in ``make playing``.
   * - U11
     - low
     - The M8 straps stand at the layer's maximum width, and the first run's
       DRC read the old grid.
     - The DRC of the signed-off layout is recorded.
     - ``drc`` in the 2.4 sign-off.
   * - U12
     - low
     - The gate check does not match the enable flop to its own macro or
       check that flop's clock, and the wrapper builds ``ICGx1`` for any
       drive but 5, which only a simulation assertion catches.
     - The check now holds the enable flop to the macro's own unit and to
       ``core_clk`` through buffers, and fails on a copy with both ENA and
       ``ce_in`` taken from another bank's flop. The wrapper is left as a
       stated weakness, because the sign-off's RTL rules allow no
       elaboration-time system task.
     - ``make gated-gate-check-test``.
   * - V1
     - high
     - The stated IR case charged a 256x128 bank being read as one 256x64
       read (2.5 mW) and one idle bank (0.3 mW), although every read fetches
       all 128 bits. At 800 ps that puts 3.5 mW over 1,404 um² (2.49 uW/um²)
       where 2.4's case puts 3.125 mW over 702 um² (4.45 uW/um²), so a grid
       could pass 3.0's case and fail the one the requirements mean.
     - The bank being read draws 2 x 2.5 mW, each idle bank 0.6 mW and each
       table 1.5 mW, all times 1.25 at 800 ps (15.25 mW, 2.75 mW more than
       2.4's case). The specification states the mapping as a departure from
       the requirements, whose figures are for 256x64 banks (section Stated
       IR case of release 3.0).
     - The stated-case IR check on 3.0's final database at the window's cell
       power, in ``make signoff``: "CHECK ir_drop PASS VDD 17.1 mV (2.45%,
       6 sites), VSS 17.6 mV (2.52%, 6 sites)" on run ``wide_3`` (17.2 /
       17.7 mV on ``wide_2``, 16.1 / 18.3 mV on ``wide_1``).
   * - V2
     - high
     - The macro power goal of 5.0 mW assumed a bank read every other cycle.
       A 4-pair pulse that starts on an odd pair reads three words (W, W+1
       and W+2 in cycles 0, 1 and 3), so a train at the rated spacing reads
       0.5 to 0.75 words a cycle, 4.65 to 5.49 mW by the same method. The
       bench is locked, so a correct design could fail the goal on its start
       parities.
     - The specification counts the word and table reads of the locked
       workload's pulse train from its case files (``wide/read_count.py``)
       and estimates the macro power by the kit's figures. The goal is that
       estimate plus 5%, and below 5.84 mW (2.4's 6.87 mW less the leakage of
       the eight macros that 3.0 drops), so that the saving in the reads is
       shown.
     - ``make wide-read-count``: 248 word reads and 98 table reads in the 520
       cycles, 4.160 mW, goal 4.36 mW. ``make wide-read-count-test`` fails the
       count on a broken case line. The sign-off's ``macro_power_mw`` goal
       over the pulse train passes at 4.22 mW on runs ``wide_1``,
       ``wide_2`` and ``wide_3``.
   * - V3
     - high
     - The plan kept the model and the locked bench and let the commit's
       wait grow. With pulses released at k+1 and k+5 on odd starts, a pair
       that reaches ``write_port`` at k is merged at k+3 and written at k+6,
       so the second pulse, which starts on that pair, plays the old pair
       where 2.4 plays the new one, and the write-path-idle bit rises up to
       about five cycles later. A model with a fixed commit time would reject
       correct RTL or could not predict the pins.
     - The model has no commit time. The case generator runs every case at
       write latencies of 12 to 60 core cycles and keeps only checks on which
       all agree. The specification derives 3.0's latency from the RTL, 30
       to 46 cycles at 800 ps and 25 to 38 at 1,000 ps (2.4: 28 to 42 and 23
       to 34), within that range, so every locked case holds. 3.0's own case
       checks that a commit leaves the other half of its word intact while a
       train plays it.
     - The locked bench with 1.1's, 2.3's and 2.4's patches passes on 3.0's
       RTL (``make wide-bench``, 12 runs), and with 3.0's own case in the
       ``apb`` run on its RTL and on the synthesis and final netlists in the
       sign-off's bench and gate-level checks of runs ``wide_1``,
       ``wide_2`` and ``wide_3``.
   * - V4
     - medium
     - The cells' share may grow by only 0.22 mW over 2.4's 20.18 mW, but
       128 more word flops and a 128-bit merge register clocked in every
       cycle take 0.13 to 0.5 mW, and the merge path's 256 taps of the
       channel muxes about 0.2 mW more.
     - Each channel's word registers load through a clock gate
       (``gen_channel[c].u_word_gate``) after a pulse read of its banks, the
       merge register through ``u_write_port.u_merge_gate`` after a merge
       read, and the merge path passes the channel mux only while a merge
       read is registered. The specification's area estimate counts these
       gates.
     - The cell power goal (at most 20.4 mW) passed at 20.23 mW on run
       ``wide_1``, whose write FIFO stood out of the pclk spares' reach, and
       missed at 20.535 mW on run ``wide_2``, whose region holds the FIFO
       and the commit registers in the control strip. ``wide_2``'s groups
       read 2.86 mW of clock, 7.22 mW sequential and 10.46 mW combinational
       power, against 2.79, 7.34 and 10.06 mW on 2.4's run ``gated_3``. The
       threshold-voltage recovery after the setup ECO
       (``wide/vt_recovery.tcl``) moves 3,385 combinational SLVT cells with
       25 ps of setup slack to spare to their RVT or LVT twins on the same
       wires: run ``wide_3`` meets the goal at 20.314 mW (combinational
       10.24 mW), with the sign-off's slack unchanged at SS and SLVT at
       12.0% of the cells.
   * - V5
     - low
     - The enable assertion had to catch a mutant like 2.4's survivor on bank
       9's write term, but 3.0 has banks 0 to 7, and 2.4's bank 9 pairs lie
       in the upper halves of bank 4, so the case could not be met as
       written.
     - The assertion must catch a mutant that adds or drops one bank's read
       or write term, drawn on 3.0's own RTL.
     - ``make wide-enable-assert-test``: ``enable_matches_request`` of the
       changed bank alone fails on bank 5's write term dropped, a read term
       added to bank 2 and bank 6's merge term dropped.
       ``make wide-enable-assert-test-bad`` fails without the assertion. The
       sign-off's mutants run without assertions, and its draw catches 25 of
       30 on runs ``wide_1``, ``wide_2`` and ``wide_3``, under the bar, which is listed as pending
       (verification, section Bench runs). In the clean run ``release_3_0``
       ``signoff run --release`` fails on that item alone, with the same
       25 of 30 and 18 of 20.
   * - V6
     - low
     - Two figures were wrong. 2.4's macro estimate adds up to 7.36 mW, not
       6.8 mW, and the 256x128 has 267 signal pins on its west edge, with VDD
       and VSS as M4 stripes across the macro, not 269 pins on the edge.
     - Both corrected in the plan. The specification gives 267 pins and
       2.4's estimate as 7.4 mW.
     - None needed.
