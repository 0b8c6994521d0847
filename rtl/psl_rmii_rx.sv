module psl_rmii_rx (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] rmii_rxd,
  input  logic rmii_crs_dv,
  input  logic rmii_rx_er,

  // ethernet fifo write side, word {start, end, good, fcs_error, bytes[1:0], data[31:0]}
  output logic fifo_wr_en,
  output logic [37:0] fifo_wr_data,
  input  logic fifo_full,
  input  logic fifo_ready
);

  // frame length limits in bytes, fcs included
  localparam logic [10:0] MIN_BYTES = 11'd64;
  localparam logic [10:0] MAX_BYTES = 11'd1518;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // input registers
  logic [1:0] rxd_q;
  logic crs_dv_q;
  logic rx_er_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_q <= '0;
      crs_dv_q <= 1'b0;
      rx_er_q <= 1'b0;
    end else begin
      rxd_q <= rmii_rxd;
      crs_dv_q <= rmii_crs_dv;
      rx_er_q <= rmii_rx_er;
    end
  end

  // receive states
  typedef enum logic [1:0] {
    WAIT_IDLE,
    PREAMBLE,
    DATA,
    FINISH
  } state_t;

  state_t state;
  logic preamble_seen;
  logic sampled;

  // byte assembly, lsb first
  logic [5:0] dibits;
  logic [1:0] dibit_count;
  logic byte_done;
  logic [7:0] byte_value;

  assign byte_done = (state == DATA) & crs_dv_q & (dibit_count == 2'd3);
  assign byte_value = {rxd_q, dibits};

  // crs_dv toggles at loss of carrier, so only a low second dibit of a nibble ends the frame
  logic frame_end;
  logic error_held;

  assign frame_end = ~crs_dv_q & dibit_count[0];

  // fcs over whole bytes
  logic [31:0] crc;
  logic [31:0] crc_next;

  psl_crc32_next #(.WIDTH(8)) u_crc (
    .crc(crc),
    .data(byte_value),
    .next(crc_next)
  );

  // four-byte delay strips the fcs
  logic [31:0] delay;
  logic [2:0] delay_count;
  logic delay_out;

  assign delay_out = byte_done & (delay_count == 3'd4);

  // word assembly
  logic [31:0] word;
  logic [2:0] word_count;
  logic word_push;
  logic start_pending;

  assign word_push = delay_out & (word_count == 3'd4);

  // frame status
  logic [10:0] byte_count;
  logic rx_error;
  logic overflow;
  logic too_long;
  logic length_ok;
  logic fcs_ok;
  logic good;
  logic fcs_error;

  assign too_long = byte_done & (byte_count == MAX_BYTES);
  assign length_ok = (byte_count >= MIN_BYTES) & (byte_count <= MAX_BYTES);
  assign fcs_ok = crc == CRC_RESIDUE;
  assign good = length_ok & fcs_ok & ~rx_error & ~overflow;
  assign fcs_error = length_ok & ~fcs_ok & ~rx_error & ~overflow;

  // fifo write
  logic end_push;

  assign end_push = (state == FINISH) & ~fifo_full;
  assign fifo_wr_en = fifo_ready & (word_push | end_push);
  assign fifo_wr_data = end_push
                      ? {start_pending, 1'b1, good, fcs_error, word_count[1:0], word}
                      : {start_pending, 1'b0, 2'b00, 2'b00, word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      preamble_seen <= 1'b0;
      sampled <= 1'b0;
      error_held <= 1'b0;
      dibits <= '0;
      dibit_count <= '0;
      crc <= '0;
      delay <= '0;
      delay_count <= '0;
      word <= '0;
      word_count <= '0;
      start_pending <= 1'b0;
      byte_count <= '0;
      rx_error <= 1'b0;
      overflow <= 1'b0;
    end else begin
      sampled <= 1'b1;

      case (state)
        // the input register's reset value is no proof of an idle line, so a frame
        // already on the wire when the reset ends is skipped
        WAIT_IDLE: begin
          if (sampled && !crs_dv_q) begin
            state <= PREAMBLE;
          end
        end

        // dibits 00 may precede the preamble, 01 is preamble, 11 after 01 is the sfd
        PREAMBLE: begin
          if (!crs_dv_q || !fifo_ready) begin
            preamble_seen <= 1'b0;
          end else if (rxd_q == 2'b01) begin
            preamble_seen <= 1'b1;
          end else if (rxd_q == 2'b11 && preamble_seen) begin
            state <= DATA;
            preamble_seen <= 1'b0;
            dibit_count <= '0;
            crc <= '1;
            delay_count <= '0;
            word <= '0;
            word_count <= '0;
            start_pending <= 1'b1;
            byte_count <= '0;
            rx_error <= rx_er_q;
            error_held <= 1'b0;
            overflow <= 1'b0;
          end else if (rxd_q != 2'b00 || preamble_seen) begin
            state <= WAIT_IDLE;
            preamble_seen <= 1'b0;
          end
        end

        DATA: begin
          if (!fifo_ready) begin
            state <= WAIT_IDLE;
          end else if (frame_end) begin
            state <= FINISH;
          end else begin
            dibits <= {rxd_q, dibits[5:2]};
            dibit_count <= dibit_count + 2'd1;
            error_held <= rx_er_q & ~crs_dv_q;
            if (crs_dv_q && (rx_er_q || error_held)) begin
              rx_error <= 1'b1;
            end

            if (byte_done) begin
              crc <= crc_next;
              byte_count <= byte_count + 11'd1;
              delay <= {byte_value, delay[31:8]};
              if (delay_count != 3'd4) begin
                delay_count <= delay_count + 3'd1;
              end
            end

            if (delay_out) begin
              if (word_count == 3'd4) begin
                word <= {24'd0, delay[7:0]};
                word_count <= 3'd1;
              end else begin
                case (word_count[1:0])
                  2'd1: word[15:8] <= delay[7:0];
                  2'd2: word[23:16] <= delay[7:0];
                  2'd3: word[31:24] <= delay[7:0];
                  default: word[7:0] <= delay[7:0];
                endcase
                word_count <= word_count + 3'd1;
              end
            end

            // a lost word makes the frame bad, and the start mark waits for the next word
            if (word_push) begin
              if (fifo_full) begin
                overflow <= 1'b1;
              end else begin
                start_pending <= 1'b0;
              end
            end

            // an overlong frame ends here, and the rest of it is ignored
            if (too_long) begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          if (!fifo_ready || !fifo_full) begin
            state <= WAIT_IDLE;
          end
        end

        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

endmodule
