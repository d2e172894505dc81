kind = "block"
kit = "asap7"
# The requirements' 50,000 instances are an estimate. At the planned 16 processing elements per
# path the first synthesis gave 161,972 cells, and the specification's planned size was corrected
# to about 160,000 synthesized cells (Specification, Size). The ceiling is twice that size.
cells = 320000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                  # M8 and M9 belong to the top's grid
top_supply_layer = "M7"

[power]
mode = "func_a"                   # macro power is given at 1.0 GHz
macro_mw.fakeregfile_128x64 = 4.0 # symbol buffer
macro_mw.fakeram7_128x64 = 3.0    # LLR buffers
macro_mw.fakeram7_64x256 = 9.0    # path-LLR store

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps.

[[timing.clock]]
name = "core_a"
modes = ["func_a", "func_b", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_b"
modes = ["func_a", "func_b", "shift"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "rx_a"
modes = ["func_a", "func_b", "shift"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.12207]

[[timing.clock]]
name = "rx_b"
modes = ["func_a", "func_b", "shift"]
period_ns = 8.138
uncertainty_ns = [0.010, 0.24414]

[[timing.clock]]
name = "ring"
modes = ["func_a", "func_b", "shift"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

[[timing.clock]]
name = "scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS

[[timing.port]]
name = ["sym_data*", "sym_valid", "sym_first", "sym_last"]
modes = ["func_a", "func_b"]
input_pct = [0, 45]

[[timing.port]]
name = ["dci_data*", "dci_valid", "sleep_req", "sleep_wake"]
modes = ["func_a", "func_b"]
output_pct = [0, 55]

[[timing.port]]
name = ["ring_in*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func_a", "func_b"]
output_ns = [0.0, 10.0]

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_verdict_cycles"   # worst slot, from the sym_last handshake to the last CRC result
max = 32000

[[goal]]
figure = "bench_decode512_cycles" # worst 512-bit candidate
max = 1500

[[goal]]
figure = "bench_sleep_latency_cycles"  # last CRC result to sleep_req
max = 4

# OUTLINE
# Utilization of 52% in a 1.3:1 rectangle, from the first synthesis at the RTL freeze: a core of
# 289.06 x 222.48 um inside a 4 um margin (Specification, Floorplan).

[[goal]]
figure = "die_area_um2"
max = 68500
