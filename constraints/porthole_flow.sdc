source constraints/porthole_clocks.sdc
source constraints/porthole_board.sdc
source constraints/porthole_ports.sdc

# test_mode stays free here, so that layout also repairs test-mode capture paths; the core clock
# then reaches the link domain through its test mux, but it drives the forwarded-clock ports only in
# test mode, where the tester times them against core_clk instead
set_false_path -from [get_clocks core_clk] -to [get_clocks {link_fwd_clk rmii_fwd_clk up_fwd_clk}]

# the pixel and reference chains leave on link_txd through the same mux, only in test mode, where
# their registers run on core_clk; in functional mode only link_clk registers drive the link pins
set_false_path -from [get_clocks {pix_clk ref_clk}] -to [get_clocks link_fwd_clk]
