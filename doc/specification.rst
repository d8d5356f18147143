========================
Medaka-PGC specification
========================

The design
==========

Medaka-PGC is one channel of the pulse generator of a qubit control chip.
Software loads pulse descriptors and complex envelopes over APB. The channel
sequencer then fires a descriptor for an absolute start time, and at that time
the channel plays the pulse into its I/Q DAC pair: the stored envelope
multiplied by a carrier, gated, rounded to 14 bits and sent on double-data-rate
lanes with one forwarded clock per group. Two complex samples leave in every
1 ns core cycle (2 GS/s), also across back-to-back pulses whose starts are 4
cycles apart. The block is flat, in ASAP7, with 18 SRAM macros (the instance
count is in section `Queue depth`_). The chip carries sixteen of these channels, so every square
micron counts sixteen times.

Data flow
---------

::

   APB (pclk) --> apb_slave --> write_fifo --> write_port --+--> pulse_table (2 macros)
                                                           +--> envelope banks (16 macros)

   fire --> fire_unit (table read, clamp, due times) --+--> envelope queue --> envelope_reader --+
                                                       |                                        v
                                                       +--> carrier queue --> carrier ------> mixer
                                                       |                                        |
                                                       +--> gate queue ---------------> output_stage
                                                                                               |
   sync --> time_base (count) --> due compare of the three queues                           ddr_out
                                                                                               |
                                                                                 DAC I and Q groups

Posted APB writes cross into the core domain through a four-entry FIFO, and
``write_port`` applies them to the memories in APB order. A fire reads its
descriptor from the pulse table, and ``fire_unit`` fixes the start time once
for the whole pulse and pushes its three parts into the envelope, carrier and
gate queues, each with a due time of the start less that path's lead. A queue
releases its head when the time counter reaches the due time. The leads are
chosen so that the envelope pair, the carrier pair and the gate flags of pair 0
meet at the output stage in the same cycle, and the first pair leaves the pins
at the edge where the counter equals the start.

For pair ``k`` of a pulse, the envelope path reads word ``env_start + k`` (two
samples). The carrier path advances a phase accumulator by two frequency steps
a cycle, rotates the amplitude by the even sample's phase in a pipelined CORDIC,
and multiplies the result by the descriptor's step phasor to get the odd
sample's carrier. The mixer multiplies each envelope sample by its carrier, and
the output stage gates, rounds and saturates the products to 14 bits.

Units
-----

Every unit is one module in ``rtl/``. The stage counts are exported as
parameters and the leads are computed from them (section `Pipeline and leads`_).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - unit
     - clock
     - function
   * - ``apb_slave``
     - pclk
     - decode, ID, STATUS and CONFIG reads, PSLVERR, write side of the FIFO
   * - ``write_fifo``
     - pclk to core_clk
     - four entries of {word address, data}, Gray pointers through ``sync_2ff``
   * - ``write_port``
     - core_clk
     - staging registers, whole-word commits to the table and the banks,
       core sticky status bits
   * - ``fire_unit``
     - core_clk
     - fire handshake with credits, table read, clamp, due times, push
   * - ``pulse_table``
     - core_clk
     - two ``fakeram7_128x64`` behind ``sram_table``
   * - ``timed_queue``
     - core_clk
     - three instances (envelope, carrier, gate) with the registered due compare
   * - ``time_base``
     - core_clk
     - 32-bit wrapped counter, loaded by the sync
   * - ``envelope_reader``
     - core_clk
     - word address per cycle, sixteen ``fakeram_256x64`` behind
       ``sram_env_bank``, two mux levels
   * - ``carrier``, ``cordic``
     - gated core_clk
     - phase accumulator, CORDIC, step multiply
   * - ``mixer``
     - gated core_clk
     - two ``complex_multiplier`` instances (envelope times carrier)
   * - ``output_stage``
     - core_clk
     - gate state, rounding, saturation, markers
   * - ``ddr_out``
     - core_clk, both edges
     - one instance per DAC group, 15 lanes and the forwarded clock

SRAMs, clock gates (``clock_gate``), synchronizers (``sync_2ff``) and reset
synchronizers (``reset_sync``) are used only through their wrappers. There is no
latch in the design.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 18 24

   * - clock
     - source
     - period
     - uncertainty (hold / setup)
     - domain
   * - ``core_clk``
     - chip PLL, pin ``core_clk``
     - 1.0 ns
     - 10 / 30 ps
     - everything but the APB side
   * - ``pclk``
     - pin ``pclk``, asynchronous to ``core_clk``
     - 10 ns
     - 10 / 300 ps
     - ``apb_slave``, FIFO write side
   * - ``fwd_i``, ``fwd_q``
     - generated on ``dac_i_clk`` and ``dac_q_clk`` from ``core_clk``
     - 1.0 ns
     - 10 / 10 ps
     - reference of the DAC lanes

The forwarded clocks carry the same PLL edge as their lanes, so their jitter
cancels and only 10 ps of uncertainty is applied each way. Every crossing
between ``core_clk`` and ``pclk`` goes through ``sync_2ff`` (single bits and
Gray pointers) or through the FIFO entries, which are read only after the
synchronized write pointer shows them.

There are two modes. In ``func`` the clocks above are active. In ``shift``,
``core_clk`` and ``pclk`` both run at 100 MHz from the tester, ``scan_en`` is
1, ``scan_mode`` is 1, and the forwarded clocks are not created, so the DAC
ports are timed against ``core_clk``.

Resets
======

Registers reset synchronously, because the kit's scan flops have no reset pin.
The only asynchronous flops are the eight in four ``reset_sync`` instances,
which assert at once and release on the receiving clock. Behind each
synchronizer stand two plain scan flops (``reset_stage``) on the receiving
clock, and only their output drives synchronous resets, enables and PSLVERR.
The first of them can go metastable on the asynchronous assertion and the
second resolves it, so inside a domain a reset asserts and releases on that
domain's own edges. With ``scan_mode`` = 1 the synchronizers pass the raw pins
through and the tester owns both resets.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - synchronizer
     - clock
     - pin
     - internal reset (active high)
   * - ``u_core_own_rst``
     - core_clk
     - ``core_rst_n``
     - ``core_rst``, for all core logic
   * - ``u_core_apb_rst``
     - core_clk
     - ``presetn``
     - ``core_fifo_rst`` = ``core_rst`` or this copy, for the FIFO read side
       and the ``write_port`` staging
   * - ``u_apb_own_rst``
     - pclk
     - ``presetn``
     - ``apb_rst``, for all pclk logic
   * - ``u_apb_core_rst``
     - pclk
     - ``core_rst_n``
     - ``apb_core_rst``. The FIFO write side resets on ``apb_rst`` or
       ``apb_core_rst``

Counting the two synchronizer flops and the two stage flops, a domain's
registers first see a reset at the second or third edge of their clock after
the pin falls, and leave reset at the fifth or sixth edge after the pin rises.
The exact port behaviour is given in the interface specification, section
Resets at the ports.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 26 24

   * - state
     - ``core_rst_n`` alone
     - ``presetn`` alone
     - both
   * - time counter, fire pipeline, queues, previous-start flag, gate state,
       sticky late, sync_jump and sync_same bits
     - reset (count 0), ``fire_ready`` 0, sync ignored
     - kept, pulses keep playing
     - reset
   * - DAC lanes and markers, forwarded clocks
     - 0, clocks low
     - unaffected
     - 0, clocks low
   * - write FIFO (both sides) and ``write_port`` pending commit
     - emptied, posted writes lost, STATUS.lost set
     - emptied, posted writes lost
     - emptied
   * - ``write_port`` staging (even sample, table words 0 to 2)
     - cleared to zero
     - cleared to zero
     - cleared to zero
   * - pclk registers (STATUS.lost and error)
     - kept. APB answers PSLVERR while the pclk copy is asserted (interface
       specification, section Transfers), and reads of ID, STATUS, CONFIG
       and CONTROL return the value loaded at their setup phase
     - cleared, APB answers PSLVERR
     - cleared
   * - envelope and table memories
     - kept
     - kept
     - kept
   * - CONTROL.mute (release 1.1)
     - cleared
     - kept
     - cleared

A reset of either domain empties the write FIFO on both sides and holds both
pointers at zero until both domains are out of reset. The datapath registers
carry no reset, because the gate state and the output registers force every
lane to zero until a pulse plays.

Minimum length
--------------

Each reset pin must stay low for at least 40 ns (four ``pclk`` cycles), and both
clocks must run while it is low, because every register but the synchronizers
resets on a clock edge. The pins may be asserted and released in any order and
at any phase of either clock.

The FIFO sets the length. When one reset comes, the side that leaves reset
first must not look at the other side's pointer before that pointer has been
cleared and has crossed over. Take ``core_rst_n`` low for a time L. The pclk
side clears its write pointer at the latest 40 ns after the pin falls: up to
10 ns to the first ``pclk`` edge, one more edge if the first stage flop goes
metastable, one edge for the second stage flop and the edge that clears the
pointer. The zero pointer then needs two ``core_clk`` edges (2 ns) through its
synchronizer. The core side leaves reset at the fifth edge after the pin rises
at the earliest, so more than 4 ns after the rise. Hence L + 4 ns must be at
least 42 ns, that is L of at least 38 ns. The same sum holds for ``presetn``
alone, where the core copy leaves reset first. 40 ns is the next whole number of
``pclk`` cycles and leaves 2 ns of margin.

Everything else clears in less time. The core side clears its read pointer
within 3 ns of the pin falling and that zero reaches the pclk side in two
``pclk`` edges, long before the pclk side leaves reset. The fire pipeline,
queues and gate state clear at the first edge in reset. The DAC port clears
over the next two edges (section `The DAC port`_). The status synchronizers
carry the cleared sticky bits across in two ``pclk`` edges.

Memories
========

The envelope memory holds 4,096 words of two complex samples (8,192 samples).
Word ``w`` is in bank ``w[3:0]`` at row ``w[11:4]``, with the even sample in
bits 31:0 and the odd sample in bits 63:32. Each sample is {Q[15:0], I[15:0]},
both signed Q1.15. Consecutive words fall in consecutive banks, so a pulse reads
each bank once every 16 cycles. The pulse table holds descriptor ``n`` at row
``n`` of both macros, bits 63:0 in ``u_table_lo`` and bits 127:64 in
``u_table_hi``.

Both memories are single ported, and a read always wins. An odd sample or a
descriptor's word 3 is first loaded into a commit register in ``write_port``, so
its write goes out one cycle after the entry is taken at the earliest. It then
waits for a cycle in which its macro (one bank, or both table macros) is not
read and writes in that cycle. Only one bank is read per cycle and
envelope releases are at least 2 cycles apart, so a bank commit waits at most 2
cycles. A table commit waits only while fires are accepted at consecutive edges,
and the credits end such a run once the queues fill. Writes are never dropped
except by a reset and are applied in APB order. The memories have no reset and
their content is undefined at power-up.

The macro model used in simulation writes ``mem[addr] <= wd_in`` on a clock
edge with ``ce_in`` and ``we_in``, loads ``rd_out <= mem[addr]`` on an edge with
``ce_in`` and no ``we_in``, and holds ``rd_out`` without ``ce_in``. Our design
never uses ``rd_out`` after a write cycle. The APB windows, the staging rules
and the races between reads and writes are in the interface specification,
sections Memory windows and Where requests meet.

Descriptor layout
=================

A descriptor is 128 bits, written as four APB words.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 62

   * - bits
     - word
     - field
     - format
   * - 31:0
     - 0
     - ``freq``
     - phase step per sample, unsigned, 2^32 is one turn
   * - 47:32
     - 1
     - ``step_i``
     - real part of the step phasor, signed Q1.15
   * - 63:48
     - 1
     - ``step_q``
     - imaginary part of the step phasor, signed Q1.15
   * - 79:64
     - 2
     - ``amplitude``
     - unsigned, 16 bits
   * - 95:80
     - 2
     - ``phase``
     - start phase, unsigned, 2^16 is one turn
   * - 107:96
     - 3
     - ``env_start``
     - envelope word address, 0 to 4095, wraps modulo 4096
   * - 119:108
     - 3
     - ``env_length``
     - length in words (cycles, sample pairs), 0 to 4095. 0 plays nothing
   * - 120
     - 3
     - ``enable_i``
     - the I lanes carry samples (else 0)
   * - 121
     - 3
     - ``enable_q``
     - the Q lanes carry samples
   * - 122
     - 3
     - ``mark_i``
     - ``dac_i_mark`` is 1 while the pulse plays
   * - 123
     - 3
     - ``mark_q``
     - ``dac_q_mark`` is 1 while the pulse plays
   * - 127:124
     - 3
     - reserved
     - stored, ignored

Software writes ``step = round(32767 * exp(j * 2 * pi * freq / 2^32))``. The
block does not check it. For example, a 100 MHz carrier at 2 GS/s has ``freq``
= 0x0CCC_CCCD and ``step`` = (31163, 10126).

Time base and sync
==================

``count`` is a 32-bit wrapped counter that advances by one at every
``core_clk`` edge. We write count(e) for the value it holds in the cycle that
starts at edge e. A chip-wide sync loads it. The sync inputs are registered,
and a load sampled at edge e behaves as if count(e) had been ``sync_time``. A
load equal to the running count changes nothing. A load that changes the count
empties the three queues, discards the fires accepted before it and not yet
pushed, and ends the pulse in play, because a jump of the counter between a
pulse's releases would otherwise split it across its paths. It also clears the
previous-start flag of the clamp. The pulse ends at the envelope reader and the
gate. The carrier has no flush input and keeps running on its last pulse, which
the inactive gate hides, until the next carrier release reloads it. If a queue
releases in the cycle in which the flush is decided, the envelope reader still
issues that cycle's bank read, but the flush wins for the gate and for the
reader's state, so nothing of that pulse reaches the pins. The cycle relations
are in the interface specification, section Sync.

Fire, clamp and due times
=========================

A fire accepted at edge a has ``now`` = count(a). ``fire_unit`` fixes the start
once for all three parts, in wrapped 32-bit arithmetic. Below, ``x >= y`` means
signed(x - y) >= 0, and ``MIN_LEAD`` is 23.

::

   on_time  = signed(fire_time - now) >= MIN_LEAD
   earliest = now + MIN_LEAD
   s1       = on_time ? fire_time : earliest
   s2       = (prev_valid && !(s1 >= prev + 4)) ? prev + 4 : s1
   late     = (s2 != fire_time)            sets STATUS.late
   prev <= s2, prev_valid <= 1

So a start is moved to the earliest time at which the carrier can still be on
time, and to at least 4 cycles after the previous start. The pulse then plays
whole at the moved time. For example, with now = 1000, a fire for 1010 is moved
to 1023, and if the previous start is 1021 it is moved on to 1025.

The previous start is only a valid reference while a new start could still
come within 4 cycles of it. ``prev_valid`` is cleared by ``core_rst``, by a
count-changing sync load, and at the end of every cycle c in which
``count(c) + 21 >= prev + 4``. The left side is the ``earliest`` of a fire in
the clamp stage in cycle c (accepted at edge c-2, so ``now`` = count(c) - 2),
and every later fire has a later ``earliest``, so none of them could be moved
by the spacing rule anyway. The clamp stage forms this value in every cycle,
also when it holds no fire, and a fire clamped in the same cycle sets the flag
again. In practice the flag clears 17 cycles before the previous pulse starts. Without it, a fire for
count + 100 after an idle time of 3e9 cycles would be compared against a start
that had wrapped round and be moved by 1.29 s. Note that using count(c) + 23
instead would clear the flag one cycle too early for a fire accepted at edge
c-1.

The three due times are ``start - LEAD_x`` for x in envelope, carrier and gate.

Pipeline and leads
==================

The fire pipeline takes 4 edges from acceptance to push. The fire is accepted
and its inputs registered at edge a. The index is registered again at a+1 and
the table read is issued in cycle a+1. The descriptor comes out of the macros in
cycle a+2, where the clamp works. The start and the descriptor fields are
registered at a+3, and the entries are pushed with their due times at a+4.

Each queue compares its head with the counter in every cycle (a 32-bit wrapped
subtract, its sign and the pop enable, registered). The head is due in cycle c
when signed(count(c) - due) >= 0, the pop register is set at edge c+1, and the
cycle in which it is high is the release. The head's payload is presented to
the path during the release and the head advances at its end. The release cycle
does not compare, so releases of one queue are at least 2 cycles apart. An
entry pushed after its due time releases after its first compare.

The table below follows pair 0 of a pulse with start s. Each row is an edge,
named by the count of the cycle that it starts. Pair k follows k cycles later.

.. list-table::
   :header-rows: 1
   :widths: 12 30 34 24

   * - count
     - envelope path
     - carrier path
     - gate path
   * - s-19
     -
     - head due (compare cycle)
     -
   * - s-18
     -
     - release
     -
   * - s-17
     -
     - accumulator loaded (``phase << 16``), amplitude, freq, step
     -
   * - s-16
     -
     - quadrant pre-rotation registered
     -
   * - s-15 to s-8
     -
     - CORDIC, eight stages of two iterations
     -
   * - s-9
     - head due (compare cycle)
     -
     -
   * - s-8
     - release, start word to the bank pins
     - ``c_even`` registered (last CORDIC stage)
     -
   * - s-7
     - SRAM captures the address, data out
     - step multiply stage 1
     -
   * - s-6
     - first mux level registered (per channel, 8 banks)
     - step multiply stage 2
     -
   * - s-5
     - second mux level registered, envelope at the mixer input
     - ``c_odd`` registered, carrier at the mixer input
     -
   * - s-4
     - mixer stage 1
     -
     - head due (compare cycle)
   * - s-3
     - mixer stage 2
     -
     - release
   * - s-2
     - mixer stage 3, exact complex sums
     -
     - gate state loaded (length, flags)
   * - s-1
     - output stage registered (gating, rounding, saturation, markers)
     -
     -
   * - s
     - DDR rising flops: even sample and markers at the pins. The odd sample
       follows at the falling edge
     -
     -

The stage counts give the leads:

* ``ENV_READ_STAGES`` = 3 (SRAM capture, first mux, second mux),
  ``MIXER_STAGES`` = 3, ``OUTPUT_STAGES`` = 1 and ``DDR_STAGES`` = 1. The
  envelope latency, from the release cycle to the edge that launches the first
  sample, is their sum, 8 cycles, against the requirements' limit of 9 (section
  Fixed latencies).
* ``LEAD_ENV`` = 8 + 1 = 9, where the 1 is the registered compare.
* ``CARRIER_STAGES`` = 13: the accumulator, the pre-rotation and eight CORDIC
  stages (``CORDIC_STAGES`` = 9) and three step multiply stages. The envelope
  reaches the mixer input 3 stages after its release, so the carrier is released
  13 - 3 = 10 cycles earlier, and ``LEAD_CARRIER`` = 9 + 10 = 19.
* The gate state loads one edge after its release (``GATE_LOAD_STAGES`` = 1)
  and must line up with the mixer sums, 3 + 3 = 6 edges after the envelope
  release. So the gate is released 5 cycles after the envelope, and
  ``LEAD_GATE`` = 9 - 3 - 3 + 1 = 4.
* ``MIN_LEAD`` = ``LEAD_CARRIER`` + ``FIRE_PUSH_STAGES`` = 19 + 4 = 23. A carrier entry is visible from cycle
  a+4, where count is now + 4, and it is compared in time when s - 19 >= now + 4.

Each path thus carries its accumulated delay as a number, in the way that
Clash.Explicit.Signal.Delayed annotates every signal with its delay (the
``DSignal`` type and ``delayed``). The top computes ``LEAD_ENV`` as
``ENV_READ_STAGES + MIXER_STAGES + OUTPUT_STAGES + DDR_STAGES + 1``,
``LEAD_CARRIER`` as ``LEAD_ENV + CARRIER_STAGES - ENV_READ_STAGES``,
``LEAD_GATE`` as ``LEAD_ENV - ENV_READ_STAGES - MIXER_STAGES + GATE_LOAD_STAGES``
and ``MIN_LEAD`` as ``LEAD_CARRIER + FIRE_PUSH_STAGES``, and assertions check that the three parts
of every pulse meet at the output stage in the same cycle.

