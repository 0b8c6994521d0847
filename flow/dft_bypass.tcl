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
set prefix dft_bypass_
set fanout_limit 8
set steps {}
set step_start [clock milliseconds]

proc step_done {name} {
    global steps step_start
    set now [clock milliseconds]
    set seconds [expr {($now - $step_start) / 1000.0}]
    lappend steps $name $seconds
    set step_start $now
    puts [format "dft: %s took %.1f s" $name $seconds]
}

proc worst_slack {text} {
    set worst ""
    foreach {match slack} [regexp -all -inline -line {\s(-?[\d.]+)\s+(?:slack )?\((?:MET|VIOLATED)\)\s*$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# worst setup and hold slack of each scene, and the limit violations inside the core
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
            lappend row [worst_slack $text]
        }
        dict set table $scene $row
        puts $file [format "%-12s %9s %9s" $scene {*}$row]
    }
    set limits [core_limit_violations]
    puts $file "core limit violations: [llength $limits] [lrange $limits 0 9]"
    close $file
    return [list $table [llength $limits]]
}

# each SRAM port's worst read path, from its read data pins into the capture registers, at the
# slow corner of the two modes in which the memory is read
proc read_paths {path} {
    set table {}
    set file [open $path w]
    puts $file [format "%-44s %-4s %9s %9s %9s" macro port func_slow bist_slow mux_delay]
    set paths [open [file rootname $path]_paths.txt w]
    foreach inst [lsort [lmap inst [$::block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}}]] {
        foreach port {A B} {
            set row {}
            set mux_delay -
            foreach scene {func_slow bist_slow} {
                set pins [get_pins $inst/${port}_DOUT*]
                with_output_to_variable text {
                    report_checks -path_delay max -scene $scene -through $pins -group_path_count 1 \
                        -fields {slew cap} -digits 3
                }
                puts $paths "# $inst port $port $scene\n$text"
                lappend row [worst_slack $text]
                if {$scene eq "func_slow"} {
                    regexp -line {\s([\d.]+)\s+[\d.]+\s+[v^]\s+\S+_mux\d+/X\s} $text -> mux_delay
                }
            }
            dict set table "$inst $port" $row
            puts $file [format "%-44s %-4s %9s %9s %9s" $inst $port {*}$row $mux_delay]
        }
    }
    close $paths
    close $file
    return $table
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

# new cells are legalized with every other cell locked; the others must stand where they stood
proc legalize {movable} {
    set before [cell_places]
    remove_fillers
    set statuses {}
    set names {}
    foreach inst $movable {
        dict set names [$inst getName] 1
    }
    foreach inst [$::block getInsts] {
        if {![dict exists $names [$inst getName]]} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    set moved {}
    dict for {name place} [cell_places] {
        if {[dict exists $before $name] && ![dict exists $names $name]
                && [dict get $before $name] ne $place} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        write_db $::out/moved.odb
        error "dft: [llength $moved] cells moved or changed in legalization: [lrange $moved 0 9]"
    }
    filler_placement $::fillers
    global_connect
    check_placement
}

# nets whose pins changed or moved lose their wires and are routed again, antennas too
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
        puts "dft: $antennas antenna violations, repaired and routed again"
        set cells {}
        foreach inst [$::block getInsts] {
            dict set cells [$inst getName] 1
        }
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -ratio_margin 10
        set diodes {}
        foreach inst [$::block getInsts] {
            if {![dict exists $cells [$inst getName]]} {
                $inst rename $::prefix[$inst getName]
                lappend diodes $inst
            }
        }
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

proc load_count {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

proc new_cell {master name point} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "dft: cell $name ($master) could not be made"
    }
    $inst setLocation {*}[lmap value $point {expr {int($value)}}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "dft: the database has a net $name already"
    }
    odb::dbNet_create $::block $name
}

# release 1.2's timing and read paths, as the sign-off extracts the wires
read_corner_parasitics [extract_nominal $out] $out
lassign [scene_worst $out/slacks_release.txt] release release_limits
set read_before [read_paths $out/read_release.txt]
set start_places [cell_places]
set start_pins [net_pins $block]
step_done "release timing"

