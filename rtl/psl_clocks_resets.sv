module psl_clocks_resets (
  input  logic core_clk,
  input  logic pix_clk_in,
  input  logic link_clk_in,
  input  logic rst_n,
  input  logic test_mode,

  // soft reset requests, core domain levels
  input  logic pix_reset,
  input  logic link_reset,
  input  logic dp_reset,
  input  logic bist_reset,

  output logic pix_clk,
  output logic link_clk,
  output logic ref_clk,

  output logic core_rst_n,
  output logic dp_rst_n,
  output logic pix_rst_n,
  output logic link_rst_n,
  output logic ref_rst_n
);

  // test clock muxes
  psl_clock_mux u_pix_mux (
    .clk0(pix_clk_in),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(pix_clk)
  );

  psl_clock_mux u_link_mux (
    .clk0(link_clk_in),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(link_clk)
  );

  // divide by two
  // only rst_n stops the divider, because both PHYs need their clock through every soft reset
  logic divider_rst_n;
  logic divided;

  psl_reset_sync u_divider_reset (
    .clk(link_clk),
    .rst_n(rst_n),
    .soft_rst_n(1'b1),
    .remote_rst_n(1'b1),
    .release_enable(1'b1),
    .test_mode(test_mode),
    .rst_n_out(divider_rst_n)
  );

  always_ff @(posedge link_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  psl_clock_mux u_ref_mux (
    .clk0(divided),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(ref_clk)
  );

  // core domain
  psl_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(rst_n),
    .soft_rst_n(1'b1),
    .remote_rst_n(1'b1),
    .release_enable(1'b1),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // soft requests are registered once so that each reset input is driven by a single flop
  logic pix_request;
  logic link_request;
  logic dp_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_request <= 1'b0;
      link_request <= 1'b0;
      dp_request <= 1'b0;
    end else begin
      pix_request <= pix_reset;
      link_request <= link_reset;
      dp_request <= dp_reset | bist_reset;
    end
  end

  psl_reset_sync u_dp_reset (
    .clk(core_clk),
    .rst_n(rst_n),
    .soft_rst_n(~dp_request),
    .remote_rst_n(1'b1),
    .release_enable(1'b1),
    .test_mode(test_mode),
    .rst_n_out(dp_rst_n)
  );

  // pixel domain
  psl_reset_sync u_pix_reset (
    .clk(pix_clk),
    .rst_n(rst_n),
    .soft_rst_n(~pix_request),
    .remote_rst_n(1'b1),
    .release_enable(1'b1),
    .test_mode(test_mode),
    .rst_n_out(pix_rst_n)
  );

  // link and reference domains
  psl_reset_sync u_link_reset (
    .clk(link_clk),
    .rst_n(rst_n),
    .soft_rst_n(~link_request),
    .remote_rst_n(1'b1),
    .release_enable(1'b1),
    .test_mode(test_mode),
    .rst_n_out(link_rst_n)
  );

  psl_reset_sync u_ref_reset (
    .clk(ref_clk),
    .rst_n(rst_n),
    .soft_rst_n(~link_request),
    .remote_rst_n(1'b1),
    .release_enable(1'b1),
    .test_mode(test_mode),
    .rst_n_out(ref_rst_n)
  );

endmodule
