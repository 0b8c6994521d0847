set spare_pitch [ord::microns_to_dbu [expr {[info exists ::env(ECO_SPARE_PITCH)] ? $::env(ECO_SPARE_PITCH) : 200}]]
set spare_edge_gap [ord::microns_to_dbu 45]
set spare_kit {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv_a sg13g2_inv_1
    inv_b sg13g2_inv_1
    mux2 sg13g2_mux2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    buf sg13g2_buf_1
    flop sg13g2_sdfrbp_1
}

# a kit at the middle of each SRAM's pin edge, past its capture fence and soft strip
set spare_points {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set ys {}
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    if {$mean < $middle} {
        set y [expr {[$box yMin] - $spare_edge_gap}]
    } else {
        set y [expr {[$box yMax] + $spare_edge_gap}]
    }
    lappend spare_points [list $x $y [$inst getName]]
}
set sram_kits [llength $spare_points]

# and one at each point of a square grid that falls on a row clear of macros, hard blockages and
# the SRAM kits; the legalizer spreads each kit's cells from its point
set hard_boxes $macro_boxes
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
set core [$block getCoreArea]
for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
    for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
        if {![inside_any $x $y $row_boxes] || [inside_any $x $y $hard_boxes]} {
            continue
        }
        set near 0
        foreach point [lrange $spare_points 0 [expr {$sram_kits - 1}]] {
            lassign $point px py
            if {abs($px - $x) < $spare_pitch / 2 && abs($py - $y) < $spare_pitch / 2} {
                set near 1
            }
        }
        if {!$near} {
            lappend spare_points [list $x $y grid]
        }
    }
}

# each kit's inputs go to tie cells of at most eight loads, the library's fanout limit; the
# flop's reset comes first on the high tie, and its clock is tied low, off the clock tree
set tie_loads 8
set spares {}
set kit 0
foreach point $spare_points {
    lassign $point x y place
    set prefix [format spare_k%02d $kit]
    set inputs {}
    set cells {}
    foreach {role master_name} $spare_kit {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set reset [lsearch -exact -index 0 [lmap iterm $inputs {list [[$iterm getMTerm] getName]}] RESET_B]
    set inputs [linsert [lreplace $inputs $reset $reset] 0 [lindex $inputs $reset]]
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
        if {$first == 0} {
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
            set output L_HI
        } else {
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_[incr ties]]
            set output L_LO
        }
        lappend cells $tie
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend spares $inst
    }
    puts [format "spares: kit %s at (%.1f, %.1f) um, %s, %d cells" $prefix [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] $place [llength $cells]]
    incr kit
}
puts "spares: $kit kits ($sram_kits at SRAM pin edges), [llength $spares] cells"
