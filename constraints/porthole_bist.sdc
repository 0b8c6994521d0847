source constraints/porthole_clocks.sdc

# memory test at full speed: functional clocking and scan idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the camera pins that double as scan inputs reach the chains' first flops only through
# their scan data pins, which no flop selects while scan_en is held at 0; the paths cross from
# the camera's clock into every domain, so they keep a bound of one core period and no hold check
set scan_heads [get_pins -hierarchical */SCD]
set_max_delay 8.696 -ignore_clock_latency -from [get_ports {cam_data[*]}] -to $scan_heads
set_false_path -hold -from [get_ports {cam_data[*]}] -to $scan_heads

# the march runs with the controller's enable register at 1, which selects the SRAM test ports
set_case_analysis 1 [get_pins -of_objects [get_cells u_core.u_mbist.bist_en*] -filter "direction == output"]

source constraints/porthole_board.sdc
source constraints/porthole_ports.sdc
