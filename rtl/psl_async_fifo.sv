module psl_async_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 8
) (
  input  logic test_mode,
  input  logic scan_en,

  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_full,
  output logic wr_ready,
  output logic [$clog2(DEPTH):0] wr_free,

  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_empty,
  output logic rd_ready,
  output logic [$clog2(DEPTH):0] rd_level
);

  localparam int AW = $clog2(DEPTH);

  // either side's reset empties both sides
  // a side's own reset asserts at once and reaches the other side as data on that side's clock. a
  // side leaves its own reset only after it has seen the other side in reset, so that neither a
  // short reset nor a stopped clock leaves the other side out. the flag that the other side samples
  // clears one flop ahead of the pointers and passes as many flops as a pointer, so the other side
  // is in reset by the edge that brings it a cleared pointer
  logic wr_side_rst_n;
  logic rd_side_rst_n;
  logic wr_acknowledged;
  logic rd_acknowledged;

  psl_sync #(.STICKY(1'b1)) u_rd_reset_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(~rd_side_rst_n),
    .q(wr_acknowledged)
  );

  psl_reset_sync u_wr_reset (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .soft_rst_n(1'b1),
    .remote_rst_n(rd_acknowledged),
    .release_enable(wr_acknowledged),
    .test_mode(test_mode),
    .rst_n_out(wr_side_rst_n)
  );

  psl_sync #(.STICKY(1'b1)) u_wr_reset_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(~wr_side_rst_n),
    .q(rd_acknowledged)
  );

  psl_reset_sync u_rd_reset (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .soft_rst_n(1'b1),
    .remote_rst_n(wr_acknowledged),
    .release_enable(rd_acknowledged),
    .test_mode(test_mode),
    .rst_n_out(rd_side_rst_n)
  );

  // ready rises one cycle after the side leaves reset and falls two cycles after it enters reset,
  // or at once on the side's own reset
  logic [1:0] wr_side_history;
  logic [1:0] rd_side_history;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_side_history <= 2'b00;
    end else begin
      wr_side_history <= {wr_side_history[0], wr_side_rst_n};
    end
  end

  assign wr_ready = |wr_side_history;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_side_history <= 2'b00;
    end else begin
      rd_side_history <= {rd_side_history[0], rd_side_rst_n};
    end
  end

  assign rd_ready = |rd_side_history;

  // storage
  logic [WIDTH-1:0] words [DEPTH];
  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_gray_at_wr;
  logic [AW:0] wr_gray_at_rd;
  logic [AW:0] rd_bin_at_wr;
  logic [AW:0] wr_bin_at_rd;

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    result[AW] = value[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // write side
  logic wr_push;

  assign wr_push = wr_en & ~wr_full;

  // entries, each clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : mem
    logic entry_clk;
    logic [WIDTH-1:0] word;

    psl_clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_push & (wr_bin[AW-1:0] == AW'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign words[i] = word;
  end

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  psl_sync #(.WIDTH(AW + 1)) u_rd_ptr_sync (
    .clk(wr_clk),
    .rst_n(wr_side_rst_n),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  assign rd_bin_at_wr = from_gray(rd_gray_at_wr);
  assign wr_free = (AW + 1)'(DEPTH) - (wr_bin - rd_bin_at_wr);
  assign wr_full = (wr_bin - rd_bin_at_wr) == (AW + 1)'(DEPTH) | ~wr_ready;

  // read side
  logic rd_pop;

  assign rd_pop = rd_en & ~rd_empty;
  assign rd_data = words[rd_bin[AW-1:0]];

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  psl_sync #(.WIDTH(AW + 1)) u_wr_ptr_sync (
    .clk(rd_clk),
    .rst_n(rd_side_rst_n),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  assign wr_bin_at_rd = from_gray(wr_gray_at_rd);
  assign rd_level = wr_bin_at_rd - rd_bin;
  assign rd_empty = (rd_level == '0) | ~rd_ready;

endmodule
