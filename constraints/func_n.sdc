# ============================================================================
# func_n.sdc - mode N, clk_core from clk_n
# ============================================================================
set mode        func_n
set core_source clk_n
set here        [file dirname [info script]]

source [file join $here clocks.sdc]

# ----------------------------------------------------------------------------
# Mode selection
# ----------------------------------------------------------------------------
# scan_mode at 0 holds the test mux on the functional side, and scan_en at 0
# holds every scan flop on its functional input. The gate of the clk_w side
# is held closed and that of the clk_n side open, as the mux holds them once
# the handover to N has ended. A side input at its controlling value blocks
# every path through the cell, so these paths are false under static
# sensitization ("Timing Analysis of Logic-Level Digital Circuits Using
# Uncertainty Intervals", chapter II, section B.1).
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_clock_mux/u_gate_n/u_cell/GATE]
set_case_analysis 0 [get_pins u_clock_mux/u_gate_w/u_cell/GATE]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
