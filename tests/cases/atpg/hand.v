module hand (core_clk,
    aux_clk,
    test_mode,
    scan_en,
    rst_n,
    fwd_clk,
    din,
    dout);
 input core_clk;
 input aux_clk;
 input test_mode;
 input scan_en;
 input rst_n;
 output fwd_clk;
 input [1:0] din;
 output [1:0] dout;

 wire core_clk_core;
 wire aux_clk_core;
 wire test_mode_core;
 wire scan_en_core;
 wire rst_n_core;
 wire din_0_core;
 wire din_1_core;
 wire dout_0_core;
 wire dout_1_core;
 wire fwd_clk_core;
 wire clk_n;
 wire clk_p;
 wire clk_root;
 wire clk_gated;
 wire enable;
 wire func_rst_b;
 wire rst_b;
 wire flag_rst_b;
 wire \u_core.u_regs.count[0] ;
 wire \u_core.u_regs.count[1] ;
 wire flag;
 wire next_0;
 wire next_1;
 wire next_flag;
 wire both;
 wire func_0;
 wire spare_hi;
 wire spare_lo;

 bondpad_70x70 IO_BOND_u_pad_aux_clk (.pad(aux_clk));
 bondpad_70x70 IO_BOND_u_pad_core_clk (.pad(core_clk));
 bondpad_70x70 IO_BOND_u_pad_din_0 (.pad(din[0]));
 bondpad_70x70 IO_BOND_u_pad_din_1 (.pad(din[1]));
 bondpad_70x70 IO_BOND_u_pad_dout_0 (.pad(dout[0]));
 bondpad_70x70 IO_BOND_u_pad_dout_1 (.pad(dout[1]));
 bondpad_70x70 IO_BOND_u_pad_fwd_clk (.pad(fwd_clk));
 bondpad_70x70 IO_BOND_u_pad_rst_n (.pad(rst_n));
 bondpad_70x70 IO_BOND_u_pad_scan_en (.pad(scan_en));
 bondpad_70x70 IO_BOND_u_pad_test_mode (.pad(test_mode));
 sg13g2_antennanp ANTENNA_1 (.A(\u_core.u_regs.count[0] ));
 sg13g2_inv_1 \u_core.u_clock.inv_a  (.A(core_clk_core),
    .Y(clk_n));
 sg13g2_inv_1 \u_core.u_clock.inv_b  (.A(clk_n),
    .Y(clk_p));
 sg13g2_mux2_1 \u_core.u_clock.mux  (.A0(aux_clk_core),
    .A1(clk_p),
    .S(test_mode_core),
    .X(clk_root));
 sg13g2_slgcp_1 \u_core.u_clock.gate  (.GATE(enable),
    .SCE(scan_en_core),
    .CLK(clk_root),
    .GCLK(clk_gated));
 sg13g2_buf_1 \u_core.u_clock.forward  (.A(clk_root),
    .X(fwd_clk_core));
 sg13g2_tiehi \u_core.u_reset.tie  (.L_HI(func_rst_b));
 sg13g2_mux2_1 \u_core.u_reset.mux  (.A0(func_rst_b),
    .A1(rst_n_core),
    .S(test_mode_core),
    .X(rst_b));
 sg13g2_sdfrbpq_1 \u_core.u_regs.count[0]$_DFF_PP0_  (.Q(\u_core.u_regs.count[0] ),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(din_0_core),
    .D(next_0),
    .SCE(scan_en_core));
 sg13g2_sdfrbpq_1 \u_core.u_regs.count[1]$_DFF_PP0_  (.Q(\u_core.u_regs.count[1] ),
    .CLK(clk_root),
    .RESET_B(rst_b),
    .SCD(\u_core.u_regs.count[0] ),
    .D(next_1),
    .SCE(scan_en_core));
 sg13g2_sdfrbpq_1 \u_core.u_regs.flag$_DFFE_PP_  (.Q(flag),
    .CLK(clk_gated),
    .RESET_B(flag_rst_b),
    .SCD(din_1_core),
    .D(next_flag),
    .SCE(scan_en_core));
 sg13g2_tiehi \u_core.u_regs.tie_flag  (.L_HI(flag_rst_b));
 sg13g2_xor2_1 \u_core.u_logic.step  (.A(\u_core.u_regs.count[0] ),
    .B(din_0_core),
    .X(next_0));
 sg13g2_and2_1 \u_core.u_logic.both  (.A(\u_core.u_regs.count[0] ),
    .B(din_1_core),
    .X(both));
 sg13g2_or2_1 \u_core.u_logic.carry  (.A(\u_core.u_regs.count[0] ),
    .B(both),
    .X(next_1));
 sg13g2_nand2_1 \u_core.u_logic.enable  (.A(\u_core.u_regs.count[1] ),
    .B(din_1_core),
    .Y(enable));
 sg13g2_nor2_1 \u_core.u_logic.flag  (.A(\u_core.u_regs.count[1] ),
    .B(flag),
    .Y(next_flag));
 sg13g2_a21oi_1 \u_core.u_logic.status  (.A1(\u_core.u_regs.count[0] ),
    .A2(\u_core.u_regs.count[1] ),
    .B1(flag),
    .Y(func_0));
 sg13g2_mux2_1 \u_core.u_scan.out_0  (.A0(func_0),
    .A1(\u_core.u_regs.count[1] ),
    .S(scan_en_core),
    .X(dout_0_core));
 sg13g2_mux2_1 \u_core.u_scan.out_1  (.A0(enable),
    .A1(flag),
    .S(scan_en_core),
    .X(dout_1_core));
 sg13g2_sdfrbp_1 \u_core.u_spare.flop  (.RESET_B(spare_hi),
    .SCD(spare_lo),
    .CLK(spare_lo),
    .D(spare_lo),
    .SCE(spare_lo));
 sg13g2_nand2_1 \u_core.u_spare.nand  (.A(spare_hi),
    .B(spare_hi));
 sg13g2_tiehi \u_core.u_spare.tiehi  (.L_HI(spare_hi));
 sg13g2_tielo \u_core.u_spare.tielo  (.L_LO(spare_lo));
 sg13g2_IOPadIn u_pad_aux_clk (.p2c(aux_clk_core),
    .pad(aux_clk));
 sg13g2_IOPadIn u_pad_core_clk (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn u_pad_din_0 (.p2c(din_0_core),
    .pad(din[0]));
 sg13g2_IOPadIn u_pad_din_1 (.p2c(din_1_core),
    .pad(din[1]));
 sg13g2_IOPadOut16mA u_pad_dout_0 (.c2p(dout_0_core),
    .pad(dout[0]));
 sg13g2_IOPadOut16mA u_pad_dout_1 (.c2p(dout_1_core),
    .pad(dout[1]));
 sg13g2_IOPadOut16mA u_pad_fwd_clk (.c2p(fwd_clk_core),
    .pad(fwd_clk));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_n_core),
    .pad(rst_n));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_core),
    .pad(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_core),
    .pad(test_mode));
endmodule
