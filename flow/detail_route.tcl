source flow/corners.tcl
read_corners
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc constraints/porthole_flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5
set out [file dirname $::env(FLOW_OUT)]
read_guides $::env(FLOW_IN).guide

# plain fill cells before routing; decap cells break the kit's rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry supply only
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antennas.txt

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
