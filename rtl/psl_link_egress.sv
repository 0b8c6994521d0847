module psl_link_egress (
  input  logic test_mode,

  input  logic clk,
  input  logic rst_n,

  // link FIFO read side
  output logic rd_en,
  input  logic [33:0] rd_data,
  input  logic [4:0] rd_level,
  input  logic rd_end_visible,
  input  logic rd_ready,

  output logic [19:0] link_txd,

  // underrun count in the core domain
  input  logic core_clk,
  input  logic core_rst_n,
  output logic stat_underrun
);

  import psl_pkg::START_CODE;

  // head word register
  logic head_valid;
  logic [33:0] head_word;
  logic head_start;
  logic head_end;
  logic [31:0] head_data;

  assign head_start = head_word[33];
  assign head_end = head_word[32];
  assign head_data = head_word[31:0];

  // bit buffer, bit 0 goes out first
  logic [31:0] buffer;
  logic [5:0] count;
  logic packet_open;
  logic start_allowed;
  logic [31:0] crc_inverse;
  logic [31:0] crc_next;

  logic need_word;
  logic take_word;
  logic close_word;
  logic begin_packet;
  logic drop_word;
  logic consume;
  logic refill;
  logic underrun;

  assign need_word = packet_open & (count < 6'd20);
  assign take_word = need_word & head_valid & ~head_start;
  assign close_word = need_word & ~take_word;
  assign begin_packet = ~packet_open & (count == 6'd0) & head_valid & head_start & rd_ready
                        & (head_end | start_allowed);
  assign drop_word = ~packet_open & head_valid & ~head_start;
  assign consume = take_word | begin_packet | drop_word;
  assign refill = (~head_valid | consume) & rd_ready & (rd_level != 5'd0);
  assign underrun = need_word & ~head_valid & rd_ready;
  assign rd_en = refill;

  // running CRC over the words sent
  // the register holds the inverse so that its reset value is the CRC start value
  psl_crc32_next #(.WIDTH(32)) u_crc (
    .crc(~crc_inverse),
    .data(head_data),
    .next(crc_next)
  );

  // word placement
  // a closing word carries the running CRC without its final inversion, so the far end sees a bad CRC
  logic [40:0] chunk;
  logic [51:0] window;
  logic appending;

  always_comb begin
    if (begin_packet) begin
      chunk = {head_data, head_end, START_CODE};
    end else if (take_word) begin
      chunk = {8'd0, head_data, head_end};
    end else begin
      chunk = {8'd0, ~crc_inverse, 1'b1};
    end
  end

  assign appending = take_word | close_word | begin_packet;
  assign window = {20'd0, buffer} | (appending ? (52'(chunk) << count) : 52'd0);

  // start threshold, one cycle behind the FIFO, counting the head word when it stays
  logic head_stays;

  assign head_stays = head_valid & head_start & ~consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_allowed <= 1'b0;
    end else begin
      start_allowed <= rd_end_visible | (rd_level >= (head_stays ? 5'd7 : 5'd8));
    end
  end

  // gearbox state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      count <= '0;
      packet_open <= 1'b0;
      crc_inverse <= '0;
      link_txd <= '0;
    end else begin
      link_txd <= window[19:0];
      buffer <= window[51:20];

      if (begin_packet) begin
        count <= 6'd21;
      end else if (take_word | close_word) begin
        count <= count + 6'd13;
      end else if (count >= 6'd20) begin
        count <= count - 6'd20;
      end else begin
        count <= 6'd0;
      end

      if (begin_packet | take_word) begin
        packet_open <= ~head_end;
        crc_inverse <= head_end ? 32'd0 : ~crc_next;
      end else if (close_word) begin
        packet_open <= 1'b0;
        crc_inverse <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_word <= '0;
    end else if (refill) begin
      head_valid <= 1'b1;
      head_word <= rd_data;
    end else if (consume | ~rd_ready) begin
      head_valid <= 1'b0;
    end
  end

  // underrun count
  // a write-side reset empties the FIFO on a link_clk edge, and rd_ready falls two cycles later.
  // an underrun is therefore counted only if rd_ready is still high two cycles on, which keeps the
  // packet closed by that reset out of the count.
  logic [1:0] underrun_delay;
  logic underrun_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_delay <= '0;
      underrun_toggle <= 1'b0;
    end else begin
      underrun_delay <= {underrun_delay[0], underrun};
      if (underrun_delay[1] & rd_ready) begin
        underrun_toggle <= ~underrun_toggle;
      end
      assert (!(underrun_delay[1] && rd_ready)) else $error("link FIFO underrun inside a packet");
      assert (!(need_word && head_valid && head_start)) else $error("start mark inside a packet");
    end
  end

  // the core side restarts with the link side, so a toggle cleared by the link reset is not
  // counted. the reset changes before the toggle that it clears and passes as many flops, so the
  // core side enters reset no later than the edge that brings the cleared toggle
  logic core_side_rst_n;
  logic toggle_at_core;
  logic toggle_seen;

  psl_reset_sync u_core_side_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .soft_rst_n(1'b1),
    .remote_rst_n(rst_n),
    .release_enable(1'b1),
    .test_mode(test_mode),
    .rst_n_out(core_side_rst_n)
  );

  psl_sync #(.WIDTH(1)) u_underrun_sync (
    .clk(core_clk),
    .rst_n(core_side_rst_n),
    .d(underrun_toggle),
    .q(toggle_at_core)
  );

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      toggle_seen <= 1'b0;
      stat_underrun <= 1'b0;
    end else begin
      toggle_seen <= toggle_at_core;
      stat_underrun <= toggle_at_core ^ toggle_seen;
    end
  end

endmodule
