source flow/kit.tcl
read_db $::env(FLOW_IN).odb

set block [ord::get_db_block]
set chain_count 8
set report_dir [file dirname $::env(FLOW_OUT)]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pad_of_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "scan: no pad on port $port"
}

# the first cell upstream of a net, through buffers, inverters and clock gates
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set iterm [driver_of $net]
        if {$iterm eq ""} {
            return ""
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
            return $inst
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return ""
}

# domain roots: the core clock pad and the test clock muxes
set core_clk_pad [pad_of_port $block core_clk]
set roots [dict create [$core_clk_pad getName] core]
foreach inst [$block getInsts] {
    if {[regexp {u_clocks_resets\.u_(pix|link|ref)_mux\.} [$inst getName] -> domain]} {
        dict set roots [$inst getName] $domain
    }
}
if {[dict size $roots] != 4} {
    error "scan: expected the core clock pad and three clock muxes, found [dict keys $roots]"
}

# scan enable, and the clock gates' test enables already on it
set scan_en_pad [pad_of_port $block scan_en]
set scan_en [[$scan_en_pad findITerm p2c] getNet]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [source_of $net] ne $scan_en_pad} {
        error "scan: clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
}

# synchronizers keep their flops in stage[i]; a stage other than the last must feed the next stage
# alone, so it never ends a chain, where it would also drive the scan tap
set flops {}
set sync_last {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lappend flops $inst
    if {[regexp {^(.*)\.stage\\\[(\d+)\\\]} [$inst getName] -> sync index]} {
        if {![dict exists $sync_last $sync] || [dict get $sync_last $sync] < $index} {
            dict set sync_last $sync $index
        }
    }
}
if {[llength $flops] == 0} {
    error "scan: no scan flops"
}

proc may_end {name} {
    global sync_last
    if {[regexp {^(.*)\.stage\\\[(\d+)\\\]} $name -> sync index]} {
        return [expr {$index == [dict get $sync_last $sync]}]
    }
    return 1
}

# domain and place of each flop; every test enable must come from scan_en
set members [dict create core {} pix {} link {} ref {}]
foreach inst $flops {
    set root [source_of [[$inst findITerm CLK] getNet]]
    if {$root eq "" || ![dict exists $roots [$root getName]]} {
        error "scan: the clock of [$inst getName] comes from no known domain"
    }
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq "NULL"} {
        $sce connect $scan_en
    } elseif {[source_of [$sce getNet]] ne $scan_en_pad} {
        error "scan: [$inst getName] has its test enable off scan_en"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend members [dict get $roots [$root getName]] [list $inst $x $y]
}

# chains per domain: one each, and every further chain to the domain with the longest chains
set chains_of {}
dict for {domain list} $members {
    if {[llength $list] == 0} {
        error "scan: no flops in the $domain domain"
    }
    dict set chains_of $domain 1
}
for {set added [dict size $chains_of]} {$added < $chain_count} {incr added} {
    set worst ""
    dict for {domain count} $chains_of {
        set length [expr {double([llength [dict get $members $domain]]) / $count}]
        if {$worst eq "" || $length > $worst_length} {
            set worst $domain
            set worst_length $length
        }
    }
    dict incr chains_of $worst
}

# each domain is cut by height into slabs of equal count, and each slab is walked in columns from
# west to east, up and down in turn, so that a chain starts near the camera pads and ends near
# the link pads
set chains {}
dict for {domain count} $chains_of {
    set list [lsort -integer -index 2 [dict get $members $domain]]
    set total [llength $list]
    for {set slab 0} {$slab < $count} {incr slab} {
        set part [lrange $list [expr {$slab * $total / $count}] [expr {($slab + 1) * $total / $count - 1}]]
        set xs [lmap item $part {lindex $item 1}]
        set ys [lmap item $part {lindex $item 2}]
        set x_min [tcl::mathfunc::min {*}$xs]
        set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1)}]
        set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
        set column [expr {max(sqrt(3.0 * $width * $height / [llength $part]), [ord::microns_to_dbu 10.0])}]
        set keyed {}
        foreach item $part {
            lassign $item inst x y
            set index [expr {int(($x - $x_min) / $column)}]
            lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
        }
        set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

        # a synchronizer stage other than the last is moved away from the end
        if {![may_end [[lindex $order end] getName]]} {
            for {set j [expr {[llength $order] - 2}]} {$j >= 0} {incr j -1} {
                if {[may_end [[lindex $order $j] getName]]} {
                    break
                }
            }
            if {$j < 0} {
                error "scan: every flop of a $domain chain is a first synchronizer stage"
            }
            set last [lindex $order $j]
            set order [lreplace $order $j $j]
            lappend order $last
        }
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        lappend chains [list $mean_y $domain $order]
    }
}

