source flow/corners.tcl
read_corner_libraries
read_db $::env(FLOW_IN).odb
read_modes {func shift bist}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5
set out [file dirname $::env(FLOW_OUT)]
set db [ord::get_db]
set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set steps {}
set step_start [clock milliseconds]

proc step_done {name} {
    global steps step_start
    set now [clock milliseconds]
    set seconds [expr {($now - $step_start) / 1000.0}]
    lappend steps $name $seconds
    set step_start $now
    puts [format "eco: %s took %.1f s" $name $seconds]
}

# worst setup and hold slack of each scene on the extracted wires
proc scene_worst {path} {
    set table {}
    set file [open $path w]
    puts $file [format "%-12s %9s %9s" scene setup_wns hold_wns]
    foreach scene [dict keys $::scenes] {
        set row {}
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -path_delay $side -scene $scene -format end -group_path_count 1 -digits 3
            }
            set worst ""
            foreach {match slack} [regexp -all -inline -line {\s(-?[\d.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend row $worst
        }
        dict set table $scene $row
        puts $file [format "%-12s %9s %9s" $scene {*}$row]
    }
    set limits [core_limit_violations]
    puts $file "core limit violations: [llength $limits] [lrange $limits 0 9]"
    close $file
    return [list $table [llength $limits]]
}

# places and orientations of the cells, fill left out
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fillers} {
            continue
        }
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $master]
    }
    return $places
}

# the cells of a list are legalized while every other cell is locked, then the others get their
# status back and must stand where they stood; fill goes around the legalizer and comes back after
proc legalize {movable} {
    set before [cell_places]
    remove_fillers
    set statuses {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $movable $inst] < 0} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    set moved {}
    set names [lmap inst $movable {$inst getName}]
    dict for {name place} [cell_places] {
        if {[dict exists $before $name] && [lsearch -exact $names $name] < 0
                && [lrange [dict get $before $name] 0 2] ne [lrange $place 0 2]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        write_db $::out/moved.odb
        error "eco: [llength $moved] cells moved in legalization: [lrange $moved 0 9]"
    }
    filler_placement $::fillers
    global_connect
    check_placement
}

# the nets whose pins changed or moved lose their wires and are routed again, antennas too
proc route_changed {before} {
    set touched 0
    dict for {name pins} [net_pins $::block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $::out/drc_route.rpt -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        set antennas [check_antennas -report_file $::out/antennas.txt]
        if {!$antennas} {
            break
        }
        puts "eco: $antennas antenna violations, repaired and routed again"
        set cells [dict create {*}[concat {*}[lmap inst [$::block getInsts] {list $inst 1}]]]
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -ratio_margin 10
        set diodes [lmap inst [$::block getInsts] {expr {[dict exists $cells $inst] ? [continue] : $inst}}]
        if {[llength $diodes]} {
            legalize $diodes
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $::out/drc_route.rpt -verbose 1
    }
    return $touched
}

proc router_markers {report} {
    check_routing $report
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# release 1.1's timing, as the sign-off extracts it
read_corner_parasitics [extract_nominal $out] $out
lassign [scene_worst $out/slacks_release.txt] release release_limits
set start_places [cell_places]
set start_pins [net_pins $block]
step_done "release timing"

# functional patch: the copied cones, the changed inputs moved onto them, and the cells that no
# longer drive anything
source $::env(ECO_PATCH)
global_route -start_incremental
set ties {}
set patch_cells {}
proc is_load {iterm} {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"}
}
proc patch_net {reference} {
    global block db ties
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
        }
        pin {
            if {[dict exists $::leaf_buffers $reference]} {
                return [dict get $::leaf_buffers $reference]
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no cell $name in the database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_open_[llength [$block getNets]]]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        const {
            if {![dict exists $ties $name]} {
                lassign [expr {$name ? {sg13g2_tiehi L_HI} : {sg13g2_tielo L_LO}}] master output
                set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$name]
                set net [odb::dbNet_create $block eco_tie_${name}_net]
                [$tie findITerm $output] connect $net
                dict set ties $name $net
                lappend ::patch_cells $tie
            }
            set net [dict get $ties $name]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $reference"
    }
    return $net
}

# new registers, each as the scan flop of its drive, as the scan stage swaps them
set scan_master {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set new_registers {}
foreach register $eco_registers {
    lassign $register name master_name
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master $master_name]] $name]
    if {$inst eq "NULL"} {
        error "eco: register $name could not be made"
    }
    lappend new_registers $inst
    lappend patch_cells $inst
}

