# asynchronous pins, each through a two-flop synchronizer on the core clock
[[crossing]]
scheme = "synchroniser"
from = ["spi_mosi", "spi_sck"]
to = ["u_core.u_spi_sync.stage"]
reason = "SPI is oversampled on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["i2c_scl", "i2c_sda", "spi_cs_n"]
to = ["u_core.u_idle_high_sync.stage"]
reason = "I2C lines and SPI chip select are oversampled; they are synchronized inverted so that the reset value reads as idle"

[[crossing]]
scheme = "synchroniser"
from = ["i2s_bclk", "i2s_sd", "i2s_ws"]
to = ["u_core.u_i2s_sync.stage"]
reason = "I2S is oversampled on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["gpio"]
to = ["u_core.u_gpio_sync.stage"]
reason = "GPIO inputs are asynchronous pins"

# gray pointers, the underrun toggle and the link FIFO's open flag
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_eth_ingress.u_fifo.rd_gray", "u_core.u_eth_ingress.u_fifo.wr_gray", "u_core.u_link_egress.underrun_toggle", "u_core.u_link_fifo.rd_gray", "u_core.u_link_fifo.rd_open", "u_core.u_link_fifo.wr_gray", "u_core.u_upstream.u_link_fifo.rd_gray", "u_core.u_upstream.u_link_fifo.wr_gray", "u_core.u_upstream.u_tx_fifo.rd_gray", "u_core.u_upstream.u_tx_fifo.wr_gray", "u_core.u_video_ingress.u_fifo.rd_gray", "u_core.u_video_ingress.u_fifo.wr_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing per step; the underrun pulse crosses as a toggle; rd_open is a level that changes once per link reset"

# camera pins: their paths into the scan chains' first flops carry a maximum delay, so the check
# takes the pins as asynchronous, although their functional paths end on pix_clk flops timed
# under the camera input delay
[[crossing]]
scheme = "other"
from = ["cam_data", "cam_de", "cam_vsync"]
modes = ["func", "bist"]
reason = "synchronous to cam_pclk and captured by pix_clk flops under the camera input delay; only their scan-input paths, unused while scan_en is 0, are bounded by a maximum delay"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clocks_resets.u_core_reset.stage", "u_core.u_clocks_resets.u_divider_reset.stage", "u_core.u_clocks_resets.u_dp_reset.stage", "u_core.u_clocks_resets.u_link_reset.stage", "u_core.u_clocks_resets.u_pix_reset.stage", "u_core.u_clocks_resets.u_ref_reset.stage"]
modes = ["func", "bist"]
reason = "the chip reset asserts asynchronously and is released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clocks_resets.link_request", "u_core.u_clocks_resets.pix_request"]
modes = ["func", "bist"]
reason = "the link and pixel soft resets assert asynchronously over their whole domain and release through its synchronizer; every flop of that domain that reads a flop they clear is cleared with it, or is a FIFO word whose write enable they clear, and other domains see those flops only through synchronizers"

