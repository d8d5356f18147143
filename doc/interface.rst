====================
Medaka-PGC interface
====================

This page specifies what is seen at the ports and registers of
``medaka_pgc``. It is written so that the testbench and the reference model can
be built from it alone. The design itself is explained in the specification.
Release 2.4 gates the clocks of the macros and of the carrier's step delay,
and no port, register or cycle seen here changes from release 2.3. Only its
scan chains differ (integration notes, section Release 2.4).

We number ``core_clk`` rising edges. count(e) is the value that the time
counter holds in the cycle that starts at edge e, and "cycle c" is the time
between edges c and c+1. A signal "sampled at edge e" is its value just before
that edge. An internal reset "is seen at edge e" when the registers sample it
asserted at that edge.

Ports
=====

The module header lists the ports in this order. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output sees 10 fF. Input and output delays count
from the mean clock arrival at the registers, except for the DAC lanes, which
count against their forwarded clock at the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - port
     - dir
     - width
     - clock
     - timing at the port
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz (1.0 or 1.25 GHz with release 2.1)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - active low, minimum low time in the specification, section Resets
   * - ``fire_valid``
     - in
     - 1
     - core_clk
     - 400 ps input delay
   * - ``fire_index``
     - in
     - 7
     - core_clk
     - 400 ps input delay
   * - ``fire_time``
     - in
     - 32
     - core_clk
     - 400 ps input delay
   * - ``fire_ready``
     - out
     - 1
     - core_clk
     - 400 ps output delay, register output
   * - ``sync_load``
     - in
     - 1
     - core_clk
     - 550 ps input delay
   * - ``sync_time``
     - in
     - 32
     - core_clk
     - 550 ps input delay
   * - ``pclk``
     - in
     - 1
     -
     - 100 MHz
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - active low, same minimum as ``core_rst_n``
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - 4 ns input delay
   * - ``paddr``
     - in
     - 16
     - pclk
     - 4 ns input delay, byte address
   * - ``pwdata``
     - in
     - 32
     - pclk
     - 4 ns input delay
   * - ``prdata``
     - out
     - 32
     - pclk
     - 4 ns output delay, register output
   * - ``pready``
     - out
     - 1
     - pclk
     - 4 ns output delay
   * - ``pslverr``
     - out
     - 1
     - pclk
     - 4 ns output delay, OR of three registers (the transfer's error,
       ``apb_rst`` and ``apb_core_rst``)
   * - ``scan_en``
     - in
     - 1
     - static in func
     - 20% of the period in shift. Test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 bypasses the four reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - shift: chain 0 pclk, 1 to 7 core_clk
     - 20% of the period. Unused in the RTL
   * - ``scan_out``
     - out
     - 8
     - as ``scan_in``
     - 20% of the period. Tied to 0 in the RTL
   * - ``dac_i_data``
     - out
     - 14
     - fwd_i
     - ±30 ps of the forwarded edge at the pin, both edges
   * - ``dac_i_mark``
     - out
     - 1
     - fwd_i
     - as ``dac_i_data``
   * - ``dac_i_clk``
     - out
     - 1
     -
     - forwarded clock, 47 to 53% duty cycle at the pin
   * - ``dac_q_data``
     - out
     - 14
     - fwd_q
     - as ``dac_i_data``
   * - ``dac_q_mark``
     - out
     - 1
     - fwd_q
     - as ``dac_i_data``
   * - ``dac_q_clk``
     - out
     - 1
     -
     - as ``dac_i_clk``

APB
===

Transfers
---------

The slave is APB3 without PSTRB and PPROT. A transfer has a setup phase
(``psel`` = 1, ``penable`` = 0) of one ``pclk`` cycle and an access phase
(``psel`` = 1, ``penable`` = 1) that lasts until ``pready`` = 1. ``prdata`` and
the transfer's error are registers, loaded at the ``pclk`` edge that ends the
setup phase. ``pslverr`` is that error, and it is also 1 in every access cycle
in which ``apb_rst`` or ``apb_core_rst`` is asserted.

* A read completes with ``pready`` = 1 in the first access cycle.
* A write with an error from its setup phase completes in the first access
  cycle and has no effect.
* Any other write is posted into the four-entry write FIFO. ``pready`` is 0 in
  every access cycle in which the FIFO is full, as seen from ``pclk``, and the
  write completes and is posted in the first access cycle with ``pready`` = 1.
