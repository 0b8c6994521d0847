# highlights need the GUI, which QT_QPA_PLATFORM=offscreen keeps off the screen; run it as
# openroad -gui -exit
if {![gui::enabled]} {
    error "dft_image.tcl needs openroad -gui"
}

source flow/kit.tcl
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set run [file tail [file dirname [file dirname $::env(IMAGE_DEF)]]]

# cells and highlights only
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option [list Layers/[$layer getName] false]
    }
}

# muxes in one colour, the fold in another, the test_mode tree and tap buffers in a third
set counts {mux 0 fold 0 tree 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match dft_bypass_* $name]} {
        continue
    }
    if {[regexp {_mux\d+$} $name]} {
        gui::highlight_inst $name 2
        dict incr counts mux
    } elseif {[regexp {_xor\d} $name]} {
        gui::highlight_inst $name 3
        dict incr counts fold
    } else {
        gui::highlight_inst $name 4
        dict incr counts tree
    }
}
if {[dict get $counts mux] == 0} {
    error "no bypass mux in $::env(IMAGE_DEF)"
}
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($micron) - 20}]
set bottom [expr {[$core yMin] / double($micron) - 60}]
add_label -position [list $left [expr {$bottom + 10}]] -anchor "bottom left" -color white -size 16 \
    "bypass muxes cyan, fold gates magenta, test_mode tree and tap buffers red; $run DEF, flow/dft_image.tcl"
save_image -width 1100 -area [list $left $bottom [expr {[$core xMax] / double($micron) + 20}] \
    [expr {[$core yMax] / double($micron) + 20}]] {*}$hidden $::env(IMAGE_CORE)
gui::clear_labels

# the video memory's pin edge, a quarter of its width
set macro [$block findInst u_core.u_sram_video.g_512x32.u_macro]
set box [$macro getBBox]
set x0 [expr {[$box xMin] / double($micron) + 180}]
set x1 [expr {$x0 + 180}]
set y0 [expr {[$box yMax] / double($micron) - 20}]
set y1 [expr {$y0 + 90}]
add_label -position [list [expr {$x0 + 1}] [expr {$y0 + 1}]] -anchor "bottom left" -color white -size 14 \
    "video memory pin edge: muxes in the capture fence, fold gates in the strip, $run DEF"
save_image -width 1600 -area [list $x0 $y0 $x1 $y1] $::env(IMAGE_EDGE)
puts "pictures: [dict get $counts mux] muxes, [dict get $counts fold] fold gates, [dict get $counts tree] other cells"
