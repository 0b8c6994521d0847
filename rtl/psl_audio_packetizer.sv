module psl_audio_packetizer (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  input  logic left_valid,
  input  logic right_valid,
  input  logic [31:0] sample,

  // audio sram port a
  output logic sram_en,
  output logic [7:0] sram_addr,
  output logic [31:0] sram_wdata,

  // audio queue
  input  logic [8:0] wr_base,
  input  logic [9:0] free_words,
  input  logic [4:0] desc_free,
  output logic desc_push,
  output logic [26:0] desc_data
);

  // the left word goes into the sram when its slot ends, and is committed with the right one
  logic left_written;
  logic accept_left;
  logic accept_right;
  logic push_request;
  logic [7:0] sample_count;

  assign accept_left = left_valid & enable & (free_words >= 10'd2) & (desc_free != 5'd0);
  assign accept_right = right_valid & left_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_written <= 1'b0;
      push_request <= 1'b0;
      sample_count <= '0;
      sram_en <= 1'b0;
      sram_addr <= '0;
      sram_wdata <= '0;
      desc_push <= 1'b0;
      desc_data <= '0;
    end else begin
      sram_en <= accept_left | accept_right;
      push_request <= accept_right;
      desc_push <= push_request;

      if (left_valid) begin
        left_written <= accept_left;
      end else if (right_valid) begin
        left_written <= 1'b0;
      end

      if ((right_valid && enable) || accept_right) begin
        sample_count <= sample_count + 8'd1;
      end

      if (accept_left) begin
        sram_addr <= wr_base[7:0];
        sram_wdata <= sample;
      end else if (accept_right) begin
        sram_addr <= wr_base[7:0] + 8'd1;
        sram_wdata <= sample;
        desc_data <= {1'b0, 1'b0, 2'd0, sample_count, 6'd2, 1'b0, wr_base[7:0]};
      end
    end
  end

endmodule
