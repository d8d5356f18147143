# Release 2.1 mode func_base: release 2.0's 1,000 ps clocks (1.0 GHz) (ps, fF)
# The same constraints as mode func, with the crossing and reset-pin bounds
# still at 800 ps.
set core_period 1000
source [file join [file dirname [info script]] functional.sdc]
