module psl_i2c_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic i2c_scl_s,
  input  logic i2c_sda_s,

  output logic start,
  output logic stop,
  output logic byte_valid,
  output logic [7:0] byte_data,
  output logic byte_ack
);

  logic scl_d1;
  logic scl_d2;
  logic sda_d1;
  logic sda_d2;

  // sda is judged one sample late so that a data change just after scl falls is not taken
  // for a start or stop when the two synchronizers resolve a cycle apart
  logic scl_high;
  logic start_seen;
  logic stop_seen;
  logic scl_rise;

  assign scl_high = i2c_scl_s & scl_d1 & scl_d2;
  assign start_seen = scl_high & sda_d2 & ~sda_d1;
  assign stop_seen = scl_high & ~sda_d2 & sda_d1;
  assign scl_rise = scl_d1 & ~scl_d2;

  logic active;
  logic [3:0] bit_count;
  logic [7:0] shift;
  logic byte_end;

  assign byte_end = active & scl_rise & (bit_count == 4'd8) & ~start_seen & ~stop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scl_d1 <= 1'b0;
      scl_d2 <= 1'b0;
      sda_d1 <= 1'b0;
      sda_d2 <= 1'b0;
      start <= 1'b0;
      stop <= 1'b0;
      byte_valid <= 1'b0;
    end else begin
      scl_d1 <= i2c_scl_s;
      scl_d2 <= scl_d1;
      sda_d1 <= i2c_sda_s;
      sda_d2 <= sda_d1;
      start <= start_seen;
      stop <= stop_seen;
      byte_valid <= byte_end;
    end
  end

  // the gates also open in reset, because a simulation that starts in reset sees no edge of
  // rst_n and would leave a closed bank at its random start value
  logic in_reset;

  assign in_reset = ~rst_n;

  // bus state, clocked on a start, a stop or a clock rise within a transfer
  logic bus_load;
  logic bus_clk;

  assign bus_load = start_seen | stop_seen | (active & scl_rise) | in_reset;

  psl_clock_gate u_bus_gate (
    .clk(clk),
    .enable(bus_load),
    .scan_en(scan_en),
    .gclk(bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      bit_count <= '0;
      shift <= '0;
      byte_data <= '0;
      byte_ack <= 1'b0;
    end else if (start_seen) begin
      active <= 1'b1;
      bit_count <= '0;
    end else if (stop_seen) begin
      active <= 1'b0;
    end else if (bit_count == 4'd8) begin
      // eight data bits msb first, then the acknowledge bit
      bit_count <= '0;
      byte_data <= shift;
      byte_ack <= ~sda_d1;
    end else begin
      bit_count <= bit_count + 4'd1;
      shift <= {shift[6:0], sda_d1};
    end
  end

endmodule
