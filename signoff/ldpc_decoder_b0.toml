include = "signoff/ldpc_decoder.limits.toml"
name = "ldpc_decoder-b0"
design = "design.json"

[files]
synth = "build/ldpc_decoder/synth/ldpc_decoder.v"
def = "build/ldpc_decoder_b0/final/ldpc_decoder.def"
gds = "build/ldpc_decoder_b0/final/ldpc_decoder.gds"

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = ["clk", "apb_clk"]
uncertainty_ns = [0.010, 0.021]

# scan ports in the functional mode: the chains are held by scan_en low, and the shift budget of 30% applies
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { REVISION = "B0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { REVISION = "B0" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[frozen]
start = "build/ldpc_decoder/final/ldpc_decoder.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO of A0's routed database: function, macros, pins and the clock tree stay"

[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / placed_cells"
max = 3.0

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "only the ID register drives read data above bit 15, and these bits of its value are 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONFIG, the only writable register, has no field at bit 7 or above bit 10"