# the register that feeds a register's data pin, straight or through buffers and inverters, and
# whether the path inverts
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set iterm [driver_of $net]
        if {$iterm eq ""} {
            return ""
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master]} {
            return [list [$driver getName] [expr {$inverted ^ ([[$iterm getMTerm] getName] eq "Q_N")}]]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return ""
        }
        set inverted [expr {$inverted ^ [string match sg13g2_inv* $master]}]
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# the chain test shifts 0011 and its complement through every chain in step, so a register whose
# scan enable sticks at 0 loads its data source instead of the register in front of it, and the
# test can't see that where both hold the same bit: the register in front is the data source or a
# multiple of four cells from it (two cells where the path inverts); such a register, or else its
# data source, is swapped with a near neighbour of its chain until no register of the chains stands so
set sources {}
set dependents {}
set position {}
foreach chain $chains {
    set index 0
    foreach inst [lindex $chain 2] {
        dict set position [$inst getName] $index
        incr index
        set source [data_source $inst]
        if {$source ne ""} {
            dict set sources [$inst getName] $source
            dict lappend dependents [lindex $source 0] [$inst getName]
        }
    }
}

proc blind {name} {
    global sources position
    if {![dict exists $sources $name]} {
        return 0
    }
    lassign [dict get $sources $name] source inverted
    if {![dict exists $position $source]} {
        return 0
    }
    set offset [expr {[dict get $position $name] - 1 - [dict get $position $source]}]
    return [expr {$offset % 4 == ($inverted ? 2 : 0)}]
}

proc blind_count {names} {
    set count 0
    foreach name $names {
        incr count [blind $name]
    }
    return $count
}

# the swap of two registers of a chain that leaves the fewest blind registers among those it moves
# and those whose data source it moves, or "" where none leaves fewer
proc best_swap {c j} {
    global chains position dependents
    set order [lindex $chains $c 2]
    set length [llength $order]
    set name [[lindex $order $j] getName]
    set best ""
    for {set distance 1} {$distance <= 24} {incr distance} {
        foreach k [list [expr {$j + $distance}] [expr {$j - $distance}]] {
            if {$k < 0 || $k >= $length} {
                continue
            }
            set other [[lindex $order $k] getName]
            if {($k == $length - 1 && ![may_end $name]) || ($j == $length - 1 && ![may_end $other])} {
                continue
            }
            set affected [list $name $other]
            foreach moved [list $name $other] {
                if {[dict exists $dependents $moved]} {
                    lappend affected {*}[dict get $dependents $moved]
                }
            }
            set affected [lsort -unique $affected]
            set before [blind_count $affected]
            dict set position $name $k
            dict set position $other $j
            set after [blind_count $affected]
            dict set position $name $j
            dict set position $other $k
            if {$after < $before && ($best eq "" || $before - $after > $best_gain)} {
                set best $k
                set best_gain [expr {$before - $after}]
            }
        }
        if {$best ne "" && $best_gain >= 1 && $distance >= 4} {
            break
        }
    }
    return $best
}

proc swap {c j k} {
    global chains position
    set order [lindex $chains $c 2]
    set first [lindex $order $j]
    set second [lindex $order $k]
    dict set position [$first getName] $k
    dict set position [$second getName] $j
    lset order $j $second
    lset order $k $first
    lset chains $c 2 $order
}

# chain and place of each register
set place {}
for {set c 0} {$c < [llength $chains]} {incr c} {
    foreach inst [lindex $chains $c 2] {
        dict set place [$inst getName] $c
    }
}

