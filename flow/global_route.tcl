source flow/corners.tcl
source flow/slacks.tcl
read_corners
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc constraints/porthole_flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5
set out [file dirname $::env(FLOW_OUT)]

# capacity: Metal1 is left to the cells' pins, and crowding Metal2 slows detailed routing most
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $out/congestion.rpt -verbose

# timing on the global routes, repaired again where the routes cost slack
estimate_parasitics -global_routing
write_slacks [clock_slacks] $out/slacks_before_repair.txt
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental

# antennas: diodes where a bridge on a higher layer can't cure a net
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_connect
global_route -end_incremental
check_antennas -report_file $out/antennas.txt

estimate_parasitics -global_routing
set slacks [clock_slacks]
write_slacks $slacks $out/slacks.txt
report_checks -path_delay max -group_path_count 1 -format end > $out/timing.txt
report_checks -path_delay min -group_path_count 1 -format end >> $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area > $out/area.txt
write_guides $out/porthole.guide

# detailed routing only from a clean global route, which global_route ensures by failing on
# overflow, and a timing that nearly meets: every clock within 0.087 ns (1% of the core period) in
# its own paths, its bounded crossings and ports, and its resets; crossings that no exception
# bounds are the constraints' to settle and are only listed
set misses {}
dict for {corner clocks} $slacks {
    dict for {clock sides} $clocks {
        if {$clock eq "unbounded"} {
            if {[lindex [dict get $sides max] 2] || [lindex [dict get $sides min] 2]} {
                puts "global route: crossings without an exception miss at $corner: $sides"
            }
            continue
        }
        foreach side {max min} {
            set worst [lindex [dict get $sides $side] 0]
            if {$worst ne "" && $worst < -0.087} {
                lappend misses "$clock $side $worst at $corner"
            }
        }
    }
}
if {[llength $misses]} {
    write_db $out/missed.odb
    error "global route: timing misses by over 0.087 ns: [join $misses {, }]"
}
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
