module psl_framer
  import psl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,

  // registered scheduler choice
  input  logic start_valid,
  input  logic [1:0] start_class,
  input  logic start_continuation,
  input  logic [5:0] start_offset,
  input  logic read_valid,
  input  logic [1:0] read_class,
  input  logic close_valid,
  input  logic close_final,
  input  logic [1:0] close_class,
  input  logic control_read,
  input  logic [1:0] control_index,

  // descriptors at the queue heads and SRAM capture registers
  input  logic [3:0][DESC_BITS-1:0] head_data,
  input  logic [3:0][31:0] rd_data,
  input  logic [3:0] pop,

  // link FIFO write side
  output logic lf_wr_en,
  output logic [33:0] lf_wr_data,
  input  logic link_ready,

  output logic written_other,
  output logic written_control,
  output logic [3:0] sent,
  output logic cut
);

  localparam logic [2:0] CONTROL_IDLE = 3'd0;
  localparam logic [2:0] CONTROL_HEADER = 3'd1;
  localparam logic [2:0] CONTROL_FIRST = 3'd2;
  localparam logic [2:0] CONTROL_SECOND = 3'd3;
  localparam logic [2:0] CONTROL_CRC = 3'd4;

  // read pipeline: the macro samples in the first stage, the capture register holds the second
  logic sampled_valid;
  logic [1:0] sampled_class;
  logic captured_valid;
  logic [1:0] captured_class;
  logic control_sampled;
  logic [1:0] control_sampled_index;
  logic control_captured;
  logic [1:0] control_captured_index;

  // words owed to the link FIFO
  logic header_owed;
  logic [1:0] header_class;
  logic header_continuation;
  logic [5:0] header_offset;
  logic crc_owed;
  logic crc_final;
  logic [1:0] crc_class;
  logic [2:0] control_word;
  logic first_captured;
  logic [15:0] half0;
  logic [15:0] half1;
  logic [15:0] half2;

  // write order: payload in the capture register, then the fragment CRC once every issued
  // read has drained, then a header, then the control words
  logic payload_now;
  logic drained;
  logic write_crc;
  logic write_header;
  logic control_turn;
  logic first_ready;
  logic second_ready;
  logic write_control;

  assign payload_now = captured_valid;
  assign drained = ~sampled_valid & ~captured_valid;
  assign write_crc = ~payload_now & crc_owed & drained;
  assign write_header = ~payload_now & ~crc_owed & header_owed;
  assign control_turn = ~payload_now & ~crc_owed & ~header_owed & drained;
  assign first_ready = first_captured | (control_captured & (control_captured_index == 2'd1));
  assign second_ready = control_captured & (control_captured_index == 2'd3);

  always_comb begin
    unique case (control_word)
      CONTROL_HEADER: write_control = control_turn;
      CONTROL_FIRST: write_control = control_turn & first_ready;
      CONTROL_SECOND: write_control = control_turn & second_ready;
      CONTROL_CRC: write_control = control_turn;
      default: write_control = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      sampled_class <= '0;
      captured_valid <= 1'b0;
      captured_class <= '0;
      control_sampled <= 1'b0;
      control_sampled_index <= '0;
      control_captured <= 1'b0;
      control_captured_index <= '0;
    end else if (!link_ready) begin
      sampled_valid <= 1'b0;
      captured_valid <= 1'b0;
      control_sampled <= 1'b0;
      control_captured <= 1'b0;
    end else begin
      sampled_valid <= read_valid;
      sampled_class <= read_class;
      captured_valid <= sampled_valid;
      captured_class <= sampled_class;
      control_sampled <= control_read;
      control_sampled_index <= control_index;
      control_captured <= control_sampled;
      control_captured_index <= control_sampled_index;
    end
  end

  // owed headers and CRC words, one cycle after the choice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_owed <= 1'b0;
      header_class <= '0;
      header_continuation <= 1'b0;
      header_offset <= '0;
      crc_owed <= 1'b0;
      crc_final <= 1'b0;
      crc_class <= '0;
    end else if (!link_ready) begin
      header_owed <= 1'b0;
      crc_owed <= 1'b0;
    end else begin
      if (start_valid) begin
        header_owed <= 1'b1;
        header_class <= start_class;
        header_continuation <= start_continuation;
        header_offset <= start_offset;
      end else if (write_header) begin
        header_owed <= 1'b0;
      end
      if (close_valid) begin
        crc_owed <= 1'b1;
        crc_final <= close_final;
        crc_class <= close_class;
      end else if (write_crc) begin
        crc_owed <= 1'b0;
      end
    end
  end

  // control packet: header, two assembled payload words, CRC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_word <= CONTROL_IDLE;
      first_captured <= 1'b0;
    end else if (!link_ready) begin
      control_word <= CONTROL_IDLE;
      first_captured <= 1'b0;
    end else begin
      if (control_read & (control_index == 2'd0)) begin
        control_word <= CONTROL_HEADER;
      end else if (write_control) begin
        control_word <= (control_word == CONTROL_CRC) ? CONTROL_IDLE : control_word + 1'b1;
      end
      if (control_captured & (control_captured_index == 2'd1)) begin
        first_captured <= ~(write_control & (control_word == CONTROL_FIRST));
      end else if (write_control & (control_word == CONTROL_FIRST)) begin
        first_captured <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half0 <= '0;
      half1 <= '0;
      half2 <= '0;
    end else if (control_captured) begin
      unique case (control_captured_index)
        2'd0: half0 <= rd_data[CLASS_CONTROL][15:0];
        2'd1: half1 <= rd_data[CLASS_CONTROL][15:0];
        2'd2: half2 <= rd_data[CLASS_CONTROL][15:0];
        default: ;
      endcase
    end
  end

  // header word
  logic [1:0] word_class;
  logic word_continuation;
  logic [5:0] word_offset;
  logic [26:9] header_desc;
  logic [4:0] sequence_number [4];
  logic [31:0] header_word;

  assign word_class = write_header ? header_class : CLASS_CONTROL;
  assign word_continuation = write_header & header_continuation;
  assign word_offset = write_header ? header_offset : 6'd0;
  assign header_desc = head_data[word_class][26:9];

  assign header_word = {
    word_class,
    word_continuation,
    header_desc[26],
    header_desc[25],
    word_offset,
    header_desc[14:9],
    header_desc[24:23],
    sequence_number[word_class],
    header_desc[22:15]
  };

  // sequence per class, advanced when a head leaves its queue (sent or discarded) and cleared
  // only by the chip reset. a head that a datapath reset removes after its first fragment
  // started leaves number_used set, so the next packet of its class skips that number
  logic [3:0] first_start;
  logic [3:0] number_used;

  always_comb begin
    first_start = '0;
    first_start[start_class] = start_valid & ~start_continuation;
    first_start[CLASS_CONTROL] = control_read & (control_index == 2'd0);
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 4; c++) begin
        sequence_number[c] <= '0;
      end
      number_used <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (pop[c] || (first_start[c] && number_used[c])) begin
          sequence_number[c] <= sequence_number[c] + 1'b1;
        end
        if (first_start[c]) begin
          number_used[c] <= 1'b1;
        end else if (pop[c]) begin
          number_used[c] <= 1'b0;
        end
      end
    end
  end

  // word written into the link FIFO
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] word;
  logic start_mark;
  logic end_mark;
  logic [15:0] first_high;

  assign first_high = first_captured ? half1 : rd_data[CLASS_CONTROL][15:0];

  always_comb begin
    start_mark = 1'b0;
    end_mark = 1'b0;
    word = rd_data[captured_class];
    if (!payload_now) begin
      if (write_crc) begin
        word = ~crc;
        end_mark = 1'b1;
      end else if (write_header) begin
        word = header_word;
        start_mark = 1'b1;
      end else begin
        unique case (control_word)
          CONTROL_HEADER: begin
            word = header_word;
            start_mark = 1'b1;
          end
          CONTROL_FIRST: word = {first_high, half0};
          CONTROL_SECOND: word = {rd_data[CLASS_CONTROL][15:0], half2};
          default: begin
            word = ~crc;
            end_mark = 1'b1;
          end
        endcase
      end
    end
  end

  assign written_other = (payload_now | write_crc | write_header) & link_ready;
  assign written_control = write_control & link_ready;
  assign lf_wr_en = written_other | written_control;
  assign lf_wr_data = {start_mark, end_mark, word};

  // fragment CRC, restarted by every header
  psl_crc32_next u_crc (
    .crc(start_mark ? 32'hFFFF_FFFF : crc),
    .data(word),
    .next(crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (lf_wr_en) begin
      crc <= crc_next;
    end
  end

  // closing words
  always_comb begin
    sent = '0;
    sent[crc_class] = write_crc & crc_final & link_ready;
    sent[CLASS_CONTROL] = written_control & (control_word == CONTROL_CRC);
  end

  assign cut = write_crc & ~crc_final & link_ready;

  // a captured word that is not written in its cycle is lost
  header_first: assert property (@(posedge clk)
    link_ready & payload_now |-> ~header_owed);

  last_half_written: assert property (@(posedge clk)
    link_ready & second_ready |-> write_control & (control_word == CONTROL_SECOND));

  one_crc_owed: assert property (@(posedge clk)
    link_ready & close_valid |-> ~crc_owed | write_crc);

endmodule
