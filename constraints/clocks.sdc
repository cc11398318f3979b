# ============================================================================
# clocks.sdc - source clocks, clk_core, uncertainty and derates
# ============================================================================
# The mode file sets core_source (the clock that clk_core follows) before it
# sources this file.

# ----------------------------------------------------------------------------
# Source clocks
# ----------------------------------------------------------------------------
create_clock -name clk_w    -period 7.142 [get_ports clk_w]
create_clock -name clk_n    -period 9.523 [get_ports clk_n]
create_clock -name scan_clk -period 40.0  [get_ports scan_clk]
create_clock -name clk_ring -period 40.0  [get_ports clk_ring]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# clk_core is created on the output of the last mux cell, so that the whole
# core tree below it has one name in every mode. It copies the source that the
# mode selects, and the case analysis in the mode file blocks the other two.
create_generated_clock -name clk_core \
    -source [get_ports $core_source] -master_clock $core_source \
    -combinational [get_pins u_clock_mux/u_clk_out/X]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
set setup_uncertainty [dict create \
    clk_w    0.2143 \
    clk_n    0.2857 \
    scan_clk 1.2    \
    clk_ring 1.2    ]

foreach clock_name {clk_w clk_n scan_clk clk_ring} {
    set_clock_uncertainty -setup [dict get $setup_uncertainty $clock_name] [get_clocks $clock_name]
    set_clock_uncertainty -hold  0.05 [get_clocks $clock_name]
}
set_clock_uncertainty -setup [dict get $setup_uncertainty $core_source] [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Clock relations
# ----------------------------------------------------------------------------
# The sources come from separate generators, and clk_ring from the chip's
# ring, so no two of them keep a phase. Behind the mux clk_w and clk_n are
# physically exclusive, because the case analysis lets only one reach
# clk_core. The group is declared with -allow_paths so that it removes no
# path: every crossing keeps the bound of the crossing constraints, and a
# crossing without a synchronizer shows up as a failing path. While shifting,
# the tester runs clk_ring beside scan_clk, and the chains pass from one to
# the other through lockup latches, on paths timed like any other.
set core_group [list clk_core $core_source]
set other_sources [lsearch -all -inline -not -exact {clk_w clk_n scan_clk} $core_source]
set_clock_groups -name unrelated_sources -asynchronous -allow_paths \
    -group $core_group \
    -group [lindex $other_sources 0] \
    -group [lindex $other_sources 1] \
    -group clk_ring

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05
