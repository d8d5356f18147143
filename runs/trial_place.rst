Trial placement
===============

The trial netlist through detailed placement, first at ``QUEUE_DEPTH`` 8 (commit 2a45b9c)
and then at the frozen RTL with its held outline (commit c1542a6). Timing is at SS in mode
``func`` with ideal clocks, placement parasitics, scan flops, clock gates, the 5% derates
(10% on the SRAM views) and 30 ps of setup uncertainty.

=================================== =============== ===============
figure                              QUEUE_DEPTH 8   frozen RTL (16)
=================================== =============== ===============
synthesized cells                   21,949          25,102
placed instances (taps included)    28,984          32,833
core_clk WNS                        +36.9 ps        +20.1 ps
core_clk TNS                        0               0
utilization after placement         58.4%           58%
=================================== =============== ===============

The worst core_clk endpoints of the frozen RTL at placement::

    Endpoint                                                Required Actual  Slack
    u_ddr_i.fall_q[0]$_SDFF_NP0_/SE (SDFLx1_ASAP7_75t_R)      409.0  388.9   20.1 (MET)
    u_ddr_i.fall_q[2]$_SDFF_NP0_/SE (SDFLx1_ASAP7_75t_R)      409.0  388.9   20.2 (MET)
    ...
    u_ddr_i.fall_q[1]$_SDFF_NP0_/SE (SDFLx1_ASAP7_75t_R)      409.2  388.3   21.0 (MET)
    u_fire_unit.on_time_clamp$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.7  896.0   31.7 (MET)

The first group is ``scan_en`` into the falling-edge DDR flops. The constraints leave
``scan_en`` free in ``func`` and time it at 20% of the period, so that hold repair also
covers the shift paths, and a falling-edge flop gives it half a period. In shift mode the
same path has the whole 10 ns. The first logic path is the fire unit's on-time compare
(a 32-bit wrapped subtract of the fire time and the count, with its sign).

Before repair, the synthesis estimate of the trial netlist showed three classes of deep
logic, all of which placement repair closed:

- the first stage of each multiplier, a 16 x 8 partial product with its compression
  (about 22 gates, with input bits fanning out 19 to 35 ways);
- the CORDIC stages, two 19-bit add or subtract chains in series;
- the fire unit's clamp compare and the due-time subtract, whose select fanned out
  unbuffered to 20 loads.

They stay the first place to look if the clock tree or routing eats the margin. The
placed WNS is within the 5% of the period that the trial aimed for.