* A transfer in an access cycle in which ``apb_rst`` or ``apb_core_rst`` is
  asserted completes in that cycle with ``pslverr`` = 1 and no effect. This
  holds for a write still waiting and for a read or a write in its first
  access cycle. Such a read returns the ``prdata`` loaded at its setup, or 0
  while ``apb_rst`` is asserted. So a STATUS read whose setup phase ends at the
  edge before the first one that sees ``apb_core_rst`` shows ``core_reset`` 0.

The FIFO is full from ``pclk``'s view until the core's read pointer has crossed
back, so after four quick writes the fifth waits for at least the time that the
core needs to apply the first one plus the pointer crossing.

PSLVERR
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - access
     - read
     - write
   * - any, while ``apb_rst`` or ``apb_core_rst`` is asserted
     - PSLVERR
     - PSLVERR
   * - ``paddr[1:0]`` not 0
     - PSLVERR
     - PSLVERR
   * - envelope or pulse table window
     - PSLVERR (write-only)
     - posted
   * - ID, CONFIG
     - OKAY
     - PSLVERR
   * - STATUS
     - OKAY
     - posted
   * - CONTROL (from release 1.1)
     - OKAY
     - posted
   * - any other address
     - PSLVERR
     - PSLVERR

A transfer that completes with PSLVERR sets STATUS.error unless ``apb_rst`` is
asserted. ``prdata`` is 0 for every read that completes with PSLVERR, with one
exception: a read of ID, STATUS, CONFIG or CONTROL while only ``apb_core_rst``
is asserted returns the register's value, so that software can see
STATUS.core_reset.

Address map
-----------

Addresses are bytes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - address
     - content
   * - 0x0000 to 0x7FFF
     - envelope memory, write-only. Sample s (0 to 8191) at 4 * s
   * - 0x8000 to 0x87FF
     - pulse table, write-only. Word i (0 to 3) of descriptor n (0 to 127) at
       0x8000 + 16 * n + 4 * i
   * - 0xC000
     - ID, read-only
   * - 0xC004
     - STATUS, read, write 1 to clear
   * - 0xC008
     - CONFIG, read-only
   * - 0xC00C
     - CONTROL, read and write (from release 1.1; release 1.0 answers PSLVERR)
   * - anything else
     - PSLVERR

Registers
---------

ID (0xC000) reads 0x4D50_4743, "MPGC" in ASCII.

STATUS (0xC004). Bits 31:7 read 0. Writing 1 to bit 1, 2, 3, 4 or 5 clears
that sticky bit, and writing 0, or writing bits 0, 6 and 31:7, has no effect.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 36 30

   * - bit
     - name
     - kind
     - set when
     - reset by
   * - 0
     - ``write_idle``
     - live
     - the write FIFO is empty as seen from ``pclk``, which means that every
       posted write has been applied
     - reads 1 after reset, either value while either reset is seen
   * - 1
     - ``late``
     - sticky, core
     - a fire's start was moved by the clamp
     - ``core_rst``
   * - 2
     - ``sync_jump``
     - sticky, core
     - a sync load changed the count
     - ``core_rst``
   * - 3
     - ``sync_same``
     - sticky, core
     - a sync load equalled the running count
     - ``core_rst``
   * - 4
     - ``lost``
     - sticky, pclk
     - writes may have been lost: ``apb_core_rst`` was first seen while the
       pclk side still counted a posted write as pending (``write_idle`` was 0
       in the cycle before, or a write was posted in it)
     - ``apb_rst``
   * - 5
     - ``error``
     - sticky, pclk
     - a transfer completed with PSLVERR while ``apb_rst`` was not asserted
     - ``apb_rst``
   * - 6
     - ``core_reset``
     - live
     - ``apb_core_rst`` is asserted
     -

The pclk copy of the FIFO's read pointer lags the core by up to 3 ``pclk``
cycles (its Gray register and two synchronizer flops). So ``lost`` can also be
set for a write that the core applied just before its reset, but it is never
missed for a write that was lost.

The core bits (1 to 3) reach ``pclk`` through two-flop synchronizers without
reset, one per bit, ``write_idle`` through the synchronized read pointer, and
``core_reset`` is ``apb_core_rst`` itself. A read whose setup phase ends 40 ns
or more after the core event shows it.

A STATUS write goes through the FIFO like a memory write. Bits 4 and 5 are
cleared at the ``pclk`` edge at which the write completes. Bits 1 to 3 are
cleared when ``write_port`` takes the entry, after every earlier write has been
applied. A set event in the same cycle as the clear of its bit wins, and the bit
stays set. The cleared core bits cross through their own synchronizers, which
can lag the read pointer by one ``pclk`` cycle, so the read that first shows
``write_idle`` = 1 may still show an old core bit, and the read after it shows
the cleared value.

