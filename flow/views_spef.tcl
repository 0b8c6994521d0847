source flow/views_kit.tcl
set_thread_count $::env(FLOW_THREADS)
read_views_cells
read_def $::env(VIEWS_DEF)
set out $::env(VIEWS_OUT)
set rules $::env(VIEWS_RC_RULES)

# extraction as sign-off runs it, with the first and only model of the rules file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/extracted.spef.part

# the extraction skips nets without routed metal: each port's pin lies on its pad's pin, and a few
# drivers have no load; they are written with no capacitance, so that a timer annotates them as
# they are rather than estimating a wire, and without the bond pads, which the netlist for timing
# leaves out
proc spef_name {name} {
    regsub -all {[^A-Za-z0-9_]} $name {\\&}
}
set directions {INPUT I OUTPUT O INOUT B}
set file [open $out/extracted.spef.part a]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getSWires]]} {
        continue
    }
    set pins {}
    set bterms [$net getBTerms]
    set name [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [spef_name [$net getName]]}]
    puts $file "\n*D_NET $name 0\n*CONN"
    foreach bterm $bterms {
        lappend pins [$bterm getName]
        puts $file "*P [lindex $pins end] [dict get $directions [$bterm getIoType]]"
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] in $physical_types} {
            continue
        }
        set mterm [$iterm getMTerm]
        lappend pins [spef_name [[$iterm getInst] getName]]:[$mterm getName]
        puts $file "*I [lindex $pins end] [dict get $directions [$mterm getIoType]]"
    }
    if {[llength $pins] > 1} {
        puts $file "*RES"
        set index 0
        foreach pin [lrange $pins 1 end] {
            puts $file "[incr index] [lindex $pins 0] $pin 0"
        }
    }
    puts $file "*END"
    incr unrouted
}
close $file
puts "views: $unrouted nets without routed metal written with no capacitance"

# one file a corner: the rules hold one set, so the slow and fast corners take its capacitance
# scaled up and down through the header's unit, as sign-off does
dict for {corner scale} $::env(VIEWS_RC_SCALES) {
    set in [open $out/extracted.spef.part r]
    set spef [open $out/porthole_$corner.spef.tmp w]
    puts $spef "// written by flow/views_spef.tcl from [file tail $::env(VIEWS_DEF)] with [file tail $rules],\
        capacitance times $scale"
    set found 0
    while {[gets $in line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            puts $spef "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $spef $line
    }
    if {!$found} {
        error "views: no *C_UNIT 1 PF line in the extracted SPEF"
    }
    fcopy $in $spef
    close $in
    close $spef
    file rename -force $out/porthole_$corner.spef.tmp $out/porthole_$corner.spef
}
file delete $out/extracted.spef.part
