tb/psl_tb_pkg.sv
tb/psl_tb_link_monitor.sv
tb/psl_tb_scoreboard.sv
tb/psl_tb_camera.sv
tb/psl_tb_rmii_phy.sv
tb/psl_tb_up_source.sv
tb/psl_tb_i2s.sv
tb/psl_tb_i2c_slave.sv
tb/psl_tb_spi_master.sv
tb/porthole_tb.sv
