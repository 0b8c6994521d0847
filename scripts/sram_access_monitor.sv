`timescale 1ns / 1ps

module sram_access_monitor #(
  parameter int ADDRESS_BITS = 9,
  parameter string MACRO = "",
  parameter int CYCLES = 16,
  parameter int EVENTS = 64
) (
  input logic clock,
  input logic window,
  input int pattern,
  input logic a_clk, a_men, a_wen, a_ren,
  input logic [ADDRESS_BITS-1:0] a_addr,
  input logic a_bist_clk, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren,
  input logic [ADDRESS_BITS-1:0] a_bist_addr,
  input logic b_clk, b_men, b_wen, b_ren,
  input logic [ADDRESS_BITS-1:0] b_addr,
  input logic b_bist_clk, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren,
  input logic [ADDRESS_BITS-1:0] b_bist_addr
);

  // effective pins, as the macro's own mux selects them
  wire a_select = a_bist_en === 1'b1;
  wire b_select = b_bist_en === 1'b1;
  wire a_port_clk = a_select ? a_bist_clk : a_clk;
  wire b_port_clk = b_select ? b_bist_clk : b_clk;
  wire a_access = a_select ? a_bist_men & (a_bist_wen | a_bist_ren) : a_men & (a_wen | a_ren);
  wire b_access = b_select ? b_bist_men & (b_bist_wen | b_bist_ren) : b_men & (b_wen | b_ren);
  wire [ADDRESS_BITS-1:0] a_address = a_select ? a_bist_addr : a_addr;
  wire [ADDRESS_BITS-1:0] b_address = b_select ? b_bist_addr : b_addr;

  // window record
  int rises;
  realtime rise_time [CYCLES];
  logic enable [2][CYCLES];
  int events [2];
  realtime event_time [2][EVENTS];
  logic event_access [2][EVENTS];
  logic [ADDRESS_BITS-1:0] event_address [2][EVENTS];
  bit overflow;

  always @(posedge window) begin
    rises = 0;
    events = '{0, 0};
    overflow = 0;
  end

  always @(posedge clock) begin
    if (window) begin
      if (rises < CYCLES) begin
        rise_time[rises] = $realtime;
        enable[0][rises] = a_bist_en;
        enable[1][rises] = b_bist_en;
        rises++;
      end else begin
        overflow = 1;
      end
    end
  end

  task automatic note(input int port, input logic access, input logic [ADDRESS_BITS-1:0] address);
    if (!window || access === 1'b0) begin
      return;
    end
    if (events[port] == EVENTS) begin
      overflow = 1;
      return;
    end
    event_time[port][events[port]] = $realtime;
    event_access[port][events[port]] = access;
    event_address[port][events[port]] = address;
    events[port]++;
  endtask

  always @(posedge a_port_clk) note(0, a_access, a_address);
  always @(posedge b_port_clk) note(1, b_access, b_address);

  // an access belongs to the cycle of the latest core_clk rise at or before it
  function automatic int cycle_of(realtime moment);
    int cycle = -1;
    for (int k = 0; k < rises; k++) begin
      if (rise_time[k] <= moment) begin
        cycle = k;
      end
    end
    return cycle;
  endfunction

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic report(input string port, input string rule, input realtime moment, input int cycle,
                        input bit unknown);
    $display("ACCESS pattern %0d macro %s port %s rule %s time %0.3f cycle %0d%s", pattern, MACRO, port, rule,
             moment, cycle, unknown ? " unknown" : "");
  endtask

  // the macro forbids an access of both ports to one address at one edge (rule address) and an
  // access at either core_clk edge around a change of the port's BIST_EN (rule bist_en); an unknown
  // enable, address or BIST_EN counts as a break, and the line says so. Accesses at the last shift
  // edge are not judged, since every word is unknown to the patterns until the first capture
  // pulse, but BIST_EN at that edge still counts for an access at the first pulse.
  always @(negedge window) begin
    int cycle;
    bit unknown;
    bit broken;
    logic same;
    if (overflow) begin
      $display("ACCESS pattern %0d macro %s overflow", pattern, MACRO);
    end
    for (int port = 0; port < 2; port++) begin
      for (int k = 0; k < events[port]; k++) begin
        cycle = cycle_of(event_time[port][k]);
        unknown = !known(event_access[port][k]);
        broken = 0;
        if (cycle < 1) begin
          continue;
        end
        if (!known(enable[port][cycle])) begin
          broken = 1;
          unknown = 1;
        end
        if (cycle > 0) begin
          unknown |= !known(enable[port][cycle - 1]);
          broken |= enable[port][cycle - 1] !== enable[port][cycle];
        end
        if (cycle < rises - 1) begin
          unknown |= !known(enable[port][cycle + 1]);
          broken |= enable[port][cycle + 1] !== enable[port][cycle];
        end
        if (broken) begin
          report(port ? "B" : "A", "bist_en", event_time[port][k], cycle, unknown);
        end
      end
    end
    for (int k = 0; k < events[0]; k++) begin
      for (int j = 0; j < events[1]; j++) begin
        cycle = cycle_of(event_time[0][k]);
        if (cycle >= 1 && cycle == cycle_of(event_time[1][j])) begin
          same = event_address[0][k] == event_address[1][j];
          if (same !== 1'b0) begin
            report("AB", "address", event_time[0][k], cycle,
                   !known(same) || !known(event_access[0][k]) || !known(event_access[1][j]));
          end
        end
      end
    end
  end

endmodule
