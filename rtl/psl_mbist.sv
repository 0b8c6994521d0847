module psl_mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic sched_idle,

  output logic ingress_close,
  output logic dp_reset_req,
  output logic busy,
  output logic done,
  output logic pass,
  output logic fail,

  output logic bist_en,
  output logic [5:0] a_men,
  output logic [5:0] a_wen,
  output logic [5:0] a_ren,
  output logic [5:0] b_men,
  output logic [5:0] b_wen,
  output logic [5:0] b_ren,
  output logic [5:0][8:0] a_addr,
  output logic [5:0][8:0] b_addr,
  output logic [5:0][31:0] a_wdata,
  output logic [5:0][31:0] b_wdata,
  input  logic [5:0][31:0] a_rdata,
  input  logic [5:0][31:0] b_rdata
);

  // memories 0, 1 and 4 hold 512 words, the others 256 and see only the lower half of the count
  localparam logic [5:0] FULL_DEPTH = 6'b010011;
  // memories 3 and 5 are 16 bits wide
  localparam logic [5:0] FULL_WIDTH = 6'b010111;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] TOP_ADDRESS = 9'd511;

  typedef enum logic [3:0] {
    IDLE,
    CLOSE,
    RESET,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    RECOVER,
    FINISHED
  } state_t;

  state_t state;
  logic [2:0] wait_count;
  logic aborted;
  logic error;

  // the whole controller is clocked only while a test is requested or runs, and for the edge
  // after it returns to IDLE, which ingress_close still marks. wait_count now holds in IDLE
  // instead of counting, and CLOSE clears it before it is read. The gate also opens in reset,
  // because a simulation that starts in reset sees no edge of rst_n.
  logic bank_load;
  logic bank_clk;

  assign bank_load = enable | (state != IDLE) | ingress_close | ~rst_n;

  psl_clock_gate u_gate (
    .clk(clk),
    .enable(bank_load),
    .scan_en(scan_en),
    .gclk(bank_clk)
  );

  // march position
  logic port_swap;
  logic background;
  logic [2:0] element;
  logic [8:0] address;
  logic second_op;

  logic two_ops;
  logic descending;
  logic op_write;
  logic op_data;
  logic address_end;
  logic element_end;
  logic march_end;

  // march c- in six elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up (inverted on the ones background)
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign op_write = element == 3'd0 || (two_ops && second_op);
  assign op_data = background ^ (op_write ? (element == 3'd1 || element == 3'd3)
                                          : (element == 3'd2 || element == 3'd4));
  assign address_end = descending ? address == 9'd0 : address == TOP_ADDRESS;
  assign element_end = address_end && (!two_ops || second_op);
  assign march_end = element_end && element == LAST_ELEMENT && background && port_swap;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_swap <= 1'b0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (state != MARCH) begin
      port_swap <= 1'b0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!address_end) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element == LAST_ELEMENT) begin
        element <= '0;
        address <= '0;
        background <= ~background;
        if (background) begin
          port_swap <= ~port_swap;
        end
      end else begin
        element <= element + 1'b1;
        address <= (element == 3'd2 || element == 3'd3) ? TOP_ADDRESS : 9'd0;
      end
    end
  end

  // sequence around the march
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      aborted <= 1'b0;
    end else begin
      wait_count <= wait_count + 1'b1;
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (enable) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          wait_count <= '0;
          if (!enable) begin
            state <= IDLE;
          end else if (sched_idle) begin
            state <= RESET;
          end
        end
        RESET: begin
          if (!enable) begin
            state <= IDLE;
          end else if (wait_count == 3'd3) begin
            state <= ENTER;
            wait_count <= '0;
          end
        end
        ENTER: begin
          if (!enable) begin
            state <= DRAIN;
            aborted <= 1'b1;
            wait_count <= '0;
          end else if (wait_count == 3'd1) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          wait_count <= '0;
          if (!enable) begin
            state <= DRAIN;
            aborted <= 1'b1;
          end else if (march_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (wait_count == 3'd1) begin
            state <= LEAVE;
            wait_count <= '0;
          end
        end
        LEAVE: begin
          if (wait_count == 3'd1) begin
            state <= RECOVER;
            wait_count <= '0;
          end
        end
        RECOVER: begin
          if (wait_count == 3'd1) begin
            state <= (enable && !aborted) ? FINISHED : IDLE;
          end
        end
        FINISHED: begin
          if (!enable) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // status and datapath control
  // The datapath reset is held across both bist_en edges, so no functional enable reaches a macro
  // next to an edge, including the upstream writer, which has no ingress gate.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_close <= 1'b0;
      dp_reset_req <= 1'b0;
      bist_en <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= 1'b0;
    end else begin
      ingress_close <= state != IDLE;
      dp_reset_req <= state == RESET || state == ENTER || state == DRAIN || state == LEAVE || state == RECOVER;
      bist_en <= state == ENTER || state == MARCH || state == DRAIN;
      busy <= state != IDLE && state != FINISHED;
      done <= state == FINISHED;
      pass <= state == FINISHED && !error;
      fail <= state == FINISHED && error;
    end
  end

  // memory accesses, one port at a time
  logic use_a;
  logic a_write;
  logic a_read;
  logic b_write;
  logic b_read;
  logic [5:0] select;
  logic [8:0] address_out;
  logic data_out;

  assign use_a = op_write ^ port_swap;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_write <= 1'b0;
      a_read <= 1'b0;
      b_write <= 1'b0;
      b_read <= 1'b0;
      select <= '0;
      address_out <= '0;
      data_out <= 1'b0;
    end else begin
      a_write <= state == MARCH && use_a && op_write;
      a_read <= state == MARCH && use_a && !op_write;
      b_write <= state == MARCH && !use_a && op_write;
      b_read <= state == MARCH && !use_a && !op_write;
      select <= (state == MARCH) ? FULL_DEPTH | {6{~address[8]}} : 6'd0;
      address_out <= address;
      data_out <= op_data;
    end
  end

  assign a_men = select & {6{a_write | a_read}};
  assign a_wen = {6{a_write}};
  assign a_ren = {6{a_read}};
  assign b_men = select & {6{b_write | b_read}};
  assign b_wen = {6{b_write}};
  assign b_ren = {6{b_read}};
  assign a_addr = {6{address_out}};
  assign b_addr = {6{address_out}};
  assign a_wdata = {6{{32{data_out}}}};
  assign b_wdata = {6{{32{data_out}}}};

  // read data reaches the capture registers two cycles after the address
  logic [5:0] read_1;
  logic [5:0] read_2;
  logic from_a_1;
  logic from_a_2;
  logic expect_1;
  logic expect_2;
  logic [5:0] mismatch;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= '0;
      read_2 <= '0;
      from_a_1 <= 1'b0;
      from_a_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      read_1 <= select & {6{a_read | b_read}};
      read_2 <= read_1;
      from_a_1 <= a_read;
      from_a_2 <= from_a_1;
      expect_1 <= data_out;
      expect_2 <= expect_1;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        logic [31:0] difference;
        difference = (from_a_2 ? a_rdata[i] : b_rdata[i]) ^ {32{expect_2}};
        if (!FULL_WIDTH[i]) begin
          difference[31:16] = '0;
        end
        mismatch[i] <= read_2[i] && difference != '0;
      end
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (state == IDLE) begin
      error <= 1'b0;
    end else if (mismatch != '0) begin
      error <= 1'b1;
    end
  end

  // the macro allows no access in the cycle before or after a bist_en edge
  property quiet_around_bist_en;
    @(posedge clk)
      bist_en != $past(bist_en) |-> a_men == '0 && b_men == '0 && $past(a_men) == '0 && $past(b_men) == '0;
  endproperty

  assert property (quiet_around_bist_en)
    else $error("memory access next to a bist_en edge");

  property access_only_in_bist;
    @(posedge clk)
      (a_men != '0 || b_men != '0) |-> bist_en;
  endproperty

  assert property (access_only_in_bist)
    else $error("memory access with bist_en low");

  property one_port_at_a_time;
    @(posedge clk)
      a_men != '0 |-> b_men == '0;
  endproperty

  assert property (one_port_at_a_time)
    else $error("both ports accessed in one cycle");

endmodule
