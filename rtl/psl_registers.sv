module psl_registers
  import psl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic spi_sck_s,
  input  logic spi_cs_n_s,
  input  logic spi_mosi_s,
  output logic spi_miso,

  output logic pix_reset,
  output logic link_reset,
  output logic dp_reset,
  output logic [3:0] ingress_en,

  output logic [15:0] budget_video,
  output logic [15:0] budget_eth,
  output logic [15:0] budget_audio,

  output logic [7:0] gpio_reg,
  input  logic gpio_cmd_valid,
  input  logic [7:0] gpio_cmd_data,
  input  logic [3:0] gpio_s,

  output logic [4:0] event_mask,

  output logic bist_enable,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic bist_fail,

  input  logic latency_valid,
  input  logic [7:0] latency_cycles,

  input  logic stat_video_queued,
  input  logic stat_video_dropped,
  input  logic stat_eth_good,
  input  logic stat_eth_fcs_error,
  input  logic stat_eth_dropped,
  input  logic stat_up_accepted,
  input  logic stat_up_crc_error,
  input  logic stat_up_frame_dropped,
  input  logic stat_link_sent,
  input  logic stat_link_cut,
  input  logic stat_link_underrun,
  input  logic stat_event_committed,
  input  logic stat_event_merged
);

  // spi transfers
  logic command_valid;
  logic command_write;
  logic [6:0] address;
  logic [31:0] read_data;
  logic write_valid;
  logic [31:0] write_data;

  psl_spi_slave u_spi (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sck(spi_sck_s),
    .cs_n(spi_cs_n_s),
    .mosi(spi_mosi_s),
    .miso(spi_miso),
    .command_valid(command_valid),
    .command_write(command_write),
    .address(address),
    .read_data(read_data),
    .write_valid(write_valid),
    .write_data(write_data)
  );

  function automatic logic write_to(input logic [6:0] target);
    return write_valid && address == target;
  endfunction

  // the gates also open in reset, because a simulation that starts in reset sees no edge of
  // rst_n and would leave a closed bank at its random start value
  logic in_reset;

  assign in_reset = ~rst_n;

  // configuration, one clock gate for each register address
  logic control_load;
  logic budget_video_load;
  logic budget_eth_load;
  logic budget_audio_load;
  logic event_mask_load;
  logic gpio_write;

  always_comb begin
    control_load = write_to(REG_CONTROL);
    budget_video_load = write_to(REG_BUDGET_VIDEO);
    budget_eth_load = write_to(REG_BUDGET_ETH);
    budget_audio_load = write_to(REG_BUDGET_AUDIO);
    event_mask_load = write_to(REG_EVENT_MASK);
    gpio_write = write_to(REG_GPIO);
  end

  logic control_clk;
  logic budget_video_clk;
  logic budget_eth_clk;
  logic budget_audio_clk;
  logic event_mask_clk;

  psl_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_load | in_reset),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  psl_clock_gate u_budget_video_gate (
    .clk(clk),
    .enable(budget_video_load | in_reset),
    .scan_en(scan_en),
    .gclk(budget_video_clk)
  );

  psl_clock_gate u_budget_eth_gate (
    .clk(clk),
    .enable(budget_eth_load | in_reset),
    .scan_en(scan_en),
    .gclk(budget_eth_clk)
  );

  psl_clock_gate u_budget_audio_gate (
    .clk(clk),
    .enable(budget_audio_load | in_reset),
    .scan_en(scan_en),
    .gclk(budget_audio_clk)
  );

  psl_clock_gate u_event_mask_gate (
    .clk(clk),
    .enable(event_mask_load | in_reset),
    .scan_en(scan_en),
    .gclk(event_mask_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_reset <= 1'b0;
      link_reset <= 1'b0;
      dp_reset <= 1'b0;
      ingress_en <= 4'hF;
    end else begin
      pix_reset <= write_data[0];
      link_reset <= write_data[1];
      dp_reset <= write_data[2];
      ingress_en <= write_data[7:4];
    end
  end

  always_ff @(posedge budget_video_clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_video <= 16'd2048;
    end else begin
      budget_video <= write_data[15:0];
    end
  end

  always_ff @(posedge budget_eth_clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_eth <= 16'd1024;
    end else begin
      budget_eth <= write_data[15:0];
    end
  end

  always_ff @(posedge budget_audio_clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_audio <= 16'd256;
    end else begin
      budget_audio <= write_data[15:0];
    end
  end

  always_ff @(posedge event_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_mask <= 5'h1F;
    end else begin
      event_mask <= write_data[4:0];
    end
  end

  // a single register, cheaper on the free clock than behind a gate of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else if (write_to(REG_BIST)) begin
      bist_enable <= write_data[0];
    end
  end

  // gpio outputs, an spi write wins over an upstream command in the same cycle
  logic gpio_load;
  logic gpio_clk;

  assign gpio_load = gpio_write | gpio_cmd_valid;

  psl_clock_gate u_gpio_gate (
    .clk(clk),
    .enable(gpio_load | in_reset),
    .scan_en(scan_en),
    .gclk(gpio_clk)
  );

  always_ff @(posedge gpio_clk or negedge rst_n) begin
    if (!rst_n) begin
      gpio_reg <= '0;
    end else begin
      gpio_reg <= gpio_write ? write_data[7:0] : gpio_cmd_data;
    end
  end

  // worst control latency, restarted by each read
  logic [7:0] latency_worst;
  logic latency_read;
  logic latency_load;
  logic latency_clk;

  assign latency_read = command_valid && !command_write && address == REG_LATENCY;
  assign latency_load = latency_read || (latency_valid && latency_cycles > latency_worst);

  psl_clock_gate u_latency_gate (
    .clk(clk),
    .enable(latency_load | in_reset),
    .scan_en(scan_en),
    .gclk(latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_worst <= '0;
    end else begin
      latency_worst <= latency_valid ? latency_cycles : 8'd0;
    end
  end

  // status counters, each clocked only by its own increment
  logic [15:0] video_queued;
  logic [15:0] video_dropped;
  logic [15:0] eth_good;
  logic [7:0] eth_fcs_errors;
  logic [7:0] eth_dropped;
  logic [15:0] up_accepted;
  logic [7:0] up_crc_errors;
  logic [7:0] up_dropped;
  logic [15:0] link_sent;
  logic [7:0] link_cut;
  logic [7:0] link_underruns;
  logic [15:0] event_committed;
  logic [15:0] event_merged;

  logic video_queued_clk;

  psl_clock_gate u_video_queued_gate (
    .clk(clk),
    .enable(stat_video_queued | in_reset),
    .scan_en(scan_en),
    .gclk(video_queued_clk)
  );

  always_ff @(posedge video_queued_clk or negedge rst_n) begin
    if (!rst_n) begin
      video_queued <= '0;
    end else begin
      video_queued <= video_queued + 16'd1;
    end
  end

  logic video_dropped_clk;

  psl_clock_gate u_video_dropped_gate (
    .clk(clk),
    .enable(stat_video_dropped | in_reset),
    .scan_en(scan_en),
    .gclk(video_dropped_clk)
  );

  always_ff @(posedge video_dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      video_dropped <= '0;
    end else begin
      video_dropped <= video_dropped + 16'd1;
    end
  end

  logic eth_good_clk;

  psl_clock_gate u_eth_good_gate (
    .clk(clk),
    .enable(stat_eth_good | in_reset),
    .scan_en(scan_en),
    .gclk(eth_good_clk)
  );

  always_ff @(posedge eth_good_clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_good <= '0;
    end else begin
      eth_good <= eth_good + 16'd1;
    end
  end

  logic eth_fcs_errors_clk;

  psl_clock_gate u_eth_fcs_errors_gate (
    .clk(clk),
    .enable(stat_eth_fcs_error | in_reset),
    .scan_en(scan_en),
    .gclk(eth_fcs_errors_clk)
  );

  always_ff @(posedge eth_fcs_errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_fcs_errors <= '0;
    end else begin
      eth_fcs_errors <= eth_fcs_errors + 8'd1;
    end
  end

  logic eth_dropped_clk;

  psl_clock_gate u_eth_dropped_gate (
    .clk(clk),
    .enable(stat_eth_dropped | in_reset),
    .scan_en(scan_en),
    .gclk(eth_dropped_clk)
  );

  always_ff @(posedge eth_dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_dropped <= '0;
    end else begin
      eth_dropped <= eth_dropped + 8'd1;
    end
  end

  logic up_accepted_clk;

  psl_clock_gate u_up_accepted_gate (
    .clk(clk),
    .enable(stat_up_accepted | in_reset),
    .scan_en(scan_en),
    .gclk(up_accepted_clk)
  );

  always_ff @(posedge up_accepted_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_accepted <= '0;
    end else begin
      up_accepted <= up_accepted + 16'd1;
    end
  end

  logic up_crc_errors_clk;

  psl_clock_gate u_up_crc_errors_gate (
    .clk(clk),
    .enable(stat_up_crc_error | in_reset),
    .scan_en(scan_en),
    .gclk(up_crc_errors_clk)
  );

  always_ff @(posedge up_crc_errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_crc_errors <= '0;
    end else begin
      up_crc_errors <= up_crc_errors + 8'd1;
    end
  end

  logic up_dropped_clk;

  psl_clock_gate u_up_dropped_gate (
    .clk(clk),
    .enable(stat_up_frame_dropped | in_reset),
    .scan_en(scan_en),
    .gclk(up_dropped_clk)
  );

  always_ff @(posedge up_dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_dropped <= '0;
    end else begin
      up_dropped <= up_dropped + 8'd1;
    end
  end

  logic link_sent_clk;

  psl_clock_gate u_link_sent_gate (
    .clk(clk),
    .enable(stat_link_sent | in_reset),
    .scan_en(scan_en),
    .gclk(link_sent_clk)
  );

  always_ff @(posedge link_sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_sent <= '0;
    end else begin
      link_sent <= link_sent + 16'd1;
    end
  end

  logic link_cut_clk;

  psl_clock_gate u_link_cut_gate (
    .clk(clk),
    .enable(stat_link_cut | in_reset),
    .scan_en(scan_en),
    .gclk(link_cut_clk)
  );

  always_ff @(posedge link_cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_cut <= '0;
    end else begin
      link_cut <= link_cut + 8'd1;
    end
  end

  logic link_underruns_clk;

  psl_clock_gate u_link_underruns_gate (
    .clk(clk),
    .enable(stat_link_underrun | in_reset),
    .scan_en(scan_en),
    .gclk(link_underruns_clk)
  );

  always_ff @(posedge link_underruns_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_underruns <= '0;
    end else begin
      link_underruns <= link_underruns + 8'd1;
    end
  end

  logic event_committed_clk;

  psl_clock_gate u_event_committed_gate (
    .clk(clk),
    .enable(stat_event_committed | in_reset),
    .scan_en(scan_en),
    .gclk(event_committed_clk)
  );

  always_ff @(posedge event_committed_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_committed <= '0;
    end else begin
      event_committed <= event_committed + 16'd1;
    end
  end

  logic event_merged_clk;

  psl_clock_gate u_event_merged_gate (
    .clk(clk),
    .enable(stat_event_merged | in_reset),
    .scan_en(scan_en),
    .gclk(event_merged_clk)
  );

  always_ff @(posedge event_merged_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_merged <= '0;
    end else begin
      event_merged <= event_merged + 16'd1;
    end
  end

  // read values, taken by the spi slave at the end of the command byte
  always_comb begin
    case (address)
      REG_ID: read_data = CHIP_ID;
      REG_CONTROL: read_data = {24'd0, ingress_en, 1'b0, dp_reset, link_reset, pix_reset};
      REG_BIST: read_data = {20'd0, bist_fail, bist_pass, bist_done, bist_busy, 7'd0, bist_enable};
      REG_BUDGET_VIDEO: read_data = {16'd0, budget_video};
      REG_BUDGET_ETH: read_data = {16'd0, budget_eth};
      REG_BUDGET_AUDIO: read_data = {16'd0, budget_audio};
      REG_GPIO: read_data = {20'd0, gpio_s, gpio_reg};
      REG_EVENT_MASK: read_data = {27'd0, event_mask};
      REG_LATENCY: read_data = {24'd0, latency_worst};
      REG_VIDEO_STATUS: read_data = {video_dropped, video_queued};
      REG_ETH_STATUS: read_data = {eth_dropped, eth_fcs_errors, eth_good};
      REG_UP_STATUS: read_data = {up_dropped, up_crc_errors, up_accepted};
      REG_LINK_STATUS: read_data = {link_underruns, link_cut, link_sent};
      REG_EVENT_STATUS: read_data = {event_merged, event_committed};
      default: read_data = '0;
    endcase
  end

endmodule
