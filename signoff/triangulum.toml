# ============================================================================
# triangulum.toml - sign-off configuration of the block
# ============================================================================
include = "signoff/triangulum.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/triangulum.v"
def = "build/flow/final/triangulum.def"
gds = "build/flow/final/triangulum.gds"

# Modes
[[mode]]
name = "func_w"
sdc = ["constraints/func_w.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/func_n.sdc"]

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
