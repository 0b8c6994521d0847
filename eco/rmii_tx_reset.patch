ECO rmii_tx_reset: link reset between the rise of RMII TX_EN and the PHY's first sample of it

Cause: psl_eth_tx_reader, register started. Let E0 be the REF_CLK edge on which psl_rmii_tx
takes a frame's first word from u_tx_fifo. TX_EN rises after E1, and the PHY first samples it on
E2, 40 ns after E0 and 20 ns after the rise. The reader learns of the first word from the FIFO's
free count alone: the pointer synchronizer takes the pop on c1, the first core_clk edge after E0,
taken is true from c3, and taken_delay carries it to started on c6. A link reset asserted just
after core edge cN (CONTROL.link_reset through link_request) clears the FIFO's write side at once
and lowers out_ready after cN+2, and the reader frees the frame if started is set by then. That
holds for every reset from c4 on, which comes 26.1 to 34.8 ns after E0, that is 6.1 to 14.8 ns
after the rise of TX_EN. A reset between c4 and E2 therefore frees a frame whose TX_EN the PHY
never took high, and the frame is lost, where the specification has it sent whole after the
release.

Failing case: bench run +test=reset_rmii_window (35 link resets from 20.47 ns before to 40.62 ns
after the rise of TX_EN, judged by the RMII PHY model's rising-edge samples). Release 1.1 fails it
at +6.48 to +19.06 ns (8 points), each losing the aimed frame.

Fix: psl_rmii_tx brings out count[1] as phy_sample_mark. count is cleared on E0 and counts the
preamble, so count[1] first rises on E2. The reader samples the mark through a two-flop psl_sync
(u_sample_sync) that only the reader's own reset clears, and sets started on taken_delay[2] and
the synchronized mark. On a reset after cN the mark sampled on cN reaches started on cN+2, the
last update before out_ready falls, so the frame is freed exactly when E2 came before cN. The
free count term keeps out the marks of the gap and idle before the frame, where count[1] also
toggles: taken_delay[2] is true only beside a mark sampled at least 26 ns after E0, and the mark
is low from E0 to E2. A window remains around E2 from the delay between the reset's core edge
and the fall of TX_EN at the pin, against the delays of the PHY's clock, of the mark and of the
synchronizer's clock, and the synchronizer's setup time: about 6 ns at the slow corner and 2.2 ns
at the fast one on release 1.1's layout. A reset there finds the PHY's first sample taken but the
mark not yet seen, and the frame is sent again whole after a preamble stub. No frame is lost.

Registers: started (next state: taken_delay[2] and the synchronized mark). New:
u_tx_reader.u_sample_sync.stage[0] and stage[1] (core_clk, reset dp_rst_n). None removed, and no
register of the reference clock changes (count[1] gains one load). New ports: psl_rmii_tx output
phy_sample_mark, psl_eth_tx_reader input phy_sample_mark. New crossing: synchronizer from
u_core.u_upstream.u_rmii_tx.count[1] to u_core.u_upstream.u_tx_reader.u_sample_sync.stage.

--- a/rtl/psl_eth_tx_reader.sv
+++ b/rtl/psl_eth_tx_reader.sv
@@ -19,7 +19,10 @@
   output logic out_en,
   output logic [35:0] out_data,
   input  logic [FREE_BITS-1:0] out_free,
-  input  logic out_ready
+  input  logic out_ready,
+
+  // RMII transmit's mark of the PHY's first TX_EN sample, on the reference clock
+  input  logic phy_sample_mark
 );
 
   localparam int DEPTH = 1 << (FREE_BITS - 1);
@@ -35,6 +38,7 @@
   logic [FREE_BITS-1:0] written;
   logic taken;
   logic [2:0] taken_delay;
+  logic phy_sampled;
   logic started;
   logic pushed;
 
@@ -56,6 +60,15 @@
   assign taken = busy && (FREE_BITS + 1)'(out_free) + (FREE_BITS + 1)'(written) > (FREE_BITS + 1)'(DEPTH);
   assign pushed = words_left == 10'd0 && in_flight == 2'd0;
 
+  // the mark crosses through flops that the link reset leaves alone, so that the sample taken on
+  // the reset's own core edge still decides after the reset has cleared the mark
+  psl_sync u_sample_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(phy_sample_mark),
+    .q(phy_sampled)
+  );
+
   // a frame is freed only once RMII transmit has begun it. a reset of the transmit side then drops
   // the rest of a frame on the wire, and a frame that had not begun is read again from its start
   assign frame_done = busy && started && (!out_ready || pushed || (write_valid && write_end));
@@ -91,9 +104,11 @@
       write_valid <= 1'b0;
     end else begin
       // a reset of the FIFO's read side empties the write side at once but lowers ready two
-      // cycles later, so the free count is believed three cycles late
+      // cycles later, so the free count is believed three cycles late. the mark beside it was then
+      // sampled at least 26 ns after the first word left. the mark is low from the word's edge to
+      // the PHY's first sample 40 ns later, so the first high seen is this frame's
       taken_delay <= {taken_delay[1:0], taken};
-      if (taken_delay[2]) begin
+      if (taken_delay[2] && phy_sampled) begin
         started <= 1'b1;
       end
 
--- a/rtl/psl_rmii_tx.sv
+++ b/rtl/psl_rmii_tx.sv
@@ -8,7 +8,10 @@
   input  logic in_empty,
 
   output logic [1:0] rmii_txd,
-  output logic rmii_tx_en
+  output logic rmii_tx_en,
+
+  // first rises on the edge on which the PHY first samples a frame's TX_EN
+  output logic phy_sample_mark
 );
 
   typedef enum logic [2:0] {
@@ -137,6 +140,11 @@
     end
   end
 
+  // count is cleared on the edge that takes a frame's first word, TX_EN rises on the next edge
+  // and the PHY samples it on the one after, where count[1] rises. count[1] also toggles later in
+  // the preamble and in the gap, so the reader takes only its first rise after the first word
+  assign phy_sample_mark = count[1];
+
   // output registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/psl_upstream.sv
+++ b/rtl/psl_upstream.sv
@@ -123,6 +123,7 @@
   logic tx_wr_full;
   logic tx_rd_ready;
   logic [2:0] tx_rd_level;
+  logic phy_sample_mark;
 
   psl_eth_tx_reader #(.FREE_BITS(3)) u_tx_reader (
     .clk(clk),
@@ -137,7 +138,8 @@
     .out_en(tx_wr_en),
     .out_data(tx_wr_data),
     .out_free(tx_wr_free),
-    .out_ready(tx_wr_ready)
+    .out_ready(tx_wr_ready),
+    .phy_sample_mark(phy_sample_mark)
   );
 
   psl_async_fifo #(.WIDTH(36), .DEPTH(4)) u_tx_fifo (
@@ -165,7 +167,8 @@
     .in_data(tx_rd_data),
     .in_empty(tx_rd_empty),
     .rmii_txd(rmii_txd),
-    .rmii_tx_en(rmii_tx_en)
+    .rmii_tx_en(rmii_tx_en),
+    .phy_sample_mark(phy_sample_mark)
   );
 
   // control commands
