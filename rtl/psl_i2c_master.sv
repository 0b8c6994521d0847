module psl_i2c_master (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic read,
  input  logic [6:0] address,
  input  logic [7:0] data,
  output logic busy,

  // open drain, 1 pulls the line low
  output logic i2c_scl_low,
  output logic i2c_sda_low,
  input  logic i2c_scl_s,
  input  logic i2c_sda_s
);

  // one bit is 288 core cycles, about 400 kHz at 115 MHz
  localparam logic [8:0] BIT_LAST = 9'd287;
  localparam logic [8:0] SDA_CHANGE = 9'd48;
  localparam logic [8:0] SCL_RELEASE = 9'd168;
  localparam logic [8:0] STRETCH_CHECK = 9'd176;
  localparam logic [8:0] SDA_SAMPLE = 9'd228;
  localparam logic [8:0] STOP_RELEASE = 9'd240;

  typedef enum logic [2:0] {
    IDLE,
    START,
    BITS,
    STOP,
    GAP
  } state_t;

  state_t state;
  logic [8:0] count;
  logic [4:0] bit_index;
  logic transfer_read;
  logic [7:0] address_byte;
  logic [7:0] data_byte;
  logic nack;

  // bits 0 to 7 address and R/W, 8 acknowledge, 9 to 16 data, 17 acknowledge
  logic drive_bit;
  logic bit_value;

  always_comb begin
    drive_bit = 1'b0;
    bit_value = 1'b1;
    if (bit_index <= 5'd7) begin
      drive_bit = 1'b1;
      bit_value = address_byte[3'd7 - bit_index[2:0]];
    end else if (bit_index >= 5'd9 && bit_index <= 5'd16 && !transfer_read) begin
      drive_bit = 1'b1;
      bit_value = data_byte[3'(5'd16 - bit_index)];
    end
  end

  // a slave may hold SCL low, and the bit waits for it
  logic stretch;

  assign stretch = (state == BITS || state == STOP) && count >= STRETCH_CHECK && !i2c_scl_s;
  assign busy = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      bit_index <= '0;
      transfer_read <= 1'b0;
      address_byte <= '0;
      data_byte <= '0;
      nack <= 1'b0;
      i2c_scl_low <= 1'b0;
      i2c_sda_low <= 1'b0;
    end else begin
      if (state != IDLE && !stretch) begin
        count <= count == BIT_LAST ? 9'd0 : count + 9'd1;
      end

      case (state)
        IDLE: begin
          i2c_scl_low <= 1'b0;
          i2c_sda_low <= 1'b0;
          if (start) begin
            state <= START;
            count <= '0;
            transfer_read <= read;
            address_byte <= {address, read};
            data_byte <= data;
            nack <= 1'b0;
            i2c_sda_low <= 1'b1;
          end
        end

        START: begin
          if (count == BIT_LAST) begin
            state <= BITS;
            bit_index <= '0;
          end
        end

        BITS: begin
          if (count == 9'd0) begin
            i2c_scl_low <= 1'b1;
          end
          if (count == SDA_CHANGE) begin
            i2c_sda_low <= drive_bit && !bit_value;
          end
          if (count == SCL_RELEASE) begin
            i2c_scl_low <= 1'b0;
          end
          if (count == SDA_SAMPLE && bit_index == 5'd8) begin
            nack <= i2c_sda_s;
          end
          if (count == BIT_LAST && !stretch) begin
            bit_index <= bit_index + 5'd1;
            if (bit_index == 5'd17 || (bit_index == 5'd8 && nack)) begin
              state <= STOP;
            end
          end
        end

        STOP: begin
          if (count == 9'd0) begin
            i2c_scl_low <= 1'b1;
          end
          if (count == SDA_CHANGE) begin
            i2c_sda_low <= 1'b1;
          end
          if (count == SCL_RELEASE) begin
            i2c_scl_low <= 1'b0;
          end
          if (count == STOP_RELEASE) begin
            i2c_sda_low <= 1'b0;
          end
          if (count == BIT_LAST) begin
            state <= GAP;
          end
        end

        GAP: begin
          if (count == BIT_LAST) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