A release on a path while that path still plays an earlier pulse ends the
earlier pulse there, and the new one takes over at its own cycle. Since all
three paths switch at the new pulse's pair 0, the cut is clean. The step phasor
travels through the CORDIC stages beside its pair, so the last pairs of a pulse
cut short in this way still get their own pulse's step. A pulse with
``env_length`` = 0 reads nothing and keeps the gate inactive, so it ends a
pulse in play at its start and plays nothing itself.

Arithmetic
==========

Every step is bit exact, and the reference model follows it.

Carrier phase
-------------

At the carrier release the accumulator is loaded with ``phase << 16`` and then
advances by ``2 * freq`` (mod 2^32) at every edge. The value in the k-th cycle
after the load is the even sample's phase of pair k, and the odd sample's
carrier is that of the even sample turned by one more step.

CORDIC
------

The CORDIC runs in rotation mode on the amplitude A (unsigned 16 bits) and the
phase p (32 bits). x and y are 19-bit signed, z is 20-bit signed in units of
2^-20 turn, and ``>>>`` is an arithmetic shift.

::

   q = p[31:30]
   (x0, y0) = (A, 0), (0, A), (-A, 0), (0, -A)    for q = 0, 1, 2, 3
   z0 = p[29:12], zero extended
   for i = 0 .. 15:
       if z >= 0:  x' = x - (y >>> i),  y' = y + (x >>> i),  z' = z - ATAN[i]
       else:       x' = x + (y >>> i),  y' = y - (x >>> i),  z' = z + ATAN[i]
   c_even = (x16 >>> 2, y16 >>> 2), as 16-bit signed

   ATAN = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
          652, 326, 163, 81, 41, 20, 10, 5

``ATAN[i]`` is round(2^20 * atan(2^-i) / (2 * pi)). The table sums to 0.277
turn, more than the quarter turn that the pre-rotation leaves. The gain is
K = 1.646760 (the product of sqrt(1 + 2^-2i) for i = 0 to 15), so the carrier
magnitude is K * A / 4, at most 26,981, which fits 16 bits. Dropping the low
12 bits of the phase limits the resolution to 2^-20 turn.

Step multiply
-------------

With exact products, ``re = ce_i * s_i - ce_q * s_q`` and
``im = ce_i * s_q + ce_q * s_i``, and ``c_odd = (re >>> 15, im >>> 15)`` taken
modulo 2^16 as 16-bit signed. A unit step phasor never overflows.

Mixer and output stage
----------------------

The even envelope sample e is mixed with ``c_even`` and the odd one with
``c_odd``: ``m_i = e_i * c_i - e_q * c_q`` and ``m_q = e_i * c_q + e_q * c_i``,
exact in 33 bits. The output stage rounds half up with
``r = (m + 2^16) >>> 17`` and saturates r to [-8192, 8191], 14-bit two's
complement. For example, m = 3 * 2^16 gives 2 and m = -3 * 2^16 gives -1. A
lane carries ``enable_x ? r : 0`` while the gate is active and 0 otherwise, and
``dac_x_mark`` is ``active && mark_x`` for both samples of the pair.

With full amplitude (A = 65535) and an envelope of 32767 on I only, a lane
peaks at 6,745 codes. Saturation needs an envelope magnitude above about 39,800,
which only both components together can reach.

Multipliers
-----------

``complex_multiplier`` holds four real 16x16 multipliers in three stages: two
16x8 partial products each (stage 1), their sum (stage 2) and the complex sum
(stage 3). It is used once in ``carrier`` and twice in ``mixer``, twelve
multipliers in all.

The DAC port
============

Each DAC group is one ``ddr_out`` instance with 15 data-like lanes (14 data bits
and the marker) and the forwarded clock. It is the double-data-rate output
register of Clash.Explicit.DDR (``ddrOut``). The output stage hands it one pair
per cycle, and each lane shows the even sample after the rising edge of
``core_clk`` and the odd sample after the falling edge, without glitches. The
odd half is captured together with the even half at the rising edge, because
the output stage already holds the next pair by the falling edge. The forwarded
clock is launched like a lane whose even half is 1 and odd half is 0, so lanes
and clock share their cell types, loads and corners. The port is never
clock-gated.

The port resets synchronously from its own registered copies of ``core_rst``.
Its rising-edge side resets one edge after the rest of the core logic, and its
falling-edge side one rising edge later again, so the forwarded clock either
finishes its last period whole or stays low, and never shows a short phase.
Every pin is 0 from the third rising edge after ``core_rst`` asserts, and the
forwarded clocks are low. After reset the clock starts with a full high phase,
never with a phase under 47% of the period (470 ps at 1.0 GHz, 376 ps at
1.25 GHz). The cycle relations are in the interface
specification, section Resets at the ports.

Each rising and falling flop has a complementary twin that loads the inverse
of the same data and resets to 1. The lane is computed over the four flops as
(~rise | ~fall) & (~rise_n | ~fall_n), which is rise ^ fall while each twin
holds the complement of its flop. Written this way, equivalence pairs every
register one to one and proves the lane without that invariant, and the
layout can build it from the flops' QN outputs as two stages of NOR2:

* a first-stage NOR2 of the rising and falling flop's QN, and another of the
  twins' QN,
* a second-stage NOR2 of the two, which drives the pin buffer.

At each edge only the rising pair (or only the falling pair) toggles, in
opposite directions, and exactly one first-stage gate passes it, the one whose
other input (from the stable pair) is 0. A pin rise therefore always comes from
a QN rise and a pin fall from a QN fall, through arcs without state conditions,
and the slow and fast edges of flop and gates fall on alternate stages. The
flop that launches an edge is the main flop or its twin, depending on the
stable pair, so the forwarded clock alternates between them (rise through the
rising twin, fall through the falling main flop, rise through the rising main
flop, fall through the falling twin). The small difference between the
second stage's two inputs then appears as a two-cycle pattern on the clock
and on the lanes, up to about 1.7 ps at SS by the Liberty tables, and it is part of what the timed window
checks.

The twins must hold the complement of their flops, which they do from their
first clocking edge whatever the reset. During scan shift and before the first
reset the port shows no data (interface specification, section DAC port).

Each group's ``ddr_out`` instance sits in a fence at its pins on three leaf
buffers of its own (section `Clock tree`_). After the clock tree, the flow
rebuilds every lane and both forwarded clocks alike, because the window can
only be met when each lane sees the same cells, loads and wires as its clock:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - part of a lane
     - as built
   * - rise and fall flops, and their twins
     - ``SDFHx4`` and ``SDFLx4``, SLVT
   * - QN loads
     - one first-stage gate and one ``BUFx2`` tap, which carries every other
       load (feedback logic and scan chain)
   * - first stage
     - ``NOR2x2`` (SLVT), rising flop on B, one for the main flops and one for
       the twins
   * - second stage
     - ``NOR2x1p5`` (SLVT), main pair on A. The flow's don't-use list keeps the
       x1p cells out of synthesis and repair because their pins crowd M1, and
       these 32 cells are placed by hand, where the router found no fault
   * - pin driver
     - ``BUFx6f`` (SLVT)
   * - placement
     - the two rows that meet at the pin's height, flush with the fence's
       east edge. Each rising flop, its tap and its first-stage gate lie in a
       line, with the falling flop of the same pair and its tap above them
   * - clock
     - the rising flops on one leaf buffer of the fence and the falling flops on
       another, level with the clock lane

The lane gates are built by the flow rather than in the RTL. Synthesis keeps
register polarity and the kit's flops have QN only, so gates instantiated in
the RTL would sit behind two inverters. Timing repair leaves the lane cells and
their nets alone. The cells were chosen with the lane model (below).

``fwd_i`` is a generated clock on ``dac_i_clk`` with ``-source`` at
``core_clk`` and edges {1 2 3}, and likewise ``fwd_q``. The lanes have output delays of -30 ps (max) and +30 ps (min) on
both edges of their forwarded clock, with a setup multicycle of 0 and a hold
multicycle of -1 from rising to rising and falling to falling edges. The budget
of this window is in section `Timing budgets at SS`_. The duty cycle of the
forwarded clock at the pin must stay within 47 to 53%. It follows the tree's
duty cycle at the fence plus the rise and fall mismatch of the clock lane.

Channel mute
============

Release 1.1 adds a software mute. Software can silence the channel's DAC
outputs without stopping the time counter or the queues, for example while
the pulse table is reloaded or a neighbouring channel is calibrated. Bit 0 of
the CONTROL register (0xC00C, interface specification, section Registers) is
``mute``. The mute masks only the lane and marker terms at the output
registers of ``output_stage``. Everything in front of them runs as in 1.0:
fires, queues, releases, the gate state and its countdown, the datapath
clock-gate enable, STATUS and every latency. A pulse that plays while muted is
consumed as usual and ends where it would have ended.

While ``mute`` is 1 in the core, each output register loads what an inactive
gate gives, 0 on all 14 bits of both samples of each lane and 0 on both
markers. Both samples of a pair come from one output register load, so the
mute starts and ends on a whole pair. The forwarded clocks keep running.

Write path and timing
---------------------

A CONTROL write is posted through the write FIFO like a STATUS write, in
order with memory writes, and ``write_port`` takes it in one cycle. Let T be
the ``core_clk`` edge at which ``write_port`` takes the entry (the edge at
which it pops it from the FIFO). The ``mute`` register loads bit 0 of the
write at T, the output registers see it at T+1 and the DDR registers at T+2.
So the pair launched at edge T+1 is the last one with the old setting and the
pair launched at T+2 is the first one with the new setting, on both edges of
the forwarded clock. A write posted at ``pclk`` edge P into an empty FIFO, with
``write_port`` idle, is taken at the third ``core_clk`` edge after P, or at
the fourth if the first synchronizer flop of the write pointer resolves late.
An entry behind others is taken one edge after the edge that finishes the
entry ahead of it (the edge that takes it, or for a commit the edge of its
macro write), or at the edge that the rule above gives if that is later.

The setting holds for every later pair until the pair launched two edges
after the next CONTROL write is taken, whatever the count does in between (a
backward sync or the wrap of the counter). For a pulse in play with start s
and count(T) = t, that means pairs k >= t + 2 - s (interface specification,
section DAC port).

For example, a pulse with s = 1000 and L = 64 plays pairs 0 to 63 at counts
1000 to 1063. A mute taken at t = 1008 silences pairs 10 to 63, and an unmute
taken at t = 1040 lets pairs 42 to 63 through again. The pulse still ends
after pair 63, at count 1063.

Read-back
---------

The ``mute`` register lives in the core, in ``write_port``. A CONTROL read
returns it through a two-flop synchronizer into ``pclk``, like STATUS bits 1
to 3, so that software always reads the core's value. A copy kept on the pclk
side would disagree with the core after a reset of one domain alone.

The synchronizer flops carry no reset, so that a read right after
``presetn`` alone returns the value that the core still holds. They take the
core's value at every ``pclk`` edge, and after the core reset of power-up they
hold 0 within three ``pclk`` edges of edge A (the first flop may resolve late
at the first of them).

A write taken at core edge T is shown by every read whose setup phase ends at
the fourth ``pclk`` edge after T or later, may be shown by one that ends at
the third, and is not shown by one that ends at the second or earlier. The first synchronizer flop may resolve late at the first
``pclk`` edge after T, and the second flop and the read data register take one
edge each. The read that first shows ``write_idle`` = 1 after a CONTROL write
may still show the old value, because the read pointer crosses through its
own synchronizer. Every read after that one shows the new value.

Resets
------

Only ``core_rst`` clears ``mute``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - case
     - ``core_rst_n`` alone
     - ``presetn`` alone
   * - ``mute``
     - 0 from edge A, the first edge that sees ``core_rst``
     - kept, and the lanes stay muted or unmuted as they were
   * - CONTROL write still in the FIFO
     - lost, and STATUS.lost is set
     - lost
   * - CONTROL write taken before the reset is seen in the core
     - applied, then cleared at edge A
     - applied, and kept
   * - CONTROL write whose setup phase ends in reset
     - PSLVERR, no effect
     - PSLVERR, no effect
   * - CONTROL read during the reset
     - PSLVERR, with the synchronized value, 0 from the read whose setup ends
       at the fourth ``pclk`` edge after edge A
     - PSLVERR, ``prdata`` 0
   * - first CONTROL access after the reset ends
     - a read returns 0, and a write is posted and applied as usual
     - a read returns the core's value, and a write is posted and applied as
       usual

A CONTROL write cannot be taken in a cycle in which ``write_port`` sees
either reset, so it is lost rather than half applied. After a core reset
software must write CONTROL again to mute. Because the output registers clear
on ``core_rst`` as in 1.0, a reset while muted leaves every lane 0 either
way.

Queue depth
===========

A fire takes a credit in every queue at acceptance, and ``fire_ready`` for
edge a is decided from the counts of cycle a-2 (the exact rule is in the
interface specification, section Fire). The rule counts a queue head that is
due within 3 cycles, signed(count - due) >= -3, as free already. Such a head is
released by the fourth cycle and has left the queue before the push of any fire
that ``fire_ready`` can still admit, which comes 6 edges after the decision. A
window of 4 cycles would let that push land at the edge at which the head
leaves, into a full queue.

An entry of the gate queue is held longest, so it sets the depth. Take fires at
4-cycle spacing, each just in time (accepted at edge a with start = now + 23).
The gate entry is pushed at a+4 with due time start - ``LEAD_GATE`` = now + 19,
compared in cycle a+19 and released in a+20, and it leaves the queue at edge
a+21. It becomes the head at edge a+17, when the entry before it leaves, and is
counted free from then on (count - due = -2). Its credit therefore counts in
cycles a to a+16, 17 cycles.

