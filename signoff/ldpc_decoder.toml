include = "signoff/ldpc_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/ldpc_decoder/synth/ldpc_decoder.v"
def = "build/ldpc_decoder/final/ldpc_decoder.def"
gds = "build/ldpc_decoder/final/ldpc_decoder.gds"

[timing]
max_slew_ns = 0.120

# scan ports in the functional mode: the chains are held by scan_en low, and the shift budget of 30% applies
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]
