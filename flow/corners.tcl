set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_HOOKS)

# technology and cells as in flow/kit.tcl
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef]
foreach sram $srams {
    lappend lefs $kit/sg13g2_sram/lef/$sram.lef
}
foreach lef $lefs {
    read_lef $lef
}

# Liberty of each corner as the sign-off reads it: the standard cells from the flow platform, pads
# and SRAMs from the kit; the kit's own standard-cell views are a later revision, which put a
# register-to-SRAM hold path 10 to 16 ps off the sign-off's figure
set corner_views {}
foreach {corner cells pads memories} {
    slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
    set files [list $platform/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
    foreach sram $srams {
        lappend files $kit/sg13g2_sram/lib/${sram}_$memories.lib
    }
    dict set corner_views $corner $files
}

# the sign-off's wire capacitance at each corner, against the nominal extraction
set wire_scale {slow 1.12 fast 0.88}

# slow and fast corners in one session, so that hold is repaired at both; each timed scene is named
# after its corner
proc read_corners {} {
    define_corners {*}[dict keys $::corner_views]
    dict for {corner files} $::corner_views {
        foreach file $files {
            read_liberty -corner $corner $file
        }
        dict set ::scenes $corner $corner
    }
    time_as_signoff
}

# every corner's Liberty without corners, for the scenes of read_modes
proc read_corner_libraries {} {
    dict for {corner files} $::corner_views {
        foreach file $files {
            read_liberty $file
        }
    }
    time_as_signoff
}

# the sign-off's modes, each with a scene at every corner (MODE_CORNER) and its clocks propagated,
# after read_corner_libraries and the database
proc read_modes {modes} {
    set ::clock_tree_built 1
    foreach mode $modes {
        set_mode $mode
        read_sdc constraints/porthole_$mode.sdc
        set_propagated_clock [all_clocks]
        dict for {corner files} $::corner_views {
            define_scene ${mode}_$corner -mode $mode -liberty $files
            dict set ::scenes ${mode}_$corner $corner
        }
    }
}

# parasitics of every scene from one nominal SPEF file, scaled to its corner; the scaled copies are
# kept in the folder
proc read_corner_parasitics {nominal folder} {
    dict for {corner scale} $::wire_scale {
        set in [open $nominal]
        set out [open $folder/$corner.spef w]
        while {[gets $in line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                lassign $line keyword value unit
                set line "*C_UNIT [expr {$value * $scale}] $unit"
            }
            puts $out $line
        }
        close $in
        close $out
    }
    dict for {scene corner} $::scenes {
        read_spef -corner $scene $folder/$corner.spef
    }
}

# slew, capacitance and fanout limits broken inside the core; the pads' outer pins and the ports
# carry the board's load, which the pads' own tables cover
proc core_limit_violations {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin] || [string first / $pin] < 0} {
            continue
        }
        set inst [[ord::get_db_block] findInst [file dirname $pin]]
        if {$inst ne "NULL" && [[$inst getMaster] isPad]} {
            continue
        }
        dict set pins $pin 1
    }
    return [dict keys $pins]
}

# each net's pins with their cells' places, to find the nets that an edit touched
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# one round of repair on the routed design at the figures of every scene; cells that the repair
# leaves as they were are locked while the new and resized ones are legalized, and only the nets
# whose pins changed or moved are routed again; returns the number of nets routed again
proc repair_routed_round {out setup_margin hold_margin} {
    set block [ord::get_db_block]
    remove_fillers
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set before [net_pins $block]

    global_route -start_incremental
    if {[llength [core_limit_violations]]} {
        repair_design
    }
    repair_in_place $setup_margin $hold_margin

    # legal places for new and resized cells only
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # wires of the touched nets go, and the router draws them again
    set touched 0
    dict for {name pins} [net_pins $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    global_route -end_incremental

    # the incremental session also removes the wires of nets whose cells were only resized
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr touched
        }
    }
    if {$touched} {
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/drc.rpt -verbose 1
    }

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    return $touched
}
