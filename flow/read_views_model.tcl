set corner $::env(VIEWS_CORNER)
set model $::env(VIEWS_MODEL)
set tolerance $::env(VIEWS_TOLERANCE)
set result [open $::env(VIEWS_RESULT) w]
set file [open $::env(VIEWS_FIGURES) r]
set figures [read $file]
close $file

# a board that holds the chip as one cell, with the netlist's own ports
read_liberty $model
set declarations {}
set names {}
set file [open $::env(VIEWS_NETLIST) r]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations "$direction $range$name;"
        lappend names $name
    } elseif {[regexp {^\s*(wire|\w+\s+\w+\s*\()} $line] && [llength $names]} {
        break
    }
}
close $file
set missing [lmap name $names {expr {[llength [get_lib_pins -quiet */porthole/$name]] ? [continue] : $name}}]
if {[llength $missing]} {
    puts $result "FAIL model $corner: no pin for the ports $missing"
    close $result
    exit
}
set board [open $::env(VIEWS_BOARD) w]
puts $board "// written by flow/read_views_model.tcl\nmodule porthole_board ([join $names {, }]);"
puts $board "  [join $declarations "\n  "]"
puts $board "  porthole u_chip ([join [lmap name $names {string cat .$name ($name)}] {, }]);\nendmodule"
close $board

read_verilog $::env(VIEWS_BOARD)
link_design porthole_board

# the same board and probe as on the flat netlist
read_sdc $::env(VIEWS_BOARD_SDC)
dict for {clock source} [dict get $figures clocks] {
    lassign $source port period
    create_clock -name $clock -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
foreach {port clock} [dict get $figures inputs] {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} [dict get $figures outputs] {
    set_output_delay 0 -clock $clock [get_ports $port]
}

# port-to-register checks on the inputs, clock-to-output paths on the outputs
proc figure {value} {
    if {[string is double -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}
set failed 0
puts $result [format "%-5s model %s: %-14s %11s %11s %11s %11s" "" $corner port flat_setup flat_hold model_setup model_hold]
dict for {port flat} [dict get $figures slacks] {
    lassign $flat setup hold
    set model_setup [get_property [get_ports $port] slack_max]
    set model_hold [get_property [get_ports $port] slack_min]
    set verdict PASS
    if {![string is double -strict $model_setup] || ![string is double -strict $model_hold] ||
        ![string is double -strict $setup] || ![string is double -strict $hold] ||
        abs($model_setup - $setup) > $tolerance || abs($model_hold - $hold) > $tolerance} {
        set verdict FAIL
        incr failed
    }
    puts $result [format "%-5s model %s: %-14s %11s %11s %11s %11s" $verdict $corner $port [figure $setup] \
        [figure $hold] [figure $model_setup] [figure $model_hold]]
}
puts $result [format "%-5s model %s: %d of %d sample ports within %.3f ns of the flat netlist" \
    [expr {$failed ? "FAIL" : "PASS"}] $corner [expr {[dict size [dict get $figures slacks]] - $failed}] \
    [dict size [dict get $figures slacks]] $tolerance]
close $result
