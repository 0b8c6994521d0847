module psl_sram_2p #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  localparam int AW = $clog2(WORDS)
) (
  input  logic clk,
  input  logic scan_en,

  // functional write on port A
  input  logic a_en,
  input  logic [AW-1:0] a_addr,
  input  logic [BITS-1:0] a_wdata,

  // functional read on port B
  input  logic b_en,
  input  logic [AW-1:0] b_addr,

  // memory test access, both ports
  input  logic bist_en,
  input  logic bist_a_men,
  input  logic bist_a_wen,
  input  logic bist_a_ren,
  input  logic [AW-1:0] bist_a_addr,
  input  logic [BITS-1:0] bist_a_wdata,
  input  logic bist_b_men,
  input  logic bist_b_wen,
  input  logic bist_b_ren,
  input  logic [AW-1:0] bist_b_addr,
  input  logic [BITS-1:0] bist_b_wdata,

  // capture registers beside the macro pins
  output logic [BITS-1:0] a_rdata,
  output logic [BITS-1:0] b_rdata
);

  logic [BITS-1:0] a_dout;
  logic [BITS-1:0] b_dout;
  logic [BITS-1:0] ones;

  assign ones = '1;

  generate
    if (WORDS == 512 && BITS == 32) begin : g_512x32
      RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(a_en), .A_WEN(a_en), .A_REN(1'b0),
        .A_ADDR(a_addr), .A_DIN(a_wdata), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM(ones),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_a_men), .A_BIST_WEN(bist_a_wen),
        .A_BIST_REN(bist_a_ren), .A_BIST_ADDR(bist_a_addr), .A_BIST_DIN(bist_a_wdata), .A_BIST_BM(ones),
        .B_CLK(clk), .B_MEN(b_en), .B_WEN(1'b0), .B_REN(b_en),
        .B_ADDR(b_addr), .B_DIN(ones), .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM(ones),
        .B_BIST_CLK(clk), .B_BIST_EN(bist_en), .B_BIST_MEN(bist_b_men), .B_BIST_WEN(bist_b_wen),
        .B_BIST_REN(bist_b_ren), .B_BIST_ADDR(bist_b_addr), .B_BIST_DIN(bist_b_wdata), .B_BIST_BM(ones)
      );
    end else if (WORDS == 256 && BITS == 32) begin : g_256x32
      RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(a_en), .A_WEN(a_en), .A_REN(1'b0),
        .A_ADDR(a_addr), .A_DIN(a_wdata), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM(ones),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_a_men), .A_BIST_WEN(bist_a_wen),
        .A_BIST_REN(bist_a_ren), .A_BIST_ADDR(bist_a_addr), .A_BIST_DIN(bist_a_wdata), .A_BIST_BM(ones),
        .B_CLK(clk), .B_MEN(b_en), .B_WEN(1'b0), .B_REN(b_en),
        .B_ADDR(b_addr), .B_DIN(ones), .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM(ones),
        .B_BIST_CLK(clk), .B_BIST_EN(bist_en), .B_BIST_MEN(bist_b_men), .B_BIST_WEN(bist_b_wen),
        .B_BIST_REN(bist_b_ren), .B_BIST_ADDR(bist_b_addr), .B_BIST_DIN(bist_b_wdata), .B_BIST_BM(ones)
      );
    end else begin : g_256x16
      RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(a_en), .A_WEN(a_en), .A_REN(1'b0),
        .A_ADDR(a_addr), .A_DIN(a_wdata), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM(ones),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_a_men), .A_BIST_WEN(bist_a_wen),
        .A_BIST_REN(bist_a_ren), .A_BIST_ADDR(bist_a_addr), .A_BIST_DIN(bist_a_wdata), .A_BIST_BM(ones),
        .B_CLK(clk), .B_MEN(b_en), .B_WEN(1'b0), .B_REN(b_en),
        .B_ADDR(b_addr), .B_DIN(ones), .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM(ones),
        .B_BIST_CLK(clk), .B_BIST_EN(bist_en), .B_BIST_MEN(bist_b_men), .B_BIST_WEN(bist_b_wen),
        .B_BIST_REN(bist_b_ren), .B_BIST_ADDR(bist_b_addr), .B_BIST_DIN(bist_b_wdata), .B_BIST_BM(ones)
      );
    end
  endgenerate

  // a port's DOUT changes only at an edge where that port reads, so its capture bank is clocked
  // only at the edge after such a read and holds what a bank clocked in every cycle would hold
  logic a_read_last;
  logic b_read_last;

  always_ff @(posedge clk) begin
    a_read_last <= bist_en & bist_a_men & bist_a_ren;
    b_read_last <= bist_en ? bist_b_men & bist_b_ren : b_en;
  end

  // capture banks
  logic a_capture_clk;
  logic b_capture_clk;

  psl_clock_gate u_a_capture_gate (
    .clk(clk),
    .enable(a_read_last),
    .scan_en(scan_en),
    .gclk(a_capture_clk)
  );

  psl_clock_gate u_b_capture_gate (
    .clk(clk),
    .enable(b_read_last),
    .scan_en(scan_en),
    .gclk(b_capture_clk)
  );

  // read data goes straight into flops, with no logic in front
  always_ff @(posedge a_capture_clk) begin
    a_rdata <= a_dout;
  end

  always_ff @(posedge b_capture_clk) begin
    b_rdata <= b_dout;
  end

endmodule
