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
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  psl_reset_sync u_wr_reset (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .soft_rst_n(rd_rst_n),
    .test_mode(test_mode),
    .rst_n_out(wr_side_rst_n)
  );

  psl_reset_sync u_rd_reset (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .soft_rst_n(wr_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rd_side_rst_n)
  );

  // ready reaches the logic through a synchronizer, so the other side's reset
  // is seen on this side's clock and never as an asynchronous change
  psl_sync u_wr_ready_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(wr_side_rst_n),
    .q(wr_ready)
  );

  psl_sync u_rd_ready_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(rd_side_rst_n),
    .q(rd_ready)
  );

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