In cycle a-2, which decides the fire at edge a, the fires accepted at a-4, a-8,
a-12 and a-16 still hold credits, and the one at a-20 has been free since cycle
a-3. The rule adds one entry for a fire that may be accepted at edge a-1 (the
register's current value, which it cannot see being used) and one for the fire
at edge a. The floor is 4 + 2 = 6 entries. At depth 5 the same train finds
``fire_ready`` low at some fires' edges, and those fires are accepted late and
moved by the clamp. By the same count the envelope queue, whose credit counts
for 12 cycles (a to a+11), needs 3 + 2 = 5 entries, and the carrier queue,
whose entry is free as soon as it is pushed, needs 1 + 2 = 3.

Each unit of depth costs 232 flops (envelope 32 + 24 bits, carrier 32 + 96,
gate 32 + 16) in every channel. The requirements make each queue 8 entries
deep, with 4 to 16 accepted once trial synthesis gives the area, and estimate the block at about 50,000
placed instances. The trial at depth 8 gave 21,949 cells and 28,984 placed
instances (5,811 of them taps and end caps), and the one at depth 16 gave
25,102 cells and 32,833 placed instances (6,203 taps and end caps, run
``trial_place``). Both are well below the estimate, so we took
``QUEUE_DEPTH`` 16, the top of the accepted range. Against 8 it costs
8 x 232 = 1,856 flops in every channel, 29,696 on the chip, and in the trial
3,153 more cells and 3,849 more placed instances. Any depth from the floor of
6 to 16 is set by the parameter alone.

Clock gating and scan
=====================

Clock gates are ``ICGx1`` cells through the ``clock_gate`` wrapper, with their
test enable on ``scan_en``. They gate each queue entry (enable: its push), each
write FIFO entry (its write), the ``write_port`` staging registers (their load),
and the carrier and mixer datapath. The datapath gate is enabled while any queue
is not empty, a fire is in flight or the gate is active, and for 31 cycles after
(a counter reloaded to 31 whenever one of these holds). The longest gated path
runs 16 cycles from a carrier release to the mixer sums, so 31 leaves margin.
The time counter, the queue heads' compare, the gate path, the output stage,
``ddr_out`` and the fire control are never gated.

Every flop but the eight in the reset synchronizers is a scan flop (``SDFH``,
or ``SDFL`` for the falling-edge flops of the DAC port). There are eight chains. Chain 0
holds the ``pclk`` domain (about 250 flops) and is as long as that domain.
Chains 1 to 7 hold the ``core_clk`` domain and are balanced within 5% of each
other. The falling-edge flops stand at the head of their chains, so that each
holds its own bit in shift. No chain ends on a synchronizer's first stage.
``scan_in`` and ``scan_out`` are in the RTL with the outputs tied to 0, and the
flow stitches the chains.

Floorplan
=========

Outline
-------

The die is 142.074 x 212.760 um (30,228 um²), 1.5:1 with the long edges east
and west, and holds a core of 137.754 x 208.440 um inside a 2.16 um margin.
The outline was derived from the synthesized netlist at RTL freeze (commit
eba687d) and is held by the flow from then on. Utilization is taken as all
instance area (macros included) over the core area, and the target is 56%:

* Macros: 16 banks of 16.72 x 42.0 um (11,235.8 um²) and two table macros of
  16.72 x 21.6 um (722.3 um²), 11,958.1 um² in all.
* Cells: 4,137.1 um² of standard cells at ``QUEUE_DEPTH`` 16, as the floorplan
  step counts them from the cell footprints. Synthesis reports 15,832.7 um² in
  all, of which the macros take 11,695.5 um² by their Liberty area.
* Core area: (4,137.1 + 11,958.1) / 0.56 = 28,741.4 um².
* Width: a 1.5:1 die with margin m = 2.16 um needs a core height of 1.5 w + m,
  so w (1.5 w + m) = 28,741.4 and w = (-2.16 + sqrt(4.67 + 6 x 28,741.4)) / 3
  = 137.705 um, snapped up to the 0.054 um site, 137.754 um (2,551 sites).
* Height: 28,741.4 / 137.754 = 208.643 um, snapped down to the 0.27 um row,
  208.440 um (772 rows). That gives 56.1% utilization.
* Die: the core plus 2 x 2.16 um each way, 142.074 x 212.760 um.

The first plan took about 5,500 um² of cells from the estimate of 50,000
instances at 0.11 um² and came to a core of 145 x 218 um. The synthesized
cells take a quarter less, which the outline above follows. The cells alone
fill 25% of the
16,755 um² that the macros leave, which is the density that placement sees on
average.

Placement
---------

Coordinates in this section are from the core's south-west corner. The bank
block is four columns of four banks with two 15 um channels, 97.0 um wide and
171.6 um tall. Banks sit on a 2.16 um grid, the least common multiple of the
0.27 um row and the 0.048 um M4 track pitch, so that their M4 pins land on
tracks. This puts the banks of a column 43.2 um apart. The block is too wide to
sit in the middle of the height and still leave room east of it, so it is
placed against the north edge of the core, starting 15 um from the west edge.
That leaves a 15 um control strip to the west, 25.7 um of width to the east
and a 36.7 um band along the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - object
     - x (um)
     - y (um)
     - notes
   * - bank column 0 (banks 0 to 3)
     - 15.01 to 31.73
     - 36.72 to 208.32
     - MY, pins east
   * - channel A
     - 31.73 to 46.76
     - 36.72 to 208.32
     - address registers and first mux level of banks 0 to 7
   * - bank column 1 (banks 4 to 7)
     - 46.76 to 63.48
     - 36.72 to 208.32
     - R0, pins west
   * - bank column 2 (banks 8 to 11)
     - 63.56 to 80.28
     - 36.72 to 208.32
     - MY, back to back with column 1
   * - channel B
     - 80.28 to 95.31
     - 36.72 to 208.32
     - as channel A, banks 8 to 15
   * - bank column 3 (banks 12 to 15)
     - 95.31 to 112.03
     - 36.72 to 208.32
     - R0, pins west
   * - ``u_table_hi``
     - 15.01 to 31.73
     - 0 to 21.6
     - R0, pins west
   * - table channel
     - 31.73 to 46.76
     - 0 to 21.6
     - table read registers of ``fire_unit``
   * - ``u_table_lo``
     - 46.76 to 63.48
     - 0 to 21.6
     - R0, pins west
   * - control strip
     - 0 to 15.01
     - 0 to 208.44
     - APB, FIFO and ``write_port`` north, ``time_base``, ``fire_unit`` and
       queues in the middle and south
   * - east region
     - 112.03 to 137.75
     - 36.72 to 208.44
     - second mux level, mixer, output stage, DDR fences
   * - DDR fence I
     - 129.11 to 137.75
     - 125.28 to 143.91
     - ``u_ddr_i`` and its three leaf buffers
   * - DDR fence Q
     - 129.11 to 137.75
     - 65.61 to 84.24
     - ``u_ddr_q`` and its three leaf buffers
   * - south band
     - 63.48 to 137.75 (and above the table)
     - 0 to 36.72
     - carrier (accumulator, CORDIC, step multiply), mixer

Banks in a column are in index order from north to south. The two middle
columns turn their backs on each other at least one M4 spacing (0.024 um)
apart, which the site grid makes 0.07 um, and a placement blockage covers the
sliver between their halos. Both table macros stand in R0 at the south edge
under the bank block's west end, 15 um apart, with their pins facing west
towards ``fire_unit`` and the tapped channel between them opening north into
the band. Macros turn only by R0 or MY, so their M4 pins keep their direction,
and carry a 0.5 um halo, which leaves 14 um of rows in each channel. Channels
are at least 15 um wide because rows under 14 um beside a macro get no tap
cells.

::

   y=208.4 +----+--------+-----+--------+--------+-----+--------+---------+
           |    | col 0  |  A  | col 1  | col 2  |  B  | col 3  | mux 2,  |
           | C  | b0-3   |     | b4-7   | b8-11  |     | b12-15 | mixer,  |
           | O  | MY  -> |     | <- R0  | MY  -> |     | <- R0  | output  |
           | N  |        |     |        |        |     |        |  [DDR I]| dac_i pins
           | T  |        |     |        |        |     |        |  [DDR Q]| dac_q pins
           | R  |        |     |        |        |     |        |         |
   y=36.7  | O  +--------+-----+--------+--------+-----+--------+         |
           | L  |                 carrier, CORDIC, step multiply, mixer   |
   y=21.6  |    +--------+-----+--------+                                 |
           |    | tbl hi |  T  | tbl lo |                                 |
           |    | <- R0  |     | <- R0  |                                 |
   y=0     +----+--------+-----+--------+---------------------------------+
          x=0  15.0    31.7  46.8     63.5                     112.0    137.8

Pins
----

Pin positions are die coordinates, from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - edge
     - pins
     - placement
   * - west
     - ``core_clk``
     - mid-height (y = 106.38 um), M4
   * - west
     - APB: ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr`` (87 pins)
     - north of ``core_clk``, y = 111.38 to 207.76 um, M4
   * - west
     - ``core_rst_n``
     - 1.08 um below ``core_clk``, M4
   * - west
     - fire and sync (74 pins)
     - south of ``core_clk``, y = 5 to 101.38 um, M4
   * - east
     - ``dac_i_mark``, ``dac_i_data[13:7]``, ``dac_i_clk``, ``dac_i_data[6:0]``
       (north to south)
     - ``dac_i_clk`` at y = 136.08 um, 1.08 um pitch, M4
   * - east
     - the Q group in the same order
     - ``dac_q_clk`` at y = 76.41 um, 1.08 um pitch, M4
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (18 pins)
     - west end, x below 16.16 um, M5
   * - north
     - none
     -

A DAC group's pins are contiguous and in bit order with the forwarded clock in
the middle, four rows apart, so the lanes' pin wires match. Each group's fence
is 8.64 um wide at the core's east edge and 18.63 um tall, reaching at least
1.08 um beyond its outermost pins. It holds the group's ``ddr_out`` instance with its
lane cells and its three leaf buffers.

Power grid
==========

Cells have M1 and M2 rails (0.018 um) on every row. Straps run on M5 (0.12 um,
a VDD/VSS pair every 5.4 um, also over the macros to reach their M4 pins), M6
(0.288 um, every 5.4 um) and M7 (0.544 um, every 10.8 um). M8 and M9 carry a
mesh of 1.6 um straps, a pair every 21.6 um, and no signal. The grid is fed only
at the chip's bump sites on M9, at a 50 um pitch with VDD and VSS alternating,
so the block sees about six sites per rail.

The static drop limit is 3% per rail (21 mV), split with the chip because
drops in a hierarchy add. The project's own check holds the block's stated
case to the whole 3%, and the chip's share is what the block's measured drop
leaves of it (integration notes, section IR drop). On the worse rail (VSS)
the check measured 13.0 mV (1.86%) in run ``nor_lanes``, with the cell power
of the whole run, and 20.0 mV (2.85%) in run ``playing_1``, with that of the
pulse train. The stated case draws 10.0 mW in the macros: 2.5 mW for the bank
being read, 15 x 0.3 mW = 4.5 mW for the idle banks and 2 x 1.5 mW = 3.0 mW
for the table macros. The sign-off run takes every macro at its Liberty power,
2.82 mW each and 50.7 mW in all, which bounds the stated case from above. For
the cells we plan with 25 mW, an estimate until the workload's activity is
available, so each rail carries about 50 mA, about 8 mA a bump site.

Two local figures show that the pitches are not the limit:

* The bank being read takes 3.6 mA from three M5 VDD straps over it (3.86 ohm/um
  at 0.12 um). Between M6 crossings 5.4 um apart each strap segment carries
  at most 0.31 mA, and the drop along it is below 0.31 mA x 20.8 ohm / 8 = 0.8 mV.
* Cells at the planned 1.8 uA/um² load each VDD rail with about 1 uA/um. With
  M1 and M2 in parallel (27.9 ohm/um) and M5 straps every 5.4 um, the rail drop is
  about 0.1 mV.

The rest of the drop is in the strap stacks, vias and the M8/M9 mesh, and the
project's own analysis of the stated case measures the total.

Clock tree
==========

The ``core_clk`` pin sits mid-height on the west edge. The tree is built with
low-Vt buffers and clock wires on M5 to M7. The SRAM clock pins are on the
register tree, not on a macro tree of their own, so SRAM and register clocks
are balanced together. Its aim is 300 ps of insertion and 60 ps of skew at SS
over every sink, SRAM clock pins included, against the specification's limits
of 350 ps and 80 ps.

The farthest sinks are about 244 um of Manhattan distance from the pin (the
north-east corner). Covering that with a trunk and two branch levels, then the
clock gate level and two leaf levels, gives about seven stages of about 40 ps at
SS, plus about 20 ps of wire, which is where the 300 ps aim comes from. The 20
ps between the skew aim and the limit absorbs the difference between the tree
builder's estimate and extracted timing.

Each DDR fence has three leaf buffers, fed from the net that drove the
group's leaves before. A ``BUFx24`` (LVT) clocks the rising lane flops and
their twins, the clock lane's included, and another the falling ones, 32 pins
each. They stand just west of the lane column, level with the clock lane. A
``BUFx6f`` clocks the hold flops and reset copies. A lane is compared with its
forwarded clock on one edge at a time, and on each edge both hang on the same
leaf, so only the leaf wires and the paths behind them are derated against
each other. Lighter leaves than the one ``BUFx12f`` of 49 pins used before give
the lane flops faster clock edges, whose early and late slews then differ less.

Timing budgets at SS
====================

Budgets are at SS (0.63 V, 100 C) with 5% OCV. The common terms per
``core_clk`` path are about 45 ps clock to output, 25 ps setup, 30 ps
uncertainty and 40 ps local skew, 140 ps in all. SRAM figures rest on a
typical-only macro view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - path
     - budget
     - total of 1,000 ps
   * - SRAM read (cycle s-7)
     - 240 ps clock to output (218 ps plus the 10% derate of a typical-only
       view), 150 ps for up to 84 um of wire from the bank to the channel and
       the 8:1 first mux, 25 setup, 30 uncertainty, 40 skew
     - about 485 ps
   * - bank address (release cycle)
     - head payload mux 70, address select 40, up to 170 um of buffered wire to
       the bank pins 200, SRAM setup 50, plus 45 clock to output, 30
       uncertainty and 40 skew
     - about 475 ps
   * - second mux level
     - channel register to the east region (about 80 um) and the 2:1 mux 150,
       plus the common terms
     - about 290 ps
   * - due compare
     - head due mux 70, 32-bit wrapped subtract to its sign 220, pop enable 30,
       plus the common terms
     - about 460 ps
   * - multiplier stage 1
     - two 16x8 partial products and compression 450, plus the common terms
     - about 590 ps
   * - multiplier stages 2 and 3
     - the 24-bit sum of the halves, then the 33-bit complex sum, each about
       250, plus the common terms
     - about 390 ps
   * - CORDIC stage
     - two dependent iterations, each a 20-bit add on z and 19-bit add or
       subtract on x and y with its select, 2 x 220, plus the common terms
     - about 580 ps
   * - output stage
     - rounding increment and saturation 200, plus the common terms
     - about 340 ps
   * - output register to DDR fence
     - up to 150 um of buffered wire 150, the lane's input logic 30, plus the
       common terms
     - about 320 ps
   * - DDR half-cycle paths
     - between the rising-edge and falling-edge flops inside the fence: clock
       to output 45, logic 30, setup 25, uncertainty 30, skew 10
     - about 140 of 500 ps
   * - fire and sync inputs
     - 400 ps (fire) and 550 ps (sync) outside, then registered at the pins:
       545 ps and 395 ps are left for the input wire after uncertainty and setup
     - within budget
   * - ``fire_ready`` output
     - 400 ps outside, 570 ps left for clock to output, wire and output buffer
     - within budget
   * - APB
     - 4 ns in and out of a 10 ns period with 300 ps uncertainty, 5.7 ns for
       decode and the read mux
     - within budget

The DAC window is ±30 ps of the forwarded edge at the pin, on both edges and at
SS and FF. The 10 ps of uncertainty each way leaves ±20 ps that the timer
checks. Setup slack plus hold slack is then 40 ps less the early-to-late spread
of the lane and of its clock at the pin: the 5% derates on the cells that they
do not share after the leaf, the leaf wires, and whatever makes a pin edge
depend on which flop edge, gate arc or gate state carried it. With one XOR of
the rise and fall flops, a pin edge could come from either QN edge through
either sense of the gate, and the chain of run ``xor_lanes`` summed to
-10.3 ps at SS in sign-off. The complementary twins and the two NOR2 stages take
that term out, since each pin edge then has one source edge and arcs without
state conditions, and the leaf per clock edge gives the lane flops fast clock
edges of little early-to-late difference. The lane model (``make lane-model``)
ranked the candidates before layout, and it gives the final chain within 0.4 ps
of sign-off at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (run ``nor_lanes``)
     - SS
     - TT
     - FF
   * - timed window, setup
     - +1.5 ps
     - +6.6 ps
     - +8.4 ps
   * - timed window, hold
     - +1.7 ps
     - +6.0 ps
     - +8.3 ps
   * - raw lane offsets, worst
     - 3.9 ps
     - not measured
     - 3.0 ps

The raw offsets and the timed slack are listed lane by lane in the generated
document DAC lane offsets. What is left of the spread at SS is mostly the derates on
about 90 ps of unshared path on each side, and the second stage's two inputs,
whose wires differ (the main pair's gate lies further from the second stage than
the twin pair's).

SLVT cells are held to 32% of the cell count, LVT is free and RVT is the
default.

Release 1.1 ECO
===============

The mute is added to the signed-off layout of release 1.0 as a functional
ECO. The 1.0 RTL, bench, constraints and layout scripts stay as they are, so
that ``make`` still rebuilds the 1.0 database exactly, and the change lives in
``eco/``. The ECO's netlist is judged by its own sign-off configuration,
``medaka_pgc-mute``, with the same locked limits.

RTL change
----------

The change is a patch to a copy of the RTL, made under ``build/``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change
   * - ``apb_slave``
     - decodes 0xC00C for reads and posted writes, and returns the synchronized
       ``mute`` in bit 0 of a CONTROL read
   * - ``write_port``
     - holds ``mute``, loaded when it takes a CONTROL entry and cleared by
       ``core_rst``. The STATUS clear decode, which in 1.0 matches both FIFO
       addresses 0x3001 and 0x3003, is narrowed to 0x3001
   * - ``output_stage``
     - each lane term and marker term of the output registers is ANDed with
       ``!mute``
   * - ``medaka_pgc``
     - wires ``mute`` from ``write_port`` to ``output_stage`` and
       ``apb_slave``

The registers whose next state changes are the 58 output registers (four
14-bit samples and two markers), the three core sticky STATUS bits, and in
``apb_slave`` the error, post and bit 0 read data registers of the setup
phase. Three flops are new: ``mute`` and the two synchronizer flops. The
head check of ``write_port``, an assertion on the FIFO addresses, also admits
0x3003. The
reference model and the testbench get the same change as patches, with the
new expected streams.

Netlist change
--------------

We synthesize the patched RTL with the 1.0 synthesis script and compare it
with the 1.0 synthesized netlist register by register. Each register's D
input cone, traced back to registers, macros, ports and constants, is written
as a canonical expression of cell types, pins and leaf names. A register whose
expression differs, or which is new, is a changed register. Its whole cone is
copied from the patched netlist into the 1.0 final database as new cells, with
the leaves joined to the nets of the registers and ports of the same name. The
changed register's D pin is moved to the copy's output, and gates of the old
cone that are left without a load are removed, repeatedly, until none is
left. The old cone is not edited in place because synthesis gives its gates
and nets new names, so only the registers can be matched.

Before the layout step the ECO writes down its estimates from the two
synthesized netlists: the cells in the changed cones of the patched netlist
plus the new flops (cells added), and the cells in the same cones of the 1.0
netlist (cells removed). The goals allow twice each estimate, because the 1.0
layout carries repair buffers and resized cells on the old cones.

Layout change
-------------

The script works on a copy of 1.0's final database:

1. Fillers are taken out and their places recorded.
2. The cones are copied and the dead gates swept.
3. Every 1.0 cell is locked and the new cells are placed at the centre of the
   pins that they connect to, then legalized into free sites. No 1.0 cell
   moves. A keep-out two rows deep around each DAC fence holds new cells
   away from the lanes.
4. The new flops become scan flops (``SDFH``) of their synthesized drive and
   threshold voltage. Each goes on the leaf of its own clock that is nearest
   to where it was placed, and into the scan chain in front of the nearest
   rising-edge flop of that leaf, so full scan stays full.
5. Slew, capacitance and setup are repaired on the new cells and nets only,
   with every 1.0 cell and net held. Hold is not repaired in the step. The
   ECO's own timing step and its sign-off judge it at FF.
6. Only nets whose pins changed get new wires: their old wires are removed,
   and the global and detailed router run incrementally. ``make signoff``
   then compares every lane cell and lane wire with 1.0's (``eco-lanes``).
7. Fillers go back where no new cell sits, with their 1.0 names, and the
   remaining gaps are filled. The GDS is merged as in 1.0.

The DAC lane cells, their nets and the forwarded-clock cells are not touched
by any step. The ECO's own timing step times the result at SS and FF in
sessions of one corner, as sign-off does, with the window's reconvergence
credit taken at the fence's leaf (run record Release 1.1 mute ECO).

Sign-off of the ECO
-------------------

``signoff/medaka_pgc_mute.toml`` includes the locked limits, names the patched
copy of the design and the patched RTL's synthesized netlist, and keeps in its
``[frozen]`` table the ports, pins, pin order, outline, placement, clock tree
and the supply layers M8 and M9 of the 1.0 final database. The removed gates,
the new clock sinks and the 1.0 fillers that new cells displace are listed
under ``except`` with their reason. Fill cells carry no logic, so the cell
estimates leave them out. Where the sign-off figures count them, the goals
are judged on the figures as given and a miss is listed with its cause.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - goal
     - bound
   * - ``cells_moved``
     - 0
   * - ``cells_added``
     - at most twice the estimate
   * - ``cells_removed``
     - at most twice the estimate
   * - DAC lane cells, lane nets and forwarded-clock cells
     - unchanged in master, place, connections and wires (own check)
   * - each lane's timed window slack at SS and FF
     - within 0.5 ps of release 1.0, from the two per-lane tables (own check)

The new crossing, ``mute`` into ``pclk``, gets its own ``[[crossing]]`` row.
``make signoff`` rebuilds and signs off both databases and runs the own checks
on each, among them the scan shift through every chain and the reset X-check.
Each release keeps its own per-lane table, and its header names the last
commit of that layout's own inputs.

Release 2.0, compact outline
============================

Release 2.0 is a derivative of release 1.1 at a smaller outline, for a later
tape-out of the chip, where every square micron counts sixteen times. Its
function is exactly release 1.1's: it is built from the same patched source
copy as the ECO (the 1.0 RTL with ``eco/rtl.patch`` applied, ``QUEUE_DEPTH``
16), with the same constraints, bench and bench data, and no RTL changes.
What is new is the implementation: outline, floorplan, pins, power grid, and
a fresh synthesis, placement, clock tree and routing. Its settings and the
scripts of its own are in ``compact/``, and it runs the 1.0 stage scripts
where they run unchanged, with its settings given to each session. The 1.0 and 1.1
scripts, settings and inputs are not edited, so both databases still rebuild
byte for byte. The level is ``medaka_pgc-compact`` (section `Sign-off of
release 2.0`_).

Outline of release 2.0
----------------------

The outline is derived as in section `Outline`_: all instance area, macros
included, over the core area, at 65% starting utilization. The die is 1.5:1
with the long edges east and west and a 2.16 um margin, and the width is
snapped up to the 0.054 um site and the height down to the 0.27 um row. The cell area is the
cell footprints of the synthesized 1.1 netlist (the patched RTL through the
1.0 synthesis script and settings), as the floorplan step counts them.

* Macros: 11,958.144 um², as for 1.0.
* Cells: 4,136.827 um² (25,192 cells).
* Core area: (4,136.827 + 11,958.144) / 0.65 = 24,761.494 um².
* Width: w (1.5 w + 2.16) = 24,761.494 gives w = (-2.16 + sqrt(4.67 + 6 x
  24,761.494)) / 3 = 127.76417 um, snapped up to 127.818 um (2,367 sites).
  Note that w exceeds 2,366 sites (127.764 um) by only 0.0002 um, so about
  0.02 um² less cell area would have given one site less and a die of
  26,140.7 um². This is one more reason to fix the outline as coordinates.
* Height: 24,761.494 / 127.818 = 193.725 um, snapped down to 193.59 um (717
  rows). That gives 65.05% utilization.
* Die: 132.138 x 197.910 um = 26,151.4 um², 13.5% less than 1.0's 30,228
  um². The die is 1.498:1. The locked limits bound the die area at 26,200 um².

The outline is written as explicit coordinates in ``compact/config.mk`` (core
from (2.16, 2.16) to (129.978, 195.75) um, die from (0, 0) to (132.138,
197.91) um) and is not derived again from later netlists. The floorplan step
only prints the derivation beside it.

The 1.5:1 ratio is on the die, as in section `Outline`_. With the ratio on
the core, the core would be 192.51 um tall, 0.69 um short of the 193.2 um
column of tables and banks below, and one more bank-grid step would take the
die to about 26,240 um², over the bound.

Floorplan of release 2.0
------------------------

Coordinates are from the core's south-west corner. The bank block keeps its
four columns, its two 15 um channels, its x positions and its place against
the north edge. On the 2.16 um bank grid its top row starts at 151.2 um, so
the block runs from 21.6 um to 193.2 um, 0.39 um below the core's top. The
table macros keep their places under bank columns 0 and 1, from 0 to 21.6 um.
With a 1.08 um halo on both the tables' top edge and the bottom bank row the
column would need 195.36 um, which the core does not have, so the tables abut
the bottom bank row. The two macros share one edge, their halos at that edge
fall inside each other as one keep-out, and no row remains between them.
Note that the bank's VSS strap on M4 runs along its bottom edge (0 to 0.096
um), so at the shared edge it touches the table's M4 obstruction, where 1.0
kept one M4 spacing between macros. The sign-off routing trace counts a
supply wire inside an obstruction as a short, so the first routed layout is
held to that trace before anything else is judged. Should it fail, the bottom
bank row of columns 0 and 1 turns by MX (R180 in column 0), which keeps its
M4 pins on the same edge and direction and puts its VDD strap, 0.048 um in
from the edge, next to the table.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - object
     - x (um)
     - y (um)
     - notes
   * - bank column 0 (banks 0 to 3)
     - 15.01 to 31.73
     - 21.6 to 193.2
     - MY, pins east
   * - channel A
     - 31.73 to 46.76
     - 0 to 193.59
     - closed: tables on both sides of its south end, banks along the rest,
       the core's edges north and south
   * - bank column 1 (banks 4 to 7)
     - 46.76 to 63.48
     - 21.6 to 193.2
     - R0, pins west
   * - bank column 2 (banks 8 to 11)
     - 63.56 to 80.28
     - 21.6 to 193.2
     - MY, back to back with column 1 (hard blockage between them)
   * - channel B
     - 80.28 to 95.31
     - 21.6 to 193.59
     - opens south onto the south-east area
   * - bank column 3 (banks 12 to 15)
     - 95.31 to 112.03
     - 21.6 to 193.2
     - R0, pins west
   * - ``u_table_hi``, ``u_table_lo``
     - 15.01 to 31.73, 46.76 to 63.48
     - 0 to 21.6
     - R0, pins west, abutting the bottom bank row
   * - control strip
     - 0 to 15.01
     - 0 to 193.59
     - APB, FIFO, ``write_port``, ``time_base``, ``fire_unit`` and most of
       the queues
   * - east region
     - 112.03 to 127.82
     - 21.6 to 193.59
     - 15.8 um wide: output stage, part of the mixer and carrier, DDR fences
   * - DDR fence I
     - 119.18 to 127.82
     - 116.64 to 135.27
     - ``u_ddr_i`` and its three leaf buffers
   * - DDR fence Q
     - 119.18 to 127.82
     - 61.29 to 79.92
     - ``u_ddr_q`` and its three leaf buffers
   * - south-east area
     - 63.48 to 127.82
     - 0 to 21.6
     - carrier and part of the mixer, under the bank halo

::

   y=193.6 +----+--------+-----+--------+--------+-----+--------+-------+
           |    | col 0  |  A  | col 1  | col 2  |  B  | col 3  | out,  |
           | C  | b0-3   |     | b4-7   | b8-11  |     | b12-15 | mixer,|
           | O  | MY  -> |     | <- R0  | MY  -> |     | <- R0  | carr. |
           | N  |        |     |        |        |     |        | [DDR I]  dac_i pins
           | T  |        |     |        |        |     |        | [DDR Q]  dac_q pins
           | R  |        |     |        |        |     |        |       |
   y=21.6  | O  +--------+     +--------+--------+     +--------+       |
           | L  | tbl hi |  A  | tbl lo |  carrier, mixer (south-east)  |
           |    | <- R0  |     | <- R0  |                               |
   y=0     +----+--------+-----+--------+-------------------------------+
          x=0  15.0    31.7  46.8     63.5                    112.0   127.8

Regions and their density
-------------------------

The 1.0 south band is gone, and outside the channels the free area falls from
about 11,000 um² to about 6,400 um². Each region's cell area is planned from
release 1.0's placed database (run ``release_1_0``, stage ``place``): every
cell counts to the unit of its instance name, and the cells that synthesis
left without one join the unit of the nearest named cell through the netlist
(nets of up to 32 pins). The units are then shared out among the regions by
the data flow: the write path, fire unit, time base and gate queue in the
control strip, the depth-16 queues (about 3,600 flops) in the control strip
and channel A, and the first mux level of each channel pair in its channel.
Channel B, which opens south, takes the second mux level and half of the
mixer. The carrier goes east of the tables and into the east region, and the
output stage beside the fences. Free area is the rows that the floorplan keeps,
less halos, blockages and fences. ``compact/region_plan.py`` computes both
(``make compact-regions``), and at global route the same script counts the
placed cells by region, which is set against the global router's congestion.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 14 12

   * - region
     - units (share of the unit)
     - free um²
     - planned um²
     - planned density
   * - control strip
     - APB, FIFO, ``write_port``, ``time_base``, ``fire_unit``, reset
       stages, gate queue, envelope queue 50%, carrier queue 20%
     - 2,801.6
     - 1,306.3
     - 46.6%
   * - channel A
     - envelope queue 50%, carrier queue 60%, envelope reader 50%, datapath
       activity
     - 2,707.5
     - 945.8
     - 34.9%
   * - channel B
     - envelope reader 50%, carrier queue 20%, carrier 30%, mixer 50%
     - 2,405.5
     - 1,093.5
     - 45.5%
   * - east region
     - output stage, carrier 30%, mixer 30%
     - 2,304.1
     - 657.5
     - 28.5%
   * - south-east area
     - carrier 40%, mixer 20%
     - 1,341.4
     - 713.9
     - 53.2%
   * - DDR fences
     - ``u_ddr_i``, ``u_ddr_q``
     - 321.9
     - 97.7
     - 30.3%
   * - all
     -
     - 11,882.0
     - 4,814.7
     - 40.5%

The unit areas are those of 1.0's placement (4,814.7 um², taps aside): carrier
1,489.9, carrier queue 925.6, mixer 589.7, envelope queue 434.9, gate queue
365.7, envelope reader 333.2, fire unit 258.9, ``write_port`` 97.4, FIFO
97.2, fences 97.7, ``time_base`` 40.3, output stage 33.6, APB 28.9, reset
stages 13.7, the rest under 10. From placement to the final database 1.0 grew
by about 13% (clock tree and hold buffers), which takes the fullest planned
region, the south-east area, to about 60%, and the whole to about 46%,
against 1.0's 32% over its free area. The 1.0 placement put 1,298 um² in its
south band and 531 um² in its 25.7 um east region.

Channel A is a closed canyon on M1 to M4, so its signals leave over the banks
on M5 to M7, between the supply straps. The placer is free: the plan is a
check of feasibility, not a set of fences. The first layout is judged at
global route by the placed density of each region against the plan and by
the congestion map. If a region cannot take its logic at this outline, the
floorplan is redesigned and the outline stays: narrower channels, with their
tap cells placed by script, give width to the east region. Moving the tables
beside the control strip gains nothing, because a table is as wide as a bank
column.

Pins of release 2.0
-------------------

Every pin keeps its 1.0 side and order. ``compact/pins.tsv`` is generated
from release 1.0's floorplan by ``compact/pin_table.py`` (``make
compact-pins``):

