# ============================================================================
# triangulum_two_lane_lp_mbist_power_test.toml - power during a memory self-test
# ============================================================================
# Power and static drop while all ten macros are tested at once in mode W,
# run with --only power,ir on the layout that
# triangulum_two_lane_lp_mbist.toml signs off.
include = "signoff/triangulum_two_lane_lp_mbist.limits.toml"
design = "build/mbist/design.json"
patience = 3

[files]
synth = "build/mbist/synth/triangulum.v"
def = "build/mbist/flow/final/triangulum.def"
gds = "build/mbist/flow/final/triangulum.gds"

# Modes
[[mode]]
name = "func_w"
sdc = ["constraints/func_w.sdc", "constraints/mbist_func_w.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/func_n.sdc", "constraints/mbist_func_n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Power
# The bench's self-test run in mode W, over the first test of all ten
# macros, from the edge that accepts its start to DONE
[power]
mode = "func_w"
workload = "+test=latency +mbist=mode_w"
from_ns = "mbist_from_ns"
to_ns = "mbist_to_ns"
