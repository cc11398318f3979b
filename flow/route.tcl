# ============================================================================
# route.tcl - global routing, antenna repair and detailed routing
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
source [file join [file dirname [info script]] setup.tcl]
rename read_liberty {}
rename read_liberty_of_corner read_liberty

read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
}

read_db $flow_dir/cts.odb
set_wire_values
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(CTS_TRUNK_LAYERS)

# Every mode is timed at both corners, as in the repair after the tree.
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
# Macro outputs
# ----------------------------------------------------------------------------
# The tree stage buffers every macro output over MACRO_OUTPUT_MAX_CAP at its
# pin, and the loads are judged again once hold repair has added its cells.
# Global-route estimates of these nets read 20 to 30% below extraction, and up
# to half, so the judgement goes by placement estimates, as after the tree.

source [file join [file dirname [info script]] macro_outputs.tcl]

proc report_scenes {stage} {
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        puts [format "%s: %-11s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f ns" $stage $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The tracks are those of the floorplan. Global routing leaves part of each
# layer to the detailed router, most of Metal2 and Metal3, because crowded
# lower layers slow detailed routing down.
foreach adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layers share
    set_global_routing_layer_adjustment $layers $share
}

# The router accepts gcells over their adjusted capacity where tracks are
# still free, so its congestion report is read after each global route, and
# any overflow ends the run before detailed routing.
set congestion_report $flow_dir/congestion.rpt

proc check_overflow {} {
    global congestion_report flow_dir
    set gcells 0
    set tracks 0
    if {[file exists $congestion_report]} {
        set stream [open $congestion_report]
        foreach {all over} [regexp -all -inline {congestion:(\d+)} [read $stream]] {
            if {$over > 0} {
                incr gcells
                incr tracks $over
            }
        }
        close $stream
    }
    puts "global_route: overflow of $tracks tracks in $gcells gcells"
    if {$gcells > 0} {
        write_db $flow_dir/global_route.odb
        error "route: global routing left $gcells gcells over capacity, see $congestion_report"
    }
}

file delete $congestion_report
global_route \
    -congestion_report_file $congestion_report \
    -verbose
check_overflow

# ----------------------------------------------------------------------------
# Hold on global routes
# ----------------------------------------------------------------------------
# Placement estimates load long port nets far above their routes, which made
# short scan paths from the ports look safe for hold. Hold is repaired again
# on the global routes, and the routes follow the new cells.
estimate_parasitics -global_routing
global_route -start_incremental
set bist_hold [expr {[info exists ::env(BIST_HOLD_PINS)] && $::env(BIST_HOLD_PINS) ne ""}]
if {$bist_hold} {
    source [file join [file dirname [info script]] bist_hold.tcl]
    bist_hold_repair global_route $::env(ROUTE_HOLD_MARGIN) global_routing
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
estimate_parasitics -placement
buffer_macro_outputs global_route
detailed_placement
file delete $congestion_report
global_route -end_incremental
check_overflow

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement
check_antennas
puts "route: [ant::antenna_violation_count] antenna violations after global routing"

estimate_parasitics -global_routing
report_scenes global_route
write_db $flow_dir/global_route.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc $flow_dir/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

set violations [detailed_route_num_drvs]
check_antennas
set antennas [ant::antenna_violation_count]
puts "route: $violations routing violations, $antennas antenna violations"

# A route left open ends with knots that the router can still untie from
# its own wires, and its unfinished nets show as antenna faults. One more
# call goes on from there, and the antennas are repaired on the wires it
# leaves.
if {$violations > 0 || $antennas > 0} {
    detailed_route \
        -output_drc $flow_dir/route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    check_antennas
    if {[ant::antenna_violation_count] > 0} {
        repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
        check_placement
        detailed_route \
            -output_drc $flow_dir/route_drc.rpt \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -verbose 1
        check_antennas
    }
    set violations [detailed_route_num_drvs]
    set antennas [ant::antenna_violation_count]
    puts "route: $violations routing violations, $antennas antenna violations after a second round"
}

if {$bist_hold} {
    bist_hold_report route
}

# Timing on extracted wires is read by a stage of its own, with sign-off's
# extractor (flow/extraction.tcl, flow/extracted_timing.tcl).
save_stage routed

if {$violations > 0 || $antennas > 0} {
    error "route: $violations routing and $antennas antenna violations are left"
}