* West: all 163 pins keep their 1.0 pitch and move south as one group by
  7.44 um, the change of the die's half height rounded to the 0.048 um M4
  track pitch. ``core_clk`` is at y = 98.94 um (mid-height 98.955 um),
  ``core_rst_n`` 1.08 um below it, the fire and sync pins from 59.48 to
  93.85 um, and the APB pins from 104.03 to 135.04 um.
* South: the 18 scan pins keep their x, below 16.16 um, on M5.
* East: each DAC group in bit order with the forwarded clock in the middle at
  1.08 um pitch, as in 1.0. In 1.0 the centres lay at 0.64 (I) and 0.36 (Q)
  of the die height, snapped down to a row, and each pin then snapped to its
  M4 track. On the new die that rule would put the pins at another phase
  against the tracks, and each lane would move by 0.006 to 0.024 um against
  its 1.0 cells. The centres are therefore the nearest to those shares that
  keep 1.0's phase on the 2.16 um grid of rows and tracks, 127.44 um (I) and
  72.09 um (Q), and the pins snap exactly as in 1.0: ``dac_i_clk`` at y =
  127.452 um and ``dac_q_clk`` at y = 72.108 um.

The DDR fences are built exactly as in release 1.0 by the 1.0 scripts: 8.64 um
wide at the core's east edge, 18.63 um tall, reaching 1.08 um beyond the
outermost pins, with the same lane cells at the same offsets from their pins
and one leaf buffer per clock edge. At placement only this structure is
checked (section `Sign-off of release 2.0`_).

Power grid of release 2.0
-------------------------

The grid keeps 1.0's layers, widths and pitches: rails on M1 and M2, straps on
M5 every 5.4 um (also over the macros), M6 every 5.4 um and M7 every 10.8 um,
and the M8/M9 mesh every 21.6 um, all from the core's south-west corner. The
bank block keeps its x positions, so the M5 straps over it lie exactly where
they lay in 1.0. The block moved 15.12 um south, so the M6 crossings over it
moved against the banks but keep their pitch.

The feed rule is 1.0's: bump sites on M9 at a 50 um pitch from half a pitch
inside the origin, VDD and VSS alternating, which on this die are again 12
sites, six per rail. With 1.0's mesh offset of 2.0 um the last M9 pair would
end at x = 116 um, and the VDD sites at x = 125 um would lie 12.0 um from a
strap of their net. The derivative's mesh therefore starts 5.0 um into the
core (``compact/pdn.tcl``, the only change from 1.0's grid script), which
puts every site within 9.84 um of a strap of its net on both M8 and M9 (read
from the final DEF), as
1.0 kept every site within 10.8 um.

The cells and macros draw what they drew in 1.0 on 86.5% of the area, so the
power density is about 16% higher. The grid must pass two cases, each within
3% per rail. The sign-off drop takes the workload's power with every macro at
its Liberty power, 2.82 mW each (45.1 mW in the bank block and 50.7 mW in
all), which bounds from above the plan's case of every bank at 2.5 mW. The
project's own check takes the stated case (one bank read at 2.5 mW, the
others idle at 0.3 mW, each table at 1.5 mW) with the cells at the
per-instance power of the derivative's sign-off run, as for 1.0. Without that
run it spreads a planned 25 mW over the cells by area, an estimate that it
marks as such. In 1.0 the two measured 0.83% and 1.86% (worse rail). Because
the stated case with 25 mW of cells draws 2.4 times 1.0's measured load, it
is run on the derivative as well, both ways. The derivative measured 16.4 mV
on VSS in the stated case, within the 3% limit, and the integration notes
give the chip's remaining share.

Clock tree of release 2.0
-------------------------

The aims are 1.0's: 300 ps of insertion and 60 ps of skew at SS over every
sink, SRAM clock pins included, against limits of 350 and 80 ps, built by the
1.0 tree script with the same buffers and layers. The farthest sinks lie about
227 um of Manhattan distance from ``core_clk`` (244 um in 1.0).

DAC window reading
~~~~~~~~~~~~~~~~~~

At placement there is no clock tree, so the lanes are not timed there, and
only the fence structure is checked. From the clock tree stage on, the window is
read with propagated clocks by the method of the ECO's timing step
(``eco/eco_timing.tcl``): the reconvergence credit of each lane is taken at
the pin where its launch flop's clock path and its forwarded clock's source
path part, on the derivative's own tree. ``compact/window_timing.tcl`` does
this at the clock tree stage from placement parasitics and on routed
databases from an extracted SPEF. The 6 ps by which the router's own timer
reads 1.0's window worse than sign-off is not carried over as a constant. The
first routed layout's reading is compared with sign-off lane by lane.

Sign-off of release 2.0
-----------------------

``signoff/medaka_pgc_compact.toml`` (name ``medaka_pgc-compact``, build folder
``build/medaka_pgc_compact``) includes the locked
``signoff/medaka_pgc_compact.limits.toml`` and no other locked file. That file
includes the 1.0 limits and bounds the die at 26,200 um². It names the
patched design copy, the derivative's synthesized netlist and its final DEF
and GDS, with the crossings, scan and DAC rows of release 1.1. The own checks
run on its database as on 1.0's, with its design file, benches, chain list
and its own committed per-lane table (``doc/lane_offsets_2_0.rst``). The
floorplan check holds the derivative's own outline (the coordinates above),
65% starting utilization, the bank block's top at or below the core's top,
the tables at 0 to 21.6 um against the bottom bank row, macro turns, pin
sides, routing layers and the SLVT share, and the check at global placement adds
the pin order, fences and chains. A fence check holds each lane's cells and
their offsets from the pin to release 1.0's, and one leaf per clock edge.

Release 2.1, the 1.25 GHz grade
===============================

Release 2.1 is release 2.0 closed with ``core_clk``, ``fwd_i`` and ``fwd_q``
at 800 ps (1.25 GHz), for the chip's next DAC generation, which samples at
2.5 GS/s (two complex samples a cycle). Its function, outline, macro places,
keep-outs, pins, DDR fences and M8/M9 mesh are release 2.0's. The chip may
run its PLL at 1.0 or 1.25 GHz with the one layout, so 2.1 is signed off at
both clocks. It is built from the same patched source copy as releases 1.1
and 2.0 (``QUEUE_DEPTH`` 16), with the same bench and bench data, and the
leads, ``MIN_LEAD`` (23) and the 8-cycle envelope latency do not change, so
it is a drop-in for 2.0 at the fire interface too. New are a synthesis for
800 ps, placement, clock tree, routing and the M5 to M7 straps of the power
grid. The grade's constraints, settings and scripts are in ``fast/``, and it
runs the 1.0 and 2.0 stage scripts where they run unchanged. Nothing under
the earlier releases' inputs is edited, because each earlier per-lane table
names the last commit of those inputs, and an edit there would fail all three
table checks although their layouts would rebuild byte for byte. The level is
``medaka_pgc-fast`` (section `Sign-off of release 2.1`_).

Clocks and modes of release 2.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - mode
     - ``core_clk``, ``fwd_i``, ``fwd_q``
     - ``pclk``
     - use
   * - ``func``
     - 800 ps
     - 10 ns
     - the chip's 1.25 GHz setting
   * - ``func_base``
     - 1,000 ps
     - 10 ns
     - the chip's 1.0 GHz setting (release 2.0's clocks)
   * - ``shift``
     - 10 ns
     - 10 ns
     - scan shift, as in release 2.0

Uncertainties stay in picoseconds, because PLL jitter does not scale with the
period: 30 ps setup and 10 ps hold on ``core_clk``, 10 ps on the forwarded
clocks, 300 ps setup on ``pclk``. Port budgets stay in nanoseconds: fire 400
ps in and out, sync 550 ps in, APB 4 ns, the DAC window ±30 ps of the
forwarded edge at the pin. The scan ports take 20% of their clock's period
(160 ps in ``func``, 200 ps in ``func_base``). The bounds on the crossings
(the write FIFO's Gray pointers and entries, the sticky status bits, the mute
bit) and on the reset pins are one ``core_clk`` period because the read
pointer can step every cycle. In 2.1 they are 800 ps in every mode, the
period of the faster setting, so ``func_base`` and ``shift`` keep the tighter
bound. ``fast/func.sdc`` and ``fast/func_base.sdc`` set the period and read
the shared ``fast/functional.sdc``, and all three modes read
``fast/common.sdc``.

The forwarded clocks' duty cycle must stay within 47 to 53% in both
functional modes, which is ±24 ps at 800 ps. The restart rule of section `The
DAC port`_ is a share of the period: no phase shorter than 47% of it (376 ps
at 800 ps, 470 ps at 1,000 ps).

Budgets at 800 ps
-----------------

The common terms of a ``core_clk`` path stay at about 140 ps at SS (45 ps
clock to output, 25 ps setup, 30 ps uncertainty, 40 ps local skew), which
leaves 660 ps for logic and wire, against 860 ps at 1.0 GHz. Every budget of
section `Timing budgets at SS`_ is below 600 ps, so the table there stands
with 800 ps as its total. Release 2.0's netlist was synthesized and repaired
for 1,000 ps, and its worst path (the step multiplier's first stage) used
about 940 ps, so these budgets were measured against a netlist built for 800
ps before anything else was changed. In the trial (run ``fast_trial``,
synthesis for 800 ps, release 2.0's frame and the 1.0 stage scripts), every
register path was positive at SS in mode func at the clock tree stage, with
scan flops, clock gates, derates and uncertainty in: worst +10.7 ps (into
``fire_unit``), carrier +14.8 ps, mixer +15.3 ps, into the SRAMs +56.1 ps,
out of them +233.6 ps, the fire and sync inputs +27.0 ps and ``fire_ready``
+84.2 ps. No path needs an RTL change. The port budgets at 800 ps are:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - path
     - budget at 800 ps
     - left
   * - sync inputs
     - 550 ps outside, 30 uncertainty, 25 setup
     - 195 ps for the input buffer and wire, so the registers stand at the
       west pins
   * - fire inputs
     - 400 ps outside, 30 uncertainty, 25 setup
     - 345 ps
   * - ``fire_ready`` output
     - 400 ps outside, 30 uncertainty
     - 370 ps from the register's clock pin to the pin
   * - scan-in and scan enable to the falling-edge lane flops (``func``)
     - half a period (400 ps) less 160 ps outside, 30 uncertainty, about
       30 setup (SI and SE), and the lane flops' early clock, which
       arrives about 30 ps before the mean arrival that the input delay
       counts from
     - about 150 ps for 170 to 225 um from the south-west scan pins to the
       fences (about 210 ps at 1.0 GHz). The plan's 185 ps leaves the
       early clock out
   * - DDR half-cycle paths
     - clock to output 45, logic 30, setup 25, uncertainty 30, skew 10
     - about 140 of 400 ps

The registers on port paths must stand within 5% of the period of the mean
clock arrival, 40 ps at 800 ps against 50 ps at 1,000 ps.

The scan-in path to a chain head is a half-cycle path in ``func`` only, since
the head is a falling-edge flop of a DAC fence and ``scan_in`` is timed on
``core_clk``. The head is a lane flop, so its place is fixed by the fence, and
the scan pins stay. In the trial the ``scan_in`` paths met (+8.2 ps at the
clock tree stage, +59.2 ps routed) through inverter chains that repair built
for each two-pin net. ``scan_en`` has the same budget to all 64 falling-edge
lane flops. They hung at the end of the enable's repair tree, which serves
about 7,000 flops, nine stages from the pin, and missed by 34.8 ps at the
clock tree stage and by 7.7 ps routed. ``fast/cts.tcl`` runs the 1.0 tree
script and then gives each half of a fence's 16 falling-edge lane flops a
buffer of its own west of the fence (``BUFx12f``), fed straight from the pin.
Repair then buffers each way from the pin as a two-pin net, while the four
buffers and their loads are held. The rising-edge lane flops have a whole
cycle and stay on the tree. Routed, the path has +9.8 ps. Attempts that let
repair rebuild the branch, or that held one buffer per fence for 32 flops,
read -6.7 to +11.6 ps routed, since repair then merged the branch into the
tree or split the fanout behind the held buffer (run record, section Scan
enable).

Floorplan and regions of release 2.1
------------------------------------

The outline, macros, keep-outs, pins, fences and mesh are release 2.0's and
are written as the same coordinates (``compact/config.mk``, read unchanged).
The cell area that grows at 800 ps is mostly the carrier's and the mixer's,
whose paths must speed up, and these units fill the south-east area and much
of channel B. The trial netlist's area is therefore split by unit before
placing, with release 2.0's method (``compact/region_plan.py``), and each
region is held to 60% in the plan. Carrier and mixer cells may go into
channel A and the east region. The placer stays free, and region densities
are read at global placement. With the outline fixed, starting utilization
rises above 65%, and the grade's floorplan checks report it and hold it only
above 65% (65.9% with the 800 ps netlist).

The trial's global placement holds 5,023.2 um² of cells (scan flops in,
before the tree and repair), against 4,814.7 um² in release 1.0's placement
on which 2.0's plan rests. The carrier grew most (1,670.0 against
1,489.9 um²), then the mixer (620.4 against 589.7 um²). The plan of 2.1
(``fast/region_plan.py``, ``make fast-regions``) takes a tenth of the
carrier out of the south-east area into channel A, and a twentieth of the
mixer into the east region. Channel B keeps 2.0's shares. The south-east
area is then planned at 44.4%, where 2.0's plan would put it at 59.1% with
the grown units.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - region
     - free um²
     - planned
     - placed (global placement)
     - placed (final)
   * - control strip
     - 2,799.2
     - 47.5%
     - 40.0%
     - 46.9%
   * - channel A
     - 2,712.0
     - 40.9%
     - 49.0%
     - 57.3%
   * - channel B
     - 2,405.5
     - 47.5%
     - 45.7%
     - 47.0%
   * - east region
     - 2,306.4
     - 32.7%
     - 38.3%
     - 39.4%
   * - south-east area
     - 1,339.1
     - 44.4%
     - 36.9%
     - 37.7%
   * - DDR fences
     - 321.9
     - 29.6%
     - 27.4%
     - 37.9%

The placer is free, as in 2.0, and puts more of the queues into channel A
than planned. Every region stays below 60% at global placement and in the
final layout, where channel A is the fullest at 57.3% (2.0: 52.8%).

Power grid of release 2.1
-------------------------

