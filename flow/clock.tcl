# ============================================================================
# clock.tcl - clock trees, repair after the tree and legalization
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

read_db $flow_dir/placed.odb
set_wire_values

# The mode of the flow's constraints is named after their file. The other
# modes join once the tree stands.
set flow_mode [file rootname [file tail $::env(FLOW_SDC)]]
set_mode $flow_mode
read_sdc $::env(FLOW_SDC)
read_level_sdc $flow_mode

set block [ord::get_db_block]

# Regions that hold units through placement alone are let go before the
# tree, so that hold cells can join their registers.
if {[info exists ::env(UNIT_PLACE_REGIONS)] && $::env(UNIT_PLACE_REGIONS) ne ""} {
    release_units $::env(UNIT_PLACE_REGIONS)
}

# ----------------------------------------------------------------------------
# Trunk rule and layers
# ----------------------------------------------------------------------------
# Nets of the tree that reach no register or macro are the trunk. They keep to
# the trunk layers at double width and spacing.
create_ndr -name CLOCK_TRUNK -width *2 -spacing *2
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(CTS_TRUNK_LAYERS)

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Only clk_core and clk_ring get trees. The mux cells stay as they are, so
# clk_core starts on the output of the test mux.
set core_net [get_full_name [get_nets -of_objects [get_pins $::env(CORE_CLOCK_PIN)]]]
set ring_net [get_full_name [get_nets -of_objects [get_ports clk_ring]]]

# Nets behind the clock gates of the core get trees of their own first, so
# that the tree from the root then balances their gates against the rest
# with the time behind each gate. The gates of the mux stay out, as the mux
# does, and so do the spare clock gates, whose outputs drive no sink.
set gated_nets {}
foreach inst [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1"] {
    if {[string match $::env(CLOCK_MUX_CELLS) [get_full_name $inst]]} continue
    if {[string match spare_* [get_full_name $inst]]} continue
    lappend gated_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
}

# The placer leaves each gate beside the logic of its enable, up to 1 mm
# from its registers, and the tree below it would start there. Each gate
# moves to the centre of its registers first, which the enable net, with
# the whole cycle to spare, takes up instead. A gate that CLOCK_GATE_ANCHORS
# pairs with a pattern of cells goes to the centre of those cells.
set gate_anchors [expr {[info exists ::env(CLOCK_GATE_ANCHORS)] ? $::env(CLOCK_GATE_ANCHORS) : {}}]

proc anchor_cells {gate} {
    global block gate_anchors
    set gate_name [string map {\\[ [ \\] ]} [plain_name $gate]]
    foreach {gate_pattern cell_pattern} $gate_anchors {
        if {![string match $gate_pattern $gate_name]} continue
        set found {}
        foreach inst [$block getInsts] {
            if {[string match $cell_pattern [string map {\\[ [ \\] ]} [plain_name $inst]]]} {
                lappend found $inst
            }
        }
        if {[llength $found] == 0} {
            error "clock: no cell matches $cell_pattern, the anchor of [plain_name $gate]"
        }
        return $found
    }
    return {}
}

if {[llength $gated_nets] > 0} {
    set anchored 0
    foreach net_name $gated_nets {
        set net [$block findNet $net_name]
        set xs {}
        set ys {}
        set gate NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {$gate eq "NULL" || [llength $xs] == 0} continue
        set anchors [anchor_cells $gate]
        if {[llength $anchors] > 0} {
            set xs {}
            set ys {}
            foreach inst $anchors {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            incr anchored
        }
        set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
        set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
        $gate setLocation $x $y
    }
    detailed_placement
    check_placement
    puts "clock: [llength $gated_nets] clock gates moved to the centres of their registers, $anchored of them to their anchors"
}

# CTS_ARGS adds the tree builder's own options, such as a bound on skew.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
if {[llength $gated_nets] > 0} {
    puts "clock: [llength $gated_nets] gated nets get trees first"
    clock_tree_synthesis \
        -clk_nets $gated_nets \
        -buf_list $::env(CTS_BUF_LIST) \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -apply_ndr none \
        {*}$cts_args

    # The gate's output rises later than it falls, by 17 ps unloaded and 32
    # ps at 0.023 pF at the slow corner, which shortens the high phase of
    # every register behind it. A small buffer beside the gate takes the
    # root of its tree off the gate's output.
    if {[info exists ::env(CLOCK_GATE_BUFFER)] && $::env(CLOCK_GATE_BUFFER) ne ""} {
        set buffered 0
        foreach net_name $gated_nets {
            set net   [$block findNet $net_name]
            set gate  NULL
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gate [$iterm getInst]
                } else {
                    lappend loads [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
                }
            }
            if {$gate eq "NULL" || [llength $loads] == 0} continue
            set name gate_buffer_$buffered
            insert_buffer -load_pins $loads -buffer_cell $::env(CLOCK_GATE_BUFFER) \
                -buffer_name $name -net_name ${name}_net
            lassign [$gate getLocation] x y
            foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    [$iterm getInst] setLocation $x $y
                }
            }
            incr buffered
        }
        detailed_placement
        check_placement
        puts "clock: $buffered clock gates drive a $::env(CLOCK_GATE_BUFFER) beside them"
    }
}
clock_tree_synthesis \
    -clk_nets [list $core_net $ring_net] \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -apply_ndr none \
    {*}$cts_args