# a leaf whose net would pass the library's fanout limit of eight with the copied loads feeds
# them through a buffer of its own, so that its present loads keep their timing; where the net is
# at the limit already, its scan data loads, whose shift paths have time to spare, move behind
# that buffer too
set leaf_buffers {}
set leaf_loads {}
set scan_moves {}
foreach cell $eco_cells {
    foreach {pin reference} [lindex $cell 2] {
        if {[lindex $reference 0] eq "pin"} {
            dict incr leaf_loads $reference
        }
    }
}
foreach root $eco_roots {
    if {[lindex $root 2 0] eq "pin"} {
        dict incr leaf_loads [lindex $root 2]
    }
}
foreach register $eco_registers {
    foreach {pin reference} [lindex $register 3] {
        if {[lindex $reference 0] eq "pin"} {
            dict incr leaf_loads $reference
        }
    }
}
set buffers 0
dict for {reference count} $leaf_loads {
    set net [patch_net $reference]
    set present [llength [lmap iterm [$net getITerms] {expr {[is_load $iterm] ? 1 : [continue]}}]]
    if {$present + $count > 8} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_leaf_buffer_$buffers]
        set output [odb::dbNet_create $block eco_leaf_buffer_${buffers}_net]
        foreach iterm [$net getITerms] {
            if {$present < 8} {
                break
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                $iterm disconnect
                $iterm connect $output
                lappend scan_moves "[[$iterm getInst] getName]/SCD [$net getName]"
                incr present -1
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        dict set leaf_buffers $reference $output
        lappend ::patch_cells $buffer
        incr buffers
    }
}

foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: the database has a net $name already"
    }
    odb::dbNet_create $block $name
}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name ($master_name) could not be made"
    }
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend patch_cells $inst
}
set siblings {}
foreach register $eco_registers inst $new_registers {
    foreach {pin reference} [lindex $register 3] {
        if {[lindex $reference 0] eq "sibling"} {
            dict set siblings $inst $pin [lindex $reference 1]
        } else {
            [$inst findITerm $pin] connect [patch_net $reference]
        }
    }
}
set seeds {}
foreach root $eco_roots {
    lassign $root name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    if {$old ne "NULL"} {
        lappend seeds [$old getName]
    }
}

# dead cells, from the nets that lost a load back towards the registers; clock, spare, pad,
# sequential and dont_touch cells stay, and a diode goes with the net that it guards
proc removable {inst} {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master getType] ne "CORE" || [regexp {spare|^clk} [$inst getName]]
            || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[is_load $other]} {
                return 0
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            return 0
        }
    }
    return 1
}
proc sweep {seeds} {
    global block removed
    while {[llength $seeds]} {
        set net [$block findNet [lindex $seeds end]]
        set seeds [lrange $seeds 0 end-1]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        set doomed {}
        foreach iterm [$net getITerms] {
            if {[is_load $iterm]} {
                set doomed {}
                break
            }
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [removable $inst]} {
                lappend doomed $inst
            } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                lappend doomed $inst
            }
        }
        foreach inst [lsort -unique $doomed] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend seeds [[$iterm getNet] getName]
                }
            }
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
set removed {}
sweep $seeds