A macro uses the same energy per cycle at either clock, so the stated case at
1.25 GHz scales release 2.0's figures by 1.25: 3.125 mW for the bank being
read, 0.375 mW for each idle bank and 1.875 mW for each table macro, with the
cells at the per-instance power of the 800 ps workload. The chip's budget was
set with release 2.0's drops in that case, 13.1 mV on VDD and 16.4 mV on VSS,
so 2.1 must hold the case at or below them, and within 3% in any case. The
M8/M9 mesh and its pins stay, and the M5 to M7 straps outside the bank block
are derived again in the grade's grid script (``fast/pdn.tcl``).

On release 2.0's grid the scaled case came to about 16.7 mV on VDD and
20.9 mV on VSS (2.98%), with 2.0's cell power scaled as an estimate. The worst
drops of both rails lie at bank column 0 and the tables in the south-west,
the farthest from the ground bumps, and most of each is on the mesh: along
the worst VSS path M8 and M9 take 13.4 mV. M6 and M7 are already at the
widest strap that the kit allows (0.544 um), so the grade's grid adds metal
where the worst paths run. The four M6 pairs below the bank block are widened
to 0.544 um, one more M6 pair runs just under the block, the west strip and
channel A get a second M7 pair in each pitch, and the tables get M5 straps at
half pitch. This costs about 33 M6 tracks in the south strip and 21 M7 tracks
in each of the two strips. On the final layout the stated case reads 16.1 mV
on VDD and 19.0 mV on VSS (2.30% and 2.72%), within 3% and over 2.0's drops.
No legal M5 to M7 grid under the kept mesh reaches 13.1 and 16.4 mV (the run
record gives the variants), so release 2.1 is not a drop-in for IR, and the
integration notes give the chip's smaller share. The sign-off drop on the
800 ps workload is 1.07%.

Clock tree of release 2.1
-------------------------

The aims and limits are release 2.0's: 300 ps of insertion and 60 ps of skew
at SS over every sink, against limits of 350 and 80 ps, built by the 1.0 tree
script. SLVT stays at most 32% of the cells, and LVT is free.

Sign-off of release 2.1
-----------------------

``signoff/medaka_pgc_fast.toml`` (name ``medaka_pgc-fast``, build folder
``build/medaka_pgc_fast``) includes the locked
``signoff/medaka_pgc_fast.limits.toml``, which stands alone because an
included period cannot be tightened. It repeats the 1.0 limits with the
clocks of ``func`` at 0.8 ns and those of ``func_base`` at 1.0 ns, every port
and ``pclk`` entry in both functional modes, the longest ``set_max_delay`` at
0.8 ns, and release 2.0's die bound of 26,200 um². Every mode-scoped entry of
the configuration names ``func_base`` beside ``func``, the reset pins'
crossing entry included.

The sign-off command passes the design file's first clock period to every
bench and gate-level run. The grade therefore has its own design file,
generated by ``fast/design_file.py`` from the patched one with ``core_clk`` at
0.8 ns (period and target), so that the bench, the gate-level runs, the
mutants and the power workload run at 800 ps, with ``pclk`` at 12.5 core
periods. The bench already has the twelve runs that the command accepts, so
no run at 1.0 ns is added. At 1.0 GHz the same RTL is simulated by release
2.0's runs, and the 2.1 netlist is tied to it by its equivalence proof. No
gate-level simulation of the 2.1 netlist runs at 1,000 ps.

The 1.1 bench assumed that ``pclk`` is exactly ten core periods. Its mute
case posts each CONTROL write at the ``pclk`` edge between core edges T-3
and T-2 of its take edge T, and spaces the writes 70 core edges apart. At
12.5 core periods a ``pclk`` edge falls in that one-period window only for
some T, and 70 edges (56 ns) no longer hold a write and its two read-backs.
The grade's bench is therefore the 1.1 bench with ``fast/bench.patch``,
which stretches the low phase of one ``core_clk`` period before each write
until a ``pclk`` edge fits the window and the APB queue is free. The bench
counts edges, so the case data and every expected pin stay as they are, and
at ten core periods the patched bench stretches nothing. The reset X-check
bench (``tb/reset_xcheck_tb.sv``) keeps its own 1.0 ns period, which
matters little because it runs without delays.

The own checks run on the grade's database: the reset X-check, scan shift,
lane offsets, the duty cycle in both functional modes, the clock tree, the
floorplan and SLVT share, IR drop in the stated case at 1.25 GHz, the grade's
own per-lane table (``doc/lane_offsets_2_1.rst``) and the fence structure.
The floorplan check holds release 2.0's outline and keep-outs as coordinates
and reports the starting utilization. The hand-off read-back compares the
abstract's pins (names, layers and rectangles) with release 2.0's.

Release 2.2, spare cells and decap
==================================

Release 2.2 is release 2.1 with spare-cell islands and decoupling capacitance
designed in, laid out afresh on 2.1's frame and signed off at both clock
settings. It is the layout that the chip takes to tape-out and the base for
later metal-only ECOs, so that a logic fix after the base masks are cut needs
new metal masks only. Function, constraints, design file, bench and bench
data, outline, macro places, keep-outs, pins, fences and the M8/M9 mesh are
2.1's, and so are the M5 to M7 straps (``fast/pdn.tcl``, run unchanged). In
the functional modes the spare cells do nothing and the decap cells have no
signal pins. In scan shift the chains are longer by the spare flops (section
`Spare flops and scan`_), so a tester program made for 2.1 does not fit 2.2.
The release's scripts and settings are in ``spares/``, and it runs the 1.0,
2.0 and 2.1 stage scripts where they run unchanged. The level is
``medaka_pgc-spares`` (section `Sign-off of release 2.2`_).

Spare kit
---------

An island holds 18 cells in three rows, all RVT and none of the ``xp`` sizes
that the flow bars, since an ECO must reach their M1 pins. The plan's kit is
kept as it stands, with the two-input XOR and XNOR at their x2 size, which is
narrower than x1 in this kit.

.. list-table::
   :header-rows: 1
   :widths: 12 40 28 20

   * - row
     - cells, west to east
     - width
     - use
   * - 0
     - ``SDFHx1`` (flop a), ``SDFHx1`` (flop b), ``TIELOx1``, ``TIEHIx1``
     - 3.024 um
     - state, constants
   * - 1
     - ``INVx1`` twice, ``BUFx4``, ``NAND2x1`` twice, ``NOR2x1`` twice
     - 1.998 um
     - inversion, drive, simple gates
   * - 2
     - ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``,
       ``XOR2x2``, ``XNOR2x2``
     - 3.402 um
     - complex gates

The island is 3.402 x 0.81 um and holds 2.274 um² of cells. Instance names
are ``spare_NN_KIND`` (for example ``spare_07_nand2_1``), so that scripts and
the later ECO's frozen check find them by name.

The gates' inputs are tied so that every output is a known constant, and
their outputs are left open. The inputs of ``NAND2``, ``AND2``, ``AOI22``,
``AO22`` and ``XNOR2`` go to the island's tie-high net, those of the others
to its tie-low net, so that both tie cells are in use and each is available to
the ECO. A spare flop is usable in a metal-only ECO only if its clock is
already there, because a metal-only change cannot rebalance the tree. Its
CLK is therefore connected to the clock port's net before placement, so that
the tree builder gives it an ordinary leaf of its clock, never one of a DAC
fence's leaves, which are built for the lane flops alone. Its D is tied low.
Its SE is wired to ``scan_en`` by the spare stage, because the scan stage
rewires only the flops that it swaps, and its SI and QN are stitched into a
chain of its clock with the other flops (section `Spare flops and scan`_).

Island plan
-----------

Every standard cell outside the macros, their halos and the fences must have
a complete kit within 20 um, taken as the Manhattan distance from the cell's
centre to the nearest spare cell of each kind. The kinds are the eleven gate
types, the two tie cells, the ``pclk`` flop and the ``core_clk`` flop. A cell
belongs to the clock of every flop or macro whose data pin it reaches through
logic (scan enable and scan input aside), and a cell of neither clock (the
scan-enable tree, clock buffers, port logic) counts as ``core_clk``. A
``pclk`` spare serves only ``pclk`` cells.

The logic regions are release 2.0's: the control strip (15.01 um wide), the
channels A and B (15.03 um), the east region (15.79 um, cut by the fences)
and the south-east area (64.23 x 21.60 um). Channel A runs the whole core
height, so its lower part is the table channel between the two tables. In a
column region of width w with one column of islands at its centre, the cell
farthest from an island lies at a region edge halfway between two islands.
Its distance is w/2 + a in x and p/2 + b in y, where p is the pitch and a and
b are the largest offsets of a spare's centre from the island's centre (1.62
and 0.27 um). The pitch must then be at most 2 (20 - m - w/2 - a - b), where
m = 0.5 um is kept for the sites that an island may have to move by to clear
a tap. The spare stage fails if an island moves further. The south-east area
gets one row of islands, with the same rule along x. The fences cut the east
region's column into three spans, each treated as a region of its own. The
spans run up to the fence edges, because the placer does put cells in the
fences' 1.08 um keep-out rows. Each fence gets one more island just west of
it, at its centre height.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - region
     - span
     - pitch at most
     - islands
     - pitch
   * - control strip
     - 193.59 um
     - 20.21 um
     - 10
     - 19.36 um
   * - channel A (with the table channel)
     - 193.59 um
     - 20.19 um
     - 10
     - 19.36 um
   * - channel B
     - 171.99 um
     - 20.19 um
     - 9
     - 19.11 um
   * - east region, three spans
     - 39.69, 36.72, 58.32 um
     - 19.43 um
     - 3 + 2 + 4
     - 13.23, 18.36, 14.58 um
   * - east region, west of the fences
     - two fences
     - 
     - 2
     - 
   * - south-east area
     - 64.23 um
     - 13.62 um
     - 5
     - 12.85 um

That is 45 islands, 810 cells and 102.4 um² (about 1.9% of 2.1's cell
area), two islands over the plan's estimate of 35 to 43, because the east
region's spans are cut by the fences into three pieces of which each needs
islands at both ends. ``spares/island_plan.py`` derives the plan from the
floorplan and reads it back over every free site of the regions (795,092
sites). Its worst reach is 18.7 um (an ``AND2`` for a site at the south-east
corner of the core), and it fails if any site is beyond 20 um. The islands are placed by the spare stage between the scan swap
and global placement, moved by whole sites where a tap or keep-out is in the
way, and fixed. No island lies in a fence or its keep-out.

The APB logic lies in the control strip (in 2.1 its ``pclk`` cells span y 16
to 136 um), and the placer may move it along the strip, so each of the ten
strip islands carries one ``pclk`` flop and one ``core_clk`` flop. The other
35 carry two ``core_clk`` flops. The kit thus holds 10 ``pclk`` and 80
``core_clk`` spare flops, 90 in all, and 720 gates and tie cells.

Spare flops and scan
--------------------

The spare flops are stitched by location like the others, so they sit in
the chain of their clock (chain 0 for ``pclk``, 1 to 7 for ``core_clk``).
No chain ends on a spare, because a spare that an ECO takes into use must not
drive a scan output without a new chain list. The stitching script of 2.2
(``spares/scan_stitch.tcl``) is 1.0's with that one rule added. Chain 0 holds
248 + 10 = 258 flops, and the 6,840 + 80 = 6,920 ``core_clk`` flops give
seven chains of 988 or 989, all within the 5% balance. The scan shift check
flushes every chain of the final netlist, spares included.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - chain
     - release 2.1
     - release 2.2
   * - 0 (``pclk``)
     - 248
     - 258
   * - 1 to 7 (``core_clk``)
     - 977 (chain 7: 978)
     - 988 or 989 (the chain list gives each)

A tester program made for 2.1 misaligns on 2.2, so the integration notes and
the hand-off give the new lengths, and the tester's lengths must follow 2.2's
chain list.

Decap
-----

The decap cells carry M1 obstructions, so they are placed after the clock
tree and its repair, before global routing, and never as fill over routed
wires. The masters are ``DECAPx10``, ``DECAPx6``, ``DECAPx4``, ``DECAPx2`` and
``DECAPx1`` in RVT, largest first. ``DECAPx2b`` is not used, because the kit
has no simulation model of it, and the gate-level runs read the final netlist
with nothing removed. Fillers take what decap does not.

The decap stage (``spares/decap.tcl``) fills each gap of free sites in a row
from its middle and keeps a reserve at both ends for the routed-database
ECO and the sync-input trim. In 2.1 the hold ECO added 1,482 buffers and
resized 202 cells, about 130 um² in all, and most of it lands next to the
cells that it serves: the sync inputs at the west pins, the SRAM inputs and
the scan paths. Each gap therefore keeps at least 35% of its sites free,
split between its ends, a gap of fewer than 12 sites (0.648 um) gets no decap,
and no decap stands within 2 um of an SRAM's pin edge. With the minimum gap
and the bands, the decap of ``spares_1`` took 2,999 um² and left 3,003 um²
(50%) of the free sites after the tree, 44% to 58% per region, over twenty
times what 2.1's ECO took. The DDR fences get no decap, because they are exclusive
regions and the ECO and trim stages' legalizer would push any cell that is
not a member out of them (review row K2). The lane flops' supply is then
decoupled by the east region's decap and the grid, which the decap check
reports as one row with the fences' power.

The capacitance of each master is measured once in ngspice from the kit's
transistor netlist and TT models, read where the kit installs them
(``spares/decap_cap.py``, with its deck ``spares/decap_cap.sp`` and its result
``spares/decap_cap.tsv``). The decap check reports the decap per region and a
first-order droop estimate for one cycle's switched charge, Q = P / (VDD f),
with P the region's cell power at TT on the 800 ps workload, f = 1.25 GHz and
VDD = 0.7 V, and dV = Q / C. This is an estimate and an upper bound, not
judged against a limit. It takes all of a cycle's charge from the decap
alone, and leaves out the cells' own capacitance, the grid's and the
package's, and the spread of the charge over the cycle. The fences hold no
decap, so their charge is counted with the east region's. The SRAM macros are
taken to carry their own decoupling and are left out of the estimate.

Layout and closure of release 2.2
---------------------------------

The netlist is 2.1's synthesis, rerun from the same inputs. The spare islands
take about 1.9% of the cell area before global placement, and the decap takes
free sites after the tree, so every later stage is run again: scan swap and
stitching, the 2.1 tree with its held scan-enable buffers, routing, the hold
ECO and the sync-input trim. 2.1's margins were thin (the sync input
``sync_time[20]`` at +4.1 ps and the DAC window at +1.83 ps at SS), so they are
read from the first placement on. Each layout is judged at global placement
and global route, and detailed routing starts only with no overflow and
timing nearly met.

The spare gates, tie cells and tie nets are marked dont_touch, so that
repair neither buffers nor sizes them. The spare flops are left free during
the tree, because the tree builder stops on a dont_touch sink, and they are
held from the decap stage on.

The aims are 2.1's. The clock tree aims at 300 ps of insertion and 60 ps of
skew at SS over every sink, spare flops included, against limits of 350 and
80 ps, and the registers on port paths stand within 40 ps of the mean
arrival. SLVT stays at most 32%. It is reported as the floorplan check counts
it (fill, decap and taps aside, spares in) and over the functional cells
alone, without the spares (a second figure of the floorplan check). The
stated IR case at 1.25 GHz is held within 3%
and compared with 2.1's 16.1 mV on VDD and 19.0 mV on VSS.

Spares in the proofs
--------------------

The ``rtl`` and ``equiv`` checks must prove the netlist with the spares in
it. The spares can enter at layout, or as a spare-kit wrapper added to the
source copy by a patch after the mute patch. Before the first layout the
islands were added to 2.1's final database and the three checks were run on
it (``--only structure,equiv,rtl``). With the sign-off command's scan entry
holding ``scan_en`` at 0, each spare flop is a register whose next state is
its tied-low D and whose output reaches no compared output. All three
passed with no new entry (structure 6 of 6 items, equiv 6 of 6, rtl 7 of 7).
The rtl check counted 22,788 compare points, 85 more than on 2.1's layout
(22,703), and the same 493 points of the CORDIC pipeline rest on random
cycles as in 2.1. That trial was made on a copy of 2.1's final database with
the islands added unplaced and each spare flop spliced into a chain at an
arbitrary place, so it shows how the checks take spare flops and is not the
proof of 2.2. The proof is sign-off's run on 2.2's final layout (run
``spares_1``), where equiv (6 of 6 items) and rtl (7 of 7) passed with no
entry. There the rtl check counted 7,170 registers, 74 more than 2.1's
7,096 although 90 spare flops were added. Its report does not say how the
other 16 were taken, and that is not traced. 494 compare points rest on
random cycles (2.1: 493), none of them a spare, and the clock and reset
items cover the 7,096 functional registers only. The proofs hold the spares' function in mode func only.
Their clocks, scan wiring and ties are held by the spare check. The spares therefore enter at layout, the source copy stays
2.1's, and the configuration carries no ``[[inserted]]``, ``[[allow]]`` or
``[[retimed]]`` entry for them. A wrapper would put 774 cells into the RTL
that synthesis would remove or merge unless each were kept, and the islands'
places and wiring are layout matters in any case.

Sign-off of release 2.2
-----------------------

``signoff/medaka_pgc_spares.toml`` (name ``medaka_pgc-spares``, build folder
``build/medaka_pgc_spares``) includes the locked
``signoff/medaka_pgc_fast.limits.toml`` as it stands, with the grade's design
file and modes, so no limits file is added. 2.2 has no frozen check against
2.1, because it is placed afresh. Its final database is the start of the
later metal-only ECO's frozen table.

The own checks of 2.2 are those of 2.1 on the new database, and two more:

* the spare check on the final database, pin by pin: every island complete,
  every spare placed and fixed, gate inputs tied and outputs open, each
  flop's D tied low, CLK on a leaf of its clock outside the fences, SE on
  ``scan_en``, SI and QN in a chain of its clock as the stitched chain list
  gives it and never its tail, and the 20 um reach for every kind and clock;
* the decap check, after the last placement stage: decap cells, area and
  capacitance per region, none in a placement blockage or keep-out, none in a
  fence, and the droop estimate.

The 2.1 checks that run again are the reset X-check (on the synthesized
netlist, which holds no spares), scan shift through every chain, lane offsets
and the DAC window, the duty cycle at 800 and 1,000 ps, the clock tree, the
floorplan and SLVT share, IR in the stated case, the per-lane table
(``doc/lane_offsets_2_2.rst``) and the fence structure. The congestion map is
drawn for 2.2 as a picture and judges nothing.

Hand-off of release 2.2
-----------------------

The hand-off views are 2.1's, written from 2.2's final database: abstract,
SS and FF timing models, netlist, SPEF, the constraints of ``func``,
``func_base`` and ``shift``, and GDS. The abstract's pins must equal 2.1's
(names, layers and rectangles), which the read-back holds. The netlist
carries the spares and the decap cells, since both are part of the layout
that chip LVS sees, and leaves out fill and taps as before.

A metal-only ECO takes a spare as follows. A gate's inputs are lifted off the
island's tie nets onto the new logic, and its output is joined to the
net that it must drive. A flop's D is lifted off ``spare_NN_lo``, and its CLK,
SE, SI and QN stay as they are, so that it stays clocked by its leaf and
scanned in its chain. Its QN already drives the next flop's SI, so its
function output is taken from QN too, through a spare inverter where the
logic needs Q. The chain list then stays valid, and the tester needs no new
program. The ECO's frozen check starts from 2.2's final database.

Release 2.3, late mute as a metal-only ECO
==========================================

Release 2.3 is release 2.2 with a late-mute bit in CONTROL, made on 2.2's
final routed database from 2.2's spare cells. No cell is added, removed,
moved or resized, fill and decap included, so the base masks stay those of
2.2 and only metal masks are cut again (section `Masks of release 2.3`_).
Pins, clocks, fences, the grid, the scan chains and the hand-off frame are
2.2's. The release's patches, scripts and settings are in ``metal_eco/``,
and the level is ``medaka_pgc-metal`` (section `Sign-off of release 2.3`_).

Late mute
---------

