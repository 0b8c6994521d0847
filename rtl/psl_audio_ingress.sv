module psl_audio_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,

  input  logic i2s_bclk_s,
  input  logic i2s_ws_s,
  input  logic i2s_sd_s,

  output logic sram_en,
  output logic [7:0] sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [8:0] wr_base,
  input  logic [9:0] free_words,
  input  logic [4:0] desc_free,
  output logic desc_push,
  output logic [26:0] desc_data
);

  logic left_valid;
  logic right_valid;
  logic [31:0] sample;

  psl_i2s_rx u_receive (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .i2s_bclk_s(i2s_bclk_s),
    .i2s_ws_s(i2s_ws_s),
    .i2s_sd_s(i2s_sd_s),
    .left_valid(left_valid),
    .right_valid(right_valid),
    .sample(sample)
  );

  psl_audio_packetizer u_packetizer (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .left_valid(left_valid),
    .right_valid(right_valid),
    .sample(sample),
    .sram_en(sram_en),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata),
    .wr_base(wr_base),
    .free_words(free_words),
    .desc_free(desc_free),
    .desc_push(desc_push),
    .desc_data(desc_data)
  );

endmodule
