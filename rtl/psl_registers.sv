module psl_registers
  import psl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_reset <= 1'b0;
      link_reset <= 1'b0;
      dp_reset <= 1'b0;
      ingress_en <= 4'hF;
      bist_enable <= 1'b0;
      budget_video <= 16'd2048;
      budget_eth <= 16'd1024;
      budget_audio <= 16'd256;
      event_mask <= 5'h1F;
    end else begin
      if (write_to(REG_CONTROL)) begin
        pix_reset <= write_data[0];
        link_reset <= write_data[1];
        dp_reset <= write_data[2];
        ingress_en <= write_data[7:4];
      end
      if (write_to(REG_BIST)) begin
        bist_enable <= write_data[0];
      end
      if (write_to(REG_BUDGET_VIDEO)) begin
        budget_video <= write_data[15:0];
      end
      if (write_to(REG_BUDGET_ETH)) begin
        budget_eth <= write_data[15:0];
      end
      if (write_to(REG_BUDGET_AUDIO)) begin
        budget_audio <= write_data[15:0];
      end
      if (write_to(REG_EVENT_MASK)) begin
        event_mask <= write_data[4:0];
      end
    end
  end

  // gpio outputs, an spi write wins over an upstream command in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gpio_reg <= '0;
    end else if (write_to(REG_GPIO)) begin
      gpio_reg <= write_data[7:0];
    end else if (gpio_cmd_valid) begin
      gpio_reg <= gpio_cmd_data;
    end
  end

  // worst control latency, restarted by each read
  logic [7:0] latency_worst;
  logic latency_read;

  assign latency_read = command_valid && !command_write && address == REG_LATENCY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_worst <= '0;
    end else if (latency_read) begin
      latency_worst <= latency_valid ? latency_cycles : 8'd0;
    end else if (latency_valid && latency_cycles > latency_worst) begin
      latency_worst <= latency_cycles;
    end
  end

  // status counters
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_queued <= '0;
      video_dropped <= '0;
      eth_good <= '0;
      eth_fcs_errors <= '0;
      eth_dropped <= '0;
      up_accepted <= '0;
      up_crc_errors <= '0;
      up_dropped <= '0;
      link_sent <= '0;
      link_cut <= '0;
      link_underruns <= '0;
      event_committed <= '0;
      event_merged <= '0;
    end else begin
      video_queued <= video_queued + 16'(stat_video_queued);
      video_dropped <= video_dropped + 16'(stat_video_dropped);
      eth_good <= eth_good + 16'(stat_eth_good);
      eth_fcs_errors <= eth_fcs_errors + 8'(stat_eth_fcs_error);
      eth_dropped <= eth_dropped + 8'(stat_eth_dropped);
      up_accepted <= up_accepted + 16'(stat_up_accepted);
      up_crc_errors <= up_crc_errors + 8'(stat_up_crc_error);
      up_dropped <= up_dropped + 8'(stat_up_frame_dropped);
      link_sent <= link_sent + 16'(stat_link_sent);
      link_cut <= link_cut + 8'(stat_link_cut);
      link_underruns <= link_underruns + 8'(stat_link_underrun);
      event_committed <= event_committed + 16'(stat_event_committed);
      event_merged <= event_merged + 16'(stat_event_merged);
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
