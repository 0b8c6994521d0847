module psl_queue_manager
  import psl_pkg::*;
#(
  localparam int CW = $clog2(DESC_DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic link_ready,

  // writer side
  input  logic [3:0] desc_push,
  input  logic [3:0][DESC_BITS-1:0] desc_data,
  output logic [3:0][4:0] desc_free,
  output logic [3:0][8:0] wr_base,
  output logic [3:0][9:0] free_words,

  // scheduler side
  output logic [3:0] head_valid,
  output logic [3:0][DESC_BITS-1:0] head_data,
  input  logic [3:0] pop
);

  // queue sizes in address units (control counts halfwords)
  localparam logic [3:0][9:0] QUEUE_SIZE = {10'd256, 10'd256, 10'd512, 10'd512};
  localparam logic [3:0][8:0] ADDRESS_MASK = {9'h0FF, 9'h0FF, 9'h1FF, 9'h1FF};

  for (genvar c = 0; c < 4; c++) begin : g_class
    logic [CW-1:0] fifo_free;
    logic [5:0] push_len;
    logic [5:0] pop_len;
    logic [9:0] push_units;
    logic [9:0] pop_units;
    logic push_accepted;
    logic pop_accepted;
    logic [9:0] used;
    logic [8:0] base;

    psl_desc_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(desc_push[c]),
      .push_data(desc_data[c]),
      .pop(pop[c]),
      .head_valid(head_valid[c]),
      .head_data(head_data[c]),
      .free(fifo_free)
    );

    // no control packet is admitted while the link is down. events merge into one snapshot
    // taken when the link is usable again, so stale snapshots never pile up and leave back
    // to back, closer than the 16-cycle spacing that the link FIFO reserve assumes.
    if (c == CLASS_CONTROL) begin : g_link
      assign desc_free[c] = link_ready ? 5'(fifo_free) : 5'd0;
    end else begin : g_free
      assign desc_free[c] = 5'(fifo_free);
    end

    // a full descriptor FIFO drops the push, so the space is not taken either
    assign push_accepted = desc_push[c] & (fifo_free != '0);
    assign pop_accepted = pop[c] & head_valid[c];
    assign push_len = desc_data[c][14:9];
    assign pop_len = head_data[c][14:9];

    if (c == 3) begin : g_halfwords
      assign push_units = {3'd0, push_len, 1'b0};
      assign pop_units = {3'd0, pop_len, 1'b0};
    end else begin : g_words
      assign push_units = {4'd0, push_len};
      assign pop_units = {4'd0, pop_len};
    end

    // committed write pointer and occupancy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base <= '0;
        used <= '0;
      end else begin
        if (push_accepted) begin
          base <= (base + push_units[8:0]) & ADDRESS_MASK[c];
        end
        used <= used + (push_accepted ? push_units : 10'd0) - (pop_accepted ? pop_units : 10'd0);
      end
    end

    assign wr_base[c] = base;
    assign free_words[c] = QUEUE_SIZE[c] - used;
  end

endmodule
