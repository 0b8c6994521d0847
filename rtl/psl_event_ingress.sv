module psl_event_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic enable,

  input  logic [3:0] gpio_s,
  input  logic i2c_scl_s,
  input  logic i2c_sda_s,
  input  logic [4:0] event_mask,
  input  logic bist_active,

  output logic sram_en,
  output logic [7:0] sram_addr,
  output logic [15:0] sram_wdata,
  input  logic [8:0] wr_base,
  input  logic [9:0] free_words,
  input  logic [4:0] desc_free,
  output logic desc_push,
  output logic [26:0] desc_data,
  output logic stat_committed,
  output logic stat_merged
);

  logic i2c_start;
  logic i2c_stop;
  logic i2c_byte_valid;
  logic [7:0] i2c_byte_data;
  logic i2c_byte_ack;

  psl_i2c_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .i2c_scl_s(i2c_scl_s),
    .i2c_sda_s(i2c_sda_s),
    .start(i2c_start),
    .stop(i2c_stop),
    .byte_valid(i2c_byte_valid),
    .byte_data(i2c_byte_data),
    .byte_ack(i2c_byte_ack)
  );

  psl_event_sampler u_sampler (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .gpio_s(gpio_s),
    .event_mask(event_mask),
    .bist_active(bist_active),
    .i2c_start(i2c_start),
    .i2c_stop(i2c_stop),
    .i2c_byte_valid(i2c_byte_valid),
    .i2c_byte_data(i2c_byte_data),
    .i2c_byte_ack(i2c_byte_ack),
    .sram_en(sram_en),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata),
    .wr_base(wr_base),
    .free_words(free_words),
    .desc_free(desc_free),
    .desc_push(desc_push),
    .desc_data(desc_data),
    .stat_committed(stat_committed),
    .stat_merged(stat_merged)
  );

endmodule
