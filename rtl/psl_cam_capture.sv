module psl_cam_capture (
  input  logic clk,
  input  logic rst_n,

  input  logic [15:0] cam_data,
  input  logic cam_vsync,
  input  logic cam_de,

  // camera fifo write side, word {start, frame, end, odd, data[31:0]}
  output logic fifo_wr_en,
  output logic [35:0] fifo_wr_data,
  input  logic fifo_full,
  input  logic fifo_ready
);

  // input registers
  logic [15:0] data_q;
  logic vsync_q;
  logic de_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      vsync_q <= 1'b0;
      de_q <= 1'b0;
    end else begin
      data_q <= cam_data;
      vsync_q <= cam_vsync;
      de_q <= cam_de;
    end
  end

  // frame and line tracking
  logic vsync_prev;
  logic de_prev;
  logic armed;
  logic capturing;
  logic frame_pending;
  logic vsync_rise;
  logic line_begin;
  logic line_end;
  logic pixel_take;

  assign vsync_rise = vsync_q & ~vsync_prev;
  assign line_begin = de_q & ~de_prev & armed;
  assign line_end = ~de_q & de_prev & capturing;
  assign pixel_take = de_q & (capturing | line_begin);

  // packing, earlier pixel in the low half
  logic [31:0] hold_data;
  logic [1:0] hold_count;
  logic hold_start;
  logic hold_frame;
  logic push;
  logic overflow;

  assign push = (pixel_take & (hold_count == 2'd2)) | line_end;
  assign overflow = push & fifo_full;

  assign fifo_wr_en = push & fifo_ready;
  assign fifo_wr_data = {hold_start, hold_frame, line_end, line_end & (hold_count == 2'd1), hold_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vsync_prev <= 1'b0;
      de_prev <= 1'b0;
      armed <= 1'b0;
      capturing <= 1'b0;
      frame_pending <= 1'b0;
      hold_data <= '0;
      hold_count <= '0;
      hold_start <= 1'b0;
      hold_frame <= 1'b0;
    end else begin
      vsync_prev <= vsync_q;
      de_prev <= de_q;

      // a fifo reset or a lost word drops the rest of the frame until the next vsync
      if (!fifo_ready || overflow) begin
        armed <= 1'b0;
        capturing <= 1'b0;
        frame_pending <= 1'b0;
        hold_count <= '0;
      end else begin
        if (vsync_rise) begin
          armed <= 1'b1;
          frame_pending <= 1'b1;
        end

        if (line_begin) begin
          capturing <= 1'b1;
          hold_start <= 1'b1;
          hold_frame <= frame_pending;
          frame_pending <= vsync_rise;
        end else if (line_end) begin
          capturing <= 1'b0;
        end

        if (push && !line_begin) begin
          hold_start <= 1'b0;
          hold_frame <= 1'b0;
        end

        if (pixel_take) begin
          if (hold_count == 2'd1) begin
            hold_data[31:16] <= data_q;
            hold_count <= 2'd2;
          end else begin
            hold_data <= {16'h0000, data_q};
            hold_count <= 2'd1;
          end
        end else if (line_end) begin
          hold_count <= '0;
        end
      end
    end
  end

endmodule
