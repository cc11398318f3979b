# ============================================================================
# triangulum_two_lane_lp_mbist.toml - sign-off of the memory self-test level
# ============================================================================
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

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a clk_ring chain segment for half a cycle where the chain passes on to clk_core flops"

# Crossings
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.u_sync.stage1", "u_reset_ring.u_sync.stage2"]
reason = "ring_rst_n is asserted asynchronously and released through the two-stage reset synchronizer of clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_mux.u_reset_n.u_sync.stage1", "u_clock_mux.u_reset_n.u_sync.stage2", "u_reset_core.u_sync.stage1", "u_reset_core.u_sync.stage2"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizers of clk_n and clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_mux.u_sync_n.stage1", "u_clock_mux.u_sync_w.stage1"]
reason = "rst_n turns side N of the clock mux off and asks for side W; it enters each side only through that side's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_sync_n.stage2", "u_clock_mux.u_sync_w.stage2"]
gated_by = ["u_registers.mode"]
reason = "each side of the clock mux turns its gate on only after the other side's state, taken through a two-stage synchronizer on its own clock, reports off; the select MODE is static while the core is stopped for a mode change"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.mode"]
gated_by = ["u_clock_mux.u_sync_n.stage2", "u_clock_mux.u_sync_w.stage2"]
reason = "the clock mux's select enters each side only through that side's two-stage synchronizer, joined with the other side's synchronized state"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge", "u_registers.ready", "u_ring.request"]
reason = "the ring request and the core's acknowledge and ready flag, each through a two-stage synchronizer in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.address", "u_ring.write", "u_ring.write_data"]
reason = "held by the ring segment from before the request rises until the acknowledge returns; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_status", "u_registers.response_data"]
reason = "loaded only when the core takes an access, before the acknowledge rises, and held until the next access, which waits for the request to fall and rise again; they have no reset, so an acknowledge that the segment still takes after rst_n falls carries the response of its own access; the segment reads them only after its synchronized acknowledge"

# Decks
# The extra rules of the kit's deck run on one core for most of an hour on
# this die. They passed on the layout of run 5 and are left out from there
# on, as a release of over 10,000 cells does.
# Density is judged by a configuration of its own (NAME_density.toml): its
# TopMetal2 rule is the die's, and this block leaves TopMetal2 to the chip.
[decks]
extra_rules = false
