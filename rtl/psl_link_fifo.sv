module psl_link_fifo (
  input  logic test_mode,
  input  logic scan_en,

  // core side
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic lf_wr_en,
  input  logic [33:0] lf_wr_data,
  output logic [4:0] lf_free,
  output logic lf_ready,

  // link side
  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_en,
  output logic [33:0] rd_data,
  output logic [4:0] rd_level,
  output logic rd_end_visible,
  output logic rd_ready
);

  localparam int DEPTH = 16;

  // either side's reset empties both sides, as in psl_async_fifo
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

  // idle run after a link reset
  // a receiver cut off in mid-fragment gives up within 106 symbols, so both sides stay closed for
  // that long and the gearbox sends idle. the write side stays closed too, so that no packet
  // is queued behind a link that cannot yet send it.
  localparam int IDLE_RUN = 106;

  logic [6:0] idle_symbols;
  logic rd_open;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      idle_symbols <= '0;
      rd_open <= 1'b0;
    end else if (!rd_open) begin
      idle_symbols <= idle_symbols + 7'd1;
      rd_open <= idle_symbols == 7'(IDLE_RUN - 1);
    end
  end

  // ready rises one cycle after the side leaves reset and falls two cycles after it enters reset,
  // or at once on the side's own reset
  logic [1:0] wr_side_history;
  logic wr_side_ready;
  logic wr_side_open;
  logic [1:0] rd_side_history;
  logic rd_side_ready;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_side_history <= 2'b00;
    end else begin
      wr_side_history <= {wr_side_history[0], wr_side_rst_n};
    end
  end

  assign wr_side_ready = |wr_side_history;

  psl_sync u_wr_open_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_open),
    .q(wr_side_open)
  );

  assign lf_ready = wr_side_ready & wr_side_open;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_side_history <= 2'b00;
    end else begin
      rd_side_history <= {rd_side_history[0], rd_side_rst_n};
    end
  end

  assign rd_side_ready = |rd_side_history;

  assign rd_ready = rd_side_ready & rd_open;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // storage, {start, end, data}
  logic [33:0] words [DEPTH];
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] rd_bin;
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_at_wr;
  logic [4:0] wr_gray_at_rd;
  logic [4:0] used;
  logic wr_full;
  logic wr_push;

  // write side
  assign used = wr_bin - from_gray(rd_gray_at_wr);
  assign wr_full = used[4];
  assign wr_push = lf_wr_en & ~wr_full & lf_ready;
  assign lf_free = lf_ready ? 5'(DEPTH) - used : 5'd0;

  // entries, each clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : mem
    logic entry_clk;
    logic [33:0] word;

    psl_clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_push & (wr_bin[3:0] == 4'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= lf_wr_data;
    end

    assign words[i] = word;
  end

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      if (wr_push) begin
        wr_bin <= wr_bin + 5'd1;
        wr_gray <= to_gray(wr_bin + 5'd1);
      end
      // the scheduler keeps a reserve, so a write into a full FIFO is a design error
      assert (!(lf_wr_en && lf_ready && wr_full)) else $error("link FIFO written while full");
    end
  end

  psl_sync #(.WIDTH(5)) u_rd_ptr_sync (
    .clk(wr_clk),
    .rst_n(wr_side_rst_n),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  // read side
  logic rd_pop;

  assign rd_level = from_gray(wr_gray_at_rd) - rd_bin;
  assign rd_pop = rd_en & (rd_level != 5'd0);
  assign rd_data = words[rd_bin[3:0]];

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin + 5'd1;
      rd_gray <= to_gray(rd_bin + 5'd1);
    end
  end

  psl_sync #(.WIDTH(5)) u_wr_ptr_sync (
    .clk(rd_clk),
    .rst_n(rd_side_rst_n),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  // end marks among the visible words
  always_comb begin
    logic [3:0] offset;
    rd_end_visible = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      offset = 4'(i) - rd_bin[3:0];
      if ({1'b0, offset} < rd_level && words[i][32]) begin
        rd_end_visible = 1'b1;
      end
    end
  end

endmodule