# registers that the patched netlist dropped leave their scan chain, which closes behind them;
# once their own input cones are swept, nothing may read them any more
set chain_changes {}
foreach name $eco_dropped {
    set inst [$block findInst $name]
    set scan_in [[$inst findITerm SCD] getNet]
    set outputs {}
    foreach output {Q Q_N} {
        set iterm [$inst findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend outputs [[$iterm getNet] getName]
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $inst} {
                $load disconnect
                $load connect $scan_in
            }
        }
    }
    set seeds {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend seeds [[$iterm getNet] getName]
        }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    lappend chain_changes [list remove $name]
    odb::dbInst_destroy $inst
    sweep $seeds
    foreach output $outputs {
        set net [$block findNet $output]
        if {$net eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[is_load $iterm] ? [[$iterm getInst] getName] : [continue]}}]
        if {[llength $loads]} {
            error "eco: dropped register $name still drives [lrange $loads 0 4]"
        }
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $patch_cells] cells added by the patch, [llength $removed] removed"
step_done "functional patch"

source flow/eco_spares.tcl
step_done "spare cells"

# first places: each patch cell at the mean of the centres of the nets that it joins, each centre
# taken over the placed standard cells of the net, in a few passes so that a cone fills in from
# its ends
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $patch_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set points {}
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && [[$cell getMaster] getType] eq "CORE"} {
                    lappend points [centre [$cell getBBox]]
                }
            }
            if {[llength $points]} {
                lappend xs [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
                lappend ys [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $patch_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: no place found for [$inst getName]"
    }
}

# new registers take clock, reset and scan enable from the nearest register of their own clock
# whose net has room under the fanout limit, and join the scan chain of the nearest such register
# right behind it, registers of one clock in a row, so that a synchronizer's stages stay adjacent
proc nearest_net {names pin point} {
    lassign $point x y
    set best ""
    set fallback ""
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        lassign [centre [$inst getBBox]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        set loads [llength [lmap iterm [$net getITerms] {expr {[is_load $iterm] ? 1 : [continue]}}]]
        if {$loads < 8 && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $net $inst]
        }
        if {$fallback eq "" || $distance < [lindex $fallback 0]} {
            set fallback [list $distance $net $inst]
        }
    }
    if {$best eq ""} {
        puts "eco: every $pin net of [llength $names] candidates is at the fanout limit"
        set best $fallback
    }
    return [lrange $best 1 2]
}

# the clock tree's leaves are full at eight sinks, so a group of new registers gets a leaf buffer
# of its own, the same cell as its nearest sibling's, on the level above that sibling's leaf
proc load_count {net} {
    llength [lmap iterm [$net getITerms] {expr {[is_load $iterm] ? 1 : [continue]}}]
}
proc clock_net {names point count} {
    lassign $point x y
    set ranked {}
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
            lassign [centre [$inst getBBox]] cx cy
            lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
        }
    }
    set ranked [lsort -integer -index 0 $ranked]
    foreach item $ranked {
        set leaf [[[lindex $item 1] findITerm CLK] getNet]
        if {[load_count $leaf] + $count <= 8} {
            return $leaf
        }
    }
    foreach item $ranked {
        set leaf [[[lindex $item 1] findITerm CLK] getNet]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
            continue
        }
        set parent [[$driver findITerm A] getNet]
        if {[load_count $parent] + 1 > 8} {
            continue
        }
        set index [llength $::clock_buffers]
        set buffer [odb::dbInst_create $::block [$driver getMaster] eco_clock_buffer_$index]
        set net [odb::dbNet_create $::block eco_clock_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend ::clock_buffers $buffer
        lappend ::patch_cells $buffer
        puts "eco: clock leaf [$net getName] from [$parent getName], beside [[lindex $item 1] getName]"
        return $net
    }
    error "eco: no clock leaf or level above it has room near $point"
}

