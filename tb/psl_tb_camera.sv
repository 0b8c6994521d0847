`timescale 1ns / 1ps

module psl_tb_camera
  import psl_tb_pkg::*;
(
  input  logic pclk,
  output logic [15:0] cam_data,
  output logic cam_hsync,
  output logic cam_vsync,
  output logic cam_de,
  output logic busy
);

  logic stop = 1'b0;
  int frames_sent = 0;
  int blank = 24;

  initial begin
    cam_data = 16'h0;
    cam_hsync = 1'b0;
    cam_vsync = 1'b0;
    cam_de = 1'b0;
    busy = 1'b0;
  end

  task automatic step(input logic [15:0] data, input logic hsync, input logic vsync,
                      input logic de);
    @(posedge pclk);
    #1;
    cam_data = data;
    cam_hsync = hsync;
    cam_vsync = vsync;
    cam_de = de;
  endtask

  // a frame: VSYNC pulse, then lines of DE high, each behind an HSYNC pulse and a blank;
  // stop ends it at the next pixel
  task automatic send_frame(input int frame, input int lines, input int pixels [8]);
    busy = 1'b1;
    stop = 1'b0;
    repeat (4) step(16'h0, 1'b0, 1'b1, 1'b0);
    repeat (8) step(16'h0, 1'b0, 1'b0, 1'b0);
    for (int line = 0; line < lines && !stop; line++) begin
      repeat (2) step(16'h0, 1'b1, 1'b0, 1'b0);
      repeat (blank - 2) step(16'h0, 1'b0, 1'b0, 1'b0);
      for (int i = 0; i < pixels[line % 8] && !stop; i++) begin
        step(pixel(frame, line, i), 1'b0, 1'b0, 1'b1);
      end
      step(16'h0, 1'b0, 1'b0, 1'b0);
    end
    frames_sent++;
    busy = 1'b0;
  endtask

endmodule
