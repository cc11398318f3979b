# ============================================================================
# eco_freeze.tcl - CTRL.FREEZE on the final database of release 1.0
# ============================================================================
# The gate-level change was written from a reading of the release netlist
# against the patched RTL, and equivalence proves the result. Each edit
# finds the gate whose output it takes over from the registers around it,
# and the script stops where the database holds another structure there.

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
        error "eco: no instance $name in the start database"
    }
    set inst [dict get $instances $name]
    if {$master ne "" && ![string match $master [[$inst getMaster] getName]]} {
        error "eco: $name is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        error "eco: [$net getName] has no driver"
    }
    return [$iterm getInst]
}

# A gate found by its place in the logic must be of the expected kind.
proc expect {inst master what} {
    if {![string match $master [[$inst getMaster] getName]]} {
        error "eco: $what is [plain [$inst getName]], a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

# The first driver behind buffers and inverters
proc source_of {net} {
    set inst [driver $net]
    while {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
           [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set inst [driver [pin_net $inst A]]
    }
    return [plain [$inst getName]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [plain [$inst getName]]/$pin is unconnected"
    }
    return $net
}

# The scan enable tree is dont_touch, which also refuses new loads, so the
# mark is lifted for the connection alone.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $net setDoNotTouch $held
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Edit helpers
# ----------------------------------------------------------------------------
set added_cells {}
set touched_nets {}

proc add_cell {name master} {
    global block db added_cells instances
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: could not create $name"
    }
    lappend added_cells $inst
    dict set instances [plain $name] $inst
    return $inst
}

proc add_net {name} {
    global block touched_nets
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco: could not create net $name"
    }
    lappend touched_nets $net
    return $net
}

proc touch {net} {
    global touched_nets
    lappend touched_nets $net
}

# A new gate takes over every load of a net. The old net keeps its driver
# and feeds the gate at the given pin; the loads move to the gate's output.
proc take_loads {net gate in_pin out_pin} {
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend moved $iterm
    }
    set output [add_net "[$net getName]_eco"]
    foreach iterm $moved {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        $iterm disconnect
        [$inst findITerm $pin] connect $output
    }
    connect $gate $in_pin $net
    connect $gate $out_pin $output
    touch $net
    return $output
}

# Liberty's fanout limit, which binds the clock and reset trees too
set max_fanout 8

# The net of a clock or reset tree nearest to a point that drives the given
# pin and can take one more load, on the tree of the given source if one is
# named
proc nearest_spare_net {pattern pin point {root ""}} {
    global block max_fanout
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {![string match $pattern [$net getName]]} continue
        set sinks 0
        set inputs 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr inputs
            if {[[$iterm getMTerm] getName] eq $pin} {
                incr sinks
            }
        }
        if {$sinks == 0 || $inputs >= $max_fanout} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {$root ne "" && [tree_source $net] ne $root} continue
        set here [distance [center [$driver getInst]] $point]
        if {$best eq "" || $here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    if {$best eq ""} {
        error "eco: no net like $pattern with room for a $pin load"
    }
    return $best
}

# The source of a buffer tree: the first driver that is not a buffer
proc tree_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return "[plain [$inst getName]]/[[$driver getMTerm] getName]"
        }
        set net [pin_net $inst A]
    }
}

# ----------------------------------------------------------------------------
# Fill and routing state
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Register file: FREEZE
# ----------------------------------------------------------------------------
# MODE is read back through an AOI gate, with MODE on A2 under the CTRL
# address decode on A1.
set mode_flop [cell {u_registers/mode$_DFFE_PP0P_} sg13g2_sdfrbpq_*]
set read_mode {}
foreach iterm [[pin_net $mode_flop Q] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A2" && [string match sg13g2_a2*oi_* [[$inst getMaster] getName]]} {
        lappend read_mode $inst
    }
}
if {[llength $read_mode] != 1} {
    error "eco: MODE drives [llength $read_mode] AOI gates on A2, not one"
}
set ctrl_decode [pin_net [lindex $read_mode 0] A1]

