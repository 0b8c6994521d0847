module psl_scan_tap (
  output logic scan_out
);

  // the input is tied low here and moved to the last flop of a chain when the chains are stitched
  (* keep *)
  sg13g2_buf_1 u_cell (
    .A(1'b0),
    .X(scan_out)
  );

endmodule