A pulse that starts late is out of step with the other fifteen channels of
the chip, and on a qubit that is worse than no pulse. CONTROL bit 1,
``late_mute``, is read and write and is cleared by ``core_rst`` only, like
bit 0. While it is 1, the event that sets STATUS.late (a fire whose start the
clamp moved, registered as ``late_event`` in the fire unit) also sets
``mute``, at the same edge, exactly as a CONTROL write of 1 taken at that edge
would. ``mute`` acts at the output registers as one level, so every pair
launched two edges after the set or later is silent, whichever pulse it
belongs to. The pulse in play and every queued pulse are cut with the moved
one, and the channel stays silent until a CONTROL write clears ``mute``. A
CONTROL write taken at the edge of the set loses to it, as a STATUS set wins
over its clear, and the ``late_mute`` that decides is the one held before
that edge. A CONTROL read returns bit 1 through its own two-flop synchronizer
into ``pclk`` without reset, like bit 0. With ``late_mute`` at 0 the block is
release 2.2.

Take a fire at count 1000 for start 1100 and a second at 1001 for 1050. The
second is held back to 1104, which is late, and with ``late_mute`` set the
first pulse plays silent too, although it is on time. Hold-back needs the
previous start more than 19 cycles ahead, so the on-time pulse before a moved
one is always cut (review row L2). The exact edges of this example are given
with the CONTROL register in the interface document (Medaka-PGC interface,
section CONTROL).

Software sees one change from 2.2. Bit 1 used to read 0 and ignore writes, so
software made for 2.2 that writes ones into the unused bits now turns late
mute on (review row L1). Bits 31:2 still read 0.

The change is hand-written in the units that own it, as a patch to the
source copy after the mute patch (``metal_eco/rtl.patch``): ``late_mute`` and
the set of ``mute`` in ``write_port``, the read term and the synchronizer
behind the ``sync_2ff`` wrapper in ``apb_slave``, and the wiring in the top.
The model, bench and reset X-check patches stand beside it. The patched
source is synthesized once, as the reference of ``equiv`` and of the
mapping below. The ECO builds no cell from that netlist.

Mapping onto the spare kit
--------------------------

The patched cones change two of 2.2's registers and add three. Each is
written as a function of nets that 2.2's final netlist already has:

* ``late_mute`` (new, ``core_clk``): next state
  ``!core_rst & (load ? head_data[1] : late_mute)``;
* ``mute``: its 2.2 next state OR ``late_mute & late_event & !core_rst``;
* the synchronizer (new, two ``pclk`` flops) from ``late_mute``;
* ``read_data_q[1]`` of the APB slave: its 2.2 next state OR the CONTROL read
  term AND the synchronized ``late_mute``.

In 2.2's netlist the next state of ``mute`` is an ``AO32`` whose A group
takes ``head_data[0]`` and whose B group holds the register. Its A1 input is
the load term ``load | core_rst`` (called S below), and its B2 input is S
inverted. The CONTROL read term of bit 0 is spread over two gates: the
``OA332`` that takes the stage-2 QN of the mute read-back holds in the same
OR group the inverted ``paddr[2]`` and a net that is 0 only for the
CONTROL and CONFIG addresses with ``paddr[3]`` set, and the ``OAI22`` that
drives ``read_data_q[0]``'s D takes in its B pair a net that is 0 only for
a register read in the setup phase without APB reset (called R below).
``head_data[1]`` is the D net of ``u_write_port.commit_data[1]``, which
loads the head word unchanged.

``SDFHx1`` has only QN, so every spare flop's state is its D and its output
is inverted. The mapping keeps the state of ``late_mute`` and of the
synchronizer's second stage at the RTL's polarity and lets the first stage
hold the complement, so that ``late_mute``'s QN drives the first stage's D
with no gate between (review row L3) and the second stage's QN is the
inverted bit that the read term's NOR needs.

.. list-table::
   :header-rows: 1
   :widths: 16 14 38 32

   * - role
     - kind
     - function
     - inputs left on their tie
   * - ``late_mute``
     - ``core_clk`` flop
     - D = next state, QN = ``!late_mute``
     - none (CLK, SE, SI kept)
   * - load
     - ``AND2``
     - S & ``!core_rst``
     - none
   * - hold
     - ``NOR2``
     - ``!(S | !late_mute)``
     - none
   * - next
     - ``AO22``
     - load & ``head_data[1]`` | hold
     - B2 on tie-high
   * - event
     - ``NOR2``
     - ``!(!late_mute | !late_event)``
     - none
   * - late
     - ``NAND2``
     - ``!(event & !core_rst)``
     - none
   * - old
     - ``INV``
     - 2.2's next state of ``mute``, inverted
     - none
   * - set
     - ``OAI22``
     - ``!((late | 0) & (old | 0))``, the new D of ``mute``
     - A2 and B2 on tie-low
   * - stage 1
     - ``pclk`` flop
     - D = ``!late_mute``, QN = ``late_mute``
     - none
   * - stage 2
     - ``pclk`` flop
     - D = stage 1's QN, QN = synchronized ``!late_mute``
     - none
   * - read a
     - ``NOR2``
     - ``!(CONFIG-or-CONTROL net | stage 2's QN)``
     - none
   * - read b
     - ``NOR2``
     - ``!(!paddr[2] | R)``
     - none
   * - read
     - ``AO22``
     - 2.2's next state of ``read_data_q[1]`` & 1 | read a & read b
     - A2 on tie-high

That is three flops and ten gates (one ``AND2``, four ``NOR2``, one ``NAND2``,
two ``AO22``, one ``INV``, one ``OAI22``), within the plan's eight to twelve.
Every unused input of a used gate stays on the tie net that 2.2 gave it,
because the ``AO22`` and ``OAI22`` serve as two-input ORs or as a NAND with
each spare input at the value that passes the other (review row L5), so no
input moves to the other tie cell. Both gates that need the reset take
``!core_rst`` from the reset stage's own QN net, which is 12 um long and runs
on M1 and M2 only. The longer nets of the reset tree carry M6 and M7 wiring,
and a net that the ECO joins is rerouted whole (review row M2).

Each role takes the free spare of its kind whose centre is nearest to an
anchor: the ``mute`` register for ``late_mute`` and the core gates, the
``late_mute`` flop for the first stage, and ``read_data_q[1]`` for the
second stage and the read gates. In 2.2's layout that gives island 5 for
the core (the ``late_mute`` flop 5.2 um from ``mute``, centre to centre) and
island 6 for the read side (the second stage 6.3 um from
``read_data_q[1]``). Island 5 gives its ``AND2``, both ``NOR2``, a ``NAND2``,
its ``AO22``, an ``INV`` and its ``OAI22``, its ``core_clk`` flop holds
``late_mute`` and its ``pclk`` flop the first stage. Island 6 gives the
second stage, both ``NOR2`` and its ``AO22``. The two stages are then 19.4 um
apart in neighbouring islands, which at the ``pclk`` period of 10 ns leaves
nearly the whole period for resolution. The stage stops if they are not in
neighbouring islands.

The ECO script finds each net and pin by query from register names and
connectivity: the ``late_event`` register's QN, the D net of
``commit_data[1]``, the load term from the ``mute`` register's D gate, the
nearest net of each polarity in the ``core_rst`` tree (the buffers and
inverters below the reset stage's QN), the ``mute`` register's D net, and the
read terms from the mute read-back's stage 2. It checks each gate's master
and pin structure and stops if the netlist differs from the pattern above. It
takes the nearest free spare of each kind and writes the list of used spares
with every pin and net as a generated file (``metal_eco/used_spares.tsv``),
from which the crossing entry and the spare check are made.

Nets that the route touches
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - kind
     - nets
     - which
   * - new nets of the spare outputs
     - 10
     - the ten gate outputs, three of them now the D nets of ``late_mute``,
       ``mute`` and ``read_data_q[1]``
   * - existing nets with pins added or moved
     - 12
     - S, ``head_data[1]``, the reset stage's QN, ``late_event``'s QN, 2.2's
       D nets of ``mute`` and ``read_data_q[1]``, the three spare flops' QN
       nets, and the three read-term nets
   * - tie nets
     - 4
     - the tie-high and tie-low nets of islands 5 and 6
   * - total
     - 26
     -

The estimate is 26 nets, so the goal is at most 52 rerouted nets, and
neighbours that the router moves count against it. Clock nets, nets inside
the DDR fences and the M8/M9 mesh must not change. The router can move
neighbours whatever their status, and the frozen check holds the clock
tree's cells and the power layers only, so the ECO's own check compares
every net's pins and wiring with 2.2's final DEF and fails on a changed
clock net, fence net or special net (review row M1).

The ECO stage
-------------

The stage (``metal_eco/metal_eco.tcl``) runs on 2.2's final database after
make has rebuilt it. It clears dont_touch only on the spares that it takes
and the tie nets that it edits (review row L4), lifts each used input off its
tie net, joins it and the output to their nets, and sets dont_touch again.
Fill and decap stay in place. The touched nets lose their wires, and an
incremental global route and a detailed route reroute them on M1 to M5 where
they fit, so that M6 and M7 and their vias stay 2.2's if they can. The stage
writes the used-spare list, the list of rerouted nets and the final database.

The first edited netlist is tried against ``structure``, ``equiv`` and
``rtl`` before routing, to see how the proofs take spare flops that now hold
RTL registers (``late_mute`` and the synchronizer, named ``spare_NN_flop_*``
in the netlist). ``equiv`` compares with the patched source's synthesis and
``rtl`` with the patched source.

On the edited netlist of the signed-off layout (run ``metal_2``), before its
route, all three passed with no new entry in the configuration: structure 6
of 6 items, equiv 6 of 6 and rtl 7 of 7. equiv proved the clocks and resets
of 7,099 registers, three more than on 2.2's layout, so it matched the three
spare flops to ``late_mute`` and the synchronizer's stages, the first stage
with its complement included. rtl rests 493 compare points on random cycles,
all of them CORDIC pipeline bits as in 2.2. Both counted 7,170 registers'
next states, as on 2.2, for 7,186 flops in the netlist. The final netlist
passed the same way in the sign-off run.

Tests of release 2.3
--------------------

The bench keeps its twelve runs. The late-mute case is played in the mute
run after the mute case, and the new bit's reset cases join the mute reset
run:

* a late fire with ``late_mute`` set, with an on-time pulse in play, a queued
  on-time pulse and a held-back pulse, checked pair by pair against the
  model;
* a late fire with ``late_mute`` clear, which mutes nothing;
* a CONTROL write taken at the same edge as a late event;
* ``core_rst`` alone (clears the bit), ``presetn`` alone (keeps it) and both
  together, each in mid-traffic, with a CONTROL read in the first cycle
  after each reset ends;
* the reads after writes of 0xFFFFFFFE and 0xFFFFFFFF, with bits 31:2
  checked at 0.

The 1.1 checks of CONTROL move to bits 31:2, and the expected reads carry
bit 1 as written. The mute case's expected pins stay unless a late event
falls while it leaves bit 1 set, and are otherwise regenerated from the
model. The reset X-check holds CONTROL bit 1 known after reset on the final
ECO netlist.

Timing of release 2.3
---------------------

The whole block is signed off again in ``func`` (800 ps), ``func_base`` and
``shift``, at SS and FF with new extraction. The new ``core_clk`` paths run
from the load term and ``late_event`` through two or three spare gates to
``late_mute`` and ``mute``, and the ``mute`` register's D gets one inverter and
one ``OAI22`` more than in 2.2. A path that misses is mended with another
spare (a nearer one, a spare ``BUFx4`` or an inverter pair) or another route,
and nothing else on the die is resized. The crossing from ``late_mute`` into
``pclk`` is bounded by the grade's 800 ps on every ``core_clk`` to ``pclk``
path, so no constraint file is added (review row L3). The DAC window, the
duty cycle and the tree should not move. 2.3's per-lane table
(``doc/lane_offsets_2_3.rst``) is compared with 2.2's lane by lane.

Masks of release 2.3
--------------------

The project compares the 2.3 GDS with 2.2's layer by layer
(``metal_eco/mask_compare.py``). Every layer below M1 (wells, fins, active,
gate and gate cut, implant and threshold layers, local interconnect and V0)
must be identical, and so must V7, M8, V8 and M9, which carry power only.
The layers that differ are the masks to re-cut, and the integration notes
list them.

Sign-off of release 2.3
-----------------------

The release sits in ``metal_eco/``, not in ``eco/`` where the project keeps
its ECO patches, because release 1.1's provenance header names the whole
``eco`` folder, which must not change.


``signoff/medaka_pgc_metal.toml`` (name ``medaka_pgc-metal``, build folder
``build/medaka_pgc_metal``) includes the locked
``signoff/medaka_pgc_fast.limits.toml`` as it stands, with the grade's design
file as the bench patch changes it and the modes ``func``, ``func_base`` and
``shift``. The frozen table starts from 2.2's final DEF and keeps
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline``, with ``layers`` on V7, M8, V8 and M9 and no ``except`` entry.
Its goals are no cell added, removed, moved or resized and at most 52
rerouted nets. The crossings check reads the final netlist, where
``late_mute`` is a spare flop, so a synchroniser entry names that flop. It
is generated from the used-spare list (``metal_eco/crossing_entry.py``).

The own checks of 2.2 run on the 2.3 database: the reset X-check on the final
ECO netlist (only it holds the used spares), scan shift through every chain
at 2.2's chain lengths, lanes and window, the duty cycle at both periods, the
clock tree, floorplan and SLVT, stated-case IR, the per-lane table and the
fence structure. Two checks are the release's own: the mask comparison and
the spare check with the used-spare list (each used spare wired as listed,
every other spare as in 2.2, and the spares left by kind with their reach,
reported and not held to 20 um).

Hand-off of release 2.3
-----------------------

The hand-off views are 2.2's, written again from the ECO's database:
abstract, SS and FF timing models, netlist, SPEF, the constraints of
``func``, ``func_base`` and ``shift``, and GDS. The abstract's pins must
equal 2.2's. The timing models change where the new logic lies, for
example the setup from ``paddr`` into ``read_data_q[1]``, which now passes a
``NOR2`` and an ``AO22`` more. The netlist names the used spares as before,
so chip LVS sees the same cells with new connections.

Release 2.4, gated macro clocks
===============================

Release 2.2 signs off at 68.69 mW at TT on the 800 ps workload, and 62.85 mW
of that goes to the 18 macros, 60.53 mW to their clock pins and 2.32 mW to
their leakage. The kit's macro model
charges 1.345 pJ on every rising and every falling clock edge whatever
``ce_in`` holds, and no macro clock of 2.2 or 2.3 is gated, so every macro
burns its full energy in every cycle while at most one bank is read. Release
2.4 gives each macro a clock gate that opens exactly in the cycles in which
the macro is enabled. Its function is release 2.3's, with ``late_mute`` as
an RTL register, and it is laid out afresh on 2.2's frame: outline, signal
pins, regions, DDR fences, both clock settings, island plan and decap plan.
It signs off under the locked 2.1 limits. The release's patch, scripts and
settings are in ``gated/``, and the level is ``medaka_pgc-gated`` (section
`Sign-off of release 2.4`_).

Function of release 2.4
-----------------------

Every port and every register behaves as in 2.3, cycle for cycle. The
source is the 1.0 RTL with 1.1's patches, 2.3's patches and
``gated/rtl.patch``, applied to a copy. A macro whose enable is low sees no
clock edge, and the macro models that the sign-off configurations name do
nothing on an edge with ``ce_in`` low and hold ``rd_out``, so the gate is
invisible in simulation. The bench, model, bench data and reset X-check are
2.3's and are not changed.

Clock gates and their drive
---------------------------

Each macro has its own ``clock_gate`` instance, sixteen in
``envelope_reader`` (one per bank) and two in ``pulse_table``, with SE on
``scan_en``, so that every macro is clocked in scan shift as in 2.2. The
wrapper takes a drive parameter, and the macro gates instantiate
``ICGx5_ASAP7_75t_R``, because the flow never resizes an ``ICG`` cell. The
other gates of the design stay ``ICGx1``.

The drive follows from the sign-off's clock slew bar of 60 ps at TT at every
clock pin. A macro's ``clk`` pin is 25 fF, and the gate stands within a few
um of it, so the gated net is about 26 to 28 fF. From the kit's TT tables:

.. list-table::
   :header-rows: 1

   * - gate
     - GCLK slew at 28 fF, TT (ps)
     - CLK to GCLK at 28 fF, SS (ps)
     - load at a 60 ps slew, TT (fF)
   * - ``ICGx3``
     - 85.5
     - 86
     - about 18
   * - ``ICGx4``
     - 65.7
     - 75
     - about 25
   * - ``ICGx5``
     - 55.2
     - 69
     - about 31

``ICGx4`` reaches the bar at the bare pin, so ``ICGx5`` is the smallest drive
that meets it, with about 5 fF (some 25 um of wire) to spare. The ``DC``
variants, whose enable setup is longer, are not used.

In the layout the tree builder puts a ``BUFx16f`` under each gate (section
`Clock tree of release 2.4`_), so the gate drives about 2.4 fF and the
buffer sets the slew at the macro pin, 25.5 ps at worst at TT in the
sign-off's clock check. ``ICGx5`` is then stronger than it needs to be.
Its ``CLK`` pin sees every edge, but an ``ICGx1`` in its place would save
well under 0.1 mW over all 18 gates, below the 1% that a power change must
gain, so the drive stays and still holds the bar should the buffer go
(review row U3).

Registered enables
------------------

In 2.2 a bank's ``ce`` is combinational: the bank is read when the read
count is not zero and the read word's low nibble selects it, and both come
through the release mux from the queue head in the same cycle
(``rel_valid ? rel_start : next_word``). A bank write takes its bank when the
read does not. The gate is a latch, and its enable must settle before the
rising edge at its own ``CLK`` pin, which comes one gate delay before the
macro's ``clk``. With ``ICGx5`` at SS that is about 70 ps of gate delay and
62 to 70 ps of enable setup, against 55 ps of setup for ``ce_in``, so the
gate's enable is due 90 to 115 ps earlier than ``ce_in`` was. The paths into
the banks had +56 ps in 2.1's trial, so an enable taken from the release mux
would miss by 35 to 60 ps (review row T2).

The enables are therefore registered. Each bank has one flop whose output
drives both ``ce_in`` and its gate's enable, and the two table macros share
one, because they always shared one ``ce`` net, which makes 17 enable
flops. For bank ``b`` the flop's D is
the bank's ``ce`` of the next cycle, built from the next-state values of the
release, the queue head, ``remaining`` and ``next_word`` (the one-hot read
enable) ORed with the next cycle's write decode from the write port's
next-state pending flag, reset and address. The release is itself
registered from the due compare of the cycle before, so this adds no
latency. The table's flop takes the next cycle's ``rd_en || wr_valid``.
An assertion in each unit compares the registered enable with 2.2's
expression at every edge after reset, and the bench fails on it (section
`Checks of release 2.4`_).

The enable path then has most of a cycle. In the first layout at SS the
gate's ``CLK`` arrives 94 ps before the enable flop's clock, and the enable
reaches ENA through a chain of small inverters with a 95 ps slew, which
makes the setup 81.6 ps, and the path still has +299 ps. The tight path is
the one into the enable flops: the release's next value comes from the
queue's due compare (``read_pointer`` through the head's due time, about 25
cells), then the bank select and the OR with the write term. It has
+24.3 ps at SS in the first layout, where the due compare alone into
``pop`` was budgeted at about 460 ps, so it is the near-critical path of
the release. ``make gated-enable-paths`` reports the four classes (ENA,
SE, ``ce_in`` and the enable flops' D) at SS in ``func`` from the placed
database on.

The write term needs the next value of the synchronous reset, which is the
first flop of the reset stage (``rst_next``). That flop is the first stage
of the synchronizer that resolves the reset's asynchronous assertion, and
in 2.2 only the second stage's output was used (review row S3). It now
reaches the 17 enable flops through at most three gates, which takes about
60 ps from the 730 ps that a settling first stage had. The enable must
equal ``ce`` in every cycle, the cycle in which the reset rises included,
so the term stays, and the hazard is stated instead: with the kit's flops
settling in tens of picoseconds, the lost 60 ps shortens an already very
long mean time between failures, and the reset is asserted a few times in
a run of the chip (review row U2).

Clock tree of release 2.4
-------------------------

A stage after the spare islands (``gated/gates.tcl``) fixes each gate on the
legal site nearest to its macro's ``clk`` pin before global placement. It
searches four rows either way and 20 um along them, and in the first layout
every gate landed within 0.9 um of its pin. Release 2.1's tree script then
runs unchanged (``fast/cts.tcl``). Each gate's ``CLK`` is a leaf of the
register tree, and the tree builder puts one buffer under each gate, beside
the macro, to drive its ``clk`` pin, so a macro is balanced as part of its
own branch. The gate and that buffer are the only cells on the gated net.

The 1.0 tree script has a step that was meant to put a buffer beside each
SRAM's clock pin. It selects its SRAMs with ``get_cells -filter is_macro``,
which keeps nothing (``STA-3486`` in the tree log of every release), so in
1.0 to 2.3 each macro hangs on a leaf buffer that the tree builder gives it.
The step stays as it is, because the earlier releases' scripts must not
change.

The tree's targets stay: 300 ps of insertion and 60 ps of skew aimed, 350
and 80 ps limits, at SS over every sink with the 18 macro pins behind their
gates. The own tree check traces through the gates. Hold at the macro inputs
is closed again at FF against the gated clock.

Power basis
-----------

The bench's workload run spends about nine tenths of its length loading the
memories over APB and plays its pulse train at the end. Every earlier
release took power over the whole run, so its figure, and the cells' power
in its stated IR case, is mostly the idle channel with the datapath gated
off. The requirements' workload is the sustained one, and the stated IR case
has a bank being read, which is the playing channel. From 2.4 on, the power
window is therefore the pulse train, from its first fire to its last marker
at the pins, and the sign-off's IR drop and the stated case both take that
window's power.

The window follows from the bench's fixed schedule at 800 ps. ``core_clk``
rises first at 0.4 ns, so edge n is at 0.8n - 0.4 ns, and ``pclk`` edges
fall at 3.37 + 10m ns. Both resets are released at 100.13 ns. Five APB reads
(two STATUS polls, ID, CONFIG and STATUS) take 30 ns each, and the 152 setup
writes follow back to back at 20 ns each, from 253.37 to 3,293.37 ns. Two
STATUS polls, the STATUS clear and two more polls end at the ``pclk`` edge at
3,443.37 ns. The next core edge (4308, 3,446.0 ns) drives the sync, so case
edge 0 is core edge 4309 at 3,446.8 ns. The first fire is taken at case
edge 60 (core edge 4369, 3,494.8 ns), and the last marker pair is case
edge 578, whose marker falls at case edge 579 (core edge 4888, 3,910.0 ns).
Rounded out to whole edges, the window runs from 3,494.0 ns (edge 4368) to
3,910.0 ns, 520 cycles or 416 ns. The workload's cases and schedule are the
same in the benches of 2.2, 2.3 and 2.4, and an instrumented copy of the
bench printed the first fire at 3,494.800 ns and the last marker change at
3,910.000 ns on 2.2's RTL and final netlist. The run ends at 3,988.68 ns with
STATUS reads only, and no reset falls in the window.

The window is not typed in from this reading. ``playing/power_window.py``
plays the release's own workload run, with its plusargs and its first
clock's period, under a probe of the pins (``playing/window_probe.sv``), and
takes the ``core_clk`` edge before the first fire taken to the last fall of
a marker. The span in edges must equal the case files' (case edge 60 to
579), and ``make power-window`` fails when a configuration's window differs
from the derived one. At 1.0 ns the same run gives 3,505.5 to 4,025.5 ns,
also 520 cycles.

Release 2.2's final database was measured with the same window by a
configuration of its own (``signoff/medaka_pgc_spares_playing.toml``, which
``make signoff`` does not run):

.. list-table::
   :header-rows: 1

   * - release 2.2, TT, mode ``func``
     - whole run (signed off)
     - pulse train
   * - ``power_mw``
     - 68.69
     - 83.92
   * - ``macro_power_mw``
     - 62.85
     - 62.92
   * - cells (``power_mw`` less ``macro_power_mw``)
     - 5.84
     - 21.00
   * - ``clock_power_mw``
     - 2.04
     - 3.39
   * - ``sequential_power_mw``
     - 2.49
     - 7.77
   * - ``combinational_power_mw``
     - 1.31
     - 9.85
   * - ``leakage_power_mw`` (macros 2.32)
     - 2.42
     - 2.40
   * - ``ir_drop_pct`` (sign-off)
     - 0.97
     - 1.38

While pulses play the cells draw 3.6 times their whole-run power, more than
the plan's factor of two. The datapath's 2,043 registers behind its clock
gate take 5.12 mW and their tree 1.46 mW, and the CORDIC and the three
multipliers about 8 mW of combinational power. The figures of 1.0 to 2.3
stay as signed off, over the whole run, and the README and the integration
notes say on which basis each release's power and IR figures were taken.

Power estimate
--------------

While pulses play, one bank is read per cycle and both table macros are
clocked once per fire. A macro clocked in every cycle at 1.25 GHz takes
3.36 mW by the kit's model (two edges of 1.345 pJ), so the banks take about
3.4 mW, the tables about 1.7 mW at a fire every fourth cycle, and the
macros' Liberty leakage, 2.32 mW over all 18, stays. That is at most 7.4 mW
in the window against 62.92 mW, less where the pulse train leaves gaps, and
the goal is ``macro_power_mw`` at most 8 mW. The cells' share
(``power_mw`` less ``macro_power_mw``) must be no more than 2.2's 21.00 mW
in the same window. The gates add 18 latches that see every edge, and the
enables add 17 flops, while the macro pins (25 fF each) and the buffer under
each gate toggle only when their macro is enabled, so the cells' share
should come out close to 2.2's. It is then read by group and by instance,
and what the report shows as waste is recovered, each change with its
measured gain (section `Power recovery of release 2.4`_). A change that
gains less than 1% of the block's power (about 0.28 mW) is not made.

Every figure rests on the kit's abstract macro model, whose energy is the
same for a read, a write and an idle edge, so all of them are estimates. By
the requirements' own figures (2.5 mW for the bank being read, 0.3 mW for an
idle bank, 1.5 mW per table macro at 1.0 GHz) gating saves at most the idle
banks' and idle tables' share, a few mW a channel. The integration notes give
both figures for one channel and for sixteen.

