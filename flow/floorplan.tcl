source flow/kit.tcl

read_verilog $::env(FLOW_NETLIST)
link_design porthole
read_sdc constraints/porthole_flow.sdc

# supply nets: cells, pad ring and SRAM supplies
add_global_connection -net VDD -power -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$}
add_global_connection -net VSS -ground -pin_pattern {^(VSS|vss|VSS!)$}
add_global_connection -net IOVDD -power -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -ground -pin_pattern {^iovss$}

source $::env(FLOW_FLOORPLAN_TCL)
global_connect

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
