# ============================================================================
# route_repair.tcl - repairs on the routed database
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

read_db $flow_dir/routed.odb
set_wire_values
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(CTS_TRUNK_LAYERS)

# Every mode is timed at both corners, as in the repairs before routing.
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

proc report_scenes {stage} {
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        puts [format "%s: %-11s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f ns" $stage $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The repair reads the extraction of the routed database that sign-off's
# extractor made (the stage routed-timing), because the router's own
# extractor read the late nets of this layout up to 0.4 ns faster. A scene's
# corner is the last word of its name.
foreach scene [get_scenes *] {
    set name [get_name $scene]
    set corner [lindex [split $name _] end]
    read_spef -corner $name $::env(ROUTED_EXTRACTION_DIR)/$corner.spef
}
report_scenes routed

global_route -start_incremental

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# Repair before the tree buffers a net for slew without a bound on the
# buffer's own loads, and can leave a buffer over the fanout limit. Each such
# driver gets a buffer beside it that takes the half of its loads farther
# from it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_fanout 8
set over {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > $max_fanout} {
        lappend over $net
    }
}

set split 0
foreach net $over {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set by_distance {}
    foreach iterm $loads {
        set load_box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x) + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)}]
        lappend by_distance [list $distance "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    }
    set far [lrange [lsort -integer -index 0 -decreasing $by_distance] 0 [expr {[llength $loads] / 2 - 1}]]
    set name "route_fanout_$split"
    insert_buffer -net [plain_name $net] -load_pins [lmap item $far {lindex $item 1}] \
        -buffer_cell $::env(ROUTE_FANOUT_BUFFER) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    puts "route_repair: [plain_name $net] had [llength $loads] loads, [llength $far] moved to $name"
    incr split
}
puts "route_repair: $split nets split under the fanout limit of $max_fanout"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Detailed routes of a few long nets came out far above their global
# routes, and their drivers, sized on global routes, miss setup. Those
# drivers are sized up or buffered on the extracted wires, the changed nets
# are routed again, and the stage repaired-timing extracts the result with
# sign-off's extractor.
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence {size buffer}
report_scenes route_repair

detailed_placement
check_placement
global_route -end_incremental
detailed_route \
    -output_drc $flow_dir/route_repair_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
set violations [detailed_route_num_drvs]
check_antennas
set antennas [ant::antenna_violation_count]
puts "route_repair: $violations routing violations, $antennas antenna violations"
report_check_types -max_slew -max_capacitance -max_fanout

save_stage repaired

if {$violations > 0 || $antennas > 0} {
    error "route_repair: $violations routing and $antennas antenna violations are left"
}
