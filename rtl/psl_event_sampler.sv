module psl_event_sampler (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic enable,

  input  logic [3:0] gpio_s,
  input  logic [4:0] event_mask,
  input  logic bist_active,

  input  logic i2c_start,
  input  logic i2c_stop,
  input  logic i2c_byte_valid,
  input  logic [7:0] i2c_byte_data,
  input  logic i2c_byte_ack,

  // control sram port a, halfword addresses
  output logic sram_en,
  output logic [7:0] sram_addr,
  output logic [15:0] sram_wdata,

  // control queue
  input  logic [8:0] wr_base,
  input  logic [9:0] free_words,
  input  logic [4:0] desc_free,
  output logic desc_push,
  output logic [26:0] desc_data,

  output logic stat_committed,
  output logic stat_merged
);

  // timestamp, on the chip reset so that datapath resets never move it back
  logic [31:0] cycle_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // bist drives gpio[3:2], and the pins stay ignored until their release has passed the synchronizers
  logic [2:0] bist_delay;
  logic bist_ignore;

  assign bist_ignore = bist_active | (|bist_delay);

  // events
  logic primed;
  logic [3:0] gpio_prev;
  logic [3:0] pin_mask;
  logic [3:0] gpio_state;
  logic [3:0] gpio_change;
  logic i2c_enable;
  logic i2c_event;
  logic event_now;

  assign pin_mask = event_mask[3:0] & {~bist_ignore, ~bist_ignore, 2'b11};
  assign gpio_state = gpio_prev & {~bist_ignore, ~bist_ignore, 2'b11};
  assign gpio_change = (gpio_s ^ gpio_prev) & pin_mask & {4{primed & enable}};
  assign i2c_enable = event_mask[4] & enable;
  assign i2c_event = i2c_enable & (i2c_byte_valid | i2c_stop);
  assign event_now = (|gpio_change) | i2c_event;

  // state gathered since the last snapshot
  logic pending;
  logic [3:0] changed;
  logic byte_seen;
  logic start_seen;
  logic stop_seen;
  logic [7:0] last_byte;
  logic last_ack;

  // snapshot and write sequence
  logic [3:0] window;
  logic [2:0] phase;
  logic room;
  logic take;
  logic [7:0] base;
  logic [7:0] byte_snapshot;
  logic [31:0] time_snapshot;
  logic [7:0] snapshot_count;

  assign room = (free_words >= 10'd4) & (desc_free != 5'd0);
  assign take = pending & enable & room & (window == 4'd0) & (phase == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_delay <= '0;
      primed <= 1'b0;
      gpio_prev <= '0;
      pending <= 1'b0;
      changed <= '0;
      byte_seen <= 1'b0;
      start_seen <= 1'b0;
      stop_seen <= 1'b0;
      window <= '0;
      phase <= '0;
      sram_en <= 1'b0;
      desc_push <= 1'b0;
      stat_merged <= 1'b0;
    end else begin
      bist_delay <= {bist_delay[1:0], bist_active};
      primed <= 1'b1;
      gpio_prev <= gpio_s;
      stat_merged <= event_now & pending & ~take;

      // gather, restarting after each snapshot
      if (!enable) begin
        pending <= 1'b0;
        changed <= '0;
        byte_seen <= 1'b0;
        start_seen <= 1'b0;
        stop_seen <= 1'b0;
      end else if (take) begin
        pending <= event_now;
        changed <= gpio_change;
        byte_seen <= i2c_enable & i2c_byte_valid;
        start_seen <= i2c_enable & i2c_start;
        stop_seen <= i2c_enable & i2c_stop;
      end else begin
        pending <= pending | event_now;
        changed <= changed | gpio_change;
        byte_seen <= byte_seen | (i2c_enable & i2c_byte_valid);
        start_seen <= start_seen | (i2c_enable & i2c_start);
        stop_seen <= stop_seen | (i2c_enable & i2c_stop);
      end

      if (window != 4'd0) begin
        window <= window - 4'd1;
      end

      // halfword 0 leaves at once, the rest follow from the snapshot
      sram_en <= take | (phase == 3'd1) | (phase == 3'd2) | (phase == 3'd3);
      desc_push <= phase == 3'd4;

      case (phase)
        3'd0: begin
          if (take) begin
            phase <= 3'd1;
            window <= 4'd15;
          end
        end
        3'd1: phase <= 3'd2;
        3'd2: phase <= 3'd3;
        3'd3: phase <= 3'd4;
        default: phase <= 3'd0;
      endcase
    end
  end

  // the gates also open in reset, because a simulation that starts in reset sees no edge of
  // rst_n and would leave a closed bank at its random start value
  logic in_reset;

  assign in_reset = ~rst_n;

  // last byte seen on the bus
  logic byte_load;
  logic byte_clk;

  assign byte_load = (i2c_enable & i2c_byte_valid) | in_reset;

  psl_clock_gate u_byte_gate (
    .clk(clk),
    .enable(byte_load),
    .scan_en(scan_en),
    .gclk(byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_byte <= '0;
      last_ack <= 1'b0;
    end else begin
      last_byte <= i2c_byte_data;
      last_ack <= i2c_byte_ack;
    end
  end

  // snapshot
  logic snapshot_clk;

  psl_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(take | in_reset),
    .scan_en(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      byte_snapshot <= '0;
      time_snapshot <= '0;
    end else begin
      base <= wr_base[7:0];
      byte_snapshot <= last_byte;
      time_snapshot <= cycle_count;
    end
  end

  // sram halfwords, the first in the cycle of the snapshot
  logic halfword_load;
  logic halfword_clk;

  assign halfword_load = take | (phase == 3'd1) | (phase == 3'd2) | (phase == 3'd3) | in_reset;

  psl_clock_gate u_halfword_gate (
    .clk(clk),
    .enable(halfword_load),
    .scan_en(scan_en),
    .gclk(halfword_clk)
  );

  always_ff @(posedge halfword_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr <= '0;
      sram_wdata <= '0;
    end else begin
      case (phase)
        3'd1: begin
          sram_addr <= base + 8'd1;
          sram_wdata <= {8'd0, byte_snapshot};
        end
        3'd2: begin
          sram_addr <= base + 8'd2;
          sram_wdata <= time_snapshot[15:0];
        end
        3'd3: begin
          sram_addr <= base + 8'd3;
          sram_wdata <= time_snapshot[31:16];
        end
        default: begin
          sram_addr <= wr_base[7:0];
          sram_wdata <= {4'd0, last_ack, stop_seen, start_seen, byte_seen, changed, gpio_state};
        end
      endcase
    end
  end

  // the descriptor follows the last halfword into the sram
  logic descriptor_clk;

  psl_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(phase[2] | in_reset),
    .scan_en(scan_en),
    .gclk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_count <= '0;
      desc_data <= '0;
    end else begin
      snapshot_count <= snapshot_count + 8'd1;
      desc_data <= {1'b0, 1'b0, 2'd0, snapshot_count, 6'd2, 1'b0, base};
    end
  end

  assign stat_committed = desc_push;

endmodule
