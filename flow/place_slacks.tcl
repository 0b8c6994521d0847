source flow/corners.tcl
source flow/slacks.tcl
read_corners
read_db $::env(FLOW_IN).odb
read_sdc constraints/porthole_$::env(REPORT_MODE).sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5

# each mode at both corners on placement estimates, clocks ideal until the tree is built
estimate_parasitics -placement
write_slacks [clock_slacks] $::env(FLOW_OUT)/slacks_$::env(REPORT_MODE).txt
