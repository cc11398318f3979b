# ============================================================================
# final.tcl - fill cells, supply connections and final views
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/$::env(ROUTED_STAGE).odb
set_wire_values

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_level_sdc [file rootname [file tail $::env(FLOW_SDC)]]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
set final_dir $flow_dir/final
file mkdir $final_dir

write_db  $final_dir/$top.odb
write_def $final_dir/$top.def
write_sdc $final_dir/$top.sdc

# The plain netlist leaves the fill out. The physical one holds it with the
# supply pins, which are the only pins that fill cells have.
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/$top.v
write_verilog -include_pwr_gnd $final_dir/${top}_fill.v
