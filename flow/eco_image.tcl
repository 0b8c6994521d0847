# highlights need the GUI, which QT_QPA_PLATFORM=offscreen keeps off the screen; run it as
# openroad -gui -exit
if {![gui::enabled]} {
    error "eco_image.tcl needs openroad -gui"
}

source flow/kit.tcl
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set run [file tail [file dirname $::env(IMAGE_DEF)]]

# cells and highlights only: the wiring of every layer is hidden
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option [list Layers/[$layer getName] false]
    }
}

# the patch: the cells that the layout stage lists as added, spares aside, in one colour and its
# nets in another
set boxes {}
set file [open $::env(IMAGE_CELLS)]
foreach line [split [read $file] \n] {
    lassign [regexp -all -inline {\S+} $line] kind name
    if {$kind ne "added" || [string match spare_* $name]} {
        continue
    }
    set inst [$block findInst $name]
    gui::highlight_inst [$inst getName] 2
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $file
if {![llength $boxes]} {
    error "no added cell in $::env(IMAGE_CELLS)"
}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
        gui::highlight_net [$net getName] 3
    }
}
set margin [expr {30 * $micron}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($micron)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($micron)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($micron)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($micron)}]
add_label -position [list [expr {$x0 + 1}] [expr {$y0 + 1}]] -anchor "bottom left" -color white -size 16 \
    "patch cells (cyan) and nets (magenta), $run DEF, drawn by flow/eco_image.tcl"
save_image -width 1600 -area [list $x0 $y0 $x1 $y1] {*}$hidden $::env(IMAGE_PATCH)
gui::clear_highlights -1
gui::clear_labels

# the spare kits over the whole core
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 4
    }
}
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($micron) - 20}]
set bottom [expr {[$core yMin] / double($micron) - 60}]
add_label -position [list $left [expr {$bottom + 10}]] -anchor "bottom left" -color white -size 22 \
    "spare kits highlighted, $run DEF, drawn by flow/eco_image.tcl"
save_image -width 2400 -area [list $left $bottom [expr {[$core xMax] / double($micron) + 20}] \
    [expr {[$core yMax] / double($micron) + 20}]] {*}$hidden $::env(IMAGE_SPARES)
