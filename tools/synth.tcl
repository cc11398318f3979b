# ============================================================================
# synth.tcl - synthesis of triangulum with gatesyn
# ============================================================================
# Inputs come from the environment, set by tools/tools.mk.

set top      $::env(TOP)
set lanes    $::env(LANES)
set out_dir  $::env(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow corner first, since the first library sets the units, and the
# macros' views last.
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count 4
set_flatten_separator /
set_design_rules -same_polarity

# Every register of the RTL stays under its own name, constant and equal ones
# too, so that the RTL check of sign-off can pair them.
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
read_rtl -top $top -parameter LANES=$lanes {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The clock mux is built from kit cells by hand and must reach the layout as
# written.
set mux_cells [get_cells -quiet $::env(CLOCK_MUX_CELLS)]
if {[llength $mux_cells] == 0} {
    error "no clock mux cells match $::env(CLOCK_MUX_CELLS)"
}
set_dont_touch $mux_cells

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_worst_slack -max > $out_dir/slack.rpt
