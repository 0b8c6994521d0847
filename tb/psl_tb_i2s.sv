`timescale 1ns / 1ps

module psl_tb_i2s
  import psl_tb_pkg::*;
(
  output logic bclk,
  output logic ws,
  output logic sd,
  output int pair_started
);

  real half_period = 162.76;
  logic run = 1'b0;
  int pair = 0;

  initial begin
    bclk = 1'b0;
    ws = 1'b1;
    sd = 1'b0;
    pair_started = -1;
  end

  // 32-bit slots, WS and data change on the falling edge, MSB one BCLK after the WS edge
  task automatic start(input int first_pair);
    logic [31:0] sample;

    // a silent right slot first, so that the receiver sees WS high before the first left edge
    pair = first_pair;
    run = 1'b1;
    ws = 1'b1;
    sd = 1'b0;
    repeat (32) begin
      #(half_period);
      bclk = 1'b0;
      #(half_period);
      bclk = 1'b1;
    end
    while (run) begin
      pair_started = pair;
      for (int channel = 0; channel < 2; channel++) begin
        sample = audio_sample(pair, channel);
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          #(half_period);
          bclk = 1'b0;
          if (bit_index == 0) begin
            ws = (channel == 1);
          end
          if (bit_index > 0) begin
            sd = sample[32 - bit_index];
          end else begin
            sd = (channel == 1) ? audio_sample(pair, 0)[0] : audio_sample(pair - 1, 1)[0];
          end
          #(half_period);
          bclk = 1'b1;
        end
      end
      pair++;
    end

    // the last LSB goes out behind the next WS edge
    #(half_period);
    bclk = 1'b0;
    ws = 1'b0;
    sd = audio_sample(pair - 1, 1)[0];
    repeat (4) begin
      #(half_period);
      bclk = 1'b1;
      #(half_period);
      bclk = 1'b0;
      sd = 1'b0;
    end
  endtask

endmodule
