source flow/kit.tcl
read_db $::env(FLOW_IN).odb

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, VSS inside and VDD outside, which the pad straps below rely on
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 6.0 \
    -starts_with GROUND

# stripes and rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 90.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 90.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAM supply pins, joined to the TopMetal1 stripes above
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# the ring is fed only by the core supply pads: a strap from each pad's own pin to its ring, on the
# layer that crosses the other net's ring without touching it; a VSS strap on the east and west
# sides starts on TopMetal1 at the pad and steps up to TopMetal2 in the channel
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set feed_pads {sg13g2_IOPadVdd {VDD vdd VSS} sg13g2_IOPadVss {VSS vss VDD}}
set margin [ord::microns_to_dbu 5.0]

# via arrays between TopMetal1 and TopMetal2 follow the technology's own generate rule
foreach rule [$tech getViaGenerateRules] {
    set layer_rules {}
    for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
        set layer_rule [$rule getViaLayerRule $i]
        dict set layer_rules [[$layer_rule getLayer] getName] $layer_rule
    }
    if {[dict exists $layer_rules TopVia2]} {
        set via_rule $rule
        break
    }
}
set cut [[$tech findLayer TopVia2] getWidth]
set cut_space [expr {[lindex [[dict get $layer_rules TopVia2] getSpacing] 0] - $cut}]
set bottom_enclosure [lindex [[dict get $layer_rules TopMetal1] getEnclosure] 0]
set top_enclosure [lindex [[dict get $layer_rules TopMetal2] getEnclosure] 0]
set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]