global_route -start_incremental

# the six memories' read data pins, their capture registers and the logic-driven input nets of
# each port; clock nets and tied pins stay out of the fold
set new_cells {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set folds {}
foreach macro $macros {
    regexp {u_sram_([a-z_]+)\.} [$macro getName] -> short
    foreach port {A B} {
        set bits {}
        set inputs {}
        foreach iterm [$macro getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {![string match ${port}_* $pin] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[regexp "^${port}_DOUT\\\[(\\d+)\\\]$" $pin -> bit]} {
                set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
                if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"
                        || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
                    error "dft: [$macro getName]/$pin does not drive exactly one register's D pin"
                }
                lappend bits [list $bit $iterm [lindex $loads 0]]
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            if {![dict exists $inputs [$net getName]]} {
                dict set inputs [$net getName] [list $net $pin [pin_centre $iterm]]
            }
        }
        set bits [lsort -integer -index 0 $bits]
        set register_x [lmap bit $bits {lindex [[[lindex $bit 2] getInst] getLocation] 0}]
        set order [lsort -integer -indices $register_x]
        set sorted_bits [lmap index $order {lindex $bits $index}]
        set sorted_inputs [lsort -integer -index {2 0} [dict values $inputs]]
        set bit_count [llength $sorted_bits]
        set net_count [llength $sorted_inputs]
        if {$net_count < $bit_count || $net_count > 4 * $bit_count} {
            error "dft: [$macro getName] port $port has $net_count input nets for $bit_count fold bits"
        }
        dict set folds "$short $port" [list $macro $sorted_bits $sorted_inputs]
        puts "dft: [$macro getName] port $port: $bit_count capture registers, $net_count input nets"
    }
}

# a tapped net at the fanout limit hands part of its macro pins to a tap buffer, which then also
# feeds the fold
set taps {}
dict for {key fold} $folds {
    foreach input [lindex $fold 2] {
        dict incr taps [[lindex $input 0] getName]
    }
}
set tap_nets {}
set tap_index 0
dict for {name count} $taps {
    set net [$block findNet $name]
    set present [load_count $net]
    if {$present + $count <= $fanout_limit} {
        dict set tap_nets $name $net
        continue
    }
    set buffer_net [new_net ${prefix}tap${tap_index}_net]
    set driver [driver_of $net]
    set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK" ? $iterm : [continue]}}]
    set moving [expr {max(0, $present + 1 - $fanout_limit)}]
    if {$moving + $count > $fanout_limit || $moving > [llength $pins]} {
        error "dft: net $name with $present loads and $count taps can't be split"
    }
    set buffer [new_cell sg13g2_buf_2 ${prefix}tap${tap_index}_buffer [mean_point [lmap iterm $pins {pin_centre $iterm}]]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach iterm [lrange $pins 0 [expr {$moving - 1}]] {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    puts "dft: net $name ($present loads) tapped through ${prefix}tap${tap_index}_buffer, $moving macro pins moved behind it"
    dict set tap_nets $name $buffer_net
    incr tap_index
}

# the fold: nets in pin order onto the bits in register order, at most four a bit, two levels of
# XOR, and a mux in front of each capture register, inside the register's fence
set fold_table [open $out/fold.tsv w]
puts $fold_table "macro\tport\tbit\tregister\tnets"
set muxes {}
set xors {}
set mux_groups {}
dict for {key fold} $folds {
    lassign $key short port
    lassign $fold macro bits inputs
    set bit_count [llength $bits]
    set net_count [llength $inputs]
    set groups [lrepeat $bit_count {}]
    for {set index 0} {$index < $net_count} {incr index} {
        set slot [expr {$index * $bit_count / $net_count}]
        lset groups $slot [concat [lindex $groups $slot] [list [lindex $inputs $index]]]
    }
    set tag ${prefix}${short}_[string tolower $port]
    foreach bit $bits group $groups {
        lassign $bit number dout load
        set register [$load getInst]
        set level [lmap input $group {list [dict get $tap_nets [[lindex $input 0] getName]] [lindex $input 2]}]
        set depth 0
        while {[llength $level] > 1} {
            set next {}
            foreach {left right} $level {
                if {$right eq ""} {
                    lappend next $left
                    continue
                }
                set name ${tag}_xor${number}_[llength $next]_$depth
                set xor [new_cell sg13g2_xor2_1 $name [mean_point [list [lindex $left 1] [lindex $right 1]]]]
                set net [new_net ${name}_net]
                [$xor findITerm A] connect [lindex $left 0]
                [$xor findITerm B] connect [lindex $right 0]
                [$xor findITerm X] connect $net
                lappend xors $xor
                lappend next [list $net [pin_centre [$xor findITerm X]]]
            }
            set level $next
            incr depth
        }
        set mux [new_cell sg13g2_mux2_1 ${tag}_mux$number [$register getLocation]]
        set data [new_net ${tag}_data$number]
        set dout_net [$dout getNet]
        $load disconnect
        $load connect $data
        [$mux findITerm A0] connect $dout_net
        [$mux findITerm A1] connect [lindex $level 0 0]
        [$mux findITerm X] connect $data
        set fence [$register getGroup]
        if {$fence eq "NULL"} {
            error "dft: capture register [$register getName] is in no fence"
        }
        $fence addInst $mux
        lappend muxes $mux
        dict lappend mux_groups $short $mux
        puts $fold_table [join [list [$macro getName] $port $number [$register getName] \
            [join [lmap input $group {[lindex $input 0] getName}] ","]] "\t"]
    }
}
close $fold_table
puts "dft: [llength $muxes] bypass muxes, [llength $xors] fold gates, $tap_index tap buffers"
step_done "insertion"

# the test_mode tree: a root on the pad's buffer chain where it passes nearest the memories, a
# buffer for each memory and a leaf for every eight muxes
set pad [$block findInst u_pad_test_mode]
set net [[$pad findITerm p2c] getNet]
set centre [mean_point [lmap mux $muxes {$mux getLocation}]]
set best ""
while {1} {
    set point [pin_centre [driver_of $net]]
    set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $point]
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set next [lindex $loads 0 ]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[$next getInst] getMaster] getName]]} {
        break
    }
    set net [[[$next getInst] findITerm X] getNet]
}
lassign $best distance root_net root_point
if {[load_count $root_net] + 1 > $fanout_limit} {
    error "dft: the test_mode net [$root_net getName] has no room for the tree"
}
set root [new_cell sg13g2_buf_8 ${prefix}test_mode_root $root_point]
set trunk [new_net ${prefix}test_mode_root_net]
[$root findITerm A] connect $root_net
[$root findITerm X] connect $trunk
set tree_cells [list $root]