# the chains as the database holds them: each scan flop's successor is the scan data pin on its
# output, behind any buffer or delay cell that hold repair put there
proc scan_links {net} {
    set links {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend links $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && ![string match *scan_tap* [$inst getName]]
                && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend links {*}[scan_links [[$inst findITerm X] getNet]]
        }
    }
    return $links
}
set next {}
set previous {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
            || [[$inst findITerm Q] getNet] eq "NULL"} {
        continue
    }
    foreach link [scan_links [[$inst findITerm Q] getNet]] {
        dict set next $inst $link
        dict set previous [$link getInst] $inst
    }
}
set chain_of {}
set lengths {}
dict for {head link} $next {
    if {[dict exists $previous $head]} {
        continue
    }
    set chain [dict size $lengths]
    set length 0
    for {set inst $head} {$inst ne ""} {set inst [expr {[dict exists $next $inst] ? [[dict get $next $inst] getInst] : ""}]} {
        dict set chain_of $inst $chain
        incr length
    }
    dict set lengths $chain $length
}

# each new register goes into the shortest chain that holds registers of its clock, right behind
# the nearest of them, so that the chains of a domain stay within one register of each other
set fresh 0
set previous_clock ""
set clock_buffers {}
foreach register $eco_registers inst $new_registers {
    set point [centre [$inst getBBox]]
    set clock_names [dict get $siblings $inst CLK]
    dict for {pin names} [dict get $siblings $inst] {
        if {$pin ne "CLK"} {
            [$inst findITerm $pin] connect [lindex [nearest_net $names $pin $point] 0]
        }
    }
    [$inst findITerm SCE] connect [lindex [nearest_net $clock_names SCE $point] 0]
    if {[lindex $register 2] ne $previous_clock} {
        set group [llength [lsearch -all -exact -index 2 $eco_registers [lindex $register 2]]]
        set leaf [clock_net $clock_names $point $group]
        set previous_clock [lindex $register 2]
    }
    [$inst findITerm CLK] connect $leaf

    set best ""
    foreach name $clock_names {
        set candidate [$block findInst $name]
        if {$candidate eq "NULL" || ![dict exists $next $candidate] || ![dict exists $chain_of $candidate]} {
            continue
        }
        set chain [dict get $chain_of $candidate]
        lassign [centre [$candidate getBBox]] cx cy
        set key [list [dict get $lengths $chain] [expr {abs($cx - [lindex $point 0]) + abs($cy - [lindex $point 1])}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
            set best [list {*}$key $candidate $chain]
        }
    }
    if {$best eq ""} {
        error "eco: no scan chain holds a register of the clock of [$inst getName]"
    }
    lassign $best length distance predecessor chain
    set link [dict get $next $predecessor]
    set scan_in [$inst findITerm SCD]
    $scan_in connect [$link getNet]
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block eco_scan_[incr fresh]]
    }
    $link disconnect
    $link connect [$q getNet]
    dict set next $predecessor $scan_in
    dict set next $inst $link
    dict set chain_of $inst $chain
    dict incr lengths $chain
    lappend chain_changes [list insert [$predecessor getName] [$inst getName]]
}
set file [open $out/scan_changes.txt w]
foreach change $chain_changes {
    puts $file [join $change " "]
}
close $file

legalize [concat $patch_cells $spares]
step_done "placement"

set touched [route_changed $start_pins]
set markers [router_markers $out/drc.rpt]
set antennas [check_antennas -report_file $out/antennas.txt]
puts "eco: $touched nets routed, $markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
    write_db $out/missed.odb
    error "eco: routing left $markers router markers and $antennas antenna violations"
}
step_done "routing"

