# ============================================================================
# eco_alarm.tcl - gain alarm while frozen, on spare cells of the base
# ============================================================================
# A metal-only change: the logic of the patched alarm is wired from the spare
# cells of the base layout, no cell is added, moved or removed, and only the
# nets whose pins change are routed again. Equivalence proves the result
# against the patched RTL.

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------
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

read_db $::env(ECO_START)
set_wire_values
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(CTS_TRUNK_LAYERS)

set flow_mode [file rootname [file tail $::env(FLOW_SDC)]]
set_mode $flow_mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set slow_views [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set fast_views [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
foreach mode $::env(REPAIR_MODES) {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $slow_views
    define_scene ${mode}_fast -mode $mode -liberty $fast_views
}
foreach mode [concat $::env(REPAIR_MODES) $flow_mode] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_FINAL_DIR)
file mkdir $eco_dir
set start_cells [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
# Database names escape the hierarchy divider and the bus brackets.
proc plain {name} {
    string map {\\/ / \\[ [ \\] ]} $name
}

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}

proc cell {name {master ""}} {
    global instances
    if {![dict exists $instances $name]} {
        error "eco: no instance $name in the base database"
    }
    set inst [dict get $instances $name]
    if {$master ne "" && [[$inst getMaster] getName] ne $master} {
        error "eco: $name is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [plain [$inst getName]]/$pin is unconnected"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Edit helpers
# ----------------------------------------------------------------------------
# Spare gates and tie cells are dont_touch, and so are some nets, which also
# refuses new loads, so the marks are lifted for the connection alone.
set touched_nets {}
set used_spares {}

proc connect {inst pin net} {
    global touched_nets
    set iterm [$inst findITerm $pin]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        lappend touched_nets $old
    }
    $iterm connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch $inst_held
    lappend touched_nets $net
    lappend ::connections [list $net $inst $pin]
}
set connections {}

proc add_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# ----------------------------------------------------------------------------
# Source nets of the base
# ----------------------------------------------------------------------------
# A source whose net is at the fanout limit of 8 is taken from a buffer of
# it that has room.
proc with_room {net} {
    set loads [llength [lsearch -all -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads < 8} {
        return $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set copy [pin_net $inst X]
        if {[llength [lsearch -all -not [lmap other [$copy getITerms] {$other isOutputSignal}] 1]] < 8} {
            return $copy
        }
    }
    error "eco: [plain [$net getName]] has $loads loads and no buffer of it has room"
}

# Register outputs of the base netlist. CTRL.RUN resets to 1, so its flop
# holds the complement, and so does the flop of gain_alarm: its data input
# is the complement of the alarm's next value.
set alarm_flop [cell {u_alarm/gain_alarm$_DFF_PP1_}]
set run_n      [with_room [pin_net [cell {u_registers/run$_DFFE_PP1P_}] Q]]
set freeze     [pin_net [cell {u_registers/freeze$_DFFE_PP0P_}] Q]
set state_1    [with_room [pin_net [cell {u_core/u_sequencer/state[1]$_DFFE_PP0P_}] Q]]
set state_2    [with_room [pin_net [cell {u_core/u_sequencer/state[2]$_DFFE_PP0P_}] Q]]
set pass_end   [with_room [pin_net [cell {u_core/u_sequencer/pass_finished$_DFF_PP0_}] Q]]
set updated    [with_room [pin_net [cell {u_core/u_pass/update_enable_held$_DFFE_PP_}] Q]]
set alarm_next_n [pin_net $alarm_flop D]
foreach {name net} [list run_n $run_n freeze $freeze state_1 $state_1 state_2 $state_2 \
                         pass_end $pass_end updated $updated alarm_next_n $alarm_next_n] {
    puts "eco: source $name on net [plain [$net getName]]"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spares are taken nearest to the cells that they connect to, or else to
# the centre of the source flops.
set anchor_x 0
set anchor_y 0
set anchors [list $alarm_flop [cell {u_registers/freeze$_DFFE_PP0P_}] [cell {u_registers/run$_DFFE_PP1P_}] \
                  [cell {u_core/u_sequencer/state[1]$_DFFE_PP0P_}] [cell {u_core/u_sequencer/pass_finished$_DFF_PP0_}] \
                  [cell {u_core/u_pass/update_enable_held$_DFFE_PP_}]]
foreach inst $anchors {
    lassign [center $inst] x y
    incr anchor_x $x
    incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [llength $anchors]}]
set anchor_y [expr {$anchor_y / [llength $anchors]}]
puts [format "eco: spares taken nearest to (%.1f, %.1f) um" [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}]]

set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict lappend free_spares [[$inst getMaster] getName] $inst
}

# The free spare of a master nearest to a point
proc take_spare {master point} {
    global free_spares used_spares
    if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
        return ""
    }
    lassign $point px py
    set best ""
    set best_distance ""
    foreach inst [dict get $free_spares $master] {
        lassign [center $inst] x y
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set index [lsearch -exact [dict get $free_spares $master] $best]
    dict set free_spares $master [lreplace [dict get $free_spares $master] $index $index]
    lappend used_spares $best
    return $best
}

# A gate goes nearest to the mean of the cells that drive its inputs, with
# any load that is named beside them.
proc centre_of_drivers {nets loads} {
    set xs {}
    set ys {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [center [$driver getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach inst $loads {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        return [list $::anchor_x $::anchor_y]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# A two-input function on spare gates. An AND that finds no AND2 takes a
# mux with its low input left on the tie cell, and then a NAND and an
# inverter.
set signals [dict create]
proc signal {name} {
    global signals
    if {![dict exists $signals $name]} {
        dict set signals $name [add_net eco_alarm_$name]
    }
    dict get $signals $name
}

proc gate {function output inputs {loads {}}} {
    lassign $inputs a b
    set out [signal $output]
    set point [centre_of_drivers $inputs $loads]
    switch $function {
        and {
            if {[set inst [take_spare sg13g2_and2_1 $point]] ne ""} {
                connect $inst A $a
                connect $inst B $b
                connect $inst X $out
            } elseif {[set inst [take_spare sg13g2_mux2_1 $point]] ne ""} {
                connect $inst S $a
                connect $inst A1 $b
                connect $inst X $out
            } else {
                set inner [signal ${output}_n]
                gate nand ${output}_n $inputs $loads
                gate inv $output [list $inner] $loads
                return
            }
        }
        or   { set inst [take_spare sg13g2_or2_1 $point];   set pins {A B X} }
        nor  { set inst [take_spare sg13g2_nor2_1 $point];  set pins {A B Y} }
        nand { set inst [take_spare sg13g2_nand2_1 $point]; set pins {A B Y} }
        xor  { set inst [take_spare sg13g2_xor2_1 $point];  set pins {A B X} }
        inv  { set inst [take_spare sg13g2_inv_1 $point];   set pins {A Y} }
        buf  { set inst [take_spare sg13g2_buf_2 $point];   set pins {A X} }
        default { error "eco: no function $function" }
    }
    if {$function ne "and"} {
        if {$inst eq ""} {
            error "eco: no free spare for $function $output"
        }
        if {$function in {inv buf}} {
            connect $inst A $a
            connect $inst [lindex $pins 1] $out
        } else {
            lassign $pins pin_a pin_b pin_out
            connect $inst $pin_a $a
            connect $inst $pin_b $b
            connect $inst $pin_out $out
        }
    }
    puts [format "eco: %-5s %-16s on %s" $function $output [plain [$inst getName]]]
}

# Spare flops keep their clock, reset and chain link; D is rewired, and Q_N
# gives the complement.
proc register {name point} {
    set inst [take_spare $::env(SPARE_FLOP) $point]
    if {$inst eq ""} {
        error "eco: no free spare flop for $name"
    }
    connect $inst Q_N [signal ${name}_n]
    dict set ::signals $name [pin_net $inst Q]
    puts [format "eco: flop  %-16s on %s" $name [plain [$inst getName]]]
    return $inst
}

# ----------------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------------
# update_count[3:0], adapted and freeze_seen of the patched alarm control
set pass_point [centre_of_drivers [list $pass_end $updated] {}]
set count_0 [register count_0 $pass_point]
set count_1 [register count_1 $pass_point]
set count_2 [register count_2 $pass_point]
set count_3 [register count_3 $pass_point]
set adapted [register adapted $pass_point]
set mark    [register mark [centre_of_drivers [list $freeze] {}]]
dict set signals freeze   $freeze
dict set signals run_n    $run_n
dict set signals state_1  $state_1
dict set signals state_2  $state_2
dict set signals pass_end $pass_end
dict set signals updated  $updated
dict set signals alarm_next_n $alarm_next_n

proc net_of {name} {
    dict get $::signals $name
}

# ----------------------------------------------------------------------------
# Logic of the change
# ----------------------------------------------------------------------------
# FREEZE already drives six loads; a spare buffer beside its flop takes the
# three of the change, under the fanout limit of 8.
gate buf  freeze_copy    [list [net_of freeze]] [list [cell {u_registers/freeze$_DFFE_PP0P_}]]

# running: RUN set and the sequencer neither idle (0) nor in its init (1)
gate nor  idle_or_init   [list [net_of state_1] [net_of state_2]]
gate or   stopped        [list [net_of run_n] [net_of idle_or_init]]
gate inv  running        [list [net_of stopped]]
gate nor  counting       [list [net_of stopped] [net_of freeze_copy]]

# A pass that updated ends, while the count runs and FREEZE is clear
gate and  update_end     [list [net_of pass_end] [net_of updated]]
gate nor  open           [list [net_of freeze_copy] [net_of adapted]]
gate and  count_up       [list [net_of update_end] [net_of open]]

# Count of updated passes, cleared while stopped or frozen
gate xor  count_0_sum    [list [net_of count_0] [net_of count_up]]
gate and  count_0_next   [list [net_of counting] [net_of count_0_sum]]
gate and  carry_1        [list [net_of count_up] [net_of count_0]]
gate xor  count_1_sum    [list [net_of count_1] [net_of carry_1]]
gate and  count_1_next   [list [net_of counting] [net_of count_1_sum]]
gate and  carry_2        [list [net_of carry_1] [net_of count_1]]
gate xor  count_2_sum    [list [net_of count_2] [net_of carry_2]]
gate and  count_2_next   [list [net_of counting] [net_of count_2_sum]]

gate and  carry_3        [list [net_of carry_2] [net_of count_2]]
gate xor  count_3_sum    [list [net_of count_3] [net_of carry_3]]
gate and  count_3_next   [list [net_of counting] [net_of count_3_sum]]

# Full flag at the sixteenth, and the mark of FREEZE since the init
gate and  carry_4        [list [net_of carry_3] [net_of count_3]]
gate or   adapted_sum    [list [net_of adapted] [net_of carry_4]]
gate and  adapted_next   [list [net_of running] [net_of adapted_sum]]
gate or   frozen         [list [net_of mark] [net_of freeze_copy]]
gate and  mark_next      [list [net_of running] [net_of frozen]]

# The alarm's flop holds the complement, so the term clears its data input.
gate nand unadapted_n    [list [net_of frozen] [net_of adapted_n]]
gate and  alarm_next_eco_n [list [net_of alarm_next_n] [net_of unadapted_n]] [list $alarm_flop $alarm_flop]

connect $count_0 D [net_of count_0_next]
connect $count_1 D [net_of count_1_next]
connect $count_2 D [net_of count_2_next]
connect $count_3 D [net_of count_3_next]
connect $adapted D [net_of adapted_next]
connect $mark    D [net_of mark_next]
connect $alarm_flop D [net_of alarm_next_eco_n]

# ----------------------------------------------------------------------------
# Spare use
# ----------------------------------------------------------------------------
set islands [dict create]
foreach inst $used_spares {
    regexp {^spare_(.+)_[a-z0-9]+_[0-9]+_[0-9]+$} [$inst getName] -> island
    dict incr islands $island
}
puts "eco: [llength $used_spares] spare cells used in [dict size $islands] islands: [join [lmap {name count} $islands {format "%s %d" $name $count}] {, }]"
if {[llength [$block getInsts]] != $start_cells} {
    error "eco: the cell count changed from $start_cells to [llength [$block getInsts]]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wires and is routed again; the rest
# keep theirs. Cells stay where they are, fill cells too. The ECO changes
# Metal1 to Metal5 and Via1 to Via4 alone. The global router gives its nets
# no room on TopMetal1, nor on Metal5, whose long wires of the base would
# otherwise step aside onto TopMetal1 where an ECO net crosses them.
set_global_routing_layer_adjustment Metal5 1.0
set_global_routing_layer_adjustment TopMetal1 1.0
global_route -start_incremental
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched_nets] nets to route"
global_route -end_incremental

detailed_route \
    -output_drc $eco_dir/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
set violations [detailed_route_num_drvs]
check_antennas
set antennas [ant::antenna_violation_count]
puts "eco: $violations routing violations, $antennas antenna violations"

# Longest rerouted net
set longest 0.0
set longest_name ""
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [expr {[$wire getLength] / double($dbu)}]
    if {$length > $longest} {
        set longest $length
        set longest_name [plain [$net getName]]
    }
}
puts [format "eco: longest rerouted net %s, %.1f um" $longest_name $longest]

# Farthest new connection, from the driver of its net to the pin connected
set farthest 0.0
set farthest_text ""
foreach connection $connections {
    lassign $connection net inst pin
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $inst} continue
    lassign [center [$driver getInst]] x1 y1
    lassign [center $inst] x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_text "[plain [[$driver getInst] getName]] to [plain [$inst getName]]/$pin"
    }
}
puts [format "eco: farthest new connection %.1f um, %s" $farthest $farthest_text]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
global_connect
set used_file [open $eco_dir/spares_used.txt w]
foreach inst $used_spares {
    puts $used_file [$inst getName]
}
close $used_file

# The floorplan check reads the ECO layout as its placed design.
write_def [file dirname $eco_dir]/placed.def
write_db  $eco_dir/$top.odb
write_def $eco_dir/$top.def
write_sdc $eco_dir/$top.sdc
write_verilog -remove_cells $::env(FILL_CELLS) $eco_dir/$top.v
write_verilog -include_pwr_gnd $eco_dir/${top}_fill.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/$top.spef
foreach scene [get_scenes *] {
    read_spef -corner [get_name $scene] $eco_dir/$top.spef
}
foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts [format "eco: %-11s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f ns" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
        [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
foreach name {slow fast} {
    set kind [expr {$name eq "slow" ? "max" : "min"}]
    foreach path [find_timing_paths -through [get_nets eco_alarm_*] -path_delay $kind -scene $name -group_path_count 5] {
        puts [format "eco: new logic %-4s %s slack %7.3f to %s" $name $kind [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -through [get_nets eco_alarm_*] -path_delay max -scene slow -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

if {$violations > 0 || $antennas > 0} {
    error "eco: $violations routing and $antennas antenna violations are left"
}
