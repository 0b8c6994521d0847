source constraints/porthole_clocks.sdc

# functional mode: every clock mux passes its own domain's clock, and scan is idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the camera pins that double as scan inputs reach the chains' first flops only through
# their scan data pins, which no flop selects while scan_en is held at 0; the paths cross from
# the camera's clock into every domain, so they keep a bound of one core period and no hold check
set scan_heads [get_pins -hierarchical */SCD]
set_max_delay 8.696 -ignore_clock_latency -from [get_ports {cam_data[*]}] -to $scan_heads
set_false_path -hold -from [get_ports {cam_data[*]}] -to $scan_heads

source constraints/porthole_board.sdc
source constraints/porthole_ports.sdc
