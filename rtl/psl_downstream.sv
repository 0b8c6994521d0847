module psl_downstream
  import psl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic scan_en,

  // writers
  output logic [3:0][8:0] wr_base,
  output logic [3:0][9:0] free_words,
  input  logic [3:0] desc_push,
  input  logic [3:0][26:0] desc_data,
  output logic [3:0][4:0] desc_free,

  // SRAM port B
  output logic [3:0] rd_en,
  output logic [3:0][8:0] rd_addr,
  input  logic [3:0][31:0] rd_data,

  // link FIFO
  output logic lf_wr_en,
  output logic [33:0] lf_wr_data,
  input  logic [4:0] lf_free,
  input  logic lf_ready,

  input  logic [15:0] budget_video,
  input  logic [15:0] budget_eth,
  input  logic [15:0] budget_audio,

  output logic idle,
  output logic stat_sent,
  output logic stat_cut,
  output logic stat_discard,
  output logic latency_valid,
  output logic [7:0] latency_cycles
);

  logic [3:0] head_valid;
  logic [3:0][DESC_BITS-1:0] head_data;
  logic [3:0] pop;
  logic [3:0] sent;
  logic [3:0] discard;
  logic written_other;
  logic written_control;
  logic start_valid;
  logic [1:0] start_class;
  logic start_continuation;
  logic [5:0] start_offset;
  logic read_valid;
  logic [1:0] read_class;
  logic close_valid;
  logic close_final;
  logic [1:0] close_class;
  logic control_read;
  logic [1:0] control_index;

  // lf_ready is synchronized once more before the scheduler and framer, which must both see
  // it fall on the same edge
  logic link_ready;

  psl_sync u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(lf_ready),
    .q(link_ready)
  );

  // a head leaves its queue when its last CRC word is written or when it is discarded
  assign pop = sent | discard;

  psl_queue_manager u_queue_manager (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_ready(link_ready),
    .desc_push(desc_push),
    .desc_data(desc_data),
    .desc_free(desc_free),
    .wr_base(wr_base),
    .free_words(free_words),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop)
  );

  psl_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .sent(sent),
    .discard(discard),
    .lf_free(lf_free),
    .link_ready(link_ready),
    .written_other(written_other),
    .written_control(written_control),
    .budget_video(budget_video),
    .budget_eth(budget_eth),
    .budget_audio(budget_audio),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .start_valid(start_valid),
    .start_class(start_class),
    .start_continuation(start_continuation),
    .start_offset(start_offset),
    .read_valid(read_valid),
    .read_class(read_class),
    .close_valid(close_valid),
    .close_final(close_final),
    .close_class(close_class),
    .control_read(control_read),
    .control_index(control_index),
    .idle(idle),
    .stat_discard(stat_discard),
    .latency_valid(latency_valid),
    .latency_cycles(latency_cycles)
  );

  psl_framer u_framer (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .start_valid(start_valid),
    .start_class(start_class),
    .start_continuation(start_continuation),
    .start_offset(start_offset),
    .read_valid(read_valid),
    .read_class(read_class),
    .close_valid(close_valid),
    .close_final(close_final),
    .close_class(close_class),
    .control_read(control_read),
    .control_index(control_index),
    .head_data(head_data),
    .rd_data(rd_data),
    .pop(pop),
    .lf_wr_en(lf_wr_en),
    .lf_wr_data(lf_wr_data),
    .link_ready(link_ready),
    .written_other(written_other),
    .written_control(written_control),
    .sent(sent),
    .cut(stat_cut)
  );

  assign stat_sent = |sent;

  // the reserve rules must never let a write meet a full link FIFO
  link_fifo_room: assert property (@(posedge clk)
    lf_wr_en & lf_ready |-> lf_free != 5'd0);

endmodule
