module psl_rmii_tx (
  input  logic clk,
  input  logic rst_n,

  // words from the transmit reader, {start, end, last_bytes[1:0], data}
  output logic in_en,
  input  logic [35:0] in_data,
  input  logic in_empty,

  output logic [1:0] rmii_txd,
  output logic rmii_tx_en,

  // first rises on the edge on which the PHY first samples a frame's TX_EN
  output logic phy_sample_mark
);

  typedef enum logic [2:0] {
    GAP,
    IDLE,
    PREAMBLE,
    DATA,
    FCS
  } state_t;

  state_t state;
  logic [5:0] count;
  logic [31:0] shift;
  logic [3:0] dibits_left;
  logic word_end;
  logic [31:0] crc;
  logic [31:0] crc_next;

  logic in_start;
  logic in_end;
  logic [1:0] in_last_bytes;
  logic [3:0] in_dibits;

  assign in_start = in_data[35];
  assign in_end = in_data[34];
  assign in_last_bytes = in_data[33:32];

  // dibits of a word less one, the last word holding 1 to 4 bytes
  assign in_dibits = in_end ? {in_last_bytes - 2'd1, 2'b11} : 4'd15;

  psl_crc32_next #(.WIDTH(2)) u_crc (
    .crc(crc),
    .data(shift[1:0]),
    .next(crc_next)
  );

  // word boundary
  logic word_last;
  logic next_ok;

  assign word_last = state == DATA && dibits_left == 4'd0;
  assign next_ok = !in_empty && !in_start;

  always_comb begin
    in_en = 1'b0;
    if (state == IDLE && !in_empty) begin
      in_en = 1'b1;
    end
    if (word_last && !word_end && next_ok) begin
      in_en = 1'b1;
    end
  end

  // reset leaves the line quiet for a full gap, so a frame cut by the reset is kept apart from the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= GAP;
      count <= '0;
      shift <= '0;
      dibits_left <= '0;
      word_end <= 1'b0;
      crc <= '0;
    end else begin
      case (state)
        // words ahead of a start mark belong to a frame that was cut, so they are dropped
        IDLE: begin
          if (!in_empty && in_start) begin
            state <= PREAMBLE;
            count <= '0;
            shift <= in_data[31:0];
            dibits_left <= in_dibits;
            word_end <= in_end;
            crc <= '1;
          end
        end

        PREAMBLE: begin
          count <= count + 6'd1;
          if (count == 6'd31) begin
            state <= DATA;
          end
        end

        DATA: begin
          crc <= crc_next;
          shift <= {2'b00, shift[31:2]};
          dibits_left <= dibits_left - 4'd1;
          if (word_last) begin
            count <= '0;
            if (word_end) begin
              state <= FCS;
              crc <= ~crc_next;
            end else if (next_ok) begin
              shift <= in_data[31:0];
              dibits_left <= in_dibits;
              word_end <= in_end;
            end else begin
              // the frame was cut upstream, so it ends with the inverted FCS
              state <= FCS;
              crc <= crc_next;
            end
          end
        end

        // the CRC register shifts the FCS out
        FCS: begin
          crc <= {2'b00, crc[31:2]};
          count <= count + 6'd1;
          if (count == 6'd15) begin
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          count <= count + 6'd1;
          if (count == 6'd46) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // count is cleared on the edge that takes a frame's first word, TX_EN rises on the next edge
  // and the PHY samples it on the one after, where count[1] rises. count[1] also toggles later in
  // the preamble and in the gap, so the reader takes only its first rise after the first word
  assign phy_sample_mark = count[1];

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmii_txd <= '0;
      rmii_tx_en <= 1'b0;
    end else begin
      rmii_tx_en <= state == PREAMBLE || state == DATA || state == FCS;
      case (state)
        PREAMBLE: rmii_txd <= count == 6'd31 ? 2'b11 : 2'b01;
        DATA: rmii_txd <= shift[1:0];
        FCS: rmii_txd <= crc[1:0];
        default: rmii_txd <= 2'b00;
      endcase
    end
  end

endmodule
