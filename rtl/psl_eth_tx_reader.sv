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
  input  logic out_ready
);

  logic busy;
  logic first;
  logic [9:0] words_left;
  logic [1:0] last_bytes;
  logic issue;
  logic [1:0] in_flight;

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

  // a reset of the transmit side drops the rest of the frame and frees it
  assign frame_done = busy && (!out_ready || (write_valid && write_end));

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
    end else if (!out_ready) begin
      busy <= 1'b0;
      ue_rd_en <= 1'b0;
      fetch_valid <= 1'b0;
      capture_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (!busy && frame_valid) begin
        busy <= 1'b1;
        first <= 1'b1;
        words_left <= 10'((frame_bytes + 12'd3) >> 2);
        last_bytes <= frame_bytes[1:0];
        ue_rd_addr <= frame_addr;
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
