include = "signoff/medaka_pgc.limits.toml"
design = "design.json"

[files]
synth = "build/medaka_pgc/synth/medaka_pgc.v"
def = "build/medaka_pgc/route/final.def"
gds = "build/medaka_pgc/final/medaka_pgc.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
