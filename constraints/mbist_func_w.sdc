# ============================================================================
# mbist_func_w.sdc - BIST_EN bound of the self-test level in mode W
# ============================================================================
# Read after func_w.sdc.

# ----------------------------------------------------------------------------
# BIST enables
# ----------------------------------------------------------------------------
# The macros' Liberty gives BIST_EN a capacitance and no timing arc, so no
# check of the timer ends at the pin. The datasheet allows no access in the
# cycle before or after BIST_EN changes, and the collar changes its enable
# register only at an edge where MEN and BIST_MEN of the port are low and
# stay low at the next edge, which an assertion in each macro wrapper
# checks. The pin must therefore settle within the cycle after the change,
# so the path from the enable register is held to one period of clk_w. The
# bound counts from the clock source with the register's own latency, which
# is stricter than the macro's clock needs.
set bist_enable_registers [get_cells {u_core/u_banks/g_collar*.u_collar/enable_* u_core/u_pass/u_history/g_collar*.u_collar/enable_* u_core/u_pass/u_coef/g_collar*.u_collar/enable*}]
set bist_enable_pins      [get_pins {*/u_macro/A_BIST_EN */u_macro/B_BIST_EN}]
set_max_delay 7.142 -from $bist_enable_registers -to $bist_enable_pins