Power recovery of release 2.4
-----------------------------

On the first layouts the cells drew 20.7 to 20.9 mW in the window: about
3.0 mW in the clock tree with its gates, 7.8 mW in the registers, 9.9 mW of
combinational power and 0.08 mW of cell leakage. The datapath does real
work while pulses play, and the CORDIC and the three multipliers with their
registers take about 10 mW of it. The report shows registers that are
clocked in every cycle but hold (figures of run ``gated_2``):

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - power in the window (mW)
     - output changes
   * - ``u_carrier.step_pipe``, the step phasor's delay beside the CORDIC
     - 320
     - 0.52
     - at 9.5% of edges
   * - ``u_carrier`` amplitude and phase advance, loaded by a release
     - 48
     - 0.08
     - at each release
   * - ``u_fire_unit``, on the ungated ``core_clk``
     - 338
     - 0.54
     - at 1.5 to 12% of edges

Each candidate was built as a change to the source copy after
``gated/rtl.patch`` and measured on a full layout over the window, against
the same layout without it (27.73 mW, which a second build reproduced
exactly):

.. list-table::
   :header-rows: 1

   * - change
     - block power (mW)
     - gain (mW)
     - taken
   * - step delay: each stage clocked at the edge after the stage before it
       loaded, marked by a one-bit token that travels with the release
     - 27.11
     - 0.61 (2.2%)
     - yes
   * - the same, with the amplitude and phase advance clocked only at a
       release
     - 27.06
     - 0.67 (2.4%), of which the release gate 0.06 (0.2%)
     - yes, the release gate against the 1% rule
   * - fire unit: descriptor registers clocked one cycle after a table
       access
     - 27.38
     - 0.35 alone, 0.11 with the step delay in
     - no, below 1% on the mean
   * - fire unit: input, read and clamp stages clocked only when their input
       differs (a 32-bit compare and two registered copies)
     - 27.53
     - 0.19 (0.7%)
     - no, below 1%

The same inputs give the same layout, but a netlist change moves it, and
the changes measured alone and on top of each other disagree by about
0.12 mW a layout, so the step delay's gain is 0.38 to 0.61 mW, 1.8% on the
mean. The release gate of the second row adds only 0.06 mW (0.2%) to it,
below the 1% that a change must gain, and should not have been made. It is
in the release all the same, because its layout, record row and per-lane
table were built before its share was read (run record, Power recovery).

The change taken is ``gated/recovery.patch``. Its token has no reset, so it
is unknown until the datapath clock has shifted a known ``rel_valid`` into
it, and a stage loaded under an unknown token holds no release's step, as it
would ungated. The fire unit's gating costs a 32-bit compare in every cycle,
which ate most of what its gates saved.

IR drop and the grid
--------------------

The sign-off's IR drop runs at the window's power. The stated case keeps the
requirements' macro figures scaled to 1.25 GHz as in 2.1 (3.125 mW for the
bank being read, 0.375 mW for each idle bank, 1.875 mW for each table
macro), with no credit for gating, and takes the cells at their power in the
window, per instance from the sign-off run. Sources are the chip's bump
sites, 50 um apart, as before. On 2.2's final database and grid the case
reads 23.7 mV on VDD (3.39%) and 29.2 mV on VSS (4.18%) at the playing
power, against 16.3 and 19.2 mV over the whole run, so 2.4 must win back
2.7 mV on VDD and 8.2 mV on VSS (review row T1).

The work follows the drop map in three steps, each measured on 2.2's
placement with the window's cell power:

1. The cells' playing power. The gated macro clocks take about 0.3 mW of
   clock buffer power out of the cells, and the recovery below looks for
   more. The east half draws 17 of the 21 mW, and a saving of 1.5 mW there
   would buy about 1.5 mV on VSS, which is not enough alone.
2. The grid below M8. The worst VSS point lies on the cell rail along the
   bottom edge of bank 15's halo. pdngen keeps the core's M5 straps out of
   a macro's halo, and the banks' bottom halo ends exactly on that VSS
   rail, so under banks 11 and 15 it gets no via for about 21 um
   (``PDN-0257`` in 2.2's grid log), and M1 and M2 took 8.8 of the 29.2 mV.
   The grid script shrinks the banks' bottom halo by one row while pdngen
   runs and restores it afterwards, so the M5 straps reach that rail. This
   gives 26.7 mV on VSS for no track. Three more M5 pairs over the east strip
   would give another 1.4 to 2.5 mV for 30 M5 tracks, and every M6 strap at
   0.544 um 1.8 mV for about 256 M6 tracks; neither is taken.
3. The M8/M9 mesh. Along the worst paths the mesh takes 13 to 14.5 mV,
   because each bump feeds one point of an M9 strap and the current leaves
   that strap only where M8 crosses it, once every 21.6 um. M8 gets three
   VDD/VSS pairs in each 21.6 um pitch (7.2 um apart) at its widest legal
   strap, 2.0 um with 1.0 um between. The M9 straps stay as they are, under
   the bump columns, so the abstract's supply pins do not change. Wider or
   more M9 straps gained 1 to 4 mV and would change the supply pins.

With steps 2 and 3 the case reads 15.5 mV on VDD (2.21%) and 17.3 mV on VSS
(2.47%) on 2.2's placement, and the worst points move to the DDR fences'
leaf buffers, where the rails and the M2 to M5 vias take about 5 mV. The
grid is ``gated/pdn.tcl``. M8 and M9 carry no signal, so the mesh costs no
routing track, and the M8 straps sit exactly at the layer's maximum width,
which only the sign-off's DRC of the routed layout judges.

Checks of release 2.4
---------------------

2.2's own checks run on 2.4's database: the reset X-check on the final
netlist, scan shift with 2.4's chains (260 and 992 or 993 flops, against
2.2's 258 and 988 or 989), the lane offsets, the duty cycle at
800 and 1,000 ps, the clock tree, the floorplan and SLVT share, the stated
IR case, the clock slew, the per-lane table (``doc/lane_offsets_2_4.rst``),
the fence structure, and the spare and decap checks with 810 free spares.

One check is new. ``gated/gate_check.py`` reads the final netlist and holds,
for each of the 18 macros, that its ``clk`` pin is driven from its own
``ICGx5`` gate through clock buffers only, that the gate's enable and the
macro's ``ce_in`` come from the same register through buffers or inverter
pairs, that its SE is on ``scan_en``, and that no register, other macro or
other cell than a clock buffer hangs on the gated net. It fails on 2.2's
final netlist (no gate), and ``gated/gate_check_test.sh`` shows it failing
on copies of a passing netlist with one gate bypassed, a register on a
gated net and an enable from another bank's register.

The registered enables carry assertions that compare them with 2.2's
combinational ``ce`` at every edge after reset, in the bench's RTL runs. The
enable paths are reported at SS in ``func`` from the first placed database
on (``make gated-enable-paths``): into each gate's ENA and SE, into the
macros' ``ce_in`` and into the enable registers' D.

Sign-off of release 2.4
-----------------------

``signoff/medaka_pgc_gated.toml`` (name ``medaka_pgc-gated``, build folder
``build/medaka_pgc_gated``) includes the locked
``signoff/medaka_pgc_fast.limits.toml`` as it stands, with modes ``func``,
``func_base`` and ``shift``. No limits file is added. Its design file is the
grade's (``fast/design_file.py``), with every bench run's ``+cases`` moved to
2.4's own source copy by ``gated/design_file.py``, because the locked 2.3
bench patch names 2.3's copy, which a build of 2.4 alone does not make
(review row T3). The ``[power]`` window is the pulse train (3,494 to
3,910 ns), and two goals hold the power in it: ``macro_power_mw`` at most
8 mW, and ``cell_power_mw`` (``power_mw`` less ``macro_power_mw``) at most
2.2's 21.0 mW. The crossing entry of ``late_mute`` names the RTL register,
and the status bits' pattern of ``late`` stops at the register's own name
(``u_write_port.late$*``), so that it no longer covers ``late_mute``.

The earlier releases' inputs are not edited, and their final DEFs rebuild
byte for byte. ``make signoff`` signs off seven releases, and the hand-off
views are written again for 2.4, whose abstract's signal pins must equal
2.2's.

Release 3.0, eight envelope banks
=================================

Release 3.0 is release 2.4 with the envelope memory in eight
``fakeram_256x128`` banks in place of sixteen ``fakeram_256x64``. The kit's
256x128 is two 256x64 stacked: 16.72 x 84 um, the same 128.9 uW of Liberty
leakage and the same 1.345 pJ on each clock edge, 267 signal pins on its west
edge on M4 (``rd_out`` in the lowest 37 um, ``wd_in`` above it, and the
address, ``we_in``, ``ce_in`` and ``clk`` at the top), and VDD and VSS as M4
stripes across the macro. Like every fakeram of the kit it has no write mask.
The capacity (8,192 samples) and the macro area stay as they are. What
changes is that a read fetches two pairs, so a long pulse reads a bank only
every other cycle, and that the block has ten macros, ten macro clock gates
and ten macro clock sinks instead of eighteen. The eight macros that go save
1.03 mW of leakage, and the rest of the saving is in the reads. The release's
patch, scripts and settings are in ``wide/``, and the level is
``medaka_pgc-wide`` (section `Sign-off of release 3.0`_).

Function of release 3.0
-----------------------

3.0 is a drop-in for 2.4. The ports, pins, APB map, descriptor layout, leads,
``MIN_LEAD``, the envelope latency of 8 cycles, the clocks and the modes are
2.4's, and every sequence of APB writes and fires that the interface fixes
gives the same pins and STATUS values. Software sees no change. It still
writes one 32-bit sample at a time, and the odd sample of a pair still
commits the pair. Only what the interface leaves free may differ: how long a
commit waits (section `Commit latency`_) and which bank holds a pair.

The source is 2.4's source copy with ``wide/rtl.patch`` applied after 2.4's
patches, and ``make wide-source`` writes it to
``build/medaka_pgc_wide/source``. The patch changes ``envelope_reader``,
``sram_env_bank``, ``write_port`` and the wiring between them in the top. The
reference model, the locked bench with 1.1's, 2.3's and 2.4's bench patches,
and the bench data are not changed, and the bench must pass on 3.0's RTL and
netlists as it stands.

Memory map of release 3.0
-------------------------

Pair ``p`` (two samples, 64 bits) lies in word ``W = p >> 1`` (128 bits), with
pair ``2W`` in bits 63:0 and pair ``2W + 1`` in bits 127:64. Word ``W`` lies in
bank ``W[2:0]`` at row ``W[10:3]``, so the bank of pair ``p`` is ``p[3:1]`` and
its row ``p[11:4]``. Channel A holds banks 0 to 3 and channel B banks 4 to 7.
Consecutive words fall in consecutive banks, so a single pulse reads each bank
once every 16 cycles, as in 2.4. Bank ``b`` holds exactly the pairs that 2.4
kept in its banks ``2b`` and ``2b + 1``, in the same rows. For example, pairs
18 and 19 form word 9, which lies in bank 1 at row 1, where 2.4 kept them in
banks 2 and 3.

Envelope read
-------------

The reader reads a word in the cycle of a pulse's first pair and in the cycle
of every pair that opens a word (``p[0]`` = 0), and no bank otherwise. A pulse
that starts on an even pair therefore reads at its pairs 0, 2, 4 and so on,
and one that starts on an odd pair at pair 0 and then at pairs 1, 3, 5 and so
on. A 4-pair pulse from pair 6 reads words 3 and 4 in its cycles 0 and 2, and
one from pair 7 reads words 3, 4 and 5 in cycles 0, 1 and 3. A pulse of an
even length L reads L/2 words from an even start and L/2 + 1 from an odd one.

Each read feeds two pairs, so the pipeline keeps 2.4's three stages and its
latency (``ENV_READ_STAGES`` = 3). Cycle 0 is the read cycle of pair ``p``,
named as in section `Pipeline and leads`_.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - cycle
     - work
     - registers loaded at the cycle's end
   * - 0
     - read address from the release or ``next_word`` at the bank, its
       registered enable already set a cycle ahead, gate open
     - the macro (``rd_out``), ``read_bank``, ``channel_read``,
       ``pair_select``
   * - 1
     - first mux level of each channel, four banks of 128 bits
     - ``channel_word[c]`` of the channel that was read (128 flops, through
       ``gen_channel[c].u_word_gate``), ``word_select``
   * - 2
     - second level, channel and half
     - ``env_even`` and ``env_odd`` (64 flops)

A channel's word registers load only in the cycle after a pulse read of one
of its banks. A pair that is neither a first pair nor opens a word takes its
half from the word registers, which still hold the word read in the cycle
before, so every pair reaches the mixer at the same latency. A merge read
leaves both channels' word registers as they are.

The word is held in those registers and never on a macro's output. The kit's
model of the macro makes ``rd_out`` unknown after any edge with ``ce_in`` low,
and no document of the kit promises that the output holds between reads. The
project's macro model (``sim/fakeram_256x128.sv``) holds ``rd_out`` without
``ce_in``, as the 2.4 models do, and drives the written word onto ``rd_out``
in a write cycle. The design uses ``rd_out`` only in the cycle after a read of
that bank, so neither behaviour reaches the pins.

Commits
-------

A bank has no write mask, so a pair commit is a read-modify-write of its word
in ``write_port``. The odd sample is first loaded into the commit registers,
as in 2.4. The word is then read (the merge read) in a cycle in which no pulse
reads any bank, so that it can pass the channel's first mux level into the
128-bit merge register ``u_write_port.merge_word``. It never goes into the
reader's word registers. The pair is merged into its half, and the word is
written in a later cycle in which no pulse reads that bank.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - cycle
     - step
     - waits for
   * - t
     - FIFO head taken into ``commit_address`` and ``commit_data``,
       ``env_pending`` set
     - no commit pending
   * - m >= t + 1
     - merge read, bank enabled with ``we_in`` low
     - a cycle without a pulse read
   * - m + 1
     - the word passes the channel mux (``mrg_data``) into ``merge_word``
       through ``u_write_port.u_merge_gate``
     -
   * - w >= m + 2
     - write of the new pair and the other half from ``merge_word``, FIFO
       entry popped
     - a cycle without a pulse read of that bank

An odd ``commit_address`` puts the pair in bits 127:64 and keeps
``merge_word[63:0]``, and an even one puts it in bits 63:0 and keeps
``merge_word[127:64]``. The merge path ANDs each channel's mux output with the
registered merge grant, so ``mrg_data`` is zero except in cycle m + 1 and does
not follow the pulse reads.

Commits stay serial and in APB order, because the head is taken only while no
commit is pending, so a commit's merge read sees every earlier commit's
write. A pulse that reads the word between the merge read and the write gets
the old word, which the interface already states (a read in cycle c returns
the word as left by the commits of the cycles before c). The FIFO's read
pointer advances only in the write cycle, so the write-path-idle bit stays 0
until the write is done. A reset of either domain between the merge read and
the write drops the commit like any posted write still in the FIFO. Table
commits are 2.4's.

The macro enables stay registered a cycle ahead, so the read-modify-write is
scheduled from next-state terms as well. The merge grant ``merge_read`` is
registered from the next cycle's merge request (``env_mrg_valid_next``) and
the next cycle's pulse read (the release term or ``remaining_next`` with
``next_word_next[0]``). Bank ``b``'s ``gen_bank[b].bank_enable`` is the OR of
its next-cycle read, merge and write terms, the write term taken from
``env_wr_valid_next`` and ``env_wr_bank_next``. A write whose bank is read in
its cycle keeps the bank enabled for that read and waits. Three assertions
stop the bench on an extra or missing macro cycle:

