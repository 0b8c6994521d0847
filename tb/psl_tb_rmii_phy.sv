`timescale 1ns / 1ps

module psl_tb_rmii_phy
  import psl_tb_pkg::*;
(
  input  logic ref_clk,
  input  logic active,
  output logic [1:0] rxd,
  output logic crs_dv,
  output logic rx_er,
  input  logic [1:0] txd,
  input  logic tx_en,
  input  logic cut_allowed,
  input  logic close_allowed,
  output logic rx_busy,
  output int tx_frames,
  output int tx_cut
);

  localparam int GAP_CYCLES = 48;

  // receive side of the chip: frames are staged in frame[] and sent by send()
  logic [7:0] frame [2048];
  int gap_cycles = GAP_CYCLES;

  initial begin
    rxd = 2'b00;
    crs_dv = 1'b0;
    rx_er = 1'b0;
    rx_busy = 1'b0;
  end

  task automatic drive(input logic [1:0] data, input logic valid, input logic error);
    @(posedge ref_clk);
    #2;
    rxd = data;
    crs_dv = valid;
    rx_er = error;
  endtask

  // fcs: 0 appends a good FCS, 1 a bad one, 2 sends the bytes as they are. over the last
  // toggle_bytes bytes CRS_DV is low on the first dibit of each nibble and high on the second, as
  // a PHY drives it when carrier drops before its last data is out
  task automatic send(input int length, input int fcs, input int error_at,
                      input int toggle_bytes = 0);
    logic [31:0] crc;
    logic [7:0] value;
    int total;

    rx_busy = 1'b1;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc_byte(crc, frame[i]);
    end
    crc = ~crc;
    if (fcs == 1) begin
      crc = crc ^ 32'h0000_0100;
    end
    total = (fcs == 2) ? length : length + 4;

    for (int i = 0; i < 31; i++) begin
      drive(2'b01, 1'b1, 1'b0);
    end
    drive(2'b11, 1'b1, 1'b0);
    for (int i = 0; i < total; i++) begin
      value = (i < length) ? frame[i] : crc[8*(i-length) +: 8];
      for (int d = 0; d < 4; d++) begin
        drive(value[2*d +: 2], (i < total - toggle_bytes) || (d % 2 == 1),
              (i == error_at && d == 1));
      end
    end
    for (int i = 0; i < gap_cycles; i++) begin
      drive(2'b00, 1'b0, 1'b0);
    end
    rx_busy = 1'b0;
  endtask

  // transmit side of the chip: expected frames, FCS stripped
  logic [7:0] expect_store [$];
  int expect_length [$];
  logic expect_droppable [$];
  logic loss_open = 1'b0;

  function automatic void expect_byte(input logic [7:0] value);
    expect_store.push_back(value);
  endfunction

  function automatic void expect_frame(input int length);
    expect_length.push_back(length);
    expect_droppable.push_back(loss_open);
  endfunction

  function automatic void open_loss();
    loss_open = 1'b1;
    foreach (expect_droppable[i]) expect_droppable[i] = 1'b1;
  endfunction

  function automatic void close_loss();
    loss_open = 1'b0;
  endfunction

  function automatic int pending();
    int count;
    count = 0;
    foreach (expect_droppable[i]) begin
      if (!expect_droppable[i]) count++;
    end
    return count;
  endfunction

  function automatic void drop_head();
    for (int i = 0; i < expect_length[0]; i++) begin
      void'(expect_store.pop_front());
    end
    void'(expect_length.pop_front());
    void'(expect_droppable.pop_front());
  endfunction

  // true when the first count bytes of the head frame equal got[]; a frame cut inside its FCS
  // carries the first bytes of the good FCS
  function automatic logic head_matches(input logic [7:0] got [2048], input int count,
                                        input logic whole);
    logic [31:0] crc;
    if (expect_length.size() == 0) begin
      return 1'b0;
    end
    if (whole ? count != expect_length[0] : count > expect_length[0] + 4) begin
      return 1'b0;
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count && i < expect_length[0]; i++) begin
      if (got[i] != expect_store[i]) begin
        return 1'b0;
      end
      crc = crc_byte(crc, expect_store[i]);
    end
    for (int i = expect_length[0]; i < count; i++) begin
      if (got[i] != ~crc[8*(i-expect_length[0]) +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  logic [7:0] got [2048];
  logic [1:0] dibits [$];
  logic sending = 1'b0;
  int gap = GAP_CYCLES;
  int seen_frames = 0;

  // byte count of every frame that ends with a good FCS, in the order sent
  int whole_lengths [$];

  initial begin
    tx_frames = 0;
    tx_cut = 0;
  end

  task automatic take_frame();
    int count;
    int preamble;
    logic [31:0] crc;
    logic [31:0] fcs;
    logic good;
    logic closed;
    logic matched;

    // preamble dibits 01 up to the SFD's 11
    preamble = 0;
    while (dibits.size() > 0 && dibits[0] == 2'b01) begin
      void'(dibits.pop_front());
      preamble++;
    end
    if (dibits.size() == 0 || dibits[0] != 2'b11 || preamble != 31) begin
      if (!cut_allowed) begin
        fail($sformatf("rmii tx: preamble of %0d dibits without SFD", preamble));
      end
      tx_cut++;
      return;
    end
    void'(dibits.pop_front());

    count = 0;
    while (dibits.size() >= 4 && count < 2048) begin
      got[count] = {dibits[3], dibits[2], dibits[1], dibits[0]};
      repeat (4) void'(dibits.pop_front());
      count++;
    end
    if (dibits.size() != 0 && !cut_allowed) begin
      fail($sformatf("rmii tx: frame ends %0d dibits into a byte", dibits.size()));
    end
    seen_frames++;

    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count - 4; i++) begin
      crc = crc_byte(crc, got[i]);
    end
    fcs = (count >= 4) ? {got[count-1], got[count-2], got[count-3], got[count-4]} : 32'h0;
    good = (count >= 4) && (fcs == ~crc);
    closed = (count >= 4) && (fcs == crc);

    if (good) begin
      whole_lengths.push_back(count - 4);
      matched = 1'b0;
      while (!matched && expect_length.size() > 0) begin
        matched = head_matches(got, count - 4, 1'b1);
        if (!matched && expect_droppable[0]) begin
          drop_head();
        end else if (!matched) begin
          break;
        end
      end
      if (matched) begin
        drop_head();
        tx_frames++;
      end else begin
        fail($sformatf("rmii tx: frame of %0d bytes (%02h %02h %02h ...) was not queued", count - 4,
                       got[0], got[1], got[2]));
        if (expect_length.size() > 0) drop_head();
      end
    end else if ((closed && close_allowed) || cut_allowed) begin
      // a frame ended early by a reset: its bytes must still be those of a queued frame. only a
      // datapath reset may close it with the inverted FCS, a link reset leaves a bare prefix
      count = (closed && close_allowed) ? count - 4 : count;
      matched = 1'b0;
      while (!matched && expect_length.size() > 0) begin
        matched = head_matches(got, count, 1'b0);
        if (!matched && expect_droppable[0]) begin
          drop_head();
        end else if (!matched) begin
          break;
        end
      end
      if (!matched) begin
        fail($sformatf("rmii tx: cut frame of %0d bytes is no queued frame's start", count));
      end else begin
        drop_head();
      end
      tx_cut++;
      note($sformatf("rmii tx: frame cut after %0d bytes", count));
    end else begin
      fail($sformatf("rmii tx: frame of %0d bytes with a bad FCS %08h", count, fcs));
    end
  endtask

  // the PHY takes TX_EN and TXD on the rising edge of REF_CLK, the edge on which the chip also
  // launches them. to stay clear of that race the model keeps what the falling edge before saw,
  // and drops a TX_EN that a link reset took low between the two edges
  logic held_en = 1'b0;
  logic [1:0] held_txd = 2'b00;
  realtime held_at = 0;
  realtime dropped_at = -1;

  always @(negedge ref_clk) begin
    held_en = tx_en;
    held_txd = txd;
    held_at = $realtime;
  end

  always @(negedge tx_en) begin
    dropped_at = $realtime;
  end

  // frames whose TX_EN was sampled high, and the edge that first sampled the latest one
  int tx_begun = 0;
  realtime begun_at = 0;

  always @(posedge ref_clk) begin
    logic sampled_en;
    sampled_en = held_en && !(dropped_at >= held_at && dropped_at < $realtime);
    if (active) begin
      if ($isunknown({held_en, held_txd})) begin
        fail("rmii tx: unknown tx_en or txd");
      end else if (sampled_en) begin
        if (!sending && gap < GAP_CYCLES && !cut_allowed && !close_allowed) begin
          fail($sformatf("rmii tx: gap of %0d cycles between frames", gap));
        end
        if (!sending) begin
          tx_begun++;
          begun_at = $realtime;
        end
        sending = 1'b1;
        dibits.push_back(held_txd);
      end else begin
        if (sending) begin
          sending = 1'b0;
          gap = 0;
          take_frame();
          dibits.delete();
        end
        gap++;
      end
    end
  end

endmodule
