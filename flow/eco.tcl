source flow/corners.tcl
read_corner_libraries
read_db $::env(FLOW_IN).odb
read_modes {func shift bist}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5
set out [file dirname $::env(FLOW_OUT)]

# an end misses below these margins, and each round of repair aims 10 ps further, so that the
# neighbours that the router moves keep their slack
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]

# worst slack and misses of each scene, and the core's broken limits; returns the number of misses
proc scene_slacks {path} {
    global setup_margin hold_margin
    set file [open $path w]
    puts $file [format "%-12s %9s %6s %9s %6s" scene setup_wns misses hold_wns misses]
    set misses 0
    foreach scene [dict keys $::scenes] {
        set row [list $scene]
        foreach side {max min} margin [list $setup_margin $hold_margin] {
            with_output_to_variable text {
                report_checks -path_delay $side -scene $scene -format end -group_path_count 100000 \
                    -endpoint_path_count 1 -digits 3
            }
            set worst ""
            set count 0
            foreach {match slack} [regexp -all -inline -line {\s(-?[\d.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < $margin} {
                    incr count
                }
            }
            lappend row $worst $count
            incr misses $count
        }
        puts $file [format "%-12s %9s %6d %9s %6d" {*}$row]
    }
    set limits [core_limit_violations]
    puts $file "core limit violations: [llength $limits] [lrange $limits 0 9]"
    close $file
    return [expr {$misses + [llength $limits]}]
}

# the sign-off's figures: every mode at both corners on the extracted wires
read_corner_parasitics [extract_nominal $out] $out
set misses [scene_slacks $out/slacks_before.txt]
puts "eco: $misses misses before repair"

# the router's own count of markers, so that a repair adds none
proc router_markers {report} {
    check_routing $report
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# markers that an earlier stage left: the wires of their nets go, and the router draws them again
set markers_before [router_markers $out/drc_before.rpt]
if {$markers_before} {
    set file [open $out/drc_before.rpt]
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
        lappend names $name
    }
    close $file
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/drc_cleanup.rpt -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set markers_before [router_markers $out/drc_before.rpt]
    puts "eco: $markers_before router markers after routing their nets again"
    if {$markers_before} {
        write_db $out/missed.odb
        error "eco: $markers_before router markers remain from the stages before"
    }
    read_corner_parasitics [extract_nominal $out] $out
    set misses [scene_slacks $out/slacks_after_cleanup.txt]
}

# rounds of repair, each routed and extracted again
set round 0
while {$misses && $round < $rounds} {
    incr round
    set touched [repair_routed_round $out [expr {$setup_margin + 0.01}] [expr {$hold_margin + 0.01}]]
    puts "eco: round $round routed $touched nets again"
    read_corner_parasitics [extract_nominal $out] $out
    set misses [scene_slacks $out/slacks_round$round.txt]
    puts "eco: $misses misses after round $round"
}
# hold repair puts delay cells in front of the SRAM pins and leaves the fold's taps behind them, so
# each fold input moves onto its macro pin's own net and the moved nets are routed again; a repair
# round that this makes necessary is followed by the same move
source flow/fold_taps.tcl
proc route_fold_taps {table out tag} {
    set block [ord::get_db_block]
    set before [net_pins $block]
    global_route -start_incremental
    lassign [move_fold_taps $table $tag] moved buffers
    if {!$moved} {
        global_route -end_incremental
        return 0
    }
    if {[llength $buffers]} {
        remove_fillers
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    dict for {name pins} [net_pins $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/drc.rpt -verbose 1
    if {[llength $buffers]} {
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
    }
    puts "eco: $moved fold inputs moved onto their macro pins' nets, [llength $buffers] tap buffers"
    return $moved
}
set fold_rounds 0
while {[route_fold_taps $::env(FOLD_TABLE) $out eco$fold_rounds]} {
    incr fold_rounds
    read_corner_parasitics [extract_nominal $out] $out
    set misses [scene_slacks $out/slacks_fold$fold_rounds.txt]
    if {!$misses || $fold_rounds > 2} {
        break
    }
    incr round
    set touched [repair_routed_round $out [expr {$setup_margin + 0.01}] [expr {$hold_margin + 0.01}]]
    puts "eco: round $round routed $touched nets again"
    read_corner_parasitics [extract_nominal $out] $out
    set misses [scene_slacks $out/slacks_round$round.txt]
}
if {$round || $fold_rounds} {
    set markers [router_markers $out/drc.rpt]
    set antennas [check_antennas -report_file $out/antennas.txt]
    puts "eco: $markers router markers ($markers_before before), $antennas antenna violations"
    if {$markers > $markers_before || $antennas} {
        write_db $out/missed.odb
        error "eco: the repair left $markers router markers ($markers_before before) and $antennas antenna violations"
    }
}
if {$misses} {
    write_db $out/missed.odb
    error "eco: $misses misses remain after $round rounds"
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
