source flow/corners.tcl
read_corners
read_db $::env(FLOW_IN).odb
read_sdc constraints/porthole_flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5

set block [ord::get_db_block]
set out [file dirname $::env(FLOW_OUT)]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the pad pin on the core side of a port: p2c for an input, c2p for an output
proc pad_pin {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm $pin]
        }
    }
    error "cts: no pad on port $port"
}

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[$iterm getMTerm] ne "NULL"} {
        set pin [$iterm getBBox]
        if {[$pin dx] > 0} {
            set box $pin
        }
    }
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the forwarded clocks leave the tree at its root and the SRAMs join it later, so their pins wait
# outside until the tree stands
set link_mux [$block findInst u_core.u_clocks_resets.u_link_mux.u_cell]
set ref_mux [$block findInst u_core.u_clocks_resets.u_ref_mux.u_cell]
set forwarded [list link_txclk $link_mux rmii_ref_clk $ref_mux up_clk $ref_mux]
foreach {port mux} $forwarded {
    [pad_pin $port c2p] disconnect
}
set srams [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]]
set sram_clocks {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
foreach sram $srams {
    foreach pin $sram_clocks {
        [$sram findITerm $pin] disconnect
    }
}

# the tree: IHP's fanout limit of 8 binds the clock nets too; buffers only, because on the test
# revision's netlist the builder otherwise chose a tree of inverter pairs, 1,999 cells and 15 levels
# against 1,339 buffers and 12 levels
build_clock_tree -sink_clustering_size 8 -apply_ndr none \
    -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# forwarded clocks: each pad is driven from its clock mux through a chain of buffers, one every
# 600 um or less towards the core edge nearest the pad, so that the clock leaves ahead of the
# registers whose data it strobes; hung on the tree's leaves it came later than that data by its
# own wire to the pad, and hold at the pins failed
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
set kept {}
foreach {port mux} $forwarded {
    set pad [pad_pin $port c2p]
    set root [[$mux findITerm X] getNet]
    $pad connect $root
    lassign [center [$mux findITerm X]] x0 y0
    lassign [center $pad] x1 y1
    lassign $core_box core_x0 core_y0 core_x1 core_y1
    set x1 [expr {min(max($x1, $core_x0 + 5.0), $core_x1 - 5.0)}]
    set y1 [expr {min(max($y1, $core_y0 + 5.0), $core_y1 - 5.0)}]
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 600.0)))}]
    set load [pin_name $pad]
    for {set i $count} {$i > 0} {incr i -1} {
        set share [expr {($i - 1) / double($count)}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $load] \
            -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] \
            -buffer_name ${port}_forward -net_name ${port}_forward]
        set buffer [$block findInst [get_full_name $buffer]]
        lappend kept $buffer
        set load "[$buffer getName]/A"
    }
    puts "cts: $port driven from [$mux getName] through $count buffers"
}

# SRAM clocks: a buffer on a tree net three levels above the leaves that clock the capture
# registers, so that each SRAM's clock pins arrive two buffer stages ahead of those registers and
# the SRAM inputs need less hold delay
foreach sram $srams {
    set wrapper [join [lrange [split [$sram getName] .] 0 end-2] .]
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match "$wrapper.?_rdata*" [$inst getName]]} {
            set net [[$inst findITerm CLK] getNet]
            dict set nets [$net getName] $net
        }
    }
    if {![dict size $nets]} {
        error "cts: no capture registers for [$sram getName]"
    }
    # the walk passes the capture banks' clock gates, and only a net above them, which runs
    # free, may clock the SRAM
    set best ""
    set gated {}
    dict for {name net} $nets {
        dict set gated $name 1
    }
    lassign [center [$sram findITerm A_CLK]] px py
    for {set level 1} {$level <= 6 && $best eq ""} {incr level} {
        set upper {}
        set upper_gated {}
        dict for {name net} $nets {
            set driver [[driver_of $net] getInst]
            set below [dict get $gated $name]
            if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
                set input [$driver findITerm CLK]
                set below 0
            } else {
                set input [$driver findITerm A]
            }
            if {$input eq "NULL"} {
                error "cts: the clock of the capture registers of [$sram getName] passes [$driver getName]"
            }
            set upper_name [[$input getNet] getName]
            dict set upper $upper_name [$input getNet]
            if {![dict exists $upper_gated $upper_name] || $below} {
                dict set upper_gated $upper_name $below
            }
        }
        set nets $upper
        set gated $upper_gated
        if {$level < 3} {
            continue
        }

        # the nearest free net with room under the fanout limit, one level higher where none has
        dict for {name net} $nets {
            if {[dict get $gated $name] || [llength [loads_of $net]] >= 8} {
                continue
            }
            lassign [center [driver_of $net]] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no tree net with room above the capture registers of [$sram getName]"
    }
    set pins {}
    foreach pin $sram_clocks {
        [$sram findITerm $pin] connect $best
        lappend pins [get_pins [$sram getName]/$pin]
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $px $py] \
        -buffer_name sram_clock -net_name sram_clock]
    lappend kept [$block findInst [get_full_name $buffer]]
    puts "cts: [$sram getName] clocked from [$best getName]"
}
foreach inst $kept {
    $inst setDoNotTouch 1
}

# trunks of the core and link clocks, from the pad to the first buffer, through a clock mux where
# one comes first: twice the minimum width and spacing, on Metal4 and Metal5 only
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunks {}
foreach port {core_clk link_clk} {
    set net [[pad_pin $port p2c] getNet]
    while {1} {
        lappend trunks $net
        set loads [loads_of $net]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm X] getNet]
    }
}
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
    keep_net_layers [$net getName] Metal4-Metal5
    puts "cts: trunk [$net getName] to [join [lmap load [loads_of $net] {pin_name $load}] {, }]"
}
set trunk_file [open $out/trunks.txt w]
puts $trunk_file [join [lmap net $trunks {$net getName}] \n]
close $trunk_file

detailed_placement
check_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc constraints/porthole_flow.sdc
estimate_parasitics -placement
report_clock_latency -corner slow > $out/latency_cts.txt
report_checks -path_delay max -group_path_count 1 -format end > $out/timing_cts.txt
report_checks -path_delay min -group_path_count 1 -format end >> $out/timing_cts.txt

# repairs: SRAM inputs need about 0.1 ns of hold margin at IHP
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -corner slow > $out/latency.txt
report_clock_latency -corner fast >> $out/latency.txt
report_clock_skew > $out/skew.txt
report_checks -path_delay max -group_path_count 1 -format end > $out/timing.txt
report_checks -path_delay min -group_path_count 1 -format end >> $out/timing.txt
report_tns >> $out/timing.txt
report_wns >> $out/timing.txt
report_tns -min >> $out/timing.txt
report_wns -min >> $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area > $out/area.txt

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