# CTRL bit 2 is loaded as MODE is, by the accepted CTRL write, from bit 2 of
# the ring's write data. MODE's next state is an OAI gate whose A2 is the
# accepted CTRL write, the inverse of a NAND that reads the CTRL decode.
set mode_next   [expect [driver [pin_net $mode_flop D]] sg13g2_o21ai_* "the driver of MODE"]
set write_ctrl  [pin_net $mode_next A2]
set write_gate  [expect [driver $write_ctrl] sg13g2_inv_* "the driver of the CTRL write"]
set write_nand  [expect [driver [pin_net $write_gate A]] sg13g2_nand2_* "the CTRL write decode"]
if {[pin_net $write_nand A] ne $ctrl_decode && [pin_net $write_nand B] ne $ctrl_decode} {
    error "eco: the CTRL write decode [plain [$write_nand getName]] does not read [$ctrl_decode getName]"
}
set write_bit   [pin_net [cell {u_ring/write_data[2]$_DFFE_PP_} sg13g2_sdfrbpq_*] Q]

set freeze_flop [add_cell {u_registers\/freeze$_DFFE_PP0P_} sg13g2_sdfrbpq_1]
set freeze      [add_net {u_registers\/freeze}]
set freeze_next [add_net {u_registers\/freeze_next}]
set freeze_mux  [add_cell eco_freeze_mux sg13g2_mux2_1]

connect $freeze_mux A0 $freeze
connect $freeze_mux A1 $write_bit
connect $freeze_mux S  $write_ctrl
connect $freeze_mux X  $freeze_next
connect $freeze_flop D $freeze_next
connect $freeze_flop Q $freeze
touch $write_bit
touch $write_ctrl

# The flop hangs on the nearest leaf of the core tree and branch of the
# core reset that have room under the fanout limit. It joins a scan chain
# that is one of the shortest, so that the chains stay within one flop of
# each other, just ahead of the flop of the core clock on such a chain that
# lies nearest to MODE (MODE itself where its chain is one of them).
set mode_point [center $mode_flop]
set leaf       [nearest_spare_net clknet_leaf_*_u_reset_core_u_sync_clk CLK $mode_point]
set reset      [pin_net $mode_flop RESET_B]
set reset_root [tree_source $reset]
set reset      [nearest_spare_net * RESET_B $mode_point $reset_root]
if {[tree_source $reset] ne $reset_root} {
    error "eco: [$reset getName] is not on the core reset of MODE ($reset_root)"
}
connect $freeze_flop CLK     $leaf
connect $freeze_flop RESET_B $reset
touch $leaf
touch $reset

# The scan element before a scan flop: the next scan flop found back from
# its SCD pin through buffers, delay cells and lockup latches, or "" where
# the chain starts at a port.
proc chain_before {inst} {
    set net [[$inst findITerm SCD] getNet]
    while {$net ne "NULL"} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return ""
        }
        set source [$output getInst]
        if {[$source findITerm SCD] ne "NULL"} {
            return $source
        }
        set input ""
        foreach pin {D A} {
            if {[$source findITerm $pin] ne "NULL"} {
                set input $pin
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [[$source findITerm $input] getNet]
    }
    return ""
}

set scan_flops {}
set heads {}
set after [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} continue
    lappend scan_flops $inst
    set before [chain_before $inst]
    if {$before eq ""} {
        lappend heads $inst
    } else {
        dict set after $before $inst
    }
}
set chains {}
foreach head $heads {
    set chain {}
    set inst $head
    while {1} {
        lappend chain $inst
        if {![dict exists $after $inst]} break
        set inst [dict get $after $inst]
    }
    lappend chains $chain
}
if {[llength $chains] != $::env(SCAN_CHAINS)} {
    error "eco: [llength $chains] scan chains found, not $::env(SCAN_CHAINS)"
}
set chain_flops 0
set shortest {}
foreach chain $chains {
    incr chain_flops [llength $chain]
    if {$shortest eq "" || [llength $chain] < $shortest} {
        set shortest [llength $chain]
    }
}
if {$chain_flops != [llength $scan_flops]} {
    error "eco: the scan chains hold $chain_flops of [llength $scan_flops] scan flops"
}
set core_clock [tree_source [pin_net $mode_flop CLK]]
set mode_point [center $mode_flop]
set chain_next ""
foreach chain $chains {
    if {[llength $chain] != $shortest} continue
    foreach inst $chain {
        if {[tree_source [pin_net $inst CLK]] ne $core_clock} continue
        if {$chain_next eq "" || [distance [center $inst] $mode_point] < [distance [center $chain_next] $mode_point]} {
            set chain_next $inst
        }
    }
}
if {$chain_next eq ""} {
    error "eco: no flop of the core clock on a shortest scan chain"
}
puts "eco: FREEZE joins a scan chain of $shortest flops ahead of [plain [$chain_next getName]]"