* ``enable_matches_request`` in each ``gen_bank``: the registered enable
  equals that cycle's read, merge read or write of the bank at every edge
  once the request is known.
* ``merge_matches_request`` in the reader: the registered grant equals a
  merge request in a cycle without a pulse read.
* ``one_request`` in ``write_port``: a merge read and a write are never
  requested in the same cycle.

A mutant that adds or drops one bank's read, merge or write term fails
``enable_matches_request`` of that bank (section `Checks of release 3.0`_).

Commit latency
--------------

The model has no commit timing of its own. The case generator runs every
case at write latencies of 12 to 60 core cycles (``WRITE_LATENCIES`` in
``model/gen_cases.py``), from the case edge k of the timed write to the
commit, and keeps only checks on which all of them agree. A latency of L
means that the model applies the write, once its macro is free, in the cycle
that ends at edge k + L + 1, the edge at which the macro writes the word. We
derive 3.0's shortest and longest latency from the RTL and show that both lie
in that range, so that every locked case still holds for 3.0.

The bench posts a timed write at case edge k, starts its setup phase at the
first ``pclk`` edge after k and completes it two ``pclk`` edges later, at
edge P, where the slave pushes it into the FIFO. ``pclk`` runs at 10 ns from
a phase of 3.37 ns, and ``core_clk`` rises first at half a period, so P lies
20.17 to 29.77 ns after edge k at 800 ps and 20.87 to 29.87 ns after it at
1,000 ps. At 800 ps P falls 0.23 or 0.63 ns before the next core edge, and at
1,000 ps 0.13 ns before it. The first core edge after P is therefore case edge
k + 26 to k + 38 at 800 ps and k + 21 to k + 30 at 1,000 ps.

From P on, both releases count core edges in the same way. The write
pointer's Gray copy enters the first synchronizer flop at the first core
edge after P and the second at the second, so the head is valid in the
cycle after it. The table counts edges after P with the FIFO empty and
``write_port`` idle.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - step
     - 2.4, edge after P
     - 3.0, edge after P
   * - write pointer in the first, second synchronizer flop
     - 1st, 2nd
     - 1st, 2nd
   * - head taken into the commit registers
     - 3rd
     - 3rd
   * - merge read
     -
     - 4th, or up to 3 later
   * - merge register loaded
     -
     - one edge after the merge read
   * - macro writes the word
     - 4th, or up to 2 later
     - two edges after the merge read, or 1 later
   * - commit, shortest and longest
     - 4th to 6th
     - 6th to 10th

2.4 wrote the pair in the cycle after the take, and the write waited only
while a pulse read its bank, at most two cycles (a read of the bank by the
playing pulse, then a release that starts in the same bank). 3.0 adds two
cycles for the merge read and the merge register and at most four cycles of
waits:

* The merge read waits at most three cycles. Envelope releases are at least
  4 cycles apart, because the clamp keeps starts 4 apart, and within a pulse
  at most every other pair opens a word, so there are at most three reads in
  any four consecutive cycles. Three in a row
  happen when the playing pulse opens a word in one cycle, a pulse with an
  odd start is released in the next, and its second pair opens a word in the
  cycle after. The fourth cycle is free.
* The write then waits at most one cycle. The merge cycle m has no read, so a
  pulse playing in it is at a pair that does not open a word, and two cycles
  later it is again at such a pair. A read in the write's first cycle m + 2
  needs a release in cycle m + 1 or m + 2, and in cycle m + 3 that pulse
  either reads the next word, which lies in another bank, or reads nothing.
  The next release comes 4 cycles after it at the earliest.
* Both can happen to one commit. When the merge read waits three cycles as
  in the first point, the next release can come 4 cycles after the one there,
  in the write's first cycle, and start in the commit's bank. That gives the
  longest wait, four cycles.

A random draw of release times, starts, lengths and banks through the
reader's and ``write_port``'s terms found no wait longer than three cycles for
the merge read and one for the write. An instrumented copy of the bench's
``apb`` run, whose collide case lands pair commits on reads of every bank,
saw all 284 commits posted into an empty FIFO write at the 6th to 8th edge
after P.

With the case-edge offsets above, the latency L in the generator's terms is:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``core_clk``
     - 2.4
     - 3.0, shortest
     - 3.0, longest
   * - 800 ps
     - 28 to 42
     - 30
     - 46
   * - 1,000 ps
     - 23 to 34
     - 25
     - 38

Both lie within 12 to 60 cycles at both clock settings, with 14 cycles to
spare at 800 ps. A first synchronizer flop that resolves late adds one edge in
silicon (47 and 39), and the simulator never shows it. The bench's timed
writes are at least 40 edges apart. Each is written within 48 edges of its
own edge, and the next one reaches the first synchronizer flop 66 edges after
that edge at the earliest, so every timed write finds the FIFO empty and
``write_port`` idle. The bench plays at 800 ps only (section
`Sign-off of release 2.1`_), and the 1,000 ps figures cover mode
``func_base``. The interface's row for an envelope read and a bank commit
gives the wait bound (interface specification, section Where requests meet).

Power estimate of release 3.0
-----------------------------

The configuration keeps 2.4's pulse-train window, 3,494.0 to 3,910.0 ns of
the workload run, 520 cycles at 800 ps, which ``make power-window`` checks
for 3.0 with ``WINDOW_CONFIG=signoff/medaka_pgc_wide.toml``. In it the
macros take energy only in the cycles in which they are clocked. By the kit's
Liberty every clock edge costs 1.345 pJ whatever ``ce_in`` holds, so a clocked
cycle costs 2.69 pJ, and every macro leaks 128.9 uW.

``wide/read_count.py`` counts the reads of that window from the locked
workload's case files (``make wide-read-count``). It takes the descriptors
from the setup file and the fires from the timed file, clamps each start as
the fire unit does, cuts each pulse at the next start, and counts a word read
at each pulse's first pair and at every pair that opens a word. Every fire
clocks both table macros once. Posted writes that can land in the window
would add a merge read and a write on one bank, or a cycle on both tables,
and the workload has none there. The script reads the edge energy and the
leakage from the kit's ``fakeram_256x128.lib`` and ``fakeram7_128x64.lib``
and checks that the configuration's window spans the train's 520 cycles. It
fails on a missing or unparsable file or line, and ``make
wide-read-count-test`` shows it failing on a copy of the cases with one timed
line broken.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - in the window (520 cycles, 416 ns)
     - count
     - power (mW)
   * - pulses fired (96 of 4 pairs, one of 48, one of 64)
     - 98
     -
   * - word reads (0.477 a cycle)
     - 248
     - 1.604
   * - table reads, both macros
     - 98 (196 macro cycles)
     - 1.267
   * - merge reads and bank writes
     - 0
     - 0
   * - leakage of eight banks and two tables
     -
     - 1.289
   * - macro power estimate
     -
     - 4.160

The 4-pair pulses of the workload all start on even pairs (0, 4, 8 and 12),
so they read two words each, and the long pulses read one word every second
cycle with no table reads. A sustained train of 4-pair pulses at the rated
spacing reads 0.5 to 0.75 words a cycle, by its start parities, which would
take 4.65 to 5.49 mW. Counted the same way, 2.4 read one bank per pair played
(496 reads) and comes to 6.80 mW against its measured 6.87 mW, so the count
misses about 1% of what the sign-off's power analysis gives the macros.

The goal is ``macro_power_mw`` at most the estimate plus 5%, 4.36 mW when
rounded down. It must also lie below 5.84 mW, 2.4's 6.87 mW less the leakage
of the eight macros that 3.0 drops, so that the saving in the reads is shown
and not only the leakage. The cells' share (``power_mw`` less
``macro_power_mw``) must be at most 20.4 mW, 2.4's 20.18 mW and 1% for layout
noise. That leaves 0.22 mW for 3.0's new logic, 128 more word flops than
2.4's first level, the 128-bit merge register and its path. Both registers
therefore load through clock gates, the word registers on a pulse read and
the merge register on a merge read, and the merge path takes the channel's
mux output only while a merge read is registered. Every figure rests on the
kit's abstract macro model, whose energy is the same for a read, a write and
an idle edge, so all of them are estimates.

Stated IR case of release 3.0
-----------------------------

The requirements give the stated IR case for 256x64 banks (2.5 mW for the
bank being read, 0.3 mW for each idle bank and 1.5 mW for each pulse-table
macro). Release 3.0 departs from them with a mapping of its own, because its
banks are 256x128. Each 256x128 bank counts as two 256x64 banks. The bank
being read draws 2 x 2.5 mW, since a read fetches all 128 bits, each idle bank
0.6 mW and each table 1.5 mW, all times 1.25 at 800 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stated case at 800 ps
     - 2.4 (mW)
     - 3.0 (mW)
     - 3.0 per um² (uW)
   * - bank being read
     - 3.125
     - 6.25
     - 4.45
   * - idle banks
     - 15 x 0.375
     - 7 x 0.75
     - 0.53
   * - tables
     - 2 x 1.875
     - 2 x 1.875
     -
   * - macros in all
     - 12.5
     - 15.25
     -

The case draws 2.75 mW more than 2.4's, and the bank being read keeps 2.4's
power density. Charging it as one read and one idle 256x64 (3.5 mW) would
spread it over twice 2.4's area at 2.49 uW/um², so a grid could pass that case
and fail the one the requirements mean. The cells draw their power in the
window, per instance from the sign-off run, as in 2.4, and the case must hold
3% on both rails. The sign-off's own IR drop runs at the window's power.

Floorplan of release 3.0
------------------------

3.0 keeps 2.4's outline, signal pins, regions, DDR fences, M8/M9 mesh and
clock settings. The eight banks stand in 2.4's four bank columns at 2.4's x
places, two banks to a column, with the west column of each pair in MY and
the east one in R0, so that the pins of a column pair face their shared
channel. Bank ``b`` takes the place of the two 2.4 banks whose pairs it holds
(``2b`` and ``2b + 1``): column ``2(b / 4) + (b / 2) mod 2``, the upper row
for even ``b``. Channel A's banks 0 to 3 therefore fill the west pair of
columns and channel B's banks 4 to 7 the east pair, and the channel logic
stays on 2.4's side. In core coordinates the bottom row starts at 21.6 um
over the tables, where 2.4's bottom row stood, and the upper row 84.24 um
above it (84 um rounded up to the 2.16 um grid), so the block's top edge is
at 189.84 um, under 2.4's 193.2 um. The table macros keep 2.4's places.

The 3.75 um over the block were cell rows in 2.4, under its top banks'
halo. A cell placed there would stand far from every channel and spare
island, and a placement blockage over them failed the placement check on
the taps under it, so the floorplan cuts those rows back to the control
strip and the east region before the taps go in. 2.4's grid serves
unchanged with the bank macro's name. The one-row shrink of the banks'
bottom halo while the grid is built still reaches the cell rail under the
bottom banks, which stand where 2.4's bottom row did, and falls inside the
lower banks' halo for the upper ones, where it changes nothing. The gate
placement of 2.4 is kept with ten gates in place of eighteen
(``wide/gates.tcl``), and 2.2's island plan and decap regions run on 3.0's
region outlines (``wide/with_regions.py``).

The write port's merge register takes the data of both channels' muxes, so
the placer puts it beside channel A's muxes. Left free, the commit
registers follow it, and the write FIFO's entries and write pointer follow
them, some 30 um into channel A and out of reach of the pclk spare flops,
which stand only in the control strip's islands (161 cells beyond 20 um in
the first layout). The gate stage therefore makes an inclusive region over
the strip from 60 to 112 um, the band where 2.4's FIFO stood under the gate
queue, and puts the FIFO's entries, write pointer and read-pointer
synchronizer and the commit registers in it. It is made after the island
plan has read the floorplan, and it is no fence, so 3.0's spare check takes
the two DDR regions alone as fences (``wide/spare_check.tcl``). A region
over the whole strip, or one for the pclk registers alone, cost 5 to 40 ps
of ``core_clk`` setup or left cells out of reach (run record, section Spare
reach and the control strip).

After routing, the tree stage's setup repair on placement parasitics can
leave a path short at SS: in the layout with the region the release's
address into bank 5's enable flop missed by 1.9 ps in the sign-off. A
scripted setup ECO on the routed database (``wide/setup_eco.tcl``, between
the trim and the fill) repairs setup at SS on extracted parasitics with a
margin of 5 ps, the DAC lanes untouched, and routes the changes.

The region costs cell power: with it the cells drew 20.535 mW over the
pulse train (run ``wide_2``), against 20.23 mW without it, over the goal of
20.4 mW (row V4), mostly in the clock tree and in the repair buffers. The
kit's SLVT cells draw 10 to 20% more internal power at TT than their RVT
twins, with about 6% more input capacitance, and each twin has the same
outline, pins and obstructions but for its threshold layer. A scripted
threshold-voltage recovery on the routed database
(``wide/vt_recovery.tcl``, between the setup ECO and the fill) therefore
moves each combinational SLVT cell whose worst path at SS has 25 ps of
slack or more to its RVT twin, or else its LVT twin, taking the swap back
where any path through the cell would keep less than 25 ps or its output
slew would pass half the kit's 320 ps limit. The margin is twice the tree
stage's 10 ps plus the 5.3 ps by which the sign-off read the worst path
below the flow on ``wide_2``. Flops, clock cells, the DAC lanes and the
spares keep their cells, so the tree, the lanes and the trim's hold stay as
they were, and a swap changes no wire. On the release's layout it moves
2,204 cells to RVT and 1,181 to LVT and keeps 2,614 candidates in SLVT,
with no slew or capacitance violation added.

Each channel keeps its address and enable registers, first mux level, word
registers and the banks' clock gates beside its banks, each gate within a few
um of its macro's ``clk`` pin, which now sits at the top corner of an 84 um
macro. The second level and the merge path lie between the channels and the
mixer. The cell area should change by about 1 to 2% (128 more word flops, a
128-bit merge register and their three clock gates in, half of the bank
decode and eight macro clock gates out), so 2.4's region densities are the
starting point.

Checks of release 3.0
---------------------

2.4's own checks run on 3.0's database with its macro list: ten macros and
ten gates in the gate check (``wide/gate_check.py``, which also counts each
macro kind), ten macro clock pins in the clock tree check, and the floorplan
check as it stands. The floorplan check does not count banks, so
``wide/bank_block.py`` holds the bank block against 2.4's final layout:
eight ``fakeram_256x128`` banks in 2.4's four columns, two to a column in
common rows, each column turned as in 2.4, banks 0 to 3 in channel A and the
top edge at or below 193.2 um. The stated IR case takes the
mapping above. The environment variable ``MACROS`` must be
``fakeram_256x128 fakeram7_128x64`` in every layout and timing session of 3.0,
because ``flow/config.mk`` exports 2.4's list, which the earlier releases
still need.

The bank enable assertion is shown to catch one bank's changed term. ``make
wide-enable-assert-test`` builds three mutants of the source, with bank 5's
write term dropped, a read term added to bank 2 and bank 6's merge term
dropped. In a bench run each must fail ``enable_matches_request`` of that bank
and of no other, while the unchanged source passes the same run. ``make
wide-enable-assert-test-bad`` takes the assertion out and must see the test
fail.

3.0's own bench patch adds, in existing runs, one case generated from the
model in the same way as the locked ones. Pair commits land on reads of their
word's bank at every read phase of a train while the train keeps playing the
word's other half, which must stay intact, and the new pair is played only
once the write path is idle. Two commits go to the two halves of one word back
to back, and a pulse whose first pair is the upper half of a word follows a
pulse that ends on a lower half. The patch adds and removes nothing else.

Sign-off of release 3.0
-----------------------

``signoff/medaka_pgc_wide.toml`` (name ``medaka_pgc-wide``, build folder
``build/medaka_pgc_wide``) includes the locked
``signoff/medaka_pgc_fast.limits.toml`` as it stands, with modes ``func``,
``func_base`` and ``shift``. No limits file is added. The design file is
2.4's, built from 3.0's source copy, with the two macro names of 3.0
(``wide/design_file.py``), and the configuration names their models
(``sim/fakeram_256x128.sv`` and ``sim/fakeram7_128x64.sv``). The ``[power]``
window is the pulse train, and the goals ``macro_power_mw`` and
``cell_power_mw`` hold the power in it as section `Power estimate of release
3.0`_ gives them. The crossing entries are 2.4's.

3.0's source copy takes the STATUS fix of section `Releases 1.0.1 to 2.4.1,
STATUS after an APB reset`_ after its own patches, and the layout is built
from that source. The earlier releases' inputs are not edited, and their
final DEFs rebuild byte for byte. 3.0's abstract must have 2.4's signal pins.

Releases 1.0.1 to 2.4.1, STATUS after an APB reset
==================================================

In releases 1.0 to 2.4 the synchronizer that brings the three sticky core
bits of STATUS into ``pclk`` (``u_status_sync`` in ``apb_slave``) is reset by
``apb_rst``. After ``presetn`` alone the first STATUS read that completes
without PSLVERR then shows late, sync_jump and sync_same as 0 for two
``pclk`` edges, although the core still holds them, and the next read shows
them again. The reset table above and the interface specification's STATUS
section ask for the core's values. The fix ties the synchronizer's reset to
0, as for the mute read-backs, so an APB reset leaves the core bits' copy as
it is. It is the patch ``status_fix/rtl.patch`` on each release's source,
and it changes nothing else.

Each laid-out release takes the fix as a metal-only ECO on its final
database, and the result is release 1.0.1, 1.1.1, 2.0.1, 2.1.1, 2.2.1, 2.3.1
or 2.4.1 with the function, outline, clocks and limits of the release it
comes from. In every one of them synthesis maps each stage's reset as a
``NOR2`` of the data (inverted) and ``apb_rst`` ahead of the flop's D.
Because apb_rst is 0 out of reset, moving the gate's ``apb_rst`` input onto
its data input gives the same next state out of reset and no reset, so the
six gates stay where they are and only seven nets change: the six data nets
and the ``apb_rst`` net that they leave. ``status_fix/status_eco.tcl`` finds
each gate from its flop, checks that it is a two-input AND or OR gate with
``apb_rst`` at its controlling level on one input, makes the six moves and
reroutes the seven nets, with the global route on M2 to M5.

Each new release's configuration is generated from its base release's
(``status_fix/status_config.py``): the same limits, modes, macros, crossings
and release goals, the source copy with the fix, the synthesis of that copy
with the base release's settings, and a frozen table that keeps every cell,
the clock tree, the pins and the outline of the base release's final DEF.
Its goals allow no cell added, removed, moved or resized and at most 14
rerouted nets, twice the seven planned. 3.0 takes the same patch in its
source and is laid out afresh (section `Sign-off of release 3.0`_).

Verification
============

The reference model, the testbench runs, the measured figures and what is not
yet covered are described in the verification document (Medaka-PGC
verification). The locked limits hold the two figures that the sustained
workload measures, samples per cycle and envelope latency (section `Pipeline
and leads`_).
