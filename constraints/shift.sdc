# ============================================================================
# shift.sdc - scan shift, clk_core from scan_clk
# ============================================================================
set mode        shift
set core_source scan_clk
set here        [file dirname [info script]]

source [file join $here clocks.sdc]

# ----------------------------------------------------------------------------
# Mode selection
# ----------------------------------------------------------------------------
# scan_mode at 1 selects scan_clk at the test mux, so neither gated source
# reaches clk_core, and scan_en at 1 holds every scan flop on its scan input.
# A side input at its controlling value blocks every path through the cell,
# so these paths are false under static sensitization ("Timing Analysis of
# Logic-Level Digital Circuits Using Uncertainty Intervals", chapter II,
# section B.1).
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
