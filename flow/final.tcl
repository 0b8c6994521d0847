source flow/corners.tcl
source flow/slacks.tcl
read_corner_libraries
read_db $::env(FLOW_IN).odb
read_modes {func shift bist}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5
set out [file dirname $::env(FLOW_OUT)]
set block [ord::get_db_block]

# a pad strap's via array can overlap a via that the grid put where a stripe meets the ring; the
# smaller array is removed, because the metal of both already joins the larger one
set removed 0
foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lappend vias [list $box "[[$via getBottomLayer] getName]/[[$via getTopLayer] getName]" \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set doomed {}
    foreach inner $vias {
        lassign $inner box layers x0 y0 x1 y1
        foreach outer $vias {
            lassign $outer other other_layers ox0 oy0 ox1 oy1
            if {$other eq $box || $layers ne $other_layers} {
                continue
            }
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 && ($x1 - $x0) * ($y1 - $y0) < ($ox1 - $ox0) * ($oy1 - $oy0)} {
                lappend doomed $box
                break
            }
        }
    }
    foreach box $doomed {
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts "final: $removed overlapping supply vias removed"
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# signal ports: each pin was put on its bond pad at the top layer, TopMetal2, which no signal may
# use; the bond pad has the same square on Metal5, so the port moves there, while the supplies keep
# theirs on TopMetal2
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$metal5 getRoutingLevel]} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $boxes]} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach rect $boxes {
            odb::dbBox_create $bpin $metal5 {*}$rect
        }
        $bpin setPlacementStatus $status
        incr moved
    }
}
puts "final: $moved port pins moved to Metal5"

# setup and hold of the sign-off's modes at both corners on the extracted wires, repaired where
# they miss
read_corner_parasitics [extract_nominal $out] $out
write_slacks [clock_slacks] $out/slacks_before_repair.txt
set touched [repair_routed_round $out 0.0 0.05]
puts "final: $touched nets routed again after repair"
read_corner_parasitics [extract_nominal $out] $out
write_slacks [clock_slacks] $out/slacks.txt

# the router's own check of the finished wiring
check_routing $out/drc.rpt
check_antennas -report_file $out/antennas.txt

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
