module psl_up_writer
  import psl_pkg::*;
#(
  parameter int FRAMES = 8,
  localparam int FW = $clog2(FRAMES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // words from the deframer, {start, end, good, data}
  output logic in_en,
  input  logic [34:0] in_data,
  input  logic in_empty,
  input  logic in_ready,

  // upstream Ethernet queue, port A
  output logic ue_wr_en,
  output logic [8:0] ue_wr_addr,
  output logic [31:0] ue_wr_data,

  // upstream control queue, port A
  output logic uc_wr_en,
  output logic [7:0] uc_wr_addr,
  output logic [15:0] uc_wr_data,

  // committed frames, oldest first
  output logic frame_valid,
  output logic [8:0] frame_addr,
  output logic [11:0] frame_bytes,
  input  logic frame_done,

  // committed control packets, halfword pointers with a wrap bit
  output logic [8:0] control_commit,
  input  logic [8:0] control_release,

  output logic stat_accepted,
  output logic stat_crc_error,
  output logic stat_frame_dropped
);

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_ETH,
    KIND_CONTROL
  } kind_t;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_DISCARD
  } frame_t;

  // incoming word
  logic word_start;
  logic word_end;
  logic word_good;
  logic [31:0] word;

  assign {word_start, word_end, word_good, word} = in_data;

  logic [1:0] header_class;
  logic header_first;
  logic header_last;
  logic [5:0] header_length;
  logic [1:0] header_last_bytes;
  logic [4:0] header_sequence;
  logic [7:0] header_bytes;

  assign header_class = word[31:30];
  assign header_first = word[28];
  assign header_last = word[27];
  assign header_length = word[20:15];
  assign header_last_bytes = word[14:13];
  assign header_sequence = word[12:8];
  assign header_bytes = {header_length, 2'b00} - ((header_last && header_last_bytes != 2'd0) ? 8'(3'd4 - header_last_bytes) : 8'd0);

  // state
  logic packet_open;
  logic packet_check;
  kind_t packet_kind;
  logic packet_store;
  logic packet_last;
  logic [5:0] packet_words;
  logic [7:0] packet_bytes;
  logic high_pending;
  logic [15:0] high_half;

  frame_t frame_state;
  logic [4:0] next_sequence;
  logic [11:0] frame_sum;
  logic [9:0] eth_write;
  logic [9:0] eth_commit;
  logic [9:0] eth_release;
  logic [8:0] control_write;

  // word decode
  logic abort;
  logic take_header;
  logic take_payload;
  logic close_good;
  logic close_bad;
  logic eth_header;
  logic control_header;
  logic in_sequence;
  logic store_word;

  // a start mark inside an open packet means words were lost, so the open packet is closed as bad first
  assign abort = packet_open && !in_empty && word_start && !packet_check && !high_pending;
  assign in_en = !in_empty && !packet_check && !high_pending && !abort;

  assign take_header = in_en && word_start;
  assign take_payload = in_en && !word_start && !word_end && packet_open;
  assign close_good = in_en && !word_start && word_end && packet_open && word_good;
  assign close_bad = abort || (in_en && !word_start && word_end && packet_open && !word_good);

  assign eth_header = take_header && word_good && header_class == CLASS_ETH;
  assign control_header = take_header && word_good && header_class == CLASS_CONTROL;
  assign in_sequence = frame_state == FRAME_OPEN && header_sequence == next_sequence;
  assign store_word = take_payload && packet_store && packet_words != 6'd0;

  // space
  logic [9:0] eth_free;
  logic [8:0] control_used;
  logic eth_fits;
  logic control_fits;

  assign eth_free = 10'd512 - (eth_write - eth_release);
  assign control_used = control_write - control_release;
  assign eth_fits = {4'd0, packet_words} <= eth_free;
  assign control_fits = control_used <= 9'd252;

  // frame list
  logic [FRAMES-1:0][20:0] frame_entries;
  logic [FW:0] frame_head;
  logic [FW:0] frame_tail;
  logic frames_full;
  logic frame_push;
  logic frame_pop;

  assign frame_valid = frame_tail != frame_head;
  assign frames_full = (frame_tail - frame_head) == (FW + 1)'(FRAMES);
  assign {frame_addr, frame_bytes} = frame_entries[frame_head[FW-1:0]];
  assign frame_push = close_good && packet_kind == KIND_ETH && frame_state == FRAME_OPEN && packet_last && !frames_full;
  assign frame_pop = frame_done && frame_valid;

  // discards
  logic drop;

  always_comb begin
    drop = 1'b0;
    if (!in_ready) begin
      drop = frame_state == FRAME_OPEN;
    end else begin
      if (eth_header && frame_state == FRAME_OPEN && (header_first || !in_sequence)) begin
        drop = 1'b1;
      end
      if (eth_header && frame_state == FRAME_IDLE && !header_first) begin
        drop = 1'b1;
      end
      if (packet_check && packet_kind == KIND_ETH && packet_store && !eth_fits) begin
        drop = 1'b1;
      end
      if (packet_check && packet_kind == KIND_CONTROL && !control_fits) begin
        drop = 1'b1;
      end
      if (close_bad && packet_kind == KIND_ETH && frame_state == FRAME_OPEN) begin
        drop = 1'b1;
      end
      if (close_good && packet_kind == KIND_ETH && frame_state == FRAME_OPEN && packet_last && frames_full) begin
        drop = 1'b1;
      end
    end
  end

  // packet and frame tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_check <= 1'b0;
      packet_kind <= KIND_NONE;
      packet_store <= 1'b0;
      packet_last <= 1'b0;
      packet_words <= '0;
      packet_bytes <= '0;
      high_pending <= 1'b0;
      high_half <= '0;
      frame_state <= FRAME_IDLE;
      next_sequence <= '0;
      frame_sum <= '0;
      eth_write <= '0;
      eth_commit <= '0;
      control_write <= '0;
      control_commit <= '0;
    end else if (!in_ready) begin
      packet_open <= 1'b0;
      packet_check <= 1'b0;
      high_pending <= 1'b0;
      frame_state <= FRAME_IDLE;
      eth_write <= eth_commit;
      control_write <= control_commit;
    end else begin
      if (take_header) begin
        packet_open <= 1'b1;
        packet_check <= 1'b1;
        packet_kind <= eth_header ? KIND_ETH : (control_header ? KIND_CONTROL : KIND_NONE);
        packet_store <= control_header || (eth_header && (header_first || in_sequence));
        packet_last <= header_last;
        packet_words <= header_length;
        packet_bytes <= header_bytes;
      end

      if (eth_header && header_first) begin
        frame_state <= FRAME_OPEN;
        next_sequence <= header_sequence;
        frame_sum <= '0;
        eth_write <= eth_commit;
      end else if (eth_header && !in_sequence) begin
        frame_state <= FRAME_DISCARD;
        eth_write <= eth_commit;
      end

      // space is checked in the cycle after the header, once any rewind has settled
      if (packet_check) begin
        packet_check <= 1'b0;
        if (packet_kind == KIND_ETH && packet_store && !eth_fits) begin
          packet_store <= 1'b0;
          frame_state <= FRAME_DISCARD;
          eth_write <= eth_commit;
        end
        if (packet_kind == KIND_CONTROL && !control_fits) begin
          packet_store <= 1'b0;
        end
      end

      // payload, a control word as two halfwords
      if (store_word) begin
        packet_words <= packet_words - 6'd1;
        if (packet_kind == KIND_ETH) begin
          eth_write <= eth_write + 10'd1;
        end else begin
          high_pending <= 1'b1;
          high_half <= word[31:16];
          control_write <= control_write + 9'd1;
        end
      end

      if (high_pending) begin
        high_pending <= 1'b0;
        control_write <= control_write + 9'd1;
      end

      // end of packet
      if (close_good || close_bad) begin
        packet_open <= 1'b0;
      end

      if (close_good && packet_kind == KIND_ETH) begin
        if (frame_state == FRAME_OPEN && packet_last) begin
          frame_state <= FRAME_IDLE;
          if (frames_full) begin
            eth_write <= eth_commit;
          end else begin
            eth_commit <= eth_write;
          end
        end else if (frame_state == FRAME_OPEN) begin
          next_sequence <= next_sequence + 5'd1;
          frame_sum <= frame_sum + 12'(packet_bytes);
        end else if (packet_last) begin
          frame_state <= FRAME_IDLE;
        end
      end

      if (close_good && packet_kind == KIND_CONTROL && packet_store) begin
        control_commit <= control_write;
      end

      if (close_bad && packet_kind == KIND_ETH && frame_state == FRAME_OPEN) begin
        frame_state <= FRAME_DISCARD;
        eth_write <= eth_commit;
      end

      if (close_bad && packet_kind == KIND_CONTROL) begin
        control_write <= control_commit;
      end
    end
  end

  // committed frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_head <= '0;
      frame_tail <= '0;
      eth_release <= '0;
    end else begin
      if (frame_push) begin
        frame_tail <= frame_tail + 1'b1;
      end
      if (frame_pop) begin
        frame_head <= frame_head + 1'b1;
        eth_release <= eth_release + 10'((frame_bytes + 12'd3) >> 2);
      end
    end
  end

  // frame list entries, each clocked only when written. The gate takes frame_push through the
  // upstream link FIFO's read multiplexer unregistered, because the transmit reader may take an
  // entry in the cycle after its push.
  for (genvar i = 0; i < FRAMES; i++) begin : g_frame
    logic entry_clk;

    psl_clock_gate u_gate (
      .clk(clk),
      .enable(frame_push & (frame_tail[FW-1:0] == FW'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_entries[i] <= '0;
      end else begin
        frame_entries[i] <= {eth_commit[8:0], frame_sum + 12'(packet_bytes)};
      end
    end
  end

  // memory writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ue_wr_en <= 1'b0;
      ue_wr_addr <= '0;
      ue_wr_data <= '0;
      uc_wr_en <= 1'b0;
      uc_wr_addr <= '0;
      uc_wr_data <= '0;
    end else begin
      ue_wr_en <= in_ready && store_word && packet_kind == KIND_ETH;
      ue_wr_addr <= eth_write[8:0];
      ue_wr_data <= word;
      uc_wr_en <= in_ready && ((store_word && packet_kind == KIND_CONTROL) || high_pending);
      uc_wr_addr <= control_write[7:0];
      uc_wr_data <= high_pending ? high_half : word[15:0];
    end
  end

  // statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_accepted <= 1'b0;
      stat_crc_error <= 1'b0;
      stat_frame_dropped <= 1'b0;
    end else begin
      stat_accepted <= close_good;
      stat_crc_error <= close_bad;
      stat_frame_dropped <= drop;
    end
  end

  // checks start once reset has made the pointers known
  assert property (@(posedge clk) !$isunknown({eth_write, eth_release}) |-> (eth_write - eth_release) <= 10'd512)
    else $error("upstream Ethernet queue overrun");

  assert property (@(posedge clk) !$isunknown(control_used) |-> control_used <= 9'd256)
    else $error("upstream control queue overrun");

endmodule
