# Release 2.1 mode func: core_clk, fwd_i and fwd_q at 800 ps (1.25 GHz) (ps, fF)
set core_period 800
source [file join [file dirname [info script]] functional.sdc]
