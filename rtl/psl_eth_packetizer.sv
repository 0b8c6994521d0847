module psl_eth_packetizer
  import psl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  // ethernet fifo read side, word {start, end, good, fcs_error, bytes[1:0], data[31:0]}
  output logic fifo_rd_en,
  input  logic [37:0] fifo_rd_data,
  input  logic fifo_empty,
  input  logic fifo_ready,

  // ethernet sram port a
  output logic sram_en,
  output logic [8:0] sram_addr,
  output logic [31:0] sram_wdata,

  // ethernet queue
  input  logic [8:0] wr_base,
  input  logic [9:0] free_words,
  input  logic [4:0] desc_free,
  output logic desc_push,
  output logic [26:0] desc_data,

  output logic stat_good,
  output logic stat_fcs_error,
  output logic stat_dropped
);

  localparam logic [5:0] LAST_INDEX = 6'(MAX_PAYLOAD_WORDS - 1);
  localparam logic [8:0] PACKET_WORDS = 9'(MAX_PAYLOAD_WORDS);

  // fifo head
  logic head_start;
  logic head_end;
  logic head_good;
  logic head_fcs_error;
  logic [1:0] head_bytes;
  logic [31:0] head_data;

  assign {head_start, head_end, head_good, head_fcs_error, head_bytes, head_data} = fifo_rd_data;

  // frame state
  logic in_frame;
  logic pushing;
  logic no_room;
  logic [9:0] frame_words;
  logic [5:0] fill;
  logic [2:0] full_packets;
  logic [1:0] last_bytes;
  logic [7:0] frame_tag;

  // descriptor sequence
  logic [2:0] packets_left;
  logic [8:0] next_addr;
  logic first_pending;

  // nothing is read while descriptors go out, so the next frame starts at the new base
  assign fifo_rd_en = ~fifo_empty & ~pushing & ~desc_push;

  // word handling
  logic take;
  logic word_fits;
  logic word_write;
  logic [5:0] fill_next;
  logic [2:0] full_next;
  logic [2:0] packets_total;
  logic frame_ok;
  logic frame_lost;

  assign take = fifo_rd_en & (head_start ? enable : in_frame);
  assign word_fits = (head_start ? 10'd0 : frame_words) < free_words;
  assign word_write = take & word_fits & ~(in_frame & ~head_start & no_room);

  always_comb begin
    fill_next = head_start ? 6'd0 : fill;
    full_next = head_start ? 3'd0 : full_packets;
    if (word_write) begin
      if (fill_next == LAST_INDEX) begin
        fill_next = 6'd0;
        full_next = full_next + 3'd1;
      end else begin
        fill_next = fill_next + 6'd1;
      end
    end
  end

  assign packets_total = full_next + {2'd0, fill_next != 6'd0};
  assign frame_ok = take & head_end & word_write & head_good & (packets_total != 3'd0)
                  & ({2'd0, packets_total} <= desc_free);

  // a missing end mark or a fifo reset loses the frame in progress
  assign frame_lost = in_frame & ((fifo_rd_en & head_start) | ~fifo_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      pushing <= 1'b0;
      no_room <= 1'b0;
      frame_words <= '0;
      fill <= '0;
      full_packets <= '0;
      last_bytes <= '0;
      frame_tag <= '0;
      packets_left <= '0;
      next_addr <= '0;
      first_pending <= 1'b0;
      sram_en <= 1'b0;
      sram_addr <= '0;
      sram_wdata <= '0;
      desc_push <= 1'b0;
      desc_data <= '0;
      stat_good <= 1'b0;
      stat_fcs_error <= 1'b0;
      stat_dropped <= 1'b0;
    end else begin
      sram_en <= word_write;
      if (word_write) begin
        sram_addr <= wr_base + (head_start ? 9'd0 : frame_words[8:0]);
        sram_wdata <= head_data;
      end

      stat_good <= 1'b0;
      stat_fcs_error <= 1'b0;
      stat_dropped <= frame_lost;
      desc_push <= 1'b0;

      if (!fifo_ready) begin
        in_frame <= 1'b0;
      end else if (take) begin
        in_frame <= ~head_end;
        no_room <= (head_start ? 1'b0 : no_room) | ~word_fits;
        frame_words <= (head_start ? 10'd0 : frame_words) + {9'd0, word_write};
        fill <= fill_next;
        full_packets <= full_next;

        if (head_end) begin
          if (frame_ok) begin
            pushing <= 1'b1;
            packets_left <= packets_total;
            next_addr <= wr_base;
            first_pending <= 1'b1;
            last_bytes <= head_bytes;
          end else if (head_fcs_error) begin
            stat_fcs_error <= 1'b1;
          end else begin
            stat_dropped <= 1'b1;
          end
        end
      end else if (fifo_rd_en && head_start) begin
        in_frame <= 1'b0;
      end

      // one descriptor a cycle, after the frame's last word is in the sram
      if (pushing) begin
        desc_push <= 1'b1;
        first_pending <= 1'b0;
        next_addr <= next_addr + PACKET_WORDS;
        packets_left <= packets_left - 3'd1;
        desc_data <= {
          first_pending,
          packets_left == 3'd1,
          packets_left == 3'd1 ? last_bytes : 2'd0,
          frame_tag,
          (packets_left == 3'd1 && fill != 6'd0) ? fill : 6'(MAX_PAYLOAD_WORDS),
          next_addr
        };
        if (packets_left == 3'd1) begin
          pushing <= 1'b0;
          stat_good <= 1'b1;
          frame_tag <= frame_tag + 8'd1;
        end
      end
    end
  end

endmodule
