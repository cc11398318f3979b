# ============================================================================
# scan.tcl - scan flops, chains and the scan enable tree
# ============================================================================
# The router has no scan commands, so the scan structure is built here on the
# database: flops are swapped after the floorplan, and chains are stitched by
# location after a first global placement.

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc master_of {inst} {
    [$inst getMaster] getName
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "scan: [$inst getName] has no output"
}

proc is_port {term} {
    expr {[string match *dbBTerm* $term]}
}

# The source of the net on an input pin, through buffers, inverters and clock
# gates: {name inverted}, where name is a port or the driving instance.
proc trace_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none $inverted]
        }
        if {[is_port $driver]} {
            return [list [plain_name $driver] $inverted]
        }
        set inst   [$driver getInst]
        set master [master_of $inst]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_1 $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list [plain_name $inst] $inverted]
        }
    }
}

# The instance that drives an input pin through buffers, if any
proc source_instance {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || [is_port $driver]} {
            return ""
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A register's clock domain: the root of its clock and whether it is
# inverted. Macros and latches count by their clock or enable pin.
proc clock_domain {inst} {
    foreach pin {CLK A_CLK GATE GATE_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [trace_source $iterm]
        }
    }
    return [list none 0]
}

# True where the output of the flop reaches an asynchronous clear or set pin
proc drives_reset {inst} {
    set pending [list [[$inst findITerm Q] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {RESET_B SET_B}} {
                return 1
            }
            set master [master_of [$iterm getInst]]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend pending [[output_of [$iterm getInst]] getNet]
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Which flops scan
# ----------------------------------------------------------------------------
# A flop stays out of the chains when:
# - its clock is not clk_core or clk_ring: the registers of the clock mux run
#   on the sources themselves, and shifting them would switch the core clock;
# - it is the first stage of a synchronizer (its data comes straight from
#   another clock domain), which must take nothing but the foreign signal;
# - it belongs to a reset synchronizer, whose output clears the domain, so
#   shifting through it would clear the chains themselves.
proc scan_exclusion {inst roots} {
    lassign [clock_domain $inst] root inverted
    if {$root ni $roots} {
        return "clock $root"
    }
    set source_inst [source_instance [$inst findITerm D]]
    if {$source_inst ne "" && [[$source_inst getMaster] isSequential]} {
        if {[lindex [clock_domain $source_inst] 0] ne $root} {
            return "synchronizer first stage"
        }
    }
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL" && [is_port [driver_of $reset]]} {
        return "reset synchronizer"
    }
    if {[drives_reset $inst]} {
        return "reset synchronizer"
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set roots $::env(SCAN_CLOCK_ROOTS)
    set scan_enable [[$block findBTerm scan_en] getNet]

    set swap_map [dict create]
    foreach pair $::env(SCAN_MAP) {
        lassign [split $pair :] plain scan
        dict set swap_map $plain [$db findMaster $scan]
    }

    set swapped 0
    set excluded {}
    foreach inst [$block getInsts] {
        set plain [master_of $inst]
        if {![dict exists $swap_map $plain]} continue
        set reason [scan_exclusion $inst $roots]
        if {$reason ne ""} {
            lappend excluded [list [$inst getName] $reason]
            continue
        }

        # The scan flop takes the place and name of the plain one, with the
        # same nets on the pins that both have.
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [dict get $swap_map $plain] $name]
        foreach {pin net} $pins {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        incr swapped
    }

    puts "scan: $swapped flops swapped, [llength $excluded] kept plain"
    foreach entry [lsort -index 0 $excluded] {
        puts "scan: kept plain [lindex $entry 0] ([lindex $entry 1])"
    }
    if {$swapped == 0} {
        error "scan: no flop was swapped"
    }
}

# ----------------------------------------------------------------------------
# Chain stitch
# ----------------------------------------------------------------------------
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Removes a net that nothing reads, and the cells that only drove it
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    set inputs {}
    if {$driver ne ""} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread $input
    }
}

