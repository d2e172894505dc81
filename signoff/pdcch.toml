include = "signoff/pdcch.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pdcch.v"
def = "build/route/pdcch.def"
gds = "build/gds/pdcch.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The ready signals of the two streaming ports take the same share of the period as the data
# that they pace.
[[timing.port]]
name = ["dci_ready"]
modes = ["func_a", "func_b"]
input_pct = [0, 45]

[[timing.port]]
name = ["sym_ready"]
modes = ["func_a", "func_b"]
output_pct = [0, 55]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_a", "func_b"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["clk_core_a", "clk_core_b", "clk_rx_a", "clk_rx_b", "clk_ring", "clk_scan"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# COVERAGE EXCLUSIONS
# The mask walk stops at the K-th usable entry of the reliability order. With K = A + 24 <= 164
# that is entry 203 at N = 256 and entry 165 at N = 512 at most, and the walk reads two or three
# pairs ahead of it, so pairs 105 to 127 of N = 256 and 86 to 255 of N = 512 are never read.
[[coverage.exclude]]
module = "seq_reliability_rom"
text = ["10'h169:", "10'h16a:", "10'h16b:", "10'h16c:", "10'h16d:", "10'h16e:", "10'h16f:",
        "10'h17", "10'h256:", "10'h257:", "10'h258:", "10'h259:", "10'h25a:", "10'h25b:",
        "10'h25c:", "10'h25d:", "10'h25e:", "10'h25f:", "10'h26", "10'h27", "10'h28", "10'h29",
        "10'h2a", "10'h2b", "10'h2c", "10'h2d", "10'h2e", "10'h2f"]
reason = "entries of the reliability order beyond the furthest K-th usable entry (K <= 164) and the walk's read-ahead; the model's reliability walk over every A and level reaches entry 203 at N = 256 and 165 at N = 512"

[[coverage.exclude]]
module = "seq_planner"
text = ["default: state <= IDLE;"]
reason = "the state register holds only the eleven named codes of its four-bit type"

[[coverage.exclude]]
module = "verdict_unit"
text = ["(decoded_count == 8'hFF) ? decoded_count", "(pass_count == 8'hFF) ? pass_count"]
reason = "the counts restart at the last result of every CORESET, which has at most 36 candidates, so they never reach 255"

[[coverage.exclude]]
module = "polar_decoder"
text = ["if (parent[path] != 3'(path)) begin"]
reason = "the function is called only by an assertion, and this branch is taken only when that assertion fails"
