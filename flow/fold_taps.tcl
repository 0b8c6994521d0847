# each fold input of the memory bypass goes onto the net of its own macro pin, so that buffers and
# delay cells that repair put in front of the pin are observed too; a buffer at the pin takes the
# pin and the fold input, because a delay cell driving the fold's wire broke the slew limit and a
# full net has no room under the fanout limit
proc move_fold_taps {table tag} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set file [open $table]
    gets $file
    set moved 0
    set buffers {}
    while {[gets $file line] >= 0} {
        lassign [split $line \t] macro port bit register cell pin macro_pin
        set tap [[$block findInst $cell] findITerm $pin]
        set target_pin [[$block findInst $macro] findITerm $macro_pin]
        set target [$target_pin getNet]
        if {[$tap getNet] eq $target} {
            continue
        }
        $tap disconnect
        set name dft_bypass_${tag}_tap[llength $buffers]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
        set box [$target_pin getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $target_pin disconnect
        [$buffer findITerm A] connect $target
        [$buffer findITerm X] connect $net
        $target_pin connect $net
        lappend buffers $buffer
        set target $net
        $tap connect $target
        incr moved
    }
    close $file
    return [list $moved $buffers]
}
