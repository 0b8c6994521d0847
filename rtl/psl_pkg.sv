package psl_pkg;

  // queue sizing
  parameter int DESC_DEPTH = 24;

  // traffic classes
  localparam logic [1:0] CLASS_VIDEO = 2'd0;
  localparam logic [1:0] CLASS_ETH = 2'd1;
  localparam logic [1:0] CLASS_AUDIO = 2'd2;
  localparam logic [1:0] CLASS_CONTROL = 2'd3;

  // descriptor: {first, last, last_bytes[1:0], tag[7:0], len[5:0], addr[8:0]}
  localparam int DESC_BITS = 27;
  localparam int MAX_PAYLOAD_WORDS = 62;

  // link framing
  localparam logic [7:0] START_CODE = 8'hD5;

  // register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_BIST = 7'h02;
  localparam logic [6:0] REG_BUDGET_VIDEO = 7'h03;
  localparam logic [6:0] REG_BUDGET_ETH = 7'h04;
  localparam logic [6:0] REG_BUDGET_AUDIO = 7'h05;
  localparam logic [6:0] REG_GPIO = 7'h06;
  localparam logic [6:0] REG_EVENT_MASK = 7'h07;
  localparam logic [6:0] REG_LATENCY = 7'h08;
  localparam logic [6:0] REG_VIDEO_STATUS = 7'h09;
  localparam logic [6:0] REG_ETH_STATUS = 7'h0A;
  localparam logic [6:0] REG_UP_STATUS = 7'h0B;
  localparam logic [6:0] REG_LINK_STATUS = 7'h0C;
  localparam logic [6:0] REG_EVENT_STATUS = 7'h0E;

  localparam logic [31:0] CHIP_ID = 32'h5053_4C01;

endpackage
