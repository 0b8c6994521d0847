module psl_video_packetizer
  import psl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  // camera fifo read side, word {start, frame, end, odd, data[31:0]}
  output logic fifo_rd_en,
  input  logic [35:0] fifo_rd_data,
  input  logic fifo_empty,
  input  logic fifo_ready,

  // video sram port a
  output logic sram_en,
  output logic [8:0] sram_addr,
  output logic [31:0] sram_wdata,

  // video queue
  input  logic [8:0] wr_base,
  input  logic [9:0] free_words,
  input  logic [4:0] desc_free,
  output logic desc_push,
  output logic [26:0] desc_data,

  output logic stat_queued,
  output logic stat_dropped
);

  localparam logic [5:0] LAST_INDEX = 6'(MAX_PAYLOAD_WORDS - 1);

  // fifo head
  logic head_start;
  logic head_frame;
  logic head_end;
  logic head_odd;
  logic [31:0] head_data;

  assign {head_start, head_frame, head_end, head_odd, head_data} = fifo_rd_data;

  // line and packet state
  logic in_line;
  logic in_packet;
  logic [7:0] line_tag;
  logic [5:0] packet_count;
  logic [5:0] packet_written;
  logic packet_drop;
  logic packet_first;
  logic [8:0] packet_addr;
  logic [9:0] offset;
  logic push_request;

  // a start mark inside a packet, or a fifo reset, abandons the packet
  logic abort;

  assign abort = in_packet & (~fifo_ready | (~fifo_empty & head_start));

  assign fifo_rd_en = ~fifo_empty & ~push_request & ~abort;

  // word handling
  logic take;
  logic opens_line;
  logic word_fits;
  logic word_write;
  logic [5:0] word_index;
  logic packet_close;
  logic packet_ok;
  logic [8:0] word_addr;

  assign opens_line = head_start & enable;
  assign take = fifo_rd_en & (opens_line | (in_line & ~head_start));
  assign word_index = in_packet ? packet_count : 6'd0;
  assign word_fits = offset < free_words;
  assign word_write = take & word_fits & ~(in_packet & packet_drop);
  assign word_addr = wr_base + offset[8:0];
  assign packet_close = take & (head_end | (word_index == LAST_INDEX));

  // descriptor room, counting the push already on its way
  assign packet_ok = word_write & (desc_free > {4'd0, desc_push});

  // write pointer bookkeeping
  logic rewind;
  logic [5:0] rewind_words;
  logic [5:0] written_now;
  logic [9:0] offset_next;

  assign written_now = (in_packet ? packet_written : 6'd0) + {5'd0, word_write};
  assign rewind = (abort) | (packet_close & ~packet_ok);
  assign rewind_words = abort ? packet_written : written_now;

  always_comb begin
    offset_next = offset + {9'd0, word_write};
    if (desc_push) begin
      offset_next = offset_next - {4'd0, desc_data[14:9]};
    end
    if (rewind) begin
      offset_next = offset_next - {4'd0, rewind_words};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      in_packet <= 1'b0;
      line_tag <= '0;
      packet_count <= '0;
      packet_written <= '0;
      packet_drop <= 1'b0;
      packet_first <= 1'b0;
      packet_addr <= '0;
      offset <= '0;
      push_request <= 1'b0;
      desc_push <= 1'b0;
      desc_data <= '0;
      sram_en <= 1'b0;
      sram_addr <= '0;
      sram_wdata <= '0;
      stat_dropped <= 1'b0;
    end else begin
      offset <= offset_next;
      sram_en <= word_write;
      if (word_write) begin
        sram_addr <= word_addr;
        sram_wdata <= head_data;
      end

      // push one cycle after the last word reaches the sram
      desc_push <= push_request;
      push_request <= 1'b0;
      stat_dropped <= rewind;

      // lines are counted even while the port is closed
      if (fifo_rd_en && head_start) begin
        line_tag <= head_frame ? 8'd0 : line_tag + 8'd1;
      end

      if (!fifo_ready) begin
        in_packet <= 1'b0;
        in_line <= 1'b0;
      end else if (abort) begin
        in_packet <= 1'b0;
      end else if (fifo_rd_en && head_start && !enable) begin
        in_line <= 1'b0;
      end else if (take) begin
        if (!in_packet) begin
          packet_first <= head_start & head_frame;
          packet_addr <= word_addr;
          packet_drop <= ~word_fits;
        end else if (!word_fits) begin
          packet_drop <= 1'b1;
        end
        packet_count <= word_index + 6'd1;
        packet_written <= written_now;

        if (packet_close) begin
          in_packet <= 1'b0;
          // the port closes at a packet boundary
          in_line <= ~head_end & enable;
          if (packet_ok) begin
            push_request <= 1'b1;
            desc_data <= {
              in_packet ? packet_first : head_start & head_frame,
              head_end,
              (head_end & head_odd) ? 2'd2 : 2'd0,
              head_start ? (head_frame ? 8'd0 : line_tag + 8'd1) : line_tag,
              word_index + 6'd1,
              in_packet ? packet_addr : word_addr
            };
          end
        end else begin
          in_packet <= 1'b1;
          in_line <= 1'b1;
        end
      end
    end
  end

  assign stat_queued = desc_push;

endmodule