set chain_in [pin_net $chain_next SCD]
connect $freeze_flop SCD $chain_in
connect $freeze_flop SCE [pin_net $chain_next SCE]
connect $chain_next  SCD $freeze
touch $chain_in
touch [pin_net $chain_next SCE]

# ----------------------------------------------------------------------------
# Register file: read-back
# ----------------------------------------------------------------------------
# Bit 2 of a read adds FREEZE under the CTRL address decode. The next
# state of response_data[2], which has no reset, is an OAI gate whose B1 is
# a NAND3 of the access, the read flag and the read data, and the read data
# comes from a NAND4.
set data_flop [cell {u_registers/response_data[2]$_DFFE_PP_} sg13g2_sdfrbpq_*]
set data_next [expect [driver [pin_net $data_flop D]] sg13g2_o21ai_* "the driver of response_data[2]"]
set data_gate [expect [driver [pin_net $data_next B1]] sg13g2_nand3_* "the read select of response_data[2]"]
set read_bits {}
foreach pin {A B C} {
    set net [pin_net $data_gate $pin]
    if {[$net getFirstOutput] ne "NULL" && [string match sg13g2_nand4_* [[[driver $net] getMaster] getName]]} {
        lappend read_bits $net
    }
}
if {[llength $read_bits] != 1} {
    error "eco: the select of response_data[2] has [llength $read_bits] NAND4 inputs, not one"
}
set read_bit [lindex $read_bits 0]
set read_gate   [add_cell eco_read_freeze sg13g2_a21o_1]
connect $read_gate A1 $freeze
connect $read_gate A2 $ctrl_decode
take_loads $read_bit $read_gate B1 X
touch $ctrl_decode

# ----------------------------------------------------------------------------
# Pass: update enable taken at the start
# ----------------------------------------------------------------------------
# The next state of update_enable_held, which the tap counter also reads for
# the paired issue in the start cycle, is the input of the inverter that
# drives the flop. A pass start with FREEZE set clears it.
# correction_valid_held is cleared in the same way.
set pass_start  [pin_net [cell {u_core/u_sequencer/pass_start$_DFF_PP0_} sg13g2_sdfrbpq_*] Q]
set update_flop [cell {u_core/u_pass/update_enable_held$_DFF_P_} sg13g2_sdfrbpq_*]
set update_load [expect [driver [pin_net $update_flop D]] sg13g2_inv_* "the driver of update_enable_held"]
set update_next [pin_net $update_load A]
set update_gate [add_cell eco_update_freeze sg13g2_a21o_1]
connect $update_gate A1 $pass_start
connect $update_gate A2 $freeze
take_loads $update_next $update_gate B1 X
touch $pass_start

set start_frozen [add_net eco_start_frozen_n]
set start_gate   [add_cell eco_start_frozen sg13g2_nand2_1]
connect $start_gate A $pass_start
connect $start_gate B $freeze
connect $start_gate Y $start_frozen

set correction_flop [cell {u_core/u_pass/correction_valid_held$_DFFE_PP_} sg13g2_sdfrbpq_*]
set correction_next [pin_net $correction_flop D]
set correction_gate_start [driver $correction_next]
set correction_gate [add_cell eco_correction_freeze sg13g2_and2_1]
connect $correction_gate B $start_frozen
take_loads $correction_next $correction_gate A X

