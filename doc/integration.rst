==============================
Medaka-PGC integration notes
==============================

Medaka-PGC is one channel of the pulse generator, a flat ASAP7 block of 145 x
218 um that the chip places sixteen times, each beside its I/Q DAC pair. These
notes list what chip integration gets from the block and what the chip must
provide to it. The ports and their behaviour are in the interface
specification, and the sizes, budgets and their derivations in the
specification.

Hand-off views
==============

Every view is to be built by the Makefile from a clean checkout and the routed
database. The block is not signed off, so no view is delivered yet. Only the
merged layout exists, from run ``first_route``.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - view
     - content
     - status
   * - abstract (LEF)
     - outline, pins on M4 (east and west) and M5 (south), routing
       obstructions on M1 to M7, VDD and VSS pins on the M9 straps
     - not yet produced
   * - timing models (Liberty)
     - SS (0.63 V, 100 C) and FF, with the port budgets of the interface
       specification and the clock insertion to the port registers
     - not yet delivered, the DAC window is still open
   * - netlist (Verilog)
     - the routed netlist with scan chains stitched
     - not yet produced
   * - parasitics (SPEF)
     - extracted at SS and FF
     - not yet produced
   * - layout (GDS)
     - the merged block layout
     - built by run ``first_route``, not delivered
   * - constraints (SDC)
     - one set per mode (``func`` and ``shift``), arranged by clock and
       interface, with the forwarded clocks and the DAC window
     - not yet produced

Per-lane offset table
=====================

The table is not yet delivered, because the DAC lanes still miss their window
at every corner on the first routed layout (run record First route). The
project's ``lane-offsets`` check writes it from the final timing of the routed
block, and it will be committed with the run records, with its generator named
in the file, once the lanes meet the window. For each group (I and Q), each of
its 15 lanes (data bits 0 to 13 and the marker), each corner (SS and FF) and each
launch edge (rising and falling), it gives the earliest and latest arrival at
the pin relative to the group's forwarded clock edge at its pin, in ps, and the
margin left to ±30 ps. It also gives the forwarded clocks' duty cycle at the pin
for each group and corner. The timer checks the lanes against ±20 ps (the
window less 10 ps of uncertainty each way), and the table reports the raw
offsets against the full ±30 ps.

Envelope latency
================

The envelope latency measured in the testbench is 8 cycles (run
``+test=workload``, printed as ``FIGURE envelope_latency_cycles``), against
the specification's limit of 9. The bench counts from the release cycle that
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
  low for at least the minimum length of the specification (section Resets),
  in any order, with both ``core_clk`` and ``pclk`` running, because the
  block's registers reset on clock edges.
* The DAC front end ignores the lanes from the fall of ``core_rst_n`` until the
  first pulse after reset. The forwarded clocks are low in reset and restart
  with a full high phase.
* ``scan_mode`` and ``scan_en`` are 0 in functional mode.
* One sync goes to all sixteen channels, so that every channel samples it at
  the same ``core_clk`` edge. The block's registers sample it with 550 ps of input
  delay, so the chip's clock tree must keep the sixteen ``core_clk`` pins
  balanced and the sync path within that budget at every channel.

A sync load that changes the count empties the channel's queues and cuts the
pulse in play, so the sequencer should load a new time only while its channels
are idle and fire again afterwards. Loading the running count is harmless and
sets STATUS.sync_same, which software can use to check that the channels agree.

IR drop
=======

The static drop limit of 3% per rail applies to the chip as a whole, and the
drops of the chip's top metal and of the block add. The block's own grid is
designed to 2% (14 mV of the nominal 0.7 V) in the stated case, and the chip
keeps its part (bumps and top-metal distribution) to 1%. The block's sign-off
run checks the block alone against 3% with every bank at 2.5 mW, so the chip's
analysis must add the block's measured drop to its own.

The block is fed only at bump sites on M9, with a 50 um bump pitch and VDD and
VSS alternating. Its M9 straps run north-south in VDD/VSS pairs every 25 um, so
a bump column lands on a pair wherever a tile sits in y, provided the tiles'
x origin is on the bump grid.

Tiling
======

The outline is 145 x 218 um (31,610 um²), with the long edges east and west, so
sixteen channels stack north-south in a column of about 3.56 mm with their DAC
pairs along the east side.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins
   * - east
     - the I group centred 20 um above mid-height and the Q group 20 um below,
       each contiguous in bit order with the forwarded clock in the middle
   * - west
     - ``core_clk`` at mid-height, APB north of it, ``core_rst_n``, fire and
       sync south of it
   * - south
     - the 18 scan pins at the west end
   * - north
     - none

Tiles are placed in R0 only, so that every channel has the same pin order and
the same grid alignment. A gap of at least 5 um between tiles carries the scan
nets from each tile's south edge to the west, which puts the column at 16 x 218
+ 15 x 5 = 3,563 um. The M8 and M9 straps continue across the gaps.
