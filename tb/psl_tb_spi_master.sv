`timescale 1ns / 1ps

module psl_tb_spi_master
  import psl_tb_pkg::*;
(
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  real half_period = 50.0;
  int transfers = 0;
  int final_edges = 0;
  logic busy = 1'b0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // mode 0, MSB first: a command byte {write, address} and 32 data bits; stop_after ends the
  // transfer early after that many bits
  task automatic transfer(input logic write, input logic [6:0] address, input logic [31:0] data,
                          output logic [31:0] value, input int stop_after = 40);
    logic [39:0] outgoing;

    while (busy) #(half_period);
    busy = 1'b1;
    outgoing = {write, address, data};
    value = 32'h0;
    cs_n = 1'b0;
    #(half_period);
    for (int i = 0; i < stop_after; i++) begin
      mosi = outgoing[39 - i];
      #(half_period);
      sck = 1'b1;
      if (i >= 8) begin
        value = {value[30:0], miso};
      end
      if (i == 39) begin
        final_edges++;
      end
      #(half_period);
      sck = 1'b0;
    end
    #(half_period);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * half_period);
    transfers++;
    busy = 1'b0;
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, data);
    if ($isunknown(data)) begin
      fail($sformatf("spi: read of %02h gives %08h", address, data));
    end
  endtask

endmodule
