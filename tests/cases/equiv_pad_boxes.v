// bidirectional and supply pads compared at their pins; the pad pin is taken as an input, since
// the reference writer refuses a cell that drives an inout port
module sg13g2_IOPadInOut16mA (
  output p2c,
  input  pad,
  input  c2p,
  input  c2p_en
);
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
