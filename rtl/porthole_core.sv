module porthole_core (
  input  logic core_clk,
  input  logic link_clk,
  input  logic cam_pclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // camera
  input  logic [15:0] cam_data,
  input  logic cam_hsync,
  input  logic cam_vsync,
  input  logic cam_de,

  // downstream link
  output logic [19:0] link_txd,
  output logic link_txclk,

  // upstream link
  input  logic [3:0] up_rxd,
  output logic up_clk,

  // rmii
  output logic rmii_ref_clk,
  output logic [1:0] rmii_txd,
  output logic rmii_tx_en,
  input  logic [1:0] rmii_rxd,
  input  logic rmii_crs_dv,
  input  logic rmii_rx_er,

  // spi
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,

  // i2s
  input  logic i2s_bclk,
  input  logic i2s_ws,
  input  logic i2s_sd,

  // i2c, the pad drives low while oe is high
  input  logic i2c_scl_in,
  input  logic i2c_sda_in,
  output logic i2c_scl_oe,
  output logic i2c_sda_oe,

  // gpio
  input  logic [3:0] gpio_in,
  output logic [3:0] gpio_out,
  output logic [3:0] gpio_oe
);

  // clocks and resets
  logic pix_clk;
  logic link_domain_clk;
  logic ref_clk;
  logic core_rst_n;
  logic dp_rst_n;
  logic pix_rst_n;
  logic link_rst_n;
  logic ref_rst_n;

  logic pix_reset;
  logic link_reset;
  logic dp_reset;
  logic bist_dp_reset;

  psl_clocks_resets u_clocks_resets (
    .core_clk(core_clk),
    .pix_clk_in(cam_pclk),
    .link_clk_in(link_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pix_reset(pix_reset),
    .link_reset(link_reset),
    .dp_reset(dp_reset),
    .bist_reset(bist_dp_reset),
    .pix_clk(pix_clk),
    .link_clk(link_domain_clk),
    .ref_clk(ref_clk),
    .core_rst_n(core_rst_n),
    .dp_rst_n(dp_rst_n),
    .pix_rst_n(pix_rst_n),
    .link_rst_n(link_rst_n),
    .ref_rst_n(ref_rst_n)
  );

  assign link_txclk = link_domain_clk;
  assign rmii_ref_clk = ref_clk;
  assign up_clk = ref_clk;

  // input synchronizers
  // lines that idle high are synchronized inverted, so the reset value of a stage reads as idle
  logic spi_sck_s;
  logic spi_cs_n_s;
  logic spi_mosi_s;
  logic i2s_bclk_s;
  logic i2s_ws_s;
  logic i2s_sd_s;
  logic i2c_scl_s;
  logic i2c_sda_s;
  logic [3:0] gpio_s;
  logic [2:0] idle_high_s;

  psl_sync #(.WIDTH(2)) u_spi_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({spi_mosi, spi_sck}),
    .q({spi_mosi_s, spi_sck_s})
  );

  psl_sync #(.WIDTH(3)) u_i2s_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({i2s_sd, i2s_ws, i2s_bclk}),
    .q({i2s_sd_s, i2s_ws_s, i2s_bclk_s})
  );

  psl_sync #(.WIDTH(3)) u_idle_high_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(~{i2c_sda_in, i2c_scl_in, spi_cs_n}),
    .q(idle_high_s)
  );

  assign spi_cs_n_s = ~idle_high_s[0];
  assign i2c_scl_s = ~idle_high_s[1];
  assign i2c_sda_s = ~idle_high_s[2];

  psl_sync #(.WIDTH(4)) u_gpio_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(gpio_in),
    .q(gpio_s)
  );

  // register file
  logic [3:0] ingress_en;
  logic [15:0] budget_video;
  logic [15:0] budget_eth;
  logic [15:0] budget_audio;
  logic [7:0] gpio_reg;
  logic gpio_cmd_valid;
  logic [7:0] gpio_cmd_data;
  logic [4:0] event_mask;
  logic bist_enable;
  logic bist_busy;
  logic bist_done;
  logic bist_pass;
  logic bist_fail;
  logic latency_valid;
  logic [7:0] latency_cycles;

  logic stat_video_queued;
  logic stat_video_dropped;
  logic stat_eth_good;
  logic stat_eth_fcs_error;
  logic stat_eth_dropped;
  logic stat_up_accepted;
  logic stat_up_crc_error;
  logic stat_up_frame_dropped;
  logic stat_link_sent;
  logic stat_link_cut;
  logic stat_link_discard;
  logic stat_link_underrun;
  logic stat_event_committed;
  logic stat_event_merged;

  psl_registers u_registers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .spi_sck_s(spi_sck_s),
    .spi_cs_n_s(spi_cs_n_s),
    .spi_mosi_s(spi_mosi_s),
    .spi_miso(spi_miso),
    .pix_reset(pix_reset),
    .link_reset(link_reset),
    .dp_reset(dp_reset),
    .ingress_en(ingress_en),
    .budget_video(budget_video),
    .budget_eth(budget_eth),
    .budget_audio(budget_audio),
    .gpio_reg(gpio_reg),
    .gpio_cmd_valid(gpio_cmd_valid),
    .gpio_cmd_data(gpio_cmd_data),
    .gpio_s(gpio_s),
    .event_mask(event_mask),
    .bist_enable(bist_enable),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .latency_valid(latency_valid),
    .latency_cycles(latency_cycles),
    .stat_video_queued(stat_video_queued),
    .stat_video_dropped(stat_video_dropped),
    .stat_eth_good(stat_eth_good),
    .stat_eth_fcs_error(stat_eth_fcs_error),
    .stat_eth_dropped(stat_eth_dropped),
    .stat_up_accepted(stat_up_accepted),
    .stat_up_crc_error(stat_up_crc_error),
    .stat_up_frame_dropped(stat_up_frame_dropped),
    .stat_link_sent(stat_link_sent),
    .stat_link_cut(stat_link_cut),
    .stat_link_underrun(stat_link_underrun),
    .stat_event_committed(stat_event_committed),
    .stat_event_merged(stat_event_merged)
  );

  // memory test
  logic ingress_close;
  logic sched_idle;
  logic bist_en;
  logic [5:0] bist_a_men;
  logic [5:0] bist_a_wen;
  logic [5:0] bist_a_ren;
  logic [5:0] bist_b_men;
  logic [5:0] bist_b_wen;
  logic [5:0] bist_b_ren;
  logic [5:0][8:0] bist_a_addr;
  logic [5:0][8:0] bist_b_addr;
  logic [5:0][31:0] bist_a_wdata;
  logic [5:0][31:0] bist_b_wdata;
  logic [5:0][31:0] bist_a_rdata;
  logic [5:0][31:0] bist_b_rdata;

  psl_mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(bist_enable),
    .sched_idle(sched_idle),
    .ingress_close(ingress_close),
    .dp_reset_req(bist_dp_reset),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_fail),
    .bist_en(bist_en),
    .a_men(bist_a_men),
    .a_wen(bist_a_wen),
    .a_ren(bist_a_ren),
    .b_men(bist_b_men),
    .b_wen(bist_b_wen),
    .b_ren(bist_b_ren),
    .a_addr(bist_a_addr),
    .b_addr(bist_b_addr),
    .a_wdata(bist_a_wdata),
    .b_wdata(bist_b_wdata),
    .a_rdata(bist_a_rdata),
    .b_rdata(bist_b_rdata)
  );

  // ingress enables
  logic video_enable;
  logic eth_enable;
  logic audio_enable;
  logic control_enable;

  assign video_enable = ingress_en[0] & ~ingress_close;
  assign eth_enable = ingress_en[1] & ~ingress_close;
  assign audio_enable = ingress_en[2] & ~ingress_close;
  assign control_enable = ingress_en[3] & ~ingress_close;

  // downstream queues, scheduler and framer
  logic [3:0][8:0] wr_base;
  logic [3:0][9:0] free_words;
  logic [3:0] desc_push;
  logic [3:0][26:0] desc_data;
  logic [3:0][4:0] desc_free;
  logic [3:0] queue_rd_en;
  logic [3:0][8:0] queue_rd_addr;
  logic [3:0][31:0] queue_rd_data;
  logic lf_wr_en;
  logic [33:0] lf_wr_data;
  logic [4:0] lf_free;
  logic lf_ready;

  psl_downstream u_downstream (
    .clk(core_clk),
    .rst_n(dp_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_base(wr_base),
    .free_words(free_words),
    .desc_push(desc_push),
    .desc_data(desc_data),
    .desc_free(desc_free),
    .rd_en(queue_rd_en),
    .rd_addr(queue_rd_addr),
    .rd_data(queue_rd_data),
    .lf_wr_en(lf_wr_en),
    .lf_wr_data(lf_wr_data),
    .lf_free(lf_free),
    .lf_ready(lf_ready),
    .budget_video(budget_video),
    .budget_eth(budget_eth),
    .budget_audio(budget_audio),
    .idle(sched_idle),
    .stat_sent(stat_link_sent),
    .stat_cut(stat_link_cut),
    .stat_discard(stat_link_discard),
    .latency_valid(latency_valid),
    .latency_cycles(latency_cycles)
  );

  // link FIFO and gearbox
  logic link_rd_en;
  logic [33:0] link_rd_data;
  logic [4:0] link_rd_level;
  logic link_rd_end_visible;
  logic link_rd_ready;
  logic [19:0] egress_txd;

  psl_link_fifo u_link_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(core_clk),
    .wr_rst_n(dp_rst_n),
    .lf_wr_en(lf_wr_en),
    .lf_wr_data(lf_wr_data),
    .lf_free(lf_free),
    .lf_ready(lf_ready),
    .rd_clk(link_domain_clk),
    .rd_rst_n(link_rst_n),
    .rd_en(link_rd_en),
    .rd_data(link_rd_data),
    .rd_level(link_rd_level),
    .rd_end_visible(link_rd_end_visible),
    .rd_ready(link_rd_ready)
  );

  psl_link_egress u_link_egress (
    .test_mode(test_mode),
    .clk(link_domain_clk),
    .rst_n(link_rst_n),
    .rd_en(link_rd_en),
    .rd_data(link_rd_data),
    .rd_level(link_rd_level),
    .rd_end_visible(link_rd_end_visible),
    .rd_ready(link_rd_ready),
    .link_txd(egress_txd),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .stat_underrun(stat_link_underrun)
  );

  // scan chain outputs replace the low link bits in test mode
  logic [7:0] scan_out;

  psl_scan_tap u_scan_tap_0 (.scan_out(scan_out[0]));
  psl_scan_tap u_scan_tap_1 (.scan_out(scan_out[1]));
  psl_scan_tap u_scan_tap_2 (.scan_out(scan_out[2]));
  psl_scan_tap u_scan_tap_3 (.scan_out(scan_out[3]));
  psl_scan_tap u_scan_tap_4 (.scan_out(scan_out[4]));
  psl_scan_tap u_scan_tap_5 (.scan_out(scan_out[5]));
  psl_scan_tap u_scan_tap_6 (.scan_out(scan_out[6]));
  psl_scan_tap u_scan_tap_7 (.scan_out(scan_out[7]));

  assign link_txd[19:8] = egress_txd[19:8];
  assign link_txd[7:0] = test_mode ? scan_out : egress_txd[7:0];

  // camera
  logic video_sram_en;
  logic [8:0] video_sram_addr;
  logic [31:0] video_sram_wdata;

  psl_video_ingress u_video_ingress (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .cam_data(cam_data),
    .cam_hsync(cam_hsync),
    .cam_vsync(cam_vsync),
    .cam_de(cam_de),
    .clk(core_clk),
    .rst_n(dp_rst_n),
    .enable(video_enable),
    .sram_en(video_sram_en),
    .sram_addr(video_sram_addr),
    .sram_wdata(video_sram_wdata),
    .wr_base(wr_base[0]),
    .free_words(free_words[0]),
    .desc_free(desc_free[0]),
    .desc_push(desc_push[0]),
    .desc_data(desc_data[0]),
    .stat_queued(stat_video_queued),
    .stat_dropped(stat_video_dropped)
  );

  // ethernet receive
  logic eth_sram_en;
  logic [8:0] eth_sram_addr;
  logic [31:0] eth_sram_wdata;

  psl_eth_ingress u_eth_ingress (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .rmii_rxd(rmii_rxd),
    .rmii_crs_dv(rmii_crs_dv),
    .rmii_rx_er(rmii_rx_er),
    .clk(core_clk),
    .rst_n(dp_rst_n),
    .enable(eth_enable),
    .sram_en(eth_sram_en),
    .sram_addr(eth_sram_addr),
    .sram_wdata(eth_sram_wdata),
    .wr_base(wr_base[1]),
    .free_words(free_words[1]),
    .desc_free(desc_free[1]),
    .desc_push(desc_push[1]),
    .desc_data(desc_data[1]),
    .stat_good(stat_eth_good),
    .stat_fcs_error(stat_eth_fcs_error),
    .stat_dropped(stat_eth_dropped)
  );

  // audio
  logic audio_sram_en;
  logic [7:0] audio_sram_addr;
  logic [31:0] audio_sram_wdata;

  psl_audio_ingress u_audio_ingress (
    .clk(core_clk),
    .rst_n(dp_rst_n),
    .scan_en(scan_en),
    .enable(audio_enable),
    .i2s_bclk_s(i2s_bclk_s),
    .i2s_ws_s(i2s_ws_s),
    .i2s_sd_s(i2s_sd_s),
    .sram_en(audio_sram_en),
    .sram_addr(audio_sram_addr),
    .sram_wdata(audio_sram_wdata),
    .wr_base(wr_base[2]),
    .free_words(free_words[2]),
    .desc_free(desc_free[2]),
    .desc_push(desc_push[2]),
    .desc_data(desc_data[2])
  );

  // i2c and gpio events
  logic control_sram_en;
  logic [7:0] control_sram_addr;
  logic [15:0] control_sram_wdata;

  psl_event_ingress u_event_ingress (
    .clk(core_clk),
    .rst_n(dp_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(control_enable),
    .gpio_s(gpio_s),
    .i2c_scl_s(i2c_scl_s),
    .i2c_sda_s(i2c_sda_s),
    .event_mask(event_mask),
    .bist_active(bist_enable),
    .sram_en(control_sram_en),
    .sram_addr(control_sram_addr),
    .sram_wdata(control_sram_wdata),
    .wr_base(wr_base[3]),
    .free_words(free_words[3]),
    .desc_free(desc_free[3]),
    .desc_push(desc_push[3]),
    .desc_data(desc_data[3]),
    .stat_committed(stat_event_committed),
    .stat_merged(stat_event_merged)
  );

  // upstream
  logic ue_wr_en;
  logic [8:0] ue_wr_addr;
  logic [31:0] ue_wr_data;
  logic ue_rd_en;
  logic [8:0] ue_rd_addr;
  logic [31:0] ue_rd_data;
  logic uc_wr_en;
  logic [7:0] uc_wr_addr;
  logic [15:0] uc_wr_data;
  logic uc_rd_en;
  logic [7:0] uc_rd_addr;
  logic [15:0] uc_rd_data;
  logic i2c_scl_low;
  logic i2c_sda_low;

  psl_upstream u_upstream (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .up_rxd(up_rxd),
    .rmii_txd(rmii_txd),
    .rmii_tx_en(rmii_tx_en),
    .clk(core_clk),
    .rst_n(dp_rst_n),
    .hold(bist_en),
    .ue_wr_en(ue_wr_en),
    .ue_wr_addr(ue_wr_addr),
    .ue_wr_data(ue_wr_data),
    .ue_rd_en(ue_rd_en),
    .ue_rd_addr(ue_rd_addr),
    .ue_rd_data(ue_rd_data),
    .uc_wr_en(uc_wr_en),
    .uc_wr_addr(uc_wr_addr),
    .uc_wr_data(uc_wr_data),
    .uc_rd_en(uc_rd_en),
    .uc_rd_addr(uc_rd_addr),
    .uc_rd_data(uc_rd_data),
    .gpio_cmd_valid(gpio_cmd_valid),
    .gpio_cmd_data(gpio_cmd_data),
    .i2c_scl_low(i2c_scl_low),
    .i2c_sda_low(i2c_sda_low),
    .i2c_scl_s(i2c_scl_s),
    .i2c_sda_s(i2c_sda_s),
    .stat_accepted(stat_up_accepted),
    .stat_crc_error(stat_up_crc_error),
    .stat_frame_dropped(stat_up_frame_dropped)
  );

  assign i2c_scl_oe = i2c_scl_low;
  assign i2c_sda_oe = i2c_sda_low;

  // gpio pins, with pass and fail on pins 3 and 2 while the memory test is enabled
  always_comb begin
    gpio_out = gpio_reg[3:0];
    gpio_oe = gpio_reg[7:4];
    if (bist_enable) begin
      gpio_out[3] = bist_pass;
      gpio_out[2] = bist_fail;
      gpio_oe[3:2] = 2'b11;
    end
  end

  // queue memories, indexed as the memory test numbers them
  logic [15:0] control_a_rdata;
  logic [15:0] control_b_rdata;
  logic [15:0] up_control_a_rdata;

  psl_sram_2p #(.WORDS(512), .BITS(32)) u_sram_video (
    .clk(core_clk),
    .scan_en(scan_en),
    .a_en(video_sram_en),
    .a_addr(video_sram_addr),
    .a_wdata(video_sram_wdata),
    .b_en(queue_rd_en[0]),
    .b_addr(queue_rd_addr[0]),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men[0]),
    .bist_a_wen(bist_a_wen[0]),
    .bist_a_ren(bist_a_ren[0]),
    .bist_a_addr(bist_a_addr[0]),
    .bist_a_wdata(bist_a_wdata[0]),
    .bist_b_men(bist_b_men[0]),
    .bist_b_wen(bist_b_wen[0]),
    .bist_b_ren(bist_b_ren[0]),
    .bist_b_addr(bist_b_addr[0]),
    .bist_b_wdata(bist_b_wdata[0]),
    .a_rdata(bist_a_rdata[0]),
    .b_rdata(queue_rd_data[0])
  );

  assign bist_b_rdata[0] = queue_rd_data[0];

  psl_sram_2p #(.WORDS(512), .BITS(32)) u_sram_eth (
    .clk(core_clk),
    .scan_en(scan_en),
    .a_en(eth_sram_en),
    .a_addr(eth_sram_addr),
    .a_wdata(eth_sram_wdata),
    .b_en(queue_rd_en[1]),
    .b_addr(queue_rd_addr[1]),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men[1]),
    .bist_a_wen(bist_a_wen[1]),
    .bist_a_ren(bist_a_ren[1]),
    .bist_a_addr(bist_a_addr[1]),
    .bist_a_wdata(bist_a_wdata[1]),
    .bist_b_men(bist_b_men[1]),
    .bist_b_wen(bist_b_wen[1]),
    .bist_b_ren(bist_b_ren[1]),
    .bist_b_addr(bist_b_addr[1]),
    .bist_b_wdata(bist_b_wdata[1]),
    .a_rdata(bist_a_rdata[1]),
    .b_rdata(queue_rd_data[1])
  );

  assign bist_b_rdata[1] = queue_rd_data[1];

  psl_sram_2p #(.WORDS(256), .BITS(32)) u_sram_audio (
    .clk(core_clk),
    .scan_en(scan_en),
    .a_en(audio_sram_en),
    .a_addr(audio_sram_addr),
    .a_wdata(audio_sram_wdata),
    .b_en(queue_rd_en[2]),
    .b_addr(queue_rd_addr[2][7:0]),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men[2]),
    .bist_a_wen(bist_a_wen[2]),
    .bist_a_ren(bist_a_ren[2]),
    .bist_a_addr(bist_a_addr[2][7:0]),
    .bist_a_wdata(bist_a_wdata[2]),
    .bist_b_men(bist_b_men[2]),
    .bist_b_wen(bist_b_wen[2]),
    .bist_b_ren(bist_b_ren[2]),
    .bist_b_addr(bist_b_addr[2][7:0]),
    .bist_b_wdata(bist_b_wdata[2]),
    .a_rdata(bist_a_rdata[2]),
    .b_rdata(queue_rd_data[2])
  );

  assign bist_b_rdata[2] = queue_rd_data[2];

  psl_sram_2p #(.WORDS(256), .BITS(16)) u_sram_control (
    .clk(core_clk),
    .scan_en(scan_en),
    .a_en(control_sram_en),
    .a_addr(control_sram_addr),
    .a_wdata(control_sram_wdata),
    .b_en(queue_rd_en[3]),
    .b_addr(queue_rd_addr[3][7:0]),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men[3]),
    .bist_a_wen(bist_a_wen[3]),
    .bist_a_ren(bist_a_ren[3]),
    .bist_a_addr(bist_a_addr[3][7:0]),
    .bist_a_wdata(bist_a_wdata[3][15:0]),
    .bist_b_men(bist_b_men[3]),
    .bist_b_wen(bist_b_wen[3]),
    .bist_b_ren(bist_b_ren[3]),
    .bist_b_addr(bist_b_addr[3][7:0]),
    .bist_b_wdata(bist_b_wdata[3][15:0]),
    .a_rdata(control_a_rdata),
    .b_rdata(control_b_rdata)
  );

  assign queue_rd_data[3] = {16'd0, control_b_rdata};
  assign bist_a_rdata[3] = {16'd0, control_a_rdata};
  assign bist_b_rdata[3] = {16'd0, control_b_rdata};

  psl_sram_2p #(.WORDS(512), .BITS(32)) u_sram_up_eth (
    .clk(core_clk),
    .scan_en(scan_en),
    .a_en(ue_wr_en),
    .a_addr(ue_wr_addr),
    .a_wdata(ue_wr_data),
    .b_en(ue_rd_en),
    .b_addr(ue_rd_addr),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men[4]),
    .bist_a_wen(bist_a_wen[4]),
    .bist_a_ren(bist_a_ren[4]),
    .bist_a_addr(bist_a_addr[4]),
    .bist_a_wdata(bist_a_wdata[4]),
    .bist_b_men(bist_b_men[4]),
    .bist_b_wen(bist_b_wen[4]),
    .bist_b_ren(bist_b_ren[4]),
    .bist_b_addr(bist_b_addr[4]),
    .bist_b_wdata(bist_b_wdata[4]),
    .a_rdata(bist_a_rdata[4]),
    .b_rdata(ue_rd_data)
  );

  assign bist_b_rdata[4] = ue_rd_data;

  psl_sram_2p #(.WORDS(256), .BITS(16)) u_sram_up_control (
    .clk(core_clk),
    .scan_en(scan_en),
    .a_en(uc_wr_en),
    .a_addr(uc_wr_addr),
    .a_wdata(uc_wr_data),
    .b_en(uc_rd_en),
    .b_addr(uc_rd_addr),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men[5]),
    .bist_a_wen(bist_a_wen[5]),
    .bist_a_ren(bist_a_ren[5]),
    .bist_a_addr(bist_a_addr[5][7:0]),
    .bist_a_wdata(bist_a_wdata[5][15:0]),
    .bist_b_men(bist_b_men[5]),
    .bist_b_wen(bist_b_wen[5]),
    .bist_b_ren(bist_b_ren[5]),
    .bist_b_addr(bist_b_addr[5][7:0]),
    .bist_b_wdata(bist_b_wdata[5][15:0]),
    .a_rdata(up_control_a_rdata),
    .b_rdata(uc_rd_data)
  );

  assign bist_a_rdata[5] = {16'd0, up_control_a_rdata};
  assign bist_b_rdata[5] = {16'd0, uc_rd_data};

endmodule
