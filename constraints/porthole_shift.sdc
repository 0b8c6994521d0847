# scan shift and capture at 25 MHz from the core clock pad
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test mode: every clock mux selects the core clock pad and every reset synchronizer passes rst_n;
# scan_en stays free, so shift and capture paths are both timed
set_case_analysis 1 [get_ports test_mode]

source constraints/porthole_board.sdc
# tester inputs change 10 ns after core_clk at its pin, scan data and scan enable among them
set tester_inputs [get_ports {cam_* up_rxd[*] i2s_* i2c_* gpio[*] spi_sck spi_cs_n spi_mosi rst_n scan_en rmii_rxd[*] rmii_crs_dv rmii_rx_er}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 10.0 $tester_inputs

# tester strobes, scan data out among them
set tester_outputs [all_outputs]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
