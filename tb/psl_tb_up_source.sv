`timescale 1ns / 1ps

module psl_tb_up_source
  import psl_tb_pkg::*;
(
  input  logic up_clk,
  output logic [3:0] up_rxd,
  output logic busy
);

  logic [3:0] nibbles [$];
  logic [4:0] seq [4];
  int frame_count = 0;
  int packets_sent = 0;

  initial begin
    up_rxd = 4'h0;
    busy = 1'b0;
    for (int c = 0; c < 4; c++) begin
      seq[c] = 5'd0;
    end
  end

  always @(posedge up_clk) begin
    #2;
    if (nibbles.size() > 0) begin
      up_rxd = nibbles.pop_front();
      busy = 1'b1;
    end else begin
      up_rxd = 4'h0;
      busy = 1'b0;
    end
  end

  function automatic void push_nibble(input logic [3:0] value);
    nibbles.push_back(value);
  endfunction

  function automatic void push_word(input logic [31:0] word);
    for (int i = 0; i < 8; i++) begin
      nibbles.push_back(word[4*i +: 4]);
    end
  endfunction

  // one packet: start code, header, payload, CRC (bits flipped by crc_error)
  function automatic void push_packet(input logic [31:0] header, input logic [31:0] payload [62],
                                      input int count, input logic [31:0] crc_error);
    logic [31:0] crc;

    nibbles.push_back(START_CODE[3:0]);
    nibbles.push_back(START_CODE[7:4]);
    crc = crc_word(32'hFFFF_FFFF, header);
    push_word(header);
    for (int i = 0; i < count; i++) begin
      crc = crc_word(crc, payload[i]);
      push_word(payload[i]);
    end
    push_word(~crc ^ crc_error);
    packets_sent++;
  endfunction

  function automatic logic [31:0] make_header(input int kind, input logic first, input logic last,
                                              input int length, input int last_bytes,
                                              input int tag);
    header_t header;
    header.kind = 2'(kind);
    header.continuation = 1'b0;
    header.first = first;
    header.last = last;
    header.offset = 6'd0;
    header.length = 6'(length);
    header.last_bytes = 2'(last_bytes);
    header.seq = seq[kind];
    header.tag = 8'(tag);
    seq[kind] = seq[kind] + 5'd1;
    return pack_header(header);
  endfunction

  // an ethernet frame of up_byte(frame, i), FCS not included, in packets of up to packet_words
  // payload words; bad_packet gets a wrong CRC and skip_packet is left out, its sequence number spent
  function automatic void push_eth_frame(input int frame, input int bytes, input int bad_packet,
                                         input int skip_packet, input int packet_words = MAX_PAYLOAD);
    logic [31:0] payload [62];
    logic [31:0] header;
    int words;
    int word;
    int length;
    int index;
    int last_bytes;
    logic last;

    words = (bytes + 3) / 4;
    word = 0;
    index = 0;
    while (word < words) begin
      length = (words - word > packet_words) ? packet_words : words - word;
      last = (word + length == words);
      last_bytes = last ? bytes % 4 : 0;
      for (int i = 0; i < length; i++) begin
        for (int b = 0; b < 4; b++) begin
          payload[i][8*b +: 8] = (4 * (word + i) + b < bytes) ? up_byte(frame, 4 * (word + i) + b) :
                                 8'h00;
        end
      end
      header = make_header(CLASS_ETH, word == 0, last, length, last_bytes, frame_count);
      if (index != skip_packet) begin
        push_packet(header, payload, length, (index == bad_packet) ? 32'h0001_0000 : 32'h0);
      end
      word += length;
      index++;
    end
    frame_count++;
  endfunction

  // a control command: four halfwords
  function automatic void push_command(input logic [15:0] half0, input logic [15:0] half1,
                                       input logic [15:0] half2, input logic [15:0] half3,
                                       input logic [31:0] crc_error);
    logic [31:0] payload [62];
    logic [31:0] header;
    payload[0] = {half1, half0};
    payload[1] = {half3, half2};
    header = make_header(CLASS_CONTROL, 1'b0, 1'b0, 2, 0, 0);
    push_packet(header, payload, 2, crc_error);
  endfunction

  function automatic int queued();
    return nibbles.size();
  endfunction

endmodule
