source flow/kit.tcl
read_db $::env(FLOW_IN).odb
read_sdc constraints/porthole_flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5

# leaf buffers and shared tie cells of the memory bypass at their macro pins
source flow/fold_taps.tcl
puts "detail_place: [place_fold_cells $::env(FOLD_TABLE)] leaf buffers and tie cells placed at their macro pins"

# slew, load and fanout limits, the scan enable and reset trees among them
estimate_parasitics -placement
repair_design

# every fold input on the net of its macro pins
lassign [move_fold_taps $::env(FOLD_TABLE) place] moved buffers
puts "detail_place: $moved fold inputs joined again with their macro pins, [llength $buffers] tap buffers"

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
