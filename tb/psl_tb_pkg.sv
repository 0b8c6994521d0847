`timescale 1ns / 1ps

package psl_tb_pkg;

  // classes and header fields
  localparam int CLASS_VIDEO = 0;
  localparam int CLASS_ETH = 1;
  localparam int CLASS_AUDIO = 2;
  localparam int CLASS_CONTROL = 3;

  localparam logic [7:0] START_CODE = 8'hD5;
  localparam int MAX_PAYLOAD = 62;

  typedef struct packed {
    logic [1:0] kind;
    logic continuation;
    logic first;
    logic last;
    logic [5:0] offset;
    logic [5:0] length;
    logic [1:0] last_bytes;
    logic [4:0] seq;
    logic [7:0] tag;
  } header_t;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_BIST = 7'h02;
  localparam logic [6:0] REG_BUDGET_VIDEO = 7'h03;
  localparam logic [6:0] REG_BUDGET_ETH = 7'h04;
  localparam logic [6:0] REG_BUDGET_AUDIO = 7'h05;
  localparam logic [6:0] REG_GPIO = 7'h06;
  localparam logic [6:0] REG_EVENT_MASK = 7'h07;
  localparam logic [6:0] REG_LATENCY = 7'h08;
  localparam logic [6:0] REG_VIDEO_STATUS = 7'h09;
  localparam logic [6:0] REG_ETH_STATUS = 7'h0A;
  localparam logic [6:0] REG_UP_STATUS = 7'h0B;
  localparam logic [6:0] REG_LINK_STATUS = 7'h0C;
  localparam logic [6:0] REG_EVENT_STATUS = 7'h0E;

  localparam logic [31:0] CHIP_ID = 32'h5053_4C01;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_00F0;

  // error accounting shared by every model
  int error_count = 0;
  int error_limit = 25;

  // read data bits of the audio queue memory's port A held at 1, in the bench's own model of it
  logic [31:0] audio_sram_stuck_high = 32'h0;

  // FIFOs under the reset crossing check, and the resets from the other side seen by each
  int reset_checkers = 0;
  string reset_checker_paths [16];
  int reset_crossings [16] = '{default: 0};

  function automatic void fail(input string message);
    error_count++;
    $display("[%0d ns] ERROR %s", $time, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d ns] %s", $time, message);
  endfunction

  function automatic header_t unpack_header(input logic [31:0] word);
    header_t header;
    header.kind = word[31:30];
    header.continuation = word[29];
    header.first = word[28];
    header.last = word[27];
    header.offset = word[26:21];
    header.length = word[20:15];
    header.last_bytes = word[14:13];
    header.seq = word[12:8];
    header.tag = word[7:0];
    return header;
  endfunction

  function automatic logic [31:0] pack_header(input header_t header);
    return {header.kind, header.continuation, header.first, header.last, header.offset,
            header.length, header.last_bytes, header.seq, header.tag};
  endfunction

  // crc-32 of ieee 802.3, reflected, bit 0 of each byte first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 4; i++) begin
      value = crc_byte(value, word[8*i +: 8]);
    end
    return value;
  endfunction

  // stimulus data: a hash of the arguments with zero bytes replaced, so that video, ethernet and
  // audio payloads never carry an all-zero symbol
  function automatic logic [31:0] mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned value;
    value = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D ^ 32'h2545_F491;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic logic [7:0] nonzero_byte(input logic [7:0] value);
    return (value == 8'h00) ? 8'h5A : value;
  endfunction

  function automatic logic [31:0] nonzero_word(input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = nonzero_byte(value[8*i +: 8]);
    end
    return result;
  endfunction

  function automatic logic [15:0] pixel(input int frame, input int line, input int index);
    logic [31:0] value;
    value = nonzero_word(mix(32'h100 + frame, line, index));
    return value[15:0];
  endfunction

  function automatic logic [7:0] eth_byte(input int frame, input int index);
    return nonzero_byte(mix(32'h200 + frame, index, 7)[7:0]);
  endfunction

  function automatic logic [7:0] up_byte(input int frame, input int index);
    return nonzero_byte(mix(32'h300 + frame, index, 11)[7:0]);
  endfunction

  function automatic logic [31:0] audio_sample(input int pair, input int channel);
    return nonzero_word(mix(32'h400 + channel, pair, 13));
  endfunction

  // video packet payload word: two pixels, the earlier one in bits 15:0
  function automatic logic [31:0] video_word(input int frame, input int line, input int word,
                                             input int pixels);
    logic [15:0] low;
    logic [15:0] high;
    low = pixel(frame, line, 2 * word);
    high = (2 * word + 1 < pixels) ? pixel(frame, line, 2 * word + 1) : 16'h0000;
    return {high, low};
  endfunction

endpackage
