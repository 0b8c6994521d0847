source constraints/porthole_clocks.sdc

# functional mode: every clock mux passes its own domain's clock, and scan is idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/porthole_board.sdc
source constraints/porthole_ports.sdc
