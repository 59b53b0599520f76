# METAL-ONLY TRIAL OF RELEASE 1.2 (not released)
# make spares-trial wires a spare inverter and a spare flop into a small change
# on a copy of release 1.2's final database, and runs the [frozen] check alone
# on it: the same cells in the same places, fill too, so that only the metal
# and via layers differ.
include = ["signoff/jst_spares.limits.toml"]
design = "build/eco/holdoff/design.json"

[files]
synth = "build/eco/holdoff/synth/jst.v"
def = "build/eco/spares/trial/trial.def"

[frozen]
start = "build/flow/results/asap7/jst/spares/6_final.def"
keep = ["base_layers"]

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
