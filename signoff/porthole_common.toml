include = ["signoff/porthole.limits.toml", "signoff/crossings.toml"]
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/porthole_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/porthole_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/porthole_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the audio queue's SRAM, the only 256x32 instance, runs the kit's model behind a wrapper that
# the bench can give a stuck data bit on port A for the bist_fault run
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/psl_tb_sram_256x32.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "layout adds the scan flops and chains, which enter on cam_data[7:0] and leave through the test-mode mux on link_txd[7:0], and the memory bypass for scan test, whose muxes select read data while test_mode is low"

# pad cells' own views join the kit's cell libraries at every corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# scan shift at 25 MHz: the chains enter and leave through the functional pads; the tester
# drives its inputs 10 ns after the clock edge and strobes outputs 10 ns before the next one
[[timing.port]]
name = ["cam_*", "up_rxd*", "i2s_*", "i2c_*", "gpio*", "spi_*", "rst_n", "scan_en", "rmii_*", "link_txd*", "link_txclk", "up_clk"]
modes = ["shift"]
input_ns = [10.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the board loads, 5 pF on outputs and 4 pF on the bidirectional lines, lie beyond the pads' own slew and capacitance limits (1.2 ns, 0.7 to 2.6 pF) but inside their delay tables, which reach 10 to 30 pF"

# the layout is made with the flow platform's technology and cell views (its via rules and
# TopMetal1 pitch differ from the kit's), and the pad cells come with them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# the grid is fed only through the five core pad pairs: one feed point on each pad strap where
# it lies over its pad
[power]
sources.VDD = [["TopMetal2", 2420.00, 1169.33], ["TopMetal2", 2420.00, 1192.99], ["TopMetal2", 2420.00, 1216.65], ["TopMetal2", 2056.33, 2420.00], ["TopMetal2", 2079.99, 2420.00], ["TopMetal2", 2103.65, 2420.00], ["TopMetal2", 706.33, 2420.00], ["TopMetal2", 729.99, 2420.00], ["TopMetal2", 753.65, 2420.00], ["TopMetal2", 1392.33, 300.00], ["TopMetal2", 1415.99, 300.00], ["TopMetal2", 1439.65, 300.00], ["TopMetal2", 300.00, 1552.33], ["TopMetal2", 300.00, 1575.99], ["TopMetal2", 300.00, 1599.65]]
sources.VSS = [["TopMetal1", 2410.00, 1253.98], ["TopMetal1", 2410.00, 1279.98], ["TopMetal1", 2410.00, 1305.98], ["TopMetal1", 2175.50, 2410.00], ["TopMetal1", 2200.50, 2410.00], ["TopMetal1", 825.50, 2410.00], ["TopMetal1", 850.50, 2410.00], ["TopMetal1", 1543.00, 310.00], ["TopMetal1", 1563.00, 310.00], ["TopMetal1", 310.00, 1629.66], ["TopMetal1", 310.00, 1650.98], ["TopMetal1", 310.00, 1672.30]]
