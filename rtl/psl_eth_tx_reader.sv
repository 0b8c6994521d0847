module psl_eth_tx_reader #(
  parameter int FREE_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,

  // committed frames
  input  logic frame_valid,
  input  logic [8:0] frame_addr,
  input  logic [11:0] frame_bytes,
  output logic frame_done,

  // upstream Ethernet queue, port B
  output logic ue_rd_en,
  output logic [8:0] ue_rd_addr,
  input  logic [31:0] ue_rd_data,

  // words to RMII transmit, {start, end, last_bytes[1:0], data}
  output logic out_en,
  output logic [35:0] out_data,
  input  logic [FREE_BITS-1:0] out_free,
  input  logic out_ready,

  // RMII transmit's mark of the PHY's first TX_EN sample, on the reference clock
  input  logic phy_sample_mark
);

  localparam int DEPTH = 1 << (FREE_BITS - 1);

  logic busy;
  logic first;
  logic [9:0] words_left;
  logic [1:0] last_bytes;
  logic issue;
  logic [1:0] in_flight;

  // frame progress on the transmit side
  logic [FREE_BITS-1:0] written;
  logic taken;
  logic [2:0] taken_delay;
  logic phy_sampled;
  logic started;
  logic pushed;

  // read pipeline, one stage per cycle of SRAM latency
  logic fetch_valid;
  logic fetch_start;
  logic fetch_end;
  logic capture_valid;
  logic capture_start;
  logic capture_end;
  logic write_valid;
  logic write_start;
  logic write_end;

  assign in_flight = 2'(fetch_valid) + 2'(capture_valid) + 2'(write_valid);
  assign issue = busy && out_ready && words_left != 10'd0 && out_free > FREE_BITS'(in_flight);

  // the first word has left the FIFO once fewer of the frame's words remain there than were written
  assign taken = busy && (FREE_BITS + 1)'(out_free) + (FREE_BITS + 1)'(written) > (FREE_BITS + 1)'(DEPTH);
  assign pushed = words_left == 10'd0 && in_flight == 2'd0;

  // the mark crosses through flops that the link reset leaves alone, so that the sample taken on
  // the reset's own core edge still decides after the reset has cleared the mark
  psl_sync u_sample_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(phy_sample_mark),
    .q(phy_sampled)
  );

  // a frame is freed only once RMII transmit has begun it. a reset of the transmit side then drops
  // the rest of a frame on the wire, and a frame that had not begun is read again from its start
  assign frame_done = busy && started && (!out_ready || pushed || (write_valid && write_end));

  assign out_en = write_valid && out_ready;
  assign out_data = {write_start, write_end, last_bytes, ue_rd_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first <= 1'b0;
      words_left <= '0;
      last_bytes <= '0;
      ue_rd_en <= 1'b0;
      ue_rd_addr <= '0;
      fetch_valid <= 1'b0;
      fetch_start <= 1'b0;
      fetch_end <= 1'b0;
      capture_valid <= 1'b0;
      capture_start <= 1'b0;
      capture_end <= 1'b0;
      write_valid <= 1'b0;
      write_start <= 1'b0;
      write_end <= 1'b0;
      written <= '0;
      taken_delay <= '0;
      started <= 1'b0;
    end else if (!out_ready) begin
      busy <= 1'b0;
      ue_rd_en <= 1'b0;
      fetch_valid <= 1'b0;
      capture_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      // a reset of the FIFO's read side empties the write side two cycles later and lowers
      // ready two cycles after that, so the free count is believed three cycles late. the mark beside it was then
      // sampled at least 26 ns after the first word left. the mark is low from the word's edge to
      // the PHY's first sample 40 ns later, so the first high seen is this frame's
      taken_delay <= {taken_delay[1:0], taken};
      if (taken_delay[2] && phy_sampled) begin
        started <= 1'b1;
      end

      if (out_en && written <= FREE_BITS'(DEPTH)) begin
        written <= written + 1'b1;
      end

      if (!busy && frame_valid) begin
        busy <= 1'b1;
        first <= 1'b1;
        words_left <= 10'((frame_bytes + 12'd3) >> 2);
        last_bytes <= frame_bytes[1:0];
        ue_rd_addr <= frame_addr;
        written <= '0;
        taken_delay <= '0;
        started <= 1'b0;
      end else if (frame_done) begin
        busy <= 1'b0;
      end

      if (issue) begin
        first <= 1'b0;
        words_left <= words_left - 10'd1;
      end

      ue_rd_en <= issue;
      if (ue_rd_en) begin
        ue_rd_addr <= ue_rd_addr + 9'd1;
      end

      fetch_valid <= issue;
      fetch_start <= first;
      fetch_end <= words_left == 10'd1;
      capture_valid <= fetch_valid;
      capture_start <= fetch_start;
      capture_end <= fetch_end;
      write_valid <= capture_valid;
      write_start <= capture_start;
      write_end <= capture_end;
    end
  end

endmodule
