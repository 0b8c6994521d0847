module psl_desc_fifo #(
  parameter int DEPTH = psl_pkg::DESC_DEPTH,
  parameter int WIDTH = psl_pkg::DESC_BITS,
  localparam int IW = $clog2(DEPTH),
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [CW-1:0] free
);

  logic [IW-1:0] write_index;
  logic [IW-1:0] read_index;
  logic [CW-1:0] count;
  logic write;
  logic read;

  assign write = push & (count != CW'(DEPTH));
  assign read = pop & (count != '0);

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_index <= (write_index == IW'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (read) begin
        read_index <= (read_index == IW'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (write & ~read) begin
        count <= count + 1'b1;
      end else if (read & ~write) begin
        count <= count - 1'b1;
      end
    end
  end

  // entry banks, each clocked only when written
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    psl_clock_gate u_gate (
      .clk(clk),
      .enable(write & (write_index == IW'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign entry[i] = value;
  end

  assign head_valid = count != '0;
  // an explicit select, so an index past the last entry reads zero rather than unknown
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == IW'(i)) begin
        head_data = entry[i];
      end
    end
  end
  assign free = CW'(DEPTH) - count;

endmodule
