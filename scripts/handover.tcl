# ============================================================================
# handover.tcl - delays of the final layout for the handover bench
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The setup script reads the slow views without a corner, which the timer
# refuses once corners are defined, so its reads are sent to the slow corner.
define_corners slow fast
rename read_liberty read_liberty_of_corner
proc read_liberty {file} {
    read_liberty_of_corner -corner slow $file
}
source [file join [file dirname [info script]] .. flow setup.tcl]
rename read_liberty {}
rename read_liberty_of_corner read_liberty

read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
}

set out_dir $::env(HANDOVER_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $flow_dir/final/$top.odb
set_wire_values

set ::clock_tree_built 1
read_sdc constraints/func_w.sdc
set_propagated_clock [all_clocks]

# Both gates switch in the bench, so the case analysis that holds them in
# the mode is lifted. The drive and load of the ports stay.
unset_case_analysis [get_pins u_clock_mux/u_gate_w/u_cell/GATE]
unset_case_analysis [get_pins u_clock_mux/u_gate_n/u_cell/GATE]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/$top.spef
read_spef $out_dir/$top.spef

# ----------------------------------------------------------------------------
# Delays by corner
# ----------------------------------------------------------------------------
# The flops' reset arcs come out as 0, because the timer leaves them out.
# The bench asserts no reset during a handover.
foreach corner {slow fast} {
    write_sdf -corner $corner -divider / -digits 4 $out_dir/${top}_$corner.sdf
    puts "handover: wrote $out_dir/${top}_$corner.sdf"
}
