source flow/views_kit.tcl
set_thread_count $::env(FLOW_THREADS)
read_views_cells
read_db $::env(VIEWS_DB).odb
set out $::env(VIEWS_OUT)
set source [file tail $::env(VIEWS_DB)].odb
set block [ord::get_db_block]

# netlist without the physical-only cells and supplies; antenna diodes stay, since they hang on
# signal nets
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
        dict set physical [$master getName] 1
    }
}
puts "views: physical-only cells [lsort [dict keys $physical]]"
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [dict keys $physical] $out/porthole.v.part
finish_view $out/porthole.v.part $out/porthole.v "// written by flow/views.tcl from $source, without physical-only cells"

# the top-metal shapes of a cell's pins, placed, by net; a pad cell gives only the shapes that
# reach its outer edge, where the bond pad meets it
set top [[ord::get_db_tech] findLayer TopMetal2]
proc top_shapes {inst outer_edge} {
    global top
    set shapes {}
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $top || ($outer_edge && [$box yMin] != 0)} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                dict lappend shapes [$net getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $shapes
}

# chip abstract: a pin on each bond pad, or on the pad cell's outer edge where no bond pad is
# placed, for signals and supplies alike; the supply grid is taken out of this session so that
# it stands as obstruction and not as pins
set bonds {}
set edges {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {COVER COVER_BUMP}} {
        dict for {net rects} [top_shapes $inst 0] {
            dict lappend bonds $net {*}$rects
        }
    } elseif {[$master isPad] && [$master getType] ni $physical_types} {
        dict for {net rects} [top_shapes $inst 1] {
            dict lappend edges $net {*}$rects
        }
    }
}
set pins [dict merge $edges $bonds]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}
dict for {name rects} $pins {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    if {[$net getSigType] in {POWER GROUND}} {
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
    foreach rect $rects {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top {*}$rect
        $bpin setPlacementStatus FIRM
    }
}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "views: port [$bterm getName] has no pad"
    }
}
puts "views: [llength [$block getBTerms]] pins, [dict size $bonds] of them on bond pads"

# netlist with every cell and the supplies, which are ports now as in the abstract
write_verilog -include_pwr_gnd $out/porthole_physical.v.part
finish_view $out/porthole_physical.v.part $out/porthole_physical.v \
    "// written by flow/views.tcl from $source, with supplies and physical-only cells"

write_abstract_lef -bloat_occupied_layers $out/porthole.lef.part
finish_view $out/porthole.lef.part $out/porthole.lef "# written by flow/views.tcl from $source"
