source flow/corners.tcl
source flow/slacks.tcl
source $::env(FLOW_HOOKS)
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc constraints/porthole_flow.sdc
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

# ports: each pin was put on its pad's pin at the top layer, TopMetal2, which no signal may use; the
# pad's pin has the same rectangle on Metal5, so the port moves there
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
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

# setup and hold on extracted wires, repaired where they miss with the fill cells taken out
extract_for_timing
write_slacks [clock_slacks] $out/slacks_before_repair.txt
remove_fillers
repair_routed 0.05
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
extract_for_timing
write_slacks [clock_slacks] $out/slacks.txt

# the router's own check of the finished wiring
check_routing $out/drc.rpt
check_antennas -report_file $out/antennas.txt

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
