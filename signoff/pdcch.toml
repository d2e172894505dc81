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

# CLOCK-DOMAIN CROSSINGS
# The selects are held by case analysis in each functional mode, and shift runs on one clock,
# so neither adds a crossing.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "rst_ring_n"]
modes = ["func_a", "func_b"]
reason = "each domain's reset is asserted at once and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_reset.stage2", "u_clock_reset.u_rx_reset.stage2", "u_clock_reset.u_ring_reset.stage2"]
modes = ["func_a", "func_b"]
reason = "a domain's synchronized reset, read as a running flag by each other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["slot_toggle"]
reason = "slot boundary, a level change on the east port, into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_switch.chain_a_token", "u_clock_reset.u_core_switch.chain_b_token",
        "u_clock_reset.u_rx_switch.chain_a_token", "u_clock_reset.u_rx_switch.chain_b_token"]
reason = "ownership token of a clock switch, read by the other source's chain on its falling edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_switch.chain_b_enable", "u_clock_reset.u_rx_switch.chain_b_enable"]
to = ["u_clock_reset.u_core_switch.u_ack_sync.stage1", "u_clock_reset.u_rx_switch.u_ack_sync.stage1"]
reason = "source B in use, acknowledged on the switch output's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.beat_count_gray"]
reason = "Gray count of written beats, rx to core; one bit changes per beat"

[[crossing]]
scheme = "synchroniser"
from = ["u_estimator.release_toggle", "u_symbol_buffer.core_active"]
reason = "buffer release as a toggle, and the core's active flag, core to rx"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_toggle", "u_ring.status_last", "u_ring.u_core_port.config_last", "u_ring.u_core_port.status_toggle"]
reason = "toggle and acknowledge of the configuration and status handshakes between ring and core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_held"]
to = ["u_ring.u_core_port.config_pending"]
reason = "held while its toggle is unacknowledged, and loaded on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_port.status_held"]
to = ["u_ring.status_capture"]
reason = "held while its toggle is unacknowledged, and captured on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["slot_number"]
to = ["u_verdict.slot_current"]
reason = "stable from the slot toggle's change, and loaded on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_core_switch.chain_a_enable", "u_clock_reset.u_core_switch.chain_a_select2",
        "u_clock_reset.u_core_switch.chain_a_select3", "u_clock_reset.u_core_switch.chain_b_enable",
        "u_clock_reset.u_core_switch.chain_b_select2", "u_clock_reset.u_core_switch.chain_b_select3",
        "u_clock_reset.u_rx_switch.chain_a_enable", "u_clock_reset.u_rx_switch.chain_a_select2",
        "u_clock_reset.u_rx_switch.chain_a_select3", "u_clock_reset.u_rx_switch.chain_b_enable",
        "u_clock_reset.u_rx_switch.chain_b_select2", "u_clock_reset.u_rx_switch.chain_b_select3"]
to = ["u_clock_reset.u_core_switch.hold", "u_clock_reset.u_core_switch.hold_count",
      "u_clock_reset.u_rx_switch.hold", "u_clock_reset.u_rx_switch.hold_count"]
reason = "the hold window reads a chain's select stages only together with that chain's enable, which is low whenever the output runs from the other source, and a chain's enable changes half a cycle before the output's rising edge on the same source; each mode times its own source's half-cycle path"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_rx_switch.u_ack_sync.stage2", "u_ring.ring_out_q"]
to = ["scan_out"]
reason = "ends of scan chains, whose outputs are read only in shift mode, where one scan clock drives every chain"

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

# HAND-OFF VIEWS
# The committed copies of make handoff's text views
[[rebuilt]]
committed = "handoff/release-1.0/pdcch_*.sdc"
built = "build/handoff/pdcch_*.sdc"

[[rebuilt]]
committed = "handoff/release-1.0/pdcch_*.lib"
built = "build/handoff/pdcch_*.lib"

[[rebuilt]]
committed = "handoff/release-1.0/pdcch.lef"
built = "build/handoff/pdcch.lef"

[[rebuilt]]
committed = "handoff/release-1.0/latency/*"
built = "build/handoff/latency/*"

[[rebuilt]]
committed = "handoff/release-1.0/pdcch_views.rst"
built = "build/handoff/pdcch_views.rst"
