# ============================================================================
# views.tcl - hand-off views of the routed block
# ============================================================================
set top       $::env(TOP)
set final_dir $::env(FLOW_DIR)/final
set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK)
set step      $::env(VIEW_STEP)

source [file join [file dirname [info script]] level_sdc.tcl]

# Sign-off times the slow corner on the nominal extraction with 112% of its
# capacitance and the fast corner with 88%, the spread of the kit's minimum
# and maximum rule sets, because the kit's reference rules are nominal only.
set corners [dict create \
    slow [dict create libs [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] capacitance 1.12] \
    fast [dict create libs [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] capacitance 0.88]]

proc read_file {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc write_file {path text} {
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
}

proc microns {dbu} {
    set text [format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    regsub {\.?0+$} $text {} text
    return $text
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Boxes are {xmin ymin xmax ymax} in database units. The outer box less the
# holes is cut into bands at every hole edge, and each band into the runs
# between holes.
proc subtract_boxes {outer holes} {
    lassign $outer left bottom right top
    set edges [list $bottom $top]
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} continue
        lappend edges [expr {max($y0, $bottom)}] [expr {min($y1, $top)}]
    }
    set edges [lsort -integer -unique $edges]

    set pieces {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set covered {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high && $x1 > $left && $x0 < $right} {
                lappend covered [list [expr {max($x0, $left)}] [expr {min($x1, $right)}]]
            }
        }
        set x $left
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend pieces [list $x $low $x0 $high]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} {
            lappend pieces [list $x $low $right $high]
        }
    }
    return $pieces
}

# Straps of the supply nets on one layer, as {net {boxes}}
proc supply_straps {layer} {
    set straps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
                if {[[$box getTechLayer] getName] ne $layer} continue
                dict lappend straps [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $straps
}

# Boxes of one section (PIN NAME or OBS) on one layer, read from the LEF
# text as the abstract writer lays it out
proc lef_boxes {text section layer} {
    set start [string first "\n  $section\n" $text]
    if {$start < 0} {
        return {}
    }
    set stop  [string first "\n  END" $text [expr {$start + 1}]]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    set current ""
    foreach line [split [string range $text $start $stop] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set current $name
        } elseif {$current eq $layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
        }
    }
    return $boxes
}

