module psl_spi_slave (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso,

  output logic command_valid,
  output logic command_write,
  output logic [6:0] address,
  input  logic [31:0] read_data,

  output logic write_valid,
  output logic [31:0] write_data
);

  localparam int COMMAND_BITS = 8;
  localparam int FRAME_BITS = 40;

  // edges of the synchronized clock
  logic sck_last;
  logic sck_rise;
  logic sck_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_last <= 1'b0;
    end else begin
      sck_last <= sck;
    end
  end

  assign sck_rise = sck & ~sck_last & ~cs_n;
  assign sck_fall = ~sck & sck_last & ~cs_n;

  // bit count, command and shift register
  logic [5:0] bit_count;
  logic [31:0] shift;
  logic command_end;
  logic frame_end;
  logic shift_in;

  assign command_end = sck_rise & (bit_count == 6'(COMMAND_BITS - 1));
  assign frame_end = sck_rise & (bit_count == 6'(FRAME_BITS - 1));
  assign shift_in = sck_rise & (bit_count != 6'(FRAME_BITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      command_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (cs_n) begin
      bit_count <= '0;
      command_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      command_valid <= command_end;
      write_valid <= frame_end & command_write;
      if (shift_in) begin
        bit_count <= bit_count + 1'b1;
      end
    end
  end

  // the gates also open in reset, because a simulation that starts in reset sees no edge of
  // rst_n and would leave a closed bank at its random start value
  logic in_reset;

  assign in_reset = ~rst_n;

  // command byte
  logic command_clk;

  psl_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_end | in_reset),
    .scan_en(scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      address <= '0;
    end else begin
      command_write <= shift[6];
      address <= {shift[5:0], mosi};
    end
  end

  // the read value replaces the command byte one cycle after the 8th rising edge
  logic shift_load;
  logic shift_clk;

  assign shift_load = shift_in | (command_valid & ~cs_n) | in_reset;

  psl_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_load),
    .scan_en(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= shift_in ? {shift[30:0], mosi} : read_data;
    end
  end

  assign write_data = shift;

  // data out on falling edges, for the master to sample on the next rising edge
  logic data_phase;

  assign data_phase = (bit_count >= 6'(COMMAND_BITS)) & (bit_count < 6'(FRAME_BITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miso <= 1'b0;
    end else if (cs_n) begin
      miso <= 1'b0;
    end else if (sck_fall) begin
      miso <= data_phase & shift[31];
    end
  end

endmodule
