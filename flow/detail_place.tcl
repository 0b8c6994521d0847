source flow/kit.tcl
read_db $::env(FLOW_IN).odb
read_sdc constraints/porthole_flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5

# slew, load and fanout limits, the scan enable and reset trees among them
estimate_parasitics -placement
repair_design

# fold inputs of the memory bypass back on their macro pins' nets
source flow/fold_taps.tcl
lassign [move_fold_taps $::env(FOLD_TABLE) place] moved buffers
puts "detail_place: $moved fold inputs moved onto their macro pins' nets, [llength $buffers] tap buffers"

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