# The source clocks reach only the registers of the mux. Each gets one buffer
# in front of its synchronizer flops, since sign-off refuses a port that drives
# registers with no tree between. The clock gates keep the port itself, which
# leaves the path of clk_core as it was sized. The flops are under dont_touch,
# which also locks their nets, so it is lifted for the insertion alone.
set flop_clocks [all_registers -edge_triggered -clock_pins]
foreach port $::env(SOURCE_CLOCK_PORTS) {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
        if {[lsearch -exact $flop_clocks $pin] >= 0} {
            lappend loads $pin
        }
    }
    if {[llength $loads] == 0} continue

    set flops [get_cells -of_objects $loads]
    unset_dont_touch $flops
    insert_buffer -load_pins $loads -buffer_cell $::env(SOURCE_CLOCK_BUFFER) \
        -buffer_name ${port}_sync_buffer -net_name ${port}_sync
    set_dont_touch $flops
}

# Nets that join mux cells alone keep their wiring, so that no repair puts a
# cell into the mux, such as a hold buffer between synchronizer stages.
set mux_cells [get_cells $::env(CLOCK_MUX_CELLS)]
set mux_names [dict create]
foreach inst $mux_cells {
    dict set mux_names [get_full_name $inst] 1
}
set mux_nets 0
foreach pin [get_pins -of_objects $mux_cells -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [llength [get_ports -quiet -of_objects $net]] > 0} continue
    set inside 1
    foreach load [get_pins -of_objects $net] {
        if {![dict exists $mux_names [get_full_name [get_cells -of_objects $load]]]} {
            set inside 0
        }
    }
    if {$inside} {
        set_dont_touch $net
        incr mux_nets
    }
}
puts "clock: $mux_nets nets inside the clock mux under dont_touch"

# Trunk nets of clk_core, found from the root down through the tree cells
set pending [list [$block findNet $core_net]]
set trunk_count 0
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set next {}
    set reaches_sink 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            set reaches_sink 1
            continue
        }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
            }
        }
    }
    if {!$reaches_sink} {
        assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
        incr trunk_count
    }
    lappend pending {*}$next
}
puts "clock: $trunk_count trunk nets of clk_core on CLOCK_TRUNK"

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again. Each other mode gets a scene at both corners,
# and the repairs below then hold every mode at once.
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
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# No mode times the scan_en tree, which case analysis holds, so setup repair
# sizes its buffers down to the smallest. A level may keep those of
# SCAN_EN_KEEP_LEVEL and above, whose nets span the die, as the scan stitch
# built them.
if {[info exists ::env(SCAN_EN_KEEP_LEVEL)] && $::env(SCAN_EN_KEEP_LEVEL) ne ""} {
    set kept 0
    foreach inst [$block getInsts] {
        if {[regexp {^scan_en_tree_(\d+)_\d+$} [$inst getName] -> level] && $level >= $::env(SCAN_EN_KEEP_LEVEL)} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "clock: $kept buffers of the scan_en tree kept at their size"
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Setup repair sizes cells down and takes buffers out by slack alone, and
# nothing after it mends slew or load. A level may repair them again here,
# with TREE_REPAIR_MARGINS percent of each capacitance and slew limit kept
# in hand.
if {[info exists ::env(TREE_REPAIR_MARGINS)] && $::env(TREE_REPAIR_MARGINS) ne ""} {
    lassign $::env(TREE_REPAIR_MARGINS) cap_margin slew_margin
    estimate_parasitics -placement
    repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    estimate_parasitics -placement
}

# The hold of the BIST pins is met at their registers before hold repair
# looks at the pins.
set bist_hold [expr {[info exists ::env(BIST_HOLD_PINS)] && $::env(BIST_HOLD_PINS) ne ""}]
if {$bist_hold} {
    source [file join [file dirname [info script]] bist_hold.tcl]
    bist_hold_repair clock $::env(HOLD_MARGIN) placement
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {$bist_hold} {
    bist_hold_report clock
}

# ----------------------------------------------------------------------------
# Macro outputs
# ----------------------------------------------------------------------------
# Setup repair leaves the buffers of read data nets near their loads, up to
# 550 um from the macro pin, which then drives more than its Liberty limit of
# 64 fF. The platform's view of the coefficient macro gives that limit in
# farads (6.4e-14), which reads as zero here, so the flow holds every macro
# output to MACRO_OUTPUT_MAX_CAP instead of leaving it to repair_design.

source [file join [file dirname [info script]] macro_outputs.tcl]

estimate_parasitics -placement
buffer_macro_outputs clock

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts [format "clock: %-11s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f ns" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
        [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}

# Insertion and skew over every sink, macros included, in one scene; returns
# the first and the last arrival.
proc report_clock_sinks {clock scene} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
        if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late]} continue
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $late
        } else {
            lappend registers $late
        }
    }
    set all [concat $registers $macros]
    set first [tcl::mathfunc::min {*}$all]
    set last  [tcl::mathfunc::max {*}$all]
    set line [format "clock: %-8s %-11s %5d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
        $clock $scene [llength $all] $first $last [expr {$last - $first}]]
    if {[llength $macros] > 0} {
        append line [format ", registers %.3f to %.3f, macros %.3f to %.3f" \
            [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts $line
    return [list $first $last]
}

# The limits of the specification hold in every scene.
set misses {}
foreach scene [lmap item [get_scenes *] {get_name $item}] {
    foreach {clock skew_limit} $::env(CLOCK_MAX_SKEW) {
        set_scene $scene
        lassign [report_clock_sinks $clock $scene] first last
        if {$last - $first > $skew_limit} {
            lappend misses "$clock skew in $scene"
        }
        if {$clock eq "clk_core" && $last > $::env(CLOCK_MAX_INSERTION)} {
            lappend misses "$clock insertion in $scene"
        }
    }
}
set_mode $flow_mode
report_macro_outputs clock
report_clock_latency -clock {clk_core clk_ring}

report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
save_stage cts

if {[llength $misses] > 0} {
    error "clock: the trees miss their limits: [join $misses {, }]"
}