# Every supply net must have a pin whose shapes are exactly its straps.
proc check_supply_pins {text straps layer} {
    if {[dict size $straps] == 0} {
        error "views: the block has no supply straps on $layer"
    }
    dict for {net boxes} $straps {
        set pin_boxes [lef_boxes $text "PIN $net" $layer]
        if {[lsort $pin_boxes] ne [lsort $boxes]} {
            error "views: pin $net of the abstract has [llength $pin_boxes] boxes on $layer, the net [llength $boxes] straps"
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set sdc_kinds {
    create_clock create_generated_clock set_clock_groups set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_case_analysis
    set_input_delay set_output_delay set_false_path set_max_delay set_min_delay
    set_multicycle_path set_disable_timing set_timing_derate set_min_pulse_width
    set_load set_driving_cell set_input_transition set_max_fanout
    set_max_transition set_max_capacitance
}

proc count_kind {kind args} {
    dict incr ::sdc_used $kind
}

# The written file must hold every kind of constraint that the mode's files
# set, and call nothing of the repository or of the sign-off helper.
proc check_written_sdc {file used} {
    set written {}
    foreach line [split [read_file $file] \n] {
        if {[regexp {^\s*([a-z_]+)} $line -> command]} {
            dict incr written $command
        }
    }
    set missing [lmap kind [dict keys $used] {expr {[dict exists $written $kind] ? [continue] : $kind}}]
    if {[llength $missing]} {
        error "views: $file lacks [join $missing {, }]"
    }
    foreach command {source at_mean_arrival mean_clock_arrival} {
        if {[dict exists $written $command]} {
            error "views: $file calls $command"
        }
    }
    return $written
}

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
if {$step eq "layout"} {
    read_db $final_dir/$top.odb
    set block [ord::get_db_block]

    # Abstract
    # Every layer that the block uses is blocked over the whole die. The
    # supply straps are cut out of the blocking on the layer of the supply
    # pins, so that the chip grid can drop its vias onto them.
    set pin_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[dict size $pin_layers] != 1} {
        error "views: supply pins on [dict size $pin_layers] layers, expected one"
    }
    set strap_layer [dict keys $pin_layers]
    set straps [supply_straps $strap_layer]
    write_abstract_lef -bloat_occupied_layers $work_dir/$top.abstract.lef
    set text [read_file $work_dir/$top.abstract.lef]
    check_supply_pins $text $straps $strap_layer

    set blocked [lef_boxes $text OBS $strap_layer]
    if {[llength $blocked] != 1} {
        error "views: expected one obstruction on $strap_layer, found [llength $blocked]"
    }
    set pieces [subtract_boxes [lindex $blocked 0] [concat {*}[dict values $straps]]]
    set lines [lmap piece $pieces {
        format "     RECT  %s ;" [join [lmap value $piece {microns $value}]]
    }]
    set header "\n    LAYER $strap_layer ;\n"
    set first  [expr {[string first $header $text [string first "\n  OBS\n" $text]] + [string length $header]}]
    set last   [expr {[string first \n $text $first] - 1}]
    write_file $views_dir/$top.lef [string replace $text $first $last [join $lines \n]]
    puts "views: abstract with supply pins [dict keys $straps], $strap_layer blocked in [llength $pieces] pieces"

    # Netlists
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            dict incr physical [$master getName]
        }
    }
    write_verilog -remove_cells [dict keys $physical] $views_dir/$top.v
    write_verilog -include_pwr_gnd $views_dir/${top}_physical.v
    puts "views: [tcl::mathop::+ {*}[dict values $physical]] fill, decap, tap and end cells only in ${top}_physical.v"

    # Parasitics
    # The extraction of the final DEF by flow/extraction.tcl, which extracts
    # as sign-off does, scaled for each corner.
    set nominal $work_dir/extracted/nominal.spef
    if {![file exists $nominal]} {
        error "views: no extraction in $nominal"
    }
    set text [read_file $nominal]
    dict for {corner setting} $corners {
        set scale [dict get $setting capacitance]
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "views: the extraction gives capacitance in another unit than 1 PF"
        }
        write_file $views_dir/${top}_$corner.spef $scaled
    }
    unset text scaled

    # Constraints of the models
    # A driving cell would enter every arc from an input into the models, so
    # they read a copy of the constraints without it.
    set sdc_dir $work_dir/constraints
    file mkdir $sdc_dir
    set removed 0
    foreach file [glob constraints/*.sdc] {
        set lines {}
        foreach line [split [string map {"\\\n" " "} [read_file $file]] \n] {
            if {[regexp {^\s*set_driving_cell\M} $line]} {
                incr removed
            } else {
                lappend lines $line
            }
        }
        write_file $sdc_dir/[file tail $file] [join $lines \n]
    }
    puts "views: $removed set_driving_cell lines left out of the constraints of the models"
}

# ----------------------------------------------------------------------------
# Timing model of one mode and corner
# ----------------------------------------------------------------------------
# A session loads one corner only. With both loaded, a fast model takes the
# slow corner's clock to output.
if {$step eq "model"} {
    set mode   $::env(MODE)
    set corner $::env(CORNER)

    foreach lib [dict get $corners $corner libs] {
        read_liberty $lib
    }
    read_db $final_dir/$top.odb
    read_spef $views_dir/${top}_$corner.spef

    set ::clock_tree_built 1
    read_sdc $work_dir/constraints/$mode.sdc
    read_level_sdc $mode $work_dir/constraints
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top \
        $views_dir/${top}_${mode}_$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# Both corners are loaded, so that each port budget refers to the register
# nearest the mean clock arrival at either corner.
if {$step eq "sdc"} {
    set mode $::env(MODE)

    define_corners {*}[dict keys $corners]
    dict for {corner setting} $corners {
        foreach lib [dict get $setting libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $final_dir/$top.odb
    dict for {corner setting} $corners {
        read_spef -corner $corner $views_dir/${top}_$corner.spef
    }

    set sdc_used {}
    foreach kind $sdc_kinds {
        trace add execution $kind enter [list count_kind $kind]
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    read_level_sdc $mode
    foreach kind $sdc_kinds {
        trace remove execution $kind enter [list count_kind $kind]
    }
    set_propagated_clock [all_clocks]

    # The driving cell is written with the name of the slow library, which a
    # session of the fast corner lacks, so the name is left out.
    set file $views_dir/${top}_$mode.sdc
    write_sdc $file
    set lines [lmap line [split [read_file $file] \n] {
        if {[string match "set_driving_cell *" $line]} {
            regsub { -library \S+} $line {} line
        }
        set line
    }]
    write_file $file [join $lines \n]

    set written [check_written_sdc $file $sdc_used]
    puts "views: $mode constraints with [join [lmap kind [lsort [dict keys $sdc_used]] {
        format "%s %d" $kind [dict get $written $kind]
    }] {, }]"
}

if {$step ni {layout model sdc}} {
    error "views: unknown step $step"
}