CONFIG (0xC008) holds the build parameters. The other bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - bits
     - field
     - value
   * - 4:0
     - ``QUEUE_DEPTH``
     - 16
   * - 12:8
     - ``LEAD_ENV``
     - 9
   * - 20:16
     - ``LEAD_CARRIER``
     - 19
   * - 28:24
     - ``LEAD_GATE``
     - 4

CONFIG reads 0x0413_0910.

CONTROL
-------

CONTROL (0xC00C, from release 1.1) holds the channel mute and, from release
2.3, the late mute. Bits 31:2 read 0, and writing them has no effect.

.. list-table::
   :header-rows: 1
   :widths: 6 14 50 30

   * - bit
     - name
     - function
     - reset by
   * - 0
     - ``mute``
     - 1 silences every lane and marker of both groups, 0 lets pulses through
     - ``core_rst`` (reads 0 after reset)
   * - 1
     - ``late_mute``
     - 1 lets a late event set ``mute`` (from release 2.3)
     - ``core_rst`` (reads 0 after reset)

A CONTROL write goes through the FIFO like a STATUS write, in APB order with
the memory writes, and takes effect in the core when ``write_port`` takes the
entry. If it is taken at ``core_clk`` edge T, the pair launched at edge T+1 is
the last with the old setting and the pair launched at T+2 the first with the
new one (section `DAC port`_). While muted, every lane and marker is 0, as
outside a pulse, and the forwarded clocks keep running. Fires, queues, the
time counter, STATUS and every latency are as without the mute. A pulse that
plays while muted is consumed as usual and ends at its own last pair.

While ``late_mute`` is 1 in the core, the event that sets STATUS.late also
sets ``mute``, at the same edge and exactly as a CONTROL write of 1 taken at
that edge would. The event is a fire whose start the clamp moved, either
because it was too close or passed or because it was held back behind the
previous start. A fire accepted at edge a with a moved start sets both bits at
edge a+4, so the pairs launched from edge a+6 on are silent, whichever pulse
they belong to. The pulse in play and every queued pulse are cut with the
moved one, although they are on time, and the channel stays silent until a
CONTROL write clears ``mute``. ``late_mute`` itself stays 1, so a later late
fire mutes the channel again. With ``late_mute`` at 0 a late fire plays as in
release 2.2.

For example, take count(e) = e, a pulse of 120 pairs playing from edge 980,
a fire accepted at edge 1000 for start 1100 and a second at edge 1001 for
1050. The second is held back to 1104 (section `Where requests meet`_), so it
is late, and STATUS.late and ``mute`` are set at edge 1005. The playing pulse
sends its pairs up to the one launched at edge 1006 and is silent from edge
1007. The first fire, although on time, and the held-back one play silent
from 1100 and 1104, and so does every pulse after them until software clears
``mute``. With ``late_mute`` at 0 the same fires play pairs 0 to 3 of the first
pulse at 1100 to 1103 and the second pulse from 1104.

A CONTROL write taken at the edge at which a late event sets ``mute`` loses
to the set for bit 0, as a STATUS set wins over its clear, and still loads
bit 1. The ``late_mute`` that decides is the value held before that edge. So
with ``late_mute`` at 1, a write of 0 taken at that edge leaves CONTROL at 1
(muted, late mute off), and with ``late_mute`` at 0, a write of 2 taken there
leaves CONTROL at 2 and mutes nothing until the next late event. For example,
with ``late_mute`` at 1 and a pulse playing, a late fire accepted at edge 1596
sets ``mute`` at edge 1600. A write of 0 taken at edge 1600 then leaves the
pair of edge 1601 audible and every pair from edge 1602 on silent.

A CONTROL read returns ``mute`` and ``late_mute`` through one two-flop
synchronizer each into ``pclk``. For a write taken at edge T, or a late event
that sets ``mute`` at edge T, a read whose setup phase ends at the fourth
``pclk`` edge after T or later shows the change, one that ends at the third
may, and one that ends at the second or earlier does not. The read that first
shows ``write_idle`` = 1 after a write may still show the old value, and every
read after it shows the new one. The synchronizers have no reset, so a read
right after ``presetn`` alone returns the values that the core holds.

