# ============================================================================
# triangulum_two_lane_lp_mbist_power_n.toml - power of the memory self-test level in mode N
# ============================================================================
# The sign-off command measures power in one mode a configuration, so mode N
# has this one, run with --only power,ir on the layout that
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
# The bench's sustained workload in mode N, counted from the end of the
# alarm hold after the mode change to the last reference sample
[power]
mode = "func_n"
workload = "+test=workload +mode=n"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
