# memory bypass for scan test, added to the netlist before placement: in test mode a mux in front
# of each capture register takes an XOR fold of the logic-driven input nets of its SRAM port;
# fold.tsv records each fold input with the macro pin whose net it must stay on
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

# each port's read data bits with their capture registers, and its logic-driven input nets in pin
# order, each with the first macro pin it reaches; where a port has fewer nets than bits, further
# pins of shared nets fill the bits left
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]]
set folds {}
foreach macro $macros {
    regexp {u_sram_([a-z_]+)\.} [$macro getName] -> short
    foreach port {A B} {
        set bits {}
        set inputs {}
        set extra {}
        set pins [lsort -dictionary [lmap iterm [$macro getITerms] {[$iterm getMTerm] getName}]]
        foreach pin $pins {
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
                lappend bits [list $bit [lindex $loads 0]]
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set driver [bypass_driver $net]
            if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            if {[lsearch -exact -index 0 $inputs $net] < 0} {
                lappend inputs [list $net $pin]
            } else {
                lappend extra [list $net $pin]
            }
        }
        set bits [lsort -integer -index 0 $bits]
        set bit_count [llength $bits]
        if {[llength $inputs] < $bit_count} {
            lappend inputs {*}[lrange $extra 0 [expr {$bit_count - [llength $inputs] - 1}]]
        }
        set pin_count [llength $inputs]
        if {$pin_count < $bit_count || $pin_count > 4 * $bit_count} {
            error "bypass: [$macro getName] port $port has $pin_count input pins for $bit_count fold bits"
        }
        dict set folds "$short $port" [list $macro $bits $inputs]
        puts "bypass: [$macro getName] port $port: $bit_count capture registers, $pin_count input pins"
    }
}

# the fold: inputs in order dealt onto the bits, at most four a bit, two levels of XOR, and a mux in
# front of each capture register, in the register's fence; inputs that share a net go to different
# bits, where an XOR would cancel them
set fold_table [open $out/fold.tsv w]
puts $fold_table "macro\tport\tbit\tregister\tfold_cell\tfold_pin\tmacro_pin"
set muxes {}
set xors {}
dict for {key fold} $folds {
    lassign $key short port
    lassign $fold macro bits inputs
    set bit_count [llength $bits]
    set pin_count [llength $inputs]
    set groups [lrepeat $bit_count {}]
    for {set index 0} {$index < $pin_count} {incr index} {
        set input [lindex $inputs $index]
        set slot [expr {$index * $bit_count / $pin_count}]
        for {set tries 0} {$tries < $bit_count} {incr tries} {
            set group [lindex $groups $slot]
            if {[llength $group] < 4 && [lsearch -exact -index 0 $group [lindex $input 0]] < 0} {
                break
            }
            set slot [expr {($slot + 1) % $bit_count}]
        }
        if {$tries == $bit_count} {
            error "bypass: no fold bit of [$macro getName] port $port takes [lindex $input 1]"
        }
        lset groups $slot [concat [lindex $groups $slot] [list $input]]
    }
    set tag ${prefix}${short}_[string tolower $port]
    foreach bit $bits group $groups {
        lassign $bit number load
        set register [$load getInst]
        set taps {}
        set level [lmap input $group {list [lindex $input 0] [lindex $input 1]}]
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
        [$mux findITerm S] connect $test_mode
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
        foreach tap $taps {
            puts $fold_table [join [list [$macro getName] $port $number [$register getName] {*}$tap] "\t"]
        }
    }
}
close $fold_table
puts "bypass: [llength $muxes] muxes, [llength $xors] fold gates, select on [$test_mode getName]"
