// cycles of a register bank's clock, and those in which the bank loads
module power_probe #(
  parameter string BANK = ""
) (
  input logic clock,
  input logic load
);

  longint cycles = 0;
  longint loads = 0;

  always @(posedge clock) begin
    cycles++;
    if (load === 1'b1) begin
      loads++;
    end
  end

  final $display("POWER_PROBE %s %m %0d %0d", BANK, cycles, loads);

endmodule

// fifo storage
bind psl_link_fifo power_probe #("link_fifo.mem") power_probe_mem (.clock(wr_clk), .load(wr_push));
bind psl_async_fifo power_probe #("async_fifo.mem") power_probe_mem (.clock(wr_clk), .load(wr_push));
bind psl_up_writer power_probe #("up_writer.frame_entries") power_probe_frames (.clock(clk), .load(frame_push));

// spi configuration registers
bind psl_registers power_probe #("registers.control") power_probe_control (
  .clock(clk), .load(write_valid && address == psl_pkg::REG_CONTROL));
bind psl_registers power_probe #("registers.bist_enable") power_probe_bist (
  .clock(clk), .load(write_valid && address == psl_pkg::REG_BIST));
bind psl_registers power_probe #("registers.budget_video") power_probe_budget_video (
  .clock(clk), .load(write_valid && address == psl_pkg::REG_BUDGET_VIDEO));
bind psl_registers power_probe #("registers.budget_eth") power_probe_budget_eth (
  .clock(clk), .load(write_valid && address == psl_pkg::REG_BUDGET_ETH));
bind psl_registers power_probe #("registers.budget_audio") power_probe_budget_audio (
  .clock(clk), .load(write_valid && address == psl_pkg::REG_BUDGET_AUDIO));
bind psl_registers power_probe #("registers.event_mask") power_probe_event_mask (
  .clock(clk), .load(write_valid && address == psl_pkg::REG_EVENT_MASK));
bind psl_registers power_probe #("registers.gpio_reg") power_probe_gpio (
  .clock(clk), .load((write_valid && address == psl_pkg::REG_GPIO) || gpio_cmd_valid));
bind psl_spi_slave power_probe #("spi.shift") power_probe_shift (
  .clock(clk), .load(!cs_n && ((sck_rise && bit_count != 6'(FRAME_BITS)) || command_valid)));
bind psl_spi_slave power_probe #("spi.address") power_probe_address (
  .clock(clk), .load(!cs_n && command_end));

// status counters
bind psl_registers power_probe #("registers.latency_worst") power_probe_latency (
  .clock(clk), .load(latency_read || (latency_valid && latency_cycles > latency_worst)));
bind psl_registers power_probe #("registers.video_queued") power_probe_video_queued (
  .clock(clk), .load(stat_video_queued));
bind psl_registers power_probe #("registers.video_dropped") power_probe_video_dropped (
  .clock(clk), .load(stat_video_dropped));
bind psl_registers power_probe #("registers.eth_good") power_probe_eth_good (
  .clock(clk), .load(stat_eth_good));
bind psl_registers power_probe #("registers.eth_fcs_errors") power_probe_eth_fcs_errors (
  .clock(clk), .load(stat_eth_fcs_error));
bind psl_registers power_probe #("registers.eth_dropped") power_probe_eth_dropped (
  .clock(clk), .load(stat_eth_dropped));
bind psl_registers power_probe #("registers.up_accepted") power_probe_up_accepted (
  .clock(clk), .load(stat_up_accepted));
bind psl_registers power_probe #("registers.up_crc_errors") power_probe_up_crc_errors (
  .clock(clk), .load(stat_up_crc_error));
bind psl_registers power_probe #("registers.up_dropped") power_probe_up_dropped (
  .clock(clk), .load(stat_up_frame_dropped));
bind psl_registers power_probe #("registers.link_sent") power_probe_link_sent (
  .clock(clk), .load(stat_link_sent));
bind psl_registers power_probe #("registers.link_cut") power_probe_link_cut (
  .clock(clk), .load(stat_link_cut));
bind psl_registers power_probe #("registers.link_underruns") power_probe_link_underruns (
  .clock(clk), .load(stat_link_underrun));
bind psl_registers power_probe #("registers.event_committed") power_probe_event_committed (
  .clock(clk), .load(stat_event_committed));
bind psl_registers power_probe #("registers.event_merged") power_probe_event_merged (
  .clock(clk), .load(stat_event_merged));

// memory bist, idle in function
bind psl_mbist power_probe #("mbist") power_probe_bist (
  .clock(clk), .load(enable || state != IDLE || ingress_close));

// sram capture registers, on the read enable of their port one cycle earlier
bind psl_sram_2p power_probe #("sram.a_rdata") power_probe_a (
  .clock(clk), .load(bist_en && bist_a_men && bist_a_ren));
bind psl_sram_2p power_probe #("sram.b_rdata") power_probe_b (
  .clock(clk), .load(b_en || (bist_en && bist_b_men && bist_b_ren)));

// samplers
bind psl_i2s_rx power_probe #("i2s.sample") power_probe_sample (.clock(clk), .load(bclk_rise));
bind psl_i2c_monitor power_probe #("i2c.shift") power_probe_shift (
  .clock(clk), .load(start_seen || stop_seen || (active && scl_rise)));
bind psl_event_sampler power_probe #("event.snapshot") power_probe_snapshot (.clock(clk), .load(take));
bind psl_event_sampler power_probe #("event.sram_write") power_probe_sram_write (
  .clock(clk), .load(take || phase == 3'd1 || phase == 3'd2 || phase == 3'd3));
bind psl_event_sampler power_probe #("event.descriptor") power_probe_descriptor (
  .clock(clk), .load(phase[2]));
bind psl_event_sampler power_probe #("event.last_byte") power_probe_last_byte (
  .clock(clk), .load(i2c_enable && i2c_byte_valid));
