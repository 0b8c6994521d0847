module psl_scheduler
  import psl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // queue heads
  input  logic [3:0] head_valid,
  input  logic [3:0][DESC_BITS-1:0] head_data,
  input  logic [3:0] sent,
  output logic [3:0] discard,

  // link FIFO and the words the framer has written
  input  logic [4:0] lf_free,
  input  logic link_ready,
  input  logic written_other,
  input  logic written_control,

  input  logic [15:0] budget_video,
  input  logic [15:0] budget_eth,
  input  logic [15:0] budget_audio,

  // SRAM port B, straight from the choice registers
  output logic [3:0] rd_en,
  output logic [3:0][8:0] rd_addr,

  // choice to the framer
  output logic start_valid,
  output logic [1:0] start_class,
  output logic start_continuation,
  output logic [5:0] start_offset,
  output logic read_valid,
  output logic [1:0] read_class,
  output logic close_valid,
  output logic close_final,
  output logic [1:0] close_class,
  output logic control_read,
  output logic [1:0] control_index,

  output logic idle,
  output logic stat_discard,
  output logic latency_valid,
  output logic [7:0] latency_cycles
);

  // link FIFO reserve: a video or Ethernet read needs lf_free >= 5 + owed_other + 1, and a
  // new fragment needs lf_free >= 5 + owed_other + 2 for its header and first read. the 5
  // are the CRC that closes a cut fragment and the four words of a control packet.
  // owed_other counts every non-control word chosen but not yet written, and lf_free counts
  // every write up to this edge, so with three reads in the SRAM pipeline a read needs
  // lf_free >= 9, and the read, the cut CRC and the control packet then fill the FIFO
  // exactly even if the link takes nothing. audio needs its whole packet on top of the
  // same 5. control needs lf_free >= owed_other + 4, or + 5 when it cuts a fragment. the
  // reserve leaves that much while the link drains, so control waits for room only on a
  // stopped link.
  localparam int LINK_DEPTH = 16;
  localparam int GEARBOX_START = 8;
  localparam int RESERVE_BASE = 5;
  localparam int CONTROL_WORDS = 4;

  // the gearbox must still see eight words of a long packet below the reserve
  if (LINK_DEPTH - RESERVE_BASE < GEARBOX_START) begin : g_reserve_check
    $error("link FIFO reserve leaves fewer words than the gearbox start level");
  end

  logic active;
  logic [1:0] current;
  logic [5:0] issued;
  logic fragment_read;
  logic control_active;
  logic [1:0] control_next;
  logic [5:0] saved [2];
  logic [3:0] open;
  logic [2:0] owed_other;
  logic [2:0] owed_control;
  logic flushing;
  logic [2:0] aged;

  // head fields
  logic [3:0][5:0] head_len;
  logic [3:0][8:0] head_addr;

  for (genvar c = 0; c < 4; c++) begin : g_head
    assign head_len[c] = head_data[c][14:9];
    assign head_addr[c] = head_data[c][8:0];
  end

  // link FIFO room
  logic [6:0] free;
  logic room_read;
  logic room_fragment;
  logic room_audio;
  logic room_control;

  assign free = {2'b00, lf_free};
  assign room_read = free >= 7'(owed_other) + 7'(RESERVE_BASE + 1);
  assign room_fragment = free >= 7'(owed_other) + 7'(RESERVE_BASE + 2);
  assign room_audio = free >= 7'(owed_other) + 7'(head_len[CLASS_AUDIO]) + 7'(RESERVE_BASE + 2);
  assign room_control = free >= 7'(owed_other) + 7'(CONTROL_WORDS) + 7'(active);

  // a new packet waits until the framer owes nothing beyond the word it writes now
  logic [3:0] owed_total;
  logic framer_free;

  assign owed_total = 4'(owed_other) + 4'(owed_control);
  assign framer_free = (owed_total == 4'd0) |
                       ((owed_total == 4'd1) & (written_other | written_control));

  // next packet: aged heads first, then audio, Ethernet, video; a cut packet is its class's head
  logic [2:0] eligible;
  logic [2:0] urgent;
  logic [1:0] choice;
  logic [5:0] choice_saved;
  logic choice_room;
  logic control_ready;

  assign eligible[CLASS_VIDEO] = head_valid[CLASS_VIDEO] &
                                 (~open[CLASS_VIDEO] | (saved[0] != '0));
  assign eligible[CLASS_ETH] = head_valid[CLASS_ETH] &
                               (~open[CLASS_ETH] | (saved[1] != '0));
  assign eligible[CLASS_AUDIO] = head_valid[CLASS_AUDIO] & ~open[CLASS_AUDIO];
  assign urgent = eligible & aged;
  assign control_ready = head_valid[CLASS_CONTROL] & ~open[CLASS_CONTROL];

  always_comb begin
    if (urgent[CLASS_AUDIO]) begin
      choice = CLASS_AUDIO;
    end else if (urgent[CLASS_ETH]) begin
      choice = CLASS_ETH;
    end else if (urgent[CLASS_VIDEO]) begin
      choice = CLASS_VIDEO;
    end else if (eligible[CLASS_AUDIO]) begin
      choice = CLASS_AUDIO;
    end else if (eligible[CLASS_ETH]) begin
      choice = CLASS_ETH;
    end else begin
      choice = CLASS_VIDEO;
    end
  end

  assign choice_saved = (choice == CLASS_AUDIO) ? 6'd0 : saved[choice[0]];
  assign choice_room = (choice == CLASS_AUDIO) ? room_audio : room_fragment;

  // choice for the next cycle
  logic stop;
  logic control_due;
  logic take_control;
  logic take_read;
  logic take_start;
  logic read_last;
  logic [3:0] discard_now;

  assign stop = ~link_ready | flushing;
  assign control_due = ~stop & ~control_active & control_ready &
                       (~active | ((current != CLASS_AUDIO) & fragment_read));
  assign take_control = control_due & room_control;
  assign take_read = ~stop & ~control_active & ~control_due & active &
                     ((current == CLASS_AUDIO) | ~fragment_read | room_read);
  assign take_start = ~stop & ~control_active & ~control_ready & ~active & framer_free &
                      (|eligible) & choice_room;
  assign read_last = (issued + 6'd1) == head_len[current];

  // discards after a link reset, one class a cycle
  always_comb begin
    discard_now = '0;
    for (int c = 3; c >= 0; c--) begin
      if (stop & open[c]) begin
        discard_now = '0;
        discard_now[c] = 1'b1;
      end
    end
  end

  assign discard = discard_now;
  assign stat_discard = |discard_now;

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      current <= '0;
      issued <= '0;
      fragment_read <= 1'b0;
      control_active <= 1'b0;
      control_next <= '0;
      saved[0] <= '0;
      saved[1] <= '0;
      open <= '0;
      flushing <= 1'b0;
    end else begin
      if (stop) begin
        active <= 1'b0;
        control_active <= 1'b0;
      end else if (control_active) begin
        control_next <= control_next + 1'b1;
        control_active <= control_next != 2'd3;
      end else if (take_control) begin
        control_active <= 1'b1;
        control_next <= 2'd1;
        active <= 1'b0;
        if (active) begin
          saved[current[0]] <= issued;
        end
      end else if (take_read) begin
        issued <= issued + 1'b1;
        fragment_read <= 1'b1;
        if (read_last) begin
          active <= 1'b0;
          if (current != CLASS_AUDIO) begin
            saved[current[0]] <= '0;
          end
        end
      end else if (take_start) begin
        active <= 1'b1;
        current <= choice;
        issued <= choice_saved;
        fragment_read <= 1'b0;
      end

      for (int c = 0; c < 2; c++) begin
        if (discard_now[c]) begin
          saved[c] <= '0;
        end
      end

      open <= (open | ({3'b000, take_control} << CLASS_CONTROL) | ({3'b000, take_start} << choice)) &
              ~sent & ~discard_now;
      flushing <= stop & |(open & ~sent & ~discard_now);
    end
  end

  // words owed to the link FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_other <= '0;
      owed_control <= '0;
    end else if (!link_ready) begin
      owed_other <= '0;
      owed_control <= '0;
    end else begin
      owed_other <= owed_other + 3'(take_start) + 3'(take_read) +
                    3'(take_read & read_last) + 3'(take_control & active) - 3'(written_other);
      owed_control <= owed_control + (take_control ? 3'(CONTROL_WORDS) : 3'd0) -
                      3'(written_control);
      assert (owed_other <= 3'd5)
        else $error("more words owed than a header, three reads and a CRC");
    end
  end

  // SRAM read address and enable
  logic [3:0] next_rd_en;
  logic [3:0][8:0] next_rd_addr;

  always_comb begin
    next_rd_en = '0;
    next_rd_addr = rd_addr;
    if (control_active & ~stop) begin
      next_rd_en[CLASS_CONTROL] = 1'b1;
      next_rd_addr[CLASS_CONTROL] = {1'b0, rd_addr[CLASS_CONTROL][7:0] + 8'd1};
    end else if (take_control) begin
      next_rd_en[CLASS_CONTROL] = 1'b1;
      next_rd_addr[CLASS_CONTROL] = {1'b0, head_addr[CLASS_CONTROL][7:0]};
    end else if (take_read) begin
      next_rd_en[current] = 1'b1;
      if (fragment_read) begin
        next_rd_addr[current] = rd_addr[current] + 9'd1;
      end
    end else if (take_start) begin
      next_rd_addr[choice] = (choice_saved != '0) ? rd_addr[choice] + 9'd1 : head_addr[choice];
    end
    next_rd_addr[CLASS_AUDIO][8] = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      rd_addr <= '0;
    end else begin
      rd_en <= next_rd_en;
      rd_addr <= next_rd_addr;
    end
  end

  // choice to the framer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_class <= '0;
      start_continuation <= 1'b0;
      start_offset <= '0;
      read_valid <= 1'b0;
      read_class <= '0;
      close_valid <= 1'b0;
      close_final <= 1'b0;
      close_class <= '0;
      control_read <= 1'b0;
      control_index <= '0;
    end else begin
      start_valid <= take_start;
      start_class <= choice;
      start_continuation <= choice_saved != '0;
      start_offset <= choice_saved;
      read_valid <= take_read;
      read_class <= current;
      close_valid <= (take_read & read_last) | (take_control & active);
      close_final <= take_read;
      close_class <= current;
      control_read <= (control_active & ~stop) | take_control;
      control_index <= control_active ? control_next : 2'd0;
    end
  end

  // head ages against the budgets
  logic [15:0] age [3];
  logic [7:0] control_age;
  logic [15:0] budget [3];
  logic [3:0] pop;

  assign budget[CLASS_VIDEO] = budget_video;
  assign budget[CLASS_ETH] = budget_eth;
  assign budget[CLASS_AUDIO] = budget_audio;
  assign pop = sent | discard_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        age[c] <= '0;
      end
      aged <= '0;
      control_age <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (!head_valid[c] | pop[c]) begin
          age[c] <= '0;
        end else if (age[c] != '1) begin
          age[c] <= age[c] + 1'b1;
        end
        aged[c] <= head_valid[c] & ~pop[c] & (age[c] >= budget[c]);
      end
      // the bound holds from the first cycle the link can take the packet
      if (!head_valid[CLASS_CONTROL] | pop[CLASS_CONTROL] | stop |
          (control_due & ~room_control)) begin
        control_age <= '0;
      end else if (control_age != '1) begin
        control_age <= control_age + 1'b1;
      end
    end
  end

  // control latency: head valid at edge 0, CRC word written at the edge counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_valid <= 1'b0;
      latency_cycles <= '0;
    end else begin
      latency_valid <= sent[CLASS_CONTROL];
      latency_cycles <= (control_age == '1) ? control_age : control_age + 1'b1;
    end
  end

  assign idle = ~|open & ~flushing;

  latency_bound: assert property (@(posedge clk)
    latency_valid |-> latency_cycles <= 8'd12);

  control_length: assert property (@(posedge clk)
    head_valid[CLASS_CONTROL] |-> head_len[CLASS_CONTROL] == 6'd2);

endmodule
