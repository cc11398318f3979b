# ============================================================================
# worst_paths.tcl - worst setup paths of the final layout by unit
# ============================================================================
source [file join [file dirname [info script]] .. flow setup.tcl]

set report_dir $::env(WORST_PATHS_DIR)
set mode       $::env(WORST_PATHS_MODE)
set count      $::env(WORST_PATHS_COUNT)
file mkdir $report_dir

read_db $flow_dir/final/$top.odb

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The slow corner's extraction from the stage after routing
read_spef $::env(EXTRACTED_DIR)/slow.spef

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# The unit of a pin is its instance's hierarchy, cut to three levels. A port
# is its own unit, and a cell of the top level is in top.
proc unit_of {name} {
    set parts [split $name /]
    if {[llength $parts] == 1} {
        return port
    }
    set levels [lrange $parts 0 end-2]
    if {[llength $levels] == 0} {
        return top
    }
    return [join [lrange $levels 0 2] /]
}

proc location_of {pin} {
    global block unit
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set inst [$block findInst [get_full_name [$pin instance]]]
        lassign [$inst getLocation] x y
    }
    return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# The timer gives the worst paths of each path group, and the table keeps the
# worst of all groups.
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin   [get_property $path endpoint]
    set start     [get_full_name $start_pin]
    set end       [get_full_name $end_pin]
    lassign [location_of $start_pin] start_x start_y
    lassign [location_of $end_pin]   end_x end_y
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    lappend rows [list [get_property $path slack] $start $end [unit_of $start] [unit_of $end] \
        $start_x $start_y $end_x $end_y $distance]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

set table [open $report_dir/worst_${mode}.tsv w]
puts $table [join {rank slack_ns start end start_unit end_unit start_x start_y end_x end_y distance_um} \t]
set rank 0
foreach row $rows {
    incr rank
    lassign $row slack start end start_unit end_unit start_x start_y end_x end_y distance
    puts $table [join [list $rank [format %.3f $slack] $start $end $start_unit $end_unit \
        [format %.1f $start_x] [format %.1f $start_y] [format %.1f $end_x] [format %.1f $end_y] \
        [format %.0f $distance]] \t]
}
close $table

report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/worst_${mode}.rpt

if {$rank == 0} {
    error "worst_paths: no path found in $mode"
}
puts "worst_paths: $rank paths of $mode in $report_dir/worst_${mode}.tsv"