Releases 1.1 to 2.2 read bit 1 as 0 and ignore writes to it. Software made for
them that writes ones into the unused bits (0xFFFFFFFF or 0xFFFFFFFE, for
example) turns late mute on in release 2.3, and its next late fire then mutes
the channel. Such software must write bit 1 as 0.

Memory windows
==============

Both memory windows are write-only. ``write_port`` applies the writes in the
core domain, one FIFO entry at a time and in APB order, through staging
registers, so that every macro write is a whole 64-bit envelope word or a whole
128-bit descriptor. A reset of either domain clears the staging registers to
zero, so an odd sample written alone after a reset commits {odd data, 0}, and a
word 3 written alone commits {word 3, 0, 0, 0}.

Envelope. Sample s is written at 4 * s with data {Q[31:16], I[15:0]}, both
signed Q1.15. A write to an even sample is held in the even staging register.
A write to an odd sample s commits the word {odd data, held even data} to word
w = s >> 1 (bank ``w[3:0]``, row ``w[11:4]``). The held value is that of the
last even-sample write, whatever its address. For example, writes to 0x0028
(sample 10) and then 0x0034 (sample 13) commit {sample 13, sample 10} to word 6.
Software normally writes sample 2w and then 2w+1.

Pulse table. Words 0, 1 and 2 of a descriptor are held in three staging
registers, each holding the last write to that word index, whatever its
descriptor number. A write to word 3 of descriptor n commits all 128 bits
{word 3, held word 2, held word 1, held word 0} to row n of both table macros
in one cycle. The descriptor layout is in the specification, section Descriptor
layout.

A commit waits while its macro is read (section `Where requests meet`_). The
FIFO's read pointer advances when the head entry is finished: a held word or a
STATUS write in the cycle that ``write_port`` takes it, a commit in the cycle
its write goes to the macro. Hence ``write_idle`` = 1 means that every posted
write is in the memories. Software must see ``write_idle`` = 1 before it fires
a descriptor that it has just rewritten or whose envelope it has just rewritten.

Fire
====

A fire is accepted at edge a when ``fire_valid`` = 1 and ``fire_ready`` = 1 are
sampled at edge a. The inputs are registered at that edge, and ``now`` is
count(a). If edge a also samples a sync load, ``now`` is ``sync_time``. While
``fire_ready`` is 0 the inputs are ignored and the sequencer may change them.

``fire_ready`` is a register. Its value in cycle c+1, which decides acceptance
at edge c+2, is 1 exactly when ``core_rst`` is not asserted in cycle c and, for
each of the three queues,

::

   used(c) - leaving(c) + pending(c) + fire_ready(c) + 1 <= QUEUE_DEPTH
   leaving(c) = used(c) != 0 && signed(count(c) - head_due(c)) >= -3

where ``used(c)`` counts the queue's entries in cycle c (an entry counts until
the end of its release cycle), ``head_due(c)`` is the due time of the queue's
head, ``pending(c)`` counts the fires accepted at edges c-3 to c that have not
been discarded, and ``fire_ready(c)`` is the register's value in cycle c. The
counts are those of cycle c, before a flush at edge c+1. A head counted as
leaving is released by cycle c+4 and has left before the push of a fire
accepted at edge c+2, which comes at edge c+6, so a push never goes into a full
queue. The specification derives the depth from this rule (section Queue
depth).

The accepted fire reads the pulse table in cycle a+1, is clamped in cycle a+2
and pushed into the three queues at edge a+4. Its start s is fixed by the clamp
(specification, section Fire, clamp and due times). The start is registered at
edge a+3, and a moved start sets STATUS.late in the core at edge a+4. If no
count-changing sync intervenes, pair 0 leaves the pins at edge a + (s - now).
For example, a fire accepted at edge 100 with count(100) = 5000 and
``fire_time`` = 5040 plays its first pair from edge 140.

Sync
====

``sync_load`` and ``sync_time`` are sampled and registered at edge e. A load is
ignored when edge e sees ``core_rst``. After a load sampled at edge e,
count(e + k) = ``sync_time`` + k for every k >= 1.

If ``sync_time`` equals count(e), nothing changes and STATUS.sync_same is set.
Otherwise STATUS.sync_jump is set, and the following happens at edge e+1 (the
load edge):

* The three queues are emptied.
* Every fire accepted at an edge before e and not yet pushed is discarded, and
  its credits return.
* The pulse in play ends. Pairs launched at edges e+1 and e+2 are unchanged,
  and the lanes and markers are 0 from the pair launched at edge e+3.
