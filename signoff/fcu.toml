# Sign-off of the unit

include = "signoff/fcu.limits.toml"
design = "designs/fcu.json"
patience = 4

[files]
synth = "build/fcu/1_synth.v"
def = "build/fcu/final.def"
gds = "build/fcu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
