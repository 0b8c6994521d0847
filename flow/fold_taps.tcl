# each fold input of the memory bypass shares one net with the macro pins of its row in the fold
# table; the scan step keeps these nets from repair, and where one was split all the same, the
# row's pins and its fold input are joined again behind a buffer driven from the net of the pins
# that lies furthest down the split, because a delay cell driving the fold's wire broke the slew
# limit; returns the number of rows joined again and the new buffers

# buffers, inverters and delay cells between a net and the first other cell above it
proc fold_depth {net} {
    set depth 0
    while {$depth < 64} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        incr depth
    }
    return $depth
}

proc move_fold_taps {table tag} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set file [open $table]
    gets $file
    set moved 0
    set buffers {}
    while {[gets $file line] >= 0} {
        lassign [split $line \t] macro port bit register cell pin macro_pins
        set tap [[$block findInst $cell] findITerm $pin]
        set macro [$block findInst $macro]
        set pins [lmap name $macro_pins {$macro findITerm $name}]
        set nets [lsort -unique [lmap iterm $pins {$iterm getNet}]]
        if {[llength $nets] == 1 && [$tap getNet] eq [lindex $nets 0]} {
            continue
        }

        set source [lindex $nets 0]
        foreach net $nets {
            if {[fold_depth $net] > [fold_depth $source]} {
                set source $net
            }
        }
        set left [lsort -unique [concat $nets [list [$tap getNet]]]]
        foreach net $left {
            $net setDoNotTouch 0
        }
        set name dft_bypass_${tag}_tap[llength $buffers]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
        set box [[lindex $pins 0] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        set target [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $target
        foreach iterm [concat $pins [list $tap]] {
            $iterm disconnect
            $iterm connect $target
        }
        $target setDoNotTouch 1
        $buffer setDoNotTouch 1
        lappend buffers $buffer
        incr moved

        # buffers and delay cells that the join left without a load
        set nets [lsearch -all -inline -not -exact $left $source]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[llength [$net getITerms]] != 1} {
                continue
            }
            set driver [[lindex [$net getITerms] 0] getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
                continue
            }
            set above [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            lappend nets $above
        }
    }
    close $file
    return [list $moved $buffers]
}

# the scan step's leaf buffers and shared tie cells go to the middle of their macro pins, since
# placement sees a leaf on a plain two-point path and may leave it beside its source, far from the
# pins; detailed placement then finds each a legal site; returns the number of cells moved
proc place_fold_cells {table} {
    set block [ord::get_db_block]
    set file [open $table]
    gets $file
    set moved 0
    while {[gets $file line] >= 0} {
        lassign [split $line \t] macro port bit register cell pin macro_pins
        set macro [$block findInst $macro]
        set driver ""
        foreach iterm [[[[$block findInst $cell] findITerm $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^dft_bypass_\w+_(leaf|tie)\d+$} [$driver getName]]} {
            continue
        }
        set x 0
        set y 0
        foreach name $macro_pins {
            set box [[$macro findITerm $name] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $driver setLocation [expr {$x / [llength $macro_pins]}] [expr {$y / [llength $macro_pins]}]
        $driver setPlacementStatus PLACED
        incr moved
    }
    close $file
    return $moved
}