# each memory's branch runs from the root through repeaters at most a repeater pitch apart, to
# a hub at its muxes' centre
set repeater_pitch [ord::microns_to_dbu 500]
dict for {short group} $mux_groups {
    set hub_point [mean_point [lmap mux $group {$mux getLocation}]]
    lassign $root_point x0 y0
    lassign $hub_point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / $repeater_pitch))}]
    set feed $trunk
    for {set step 1} {$step < $count} {incr step} {
        set along [expr {double($step) * $length / $count}]
        set run [expr {abs($x1 - $x0)}]
        if {$along <= $run} {
            set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0]
        } else {
            set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]]
        }
        set repeater [new_cell sg13g2_buf_4 ${prefix}${short}_test_mode_repeater$step $point]
        set net [new_net ${prefix}${short}_test_mode_repeater${step}_net]
        [$repeater findITerm A] connect $feed
        [$repeater findITerm X] connect $net
        lappend tree_cells $repeater
        set feed $net
    }
    set hub [new_cell sg13g2_buf_4 ${prefix}${short}_test_mode $hub_point]
    set hub_net [new_net ${prefix}${short}_test_mode_net]
    [$hub findITerm A] connect $feed
    [$hub findITerm X] connect $hub_net
    lappend tree_cells $hub
    set group [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $group]
    for {set first 0} {$first < [llength $group]} {incr first $fanout_limit} {
        set leaves [lrange $group $first [expr {$first + $fanout_limit - 1}]]
        set index [expr {$first / $fanout_limit}]
        set leaf [new_cell sg13g2_buf_2 ${prefix}${short}_test_mode$index [mean_point [lmap mux $leaves {$mux getLocation}]]]
        set leaf_net [new_net ${prefix}${short}_test_mode${index}_net]
        [$leaf findITerm A] connect $hub_net
        [$leaf findITerm X] connect $leaf_net
        foreach mux $leaves {
            [$mux findITerm S] connect $leaf_net
        }
        lappend tree_cells $leaf
    }
}
puts "dft: test_mode tree of [llength $tree_cells] buffers from [$root_net getName], [expr {$distance / 1000.0}] um from the muxes' centre"
step_done "test_mode tree"

