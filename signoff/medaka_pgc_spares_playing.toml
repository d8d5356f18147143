# Release 2.2's final database, with power and IR taken over the workload's pulse train.
# The spares enter at layout and need no entry here: with scan_en held at 0 each spare flop
# is a register of constant next state that reaches no compared output.
include = "signoff/medaka_pgc_fast.limits.toml"
name = "medaka_pgc-spares-playing"
design = "$spares/design.json"

[vars]
spares = "build/medaka_pgc_spares"

[files]
synth = "$spares/synth/medaka_pgc.v"
def = "$spares/final/medaka_pgc.def"
gds = "$spares/final/medaka_pgc.gds"

[power]
# Workload run at 800 ps: core_clk edge 4368, one before the first fire is taken, to edge 4888, where the last marker falls
from_ns = 3494.0
to_ns = 3910.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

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
from = ["u_write_port.late*", "u_write_port.sync_jump*", "u_write_port.sync_same*"]
reason = "sticky status bits of the core domain, levels read by APB through one two-flop synchronizer each"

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


