source flow/kit.tcl
read_db $::env(FLOW_IN).odb
read_sdc constraints/porthole_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5
set out $::env(FLOW_OUT)

# functional mode at the slow corner, clocks ideal until the tree is built
estimate_parasitics -placement
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*"]
set downstream [get_cells {u_core.u_sram_video.* u_core.u_sram_eth.* u_core.u_sram_audio.* u_core.u_sram_control.*} -filter "ref_name =~ RM_IHPSG13_2P_*"]
report_clock_properties > $out/timing.txt
report_checks -path_delay max -group_path_count 1 -format end >> $out/timing.txt
report_checks -path_delay min -group_path_count 1 -format end >> $out/timing.txt
report_tns >> $out/timing.txt
report_wns >> $out/timing.txt
report_tns -min >> $out/timing.txt
report_wns -min >> $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# worst paths of each clock, the SRAM read and the scheduler's read address among them
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/paths.txt
report_checks -path_delay max -through [get_pins -of_objects $srams -filter "name =~ B_DOUT*"] \
    -fields {slew cap fanout} -digits 3 > $out/sram_read.txt
report_checks -path_delay max -to [get_pins -of_objects $downstream -filter "name =~ B_ADDR*"] \
    -fields {slew cap fanout} -digits 3 > $out/read_address.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/hold_paths.txt

# global route for congestion, Metal1 kept lighter for pin access
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
report_design_area > $out/area.txt
