# ============================================================================
# triangulum_two_lane_lp_mbist_density.toml - the kit's whole deck on the filled GDS
# ============================================================================
# Run with --only drc on the layout of the memory self-test level, which
# triangulum_two_lane_lp_mbist.toml signs off. The block's own configuration
# judges what the block owns; this one judges the kit's density and extra
# rules on the GDS with the fill that the flow draws. TopMetal2 is left empty for the
# chip grid, so the die-level rule TM2.c stays open here (signoff/pending);
# every other rule of the deck must pass.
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

# Decks
# The extra rules run here, although the block's configuration leaves them
# out for time, because the shipped GDS must meet the kit's whole deck and
# IHP allows no waiver. Their longest part runs about an hour on one core.
[decks]
extra_rules = true
density = true