legalize $new_cells
step_done "placement"

set touched [route_changed $start_pins]
set markers [router_markers $out/drc.rpt]
set antennas [check_antennas -report_file $out/antennas.txt]
puts "dft: $touched nets routed, $markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
    write_db $out/missed.odb
    error "dft: routing left $markers router markers and $antennas antenna violations"
}
step_done "routing"

# timing with the bypass, and the fold's paths in shift at both corners
read_corner_parasitics [extract_nominal $out] $out
lassign [scene_worst $out/slacks_dft.txt] after limits
set read_after [read_paths $out/read_dft.txt]
set report [open $out/fold_paths.txt w]
set fold_pins [get_pins -of_objects [get_cells [lmap mux $muxes {$mux getName}]] -filter "name == A1"]
foreach scene {shift_slow shift_fast func_slow func_fast bist_slow} {
    foreach side {max min} {
        with_output_to_variable text {
            report_checks -path_delay $side -scene $scene -through $fold_pins -group_path_count 2 \
                -fields {slew cap fanout} -digits 3
        }
        puts $report "# $scene [expr {$side eq {max} ? {setup} : {hold}}]\n$text"
    }
}
close $report
set misses {}
dict for {scene worst} $after {
    foreach side {setup hold} now $worst {
        if {$now ne "" && $now < 0} {
            lappend misses "$scene $side $now"
        }
    }
}
step_done "timing"

set markers [router_markers $out/drc.rpt]
set antennas [check_antennas -report_file $out/antennas.txt]
if {$markers || $antennas || [llength $misses] || $limits > $release_limits} {
    write_db $out/missed.odb
    error "dft: $markers router markers, $antennas antenna violations, $limits limit violations, misses: [join $misses {, }]"
}

# cells added, and a table of every scene and read path before and after
set file [open $out/cells.txt w]
set counts {}
set end_places [cell_places]
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} {
        puts $file "added $name [lindex $place 3]"
        dict incr counts [lindex $place 3]
    } elseif {[dict get $start_places $name] ne $place} {
        error "dft: $name changed from [dict get $start_places $name] to $place"
    }
}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} {
        error "dft: $name was removed"
    }
}
close $file
set file [open $out/figures.txt w]
dict for {master count} $counts {
    puts $file "added $master $count"
}
puts $file "muxes [llength $muxes]"
set distances {}
foreach mux $muxes {
    set register [[lindex [lmap iterm [[[$mux findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
    lassign [$mux getLocation] mx my
    lassign [$register getLocation] rx ry
    lappend distances [expr {(abs($mx - $rx) + abs($my - $ry)) / double([$block getDbUnitsPerMicron])}]
}
puts $file [format "mux_to_register_um max %.2f mean %.2f" [tcl::mathfunc::max {*}$distances] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
puts $file "fold_gates [llength $xors]"
puts $file "tap_buffers $tap_index"
puts $file "tree_buffers [llength $tree_cells]"
puts $file "nets_routed $touched"
puts $file "router_markers $markers"
puts $file "antenna_violations $antennas"
dict for {scene worst} $after {
    puts $file "slack $scene [join [dict get $release $scene]] [join $worst]"
}
dict for {key worst} $read_after {
    puts $file "read [join $key] [join [dict get $read_before $key]] [join $worst]"
}
foreach {name seconds} $steps {
    puts $file "seconds [string map {{ } _} $name] $seconds"
}
close $file

write_verilog -remove_cells [concat $fillers {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400
    sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000}] $out/porthole.v
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
