`timescale 1ns / 1ps

module psl_tb_link_monitor
  import psl_tb_pkg::*;
(
  input  logic clk,
  input  logic active,
  input  logic [19:0] link_txd,
  input  logic cut_allowed,
  input  logic close_allowed,
  output logic [31:0] packet_words [64],
  output int packet_length,
  output longint packet_start,
  output int packet_cycles,
  output int packet_number,
  output int aborted_count,
  output int closed_count,
  output longint symbol_count,
  output longint busy_symbols,
  output longint last_start
);

  typedef enum logic [1:0] {HUNT, BODY} state_t;

  state_t state;
  logic [63:0] bits;
  int bit_count;
  int word_count;
  logic [31:0] words [65];
  longint start_symbol;
  int idle_symbols;
  logic garbage;

  // when the last good packet began, and the header of every packet closed by an inverted crc
  realtime start_time = 0;
  realtime packet_start_time = 0;
  logic [31:0] closed_headers [$];

  initial begin
    state = HUNT;
    packet_number = 0;
    packet_length = 0;
    aborted_count = 0;
    closed_count = 0;
    symbol_count = 0;
    busy_symbols = 0;
    last_start = -1;
    garbage = 1'b0;
  end

  function automatic logic [31:0] crc_of(input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc_word(crc, words[i]);
    end
    return ~crc;
  endfunction

  task automatic finish_packet(input logic [19:0] symbol);
    logic [31:0] expected;

    if (bits != 64'h0) begin
      fail($sformatf("link: bits after the end flag are not zero (symbol %05h)", symbol));
    end

    expected = crc_of(word_count - 1);
    if (words[word_count-1] == ~expected && close_allowed) begin
      closed_count++;
      closed_headers.push_back(words[0]);
      note($sformatf("link: packet closed by an inverted crc after %0d words", word_count));
    end else if (word_count < 3) begin
      fail($sformatf("link: packet of %0d words (%08h %08h)", word_count, words[0], words[1]));
    end else if (words[word_count-1] != expected) begin
      if (idle_symbols > 0) begin
        fail($sformatf("link: idle symbol inside a packet started at symbol %0d", start_symbol));
      end else begin
        fail($sformatf("link: crc %08h, expected %08h, header %08h, %0d words", words[word_count-1],
                       expected, words[0], word_count));
      end
    end else begin
      for (int i = 0; i < 64; i++) begin
        packet_words[i] = (i < word_count) ? words[i] : 32'h0;
      end
      packet_length = word_count;
      packet_start = start_symbol;
      packet_start_time = start_time;
      packet_cycles = int'(symbol_count - start_symbol) + 1;
      packet_number++;
    end
    state = HUNT;
  endtask

  // clk is the forwarded link_txclk. a symbol is launched on a rising edge and may change only
  // within the 4.0 ns output budget after it, so the value at the falling edge is the one that the
  // far end takes on the next rising edge
  realtime rise_at = -1.0;
  realtime period = 0.0;
  int late_changes = 0;

  always @(posedge clk) begin
    if (rise_at >= 0.0) begin
      period = $realtime - rise_at;
    end
    rise_at = $realtime;
  end

  // a change in the same time step as a rising edge that this block has not seen yet is on time.
  // a link reset drives idle symbols at once, off the clock, where the bench expects a cut
  always @(link_txd) begin
    realtime since;
    since = $realtime - rise_at;
    if (active && rise_at >= 0.0 && period > 0.0 && since > 4.001 && since < period - 0.001 &&
        !(cut_allowed && link_txd === 20'h0)) begin
      late_changes++;
      if (late_changes == 1) begin
        fail($sformatf("link: link_txd changed %0.3f ns after the rising edge of link_txclk", since));
      end
    end
  end

  always @(negedge clk) begin
    logic [19:0] symbol;
    int take;

    symbol = link_txd;
    if (active) begin
      symbol_count++;
      if ($isunknown(symbol)) begin
        fail($sformatf("link: unknown symbol %05h", symbol));
        state = HUNT;
      end else if (state == HUNT) begin
        if (symbol[7:0] == START_CODE) begin
          state = BODY;
          bits = 64'(symbol[19:8]);
          bit_count = 12;
          word_count = 0;
          idle_symbols = 0;
          start_symbol = symbol_count;
          start_time = $realtime;
          last_start = symbol_count;
          busy_symbols++;
        end else if (symbol != 20'h0 && !cut_allowed && !garbage) begin
          fail($sformatf("link: symbol %05h outside a packet", symbol));
          garbage = 1'b1;
        end else if (symbol == 20'h0) begin
          garbage = 1'b0;
        end
      end else begin
        busy_symbols++;
        if (symbol == 20'h0) begin
          idle_symbols++;
        end
        if (symbol == 20'h0 && cut_allowed) begin
          aborted_count++;
          note($sformatf("link: packet cut off by idle after %0d words", word_count));
          state = HUNT;
        end else begin
          bits = bits | (64'(symbol) << bit_count);
          bit_count += 20;
          while (state == BODY && bit_count >= 33) begin
            words[word_count] = bits[32:1];
            word_count++;
            take = int'(bits[0]);
            bits = bits >> 33;
            bit_count -= 33;
            if (take == 1) begin
              finish_packet(symbol);
            end else if (word_count >= 64) begin
              fail($sformatf("link: no end flag after 64 words (header %08h)", words[0]));
              state = HUNT;
            end
          end
        end
      end
    end
  end

endmodule
