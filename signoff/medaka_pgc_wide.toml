# Release 3.0: release 2.4 with the envelope memory in eight
# fakeram_256x128 banks in place of sixteen fakeram_256x64, laid out on
# release 2.4's frame and signed off at 800 ps (mode func) and 1,000 ps
# (mode func_base) under release 2.1's limits. Power and IR drop are taken
# over the workload's pulse train, as for 2.4. The spares enter at layout
# and need no entry here: with scan_en held at 0 each spare flop is a
# register of constant next state that reaches no compared output.
include = "signoff/medaka_pgc_fast.limits.toml"
name = "medaka_pgc-wide"
design = "$wide/design.json"

[vars]
wide = "build/medaka_pgc_wide"

[files]
synth = "$wide/synth/medaka_pgc.v"
def = "$wide/final/medaka_pgc.def"
gds = "$wide/final/medaka_pgc.gds"

# Pulse train of the workload run at 800 ps: from core_clk edge 4368, the
# edge before the first fire is taken, to edge 4888, where the last
# marker falls. Written from playing/power_window.py, which make
# power-window compares with this window.
[power]
from_ns = 3494.0
to_ns = 3910.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["fast/func.sdc"]

[[mode]]
name = "func_base"
sdc = ["fast/func_base.sdc"]

[[mode]]
name = "shift"
sdc = ["fast/shift.sdc"]

# Power in the pulse train
# The macros: at most the specification's estimate from the word and table
# reads of the pulse train (4.160 mW, wide/read_count.py) plus 5%, which is
# also below release 2.4's 6.87 mW less the leakage of the eight macros
# that 3.0 drops (5.84 mW)
[[goal]]
figure = "macro_power_mw"
max = 4.36

# The cells, at most release 2.4's 20.18 mW and 1% in the same window
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 20.4

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_write_fifo.write_gray*"]
reason = "Gray write pointer of the APB write FIFO, into core_clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_fifo.read_gray*"]
reason = "Gray read pointer of the APB write FIFO, into pclk through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.gen_entry*"]
reason = "FIFO entries are written on pclk and read on core_clk only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_port.late$*", "u_write_port.sync_jump*", "u_write_port.sync_same*"]
reason = "sticky status bits of the core domain, levels read by APB through one two-flop synchronizer each; the pattern of late stops at the register's own name, so that it leaves late_mute out"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func", "func_base"]
reason = "asynchronous reset pins, each into a reset synchronizer in both clock domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode scan_mode routes the reset pins past the synchronizers, so the tester drives both resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_port.mute*"]
reason = "the core's mute bit, a level read back by APB through a two-flop synchronizer without reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_port.late_mute*"]
reason = "the core's late-mute bit, a level read back by APB through a two-flop synchronizer without reset"
# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL leaves scan_in unread and ties scan_out low"

# DAC flops
[[timing.offset]]
name = ["u_ddr_i.rise_q*", "u_ddr_i.fall_q*", "u_ddr_i.clock_*", "u_ddr_q.rise_q*", "u_ddr_q.fall_q*", "u_ddr_q.clock_*"]
reason = "the DAC lanes are timed against their forwarded clock at the pins, so these flops follow their own clock lane and not the mean arrival of core_clk"