* The previous-start flag of the clamp is cleared.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - fire accepted at
     - outcome when edge e samples a count-changing load
   * - e-4 or earlier
     - already pushed. Its entries are emptied with the queues, and a pulse
       already playing is cut as above
   * - e-3
     - discarded before its push. Its STATUS.late, if moved, is set at edge
       e+1, four edges after its acceptance as for any fire, and stays set.
       With ``late_mute`` at 1 it sets ``mute`` at that edge too
   * - e-2, e-1
     - discarded. They never set STATUS.late
   * - e
     - belongs to the new time. ``now`` = ``sync_time``, and it is clamped
       with the previous-start flag already cleared
   * - e+1 and later
     - normal, with ``now`` in the new time (count(e+1) = ``sync_time`` + 1)

A load in each of two consecutive edges is judged each against the count that
it sees. For example, loads of 5000 at edges 10 and 11 give count(11) = 5001,
so the second load changes the count and flushes again.

DAC port
========

A pulse with start s and length L plays pairs k = 0 to L-1. Pair k is launched
at the edge E with count(E) = s + k: its even sample and the markers are on the
pins from E, and its odd sample from the falling edge after E. The I lanes carry
the 14-bit two's complement I value of each sample, the Q lanes the Q value.
Outside a pulse, every lane and marker is 0. ``dac_x_mark`` is 1 for the whole
pair while a pulse with ``mark_x`` = 1 plays, whatever ``enable_x`` is.
While CONTROL.mute is 1 in the core, every lane and marker is 0 as well. A
CONTROL write taken by ``write_port`` at edge T, or a late event that sets
``mute`` at edge T, sets both samples of the pair launched at edge T+2 and of
every pair after it, until the next CONTROL write takes effect the same way.
A backward sync or the wrap of the counter does not change that. For a pulse in play with start s and count(T) = t, the
change applies from its pair t + 2 - s on.

The forwarded clock of each group is high after the rising edge of ``core_clk``
and low after the falling edge, launched by the same cells as its lanes. The
lanes change with both edges of it (edge-aligned) and switch within ±30 ps of
the forwarded edge at the pin, on rising and falling edges, at SS and FF. The
receiver must provide its own sampling delay. The duty cycle at the pin is 47
to 53%.

In reset every lane and marker is 0 and both clocks are low (section `Resets at
the ports`_).

During scan shift and capture the lanes and forwarded clocks carry no data and
may show pulses of a few picoseconds, because each lane is built from a flop and
its complementary twin, and shifting loads both with unrelated values. The same
holds at power-up before the first reset. The DAC must ignore the port during
test, and the block must see a core reset (``core_rst_n`` low for at least
40 ns) after test and before the first pulse.

Resets at the ports
===================

Let A be the first edge at which the core registers see ``core_rst`` (the
second or third ``core_clk`` edge after ``core_rst_n`` falls) and B the first
edge at which they no longer see it (the fifth or sixth edge after
``core_rst_n`` rises).

* ``fire_ready`` is 0 from cycle A. A fire accepted at edge A or earlier that
  has not played is dropped, and the pulse in play stops.
* The pair launched at edge A is sent whole, even and odd sample. From edge A+1
  to the falling edge after it the lanes and markers carry no sample, and each
  forwarded clock either has one last full high phase or stays low. From the
  falling edge after A+1 every lane and marker is 0 and the clocks are low. So
  the DAC must ignore the lanes from the time ``core_rst_n`` falls, and no
  clock phase is ever short.
* Sync loads sampled at edges A to B-1 are ignored.
* count(B-1) = 0 and count(B) = 1. A sync sampled at edge B takes effect.
* ``fire_ready`` is 1 from cycle B, so the first fire can be accepted at edge
  B+1.
* The forwarded clocks' first rising edge is launched at edge B+1 and their
  first high phase is a full one. The lanes stay 0 until a pulse plays.

On the APB side, ``apb_core_rst`` is seen from the second or third ``pclk`` edge
after ``core_rst_n`` falls to the fifth or sixth edge after it rises, and
``apb_rst`` likewise for ``presetn``. A transfer whose setup phase ends at an
edge that sees either reset completes with PSLVERR. The posted writes still in
the FIFO when either reset comes are lost, and STATUS.lost records a loss caused
by ``core_rst_n``. ``presetn`` alone leaves the core running, so pulses and
fires go on and only the write path is emptied.

