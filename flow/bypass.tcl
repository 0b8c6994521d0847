# memory bypass for scan test, added to the netlist before placement; fold.tsv and select.tsv list
# its fold inputs and selects for placement, the checks and the pattern generator
set prefix dft_bypass_

proc bypass_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc bypass_cell {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "bypass: cell $name ($master) could not be made"
    }
    return $inst
}

proc bypass_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "bypass: the database has a net $name already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

# the signal that a net carries: the first cell above it that is no buffer, inverter or delay
# cell, so that copies of one signal through a buffer tree are known as one
proc bypass_signal {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [bypass_driver $net]
        if {$driver eq ""} {
            return "[$net getName] (undriven)"
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "bypass: no signal source above [$net getName]"
}

# pins of a group in chunks of at most seven, as even as the count allows
proc bypass_chunks {items} {
    set count [expr {([llength $items] + 6) / 7}]
    set chunks {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chunks [lrange $items [expr {$index * [llength $items] / $count}] \
            [expr {($index + 1) * [llength $items] / $count - 1}]]
    }
    return $chunks
}

# mean x of a group of pins
proc bypass_x {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# test mode as it leaves its pad
set test_mode ""
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set test_mode [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$test_mode eq ""} {
    error "bypass: no pad drives test_mode into the core"
}

# each port's read data bits with their capture registers, and its input pins other than the
# clocks, by pin group
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]]
set folds {}
set tie_count 0
set leaf_count 0
foreach macro $macros {
    regexp {u_sram_([a-z_]+)\.} [$macro getName] -> short
    foreach port {A B} {
        set tag ${prefix}${short}_[string tolower $port]
        set bits {}
        set groups {}
        foreach pin [lsort -dictionary [lmap iterm [$macro getITerms] {[$iterm getMTerm] getName}]] {
            set iterm [$macro findITerm $pin]
            set net [$iterm getNet]
            if {![string match ${port}_* $pin] || [string match *CLK $pin] || $net eq "NULL"
                    || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[regexp "^${port}_DOUT\\\[(\\d+)\\\]$" $pin -> bit]} {
                set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
                if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
                    error "bypass: [$macro getName]/$pin does not drive exactly one register's D pin"
                }
                lappend bits [list $bit [lindex $loads 0] [bypass_x [list $iterm]]]
            } elseif {[$iterm isInputSignal]} {
                dict lappend groups [regsub {\[\d+\]$} $pin {}] $iterm
            }
        }
        set bits [lsort -integer -index 0 $bits]

        # tied pins: a shared tie cell for at most seven pins of a group, whose net is a fold input
        set inputs {}
        dict for {group iterms} $groups {
            set driver [bypass_driver [[lindex $iterms 0] getNet]]
            if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            foreach chunk [bypass_chunks $iterms] {
                set master [[[$driver getInst] getMaster] getName]
                set name ${tag}_tie[llength $inputs]
                set tie [bypass_cell $master $name]
                set net [bypass_net ${name}_net]
                [$tie findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
                foreach iterm $chunk {
                    $iterm disconnect
                    $iterm connect $net
                }
                $tie setDoNotTouch 1
                lappend inputs [list $net [lmap iterm $chunk {[$iterm getMTerm] getName}] $name [bypass_x $chunk]]
                incr tie_count
            }
            dict unset groups $group
        }

        # driven pins: a leaf buffer for at most seven pins of the port on one net, so that a buffer
        # tree that repair builds over the net ends at leaves that the fold observes; hold repair
        # pads in front of a leaf, because the leaf net may not change
        set by_net {}
        dict for {group iterms} $groups {
            foreach iterm $iterms {
                dict lappend by_net [[$iterm getNet] getName] $iterm
            }
        }
        set leaf 0
        dict for {source_name iterms} $by_net {
            set source [$block findNet $source_name]
            set signal [bypass_signal $source]
            foreach chunk [bypass_chunks $iterms] {
                set name ${tag}_leaf$leaf
                set buffer [bypass_cell [expr {[llength $chunk] > 2 ? "sg13g2_buf_2" : "sg13g2_buf_1"}] $name]
                set net [bypass_net ${name}_net]
                [$buffer findITerm A] connect $source
                [$buffer findITerm X] connect $net
                foreach iterm $chunk {
                    $iterm disconnect
                    $iterm connect $net
                }
                lappend inputs [list $net [lmap iterm $chunk {[$iterm getMTerm] getName}] $signal [bypass_x $chunk]]
                incr leaf
                incr leaf_count
            }
        }

        set bit_count [llength $bits]
        set input_count [llength $inputs]
        set most [expr {$input_count <= 4 * $bit_count || $bit_count > 16 ? 4 : 8}]
        if {$input_count < $bit_count || $input_count > $most * $bit_count} {
            error "bypass: [$macro getName] port $port has $input_count fold inputs for $bit_count bits"
        }
        dict set folds "$short $port" [list $macro $bits $inputs $most]
        puts "bypass: [$macro getName] port $port: $bit_count capture registers, $input_count fold inputs"
    }
}

