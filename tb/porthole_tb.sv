`timescale 1ns / 1ps

module porthole_tb;

  import psl_tb_pkg::*;

  // clocks and reset
  real core_period = 8.696;
  real link_period = 10.0;
  real pix_period = 10.417;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic cam_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic started = 1'b0;

  // core_hold stops core_clk low, and its release gives a rising edge at once
  logic core_hold = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.696;
    end
    forever begin
      #(core_period / 2.0);
      if (!core_clk && core_hold) begin
        wait (!core_hold);
      end
      core_clk = ~core_clk;
    end
  end

  // link_hold stops link_clk low, and its release gives a rising edge at once
  logic link_hold = 1'b0;

  initial begin
    #1.3;
    forever begin
      #(link_period / 2.0);
      if (!link_clk && link_hold) begin
        wait (!link_hold);
      end
      link_clk = ~link_clk;
    end
  end

  initial begin
    #2.7;
    forever begin
      #(pix_period / 2.0);
      cam_pclk = ~cam_pclk;
    end
  end

  // chip pins
  logic [15:0] cam_data;
  logic cam_hsync;
  logic cam_vsync;
  logic cam_de;
  wire [19:0] link_txd;
  wire link_txclk;
  logic [3:0] up_rxd;
  wire up_clk;
  logic i2s_bclk;
  logic i2s_ws;
  logic i2s_sd;
  wire i2c_scl;
  wire i2c_sda;
  wire [3:0] gpio;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire rmii_ref_clk;
  wire [1:0] rmii_txd;
  wire rmii_tx_en;
  logic [1:0] rmii_rxd;
  logic rmii_crs_dv;
  logic rmii_rx_er;

  // gpio pins are pulled up and driven by the bench only where it says so
  logic [3:0] gpio_drive = 4'b1111;
  logic [3:0] gpio_value = 4'b0000;

  for (genvar i = 0; i < 4; i++) begin : g_gpio
    pullup (gpio[i]);
    assign gpio[i] = gpio_drive[i] ? gpio_value[i] : 1'bz;
  end

  porthole dut (
    .cam_data(cam_data),
    .cam_hsync(cam_hsync),
    .cam_vsync(cam_vsync),
    .cam_de(cam_de),
    .cam_pclk(cam_pclk),
    .link_txd(link_txd),
    .link_txclk(link_txclk),
    .up_rxd(up_rxd),
    .up_clk(up_clk),
    .i2s_bclk(i2s_bclk),
    .i2s_ws(i2s_ws),
    .i2s_sd(i2s_sd),
    .i2c_scl(i2c_scl),
    .i2c_sda(i2c_sda),
    .gpio(gpio),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .core_clk(core_clk),
    .link_clk(link_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(scan_en),
    .rmii_ref_clk(rmii_ref_clk),
    .rmii_txd(rmii_txd),
    .rmii_tx_en(rmii_tx_en),
    .rmii_rxd(rmii_rxd),
    .rmii_crs_dv(rmii_crs_dv),
    .rmii_rx_er(rmii_rx_er)
  );

  // models
  logic link_cut_allowed = 1'b0;
  logic link_close_allowed = 1'b0;
  logic [31:0] packet_words [64];
  int packet_length;
  longint packet_start;
  int packet_cycles;
  int packet_number;
  int link_aborted;
  int link_closed;
  longint link_symbols;
  longint link_busy;
  longint link_last_start;

  psl_tb_link_monitor u_link (
    .clk(link_txclk),
    .active(started),
    .link_txd(link_txd),
    .cut_allowed(link_cut_allowed),
    .close_allowed(link_close_allowed),
    .packet_words(packet_words),
    .packet_length(packet_length),
    .packet_start(packet_start),
    .packet_cycles(packet_cycles),
    .packet_number(packet_number),
    .aborted_count(link_aborted),
    .closed_count(link_closed),
    .symbol_count(link_symbols),
    .busy_symbols(link_busy),
    .last_start(link_last_start)
  );

  psl_tb_scoreboard u_board (
    .packet_words(packet_words),
    .packet_length(packet_length),
    .packet_start(packet_start),
    .packet_cycles(packet_cycles),
    .packet_number(packet_number)
  );

  logic camera_busy;

  psl_tb_camera u_camera (
    .pclk(cam_pclk),
    .cam_data(cam_data),
    .cam_hsync(cam_hsync),
    .cam_vsync(cam_vsync),
    .cam_de(cam_de),
    .busy(camera_busy)
  );

  logic rmii_cut_allowed = 1'b0;
  logic rmii_close_allowed = 1'b0;
  logic rmii_rx_busy;
  int rmii_tx_frames;
  int rmii_tx_cut;

  psl_tb_rmii_phy u_rmii (
    .ref_clk(rmii_ref_clk),
    .active(started),
    .rxd(rmii_rxd),
    .crs_dv(rmii_crs_dv),
    .rx_er(rmii_rx_er),
    .txd(rmii_txd),
    .tx_en(rmii_tx_en),
    .cut_allowed(rmii_cut_allowed),
    .close_allowed(rmii_close_allowed),
    .rx_busy(rmii_rx_busy),
    .tx_frames(rmii_tx_frames),
    .tx_cut(rmii_tx_cut)
  );

  // edges of rmii_tx_en, for the positions of link resets in a transmit frame
  int rmii_tx_starts = 0;
  realtime rmii_tx_rise = 0;
  realtime rmii_tx_fall = 0;

  always @(posedge rmii_tx_en) begin
    rmii_tx_starts++;
    rmii_tx_rise = $realtime;
  end

  always @(negedge rmii_tx_en) begin
    rmii_tx_fall = $realtime;
  end

  logic up_busy;

  psl_tb_up_source u_up (
    .up_clk(up_clk),
    .up_rxd(up_rxd),
    .busy(up_busy)
  );

  int audio_pair;

  psl_tb_i2s u_i2s (
    .bclk(i2s_bclk),
    .ws(i2s_ws),
    .sd(i2s_sd),
    .pair_started(audio_pair)
  );

  int i2c_bytes;
  logic [7:0] i2c_last_byte;

  psl_tb_i2c_slave u_i2c (
    .scl(i2c_scl),
    .sda(i2c_sda),
    .byte_count(i2c_bytes),
    .last_byte(i2c_last_byte)
  );

  psl_tb_spi_master u_spi (
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  // model glue
  logic audio_expected = 1'b0;

  always @(audio_pair) begin
    if (audio_expected && audio_pair >= 0) begin
      u_board.expect_audio(audio_pair, 0);
    end
  end

  always @(gpio) begin
    u_board.gpio_change(gpio);
  end

  always @(i2c_bytes) begin
    u_board.i2c_byte(i2c_last_byte);
  end

  // forwarded clocks keep their period, soft resets included
  logic clocks_checked = 1'b0;
  realtime rmii_clock_edge = 0;
  realtime up_clock_edge = 0;
  realtime link_clock_edge = 0;

  always @(posedge rmii_ref_clk) begin
    if (clocks_checked && rmii_clock_edge > 0 &&
        ($realtime - rmii_clock_edge < 2.0 * link_period - 0.01 ||
         $realtime - rmii_clock_edge > 2.0 * link_period + 0.01)) begin
      fail($sformatf("rmii_ref_clk period %0.3f ns", $realtime - rmii_clock_edge));
    end
    rmii_clock_edge = $realtime;
  end

  always @(posedge up_clk) begin
    if (clocks_checked && up_clock_edge > 0 &&
        ($realtime - up_clock_edge < 2.0 * link_period - 0.01 ||
         $realtime - up_clock_edge > 2.0 * link_period + 0.01)) begin
      fail($sformatf("up_clk period %0.3f ns", $realtime - up_clock_edge));
    end
    up_clock_edge = $realtime;
  end

  always @(posedge link_txclk) begin
    if (clocks_checked && link_clock_edge > 0 &&
        ($realtime - link_clock_edge < link_period - 0.01 ||
         $realtime - link_clock_edge > link_period + 0.01)) begin
      fail($sformatf("link_txclk period %0.3f ns", $realtime - link_clock_edge));
    end
    link_clock_edge = $realtime;
  end

  always @(posedge core_clk) begin
    if (clocks_checked && ($realtime - rmii_clock_edge > 3.0 * link_period ||
                           $realtime - up_clock_edge > 3.0 * link_period ||
                           $realtime - link_clock_edge > 2.0 * link_period)) begin
      fail("a forwarded clock stopped");
      rmii_clock_edge = $realtime;
      up_clock_edge = $realtime;
      link_clock_edge = $realtime;
    end
  end

  // phase of the divided clock: low while rst_n is low, then rising on the third rising edge of
  // link_clk after rst_n rises and on every second one after that. link_clk edges are counted
  // from the first one that sees rst_n high
  realtime reset_asserted = 0;
  realtime reset_released = 0;
  int link_rises = 0;
  realtime link_rise_at = 0;
  realtime divided_first_rise = 0;
  int rmii_clock_rises = 0;
  int up_clock_rises = 0;

  always @(posedge link_clk) begin
    if (rst_n === 1'b1) begin
      link_rises++;
      link_rise_at = $realtime;
    end
  end

  function automatic void divided_rise(input string pin, inout int rises);
    // a netlist starts from random flop values, which its first link_clk edges clear
    if (rst_n !== 1'b1) begin
      if ($realtime - reset_asserted > 3.0 * link_period) begin
        fail($sformatf("%s rises while rst_n is low", pin));
      end
      return;
    end
    rises++;
    if (rises == 1) begin
      divided_first_rise = $realtime;
    end
    if (link_rises != 2 * rises + 1 || $realtime - link_rise_at > 0.01) begin
      fail($sformatf("%s rise %0d comes %0.3f ns after link_clk rising edge %0d since the reset, not on edge %0d",
                     pin, rises, $realtime - link_rise_at, link_rises, 2 * rises + 1));
    end
  endfunction

  always @(posedge rmii_ref_clk) begin
    divided_rise("rmii_ref_clk", rmii_clock_rises);
  end

  always @(posedge up_clk) begin
    divided_rise("up_clk", up_clock_rises);
  end

  task automatic check_divided_low(input string when);
    if (rmii_ref_clk !== 1'b0 || up_clk !== 1'b0) begin
      fail($sformatf("rmii_ref_clk %b and up_clk %b %s; both must be low", rmii_ref_clk, up_clk, when));
    end
  endtask

  // nothing but idle symbols while link_quiet is set
  logic link_quiet = 1'b0;
  int quiet_violations = 0;

  always @(negedge link_clk) begin
    if (link_quiet && link_txd !== 20'h0) begin
      quiet_violations++;
      if (quiet_violations == 1) begin
        fail($sformatf("link: symbol %05h while the link must be quiet", link_txd));
      end
    end
  end

  // event on a gpio pin to the last symbol of its lone control packet: synchronizer, merge window,
  // queue write, 12 cycles to the link FIFO, end mark seen by the link side and 7 symbols. the
  // bound stays well below the 1 us between lone events, which a packet held for more words exceeds
  localparam int LONE_CONTROL_NS = 800;

  // end of a link reset (last spi edge) to the preamble of the next committed rmii transmit frame:
  // the gap of 12 byte times (960 ns), plus the reset and read latency
  localparam int RMII_RESTART_NS = 1600;

  // run control
  string test_name;
  longint watchdog_ns = 3_000_000;
  longint test_started_ns = 0;
  logic finished = 1'b0;

  task automatic finish_test();
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  initial begin
    #1;
    forever begin
      #1000;
      if (!finished && $time - test_started_ns > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0d ns", test_name, $time));
        finish_test();
      end
      if (!finished && error_count >= error_limit) begin
        note("too many errors, stopping");
        finish_test();
      end
    end
  end

  // registers
  task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
    u_spi.write(address, data);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
    u_spi.read(address, data);
  endtask

  task automatic reg_check(input logic [6:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] value;
    u_spi.read(address, value);
    if (((value ^ expected) & mask) != 32'h0) begin
      fail($sformatf("register %02h (%s) reads %08h, expected %08h under mask %08h", address, what,
                     value, expected, mask));
    end
  endtask

  // the 40th SPI edge of the last write, when it takes effect
  task automatic write_edge(input logic [6:0] address, input logic [31:0] data);
    int edges;
    edges = u_spi.final_edges;
    fork
      reg_write(address, data);
    join_none
    wait (u_spi.final_edges != edges);
  endtask

  // background traffic
  logic video_on = 1'b0;
  logic video_hold = 1'b0;
  int video_frame = 0;
  int video_lines = 6;
  int video_pixels [8] = '{496, 496, 496, 496, 496, 496, 496, 496};

  logic eth_on = 1'b0;
  logic eth_hold = 1'b0;
  int eth_frame = 0;
  int eth_lengths [$] = '{60, 200, 60, 500, 61, 130, 62, 303};
  int eth_index = 0;

  logic up_on = 1'b0;
  logic up_hold = 1'b0;
  int up_frame = 0;
  int up_lengths [$] = '{60, 300, 63, 700, 101};
  int up_index = 0;

  logic gpio_on = 1'b0;
  int gpio_interval = 2000;
  int gpio_pins [2] = '{0, 1};
  int gpio_events = 0;
  int group_next = 100;

  task automatic camera_frame(input int lines, input int pixels [8], input int group);
    for (int line = 0; line < lines; line++) begin
      u_board.expect_video_line(video_frame, line, pixels[line % 8], group);
    end
    video_frame++;
    u_camera.send_frame(video_frame - 1, lines, pixels);
  endtask

  initial begin
    forever begin
      wait (video_on && !video_hold && !camera_busy);
      camera_frame(video_lines, video_pixels, 0);
      repeat (16) @(posedge cam_pclk);
    end
  end

  // rmii receive: frames of eth_byte(frame, i)
  task automatic eth_send(input int length, input int fcs, input int error_at, input int group,
                          input logic good, input int toggle_bytes = 0);
    for (int i = 0; i < length; i++) begin
      u_rmii.frame[i] = eth_byte(eth_frame, i);
      if (good) begin
        u_board.expect_eth_byte(u_rmii.frame[i]);
      end
    end
    if (good) begin
      u_board.expect_eth_frame(length, group);
    end
    eth_frame++;
    u_rmii.send(length, fcs, error_at, toggle_bytes);
  endtask

  initial begin
    forever begin
      wait (eth_on && !eth_hold && !rmii_rx_busy);
      eth_send(eth_lengths[eth_index % eth_lengths.size()], 0, -1, 0, 1'b1);
      eth_index++;
    end
  end

  // upstream ethernet, paced to the rmii transmit line rate
  task automatic up_send(input int length, input int bad_packet, input int skip_packet,
                         input logic good);
    if (good) begin
      for (int i = 0; i < length; i++) begin
        u_rmii.expect_byte(up_byte(up_frame, i));
      end
      u_rmii.expect_frame(length);
    end
    u_up.push_eth_frame(up_frame, length, bad_packet, skip_packet);
    up_frame++;
  endtask

  initial begin
    int length;
    forever begin
      wait (up_on && !up_hold);
      length = up_lengths[up_index % up_lengths.size()];
      up_index++;
      up_send(length, -1, -1, 1'b1);
      #((length + 24) * 80);
    end
  end

  initial begin
    forever begin
      wait (gpio_on);
      #(gpio_interval);
      if (gpio_on) begin
        gpio_value[gpio_pins[gpio_events % 2]] = ~gpio_value[gpio_pins[gpio_events % 2]];
        gpio_events++;
      end
    end
  end

  task automatic start_audio(input real half_period);
    u_i2s.half_period = half_period;
    audio_expected = 1'b1;
    fork
      u_i2s.start(0);
    join_none
  endtask

  task automatic stop_sources();
    video_on = 1'b0;
    eth_on = 1'b0;
    up_on = 1'b0;
    gpio_on = 1'b0;
    u_i2s.run = 1'b0;
  endtask

  // wait for every queued packet and frame, then check that nothing is missing
  task automatic drain(input int limit_ns);
    longint deadline;
    stop_sources();
    wait (!camera_busy && !rmii_rx_busy);
    deadline = $time + limit_ns;
    while ($time < deadline && (u_board.queued(CLASS_VIDEO) > 0 || u_board.queued(CLASS_ETH) > 0 ||
                             u_board.queued(CLASS_AUDIO) > 0 || u_rmii.pending() > 0 ||
                             u_up.queued() > 0)) begin
      #500;
    end
    #3000;
    u_board.final_check(test_name);
    if (u_rmii.pending() > 0) begin
      fail($sformatf("%s: %0d rmii transmit frames never came", test_name, u_rmii.pending()));
    end
  endtask

  task automatic report_traffic();
    note($sformatf("traffic: video %0d packets (lost %0d), ethernet %0d packets in %0d frames (lost %0d), audio %0d (lost %0d), control %0d",
                   u_board.received[CLASS_VIDEO], u_board.lost[CLASS_VIDEO],
                   u_board.received[CLASS_ETH], u_board.eth_frames, u_board.lost[CLASS_ETH],
                   u_board.received[CLASS_AUDIO], u_board.lost[CLASS_AUDIO],
                   u_board.received[CLASS_CONTROL]));
    note($sformatf("link: %0d fragments, %0d cuts, %0d of %0d symbols busy; rmii transmit %0d frames, %0d cut",
                   u_board.fragments, u_board.cuts, link_busy, link_symbols, rmii_tx_frames,
                   rmii_tx_cut));
  endtask

  task automatic reset_chip();
    rst_n = 1'b0;
    reset_asserted = $realtime;
    link_rises = 0;
    rmii_clock_rises = 0;
    up_clock_rises = 0;
    #(3.0 * link_period + 0.1);
    check_divided_low("three link_clk periods into the reset");
    #(203.1 - 3.0 * link_period - 0.1);
    check_divided_low("when rst_n rises");
    rst_n = 1'b1;
    reset_released = $realtime;
    #500;
    started = 1'b1;
    #500;
    clocks_checked = 1'b1;
    if (rmii_clock_rises == 0 || up_clock_rises == 0) begin
      fail("rmii_ref_clk or up_clk never rose after the reset");
    end else begin
      note($sformatf("rmii_ref_clk and up_clk first rose %0.1f ns after rst_n",
                     divided_first_rise - reset_released));
    end
  endtask

  // crc of the bench against the reference model's vectors
  logic [31:0] crc_vectors [4096];

  task automatic check_crc_vectors();
    int index;
    int count;
    int records;
    logic [31:0] crc;

    foreach (crc_vectors[i]) crc_vectors[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/crc_words.mem", crc_vectors);
    index = 0;
    records = 0;
    while (index < 4096 && crc_vectors[index] != 32'h0 && crc_vectors[index] < 32'd1024) begin
      count = int'(crc_vectors[index]);
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < count; i++) begin
        crc = crc_word(crc, crc_vectors[index + 1 + i]);
      end
      if (~crc != crc_vectors[index + 1 + count]) begin
        fail($sformatf("crc vector %0d: bench gives %08h, model %08h", records, ~crc,
                       crc_vectors[index + 1 + count]));
      end
      index += count + 2;
      records++;
    end
    if (records == 0 || index >= 4096 || crc_vectors[index] != 32'h0) begin
      fail("tests/cases/crc_words.mem is missing or malformed");
    end
  endtask

  // no link underrun without a reset. the last of three reads starts a core cycle later, so that the
  // field is sampled at both cycle parities
  task automatic check_no_underrun(input string what);
    logic [31:0] value;
    for (int i = 0; i < 3; i++) begin
      if (i == 2) begin
        #(core_period);
      end
      reg_read(REG_LINK_STATUS, value);
      if (value[31:24] != 8'h0) begin
        fail($sformatf("LINK_STATUS %08h counts underruns %s", value, what));
      end
    end
  endtask

  // status registers against the bench's own counts
  task automatic check_status(input logic lossless);
    logic [31:0] value;

    reg_read(REG_VIDEO_STATUS, value);
    note($sformatf("VIDEO_STATUS %08h", value));
    if (lossless && value[15:0] != 16'(u_board.received[CLASS_VIDEO])) begin
      fail($sformatf("VIDEO_STATUS queued %0d, %0d video packets arrived", value[15:0],
                     u_board.received[CLASS_VIDEO]));
    end
    if (lossless && value[31:16] != 16'h0) begin
      fail($sformatf("VIDEO_STATUS counts %0d dropped packets", value[31:16]));
    end

    reg_read(REG_ETH_STATUS, value);
    note($sformatf("ETH_STATUS %08h", value));
    if (lossless && value[15:0] != 16'(u_board.eth_frames)) begin
      fail($sformatf("ETH_STATUS queued %0d, %0d frames arrived", value[15:0], u_board.eth_frames));
    end
    if (lossless && value[31:16] != 16'h0) begin
      fail($sformatf("ETH_STATUS counts errors or drops: %08h", value));
    end

    reg_read(REG_UP_STATUS, value);
    note($sformatf("UP_STATUS %08h", value));
    if (lossless && value[15:0] != 16'(u_up.packets_sent)) begin
      fail($sformatf("UP_STATUS accepted %0d, %0d packets sent", value[15:0], u_up.packets_sent));
    end
    if (lossless && value[31:16] != 16'h0) begin
      fail($sformatf("UP_STATUS counts errors or drops: %08h", value));
    end

    reg_read(REG_LINK_STATUS, value);
    note($sformatf("LINK_STATUS %08h", value));
    if (lossless && value[15:0] != 16'(u_board.fragments - u_board.cuts)) begin
      fail($sformatf("LINK_STATUS sent %0d, %0d packets arrived", value[15:0],
                     u_board.fragments - u_board.cuts));
    end
    if (lossless && value[23:16] != 8'(u_board.cuts)) begin
      fail($sformatf("LINK_STATUS cut %0d, %0d cuts arrived", value[23:16], u_board.cuts));
    end
    if (lossless) begin
      check_no_underrun("in lossless traffic");
    end

    reg_read(REG_EVENT_STATUS, value);
    note($sformatf("EVENT_STATUS %08h", value));
    if (lossless && value[15:0] != 16'(u_board.control_packets)) begin
      fail($sformatf("EVENT_STATUS committed %0d, %0d control packets arrived", value[15:0],
                     u_board.control_packets));
    end
  endtask

  task automatic latency_figure(input logic print);
    logic [31:0] value;
    reg_read(REG_LATENCY, value);
    if (value[7:0] == 8'd0 || value[7:0] > 8'd12) begin
      fail($sformatf("LATENCY reads %0d cycles", value[7:0]));
    end
    if (print) begin
      $display("FIGURE control_latency_cycles %0d", value[7:0]);
    end else begin
      note($sformatf("worst control latency %0d cycles", value[7:0]));
    end
  endtask

  // peak workload
  task automatic test_workload();
    int work_ns;
    longint busy_start;
    longint symbols_start;

    work_ns = 150000;
    if ($value$plusargs("work_ns=%d", work_ns)) begin
      note($sformatf("workload of %0d ns", work_ns));
    end
    watchdog_ns = work_ns + 200000;
    gpio_drive = 4'b1111;
    video_lines = 6;
    video_pixels = '{496, 496, 496, 496, 496, 496, 496, 496};
    start_audio(162.76);
    video_on = 1'b1;
    eth_on = 1'b1;
    up_on = 1'b1;
    gpio_on = 1'b1;
    gpio_interval = 2000;
    u_up.push_command(16'h0002, 16'h0050, 16'h00C3, 16'h0000, 32'h0);
    #10000;
    busy_start = link_busy;
    symbols_start = link_symbols;
    #(work_ns - 10000);
    note($sformatf("link busy %0d of %0d symbols while the sources run", link_busy - busy_start,
                   link_symbols - symbols_start));
    drain(100000);
    report_traffic();

    $display("FIGURE video_packet_link_cycles %0d", u_board.video_worst_cycles);
    note($sformatf("video packets: %0d uncut, %0d cut", u_board.video_uncut, u_board.video_cut));
    if (u_board.video_uncut < 10) begin
      fail($sformatf("only %0d uncut video packets", u_board.video_uncut));
    end
    latency_figure(1'b1);
    check_status(1'b1);
  endtask

  // one soft reset in mid-traffic, then an access in the first cycles after it ends
  task automatic test_reset(input int kind);
    logic [31:0] reset_bit;
    logic [3:0] classes;
    int offsets [8] = '{0, 2, 4, 5, 6, 7, 8, 10};
    int hits;
    int hit_before;
    int group;
    int last_group;
    int video_lost_before;
    logic [31:0] value;

    watchdog_ns = 600000;
    reset_bit = 32'h1 << kind;
    classes = (kind == 0) ? 4'b0001 : 4'b1111;
    gpio_drive = 4'b1111;
    video_lines = 3;
    video_pixels = '{300, 301, 123, 300, 301, 123, 300, 301};
    eth_lengths = '{60, 130, 61, 90, 62};
    up_lengths = '{60, 140, 63, 100};
    start_audio(40.0);
    video_on = 1'b1;
    eth_on = 1'b1;
    up_on = 1'b1;
    gpio_on = 1'b1;
    gpio_interval = 1500;
    #15000;

    // upstream gpio commands with every output enable off, so the pins stay with the bench: one
    // before the resets, then one behind each reset, which must reach the GPIO register
    if (kind != 0) begin
      u_up.push_command(16'h0001, 16'h000A, 16'h0, 16'h0, 32'h0);
      while (u_up.queued() > 0) #100;
      #2000;
      reg_check(REG_GPIO, 32'h0A, 32'hFF, "GPIO after an upstream command");
    end

    hits = 0;
    video_lost_before = u_board.lost[CLASS_VIDEO];
    foreach (offsets[iteration]) begin
      u_board.open_loss(classes, kind != 0);
      if (kind != 0) begin
        u_rmii.open_loss();
        link_cut_allowed = (kind == 1);
        rmii_cut_allowed = (kind == 1);
        link_close_allowed = (kind == 2);
        rmii_close_allowed = (kind == 2);
      end
      hit_before = link_aborted + link_closed + rmii_tx_cut;
      write_edge(REG_CONTROL, CONTROL_RESET | reset_bit);
      #500;

      // clear the ports, still in reset, so that the access can start right at the release
      video_hold = 1'b1;
      eth_hold = 1'b1;
      up_hold = 1'b1;
      if (kind != 1) begin
        u_camera.stop = 1'b1;
      end
      wait (!camera_busy && !rmii_rx_busy);
      while (u_up.queued() > 0) #100;
      #200;
      reg_check(REG_CONTROL, CONTROL_RESET | reset_bit, 32'hFF, "CONTROL in reset");

      group = group_next;
      group_next++;
      write_edge(REG_CONTROL, CONTROL_RESET);
      case (kind)
        0: begin
          repeat (offsets[iteration]) @(posedge cam_pclk);
          fork
            camera_frame(2, '{64, 63, 64, 63, 64, 63, 64, 63}, group);
          join_none
        end
        1: begin
          repeat (offsets[iteration]) @(posedge rmii_ref_clk);
          fork
            eth_send(70, 0, -1, group, 1'b1);
          join_none
          up_send(66, -1, -1, 1'b1);
        end
        default: begin
          repeat (offsets[iteration]) @(posedge core_clk);
          gpio_value[2] = ~gpio_value[2];
          fork
            eth_send(70, 0, -1, group, 1'b1);
            camera_frame(2, '{64, 63, 64, 63, 64, 63, 64, 63}, group + 1000);
          join_none
          up_send(66, -1, -1, 1'b1);
        end
      endcase
      last_group = group;
      #1500;
      u_board.close_loss(4'b1111);
      u_rmii.close_loss();
      link_cut_allowed = 1'b0;
      rmii_cut_allowed = 1'b0;
      link_close_allowed = 1'b0;
      rmii_close_allowed = 1'b0;
      wait (!camera_busy && !rmii_rx_busy);

      // a cut access can leave a false header, whose length the deframer skips, so the command
      // follows after the longest such skip
      if (kind != 0) begin
        #11000;
        u_up.push_command(16'h0001, 16'(iteration + 1), 16'h0, 16'h0, 32'h0);
        while (u_up.queued() > 0) #100;
        #2000;
        reg_check(REG_GPIO, 32'(iteration + 1), 32'hFF,
                  "GPIO after the first upstream command behind the reset");
      end
      video_hold = 1'b0;
      eth_hold = 1'b0;
      up_hold = 1'b0;
      if (link_aborted + link_closed + rmii_tx_cut != hit_before) begin
        hits++;
      end
      #6000;
    end

    #10000;
    drain(100000);
    report_traffic();
    for (int g = last_group - 5; g <= last_group; g++) begin
      note($sformatf("access %0d: %0d packets arrived", g,
                     u_board.group_received(g) + u_board.group_received(g + 1000)));
    end
    if (u_board.group_received(last_group) + u_board.group_received(last_group + 1000) == 0) begin
      fail("the last access, well after the reset, never arrived");
    end
    case (kind)
      0: begin
        if (u_board.lost[CLASS_VIDEO] == video_lost_before) begin
          fail("the camera reset never cut a video packet");
        end
        reg_read(REG_VIDEO_STATUS, value);
        if (value[31:16] == 16'h0) begin
          fail("VIDEO_STATUS counts no dropped packet after camera resets");
        end
      end
      default: begin
        note($sformatf("%0d of %0d resets hit a packet or frame in flight", hits, $size(offsets)));
        if (hits == 0) begin
          fail("no reset hit a packet or frame in flight");
        end
      end
    endcase
    reg_check(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL");
    check_status(1'b0);
  endtask

  // write's last spi edge to the link reset in the reference domain
  localparam real RESET_AIM_NS = 40.0;

  real late_positions [] = '{9.5, 7.25, 6.0, 5.5, 4.75, 4.1, 3.6, 3.0, 2.4, 1.8, 1.1, 0.6, 0.19,
                             -0.3, -1.5, -3.5, -6.0, -8.5, -10.5, -11.8};

  // link resets aimed at byte times before the end of the FCS, negative ones into the inter-frame
  // gap. the 64-byte frame committed behind must come out whole once, after the release, and the
  // frame hit only as a bare prefix
  task automatic late_resets(input real positions []);
    int length;
    int frames_before;
    int cut_before;
    int starts_before;
    int reached [3];
    logic cut;
    longint deadline;
    realtime frame_start;
    realtime frame_end;
    realtime reset_edge;
    realtime released_at;
    realtime latency;
    real position;
    real latency_low;
    real latency_high;
    string outcome;

    reached = '{0, 0, 0};
    latency_low = 1.0e9;
    latency_high = 0.0;
    foreach (positions[step]) begin
      while (rmii_tx_en !== 1'b0 || u_rmii.pending() > 0) #100;
      length = 100 + step % 4;
      u_rmii.open_loss();
      up_send(length, -1, -1, 1'b1);
      u_rmii.close_loss();
      up_send(64, -1, -1, 1'b1);
      wait (rmii_tx_en === 1'b1);
      frame_start = $realtime;
      frame_end = frame_start + 80.0 * (12 + length);
      frames_before = rmii_tx_frames;
      cut_before = rmii_tx_cut;
      #(frame_end - frame_start - 80.0 * positions[step] - RESET_AIM_NS - 80.0 * u_spi.half_period);
      if (u_up.queued() > 0) begin
        fail($sformatf("late link reset %0d: the frame behind is not committed in time", step));
      end
      rmii_cut_allowed = 1'b1;
      write_edge(REG_CONTROL, CONTROL_RESET | 32'h2);
      reset_edge = $realtime;
      #300;
      cut = rmii_tx_cut != cut_before;
      if (cut) begin
        latency = rmii_tx_fall - reset_edge;
        position = (frame_end - rmii_tx_fall) / 80.0;
        latency_low = (latency < latency_low) ? latency : latency_low;
        latency_high = (latency > latency_high) ? latency : latency_high;
        if (latency < 0.0 || latency > 16.0 * core_period) begin
          fail($sformatf("late link reset %0d: rmii_tx_en falls %0.1f ns after the write", step,
                         latency));
        end
      end else begin
        // a reset in the last dibit after the model sampled it also leaves the frame whole
        if (rmii_tx_fall < frame_end - 1.0) begin
          position = (frame_end - rmii_tx_fall) / 80.0;
        end else begin
          position = (frame_end - reset_edge - RESET_AIM_NS) / 80.0;
        end
        if (rmii_tx_frames != frames_before + 1 || rmii_tx_fall < frame_end - 20.0 ||
            rmii_tx_fall > frame_end + 1.0) begin
          fail($sformatf("late link reset %0d neither cut the frame nor found it whole", step));
        end
      end
      write_edge(REG_CONTROL, CONTROL_RESET);
      released_at = $realtime;
      rmii_cut_allowed = 1'b0;
      if (rmii_tx_rise > frame_start) begin
        fail($sformatf("late link reset %0d: the frame behind began before the release", step));
      end
      if (cut && position > 4.0) begin
        reached[0]++;
        outcome = "cut in its data";
      end else if (cut) begin
        reached[1]++;
        outcome = "cut in its FCS";
      end else if (position < 0.0) begin
        reached[2]++;
        outcome = "whole, reset in the gap";
      end else begin
        outcome = "whole";
      end
      note($sformatf("late link reset %0d: %0.2f byte times before the end of a %0d-byte frame, %s",
                     step, position, length, outcome));

      // the committed frame comes out whole, once
      deadline = $time + 20000;
      while (u_rmii.pending() > 0 && $time < deadline) #100;
      if (u_rmii.pending() > 0) begin
        fail($sformatf("the frame behind late link reset %0d never came", step));
        u_rmii.open_loss();
        u_rmii.close_loss();
      end else if (rmii_tx_rise < released_at) begin
        fail($sformatf("the frame behind late link reset %0d was not sent after the release",
                       step));
      end
      starts_before = rmii_tx_starts;
      #2000;
      if (rmii_tx_starts != starts_before) begin
        fail($sformatf("a frame follows the one behind late link reset %0d", step));
      end
      if (rmii_tx_frames != frames_before + (cut ? 1 : 2)) begin
        fail($sformatf("late link reset %0d: %0d whole frames", step,
                       rmii_tx_frames - frames_before));
      end
    end
    note($sformatf("late link resets: %0d in the last data bytes, %0d in the FCS, %0d in the gap",
                   reached[0], reached[1], reached[2]));
    note($sformatf("rmii_tx_en fell %0.1f to %0.1f ns after the last spi edge", latency_low,
                   latency_high));
    if (reached[0] == 0 || reached[1] == 0 || reached[2] == 0) begin
      fail("the late link resets missed the data, FCS or gap of the frame");
    end
  endtask

  // soft resets swept over rmii frames. link resets land early in a transmit frame and in the first
  // words of a receive frame, then in the last bytes, the FCS and the gap of a transmit frame, each
  // with the next one committed behind it. datapath resets land on every dibit of a transmit word.
  // the frames hit may be lost or cut, but the next frame each way must arrive whole
  task automatic test_reset_rmii();
    int group;
    int cut_before;
    longint deadline;
    realtime released_at;
    realtime restart;
    realtime worst_restart;

    watchdog_ns = 1600000;
    gpio_drive = 4'b1111;
    worst_restart = 0.0;
    #3000;

    for (int step = 0; step < 12; step++) begin
      u_board.open_loss(4'b1111, 1'b1);
      u_rmii.open_loss();
      link_cut_allowed = 1'b1;
      rmii_cut_allowed = 1'b1;
      cut_before = rmii_tx_cut;
      up_send(300, -1, -1, 1'b1);
      u_rmii.close_loss();
      up_send(64, -1, -1, 1'b1);
      wait (rmii_tx_en === 1'b1);
      #(100.0 + 20.0 * step);
      group = group_next;
      group_next++;
      fork
        begin
          #(2800.0 - 80.0 * step);
          eth_send(100, 0, -1, 0, 1'b1);
          u_board.close_loss(4'b1111);
          eth_send(64, 0, -1, group, 1'b1);
        end
      join_none
      write_edge(REG_CONTROL, CONTROL_RESET | 32'h2);
      #300;
      write_edge(REG_CONTROL, CONTROL_RESET);
      released_at = $realtime;
      link_cut_allowed = 1'b0;
      wait (rmii_tx_en === 1'b0);
      rmii_cut_allowed = 1'b0;
      if (rmii_tx_cut == cut_before) begin
        fail($sformatf("link reset %0d missed the rmii transmit frame", step));
      end

      // the transmit reader drops the rest of the cut frame, so the committed frame behind it
      // starts one inter-frame gap after the reset
      deadline = $time + 20000;
      while (rmii_tx_en !== 1'b1 && $time < deadline) #10;
      restart = $realtime - released_at;
      if (restart > worst_restart) begin
        worst_restart = restart;
      end
      if (restart > RMII_RESTART_NS) begin
        fail($sformatf("rmii transmit restarts %0.1f ns after link reset %0d ends", restart, step));
      end
      while ((u_rmii.pending() > 0 || u_board.group_received(group) == 0) && $time < deadline) begin
        #200;
      end
      if (u_rmii.pending() > 0) begin
        fail($sformatf("the rmii transmit frame queued behind link reset %0d never came", step));
      end
      if (u_board.group_received(group) == 0) begin
        fail($sformatf("the rmii receive frame behind link reset %0d never arrived", step));
      end
    end

    // late link resets
    late_resets(late_positions);

    for (int step = 0; step < 16; step++) begin
      u_board.open_loss(4'b1111, 1'b1);
      u_rmii.open_loss();
      link_close_allowed = 1'b1;
      rmii_close_allowed = 1'b1;
      cut_before = rmii_tx_cut;
      up_send(100, -1, -1, 1'b1);
      wait (rmii_tx_en === 1'b1);
      #(600.0 + 20.0 * step + 3.1);
      write_edge(REG_CONTROL, CONTROL_RESET | 32'h4);
      #300;
      reg_write(REG_CONTROL, CONTROL_RESET);
      u_board.close_loss(4'b1111);
      u_rmii.close_loss();
      link_close_allowed = 1'b0;
      rmii_close_allowed = 1'b0;
      if (rmii_tx_cut == cut_before) begin
        fail($sformatf("datapath reset %0d missed the rmii transmit frame", step));
      end
    end

    note($sformatf("rmii transmit restarted at most %0.1f ns after a link reset", worst_restart));
    up_send(64, -1, -1, 1'b1);
    eth_send(64, 0, -1, 0, 1'b1);
    drain(100000);
    report_traffic();
    check_status(1'b0);
  endtask

  // link resets around the start of a transmit frame. each point sends a lead frame, whose start
  // fixes the phase of the rest, a spacer frame whose length picks the phase of the aimed frame
  // against core_clk, the aimed frame and the frame behind it. the reset write is timed to assert
  // the reset on a chosen core_clk edge, from one REF_CLK period before the aimed frame raises TX_EN
  // to one period after the PHY first samples it
  localparam int WINDOW_LEAD = 60;
  localparam int WINDOW_SPACER = 64;
  localparam int WINDOW_SPACERS = 5;
  localparam int WINDOW_AIMED = 61;
  localparam int WINDOW_BEHIND = 62;
  localparam real WINDOW_FROM_NS = -20.0;
  localparam real WINDOW_TO_NS = 40.0;
  localparam real WINDOW_STEP_NS = 2.0;
  localparam int WINDOW_POINTS_MAX = 60;

  // lead frames start 2,100 REF_CLK cycles apart, so that their phase against core_clk creeps by
  // about 0.06 ns a point and one of the spacer lengths lands the next reset close to 2 ns above
  // the last
  localparam real WINDOW_PERIOD_NS = 42000.0;

  function automatic real frame_ns(input int bytes);
    return 2.0 * link_period * (32 + 4 * (bytes + 4));
  endfunction

  function automatic string signed_ns(input real value);
    if (value < 0.0) begin
      return $sformatf("-%0.2f", -value);
    end
    return $sformatf("+%0.2f", value);
  endfunction

  function automatic string frame_name(input int bytes);
    case (bytes)
      WINDOW_LEAD: return "lead";
      WINDOW_AIMED: return "aimed";
      WINDOW_BEHIND: return "behind";
      default: begin
        if (bytes >= WINDOW_SPACER && bytes < WINDOW_SPACER + WINDOW_SPACERS) begin
          return "spacer";
        end
        return $sformatf("%0d-byte", bytes);
      end
    endcase
  endfunction

  function automatic string frame_list(input int lengths [$]);
    string text;
    if (lengths.size() == 0) begin
      return "nothing";
    end
    text = frame_name(lengths[0]);
    for (int i = 1; i < lengths.size(); i++) begin
      text = {text, ", ", frame_name(lengths[i])};
    end
    return text;
  endfunction

  task automatic wait_tx_starts(input int count, input int limit_ns);
    longint deadline;
    deadline = $time + limit_ns;
    while (rmii_tx_starts < count && $time < deadline) #10;
  endtask

  // the link reset write launched 3 ns after a core_clk edge asserts the reset a whole number of
  // core cycles later. that number and the gap between frames come from a frame cut in its data
  task automatic window_calibrate(output real gap_ns, output int latency);
    int starts;
    realtime first_rise;
    realtime launch_at;
    real cycles;

    starts = rmii_tx_starts;
    up_send(WINDOW_LEAD, -1, -1, 1'b1);
    u_rmii.loss_open = 1'b1;
    up_send(WINDOW_AIMED, -1, -1, 1'b1);
    u_rmii.loss_open = 1'b0;
    wait_tx_starts(starts + 1, 40000);
    first_rise = rmii_tx_rise;
    wait_tx_starts(starts + 2, 40000);
    if (rmii_tx_starts != starts + 2) begin
      fail("rmii window: the calibration frames never came");
      gap_ns = 0.0;
      latency = 0;
      return;
    end
    gap_ns = rmii_tx_rise - rmii_tx_fall;
    if (rmii_tx_fall - first_rise - frame_ns(WINDOW_LEAD) > 0.01 ||
        rmii_tx_fall - first_rise - frame_ns(WINDOW_LEAD) < -0.01) begin
      fail($sformatf("rmii window: a %0d-byte frame holds TX_EN for %0.3f ns, not %0.3f", WINDOW_LEAD,
                     rmii_tx_fall - first_rise, frame_ns(WINDOW_LEAD)));
    end

    #1000;
    rmii_cut_allowed = 1'b1;
    @(posedge core_clk);
    launch_at = $realtime;
    #3;
    reg_write(REG_CONTROL, CONTROL_RESET | 32'h2);
    cycles = (rmii_tx_fall - launch_at) / core_period;
    latency = int'($floor(cycles + 0.5));
    if (rmii_tx_en !== 1'b0 || rmii_tx_fall < launch_at) begin
      fail("rmii window: TX_EN stays high through the calibration link reset");
      latency = 0;
    end else if (cycles - real'(latency) > 0.001 || cycles - real'(latency) < -0.001) begin
      fail($sformatf("rmii window: the calibration link reset cut TX_EN %0.3f ns after its launch edge, between core_clk edges",
                     rmii_tx_fall - launch_at));
      latency = 0;
    end
    write_edge(REG_CONTROL, CONTROL_RESET);
    rmii_cut_allowed = 1'b0;
    #2000;
    note($sformatf("rmii window: TX_EN low for %0.1f ns between frames, link reset on core edge %0d after the write's launch",
                   gap_ns, latency));
  endtask

  // where the reset lands against the first rising edge of REF_CLK after the aimed frame's TX_EN
  // rise, at which the PHY first samples it: the frame has begun on the wire only if the PHY model
  // took TX_EN high before the reset
  task automatic window_point(input int point, input real gap_ns, input int latency,
                              inout realtime lead_rise, inout real offsets [$],
                              inout real failed [$]);
    int starts;
    int begun;
    int whole_at;
    int matched_at;
    int spacer;
    int aimed_starts;
    int wanted [$];
    int got [$];
    logic chosen;
    logic risen;
    logic seen;
    longint deadline;
    realtime edge_at;
    realtime aimed_rise;
    realtime spacer_rise;
    realtime reset_at;
    realtime launch_at;
    realtime released_at;
    realtime sample_at;
    real ref_period;
    real low;
    real high;
    real offset;
    real achieved;
    real from_sample;
    real candidate;
    real edge_distance;
    string problem;
    string outcome;
    string where;

    ref_period = 2.0 * link_period;
    while (rmii_tx_en !== 1'b0 || u_up.queued() > 0) #100;
    if (lead_rise + WINDOW_PERIOD_NS > $realtime) begin
      #(lead_rise + WINDOW_PERIOD_NS - $realtime);
    end
    starts = rmii_tx_starts;
    begun = u_rmii.tx_begun;
    up_send(WINDOW_LEAD, -1, -1, 1'b1);
    wait_tx_starts(starts + 1, 20000);
    if (rmii_tx_starts != starts + 1) begin
      fail($sformatf("rmii window point %0d: the lead frame never came", point));
      return;
    end
    lead_rise = rmii_tx_rise;

    // the highest reachable offset at most one step above the last point, else the lowest above
    // it. offsets within 50 ps of a REF_CLK rising edge are left out, since the PHY's sample
    // there is undecided
    if (offsets.size() == 0) begin
      low = WINDOW_FROM_NS - WINDOW_STEP_NS;
      high = WINDOW_FROM_NS;
    end else begin
      low = offsets[$] + 0.05;
      high = offsets[$] + WINDOW_STEP_NS;
    end
    @(posedge core_clk);
    edge_at = $realtime;
    chosen = 1'b0;
    spacer = WINDOW_SPACER;
    offset = 0.0;
    aimed_rise = 0;
    for (int pass = 0; pass < 2 && !chosen; pass++) begin
      for (int length = WINDOW_SPACER; length < WINDOW_SPACER + WINDOW_SPACERS; length++) begin
        realtime rise;
        rise = lead_rise + frame_ns(WINDOW_LEAD) + gap_ns + frame_ns(length) + gap_ns;
        for (int k = int'($floor((rise + low - edge_at) / core_period));
             k <= int'($ceil((rise + high + core_period - edge_at) / core_period)); k++) begin
          candidate = edge_at + k * core_period - rise;
          edge_distance = candidate - ref_period * $floor(candidate / ref_period + 0.5);
          if (candidate > low && (pass == 1 || candidate <= high) &&
              (edge_distance > 0.05 || edge_distance < -0.05) &&
              (!chosen || (pass == 0 ? candidate > offset : candidate < offset))) begin
            chosen = 1'b1;
            offset = candidate;
            spacer = length;
            aimed_rise = rise;
          end
        end
      end
    end
    reset_at = aimed_rise + offset;
    launch_at = reset_at - latency * core_period;

    up_send(spacer, -1, -1, 1'b1);
    u_rmii.loss_open = 1'b1;
    up_send(WINDOW_AIMED, -1, -1, 1'b1);
    up_send(WINDOW_BEHIND, -1, -1, 1'b1);
    u_rmii.loss_open = 1'b0;

    // launch on the planned core edge
    #(launch_at - $realtime - core_period / 2.0);
    @(posedge core_clk);
    spacer_rise = lead_rise + frame_ns(WINDOW_LEAD) + gap_ns;
    if ($realtime - launch_at > 0.01 || $realtime - launch_at < -0.01) begin
      fail($sformatf("rmii window point %0d: the reset write starts %0.3f ns off its core edge", point,
                     $realtime - launch_at));
      return;
    end
    if (rmii_tx_starts != starts + 2 || rmii_tx_rise - spacer_rise > 0.01 ||
        rmii_tx_rise - spacer_rise < -0.01) begin
      fail($sformatf("rmii window point %0d: the spacer frame began %0.3f ns after the lead, %0.3f expected",
                     point, rmii_tx_rise - lead_rise, spacer_rise - lead_rise));
      return;
    end
    rmii_cut_allowed = 1'b1;
    #3;
    fork
      reg_write(REG_CONTROL, CONTROL_RESET | 32'h2);
    join_none

    // where the reset landed, on the pin and in the PHY model's samples
    #(reset_at - $realtime + 1.0);
    whole_at = u_rmii.whole_lengths.size();
    matched_at = rmii_tx_frames;
    aimed_starts = rmii_tx_starts;
    risen = rmii_tx_starts == starts + 3;
    seen = u_rmii.tx_begun == begun + 3;
    sample_at = rmii_clock_edge + ref_period * $ceil((aimed_rise + 0.01 - rmii_clock_edge) / ref_period);
    achieved = risen ? rmii_tx_fall - rmii_tx_rise : offset;
    from_sample = reset_at - sample_at;
    where = $sformatf("link reset at %s ns from TX_EN rising, %s ns from the PHY's first sample",
                      signed_ns(achieved), signed_ns(from_sample));
    problem = "";
    if (rmii_tx_en !== 1'b0) begin
      problem = "TX_EN still high 1 ns after the link reset";
    end else if (risen && (rmii_tx_rise - aimed_rise > 0.01 || rmii_tx_rise - aimed_rise < -0.01 ||
                           rmii_tx_fall - reset_at > 0.01 || rmii_tx_fall - reset_at < -0.01)) begin
      problem = $sformatf("TX_EN rose %0.3f ns and fell %0.3f ns after the planned rise", rmii_tx_rise - aimed_rise,
                          rmii_tx_fall - aimed_rise);
    end else if (risen && offset < 0.0) begin
      problem = "TX_EN rose before its planned rise";
    end else if (!risen && offset > 0.0) begin
      problem = "TX_EN had not risen at its planned rise";
    end else if (rmii_tx_starts > starts + 3 || u_rmii.tx_begun > begun + 3) begin
      problem = $sformatf("TX_EN rose %0d times and the PHY model took %0d frames where 3 were sent",
                          rmii_tx_starts - starts, u_rmii.tx_begun - begun);
    end else if (seen != (from_sample > 0.0) || (seen && u_rmii.begun_at - sample_at > 0.01) ||
                 (seen && u_rmii.begun_at - sample_at < -0.01)) begin
      problem = $sformatf("the PHY model %s TX_EN high, its first sampling edge being %0.3f ns after the rise",
                          seen ? "took" : "never took", sample_at - aimed_rise);
    end
    if (problem != "") begin
      fail($sformatf("rmii window point %0d: %s: %s", point, where, problem));
      failed.push_back(achieved);
      offsets.push_back(achieved);
      wait (!u_spi.busy);
      write_edge(REG_CONTROL, CONTROL_RESET);
      rmii_cut_allowed = 1'b0;
      #20000;
      u_rmii.open_loss();
      u_rmii.close_loss();
      return;
    end

    wait (!u_spi.busy);
    #200;
    write_edge(REG_CONTROL, CONTROL_RESET);
    released_at = $realtime;
    rmii_cut_allowed = 1'b0;

    // frames after the release: the aimed one unless the PHY had sampled it, then the one behind
    if (!seen) begin
      wanted.push_back(WINDOW_AIMED);
    end
    wanted.push_back(WINDOW_BEHIND);
    deadline = $time + 20000;
    while ($time < deadline && (u_rmii.whole_lengths.size() - whole_at < wanted.size() ||
                                u_rmii.whole_lengths[$] != WINDOW_BEHIND)) begin
      #200;
    end
    #2000;
    while (rmii_tx_en !== 1'b0) #100;
    #100;
    for (int i = whole_at; i < u_rmii.whole_lengths.size(); i++) begin
      got.push_back(u_rmii.whole_lengths[i]);
    end

    problem = "";
    if (got != wanted) begin
      if (seen && WINDOW_AIMED inside {got}) begin
        problem = "the frame cut on the wire was sent again";
      end else if (!seen && !(WINDOW_AIMED inside {got})) begin
        problem = "the aimed frame, never sampled by the PHY, was lost";
      end else if (!(WINDOW_BEHIND inside {got})) begin
        problem = "the committed frame behind was lost";
      end else begin
        problem = "frames out of order";
      end
      problem = $sformatf("%s (after the release came %s, expected %s)", problem, frame_list(got),
                          frame_list(wanted));
    end else if (rmii_tx_frames - matched_at != wanted.size()) begin
      problem = $sformatf("%0d of %0d frames after the release carry the queued bytes",
                          rmii_tx_frames - matched_at, wanted.size());
    end else if (rmii_tx_starts - aimed_starts != wanted.size() || rmii_tx_rise < released_at) begin
      problem = $sformatf("%0d frames began after the reset for %0d whole ones", rmii_tx_starts - aimed_starts,
                          wanted.size());
    end
    offsets.push_back(achieved);
    outcome = "not begun";
    if (seen) begin
      outcome = "begun on the wire";
    end else if (risen) begin
      outcome = "TX_EN up, not yet sampled";
    end
    note($sformatf("rmii window point %0d: %s (spacer %0d bytes), aimed frame %s; after the release: %s",
                   point, where, spacer, outcome, frame_list(got)));
    if (problem != "") begin
      fail($sformatf("rmii window point %0d: %s: %s", point, where, problem));
      failed.push_back(achieved);
    end
    u_rmii.open_loss();
    u_rmii.close_loss();
  endtask

  // link resets stepped from one REF_CLK period before the rise of TX_EN to one period after the
  // PHY first samples it
  task automatic test_reset_rmii_window();
    real gap_ns;
    int latency;
    realtime lead_rise;
    real offsets [$];
    real failed [$];
    real widest;
    string text;

    watchdog_ns = 3000000;
    gpio_drive = 4'b1111;
    #3000;
    window_calibrate(gap_ns, latency);
    if (latency == 0) begin
      return;
    end
    lead_rise = 0;
    for (int point = 0; point < WINDOW_POINTS_MAX && error_count < error_limit &&
                        (offsets.size() == 0 || offsets[$] < WINDOW_TO_NS); point++) begin
      window_point(point, gap_ns, latency, lead_rise, offsets, failed);
    end

    widest = 0.0;
    for (int i = 1; i < offsets.size(); i++) begin
      if (offsets[i] - offsets[i-1] > widest) begin
        widest = offsets[i] - offsets[i-1];
      end
    end
    note($sformatf("rmii window: %0d link resets from %s to %s ns, steps of at most %0.2f ns",
                   offsets.size(), signed_ns(offsets[0]), signed_ns(offsets[$]), widest));
    if (offsets.size() == 0 || offsets[0] > WINDOW_FROM_NS || offsets[$] < WINDOW_TO_NS ||
        widest > WINDOW_STEP_NS + 0.001) begin
      fail($sformatf("rmii window: the link resets do not cover %0.0f to %0.0f ns in steps of %0.1f ns",
                     WINDOW_FROM_NS, WINDOW_TO_NS, WINDOW_STEP_NS));
    end
    if (failed.size() > 0) begin
      text = "";
      foreach (failed[i]) begin
        text = {text, " ", signed_ns(failed[i])};
      end
      note($sformatf("rmii window: %0d of %0d link resets fail, at%s ns", failed.size(), offsets.size(), text));
    end
    drain(20000);
    report_traffic();
  endtask

  // memory test in mid-workload. with fault set, one read data bit of the audio queue memory's
  // port A is held at 1, which only the march's reads on port A see
  int pass_pin_rises = 0;

  always @(posedge gpio[3]) begin
    pass_pin_rises++;
  end

  // one spi write outlasts the test's entry, so a packet held on the stopped link keeps the
  // test waiting for the scheduler until link_clk restarts, restart_edge core edges after
  // edge 1 (the first core edge after the 40th spi_sck edge of the clearing write). pins 0,
  // 1 and 2 change after edges 7, 13 and 14, and accepted shows which of them made an event
  task automatic bist_abort_point(input int restart_edge, output logic [2:0] accepted);
    int pixels [8] = '{40, 40, 40, 40, 40, 40, 40, 40};
    int writes_seen;
    int edge_one;
    realtime aligned_at;

    link_hold = 1'b1;
    #(3.0 * link_period);
    camera_frame(1, pixels, 0);
    #2000;
    write_edge(REG_BIST, 32'h1);
    wait (!u_spi.busy);
    #1000;

    // the clearing write starts 3 ns after a core edge, so edge 1 is known in advance
    @(posedge core_clk);
    aligned_at = $realtime;
    #3;
    edge_one = int'($ceil((3.0 + 80.0 * u_spi.half_period) / core_period));
    writes_seen = u_spi.final_edges;
    u_board.control_changed_recent = 4'h0;
    fork
      reg_write(REG_BIST, 32'h0);
      begin
        repeat (edge_one + restart_edge - 1) @(posedge core_clk);
        #2.0;
        link_hold = 1'b0;
      end
    join_none
    wait (u_spi.final_edges != writes_seen);
    @(posedge core_clk);
    if ($realtime - aligned_at - edge_one * core_period > 0.1 ||
        $realtime - aligned_at - edge_one * core_period < -0.1) begin
      fail($sformatf("edge 1 of the clearing write is %0.3f ns after the aligned edge",
                     $realtime - aligned_at));
    end

    for (int n = 1; n < 15; n++) begin
      #(core_period / 2.0);
      case (n)
        3: if (gpio[3:2] !== 2'b00) fail($sformatf("gpio[3:2] = %b before edge 4", gpio[3:2]));
        4: if (gpio[3:2] !== 2'b11) fail($sformatf("gpio[3:2] = %b after edge 4", gpio[3:2]));
        6: begin
          gpio_value[2] = 1'b1;
          gpio_drive[2] = 1'b1;
        end
        7: gpio_value[0] = ~gpio_value[0];
        13: gpio_value[1] = ~gpio_value[1];
        14: gpio_value[2] = 1'b0;
        default: ;
      endcase
      @(posedge core_clk);
    end
    #4000;
    accepted = {u_board.control_changed_recent[0], u_board.control_changed_recent[1],
                u_board.control_changed_recent[2]};

    // pin 2 back to its pull-up level before the next test drives it
    gpio_value[2] = 1'b1;
    #2000;
    gpio_drive[2] = 1'b0;
  endtask

  // each point restarts link_clk one core cycle earlier, so edge 4 meets the wait for the
  // scheduler (111 accepted), the four cycles of entry reset (011), then the entry and the
  // march (001)
  localparam int ABORT_POINTS = 11;
  localparam int ABORT_FIRST_RESTART = -20;

  task automatic bist_abort_sweep();
    logic [2:0] accepted [ABORT_POINTS];
    int position;
    int waiting;
    int resetting;
    int later;
    string seen;

    u_board.open_loss(4'b1111, 1'b1);
    u_rmii.open_loss();
    link_close_allowed = 1'b1;
    rmii_close_allowed = 1'b1;
    clocks_checked = 1'b0;
    for (int i = 0; i < ABORT_POINTS; i++) begin
      bist_abort_point(ABORT_FIRST_RESTART - i, accepted[i]);
    end

    seen = "";
    foreach (accepted[i]) begin
      seen = {seen, $sformatf(" %03b", accepted[i])};
    end
    note($sformatf("BIST cleared in its entry, pins accepted:%s", seen));
    position = 0;
    waiting = 0;
    resetting = 0;
    later = 0;
    while (position < ABORT_POINTS && accepted[position] == 3'b111) begin
      waiting++;
      position++;
    end
    while (position < ABORT_POINTS && accepted[position] == 3'b011) begin
      resetting++;
      position++;
    end
    while (position < ABORT_POINTS && accepted[position] == 3'b001) begin
      later++;
      position++;
    end
    if (position != ABORT_POINTS || waiting == 0 || resetting != 4 || later < 3) begin
      fail($sformatf("BIST cleared in its entry: pins accepted%s, %s", seen,
                     "expected 111 at first, then four 011 and at least three 001"));
    end

    clocks_checked = 1'b1;
    u_board.close_loss(4'b1111);
    u_rmii.close_loss();
    link_close_allowed = 1'b0;
    rmii_close_allowed = 1'b0;
  endtask

  task automatic test_bist(input logic fault);
    logic [31:0] value;
    logic [1:0] result;
    int count_before [4];
    int rises_before;
    longint started_at;

    watchdog_ns = 3000000;
    gpio_drive = 4'b0011;
    u_board.state_mask = 4'b0011;
    if (!fault) begin
      bist_abort_sweep();
    end
    video_lines = 4;
    video_pixels = '{496, 300, 496, 301, 496, 496, 496, 496};
    start_audio(40.0);
    video_on = 1'b1;
    eth_on = 1'b1;
    up_on = 1'b1;
    gpio_on = 1'b1;
    gpio_interval = 1500;
    #20000;

    if (fault) begin
      audio_sram_stuck_high = 32'h0001_0000;
      note("audio queue memory: port A read data bit 16 stuck at 1");
    end
    result = fault ? 2'b01 : 2'b10;
    u_board.open_loss(4'b1111, 1'b1);
    u_rmii.open_loss();
    link_close_allowed = 1'b1;
    rmii_close_allowed = 1'b1;
    up_hold = 1'b1;
    write_edge(REG_BIST, 32'h1);
    started_at = $time;
    #3000;
    link_quiet = 1'b1;
    if (gpio[3:2] !== 2'b00) begin
      fail($sformatf("gpio[3:2] is %b while the memory test runs", gpio[3:2]));
    end
    rises_before = pass_pin_rises;

    wait (gpio[3] === 1'b1 || gpio[2] === 1'b1);
    note($sformatf("memory test ended after %0d ns", $time - started_at));
    #100;
    if (gpio[3:2] !== result) begin
      fail($sformatf("memory test ends with gpio[3:2] = %b, %b expected", gpio[3:2], result));
      if (fault && gpio[3:2] === 2'b10) begin
        note("the stuck bit needs the bench's own model of RM_IHPSG13_2P_256x32_c2_bm_bist");
      end
    end
    reg_check(REG_BIST, fault ? 32'h0000_0A01 : 32'h0000_0601, 32'h0000_0F01, "BIST after the test");
    #2000;
    if (gpio[3:2] !== result) begin
      fail($sformatf("gpio[3:2] = %b before the memory test is left, %b expected", gpio[3:2], result));
    end
    if (fault && pass_pin_rises != rises_before) begin
      fail("pass rose on gpio[3] in a memory test with a stuck bit");
    end

    video_hold = 1'b1;
    eth_hold = 1'b1;
    wait (!camera_busy && !rmii_rx_busy);
    for (int c = 0; c < 4; c++) begin
      count_before[c] = u_board.received[c];
    end
    write_edge(REG_BIST, 32'h0);
    link_quiet = 1'b0;
    audio_sram_stuck_high = 32'h0;
    #1000;
    if (gpio[3:2] !== 2'b11) begin
      fail($sformatf("gpio[3:2] = %b after the memory test is left", gpio[3:2]));
    end

    // a second march, cleared halfway, ends with neither pass nor fail
    if (fault) begin
      write_edge(REG_BIST, 32'h1);
      #3000;
      link_quiet = 1'b1;
      rises_before = pass_pin_rises;
      reg_check(REG_BIST, 32'h0000_0101, 32'h0000_0F01, "BIST in the march");
      #40000;
      if (gpio[3:2] !== 2'b00 || pass_pin_rises != rises_before) begin
        fail($sformatf("gpio[3:2] = %b in the march, after %0d rises of gpio[3]", gpio[3:2],
                       pass_pin_rises - rises_before));
      end
      write_edge(REG_BIST, 32'h0);
      link_quiet = 1'b0;
      #1000;
      reg_check(REG_BIST, 32'h0, 32'h0000_0F01, "BIST after a march cut short");
      if (gpio[3:2] !== 2'b11) begin
        fail($sformatf("gpio[3:2] = %b after a march cut short", gpio[3:2]));
      end
    end
    u_board.close_loss(4'b1111);
    u_rmii.close_loss();
    link_close_allowed = 1'b0;
    rmii_close_allowed = 1'b0;
    video_hold = 1'b0;
    eth_hold = 1'b0;
    up_hold = 1'b0;
    #25000;
    drain(100000);
    report_traffic();
    for (int c = 0; c < 4; c++) begin
      if (u_board.received[c] == count_before[c]) begin
        fail($sformatf("no class %0d packet after the memory test", c));
      end
    end
    reg_check(REG_BIST, 32'h0, 32'h0000_0F01, "BIST after leaving");
  endtask

  // the reference model's receive frames, sent as they are
  logic [15:0] rmii_rx_file [16384];
  logic [15:0] rmii_rx_expect_file [16384];

  function automatic int load_records(input logic [15:0] records [16384], output int count);
    int index;
    index = 0;
    count = 0;
    while (index < 16384 && records[index] != 16'h0000 && records[index] != 16'hFFFF) begin
      index += int'(records[index]) + 1;
      count++;
    end
    return (index < 16384 && records[index] == 16'h0000) ? index : -1;
  endfunction

  task automatic play_rmii_file(output int expected);
    int index;
    int length;
    int frames;

    foreach (rmii_rx_file[i]) rmii_rx_file[i] = 16'hFFFF;
    foreach (rmii_rx_expect_file[i]) rmii_rx_expect_file[i] = 16'hFFFF;
    $readmemh("tests/cases/rmii_rx_frames.mem", rmii_rx_file);
    $readmemh("tests/cases/rmii_rx_expect.mem", rmii_rx_expect_file);
    if (load_records(rmii_rx_file, frames) <= 0 ||
        load_records(rmii_rx_expect_file, expected) <= 0) begin
      fail("tests/cases/rmii_rx_frames.mem or rmii_rx_expect.mem is missing or malformed");
      expected = 0;
      return;
    end

    index = 0;
    while (rmii_rx_expect_file[index] != 16'h0000) begin
      length = int'(rmii_rx_expect_file[index]);
      for (int i = 0; i < length; i++) begin
        u_board.expect_eth_byte(rmii_rx_expect_file[index + 1 + i][7:0]);
      end
      u_board.expect_eth_frame(length, 0);
      index += length + 1;
    end
    index = 0;
    while (rmii_rx_file[index] != 16'h0000) begin
      length = int'(rmii_rx_file[index]);
      for (int i = 0; i < length; i++) begin
        u_rmii.frame[i] = rmii_rx_file[index + 1 + i][7:0];
      end
      u_rmii.send(length, 2, -1);
      index += length + 1;
    end
    note($sformatf("rmii receive file: %0d frames, %0d expected", frames, expected));
  endtask

  // bad frames and packets never come out
  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] payload [62];
    int bad_frames;
    int eth_file_frames;

    watchdog_ns = 1200000;
    gpio_drive = 4'b1111;

    fork
      begin
        play_rmii_file(eth_file_frames);
        eth_send(60, 0, -1, 0, 1'b1);
        eth_send(100, 1, -1, 0, 1'b0);
        eth_send(60, 0, -1, 0, 1'b1);
        eth_send(200, 0, 50, 0, 1'b0);
        eth_send(59, 0, -1, 0, 1'b0);
        eth_send(60, 0, -1, 0, 1'b1);
        eth_send(300, 1, -1, 0, 1'b0);
        eth_send(301, 0, -1, 0, 1'b1);
        eth_send(40, 0, -1, 0, 1'b0);
        eth_send(64, 0, 63, 0, 1'b0);
        eth_send(123, 0, -1, 0, 1'b1);
      end
      begin
        up_send(300, -1, -1, 1'b1);
        #30000;
        up_send(300, 1, -1, 1'b0);
        #30000;
        up_send(300, -1, 1, 1'b0);
        #30000;
        up_send(600, -1, 1, 1'b0);
        #60000;
        for (int i = 0; i < 62; i++) payload[i] = 32'h1234_5678 + i;
        u_up.push_packet(u_up.make_header(CLASS_VIDEO, 1'b1, 1'b1, 4, 0, 0), payload, 4, 32'h0);
        u_up.push_packet(u_up.make_header(CLASS_ETH, 1'b1, 1'b1, 0, 0, 0), payload, 0, 32'h0);
        u_up.seq[CLASS_ETH] = u_up.seq[CLASS_ETH] - 5'd1;
        up_send(200, -1, -1, 1'b1);
        #20000;
        u_up.push_command(16'h0001, 16'h00F5, 16'h0, 16'h0, 32'h0000_8000);
        up_send(100, -1, -1, 1'b1);
        up_send(61, -1, -1, 1'b1);
      end
    join
    drain(100000);
    report_traffic();

    // the model's frames hold 6 good ones, a bad FCS and a short frame
    reg_read(REG_ETH_STATUS, value);
    note($sformatf("ETH_STATUS %08h", value));
    bad_frames = 8;
    if (value[15:0] != 16'(5 + eth_file_frames) || value[23:16] < 8'd3 ||
        int'(value[23:16]) + int'(value[31:24]) != bad_frames) begin
      fail($sformatf("ETH_STATUS %08h after %0d good frames, 3 FCS errors and %0d bad frames", value,
                     5 + eth_file_frames, bad_frames));
    end
    reg_read(REG_UP_STATUS, value);
    note($sformatf("UP_STATUS %08h", value));
    // the packet of the wrong class and the empty one count either as errors or as drops
    if (value[23:16] < 8'd2 || value[31:24] < 8'd3 || int'(value[23:16]) + int'(value[31:24]) != 7)
    begin
      fail($sformatf("UP_STATUS %08h after 2 CRC errors, 3 broken frames and 2 bad headers", value));
    end
    reg_check(REG_GPIO, 32'h0, 32'hFF, "GPIO after a command with a bad CRC");
    if (rmii_tx_frames != 4) begin
      fail($sformatf("%0d rmii transmit frames, 4 expected", rmii_tx_frames));
    end
    check_no_underrun("after bad frames and packets");

    // the rejected count runs through 16 and wraps after 255
    reg_read(REG_UP_STATUS, value);
    if (value[23:16] > 8'd15) begin
      fail($sformatf("UP_STATUS %08h before the rejected packets", value));
    end
    reject_packets(16 - int'(value[23:16]), value, 8'd16);
    reject_packets(239, value, 8'd255);
    reject_packets(3, value, 8'd2);
  endtask

  // control commands with a bad CRC, each rejected and counted once. the accepted and dropped
  // counts stay as they were
  task automatic reject_packets(input int count, input logic [31:0] start,
                                input logic [7:0] rejected);
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      u_up.push_command(16'h0000, 16'h0, 16'h0, 16'h0, 32'h0000_0001);
    end
    while (u_up.queued() > 0) #100;
    #2000;
    reg_read(REG_UP_STATUS, value);
    note($sformatf("UP_STATUS %08h after %0d rejected packets", value, count));
    if (value != {start[31:24], rejected, start[15:0]}) begin
      fail($sformatf("UP_STATUS %08h after %0d more rejected packets, %08h expected", value, count,
                     {start[31:24], rejected, start[15:0]}));
    end
  endtask

  // lone control packets over many clock phases, then control right behind audio
  task automatic test_control_phase();
    int lone;
    int count_before;
    int count_event;
    realtime event_at;
    realtime waited;
    realtime worst;

    watchdog_ns = 500000;
    gpio_drive = 4'b1111;
    #2000;
    u_board.control_exact = 1'b1;
    count_before = u_board.control_packets;
    lone = 46;
    worst = 0.0;
    waited = 0.0;

    // 116 core cycles apart, so that each event meets the link clock at a new phase. a lone
    // packet leaves on its end mark alone, long before the next event. a one-word video packet
    // now and then moves the control CRC words to other link FIFO entries
    for (int i = 0; i < lone; i++) begin
      #(1000.0 + core_period + 0.437 - waited);
      count_event = u_board.control_packets;
      event_at = $realtime;
      gpio_value[0] = ~gpio_value[0];
      while (u_board.control_packets == count_event && $realtime - event_at < LONE_CONTROL_NS) begin
        #5;
      end
      waited = $realtime - event_at;
      if (u_board.control_packets == count_event) begin
        fail($sformatf("lone control packet %0d not on the link %0d ns after its event", i,
                       LONE_CONTROL_NS));
      end else if (waited > worst) begin
        worst = waited;
      end
      if (i % 12 == 11) begin
        camera_frame(1, '{2, 2, 2, 2, 2, 2, 2, 2}, 0);
        while (u_board.queued(CLASS_VIDEO) > 0) #100;
        waited = 0.0;
        #500;
      end
    end
    note($sformatf("lone control packets on the link at most %0.1f ns after their events", worst));
    #3000;
    if (u_board.control_packets - count_before != lone) begin
      fail($sformatf("%0d control packets for %0d lone events", u_board.control_packets - count_before,
                     lone));
    end
    u_board.control_exact = 1'b0;

    video_lines = 8;
    video_pixels = '{496, 496, 496, 496, 496, 496, 496, 496};
    video_on = 1'b1;
    start_audio(30.0);
    #10000;
    for (int i = 0; i < 36; i++) begin
      @(audio_pair);
      #(60.0 + (i - 6) * core_period);
      gpio_value[1] = ~gpio_value[1];
    end
    drain(100000);
    report_traffic();
    note($sformatf("%0d control packets right behind an audio packet that followed video",
                   u_board.control_behind_audio));
    if (u_board.control_behind_audio == 0) begin
      fail("no control packet came right behind an audio packet that followed video");
    end
    latency_figure(1'b0);
    check_no_underrun("after lone and audio-bound control packets");
  endtask

  // events closer than a control packet merge
  task automatic test_control_burst();
    int count_before;
    int burst;
    longint burst_start;
    logic [31:0] value;

    watchdog_ns = 300000;
    gpio_drive = 4'b1111;
    video_lines = 8;
    video_pixels = '{496, 496, 496, 496, 496, 496, 496, 496};
    video_on = 1'b1;
    #10000;

    for (int i = 0; i < 8; i++) begin
      gpio_value = ~gpio_value;
      #400;
    end
    #2000;
    if (u_board.control_full_switches < 8) begin
      fail($sformatf("%0d of 8 switches of all four pins came as one event",
                     u_board.control_full_switches));
    end

    count_before = u_board.control_packets;
    burst_start = $time;
    for (int i = 0; i < 180; i++) begin
      #(16.667);
      gpio_value[0] = ~gpio_value[0];
      if (i % 60 == 30) begin
        gpio_value[3:1] = ~gpio_value[3:1];
      end
    end
    #1000;
    burst = u_board.control_packets - count_before;
    note($sformatf("%0d control packets for the burst", burst));
    if (burst < 2 || real'(burst) > ($time - burst_start) / (16.0 * core_period) + 2.0) begin
      fail($sformatf("%0d control packets in %0d ns of events", burst, $time - burst_start));
    end
    #5000;
    if (u_board.control_last_state !== gpio) begin
      fail($sformatf("the last control packet shows %h, the pins are %h",
                     u_board.control_last_state, gpio));
    end
    reg_read(REG_EVENT_STATUS, value);
    note($sformatf("EVENT_STATUS %08h", value));
    if (value[31:16] == 16'h0) begin
      fail("EVENT_STATUS counts no merged event");
    end
    if (value[15:0] != 16'(u_board.control_packets)) begin
      fail($sformatf("EVENT_STATUS committed %0d, %0d control packets arrived", value[15:0],
                     u_board.control_packets));
    end
    drain(100000);
    report_traffic();
    latency_figure(1'b0);
    check_no_underrun("after control bursts");
  endtask

  // the reference model's upstream scenario
  logic [7:0] up_file [65536];
  logic [15:0] rmii_file [65536];

  task automatic test_upstream();
    int nibbles;
    int index;
    int frames;
    int length;
    int count;
    logic [31:0] header;
    logic [31:0] words [64];
    logic [31:0] crc;
    logic [15:0] half [4];
    logic [3:0] pins_expected [$];
    logic [7:0] gpio_last;
    logic [6:0] i2c_address [$];
    logic i2c_read [$];
    logic [7:0] i2c_data [$];
    int found;
    int i2c_before;
    int stops_before;
    int control_before;
    longint deadline;
    logic [31:0] value;

    watchdog_ns = 2500000;
    foreach (up_file[i]) up_file[i] = 8'hFF;
    foreach (rmii_file[i]) rmii_file[i] = 16'hFFFF;
    $readmemh("tests/cases/up_stream.mem", up_file);
    $readmemh("tests/cases/up_expect_rmii.mem", rmii_file);
    nibbles = 0;
    while (nibbles < 65536 && up_file[nibbles] <= 8'h0F) nibbles++;
    if (nibbles == 0) begin
      fail("tests/cases/up_stream.mem is missing or empty");
      return;
    end

    // expected rmii transmit frames, FCS stripped where the file carries it
    index = 0;
    frames = 0;
    while (index < 65536 && rmii_file[index] != 16'h0000 && rmii_file[index] != 16'hFFFF) begin
      length = int'(rmii_file[index]);
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < length - 4; i++) begin
        crc = crc_byte(crc, rmii_file[index + 1 + i][7:0]);
      end
      if (length > 4 && {rmii_file[index + length][7:0], rmii_file[index + length - 1][7:0],
                         rmii_file[index + length - 2][7:0], rmii_file[index + length - 3][7:0]} ==
                        ~crc) begin
        count = length - 4;
      end else begin
        count = length;
      end
      for (int i = 0; i < count; i++) begin
        u_rmii.expect_byte(rmii_file[index + 1 + i][7:0]);
      end
      u_rmii.expect_frame(count);
      index += length + 1;
      frames++;
    end
    if (index >= 65536 || rmii_file[index] != 16'h0000) begin
      fail("tests/cases/up_expect_rmii.mem is missing or malformed");
      return;
    end

    // commands, from the bench's own decoding of the stream
    gpio_last = 8'h00;
    index = 0;
    while (index + 2 < nibbles) begin
      if (up_file[index] == 8'h05 && up_file[index + 1] == 8'h0D) begin
        index += 2;
        header = 32'h0;
        for (int n = 0; n < 8; n++) header[4*n +: 4] = up_file[index + n][3:0];
        length = int'(header[20:15]);
        count = 0;
        crc = crc_word(32'hFFFF_FFFF, header);
        index += 8;
        while (count <= length && index + 8 <= nibbles) begin
          words[count] = 32'h0;
          for (int n = 0; n < 8; n++) words[count][4*n +: 4] = up_file[index + n][3:0];
          if (count < length) crc = crc_word(crc, words[count]);
          count++;
          index += 8;
        end
        if (header[31:30] == 2'd3 && length == 2 && count == 3 && words[2] == ~crc) begin
          half[0] = words[0][15:0];
          half[1] = words[0][31:16];
          half[2] = words[1][15:0];
          half[3] = words[1][31:16];
          case (half[0][3:0])
            4'd1: begin
              gpio_last = half[1][7:0];
              pins_expected.push_back(~gpio_last[7:4] | (gpio_last[7:4] & gpio_last[3:0]));
            end
            4'd2: begin
              i2c_address.push_back(half[1][6:0]);
              i2c_read.push_back(1'b0);
              i2c_data.push_back(half[2][7:0]);
            end
            4'd3: begin
              i2c_address.push_back(half[1][6:0]);
              i2c_read.push_back(1'b1);
              i2c_data.push_back(u_i2c.read_value(half[1][6:0], 0));
            end
            default: ;
          endcase
        end
      end else begin
        index++;
      end
    end
    note($sformatf("upstream scenario: %0d nibbles, %0d rmii frames, %0d gpio and %0d i2c commands",
                   nibbles, frames, pins_expected.size(), i2c_address.size()));

    // the pins are left to the chip and the pull-ups
    gpio_drive = 4'b0000;
    u_board.state_mask = 4'b0000;
    #3000;
    i2c_before = u_i2c.log_address.size();
    stops_before = u_i2c.stops;
    control_before = u_board.control_i2c;
    u_i2c.stretch_ns = 3000;
    for (int i = 0; i < nibbles; i++) begin
      u_up.push_nibble(up_file[i][3:0]);
    end
    while (u_up.queued() > 0) #1000;
    deadline = $time + 100000 * (i2c_address.size() + 1);
    while (u_i2c.finished - i2c_before < i2c_address.size() && $time < deadline) begin
      #5000;
    end
    drain(100000);
    report_traffic();

    if (u_i2c.log_address.size() - i2c_before != i2c_address.size()) begin
      fail($sformatf("%0d i2c transactions for %0d commands", u_i2c.log_address.size() - i2c_before,
                     i2c_address.size()));
    end else begin
      foreach (i2c_address[i]) begin
        if (u_i2c.log_address[i2c_before + i] != i2c_address[i] ||
            u_i2c.log_read[i2c_before + i] != i2c_read[i] ||
            u_i2c.log_data[i2c_before + i] != i2c_data[i]) begin
          fail($sformatf("i2c transaction %0d: address %02h read %0d data %02h, expected %02h %0d %02h",
                         i, u_i2c.log_address[i2c_before + i], u_i2c.log_read[i2c_before + i],
                         u_i2c.log_data[i2c_before + i], i2c_address[i], i2c_read[i], i2c_data[i]));
        end
      end
    end
    if (u_i2c.stops - stops_before != i2c_address.size()) begin
      fail($sformatf("%0d STOP conditions for %0d i2c commands, the slave stretching SCL %0d times",
                     u_i2c.stops - stops_before, i2c_address.size(), u_i2c.stretches));
    end
    if (i2c_address.size() > 0 && u_i2c.stretches == 0) begin
      fail("the i2c slave never stretched SCL");
    end
    if (i2c_address.size() > 0 && u_board.control_i2c == control_before) begin
      fail("no control packet reported the i2c bytes of the commands");
    end
    if (i2c_address.size() > 0) begin
      note($sformatf("i2c bit time %0d to %0d ns", u_i2c.bit_time_min, u_i2c.bit_time_max));
      if (u_i2c.bit_time_min < 2000 || u_i2c.bit_time_max > 3200) begin
        fail($sformatf("i2c bit time %0d to %0d ns, about 2500 expected", u_i2c.bit_time_min,
                       u_i2c.bit_time_max));
      end
    end

    // each commanded pin state shows up, in order
    found = 0;
    foreach (u_board.gpio_history[i]) begin
      if (found < pins_expected.size() && u_board.gpio_history[i].value == pins_expected[found]) begin
        found++;
      end
    end
    if (found != pins_expected.size()) begin
      fail($sformatf("%0d of %0d gpio commands showed on the pins", found, pins_expected.size()));
    end
    if (pins_expected.size() > 0 && gpio !== pins_expected[pins_expected.size() - 1]) begin
      fail($sformatf("gpio pins %b after the last command, expected %b", gpio,
                     pins_expected[pins_expected.size() - 1]));
    end
    reg_check(REG_GPIO, {24'h0, gpio_last}, 32'hFF, "GPIO after the commands");
    reg_read(REG_UP_STATUS, value);
    note($sformatf("UP_STATUS %08h", value));
    if (value[23:16] != 8'd1 || value[31:24] != 8'd2) begin
      fail($sformatf("UP_STATUS %08h, one CRC error and two dropped frames expected", value));
    end
    check_no_underrun("after the upstream scenario");
  endtask

  // register reset values and access
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] unused;
    int count_before;
    logic [6:0] unlisted [5] = '{7'h0D, 7'h0F, 7'h10, 7'h40, 7'h7F};
    logic [6:0] status [5] = '{REG_VIDEO_STATUS, REG_ETH_STATUS, REG_UP_STATUS, REG_LINK_STATUS,
                               REG_EVENT_STATUS};

    watchdog_ns = 600000;
    gpio_drive = 4'b1111;

    // reset values
    reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID");
    reg_check(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL");
    reg_check(REG_BIST, 32'h0, 32'hFFFF_FFFF, "BIST");
    reg_check(REG_BUDGET_VIDEO, 32'd2048, 32'hFFFF_FFFF, "BUDGET_VIDEO");
    reg_check(REG_BUDGET_ETH, 32'd1024, 32'hFFFF_FFFF, "BUDGET_ETH");
    reg_check(REG_BUDGET_AUDIO, 32'd256, 32'hFFFF_FFFF, "BUDGET_AUDIO");
    reg_check(REG_GPIO, 32'h0, 32'hFFFF_FFFF, "GPIO");
    reg_check(REG_EVENT_MASK, 32'h1F, 32'hFFFF_FFFF, "EVENT_MASK");
    reg_check(REG_LATENCY, 32'h0, 32'hFFFF_FFFF, "LATENCY");
    foreach (status[i]) begin
      reg_check(status[i], 32'h0, 32'hFFFF_FFFF, "status");
    end
    check_no_underrun("after reset");
    foreach (unlisted[i]) begin
      reg_check(unlisted[i], 32'h0, 32'hFFFF_FFFF, "unlisted");
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a write");
    foreach (status[i]) begin
      reg_write(status[i], 32'hFFFF_FFFF);
      reg_check(status[i], 32'h0, 32'hFFFF_FFFF, "status after a write");
    end
    reg_write(7'h0D, 32'hFFFF_FFFF);
    reg_check(7'h0D, 32'h0, 32'hFFFF_FFFF, "unlisted after a write");
    reg_write(REG_BIST, 32'hFFFF_FF00);
    reg_check(REG_BIST, 32'h0, 32'hFFFF_FFFF, "BIST after writing read-only bits");

    // writable fields
    reg_write(REG_BUDGET_VIDEO, 32'hFFFF_FFFF);
    reg_check(REG_BUDGET_VIDEO, 32'h0000_FFFF, 32'hFFFF_FFFF, "BUDGET_VIDEO");
    reg_write(REG_BUDGET_VIDEO, 32'h1234_A55A);
    reg_check(REG_BUDGET_VIDEO, 32'h0000_A55A, 32'hFFFF_FFFF, "BUDGET_VIDEO");
    reg_write(REG_BUDGET_ETH, 32'hFFFF_5AA5);
    reg_check(REG_BUDGET_ETH, 32'h0000_5AA5, 32'hFFFF_FFFF, "BUDGET_ETH");
    reg_write(REG_BUDGET_AUDIO, 32'h8765_0F0F);
    reg_check(REG_BUDGET_AUDIO, 32'h0000_0F0F, 32'hFFFF_FFFF, "BUDGET_AUDIO");
    reg_check(REG_BUDGET_VIDEO, 32'h0000_A55A, 32'hFFFF_FFFF, "BUDGET_VIDEO");
    reg_write(REG_EVENT_MASK, 32'hFFFF_FFFF);
    reg_check(REG_EVENT_MASK, 32'h1F, 32'hFFFF_FFFF, "EVENT_MASK");
    reg_write(REG_EVENT_MASK, 32'h0000_000A);
    reg_check(REG_EVENT_MASK, 32'h0A, 32'hFFFF_FFFF, "EVENT_MASK");
    reg_write(REG_CONTROL, 32'h0000_0050);
    reg_check(REG_CONTROL, 32'h50, 32'hF7, "CONTROL");
    reg_write(REG_CONTROL, 32'h0000_00A7);
    reg_check(REG_CONTROL, 32'hA7, 32'hF7, "CONTROL with every domain in reset");
    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_check(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL");

    // an abandoned transfer writes nothing
    u_spi.transfer(1'b1, REG_BUDGET_ETH, 32'h0000_1111, unused, 39);
    reg_check(REG_BUDGET_ETH, 32'h0000_5AA5, 32'hFFFF_FFFF, "BUDGET_ETH after an abandoned write");
    u_spi.transfer(1'b0, REG_ID, 32'h0, unused, 20);
    reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after an abandoned read");
    reg_write(REG_BUDGET_VIDEO, 32'd2048);
    reg_write(REG_BUDGET_ETH, 32'd1024);
    reg_write(REG_BUDGET_AUDIO, 32'd256);

    // gpio outputs, inputs and events
    gpio_value = 4'b0000;
    #2000;
    u_board.event_mask = 4'b1010;
    count_before = u_board.control_packets;
    gpio_value[0] = 1'b1;
    #2000;
    if (u_board.control_packets != count_before) begin
      fail("a masked gpio pin raised a control packet");
    end
    gpio_value[1] = 1'b1;
    #2000;
    if (u_board.control_packets != count_before + 1) begin
      fail($sformatf("%0d control packets for one enabled gpio event",
                     u_board.control_packets - count_before));
    end
    reg_check(REG_GPIO, 32'h0000_0300, 32'hFFFF_FFFF, "GPIO inputs");
    reg_read(REG_LATENCY, value);
    if (value[7:0] == 8'd0 || value[7:0] > 8'd12) begin
      fail($sformatf("LATENCY reads %0d after a control packet", value[7:0]));
    end
    reg_check(REG_LATENCY, 32'h0, 32'hFFFF_FFFF, "LATENCY after its read");
    reg_write(REG_EVENT_MASK, 32'h1F);
    u_board.event_mask = 4'b1111;

    // control_en low closes the event port, and events while it is closed are forgotten
    reg_write(REG_CONTROL, 32'h0000_0070);
    u_board.open_loss(4'b1000, 1'b0);
    count_before = u_board.control_packets;
    gpio_value[2] = 1'b1;
    #2000;
    if (u_board.control_packets != count_before) begin
      fail("a gpio event raised a control packet with control_en low");
    end
    reg_write(REG_CONTROL, CONTROL_RESET);
    u_board.close_loss(4'b1000);
    gpio_value[3] = 1'b1;
    #2000;
    if (u_board.control_packets != count_before + 1) begin
      fail("no control packet once control_en is set again");
    end

    gpio_drive = 4'b0000;
    reg_write(REG_GPIO, 32'h0000_00A5);
    #1000;
    if (gpio !== 4'b0101) begin
      fail($sformatf("gpio pins %b with value 0101 and enables 1010", gpio));
    end
    reg_check(REG_GPIO, 32'h0000_05A5, 32'hFFFF_FFFF, "GPIO");
    reg_write(REG_GPIO, 32'hFFFF_FF5A);
    #1000;
    if (gpio !== 4'b1010) begin
      fail($sformatf("gpio pins %b with value 1010 and enables 0101", gpio));
    end
    reg_check(REG_GPIO, 32'h0000_0A5A, 32'hFFFF_FFFF, "GPIO");
    reg_write(REG_GPIO, 32'h0);
    #1000;
    if (gpio !== 4'b1111) begin
      fail($sformatf("gpio pins %b with every output off", gpio));
    end

    // ingress enables
    reg_write(REG_CONTROL, 32'h0000_00C0);
    video_lines = 2;
    video_pixels = '{64, 65, 64, 65, 64, 65, 64, 65};
    u_camera.send_frame(video_frame, 2, video_pixels);
    video_frame++;
    eth_send(80, 0, -1, 0, 1'b0);
    #5000;
    reg_write(REG_CONTROL, CONTROL_RESET);
    camera_frame(2, video_pixels, 0);
    eth_send(80, 0, -1, 0, 1'b1);
    drain(20000);
    report_traffic();
    if (u_board.received[CLASS_VIDEO] != 2 || u_board.eth_frames != 1) begin
      fail("video or ethernet enable misbehaves");
    end
    reg_check(REG_VIDEO_STATUS, 32'd2, 32'h0000_FFFF, "VIDEO_STATUS");
    reg_check(REG_ETH_STATUS, 32'd1, 32'h0000_FFFF, "ETH_STATUS");
    check_status(1'b0);
  endtask

  // scan shift with only the pixel clock running: scan_en opens every camera FIFO word's gate, so
  // each word loads the write data at every edge, and none of the one-word lines that waited in
  // the FIFO may reach the link. the shift outlasts any scan chain, because on the scan netlist
  // the pixel domain's flops shift instead, and nothing of the waiting lines must be left there
  localparam int SHIFT_CYCLES = 2000;

  task automatic test_pixel_shift();
    int fragments_before;
    int received_before;
    logic [31:0] earlier;
    logic [31:0] value;

    watchdog_ns = 200000;
    gpio_drive = 4'b1111;
    stop_sources();
    wait (!camera_busy && !rmii_rx_busy);
    while (u_up.queued() > 0) #100;
    #5000;
    reg_read(REG_VIDEO_STATUS, earlier);
    fragments_before = u_board.fragments;
    received_before = u_board.received[CLASS_VIDEO];

    // the core and link clocks stop before the lines come, so the FIFO keeps all eight
    clocks_checked = 1'b0;
    core_hold = 1'b1;
    link_hold = 1'b1;
    #(2.0 * link_period);
    u_camera.send_frame(video_frame, 8, '{2, 2, 2, 2, 2, 2, 2, 2});
    video_frame++;
    repeat (4) @(posedge cam_pclk);

    @(negedge cam_pclk);
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge cam_pclk);
    @(negedge cam_pclk);
    scan_en = 1'b0;
    repeat (4) @(posedge cam_pclk);

    link_hold = 1'b0;
    core_hold = 1'b0;
    #5000;
    clocks_checked = 1'b1;
    if (u_board.fragments != fragments_before) begin
      fail($sformatf("%0d packets reached the link from camera lines that waited through a shift",
                     u_board.fragments - fragments_before));
    end

    // the port carries the next frame as before
    camera_frame(2, '{64, 63, 64, 63, 64, 63, 64, 63}, 0);
    drain(50000);
    report_traffic();
    if (u_board.received[CLASS_VIDEO] != received_before + 2) begin
      fail($sformatf("%0d video packets after the shift, 2 expected",
                     u_board.received[CLASS_VIDEO] - received_before));
    end
    reg_read(REG_VIDEO_STATUS, value);
    note($sformatf("VIDEO_STATUS %08h after the shift", value));
    if (value[15:0] != earlier[15:0] + 16'd2 || value[31:16] != earlier[31:16]) begin
      fail($sformatf("VIDEO_STATUS %08h after the shift, %08h before it and two packets since", value,
                     earlier));
    end
  endtask

  // frames whose CRS_DV toggles over their last byte, then over their last two bytes: each is
  // received whole
  task automatic test_rmii_carrier();
    logic [31:0] earlier;
    logic [31:0] value;

    watchdog_ns = 200000;
    gpio_drive = 4'b1111;
    stop_sources();
    wait (!camera_busy && !rmii_rx_busy);
    #2000;
    reg_read(REG_ETH_STATUS, earlier);
    eth_send(60, 0, -1, 0, 1'b1, 1);
    eth_send(260, 0, -1, 0, 1'b1, 2);
    drain(50000);
    report_traffic();
    reg_read(REG_ETH_STATUS, value);
    note($sformatf("ETH_STATUS %08h after two frames whose CRS_DV toggles at the end, %08h before",
                   value, earlier));
    if (value[15:0] != earlier[15:0] + 16'd2 || value[31:16] != earlier[31:16]) begin
      fail($sformatf("ETH_STATUS %08h after two good frames whose CRS_DV toggles at the end, %08h before",
                     value, earlier));
    end
  endtask

  // gpio[3] falls and gpio[0] rises one core cycle later, after a quiet time with the pins at c:
  // every snapshot that shows a pin at a new level marks it changed
  task automatic test_control_changed();
    int first;
    string text;
    logic [7:0] got [$];

    watchdog_ns = 100000;
    gpio_drive = 4'b1111;
    u_board.state_mask = 4'b1111;
    gpio_value = 4'h0;
    #2000;
    gpio_value = 4'hC;
    #3000;
    if (u_board.control_last_state !== 4'hC) begin
      fail($sformatf("control: the last snapshot shows %h, the pins are c", u_board.control_last_state));
    end
    first = u_board.control_log.size();
    @(posedge core_clk);
    #2.0;
    gpio_value[3] = 1'b0;
    @(posedge core_clk);
    #2.0;
    gpio_value[0] = 1'b1;
    #3000;

    text = "";
    for (int i = first; i < u_board.control_log.size(); i++) begin
      got.push_back(u_board.control_log[i]);
      text = {text, (i == first) ? " " : ", ", $sformatf("state %h changed %h",
              u_board.control_log[i][3:0], u_board.control_log[i][7:4])};
    end
    note($sformatf("control: gpio c, 4 and 5 one core cycle apart give%s", text));
    if (!(got.size() == 2 && got[0] == 8'h84 && got[1] == 8'h15) && !(got.size() == 1 && got[0] == 8'h95))
    begin
      fail($sformatf("control: gpio c, 4 and 5 one core cycle apart give%s, where state 4 changed 8 and state 5 changed 1, or state 5 changed 9, are expected",
                     text));
    end
  endtask

  // audio_en cleared while a pair's right slot is on the pins, the stream stopped, audio_en set again
  // 10 us later and three more pairs: no tag repeats, and none runs ahead of the pairs
  task automatic test_audio_enable();
    int stop_pair;
    int edges;
    int first;
    int step;
    int pairs_after;

    watchdog_ns = 200000;
    gpio_drive = 4'b1111;
    stop_sources();
    wait (!camera_busy && !rmii_rx_busy);
    #2000;
    first = u_board.audio_log_tags.size();
    start_audio(40.0);

    // a pair takes 64 bit times (5.12 us). the write starts 150 ns before pair 3 does, so its last
    // spi edge comes 3.85 us into pair 3, in the middle of the right slot
    wait (audio_pair == 2);
    #(128.0 * u_i2s.half_period - 150.0);
    u_board.open_loss(4'b0100, 1'b0);
    edges = u_spi.final_edges;
    fork
      reg_write(REG_CONTROL, 32'h0000_00B0);
    join_none
    wait (u_spi.final_edges != edges);
    stop_pair = audio_pair;
    if (stop_pair != 3 || i2s_ws !== 1'b1) begin
      fail($sformatf("audio_en cleared in pair %0d with WS %b, not in the right slot of pair 3", stop_pair,
                     i2s_ws));
    end
    u_i2s.run = 1'b0;
    #4000;
    u_board.close_loss(4'b0100);

    // the stream stops 1.71 us after that spi edge. the source restarts 100 ns after the enabling
    // write starts, so its lead-in right slot ends before audio_en returns, 10 us after the stop,
    // and its first left slot ends after that
    #3710;
    edges = u_spi.final_edges;
    fork
      reg_write(REG_CONTROL, CONTROL_RESET);
    join_none
    #100;
    fork
      u_i2s.start(stop_pair + 1);
    join_none
    wait (u_spi.final_edges != edges);
    wait (audio_pair == stop_pair + 3);
    u_i2s.run = 1'b0;
    #8000;
    drain(20000);
    report_traffic();

    // tags step by one a pair, a pair lost at the write aside
    pairs_after = 0;
    for (int i = first; i < u_board.audio_log_tags.size(); i++) begin
      if (u_board.audio_log_pairs[i] > stop_pair) begin
        pairs_after++;
      end
      if (i > first) begin
        step = int'(8'(u_board.audio_log_tags[i] - u_board.audio_log_tags[i - 1]));
        if (step < 1 || step > u_board.audio_log_pairs[i] - u_board.audio_log_pairs[i - 1]) begin
          fail($sformatf("audio: pair %0d tagged %0d after pair %0d tagged %0d", u_board.audio_log_pairs[i],
                         u_board.audio_log_tags[i], u_board.audio_log_pairs[i - 1],
                         u_board.audio_log_tags[i - 1]));
        end
      end
    end
    for (int i = first; i < u_board.audio_log_tags.size(); i++) begin
      if (u_board.audio_log_pairs[i] >= stop_pair - 1 && u_board.audio_log_pairs[i] <= stop_pair + 1) begin
        note($sformatf("audio: pair %0d tagged %0d", u_board.audio_log_pairs[i], u_board.audio_log_tags[i]));
      end
    end
    if (pairs_after != 3) begin
      fail($sformatf("%0d audio packets after audio_en returned, 3 expected", pairs_after));
    end
  endtask

  // link_clk held low while a 3000-pixel line keeps the link FIFO at its reserve, three gpio events
  // 1 us apart meanwhile, link_clk running again right after the third: every control packet
  // counted as sent reaches the link, and the pins' last state with it
  task automatic test_link_stop();
    int pixels [8] = '{3000, 3000, 3000, 3000, 3000, 3000, 3000, 3000};
    int control_before;
    int fragments_before;
    int cuts_before;
    logic [31:0] link_before;
    logic [31:0] event_before;
    logic [31:0] video_before;
    logic [31:0] value;

    watchdog_ns = 300000;
    gpio_drive = 4'b1111;
    u_board.state_mask = 4'b1111;
    stop_sources();
    wait (!camera_busy && !rmii_rx_busy);
    #3000;
    reg_read(REG_LINK_STATUS, link_before);
    reg_read(REG_EVENT_STATUS, event_before);
    reg_read(REG_VIDEO_STATUS, video_before);
    reg_read(REG_LATENCY, value);
    control_before = u_board.control_packets;
    fragments_before = u_board.fragments;
    cuts_before = u_board.cuts;
    u_board.control_changed_recent = 4'h0;

    fork
      camera_frame(1, pixels, 0);
    join_none
    wait (cam_de === 1'b1);
    #6000;
    clocks_checked = 1'b0;
    link_hold = 1'b1;
    #1000;
    for (int i = 0; i < 3; i++) begin
      gpio_value[i] = ~gpio_value[i];
      if (i < 2) begin
        #1000;
      end
    end
    #1;
    link_hold = 1'b0;
    #1000;
    clocks_checked = 1'b1;
    drain(100000);
    report_traffic();

    note($sformatf("%0d control packets for three events with link_clk stopped, changes %b",
                   u_board.control_packets - control_before, u_board.control_changed_recent));
    if (u_board.control_changed_recent[2:0] != 3'b111 || u_board.control_last_state !== gpio) begin
      fail($sformatf("control: changes %b and the last state %h reached the link, the pins are %h",
                     u_board.control_changed_recent, u_board.control_last_state, gpio));
    end
    reg_read(REG_LINK_STATUS, value);
    note($sformatf("LINK_STATUS %08h, %08h before", value, link_before));
    if (value[15:0] - link_before[15:0] != 16'(u_board.fragments - fragments_before -
                                               (u_board.cuts - cuts_before))) begin
      fail($sformatf("LINK_STATUS counts %0d packets sent, %0d arrived", value[15:0] - link_before[15:0],
                     u_board.fragments - fragments_before - (u_board.cuts - cuts_before)));
    end
    reg_read(REG_EVENT_STATUS, value);
    if (value[15:0] - event_before[15:0] != 16'(u_board.control_packets - control_before)) begin
      fail($sformatf("EVENT_STATUS counts %0d control packets committed, %0d arrived",
                     value[15:0] - event_before[15:0], u_board.control_packets - control_before));
    end
    reg_read(REG_VIDEO_STATUS, value);
    if (value[31:16] != video_before[31:16]) begin
      fail($sformatf("VIDEO_STATUS %08h counts drops, %08h before", value, video_before));
    end
    latency_figure(1'b0);
    check_no_underrun("after link_clk stopped and ran again");
  endtask

  // one packet of a class for the sequence test
  task automatic sequence_traffic(input int kind);
    case (kind)
      CLASS_VIDEO: camera_frame(1, '{124, 124, 124, 124, 124, 124, 124, 124}, 0);
      CLASS_ETH: eth_send(200, 0, -1, 0, 1'b1);
      default: gpio_value[0] = ~gpio_value[0];
    endcase
  endtask

  function automatic string class_name(input int kind);
    case (kind)
      CLASS_VIDEO: return "video";
      CLASS_ETH: return "ethernet";
      CLASS_AUDIO: return "audio";
      default: return "control";
    endcase
  endfunction

  // the first packet of a class after a datapath reset, closed on the link by the next datapath
  // reset: the packet after that carries another sequence number. the closing reset's write is
  // timed from a calibration packet, and moved by step ns a try until it closes the aimed packet
  task automatic sequence_case(input int kind, input real first_offset, input real step);
    int arrived;
    int closed_before;
    logic hit;
    logic [4:0] cut_sequence;
    logic [31:0] header;
    real lead;
    real span;
    real offset;
    real gap;
    realtime started;
    longint deadline;

    // calibration: traffic start to the packet's first symbol, and the packet's length on the link
    arrived = u_board.received[kind];
    started = $realtime;
    fork
      sequence_traffic(kind);
    join_none
    deadline = $time + 60000;
    while (u_board.received[kind] == arrived && $time < deadline) #10;
    if (u_board.received[kind] == arrived) begin
      fail($sformatf("sequence: the %s calibration packet never came", class_name(kind)));
      return;
    end
    lead = u_link.packet_start_time - started;
    span = $realtime - u_link.packet_start_time;
    #3000;

    u_board.open_loss(4'b1111, 1'b1);
    link_close_allowed = 1'b1;
    write_edge(REG_CONTROL, CONTROL_RESET | 32'h4);
    wait (!u_spi.busy);
    reg_write(REG_CONTROL, CONTROL_RESET);
    #2000;

    hit = 1'b0;
    cut_sequence = 5'd0;
    offset = first_offset;
    for (int attempt = 0; attempt < 30 && !hit; attempt++) begin
      closed_before = u_link.closed_headers.size();
      gap = 80.0 * u_spi.half_period - lead - offset;
      fork
        begin
          if (gap < 0.0) #(-gap);
          reg_write(REG_CONTROL, CONTROL_RESET | 32'h4);
        end
        begin
          if (gap > 0.0) #(gap);
          sequence_traffic(kind);
        end
      join
      reg_write(REG_CONTROL, CONTROL_RESET);
      #2000;
      for (int i = closed_before; i < u_link.closed_headers.size(); i++) begin
        header = u_link.closed_headers[i];
        if (int'(header[31:30]) == kind) begin
          hit = 1'b1;
          cut_sequence = header[12:8];
        end
      end
      if (!hit) begin
        offset += step;
      end
    end
    if (!hit) begin
      fail($sformatf("sequence: no datapath reset closed a %s packet on the link", class_name(kind)));
    end else begin
      arrived = u_board.received[kind];
      fork
        sequence_traffic(kind);
      join_none
      deadline = $time + 60000;
      while (u_board.received[kind] == arrived && $time < deadline) #10;
      if (u_board.received[kind] == arrived) begin
        fail($sformatf("sequence: no %s packet after the datapath reset", class_name(kind)));
      end else begin
        note($sformatf("sequence: %s packet %0d closed by a datapath reset %0.1f ns after its start, the next one is %0d",
                       class_name(kind), cut_sequence, offset, u_board.last_sequence[kind]));
        if (u_board.last_sequence[kind] == cut_sequence) begin
          fail($sformatf("sequence: the %s packet after a datapath reset reuses number %0d of the packet that the reset closed",
                         class_name(kind), cut_sequence));
        end
      end
    end
    #3000;
    u_board.close_loss(4'b1111);
    link_close_allowed = 1'b0;
  endtask

  task automatic test_sequence_reset();
    watchdog_ns = 1000000;
    gpio_drive = 4'b1111;
    u_board.state_mask = 4'b1111;
    stop_sources();
    wait (!camera_busy && !rmii_rx_busy);
    #2000;
    sequence_case(CLASS_CONTROL, 20.0, -10.0);
    sequence_case(CLASS_VIDEO, 500.0, -150.0);
    sequence_case(CLASS_ETH, 400.0, -150.0);
    drain(50000);
    report_traffic();
  endtask

  // an upstream ethernet frame and two commands that come while the memory test runs: nothing of
  // them reaches RMII transmit, I2C or GPIO, and the upstream path works once the test is left
  task automatic test_bist_upstream();
    int starts_before;
    int i2c_before;
    int stops_before;
    logic [31:0] gpio_before;
    longint started_at;

    watchdog_ns = 800000;
    gpio_drive = 4'b0011;
    u_board.state_mask = 4'b0011;
    stop_sources();
    wait (!camera_busy && !rmii_rx_busy);
    while (u_up.queued() > 0 || u_rmii.pending() > 0 || rmii_tx_en !== 1'b0) #100;
    #3000;
    reg_read(REG_GPIO, gpio_before);
    starts_before = rmii_tx_starts;
    i2c_before = u_i2c.log_address.size();
    stops_before = u_i2c.stops;

    write_edge(REG_BIST, 32'h1);
    started_at = $time;
    #3000;
    link_quiet = 1'b1;
    #17000;
    if (gpio[3:2] !== 2'b00) begin
      fail($sformatf("gpio[3:2] = %b 20 us into the memory test", gpio[3:2]));
    end

    // 199 bytes in packets of 22, 22 and 6 words, then a gpio write and an i2c write, all in before
    // the march ends
    u_up.push_eth_frame(up_frame, 199, -1, -1, 22);
    up_frame++;
    u_up.push_command(16'h0001, 16'h0005, 16'h0, 16'h0, 32'h0);
    u_up.push_command(16'h0002, 16'h0050, 16'h00C3, 16'h0, 32'h0);
    while (u_up.queued() > 0) #100;

    // a frame committed from the packets would be on the wire well within 25 us, so the march is
    // cut short there
    #25000;
    if (gpio[3:2] !== 2'b00) begin
      fail($sformatf("gpio[3:2] = %b before the memory test is cleared, %0d ns after its start", gpio[3:2],
                     $time - started_at));
    end
    write_edge(REG_BIST, 32'h0);
    link_quiet = 1'b0;
    #30000;
    if (rmii_tx_starts != starts_before) begin
      fail($sformatf("%0d rmii transmit frames began after an upstream frame that came during the memory test",
                     rmii_tx_starts - starts_before));
    end
    reg_check(REG_GPIO, gpio_before, 32'hFF, "GPIO after an upstream command during the memory test");
    if (u_i2c.log_address.size() != i2c_before || u_i2c.stops != stops_before) begin
      fail($sformatf("%0d i2c transactions and %0d STOP conditions after an upstream command during the memory test",
                     u_i2c.log_address.size() - i2c_before, u_i2c.stops - stops_before));
    end

    // the upstream path after the test
    up_send(120, -1, -1, 1'b1);
    u_up.push_command(16'h0001, 16'h000A, 16'h0, 16'h0, 32'h0);
    drain(50000);
    report_traffic();
    reg_check(REG_GPIO, 32'h0A, 32'hFF, "GPIO after an upstream command behind the memory test");
    reg_check(REG_BIST, 32'h0, 32'h0000_0F01, "BIST after leaving");
  endtask

  // datapath resets, and a memory test started and cleared in its march, while upstream frames are
  // on RMII transmit. a frame on the wire may only be closed with an inverted FCS. where the FIFO
  // reset check is bound, every FIFO must have seen the other side's reset arrive
  task automatic test_reset_transmit();
    int crossings_before [16];

    watchdog_ns = 800000;
    gpio_drive = 4'b0011;
    u_board.state_mask = 4'b0011;
    stop_sources();
    wait (!camera_busy && !rmii_rx_busy);
    while (u_up.queued() > 0 || u_rmii.pending() > 0 || rmii_tx_en !== 1'b0) #100;
    #2000;
    foreach (crossings_before[i]) crossings_before[i] = reset_crossings[i];
    u_board.open_loss(4'b1111, 1'b1);
    u_rmii.open_loss();
    link_close_allowed = 1'b1;
    rmii_close_allowed = 1'b1;

    // the reset meets a new REF_CLK phase each time
    for (int step = 0; step < 8; step++) begin
      up_send(100 + step, -1, -1, 1'b1);
      wait (rmii_tx_en === 1'b1);
      #(400.0 + 2.5 * step + 0.37);
      write_edge(REG_CONTROL, CONTROL_RESET | 32'h4);
      #300;
      reg_write(REG_CONTROL, CONTROL_RESET);
      while (u_up.queued() > 0 || rmii_tx_en !== 1'b0) #100;
      #2000;
    end

    up_send(400, -1, -1, 1'b1);
    wait (rmii_tx_en === 1'b1);
    #1000;
    write_edge(REG_BIST, 32'h1);
    #3000;
    link_quiet = 1'b1;
    #20000;
    write_edge(REG_BIST, 32'h0);
    link_quiet = 1'b0;
    #2000;
    u_board.close_loss(4'b1111);
    u_rmii.close_loss();
    link_close_allowed = 1'b0;
    rmii_close_allowed = 1'b0;

    up_send(64, -1, -1, 1'b1);
    up_send(250, -1, -1, 1'b1);
    drain(50000);
    report_traffic();

    if (reset_checkers == 0) begin
      note("FIFO reset check not bound in this build (tb/psl_tb_fifo_reset_check.sv binds it): only the port checks ran");
    end
    for (int i = 0; i < reset_checkers; i++) begin
      note($sformatf("%s: %0d resets from the other side", reset_checker_paths[i],
                     reset_crossings[i] - crossings_before[i]));
      if (reset_crossings[i] == crossings_before[i]) begin
        fail($sformatf("%s saw no reset from the other side", reset_checker_paths[i]));
      end
    end
  endtask

  task automatic run_test(input string name);
    test_started_ns = $time;
    case (name)
      "workload": test_workload();
      "reset_pix": begin
        test_reset(0);
        test_started_ns = $time;
        test_pixel_shift();
      end
      "reset_link": test_reset(1);
      "reset_datapath": test_reset(2);
      "reset_rmii": test_reset_rmii();
      "reset_rmii_window": test_reset_rmii_window();
      "bist": test_bist(1'b0);
      "bist_fault": test_bist(1'b1);
      "errors": test_errors();
      "control_phase": test_control_phase();
      "control_burst": test_control_burst();
      "upstream": test_upstream();
      "registers": test_registers();
      "pixel_shift": test_pixel_shift();
      "rmii_carrier": test_rmii_carrier();
      "control_changed": test_control_changed();
      "audio_enable": test_audio_enable();
      "link_stop": test_link_stop();
      "sequence_reset": test_sequence_reset();
      "bist_upstream": test_bist_upstream();
      "reset_transmit": test_reset_transmit();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // a run may name several tests, separated by commas, which follow one another on the same chip
  initial begin
    string name;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note($sformatf("test %s, core clock %0.3f ns", test_name, core_period));
    check_crc_vectors();
    reset_chip();
    reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID");

    name = "";
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.substr(i, i) == ",") begin
        run_test(name);
        name = "";
      end else begin
        name = {name, test_name.substr(i, i)};
      end
    end
    finish_test();
  end

endmodule
