module control_queue_context
  import psl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic link_ready,

  // event ingress inputs
  input  logic enable,
  input  logic [3:0] gpio_s,
  input  logic i2c_scl_s,
  input  logic i2c_sda_s,
  input  logic [4:0] event_mask,
  input  logic bist_active,

  // writers of the other three classes
  input  logic [2:0] desc_push,
  input  logic [2:0][DESC_BITS-1:0] desc_data,
  output logic [2:0][9:0] free_words,

  // queue manager outputs
  output logic [3:0][4:0] desc_free,
  output logic [3:0][8:0] wr_base,
  output logic [3:0] head_valid,
  output logic [3:0][DESC_BITS-1:0] head_data,
  input  logic [3:0] pop,

  // event ingress outputs
  output logic sram_en,
  output logic [7:0] sram_addr,
  output logic [15:0] sram_wdata,
  output logic control_push,
  output logic [DESC_BITS-1:0] control_data,
  output logic stat_committed,
  output logic stat_merged
);

  logic [3:0][9:0] queue_free_words;

  psl_queue_manager u_queue_manager (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_ready(link_ready),
    .desc_push({control_push, desc_push}),
    .desc_data({control_data, desc_data}),
    .desc_free(desc_free),
    .wr_base(wr_base),
    .free_words(queue_free_words),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop)
  );

  assign free_words = queue_free_words[2:0];

  psl_event_ingress u_event_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .enable(enable),
    .gpio_s(gpio_s),
    .i2c_scl_s(i2c_scl_s),
    .i2c_sda_s(i2c_sda_s),
    .event_mask(event_mask),
    .bist_active(bist_active),
    .sram_en(sram_en),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata),
    .wr_base(wr_base[3]),
    .free_words(queue_free_words[3]),
    .desc_free(desc_free[3]),
    .desc_push(control_push),
    .desc_data(control_data),
    .stat_committed(stat_committed),
    .stat_merged(stat_merged)
  );

  // the chip's reset pin asserts both resets, so each proof starts with both low
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (!core_rst_n);
    end
  end

  // control class occupancy
  logic [9:0] control_used;
  logic [4:0] control_count;
  logic [4:0] control_read;
  logic [4:0] control_write;
  logic [4:0] control_tail;
  logic [5:0] control_len;

  assign control_used = u_queue_manager.g_class[3].used;
  assign control_count = u_queue_manager.g_class[3].u_fifo.count;
  assign control_read = u_queue_manager.g_class[3].u_fifo.read_index;
  assign control_write = u_queue_manager.g_class[3].u_fifo.write_index;
  assign control_tail = 5'((6'(control_read) + 6'(control_count)) % DESC_DEPTH);
  assign control_len = control_data[14:9];

  // every snapshot is one descriptor of two words, so the class holds four halfwords a descriptor
  always_comb begin
    assert (control_count <= 5'(DESC_DEPTH));
    assert (control_read < 5'(DESC_DEPTH));
    assert (control_write == control_tail);
    assert (control_used == 10'({control_count, 2'b00}));
    if (control_push) begin
      assert (control_len == 6'd2);
    end
    if (control_count != '0) begin
      assert (control_len == 6'd2);
    end
  end

  // descriptors waiting in the control FIFO
  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_waiting
    logic [4:0] offset;

    assign offset = 5'((i + DESC_DEPTH - int'(control_read)) % DESC_DEPTH);

    always_comb begin
      if (offset < control_count) begin
        assert (u_queue_manager.g_class[3].u_fifo.g_entry[i].value[14:9] == 6'd2);
      end
    end
  end

endmodule