# each FIFO side's reset reaches the other side as data, and so does the link reset the underrun
# counter's core side
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_eth_ingress.u_fifo.u_rd_reset.stage[1]", "u_core.u_eth_ingress.u_fifo.u_wr_reset.stage[1]", "u_core.u_link_fifo.u_rd_reset.stage[1]", "u_core.u_link_fifo.u_wr_reset.stage[1]", "u_core.u_upstream.u_link_fifo.u_rd_reset.stage[1]", "u_core.u_upstream.u_link_fifo.u_wr_reset.stage[1]", "u_core.u_upstream.u_tx_fifo.u_rd_reset.stage[1]", "u_core.u_upstream.u_tx_fifo.u_wr_reset.stage[1]", "u_core.u_video_ingress.u_fifo.u_rd_reset.stage[1]", "u_core.u_video_ingress.u_fifo.u_wr_reset.stage[1]"]
to = ["u_core.u_eth_ingress.u_fifo.u_rd_reset_sync.stage", "u_core.u_eth_ingress.u_fifo.u_wr_reset_sync.stage", "u_core.u_link_fifo.u_rd_reset_sync.stage", "u_core.u_link_fifo.u_wr_reset_sync.stage", "u_core.u_upstream.u_link_fifo.u_rd_reset_sync.stage", "u_core.u_upstream.u_link_fifo.u_wr_reset_sync.stage", "u_core.u_upstream.u_tx_fifo.u_rd_reset_sync.stage", "u_core.u_upstream.u_tx_fifo.u_wr_reset_sync.stage", "u_core.u_video_ingress.u_fifo.u_rd_reset_sync.stage", "u_core.u_video_ingress.u_fifo.u_wr_reset_sync.stage"]
gated_by = ["u_core.u_eth_ingress.u_fifo.u_rd_reset_sync.stage[1]", "u_core.u_eth_ingress.u_fifo.u_wr_reset_sync.stage[1]", "u_core.u_link_fifo.u_rd_reset_sync.stage[1]", "u_core.u_link_fifo.u_wr_reset_sync.stage[1]", "u_core.u_upstream.u_link_fifo.u_rd_reset_sync.stage[1]", "u_core.u_upstream.u_link_fifo.u_wr_reset_sync.stage[1]", "u_core.u_upstream.u_tx_fifo.u_rd_reset_sync.stage[1]", "u_core.u_upstream.u_tx_fifo.u_wr_reset_sync.stage[1]", "u_core.u_video_ingress.u_fifo.u_rd_reset_sync.stage[1]", "u_core.u_video_ingress.u_fifo.u_wr_reset_sync.stage[1]"]
reason = "each FIFO side sees the other side's reset through a two-flop synchronizer whose output stays high once it has risen, until this side's own reset; that flag only lets this side leave its own reset and tells the other side so"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_eth_ingress.u_fifo.u_rd_reset_sync.stage[1]", "u_core.u_eth_ingress.u_fifo.u_wr_reset_sync.stage[1]", "u_core.u_link_fifo.u_rd_reset_sync.stage[1]", "u_core.u_link_fifo.u_wr_reset_sync.stage[1]", "u_core.u_upstream.u_link_fifo.u_rd_reset_sync.stage[1]", "u_core.u_upstream.u_link_fifo.u_wr_reset_sync.stage[1]", "u_core.u_upstream.u_tx_fifo.u_rd_reset_sync.stage[1]", "u_core.u_upstream.u_tx_fifo.u_wr_reset_sync.stage[1]", "u_core.u_video_ingress.u_fifo.u_rd_reset_sync.stage[1]", "u_core.u_video_ingress.u_fifo.u_wr_reset_sync.stage[1]"]
to = ["u_core.u_eth_ingress.u_fifo.u_rd_reset.stage", "u_core.u_eth_ingress.u_fifo.u_wr_reset.stage", "u_core.u_link_fifo.u_rd_reset.stage", "u_core.u_link_fifo.u_wr_reset.stage", "u_core.u_upstream.u_link_fifo.u_rd_reset.stage", "u_core.u_upstream.u_link_fifo.u_wr_reset.stage", "u_core.u_upstream.u_tx_fifo.u_rd_reset.stage", "u_core.u_upstream.u_tx_fifo.u_wr_reset.stage", "u_core.u_video_ingress.u_fifo.u_rd_reset.stage", "u_core.u_video_ingress.u_fifo.u_wr_reset.stage"]
gated_by = ["u_core.u_eth_ingress.u_fifo.u_rd_reset_sync.stage[1]", "u_core.u_eth_ingress.u_fifo.u_wr_reset_sync.stage[1]", "u_core.u_link_fifo.u_rd_reset_sync.stage[1]", "u_core.u_link_fifo.u_wr_reset_sync.stage[1]", "u_core.u_upstream.u_link_fifo.u_rd_reset_sync.stage[1]", "u_core.u_upstream.u_link_fifo.u_wr_reset_sync.stage[1]", "u_core.u_upstream.u_tx_fifo.u_rd_reset_sync.stage[1]", "u_core.u_upstream.u_tx_fifo.u_wr_reset_sync.stage[1]", "u_core.u_video_ingress.u_fifo.u_rd_reset_sync.stage[1]", "u_core.u_video_ingress.u_fifo.u_wr_reset_sync.stage[1]"]
reason = "each FIFO side takes the other side's flag through its two-flop reset chain, so a reset of the other side clears this side's pointers and pointer synchronizers just after an edge of this side's clock and lowers its ready two edges later, and the logic that reads them sees them change only on that clock; the side's own flag holds the chain's output low until it has seen the other side in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clocks_resets.u_link_reset.stage[1]"]
to = ["u_core.u_link_egress.u_core_side_reset.stage"]
reason = "the link reset reaches the underrun counter's core side through its two-flop reset chain, as long as the underrun toggle's synchronizer, so the core side is in reset by the core_clk edge that brings the toggle the reset clears"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset synchronizer passes rst_n straight through and every soft reset is held off, so scan controls each flop's reset from the pad; all flops then run on the core_clk pad"

# FIFO words, read only where the synchronized write pointer says they are written
[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.mem*"]
to = ["u_core.u_link_egress.head_word", "u_core.u_link_egress.start_allowed"]
reason = "link FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_eth_ingress.u_fifo.mem*", "u_core.u_upstream.u_link_fifo.mem*", "u_core.u_upstream.u_tx_fifo.mem*", "u_core.u_video_ingress.u_fifo.mem*"]
reason = "FIFO words are read only below the synchronized write pointer"

# the transmit reader's view of the PHY's first TX_EN sample
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_upstream.u_rmii_tx.count"]
to = ["u_core.u_upstream.u_tx_reader.u_sample_sync.stage"]
reason = "bit 1 of RMII transmit's preamble counter first rises on the REF_CLK edge on which the PHY takes TX_EN high, and the reader samples it through a two-flop synchronizer on the core clock that the link reset leaves alone"
