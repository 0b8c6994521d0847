module porthole (
  input  wire [15:0] cam_data,
  input  wire cam_hsync,
  input  wire cam_vsync,
  input  wire cam_de,
  input  wire cam_pclk,
  output wire [19:0] link_txd,
  output wire link_txclk,
  input  wire [3:0] up_rxd,
  output wire up_clk,
  input  wire i2s_bclk,
  input  wire i2s_ws,
  input  wire i2s_sd,
  inout  wire i2c_scl,
  inout  wire i2c_sda,
  inout  wire [3:0] gpio,
  input  wire spi_sck,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  input  wire core_clk,
  input  wire link_clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire scan_en,
  output wire rmii_ref_clk,
  output wire [1:0] rmii_txd,
  output wire rmii_tx_en,
  input  wire [1:0] rmii_rxd,
  input  wire rmii_crs_dv,
  input  wire rmii_rx_er
);

  // pad to core nets
  wire [15:0] cam_data_i;
  wire cam_hsync_i;
  wire cam_vsync_i;
  wire cam_de_i;
  wire cam_pclk_i;
  wire [19:0] link_txd_o;
  wire link_txclk_o;
  wire [3:0] up_rxd_i;
  wire up_clk_o;
  wire i2s_bclk_i;
  wire i2s_ws_i;
  wire i2s_sd_i;
  wire i2c_scl_i;
  wire i2c_scl_oe;
  wire i2c_sda_i;
  wire i2c_sda_oe;
  wire [3:0] gpio_i;
  wire [3:0] gpio_o;
  wire [3:0] gpio_oe;
  wire spi_sck_i;
  wire spi_cs_n_i;
  wire spi_mosi_i;
  wire spi_miso_o;
  wire core_clk_i;
  wire link_clk_i;
  wire rst_n_i;
  wire test_mode_i;
  wire scan_en_i;
  wire rmii_ref_clk_o;
  wire [1:0] rmii_txd_o;
  wire rmii_tx_en_o;
  wire [1:0] rmii_rxd_i;
  wire rmii_crs_dv_i;
  wire rmii_rx_er_i;

  // west side
  sg13g2_IOPadIn u_pad_cam_data_0 (.pad(cam_data[0]), .p2c(cam_data_i[0]));
  sg13g2_IOPadIn u_pad_cam_data_1 (.pad(cam_data[1]), .p2c(cam_data_i[1]));
  sg13g2_IOPadIn u_pad_cam_data_2 (.pad(cam_data[2]), .p2c(cam_data_i[2]));
  sg13g2_IOPadIn u_pad_cam_data_3 (.pad(cam_data[3]), .p2c(cam_data_i[3]));
  sg13g2_IOPadIn u_pad_cam_data_4 (.pad(cam_data[4]), .p2c(cam_data_i[4]));
  sg13g2_IOPadIn u_pad_cam_data_5 (.pad(cam_data[5]), .p2c(cam_data_i[5]));
  sg13g2_IOPadIn u_pad_cam_data_6 (.pad(cam_data[6]), .p2c(cam_data_i[6]));
  sg13g2_IOPadIn u_pad_cam_data_7 (.pad(cam_data[7]), .p2c(cam_data_i[7]));
  sg13g2_IOPadIn u_pad_cam_data_8 (.pad(cam_data[8]), .p2c(cam_data_i[8]));
  sg13g2_IOPadIn u_pad_cam_data_9 (.pad(cam_data[9]), .p2c(cam_data_i[9]));
  sg13g2_IOPadIn u_pad_cam_data_10 (.pad(cam_data[10]), .p2c(cam_data_i[10]));
  sg13g2_IOPadIn u_pad_cam_data_11 (.pad(cam_data[11]), .p2c(cam_data_i[11]));
  sg13g2_IOPadIn u_pad_cam_data_12 (.pad(cam_data[12]), .p2c(cam_data_i[12]));
  sg13g2_IOPadIn u_pad_cam_data_13 (.pad(cam_data[13]), .p2c(cam_data_i[13]));
  sg13g2_IOPadIn u_pad_cam_data_14 (.pad(cam_data[14]), .p2c(cam_data_i[14]));
  sg13g2_IOPadIn u_pad_cam_data_15 (.pad(cam_data[15]), .p2c(cam_data_i[15]));
  sg13g2_IOPadIn u_pad_cam_hsync (.pad(cam_hsync), .p2c(cam_hsync_i));
  sg13g2_IOPadIn u_pad_cam_vsync (.pad(cam_vsync), .p2c(cam_vsync_i));
  sg13g2_IOPadIn u_pad_cam_de (.pad(cam_de), .p2c(cam_de_i));
  sg13g2_IOPadIn u_pad_cam_pclk (.pad(cam_pclk), .p2c(cam_pclk_i));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

  // east side
  sg13g2_IOPadOut16mA u_pad_link_txd_0 (.pad(link_txd[0]), .c2p(link_txd_o[0]));
  sg13g2_IOPadOut16mA u_pad_link_txd_1 (.pad(link_txd[1]), .c2p(link_txd_o[1]));
  sg13g2_IOPadOut16mA u_pad_link_txd_2 (.pad(link_txd[2]), .c2p(link_txd_o[2]));
  sg13g2_IOPadOut16mA u_pad_link_txd_3 (.pad(link_txd[3]), .c2p(link_txd_o[3]));
  sg13g2_IOPadOut16mA u_pad_link_txd_4 (.pad(link_txd[4]), .c2p(link_txd_o[4]));
  sg13g2_IOPadOut16mA u_pad_link_txd_5 (.pad(link_txd[5]), .c2p(link_txd_o[5]));
  sg13g2_IOPadOut16mA u_pad_link_txd_6 (.pad(link_txd[6]), .c2p(link_txd_o[6]));
  sg13g2_IOPadOut16mA u_pad_link_txd_7 (.pad(link_txd[7]), .c2p(link_txd_o[7]));
  sg13g2_IOPadOut16mA u_pad_link_txd_8 (.pad(link_txd[8]), .c2p(link_txd_o[8]));
  sg13g2_IOPadOut16mA u_pad_link_txd_9 (.pad(link_txd[9]), .c2p(link_txd_o[9]));
  sg13g2_IOPadOut16mA u_pad_link_txd_10 (.pad(link_txd[10]), .c2p(link_txd_o[10]));
  sg13g2_IOPadOut16mA u_pad_link_txd_11 (.pad(link_txd[11]), .c2p(link_txd_o[11]));
  sg13g2_IOPadOut16mA u_pad_link_txd_12 (.pad(link_txd[12]), .c2p(link_txd_o[12]));
  sg13g2_IOPadOut16mA u_pad_link_txd_13 (.pad(link_txd[13]), .c2p(link_txd_o[13]));
  sg13g2_IOPadOut16mA u_pad_link_txd_14 (.pad(link_txd[14]), .c2p(link_txd_o[14]));
  sg13g2_IOPadOut16mA u_pad_link_txd_15 (.pad(link_txd[15]), .c2p(link_txd_o[15]));
  sg13g2_IOPadOut16mA u_pad_link_txd_16 (.pad(link_txd[16]), .c2p(link_txd_o[16]));
  sg13g2_IOPadOut16mA u_pad_link_txd_17 (.pad(link_txd[17]), .c2p(link_txd_o[17]));
  sg13g2_IOPadOut16mA u_pad_link_txd_18 (.pad(link_txd[18]), .c2p(link_txd_o[18]));
  sg13g2_IOPadOut16mA u_pad_link_txd_19 (.pad(link_txd[19]), .c2p(link_txd_o[19]));
  sg13g2_IOPadOut16mA u_pad_link_txclk (.pad(link_txclk), .c2p(link_txclk_o));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

  // south side
  sg13g2_IOPadIn u_pad_up_rxd_0 (.pad(up_rxd[0]), .p2c(up_rxd_i[0]));
  sg13g2_IOPadIn u_pad_up_rxd_1 (.pad(up_rxd[1]), .p2c(up_rxd_i[1]));
  sg13g2_IOPadIn u_pad_up_rxd_2 (.pad(up_rxd[2]), .p2c(up_rxd_i[2]));
  sg13g2_IOPadIn u_pad_up_rxd_3 (.pad(up_rxd[3]), .p2c(up_rxd_i[3]));
  sg13g2_IOPadOut16mA u_pad_up_clk (.pad(up_clk), .c2p(up_clk_o));
  sg13g2_IOPadIn u_pad_i2s_bclk (.pad(i2s_bclk), .p2c(i2s_bclk_i));
  sg13g2_IOPadIn u_pad_i2s_ws (.pad(i2s_ws), .p2c(i2s_ws_i));
  sg13g2_IOPadIn u_pad_i2s_sd (.pad(i2s_sd), .p2c(i2s_sd_i));
  sg13g2_IOPadInOut16mA u_pad_i2c_scl (.pad(i2c_scl), .c2p(1'b0), .c2p_en(i2c_scl_oe), .p2c(i2c_scl_i));
  sg13g2_IOPadInOut16mA u_pad_i2c_sda (.pad(i2c_sda), .c2p(1'b0), .c2p_en(i2c_sda_oe), .p2c(i2c_sda_i));
  sg13g2_IOPadInOut16mA u_pad_gpio_0 (.pad(gpio[0]), .c2p(gpio_o[0]), .c2p_en(gpio_oe[0]), .p2c(gpio_i[0]));
  sg13g2_IOPadInOut16mA u_pad_gpio_1 (.pad(gpio[1]), .c2p(gpio_o[1]), .c2p_en(gpio_oe[1]), .p2c(gpio_i[1]));
  sg13g2_IOPadInOut16mA u_pad_gpio_2 (.pad(gpio[2]), .c2p(gpio_o[2]), .c2p_en(gpio_oe[2]), .p2c(gpio_i[2]));
  sg13g2_IOPadInOut16mA u_pad_gpio_3 (.pad(gpio[3]), .c2p(gpio_o[3]), .c2p_en(gpio_oe[3]), .p2c(gpio_i[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  // north side
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_i));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_i));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_i));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_o));
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_i));
  sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(link_clk_i));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_i));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_i));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_i));
  sg13g2_IOPadOut16mA u_pad_rmii_ref_clk (.pad(rmii_ref_clk), .c2p(rmii_ref_clk_o));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_0 (.pad(rmii_txd[0]), .c2p(rmii_txd_o[0]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_1 (.pad(rmii_txd[1]), .c2p(rmii_txd_o[1]));
  sg13g2_IOPadOut16mA u_pad_rmii_tx_en (.pad(rmii_tx_en), .c2p(rmii_tx_en_o));
  sg13g2_IOPadIn u_pad_rmii_rxd_0 (.pad(rmii_rxd[0]), .p2c(rmii_rxd_i[0]));
  sg13g2_IOPadIn u_pad_rmii_rxd_1 (.pad(rmii_rxd[1]), .p2c(rmii_rxd_i[1]));
  sg13g2_IOPadIn u_pad_rmii_crs_dv (.pad(rmii_crs_dv), .p2c(rmii_crs_dv_i));
  sg13g2_IOPadIn u_pad_rmii_rx_er (.pad(rmii_rx_er), .p2c(rmii_rx_er_i));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  // core
  porthole_core u_core (
    .core_clk(core_clk_i),
    .link_clk(link_clk_i),
    .cam_pclk(cam_pclk_i),
    .rst_n(rst_n_i),
    .test_mode(test_mode_i),
    .scan_en(scan_en_i),
    .cam_data(cam_data_i),
    .cam_hsync(cam_hsync_i),
    .cam_vsync(cam_vsync_i),
    .cam_de(cam_de_i),
    .link_txd(link_txd_o),
    .link_txclk(link_txclk_o),
    .up_rxd(up_rxd_i),
    .up_clk(up_clk_o),
    .rmii_ref_clk(rmii_ref_clk_o),
    .rmii_txd(rmii_txd_o),
    .rmii_tx_en(rmii_tx_en_o),
    .rmii_rxd(rmii_rxd_i),
    .rmii_crs_dv(rmii_crs_dv_i),
    .rmii_rx_er(rmii_rx_er_i),
    .spi_sck(spi_sck_i),
    .spi_cs_n(spi_cs_n_i),
    .spi_mosi(spi_mosi_i),
    .spi_miso(spi_miso_o),
    .i2s_bclk(i2s_bclk_i),
    .i2s_ws(i2s_ws_i),
    .i2s_sd(i2s_sd_i),
    .i2c_scl_in(i2c_scl_i),
    .i2c_sda_in(i2c_sda_i),
    .i2c_scl_oe(i2c_scl_oe),
    .i2c_sda_oe(i2c_sda_oe),
    .gpio_in(gpio_i),
    .gpio_out(gpio_o),
    .gpio_oe(gpio_oe)
  );

endmodule