# the fold: each input to the nearest bit along the macro edge with room, at most four a bit (eight
# on a 16-bit port that needs them), so that the fold's wire stays short, and never two copies of
# one signal on a bit, where the XOR would cancel a stuck buffer above both; a mux in front of each
# capture register, in the register's fence
set fold_table [open $out/fold.tsv w]
puts $fold_table "macro\tport\tbit\tregister\tfold_cell\tfold_pin\tmacro_pins\tsignal"
set select_table [open $out/select.tsv w]
puts $select_table "memory\tport\tflop\tor_gate\tand_gate\tbuffers\tmuxes"
set muxes {}
set xors {}
set selects 0
dict for {key fold} $folds {
    lassign $key short port
    lassign $fold macro bits inputs most
    set bit_count [llength $bits]
    set groups [lrepeat $bit_count {}]
    foreach input [lsort -real -index 3 $inputs] {
        set x [lindex $input 3]
        set nearest [lsort -real -index 1 [lmap bit $bits index [lsearch -all $bits *] {
            list $index [expr {abs([lindex $bit 2] - $x)}]
        }]]
        set slot ""
        foreach candidate $nearest {
            set group [lindex $groups [lindex $candidate 0]]
            if {[llength $group] < $most && [lsearch -exact -index 2 $group [lindex $input 2]] < 0} {
                set slot [lindex $candidate 0]
                break
            }
        }
        if {$slot eq ""} {
            error "bypass: no fold bit of [$macro getName] port $port takes [lindex $input 1]"
        }
        lset groups $slot [concat [lindex $groups $slot] [list $input]]
    }

    # a bit left without an input takes the nearest input of a bit that has two or more
    for {set empty 0} {$empty < $bit_count} {incr empty} {
        if {[llength [lindex $groups $empty]]} {
            continue
        }
        set x [lindex $bits $empty 2]
        set best ""
        for {set slot 0} {$slot < $bit_count} {incr slot} {
            set group [lindex $groups $slot]
            if {[llength $group] < 2} {
                continue
            }
            for {set index 0} {$index < [llength $group]} {incr index} {
                set distance [expr {abs([lindex $group $index 3] - $x)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set from [list $slot $index]
                }
            }
        }
        lassign $from slot index
        lset groups $empty [list [lindex $groups $slot $index]]
        lset groups $slot [lreplace [lindex $groups $slot] $index $index]
    }
    set tag ${prefix}${short}_[string tolower $port]
    set port_muxes {}
    set fence ""
    foreach bit $bits group $groups {
        lassign $bit number load
        set register [$load getInst]
        set taps {}
        set level [lmap input $group {list [lindex $input 0] $input}]
        set depth 0
        while {[llength $level] > 1} {
            set next {}
            foreach {left right} $level {
                if {$right eq ""} {
                    lappend next $left
                    continue
                }
                set name ${tag}_xor${number}_[llength $next]_$depth
                set xor [bypass_cell sg13g2_xor2_1 $name]
                set net [bypass_net ${name}_net]
                foreach item [list $left $right] pin {A B} {
                    [$xor findITerm $pin] connect [lindex $item 0]
                    if {[lindex $item 1] ne ""} {
                        lappend taps [list $name $pin [lindex $item 1]]
                    }
                }
                [$xor findITerm X] connect $net
                lappend xors $xor
                lappend next [list $net ""]
            }
            set level $next
            incr depth
        }
        set mux [bypass_cell sg13g2_mux2_1 ${tag}_mux$number]
        set data [bypass_net ${tag}_data${number}_net]
        set dout_net [$load getNet]
        $load disconnect
        $load connect $data
        [$mux findITerm A0] connect $dout_net
        [$mux findITerm A1] connect [lindex $level 0 0]
        [$mux findITerm X] connect $data
        if {[lindex $level 0 1] ne ""} {
            lappend taps [list [$mux getName] A1 [lindex $level 0 1]]
        }
        set fence [$register getGroup]
        if {$fence eq "NULL"} {
            error "bypass: capture register [$register getName] is in no fence"
        }
        $fence addInst $mux
        lappend muxes $mux
        lappend port_muxes $mux
        foreach tap $taps {
            lassign $tap cell pin input
            lassign $input net pins signal
            puts $fold_table [join [list [$macro getName] $port $number [$register getName] $cell $pin [join $pins] $signal] "\t"]
        }
    }

    # the port's select: test_mode AND (scan_en OR a scan flop that reloads its own value in
    # capture), the flop clocked beside the capture bank's gate and reset with its registers; a
    # buffer for each eight muxes, all in the capture fence and kept from repair
    # scan_en holds the select high through shift, so that a capture register whose scan enable
    # sticks at 0 loads the known fold there and not the SRAM's unknown read data, which the chain
    # test could not see
    set register [[lindex $bits 0 1] getInst]
    set clock_net [[$register findITerm CLK] getNet]
    set clock_driver [bypass_driver $clock_net]
    if {$clock_driver ne "" && [[[$clock_driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set clock_net [[[$clock_driver getInst] findITerm CLK] getNet]
    }
    set flop [bypass_cell sg13g2_sdfrbpq_1 ${tag}_select_flop]
    set state [bypass_net ${tag}_select_state_net]
    [$flop findITerm Q] connect $state
    [$flop findITerm D] connect $state
    [$flop findITerm SCD] connect $state
    [$flop findITerm SCE] connect $scan_en
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect [[$register findITerm RESET_B] getNet]
    set or [bypass_cell sg13g2_or2_1 ${tag}_select_or]
    set enable [bypass_net ${tag}_select_or_net]
    [$or findITerm A] connect $scan_en
    [$or findITerm B] connect $state
    [$or findITerm X] connect $enable
    set and [bypass_cell sg13g2_and2_1 ${tag}_select_and]
    set select [bypass_net ${tag}_select_net]
    [$and findITerm A] connect $test_mode
    [$and findITerm B] connect $enable
    [$and findITerm X] connect $select
    $or setDoNotTouch 1
    $and setDoNotTouch 1
    $enable setDoNotTouch 1
    $fence addInst $flop
    $fence addInst $or
    $fence addInst $and
    set buffers {}
    for {set first 0} {$first < [llength $port_muxes]} {incr first 8} {
        set name ${tag}_select_buf[llength $buffers]
        set buffer [bypass_cell sg13g2_buf_2 $name]
        set net [bypass_net ${name}_net]
        [$buffer findITerm A] connect $select
        [$buffer findITerm X] connect $net
        foreach mux [lrange $port_muxes $first [expr {$first + 7}]] {
            [$mux findITerm S] connect $net
        }
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
        $fence addInst $buffer
        lappend buffers $name
    }
    $select setDoNotTouch 1
    puts $select_table [join [list [$macro getName] $port [$flop getName] [$or getName] [$and getName] [join $buffers] \
        [join [lmap mux $port_muxes {$mux getName}]]] "\t"]
    incr selects
}
close $fold_table
close $select_table

# the fold's nets stay whole from here on: repair pads and buffers in front of the leaves
dict for {key fold} $folds {
    foreach input [lindex $fold 2] {
        [lindex $input 0] setDoNotTouch 1
    }
}
puts "bypass: [llength $muxes] muxes, [llength $xors] fold gates, $tie_count shared tie cells, $leaf_count leaf buffers, $selects selects on [$test_mode getName] and [$scan_en getName]"
