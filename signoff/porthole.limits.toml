kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells after scan
cells = 62000

# static drop scales with current, so 1.6% at the workload is 2% at 1.25 times its power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# link clock and its forwarded copy
[[timing.clock]]
name = ["link_clk", "link_fwd_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# divided link clock and its forwarded copies
[[timing.clock]]
name = ["ref_clk", "rmii_fwd_clk", "up_fwd_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# pixel clock
[[timing.clock]]
name = ["pix_clk"]
modes = ["func", "bist"]
period_ns = 10.417
uncertainty_ns = [0.05, 0.3125]

# camera port
[[timing.port]]
name = ["cam_data*", "cam_hsync", "cam_vsync", "cam_de"]
modes = ["func", "bist"]
input_ns = [0.0, 4.7]

# downstream link, against link_fwd_clk
[[timing.port]]
name = ["link_txd*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

# upstream link, against up_fwd_clk
[[timing.port]]
name = ["up_rxd*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]

# rmii, against rmii_fwd_clk
[[timing.port]]
name = ["rmii_rxd*", "rmii_crs_dv", "rmii_rx_er"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["rmii_txd*", "rmii_tx_en"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]

# bidirectional lines: the board's other driver of each line must drive the line that it shares
# with the pad, so it is a 16x buffer, which a pad port allows above drive 8, and the line's load
# is 4 pF, within that driver's own 4.8 pF limit with the pad's pin
[[timing.port]]
name = ["gpio*", "i2c_scl", "i2c_sda"]
driver = "sg13g2_buf_16"
load_ff = 4000

# board drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

# throughput and latency, from the workload run
[[goal]]
figure = "bench_video_packet_link_cycles"
max = 106

[[goal]]
figure = "bench_control_latency_cycles"
max = 12

# outline at RTL freeze: the pad-limited die, 2,720 um square
[[goal]]
figure = "die_area_um2"
max = 7398400

# core outline at RTL freeze: 1,951.20 x 1,273.86 um
[[goal]]
figure = "core_area_um2"
max = 2485556
