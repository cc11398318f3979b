# ============================================================================
# extracted_timing.tcl - routed timing at both corners
# ============================================================================
# Each corner reads the parasitics that flow/extraction.tcl wrote for it.
# The database is the routed or ECO layout, whose stage has ended, so this
# reading changes no layout.

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------
# The setup script reads the slow views without a corner, which the timer
# refuses once corners are defined, so its reads are sent to the slow corner.
define_corners slow fast
rename read_liberty read_liberty_of_corner
proc read_liberty {file} {
    read_liberty_of_corner -corner slow $file
}
source [file join [file dirname [info script]] setup.tcl]
rename read_liberty {}
rename read_liberty_of_corner read_liberty

read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
}

read_db $::env(TIMING_DB)

set flow_mode [file rootname [file tail $::env(FLOW_SDC)]]
set_mode $flow_mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_level_sdc $flow_mode

set slow_views [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set fast_views [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
foreach mode $::env(REPAIR_MODES) {
    read_sdc -mode $mode constraints/$mode.sdc
    read_level_sdc $mode "" -mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_views
    define_scene ${mode}_fast -mode $mode -liberty $fast_views
}
foreach mode [concat $::env(REPAIR_MODES) $flow_mode] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A scene's corner is the last word of its name (slow, func_n_slow).
foreach scene [get_scenes *] {
    set name [get_name $scene]
    set corner [lindex [split $name _] end]
    read_spef -corner $name $::env(EXTRACTION_DIR)/$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set stage $::env(TIMING_STAGE)
foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts [format "%s: %-11s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f ns" $stage $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
        [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}

source [file join [file dirname [info script]] macro_outputs.tcl]
report_macro_outputs $stage

if {[info exists ::env(BIST_HOLD_PINS)] && $::env(BIST_HOLD_PINS) ne ""} {
    source [file join [file dirname [info script]] bist_hold.tcl]
    set bist_groups [bist_hold_groups]
    puts [format "%s: bist hold, worst pin %.3f ns over %d pins" $stage \
        [bist_hold_worst [concat {*}[dict values $bist_groups]]] [llength [concat {*}[dict values $bist_groups]]]]
    bist_hold_report $stage
}
report_clock_latency -corner slow -clock {clk_core clk_ring}
report_clock_latency -corner fast -clock {clk_core clk_ring}
report_check_types -max_slew -max_capacitance -max_fanout

set report $::env(EXTRACTION_DIR)/paths.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -format end > $report
report_checks -path_delay min -scene fast -group_path_count 5 -format end >> $report
report_checks -path_delay max -scene slow -fields {fanout cap slew} -digits 4 >> $report
report_checks -path_delay min -scene fast -fields {fanout cap slew} -digits 4 >> $report
