# ============================================================================
# timing.tcl - placed timing of one mode
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
read_db $flow_dir/placed.odb
set_wire_values
read_sdc constraints/$mode.sdc
read_level_sdc $mode
estimate_parasitics -placement

set report $flow_dir/timing_$mode.rpt

# Every endpoint must be constrained and every port timed.
with_output_to_variable setup_findings {check_setup -verbose}
if {[string trim $setup_findings] ne ""} {
    puts $setup_findings
    error "timing: check_setup is not clean in $mode"
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max >> $report
