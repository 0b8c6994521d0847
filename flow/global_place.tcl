source flow/kit.tcl
read_db $::env(FLOW_IN).odb
read_sdc constraints/porthole_flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5

# the scan taps drive only the test-mode mux and have a tied input until stitching,
# so timing repair would remove them
set_dont_touch [get_cells -hierarchical *u_scan_tap_*]

# timing-driven spreading at the core's density, with room for buffers and hold cells
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
