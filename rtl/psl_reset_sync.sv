module psl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic soft_rst_n,
  input  logic remote_rst_n,
  input  logic release_enable,
  input  logic test_mode,
  output logic rst_n_out
);

  logic raw_n;
  logic [1:0] stage;

  // soft resets come from scan flops, so test mode keeps them off the chain while shifting
  assign raw_n = rst_n & (soft_rst_n | test_mode);

  // a reset from another clock domain enters the chain as data, so it asserts only on this clock
  always_ff @(posedge clk or negedge raw_n) begin
    if (!raw_n) begin
      stage <= 2'b00;
    end else begin
      stage[0] <= remote_rst_n;
      stage[1] <= stage[0] & release_enable;
    end
  end

  // scan needs the pad reset directly, so test mode bypasses the chain
  assign rst_n_out = test_mode ? rst_n : stage[1];

endmodule