CONTROL.mute and CONTROL.late_mute are cleared by ``core_rst`` only, at edge
A. ``presetn`` alone keeps them, so a muted channel stays muted through it,
and the first CONTROL read after it returns the values held before it. A
CONTROL write still in the FIFO when either reset comes is lost like any
posted write. The specification's section Channel mute gives each case.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a fire and a table commit for the same descriptor
     - The fire reads in cycle a+1 after its acceptance at edge a, and a commit
       never shares a cycle with a read. The fire sees every commit made before
       cycle a+1 and none after, and always a whole descriptor, old or new, never half. Which
       one is free unless software waits for ``write_idle`` = 1 after the write
       to word 3 before firing
   * - a fire and staged, uncommitted table words
     - The fire reads the old descriptor. Staging never changes the table
   * - a table commit and fires at consecutive edges
     - The commit waits until a cycle without a table read. The run of
       back-to-back fires ends once the queues fill
   * - an envelope read and a bank commit
     - The read wins and the commit waits one cycle or more (at most two). A
       read of word w in cycle c returns w as left by the commits of the cycles
       before c. If both address the same word in the same cycle, the read
       returns the old word. In release 3.0 a commit reads the bank row of
       words 2v and 2v+1 (v = w >> 1) in a cycle without any envelope read,
       waiting at most three cycles, and writes the row back with its word in
       a cycle without a read of that bank, waiting at most one more, so it
       waits at most four cycles in all
   * - two writes to one word or descriptor
     - Applied in APB order, the last one wins
   * - interleaved writes to words 0 to 2 of two descriptors
     - Each staging register keeps the last write to its word index, and the
       word 3 write commits those values to its own descriptor
   * - APB and a core reset
     - Transfers complete with PSLVERR and no effect and set STATUS.error.
       Posted writes still in the FIFO are lost and set STATUS.lost
   * - APB and ``presetn``
     - Transfers complete with PSLVERR, ``prdata`` 0, no effect, and
       STATUS.error stays 0
   * - a sync load and queued pulses
     - A count-changing load empties the queues and cuts the pulse in play
       (section `Sync`_). An equal load changes nothing
   * - a sync load and fire acceptances at nearby edges
     - As the table in section `Sync`_
   * - a fire whose start has passed or is too close
     - Its start is moved to now + 23 and STATUS.late is set. For example, with
       now = 1000 a fire for 990 or 1010 plays at 1023. A fire 2^31 or more
       cycles ahead counts as passed
   * - fires out of start order
     - A start less than 4 cycles after the previous start, including one
       before it, is moved to the previous start + 4 and sets STATUS.late. For
       example, a fire at now = 1000 for 1100 then one at now = 1001 for 1050:
       the second plays at 1104
   * - a release while a pulse plays
     - The new pulse takes over on all three paths at its pair 0, and the old
       one is cut there. In the example above, pairs 0 to 3 of the first pulse
       play at 1100 to 1103. A pulse of length 0 cuts the playing pulse and
       plays nothing
   * - a STATUS write and a sticky event
     - The event wins. A bit set in the same cycle as its clear stays set
   * - a fire long after the last one
     - The previous-start flag clears 17 cycles before the previous start
       plays, so a fire after any idle time, however long, is only moved if it
       is late. For example, after 3e9 idle cycles a fire for count + 100 plays
       at count + 100 with STATUS.late clear
   * - a fire after a backward sync
     - A count-changing load clears the flag. After a load from 1,000,000 to 0,
       a fire for 1,000 plays at 1,000
   * - a sync load at edge B, the first edge out of core reset
     - It takes effect
   * - a CONTROL write and a pulse in play
     - The pulse keeps its timing and is muted or unmuted from the pair
       launched two edges after ``write_port`` takes the write. For example, a
       pulse at 1000 of 64 pairs with a mute taken at count 1008 plays pairs
       0 to 9 and is silent for pairs 10 to 63
   * - a CONTROL write and memory writes
     - Applied in APB order. A mute written after a table reload takes effect
       after the reload's last word is applied
   * - a CONTROL write and a STATUS write
     - Independent. A CONTROL write clears no STATUS bit and a STATUS write
       leaves ``mute`` and ``late_mute`` as they are
   * - a late fire with ``late_mute`` at 1
     - The late event sets ``mute`` with STATUS.late, and every pair from two
       edges later on is silent, the pulse in play and the queued ones
       included (section `CONTROL`_)
   * - a CONTROL write and a late event at the same edge
     - The set of ``mute`` wins, the write still loads ``late_mute``, and the
       ``late_mute`` held before the edge decides