# a blind register is swapped with a neighbour, or else its data source is
set swaps 0
for {set pass 0} {$pass < 16} {incr pass} {
    set before $swaps
    foreach name [dict keys $sources] {
        if {![blind $name]} {
            continue
        }
        set c [dict get $place $name]
        set j [dict get $position $name]
        set k [best_swap $c $j]
        if {$k eq ""} {
            set source [lindex [dict get $sources $name] 0]
            if {![dict exists $place $source]} {
                continue
            }
            set c [dict get $place $source]
            set j [dict get $position $source]
            set k [best_swap $c $j]
        }
        if {$k ne ""} {
            swap $c $j $k
            incr swaps
        }
    }
    if {$swaps == $before} {
        break
    }
}
set remaining [blind_count [dict keys $sources]]
if {$remaining} {
    error "scan: $remaining registers stand where the chain test can't see their scan enable"
}
puts "scan: $swaps swaps keep [dict size $sources] registers with a register as data source off the chain test's blind offsets"

# ports by height: the southernmost chain enters on the southernmost camera pad
set scan_ins {}
set taps {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
    set pad [pad_of_port $block "cam_data\[$bit\]"]
    set y [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]
    lappend scan_ins [list $y $bit [$pad getName] [[$pad findITerm p2c] getNet]]
    set tap ""
    foreach inst [$block getInsts] {
        if {[regexp "u_scan_tap_$bit\\." [$inst getName]]} {
            set tap $inst
        }
    }
    if {$tap eq ""} {
        error "scan: no scan tap for chain $bit; placement repair removes the taps unless they are dont_touch"
    }
    lappend taps $tap
}
set chains [lsort -real -index 0 $chains]
set scan_ins [lsort -integer -index 0 $scan_ins]

# stitch
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-5s %-6s %6s %-12s %-12s %8s  %s" chain domain length scan_in scan_out wire_um "first and last register"]
set entries {}
set lengths {}
set fresh 0
foreach chain $chains scan_in $scan_ins {
    lassign $chain mean_y domain order
    lassign $scan_in pad_y bit pad_name net
    set tap [lindex $taps $bit]
    set wire 0
    set previous ""
    foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[incr fresh]"]
            $q connect $net
        }
        if {$previous ne ""} {
            set a [$previous getBBox]
            set b [$inst getBBox]
            incr wire [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
        }
        set previous $inst
    }

    # the tap buffer carries the chain to the test-mode mux in front of the link pad
    set tap_input [$tap findITerm A]
    $tap setDoNotTouch 0
    $tap_input disconnect
    $tap_input connect $net
    $tap setDoNotTouch 1

    set names [lmap inst $order {$inst getName}]
    lappend lengths [llength $order]
    puts $report [format "%-5d %-6s %6d %-12s %-12s %8.0f  %s" $bit $domain [llength $order] "cam_data\[$bit\]" \
        "link_txd\[$bit\]" [expr {$wire / double([$block getDefUnits])}] [lindex $names 0]]
    puts $report [format "%55s%s" "" [lindex $names end]]
    set quoted [lmap name $names {string cat \" [string map {\\ \\\\ \" \\\"} $name] \"}]
    lappend entries [format "  \{\"chain\": %d, \"domain\": \"%s\", \"scan_in\": \"cam_data\[%d\]\", \"input_pad\": \"%s\",\n   \"scan_out\": \"link_txd\[%d\]\", \"tap\": \"%s\", \"length\": %d,\n   \"registers\": \[%s\]\}" \
        $bit $domain $bit $pad_name $bit [$tap getName] [llength $order] [join $quoted ", "]]
}
close $report

# chain definition for the shift simulation and the target check
set definition [open $report_dir/scan_chains.json w]
puts $definition "\{\"scan_enable\": \"scan_en\", \"test_mode\": \"test_mode\", \"clock\": \"core_clk\", \"chains\": \[\n[join $entries ",\n"]\n\]\}"
close $definition

puts "scan: [llength $flops] flops in $chain_count chains of [join $lengths {, }], $gates clock gates on [$scan_en getName]"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
