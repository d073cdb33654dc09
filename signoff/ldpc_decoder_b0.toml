include = "signoff/ldpc_decoder.limits.toml"
name = "ldpc_decoder-b0"
design = "design.json"
# Time-outs are tripled. The rtl check's read of this RTL writes 3.6 GB of netlist and ran past its
# 15 minutes in a whole run of r23 with four jobs beside it.
patience = 3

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

# scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronizers for its scan twin and stitches 32 chains by location, which the RTL and the synthesized netlist lack"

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

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift test_mode bypasses the reset synchronizers, so each reset is a plain input of its chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through two flops of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request", "u_link.acknowledge"]
reason = "request and acknowledge of the four-phase loop between apb_clk and clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_registers.config_hold", "u_link.status_hold"]
reason = "CONFIG and the status words are held while the request and acknowledge are high, and each side captures them only on the synchronized handshake"
