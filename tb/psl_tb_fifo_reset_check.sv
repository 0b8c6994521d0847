`timescale 1ns / 1ps

// the logic behind a FIFO side reads its outputs on that side's clock, so a reset that the other
// side's domain asserts into this side must fall right after an edge of this side's clock. a
// side's own reset is left alone, being its domain's reset and not a crossing. the bench proper
// stays at the chip's pins, so this file is compiled only into a build of its own
module psl_tb_fifo_reset_check
  import psl_tb_pkg::*;
(
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_rst_n,
  input logic rd_rst_n,
  input logic wr_side_rst_n,
  input logic rd_side_rst_n
);

  int index;
  string path;
  int misses = 0;
  realtime wr_edges [2] = '{-1.0, -1.0};
  realtime rd_edges [2] = '{-1.0, -1.0};

  initial begin
    path = $sformatf("%m");
    index = reset_checkers;
    reset_checkers++;
    reset_checker_paths[index] = path;
  end

  always @(posedge wr_clk) begin
    wr_edges[0] = wr_edges[1];
    wr_edges[1] = $realtime;
  end

  always @(posedge rd_clk) begin
    rd_edges[0] = rd_edges[1];
    rd_edges[1] = $realtime;
  end

  // edges in the same time step may come later than the fall, so the check waits a picosecond
  task automatic check_fall(input logic write_side);
    realtime fall;
    realtime last;
    fall = $realtime;
    #0.001;
    last = write_side ? wr_edges[1] : rd_edges[1];
    if (last - fall > 0.0005) begin
      last = write_side ? wr_edges[0] : rd_edges[0];
    end
    reset_crossings[index]++;
    if (fall - last > 0.0005 || last - fall > 0.0005) begin
      misses++;
      if (misses <= 3) begin
        fail($sformatf("%s: %s fell %0.3f ns after the last rising edge of %s, from the other side's reset",
                       path, write_side ? "wr_side_rst_n" : "rd_side_rst_n", fall - last,
                       write_side ? "wr_clk" : "rd_clk"));
      end
    end
  endtask

  always @(negedge wr_side_rst_n) begin
    if (wr_rst_n === 1'b1) begin
      check_fall(1'b1);
    end
  end

  always @(negedge rd_side_rst_n) begin
    if (rd_rst_n === 1'b1) begin
      check_fall(1'b0);
    end
  end

endmodule

bind psl_async_fifo psl_tb_fifo_reset_check u_reset_check (
  .wr_clk(wr_clk),
  .rd_clk(rd_clk),
  .wr_rst_n(wr_rst_n),
  .rd_rst_n(rd_rst_n),
  .wr_side_rst_n(wr_side_rst_n),
  .rd_side_rst_n(rd_side_rst_n)
);

bind psl_link_fifo psl_tb_fifo_reset_check u_reset_check (
  .wr_clk(wr_clk),
  .rd_clk(rd_clk),
  .wr_rst_n(wr_rst_n),
  .rd_rst_n(rd_rst_n),
  .wr_side_rst_n(wr_side_rst_n),
  .rd_side_rst_n(rd_side_rst_n)
);
