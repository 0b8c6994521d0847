module psl_crc32_next #(
  parameter int WIDTH = 32
) (
  input  logic [31:0] crc,
  input  logic [WIDTH-1:0] data,
  output logic [31:0] next
);

  // reflected 802.3 polynomial, data bit 0 first
  always_comb begin
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < WIDTH; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    end
    next = value;
  end

endmodule