# ----------------------------------------------------------------------------
# Sequencer: pass end of an updated pass
# ----------------------------------------------------------------------------
# AND(update block, pass end) loads W16, its partition and area, WC_MAX and
# the correction clear. WC_MAX takes it on B2 of the AOI gate before each
# flop. The pass's update_enable_held joins it.
set update_held [pin_net $update_flop Q]
set wc_flop     [cell {u_core/u_sequencer/wc_max[12]$_DFFE_PP0P_} sg13g2_sdfrbpq_*]
set wc_load     [expect [driver [pin_net $wc_flop D]] sg13g2_inv_* "the driver of wc_max[12]"]
set wc_gate     [expect [driver [pin_net $wc_load A]] sg13g2_a22oi_* "the select of wc_max[12]"]
set pass_end    [pin_net $wc_gate B2]
set end_and     [expect [driver $pass_end] sg13g2_and2_* "the pass end of an update block"]
set end_inputs  [list [source_of [pin_net $end_and A]] [source_of [pin_net $end_and B]]]
if {[lsearch -exact [lmap name $end_inputs {lindex [split $name \$] 0}] {u_core/u_sequencer/block_slot[0]}] < 0} {
    error "eco: the pass end of an update block reads $end_inputs, not block_slot\[0\]"
}
set end_gate    [add_cell eco_pass_updated sg13g2_and2_1]
connect $end_gate B $update_held
take_loads $pass_end $end_gate A X
touch $update_held

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it connects to, the
# flop beside MODE, and the legalizer moves only the new cells.
proc neighbours_center {inst} {
    global added_cells
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [lsearch $added_cells $neighbour] >= 0} continue
            lassign [center $neighbour] x y
            lappend xs $x
            lappend ys $y
        }
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# ----------------------------------------------------------------------------
# Buffer on FREEZE
# ----------------------------------------------------------------------------
# FREEZE runs from the register file to the pass, about 1.5 mm. A strong
# buffer beside the flop drives the far branch, so that the flop's own net
# stays short.
set far_pins [list eco_update_freeze/A2 eco_start_frozen/B]
set new_set  [dict create]
foreach inst $added_cells {
    dict set new_set $inst 1
}
set start_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst]} {
        lappend start_cells $inst
    }
}
set start_status [dict create]
foreach inst $start_cells {
    dict set start_status $inst [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

foreach inst $added_cells {
    if {$inst eq $freeze_flop} {
        lassign $mode_point x y
    } else {
        lassign [neighbours_center $inst] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
# The gates at the far end of FREEZE sit by the pass logic that they
# drive, and a buffer below carries FREEZE to them.
lassign [center $update_load] x y
$update_gate setLocation $x $y
lassign [center $correction_gate_start] x y
$start_gate setLocation $x $y

lassign $mode_point x y
insert_buffer -net {u_registers/freeze} -load_pins $far_pins -buffer_cell sg13g2_buf_8 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_freeze_east -net_name eco_freeze_east
set east_net [pin_net $update_gate A2]
set east     [[$east_net getFirstOutput] getInst]
lappend added_cells $east
touch $east_net
$east setPlacementStatus PLACED

detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus [dict get $start_status $inst]
}
check_placement

foreach inst $added_cells {
    lassign [center $inst] x y
    puts [format "eco: placed %-32s %-16s at %8.2f %8.2f um" [plain [$inst getName]] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wires and is routed again; the rest
# keep theirs.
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

# Diodes are added only where the new wires break the antenna rule.
set violations [detailed_route_num_drvs]
check_antennas
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route \
        -output_drc $eco_dir/route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    set violations [detailed_route_num_drvs]
    check_antennas
    set antennas [ant::antenna_violation_count]
}
puts "eco: $violations routing violations, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Fill, supplies and final views
# ----------------------------------------------------------------------------
# The floorplan check reads the layout before fill.
write_def [file dirname $eco_dir]/placed.def

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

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
    foreach path [find_timing_paths -through [get_nets {u_registers/freeze}] -path_delay $kind -scene $name -group_path_count 20] {
        puts [format "eco: FREEZE %-4s %s slack %7.3f to %s" $name $kind [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout

if {$violations > 0 || $antennas > 0} {
    error "eco: $violations routing and $antennas antenna violations are left"
}
