source constraints/porthole_clocks.sdc

# memory test at full speed: functional clocking and scan idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the march runs with the controller's enable register at 1, which selects the SRAM test ports
set_case_analysis 1 [get_pins -of_objects [get_cells u_core.u_mbist.bist_en*] -filter "direction == output"]

source constraints/porthole_board.sdc
source constraints/porthole_ports.sdc
