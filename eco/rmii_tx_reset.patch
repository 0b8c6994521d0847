ECO rmii_tx_reset: link reset within a core cycle after RMII transmit raises TX_EN

Cause: psl_eth_tx_reader, register started. Let c1 be the first core_clk edge after the
REF_CLK edge on which psl_rmii_tx pops a frame's first word from u_tx_fifo. TX_EN rises one
REF_CLK cycle (20 ns) after the pop, after c2 and at most 2.6 ns after c3. The pop reaches
out_free through the FIFO's pointer synchronizer after c2, taken_delay carries it to bit 2 on
c5, and started is set on c6. A link reset asserted just after core edge cN empties the FIFO's
write side at once and lowers out_ready after cN+2, so the reader updates on cN+1 and cN+2 only
and keeps started low unless N >= 4. A reset on c3 that lands after TX_EN has risen (up to
6.1 ns after the rise) therefore leaves the frame committed: RMII transmit sends a preamble
stub, and after the release the reader reads the frame again and it is sent whole, where the
specification drops the rest of it.

Failing case: bench run +test=reset_rmii_window (link resets stepped from 20 ns before to 20 ns
after the rise of TX_EN). Release 1.1 fails it at +1.10, +2.90 and +4.68 ns from the rise, the
resets on c3 after the rise, each of which sends the cut frame again.

Fix: the reader samples rmii_tx_en through a two-flop psl_sync (u_tx_enable_sync) reset only by
the reader's own reset, and sets started when the free count and TX_EN sampled on the same core
edge (taken_delay[1] and the synchronizer's output) both show the frame on the wire. On a reset
after cN this reads the samples of cN itself, so the decision follows TX_EN at the reset.
taken_delay loses its third flop. psl_upstream connects rmii_tx_en to the reader's new input
tx_enable. A new flop and crossing are needed because the reader's only view of the transmit
side is the free count, whose synchronizer the link reset clears: a pop is seen two core edges
late at best, and the 20 ns from pop to TX_EN is no whole number of core cycles, so a rule on
core edges alone is wrong for some phase at one reset edge.

Registers: started (next state), taken_delay (shortened to 2 bits), u_tx_enable_sync.stage[0]
and stage[1] (new, core_clk, reset dp_rst_n). New crossing: u_rmii_tx.rmii_tx_en into
u_tx_reader.u_tx_enable_sync.stage.

--- a/rtl/psl_eth_tx_reader.sv
+++ b/rtl/psl_eth_tx_reader.sv
@@ -19,7 +19,10 @@
   output logic out_en,
   output logic [35:0] out_data,
   input  logic [FREE_BITS-1:0] out_free,
-  input  logic out_ready
+  input  logic out_ready,
+
+  // RMII TX_EN, on the reference clock
+  input  logic tx_enable
 );
 
   localparam int DEPTH = 1 << (FREE_BITS - 1);
@@ -34,7 +37,8 @@
   // frame progress on the transmit side
   logic [FREE_BITS-1:0] written;
   logic taken;
-  logic [2:0] taken_delay;
+  logic [1:0] taken_delay;
+  logic tx_enable_seen;
   logic started;
   logic pushed;
 
@@ -56,6 +60,15 @@
   assign taken = busy && (FREE_BITS + 1)'(out_free) + (FREE_BITS + 1)'(written) > (FREE_BITS + 1)'(DEPTH);
   assign pushed = words_left == 10'd0 && in_flight == 2'd0;
 
+  // TX_EN crosses through flops that the link reset leaves alone, so that its sample on the
+  // reset's own core edge survives the reset
+  psl_sync u_tx_enable_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(tx_enable),
+    .q(tx_enable_seen)
+  );
+
   // a frame is freed only once RMII transmit has begun it. a reset of the transmit side then drops
   // the rest of a frame on the wire, and a frame that had not begun is read again from its start
   assign frame_done = busy && started && (!out_ready || pushed || (write_valid && write_end));
@@ -91,9 +104,10 @@
       write_valid <= 1'b0;
     end else begin
       // a reset of the FIFO's read side empties the write side at once but lowers ready two
-      // cycles later, so the free count is believed three cycles late
-      taken_delay <= {taken_delay[1:0], taken};
-      if (taken_delay[2]) begin
+      // cycles later, so the free count is believed two cycles late. TX_EN sampled on the same
+      // edge then tells whether this frame had begun on the wire
+      taken_delay <= {taken_delay[0], taken};
+      if (taken_delay[1] && tx_enable_seen) begin
         started <= 1'b1;
       end
 
--- a/rtl/psl_upstream.sv
+++ b/rtl/psl_upstream.sv
@@ -137,7 +137,8 @@
     .out_en(tx_wr_en),
     .out_data(tx_wr_data),
     .out_free(tx_wr_free),
-    .out_ready(tx_wr_ready)
+    .out_ready(tx_wr_ready),
+    .tx_enable(rmii_tx_en)
   );
 
   psl_async_fifo #(.WIDTH(36), .DEPTH(4)) u_tx_fifo (
