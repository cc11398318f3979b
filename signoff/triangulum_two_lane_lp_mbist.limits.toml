kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
# The block's share of the 3% static drop; the chip grid takes the other 2%
ir_drop_pct = 1

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func_w"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "clk_core"
modes = ["func_n"]
period_ns = 9.523
uncertainty_ns = [0.05, 0.2857]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_w"
period_ns = 7.142
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "clk_n"
period_ns = 9.523
uncertainty_ns = [0.05, 0.2857]

[[timing.clock]]
name = "clk_ring"
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "scan_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rx_*"
modes = ["func_w"]
input_ns = [0.0, 3.214]

[[timing.port]]
name = "rx_*"
modes = ["func_n"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "ref_*"
modes = ["func_w"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ref_*"
modes = ["func_n"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "can_*"
modes = ["func_w"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "can_*"
modes = ["func_n"]
output_ns = [0.0, 3.81]

[[timing.port]]
name = "gain_alarm"
modes = ["func_w"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "gain_alarm"
modes = ["func_n"]
output_ns = [0.0, 3.81]

[[timing.port]]
name = "ring_in_*"
modes = ["func_w", "func_n"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func_w", "func_n"]
output_ns = [0.0, 18.0]

[[goal]]
figure = "bench_cycles_per_sample"
max = 14.0

[[goal]]
figure = "bench_rx_to_can_cycles"
max = 4

[[goal]]
figure = "bench_ref_to_estimate_cycles"
max = 448

# Outline of the two-lane block at the starting utilization of 52% (cells
# and macros over the core), from the one-lane derivation with the two-lane
# cell area and its lane-local registers
[[goal]]
figure = "die_area_um2"
max = 3720000

# Power at the bench's sustained workload in mode W, the goal of the
# low-power derivative: 20% below the two-lane base of release 1.3
# (114.95 mW at the typical corner)
[[goal]]
figure = "power_mw"
max = 92.0

# Whole memory self-test of the ten macros, all at once, from the start
# write to done: 100 us in mode W
[[goal]]
figure = "bench_mbist_cycles"
max = 14000