# timing against release 1.1: no scene may lose more than the allowance of worst slack or miss;
# a round of repair aims just inside the release's worst slacks, so that it touches only the ends
# that the patch made worse
set allowance [expr {[info exists ::env(ECO_SLACK_ALLOWANCE)] ? $::env(ECO_SLACK_ALLOWANCE) : 0.020}]
proc target_misses {release after} {
    set misses {}
    dict for {scene worst} $after {
        foreach side {setup hold} now $worst was [dict get $release $scene] {
            if {$now eq "" || $was eq ""} {
                continue
            }
            if {$now < 0 || $now < $was - $::allowance} {
                lappend misses "$scene $side $now (release $was)"
            }
        }
    }
    return $misses
}
read_corner_parasitics [extract_nominal $out] $out
lassign [scene_worst $out/slacks_round0.txt] after limits
set misses [target_misses $release $after]
set setup_margin [expr {[tcl::mathfunc::min {*}[lmap {scene worst} $release {lindex $worst 0}]] - $allowance + 0.005}]
set hold_margin [expr {[tcl::mathfunc::min {*}[lmap {scene worst} $release {lindex $worst 1}]] - $allowance + 0.005}]
set rounds 0
while {([llength $misses] || $limits > $release_limits) && $rounds < 3} {
    incr rounds
    puts "eco: round $rounds repairs [join $misses {, }]"
    set round_pins [net_pins $block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {$limits > $release_limits} {
        repair_design
    }
    repair_in_place $setup_margin $hold_margin
    set movable {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters $inst]} {
            lappend movable $inst
        }
    }
    legalize $movable
    route_changed $round_pins
    read_corner_parasitics [extract_nominal $out] $out
    lassign [scene_worst $out/slacks_round$rounds.txt] after limits
    set misses [target_misses $release $after]
}
file copy -force $out/slacks_round$rounds.txt $out/slacks_eco.txt
step_done "timing"

# the worst paths through the patch in the functional mode: through its cells, and into and out
# of its new registers
set patch_names [lmap inst $patch_cells {$inst getName}]
set patch_pins [get_pins -quiet -of_objects [get_cells -quiet $patch_names] -filter "direction == output"]
set register_inputs [get_pins -quiet -of_objects [get_cells -quiet [lmap inst $new_registers {$inst getName}]] -filter "name == D"]
set report [open $out/patch_paths.txt w]
foreach scene {func_slow func_fast} {
    foreach side {max min} {
        foreach {option pins} [list -through $patch_pins -to $register_inputs] {
            if {![llength $pins]} {
                continue
            }
            with_output_to_variable text {
                report_checks -path_delay $side -scene $scene $option $pins -group_path_count 3 \
                    -fields {slew cap fanout} -digits 3
            }
            puts $report "# $scene [expr {$side eq {max} ? {setup} : {hold}}]\n$text"
        }
    }
}
close $report

# the router's own check of the finished wiring, then figures
set markers [router_markers $out/drc.rpt]
set antennas [check_antennas -report_file $out/antennas.txt]
if {$markers || $antennas || [llength $misses]} {
    write_db $out/missed.odb
    error "eco: $markers router markers, $antennas antenna violations, misses: [join $misses {, }]"
}

set file [open $out/cells.txt w]
set added 0
set resized 0
dict for {name place} [cell_places] {
    if {![dict exists $start_places $name]} {
        puts $file "added $name [lindex $place 3]"
        incr added
    } elseif {[lindex [dict get $start_places $name] 3] ne [lindex $place 3]} {
        puts $file "resized $name [lindex [dict get $start_places $name] 3] [lindex $place 3]"
        incr resized
    }
}
foreach cell $removed {
    puts $file "removed [join $cell]"
}
foreach move $scan_moves {
    puts $file "moved_load $move"
}
close $file
set file [open $out/figures.txt w]
puts $file "cells_added $added"
puts $file "cells_removed [llength $removed]"
puts $file "cells_resized $resized"
puts $file "patch_cells [llength $patch_cells]"
puts $file "spare_cells [llength $spares]"
puts $file "spare_kits $kit"
puts $file "repair_rounds $rounds"
puts $file "router_markers $markers"
puts $file "antenna_violations $antennas"
foreach {name seconds} $steps {
    puts $file "seconds [string map {{ } _} $name] $seconds"
}
close $file

write_verilog -remove_cells [concat $fillers {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400
    sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000}] $out/porthole.v
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
