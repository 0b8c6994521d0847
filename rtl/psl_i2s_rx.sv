module psl_i2s_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic i2s_bclk_s,
  input  logic i2s_ws_s,
  input  logic i2s_sd_s,

  // one pulse per completed slot, the word held until the next bclk edge
  output logic left_valid,
  output logic right_valid,
  output logic [31:0] sample
);

  logic bclk_prev;
  logic bclk_rise;

  assign bclk_rise = i2s_bclk_s & ~bclk_prev;

  // slot state
  logic ws_last;
  logic ws_change;
  logic slot_valid;
  logic have_left;
  logic [5:0] bit_count;
  logic [31:0] sample_next;

  assign ws_change = bclk_rise & (i2s_ws_s != ws_last);

  // the first bit of a slot clears the rest, which zero-fills a short slot
  always_comb begin
    sample_next = sample;
    if (bit_count == 6'd0) begin
      sample_next = {i2s_sd_s, 31'd0};
    end else if (!bit_count[5]) begin
      sample_next[5'd31 - bit_count[4:0]] = i2s_sd_s;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bclk_prev <= 1'b0;
      left_valid <= 1'b0;
      right_valid <= 1'b0;
    end else begin
      bclk_prev <= i2s_bclk_s;
      left_valid <= ws_change & slot_valid & ~ws_last;
      right_valid <= ws_change & slot_valid & ws_last & have_left;
    end
  end

  // the gates also open in reset, because a simulation that starts in reset sees no edge of
  // rst_n and would leave a closed bank at its random start value
  logic in_reset;

  assign in_reset = ~rst_n;

  // slot registers, clocked on bclk rising edges
  logic slot_clk;

  psl_clock_gate u_slot_gate (
    .clk(clk),
    .enable(bclk_rise | in_reset),
    .scan_en(scan_en),
    .gclk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_last <= 1'b0;
      slot_valid <= 1'b0;
      have_left <= 1'b0;
      bit_count <= '0;
      sample <= '0;
    end else begin
      // the bit at a ws edge is still the previous slot's last bit
      sample <= sample_next;
      if (!bit_count[5]) begin
        bit_count <= bit_count + 6'd1;
      end

      // a right slot counts only after a whole left slot
      if (ws_change) begin
        ws_last <= i2s_ws_s;
        slot_valid <= 1'b1;
        bit_count <= '0;
        have_left <= slot_valid & ~ws_last;
      end
    end
  end

endmodule
