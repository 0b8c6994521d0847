module psl_up_deframer
  import psl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] up_rxd,

  // words to the core, {start, end, good, data}
  output logic out_en,
  output logic [34:0] out_data,
  input  logic out_full,
  input  logic out_ready
);

  typedef enum logic [2:0] {
    HUNT,
    CODE,
    HEADER,
    PAYLOAD,
    CHECK
  } state_t;

  state_t state;
  logic [3:0] nibble;
  logic [2:0] nibble_count;
  logic [27:0] shift;
  logic [31:0] word;
  logic word_done;
  logic [5:0] words_left;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic header_ok;
  logic live;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble <= '0;
    end else begin
      nibble <= up_rxd;
    end
  end

  assign word = {nibble, shift};
  assign word_done = (state == HEADER || state == PAYLOAD || state == CHECK) && nibble_count == 3'd7;

  psl_crc32_next #(.WIDTH(4)) u_crc (
    .crc(crc),
    .data(nibble),
    .next(crc_next)
  );

  // header checks
  logic [1:0] header_class;
  logic [5:0] header_length;
  logic header_valid;

  assign header_class = word[31:30];
  assign header_length = word[20:15];

  always_comb begin
    header_valid = 1'b0;
    if (header_class == CLASS_ETH) begin
      header_valid = header_length != 6'd0 && header_length <= 6'(MAX_PAYLOAD_WORDS);
    end else if (header_class == CLASS_CONTROL) begin
      header_valid = header_length == 6'd2;
    end
    if (word[29] || word[26:21] != 6'd0) begin
      header_valid = 1'b0;
    end
  end

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      nibble_count <= '0;
      shift <= '0;
      words_left <= '0;
      crc <= '0;
      header_ok <= 1'b0;
    end else begin
      if (state == HEADER || state == PAYLOAD || state == CHECK) begin
        shift <= word[31:4];
        nibble_count <= nibble_count + 3'd1;
      end

      if (state == HEADER || state == PAYLOAD) begin
        crc <= crc_next;
      end

      case (state)
        HUNT: begin
          if (nibble == START_CODE[3:0]) begin
            state <= CODE;
          end
        end

        CODE: begin
          if (nibble == START_CODE[7:4]) begin
            state <= HEADER;
            nibble_count <= '0;
            crc <= '1;
          end else if (nibble != START_CODE[3:0]) begin
            state <= HUNT;
          end
        end

        HEADER: begin
          if (word_done) begin
            header_ok <= header_valid;
            words_left <= header_length;
            state <= header_length == 6'd0 ? CHECK : PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (word_done) begin
            words_left <= words_left - 6'd1;
            if (words_left == 6'd1) begin
              state <= CHECK;
            end
          end
        end

        CHECK: begin
          if (word_done) begin
            state <= HUNT;
          end
        end

        default: begin
          state <= HUNT;
        end
      endcase
    end
  end

  // a packet that starts while the FIFO is not ready, or loses a word, is not written further
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (state == CODE && nibble == START_CODE[7:4]) begin
      live <= out_ready;
    end else if (!out_ready || (out_en && out_full)) begin
      live <= 1'b0;
    end
  end

  // words to the core
  logic good;

  always_comb begin
    good = 1'b0;
    if (state == HEADER) begin
      good = header_valid;
    end else if (state == CHECK) begin
      good = header_ok && word == ~crc;
    end
  end

  assign out_en = word_done && live && out_ready;
  assign out_data = {state == HEADER, state == CHECK, good, word};

  // the core side pops every word within a few cycles, so the FIFO never fills
  assert property (@(posedge clk) out_ready === 1'b1 |-> !(out_en && out_full))
    else $error("upstream deframer FIFO overflow");

endmodule
