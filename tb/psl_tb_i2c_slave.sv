`timescale 1ns / 1ps

module psl_tb_i2c_slave
  import psl_tb_pkg::*;
(
  inout  wire scl,
  inout  wire sda,
  output int byte_count,
  output logic [7:0] last_byte
);

  typedef enum logic [2:0] {IDLE, RECEIVE, ACK_OUT, SEND, ACK_IN} state_t;

  pullup (scl);
  pullup (sda);

  logic sda_low = 1'b0;
  assign sda = sda_low ? 1'b0 : 1'bz;

  // clock stretching: with stretch_ns set, the slave holds SCL low for that long after the clock
  // that ends each acknowledge, which covers the first bit of the next byte or the STOP
  int stretch_ns = 0;
  int stretches = 0;
  logic scl_low = 1'b0;
  logic stretch_request = 1'b0;
  logic stretched = 1'b0;
  assign scl = scl_low ? 1'b0 : 1'bz;

  always @(posedge stretch_request) begin
    scl_low = 1'b1;
    stretches++;
    #(stretch_ns);
    stretched = 1'b1;
    scl_low = 1'b0;
    stretch_request = 1'b0;
  end

  state_t state = IDLE;
  logic scl_last = 1'b1;
  logic sda_last = 1'b1;
  logic [7:0] shift;
  int bit_count;
  logic address_phase;
  logic reading;
  logic master_ack;
  logic [6:0] address;
  int data_index;
  logic [7:0] send_byte;
  longint scl_rise = 0;
  int bit_time_min = 0;
  int bit_time_max = 0;

  // transactions: address, direction, first data byte
  logic [6:0] log_address [$];
  logic log_read [$];
  logic [7:0] log_data [$];
  int starts = 0;
  int stops = 0;
  int finished = 0;

  initial begin
    byte_count = 0;
    last_byte = 8'h00;
  end

  function automatic logic [7:0] read_value(input logic [6:0] from, input int index);
    return {from, 1'b0} ^ 8'hA5 ^ 8'(index);
  endfunction

  function automatic void seen_byte(input logic [7:0] value);
    last_byte = value;
    byte_count++;
  endfunction

  always @(scl or sda) begin
    if (scl === 1'b1 && scl_last === 1'b1 && sda !== sda_last) begin
      if (sda === 1'b0) begin
        state = RECEIVE;
        bit_count = 0;
        address_phase = 1'b1;
        sda_low = 1'b0;
        starts++;
      end else begin
        if (state != IDLE || log_address.size() > finished) begin
          finished = log_address.size();
        end
        state = IDLE;
        sda_low = 1'b0;
        stops++;
      end
    end else if (scl === 1'b1 && scl_last !== 1'b1) begin
      if (scl_rise > 0 && !stretched) begin
        if (bit_time_min == 0 || int'($time - scl_rise) < bit_time_min) bit_time_min = int'($time - scl_rise);
        if (int'($time - scl_rise) > bit_time_max) bit_time_max = int'($time - scl_rise);
      end
      stretched = 1'b0;
      scl_rise = $time;
      if (state == RECEIVE) begin
        shift = {shift[6:0], sda === 1'b1};
        bit_count++;
      end else if (state == ACK_IN) begin
        master_ack = (sda === 1'b0);
      end
    end else if (scl === 1'b0 && scl_last === 1'b1) begin
      case (state)
        RECEIVE: begin
          if (bit_count == 8) begin
            seen_byte(shift);
            if (address_phase) begin
              address = shift[7:1];
              reading = shift[0];
              data_index = 0;
              log_address.push_back(address);
              log_read.push_back(reading);
              log_data.push_back(8'h00);
            end else begin
              if (data_index == 0) begin
                log_data[log_data.size()-1] = shift;
              end
              data_index++;
            end
            sda_low = 1'b1;
            state = ACK_OUT;
          end
        end
        ACK_OUT: begin
          sda_low = 1'b0;
          bit_count = 0;
          stretch_request = stretch_ns > 0;
          if (address_phase && reading) begin
            send_byte = read_value(address, data_index);
            sda_low = ~send_byte[7];
            bit_count = 1;
            state = SEND;
          end else begin
            state = RECEIVE;
          end
          address_phase = 1'b0;
        end
        SEND: begin
          if (bit_count == 8) begin
            sda_low = 1'b0;
            state = ACK_IN;
          end else begin
            sda_low = ~send_byte[7 - bit_count];
            bit_count++;
          end
        end
        ACK_IN: begin
          seen_byte(send_byte);
          stretch_request = stretch_ns > 0;
          if (data_index == 0) begin
            log_data[log_data.size()-1] = send_byte;
          end
          data_index++;
          if (master_ack) begin
            send_byte = read_value(address, data_index);
            sda_low = ~send_byte[7];
            bit_count = 1;
            state = SEND;
          end else begin
            state = IDLE;
          end
        end
        default: ;
      endcase
    end
    scl_last = scl;
    sda_last = sda;
  end

endmodule