proc pad_strap_vias {swire shapes} {
    global via_rule cut cut_space bottom_enclosure top_enclosure enclosure
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set pairs {}
    for {set i 0} {$i < [llength $shapes]} {incr i} {
        foreach other [lrange $shapes [expr {$i + 1}] end] {
            lappend pairs [list [lindex $shapes $i] $other]
        }
    }
    foreach pair $pairs {
        lassign $pair first second
        lassign $first layer_a ax0 ay0 ax1 ay1
        lassign $second layer_b bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set y0 [expr {max($ay0, $by0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$layer_a eq $layer_b || $x1 <= $x0 || $y1 <= $y0} {
            continue
        }
        set columns [expr {($x1 - $x0 - 2 * $enclosure + $cut_space) / ($cut + $cut_space)}]
        set rows [expr {($y1 - $y0 - 2 * $enclosure + $cut_space) / ($cut + $cut_space)}]
        set name pad_strap_via_${rows}x${columns}
        set via [$block findVia $name]
        if {$via eq "NULL"} {
            set params [odb::dbViaParams]
            $params setBottomLayer [$tech findLayer TopMetal1]
            $params setCutLayer [$tech findLayer TopVia2]
            $params setTopLayer [$tech findLayer TopMetal2]
            $params setXCutSize $cut
            $params setYCutSize $cut
            $params setXCutSpacing $cut_space
            $params setYCutSpacing $cut_space
            $params setXBottomEnclosure $bottom_enclosure
            $params setYBottomEnclosure $bottom_enclosure
            $params setXTopEnclosure $top_enclosure
            $params setYTopEnclosure $top_enclosure
            $params setNumCutRows $rows
            $params setNumCutCols $columns
            set via [odb::dbVia_create $block $name]
            $via setViaGenerateRule $via_rule
            $via setViaParams $params
        }
        odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    }
}

set strap_count 0
set strap_table {}
foreach pad [$block getInsts] {
    set master [[$pad getMaster] getName]
    if {![dict exists $feed_pads $master]} {
        continue
    }
    lassign [dict get $feed_pads $master] net_name pin_name other_name
    set net [$block findNet $net_name]
    set box [$pad getBBox]
    if {[$box xMax] <= [$core xMin]} {
        set side west
    } elseif {[$box xMin] >= [$core xMax]} {
        set side east
    } elseif {[$box yMax] <= [$core yMin]} {
        set side south
    } else {
        set side north
    }
    set upright [expr {$side in {north south}}]
    set inward [expr {$side in {west south} ? 1 : -1}]

    # the pad's pin nearest the core: TopMetal2 on a VDD pad, TopMetal1 on a VSS pad
    set pin_layer [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]
    set transform [$pad getTransform]
    set pin ""
    foreach mpin [[[$pad getMaster] findMTerm $pin_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne $pin_layer} {
                continue
            }
            set rect [$shape getBox]
            $transform apply $rect
            set depth [expr {$upright ? ([$rect yMin] + [$rect yMax]) / 2 : ([$rect xMin] + [$rect xMax]) / 2}]
            if {$pin eq "" || $inward * $depth > $inward * $pin_depth} {
                set pin $rect
                set pin_depth $depth
            }
        }
    }

    # the ring of this net on this side
    set ring ""
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} {
                continue
            }
            set beside [expr {$side eq "west" ? [$wire xMax] <= [$core xMin] : $side eq "east" ? [$wire xMin] >= [$core xMax] : $side eq "south" ? [$wire yMax] <= [$core yMin] : [$wire yMin] >= [$core yMax]}]
            set along [expr {$upright ? [$wire getDX] > [$wire getDY] : [$wire getDY] > [$wire getDX]}]
            if {$beside && $along} {
                set ring $wire
            }
        }
    }

    # from the pin to the far edge of the ring, across the channel
    if {$upright} {
        set start [expr {$inward > 0 ? [$pin yMin] : [$pin yMax]}]
        set end [expr {$inward > 0 ? [$ring yMax] : [$ring yMin]}]
        set lo [$pin xMin]
        set hi [$pin xMax]
    } else {
        set start [expr {$inward > 0 ? [$pin xMin] : [$pin xMax]}]
        set end [expr {$inward > 0 ? [$ring xMax] : [$ring xMin]}]
        set lo [$pin yMin]
        set hi [$pin yMax]
    }
    set edge [expr {$upright ? ($inward > 0 ? [$box yMax] : [$box yMin]) : ($inward > 0 ? [$box xMax] : [$box xMin])}]
    set step_layer [expr {$net_name eq "VSS" && !$upright}]
    set strap_layer [expr {$net_name eq "VDD" || !$upright ? "TopMetal2" : "TopMetal1"}]
    set strap_start [expr {$step_layer ? $edge + $inward * [ord::microns_to_dbu 5.0] : $start}]

    # keep clear of the other net's wires on the strap layer between pad and ring
    set free [list [list $lo $hi]]
    set near [expr {min($strap_start, $end)}]
    set far [expr {max($strap_start, $end)}]
    foreach swire [[$block findNet $other_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} {
                continue
            }
            if {$upright} {
                set across [list [$wire yMin] [$wire yMax]]
                set blocked [list [expr {[$wire xMin] - $margin}] [expr {[$wire xMax] + $margin}]]
            } else {
                set across [list [$wire xMin] [$wire xMax]]
                set blocked [list [expr {[$wire yMin] - $margin}] [expr {[$wire yMax] + $margin}]]
            }
            if {[lindex $across 1] <= $near || [lindex $across 0] >= $far} {
                continue
            }
            set left {}
            foreach span $free {
                lassign $span a b
                lassign $blocked c d
                if {$d <= $a || $c >= $b} {
                    lappend left $span
                    continue
                }
                if {$c > $a} {
                    lappend left [list $a $c]
                }
                if {$d < $b} {
                    lappend left [list $d $b]
                }
            }
            set free $left
        }
    }
    set best {0 0}
    foreach span $free {
        if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $span
        }
    }
    lassign $best lo hi
    if {$hi - $lo < [ord::microns_to_dbu 10.0]} {
        error "no room for a supply strap from [$pad getName]"
    }

    # straps of at most 25 um side by side, so that no supply wire needs slits (30 um), with the
    # 5 um spacing of wide TopMetal lines between them
    set strap_max [ord::microns_to_dbu 25.0]
    set strap_gap [ord::microns_to_dbu 6.0]
    set count [expr {int(ceil(double($hi - $lo + $strap_gap) / ($strap_max + $strap_gap)))}]
    set strap_width [expr {(($hi - $lo - ($count - 1) * $strap_gap) / $count) / 10 * 10}]
    set swire [odb::dbSWire_create $net ROUTED]
    for {set strap 0} {$strap < $count} {incr strap} {
        set strap_lo [expr {$lo + $strap * ($strap_width + $strap_gap)}]
        set strap_hi [expr {$strap_lo + $strap_width}]
        set pieces {}
        if {$step_layer} {
            lappend pieces [list TopMetal1 $start [expr {$edge + $inward * [ord::microns_to_dbu 20.0]}]]
        }
        lappend pieces [list $strap_layer $strap_start $end]
        set shapes [list [list [[$ring getTechLayer] getName] [$ring xMin] [$ring yMin] [$ring xMax] [$ring yMax]]]
        foreach piece $pieces {
            lassign $piece layer from to
            set a [expr {min($from, $to)}]
            set b [expr {max($from, $to)}]
            set rect [expr {$upright ? [list $strap_lo $a $strap_hi $b] : [list $a $strap_lo $b $strap_hi]}]
            odb::dbSBox_create $swire [$tech findLayer $layer] {*}$rect STRIPE
            lappend shapes [list $layer {*}$rect]
        }
        pad_strap_vias $swire $shapes
        incr strap_count
    }
    lappend strap_table [list [$pad getName] $net_name $side $count [ord::dbu_to_microns $strap_width]]
}
puts "pdn: $strap_count straps from the core supply pads to the ring"
foreach row $strap_table {
    puts "pdn: strap [join $row { }]"
}

# every supply shape joined, from the pads to the SRAM straps and the rails
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
