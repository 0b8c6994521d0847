source /opt/signoff/sdc.tcl

# camera port, against cam_pclk at its pin, as the sensor times its outputs
set camera [get_ports {cam_data[*] cam_hsync cam_vsync cam_de}]
set_input_delay -clock pix_clk -max 4.7 $camera
set_input_delay -clock pix_clk -min 0.0 $camera

# the camera pins that double as scan inputs reach the chains' first flops, in every domain,
# through scan data pins that no flop selects while scan_en is 0; such a path is bounded like
# the other slow inputs and has no hold check (before the scan flops exist nothing matches)
set scan_heads [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_heads] > 0} {
    set_max_delay 16.0 -ignore_clock_latency -from $camera -to $scan_heads
    set_false_path -hold -from $camera -to $scan_heads
}

# downstream link, against the forwarded transmit clock
set link [get_ports {link_txd[*]}]
set_output_delay {*}[at_mean_arrival link_fwd_clk] -max 4.0 $link
set_output_delay {*}[at_mean_arrival link_fwd_clk] -min 0.0 $link

# upstream link, against the forwarded upstream clock
set upstream [get_ports {up_rxd[*]}]
set_input_delay {*}[at_mean_arrival up_fwd_clk] -max 10.0 $upstream
set_input_delay {*}[at_mean_arrival up_fwd_clk] -min 0.0 $upstream

# rmii, against the forwarded reference clock
set rmii_in [get_ports {rmii_rxd[*] rmii_crs_dv rmii_rx_er}]
set_input_delay {*}[at_mean_arrival rmii_fwd_clk] -max 10.0 $rmii_in
set_input_delay {*}[at_mean_arrival rmii_fwd_clk] -min 0.0 $rmii_in
set rmii_out [get_ports {rmii_txd[*] rmii_tx_en}]
set_output_delay {*}[at_mean_arrival rmii_fwd_clk] -max 8.0 $rmii_out
set_output_delay {*}[at_mean_arrival rmii_fwd_clk] -min 0.0 $rmii_out

# spi, i2s, i2c and gpio have no clock of their own and enter two-stage synchronizers on core_clk,
# which oversample them at least five times per bit, so each pad-to-synchronizer path is bounded to
# two core periods and has no hold check; the i2c and gpio pads see the board load on their inputs
set slow_inputs [get_ports {spi_cs_n spi_mosi i2s_bclk i2s_ws i2s_sd i2c_scl i2c_sda gpio[*]}]
set_max_delay 16.0 -ignore_clock_latency -from $slow_inputs
set_false_path -hold -from $slow_inputs

# a falling spi_sck edge reaches spi_miso's register two to three core periods after it enters its
# synchronizer, at most 26.1 ns; 5 ns in and 8 ns out make miso valid 39.4 ns after the edge with
# 0.3 ns of skew, which leaves a 10 MHz master 10 ns of its 50 ns half period for setup and board
set_max_delay 5.0 -ignore_clock_latency -from [get_ports spi_sck]
set_false_path -hold -from [get_ports spi_sck]

# rst_n asserts asynchronously everywhere and each domain releases it through its own reset
# synchronizer, so its paths are bounded like the other asynchronous inputs
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# the i2c drivers and the gpio outputs come from core_clk registers and are sampled by slow external
# devices many core cycles later, so each path to its pad is bounded to two core periods and has no
# hold check
set slow_outputs [get_ports {i2c_scl i2c_sda gpio[*]}]
set_max_delay 16.0 -ignore_clock_latency -to $slow_outputs
set_false_path -hold -to $slow_outputs

# spi_miso changes no sooner than two core periods after the falling spi_sck edge and the master
# samples it on the next rising edge, so its path has no hold check; its bound is derived above
set_max_delay 8.0 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# core_clk, pix_clk and link_clk are asynchronous, and ref_clk is divided from link_clk; every
# crossing passes a gray-pointer fifo, a synchronizer or a reset synchronizer, so each path is
# bounded by the core period, which keeps gray codes and fifo words within one sample of the
# capturing side, and has no hold check
foreach {launch capture} {
    pix_clk core_clk
    core_clk pix_clk
    core_clk link_clk
    link_clk core_clk
    core_clk ref_clk
    ref_clk core_clk
} {
    set_max_delay 8.696 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
