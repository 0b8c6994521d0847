module psl_video_ingress (
  input  logic test_mode,
  input  logic scan_en,

  // camera port
  input  logic pix_clk,
  input  logic pix_rst_n,
  input  logic [15:0] cam_data,
  input  logic cam_hsync,
  input  logic cam_vsync,
  input  logic cam_de,

  // core side
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  output logic sram_en,
  output logic [8:0] sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [8:0] wr_base,
  input  logic [9:0] free_words,
  input  logic [4:0] desc_free,
  output logic desc_push,
  output logic [26:0] desc_data,
  output logic stat_queued,
  output logic stat_dropped
);

  localparam int FIFO_DEPTH = 8;

  logic fifo_wr_en;
  logic [35:0] fifo_wr_data;
  logic fifo_full;
  logic fifo_wr_ready;
  logic fifo_rd_en;
  logic [35:0] fifo_rd_data;
  logic fifo_empty;
  logic fifo_rd_ready;
  logic [$clog2(FIFO_DEPTH):0] fifo_wr_free;
  logic [$clog2(FIFO_DEPTH):0] fifo_rd_level;

  // lines are framed by de, so hsync is not needed
  psl_cam_capture u_capture (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .cam_data(cam_data),
    .cam_vsync(cam_vsync),
    .cam_de(cam_de),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_full(fifo_full),
    .fifo_ready(fifo_wr_ready)
  );

  psl_async_fifo #(.WIDTH(36), .DEPTH(FIFO_DEPTH)) u_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(pix_clk),
    .wr_rst_n(pix_rst_n),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .wr_full(fifo_full),
    .wr_ready(fifo_wr_ready),
    .wr_free(fifo_wr_free),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .rd_en(fifo_rd_en),
    .rd_data(fifo_rd_data),
    .rd_empty(fifo_empty),
    .rd_ready(fifo_rd_ready),
    .rd_level(fifo_rd_level)
  );

  psl_video_packetizer u_packetizer (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .fifo_rd_en(fifo_rd_en),
    .fifo_rd_data(fifo_rd_data),
    .fifo_empty(fifo_empty),
    .fifo_ready(fifo_rd_ready),
    .sram_en(sram_en),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata),
    .wr_base(wr_base),
    .free_words(free_words),
    .desc_free(desc_free),
    .desc_push(desc_push),
    .desc_data(desc_data),
    .stat_queued(stat_queued),
    .stat_dropped(stat_dropped)
  );

endmodule