proc place_near {inst location} {
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A lockup latch holds the last bit of one domain for half a cycle of its
# clock, so that the first flop of the next domain takes it with margin
# whatever the skew between the two trees. It is open while its clock is low
# after a rising launch, and high after a falling one.
proc insert_lockup {launch data_net name} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign [clock_domain $launch] root inverted
    set master [expr {$inverted ? "sg13g2_dlhrq_1" : $::env(LOCKUP_CELL)}]
    set latch [odb::dbInst_create $block [$db findMaster $master] $name]
    set tie   [odb::dbInst_create $block [$db findMaster $::env(TIE_HIGH_CELL)] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    [output_of $tie] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $data_net
    set gate [expr {$inverted ? "GATE" : "GATE_N"}]
    [$latch findITerm $gate] connect [[$launch findITerm CLK] getNet]
    set out_net [odb::dbNet_create $block ${name}_net]
    [$latch findITerm Q] connect $out_net
    place_near $latch [centre_of $launch]
    place_near $tie [centre_of $launch]
    return $out_net
}

proc scan_stitch_chains {} {
    set block  [ord::get_db_block]
    set chains $::env(SCAN_CHAINS)
    set order  $::env(SCAN_CLOCK_ROOTS)

    set scan_masters {}
    foreach pair $::env(SCAN_MAP) {
        lappend scan_masters [lindex [split $pair :] 1]
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {[master_of $inst] ni $scan_masters} continue
        lassign [centre_of $inst] x y
        lassign [clock_domain $inst] root inverted
        lappend flops [list $inst $x $y [lsearch $order $root] $inverted]
    }
    set total [llength $flops]
    if {$total < $chains} {
        error "scan: $total scan flops for $chains chains"
    }

    # Bands of equal count from south to north; in each band the flops of
    # clk_ring come first, then those of clk_core, each from west to east.
    set flops [lsort -integer -index 2 $flops]
    set start 0
    set lockups 0
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
        set band [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size
        set band [lsort -integer -index 1 $band]
        set band [lsort -integer -index 4 $band]
        set band [lsort -integer -index 3 $band]

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous ""
        foreach entry $band {
            lassign $entry inst x y rank inverted
            if {$previous ne "" && [list $rank $inverted] ne [lrange $previous 3 4]} {
                set net [insert_lockup [lindex $previous 0] $net "scan_lockup_$chain\_$lockups"]
                incr lockups
            }
            [$inst findITerm SCD] connect $net
            set net [net_of [$inst findITerm Q] "scan_chain_$chain\_[incr link($chain)]"]
            set previous $entry
        }

        # The RTL ties the scan output low. The chain's last flop takes over
        # through an AND with scan_mode, so that the port stays low outside
        # test mode as in the RTL, and is never unknown when the last flop
        # has no reset. The cells that drove the port go.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUTPUT_GATE)] "scan_out_gate_$chain"]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
        set out_net [odb::dbNet_create $block "scan_out_gate_$chain\_net"]
        [output_of $gate] connect $out_net
        $port connect $out_net
        place_near $gate [centre_of [lindex $previous 0]]
        remove_unread $tied
        lappend lengths $size
    }
    puts "scan: $chains chains of [join $lengths {, }] flops, $lockups lockup latches"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Groups of at most eight loads, split in halves across the longer side
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap entry $loads {lindex $entry 1}]
    set ys [lmap entry $loads {lindex $entry 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_loads [lrange $sorted $half end] $limit]
}

proc scan_enable_tree {} {
    set block  [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
    set port_net [[$block findBTerm scan_en] getNet]
    set limit 8

    set loads {}
    foreach iterm [$port_net getITerms] {
        lassign [centre_of [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
    }
    set level 0
    set count 0
    while {[llength $loads] > $limit} {
        set next {}
        set index 0
        foreach group [split_loads $loads $limit] {
            set name "scan_en_tree_$level\_$index"
            set inst [odb::dbInst_create $block $buffer $name]
            set net  [odb::dbNet_create $block ${name}_net]
            [output_of $inst] connect $net
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            place_near $inst [list $x $y]
            [$inst findITerm A] connect $port_net
            lappend next [list [$inst findITerm A] $x $y]
            incr index
            incr count
        }
        set loads $next
        incr level
    }
    # Timing repair would rebuild the tree from inverters, which a mode held
    # by case analysis does not need.
    $port_net setDoNotTouch 1
    foreach net [$block getNets] {
        if {[string match scan_en_tree_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts "scan: scan_en tree of $count buffers in $level levels"
}
