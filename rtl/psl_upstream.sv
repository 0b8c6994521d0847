module psl_upstream (
  input  logic test_mode,
  input  logic scan_en,

  // upstream link and RMII transmit
  input  logic ref_clk,
  input  logic ref_rst_n,
  input  logic [3:0] up_rxd,
  output logic [1:0] rmii_txd,
  output logic rmii_tx_en,

  input  logic clk,
  input  logic rst_n,
  input  logic hold,

  // upstream Ethernet queue
  output logic ue_wr_en,
  output logic [8:0] ue_wr_addr,
  output logic [31:0] ue_wr_data,
  output logic ue_rd_en,
  output logic [8:0] ue_rd_addr,
  input  logic [31:0] ue_rd_data,

  // upstream control queue
  output logic uc_wr_en,
  output logic [7:0] uc_wr_addr,
  output logic [15:0] uc_wr_data,
  output logic uc_rd_en,
  output logic [7:0] uc_rd_addr,
  input  logic [15:0] uc_rd_data,

  output logic gpio_cmd_valid,
  output logic [7:0] gpio_cmd_data,

  output logic i2c_scl_low,
  output logic i2c_sda_low,
  input  logic i2c_scl_s,
  input  logic i2c_sda_s,

  output logic stat_accepted,
  output logic stat_crc_error,
  output logic stat_frame_dropped
);

  // deframer to core
  logic link_wr_en;
  logic [34:0] link_wr_data;
  logic link_wr_full;
  logic link_wr_ready;
  logic link_rd_en;
  logic [34:0] link_rd_data;
  logic link_rd_empty;
  logic link_rd_ready;
  logic [2:0] link_wr_free;
  logic [2:0] link_rd_level;

  psl_up_deframer u_deframer (
    .clk(ref_clk),
    .rst_n(ref_rst_n),
    .up_rxd(up_rxd),
    .out_en(link_wr_en),
    .out_data(link_wr_data),
    .out_full(link_wr_full),
    .out_ready(link_wr_ready)
  );

  psl_async_fifo #(.WIDTH(35), .DEPTH(4)) u_link_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(ref_clk),
    .wr_rst_n(ref_rst_n),
    .wr_en(link_wr_en),
    .wr_data(link_wr_data),
    .wr_full(link_wr_full),
    .wr_ready(link_wr_ready),
    .wr_free(link_wr_free),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .rd_en(link_rd_en),
    .rd_data(link_rd_data),
    .rd_empty(link_rd_empty),
    .rd_ready(link_rd_ready),
    .rd_level(link_rd_level)
  );

  // queue writer
  logic writer_ready;
  logic frame_valid;
  logic [8:0] frame_addr;
  logic [11:0] frame_bytes;
  logic frame_done;
  logic [8:0] control_commit;
  logic [8:0] control_release;

  // the memory test owns both queues while hold is high, so the writer treats every word as it
  // would with its FIFO not ready and stores and commits none. the transmit reader and the
  // control executor, emptied by the datapath reset before the test, then find nothing to read
  assign writer_ready = link_rd_ready & ~hold;

  psl_up_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_en(link_rd_en),
    .in_data(link_rd_data),
    .in_empty(link_rd_empty),
    .in_ready(writer_ready),
    .ue_wr_en(ue_wr_en),
    .ue_wr_addr(ue_wr_addr),
    .ue_wr_data(ue_wr_data),
    .uc_wr_en(uc_wr_en),
    .uc_wr_addr(uc_wr_addr),
    .uc_wr_data(uc_wr_data),
    .frame_valid(frame_valid),
    .frame_addr(frame_addr),
    .frame_bytes(frame_bytes),
    .frame_done(frame_done),
    .control_commit(control_commit),
    .control_release(control_release),
    .stat_accepted(stat_accepted),
    .stat_crc_error(stat_crc_error),
    .stat_frame_dropped(stat_frame_dropped)
  );

  // Ethernet transmit
  logic tx_wr_en;
  logic [35:0] tx_wr_data;
  logic [2:0] tx_wr_free;
  logic tx_wr_ready;
  logic tx_rd_en;
  logic [35:0] tx_rd_data;
  logic tx_rd_empty;
  logic tx_wr_full;
  logic tx_rd_ready;
  logic [2:0] tx_rd_level;
  logic phy_sample_mark;

  psl_eth_tx_reader #(.FREE_BITS(3)) u_tx_reader (
    .clk(clk),
    .rst_n(rst_n),
    .frame_valid(frame_valid),
    .frame_addr(frame_addr),
    .frame_bytes(frame_bytes),
    .frame_done(frame_done),
    .ue_rd_en(ue_rd_en),
    .ue_rd_addr(ue_rd_addr),
    .ue_rd_data(ue_rd_data),
    .out_en(tx_wr_en),
    .out_data(tx_wr_data),
    .out_free(tx_wr_free),
    .out_ready(tx_wr_ready),
    .phy_sample_mark(phy_sample_mark)
  );

  psl_async_fifo #(.WIDTH(36), .DEPTH(4)) u_tx_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(clk),
    .wr_rst_n(rst_n),
    .wr_en(tx_wr_en),
    .wr_data(tx_wr_data),
    .wr_full(tx_wr_full),
    .wr_ready(tx_wr_ready),
    .wr_free(tx_wr_free),
    .rd_clk(ref_clk),
    .rd_rst_n(ref_rst_n),
    .rd_en(tx_rd_en),
    .rd_data(tx_rd_data),
    .rd_empty(tx_rd_empty),
    .rd_ready(tx_rd_ready),
    .rd_level(tx_rd_level)
  );

  psl_rmii_tx u_rmii_tx (
    .clk(ref_clk),
    .rst_n(ref_rst_n),
    .in_en(tx_rd_en),
    .in_data(tx_rd_data),
    .in_empty(tx_rd_empty),
    .rmii_txd(rmii_txd),
    .rmii_tx_en(rmii_tx_en),
    .phy_sample_mark(phy_sample_mark)
  );

  // control commands
  logic i2c_start;
  logic i2c_read;
  logic [6:0] i2c_address;
  logic [7:0] i2c_data;
  logic i2c_busy;

  psl_ctrl_executor u_executor (
    .clk(clk),
    .rst_n(rst_n),
    .control_commit(control_commit),
    .control_release(control_release),
    .uc_rd_en(uc_rd_en),
    .uc_rd_addr(uc_rd_addr),
    .uc_rd_data(uc_rd_data),
    .gpio_cmd_valid(gpio_cmd_valid),
    .gpio_cmd_data(gpio_cmd_data),
    .i2c_start(i2c_start),
    .i2c_read(i2c_read),
    .i2c_address(i2c_address),
    .i2c_data(i2c_data),
    .i2c_busy(i2c_busy)
  );

  psl_i2c_master u_i2c (
    .clk(clk),
    .rst_n(rst_n),
    .start(i2c_start),
    .read(i2c_read),
    .address(i2c_address),
    .data(i2c_data),
    .busy(i2c_busy),
    .i2c_scl_low(i2c_scl_low),
    .i2c_sda_low(i2c_sda_low),
    .i2c_scl_s(i2c_scl_s),
    .i2c_sda_s(i2c_sda_s)
  );

endmodule
