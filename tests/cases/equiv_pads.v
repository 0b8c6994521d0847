// input and output pads as wires, so that the test-mode and scan-enable constants reach the core
module sg13g2_IOPadIn (
  output p2c,
  input  pad
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  output pad,
  input  c2p
);
  assign pad = c2p;
endmodule
