# captions need the GUI, which QT_QPA_PLATFORM=offscreen keeps off the screen; run it as
# openroad -gui -exit, because without -exit an error leaves the GUI waiting for input
if {![gui::enabled]} {
    error "run_pictures.tcl needs openroad -gui"
}

source flow/kit.tcl
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($micron)}]
set bottom [expr {[$core yMin] / double($micron)}]
set right [expr {[$core xMax] / double($micron)}]
set top [expr {[$core yMax] / double($micron)}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
set title [expr {[info exists ::env(PICTURE_TITLE)] ? $::env(PICTURE_TITLE) : "porthole"}]

# the heat map's own colour scale sits in the picture's top right corner, so the margin above the
# core is made tall enough to keep it off the core
set margin [expr {0.03 * ($right - $left)}]
set scale [expr {($right - $left + 2 * $margin) / $width}]
set above [expr {190 * $scale}]
set line [expr {45 * $scale}]
set below [expr {4 * $line}]

switch $::env(PICTURE_MAP) {
    density {
        set map Placement
        set control "Heat Maps/Placement Density"
        set bin 20
        gui::set_heatmap Placement GridX $bin
        gui::set_heatmap Placement GridY $bin
        set caption [list "placed density: share of each $bin x $bin um bin covered by cells, in %" \
            "SRAMs count as full, empty bins stay black, blockages are shaded, scale at top right"]
    }
    congestion {
        # the global route stage's placement is routed again with the layers and derating that its
        # script sets, because its guides are not kept in the DEF
        set channel [open flow/global_route.tcl]
        set settings [lsearch -all -inline -regexp [split [read $channel] \n] \
            {^(set_routing_layers|set_global_routing_layer_adjustment) }]
        close $channel
        if {[llength $settings] < 2} {
            error "no layer settings found in flow/global_route.tcl"
        }
        foreach setting $settings {
            puts $setting
            eval $setting
        }
        global_route -allow_congestion -verbose
        set map Routing
        set control "Heat Maps/Routing Congestion"

        # the derating counts as taken tracks, so an empty routing cell shows about half full, and
        # the scale starts there
        gui::set_heatmap Routing DisplayMin 50
        set grid [lsort -integer [[$block getGCellGrid] getGridX]]
        set bin [expr {([lindex $grid 1] - [lindex $grid 0]) / double($micron)}]
        set caption [list \
            "routing congestion: share of the tracks on Metal1 to Metal5 in each $bin um routing cell taken by global routes" \
            "or by the derating, in %, scale at top right; 100% leaves the router no free track"]
    }
    default {
        error "PICTURE_MAP must be density or congestion, not $::env(PICTURE_MAP)"
    }
}
gui::set_heatmap $map ShowLegend 1
gui::set_heatmap $map ShowMin 1
gui::set_heatmap $map Alpha 255
gui::set_heatmap $map rebuild

set row 1
foreach text [concat $caption [list "$title, [file tail [file dirname $::env(PICTURE_DEF)]] DEF, drawn by flow/run_pictures.tcl"]] {
    add_label -position [list $left [expr {$bottom - $row * $line}]] -anchor "left center" -color white -size 26 $text
    incr row
}
save_image -width $width \
    -area [list [expr {$left - $margin}] [expr {$bottom - $below}] [expr {$right + $margin}] [expr {$top + $above}]] \
    -display_option [list $control true] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/StdCells/*} false} \
    $::env(PICTURE_OUT)

# a map without data draws as an empty core, so the data are read back; the fullest bin in the core
# clear of SRAMs and blockages is logged
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close [file tempfile data .csv]
gui::dump_heatmap $map $data
set channel [open $data]
gets $channel
set bins 0
set full 0
set fullest {0 {}}
while {[gets $channel record] >= 0} {
    lassign [split $record ,] x0 y0 x1 y1 value
    lassign [lmap edge [list $x0 $y0 $x1 $y1] {expr {round($edge * $micron)}}] bx0 by0 bx1 by1
    if {$bx0 < [$core xMin] || $bx1 > [$core xMax] || $by0 < [$core yMin] || $by1 > [$core yMax]} {
        continue
    }
    set overlaps 0
    foreach box $covered {
        lassign $box cx0 cy0 cx1 cy1
        if {$bx0 < $cx1 && $cx0 < $bx1 && $by0 < $cy1 && $cy0 < $by1} {
            set overlaps 1
            break
        }
    }
    if {$overlaps} {
        continue
    }
    incr bins
    if {$value >= 100} {
        incr full
    }
    if {$value > [lindex $fullest 0]} {
        set fullest [list $value "$x0 $y0 $x1 $y1"]
    }
}
close $channel
file delete $data
if {!$bins} {
    error "$map heat map holds no data in the core"
}
puts [format "%s: fullest bin %.1f%% at (%s) um, %d of %d bins at 100%% or more" $map {*}$fullest $full $bins]
