# ============================================================================
# framing.patch: framing check of the scalar beats, against rtl/
# ============================================================================
diff -ruN a/rtl/csu_packer.sv b/rtl/csu_packer.sv
--- a/rtl/csu_packer.sv
+++ b/rtl/csu_packer.sv
@@ -143,6 +143,9 @@
   logic [511:0] chain_3;
   logic [511:0] chain_east;
 
+  // The slice entries leave the popped line's outputs open: only the header's
+  // scalar entry reads them
+  // verilator lint_off PINCONNECTEMPTY
   csu_packer_entry #(
     .TAG_BITS (7)
   ) u_entry_0 (
@@ -157,6 +160,8 @@
     .claim_drop (1'b0),
     .available  (slice_available[1:0]),
     .next_tag   (slice_tag[0]),
+    .popped     (),
+    .popped_tag (),
     .chain_in   ('0),
     .chain_out  (chain_0)
   );
@@ -175,6 +180,8 @@
     .claim_drop (1'b0),
     .available  (slice_available[3:2]),
     .next_tag   (slice_tag[1]),
+    .popped     (),
+    .popped_tag (),
     .chain_in   (chain_0),
     .chain_out  (chain_west)
   );
@@ -193,6 +200,8 @@
     .claim_drop (1'b0),
     .available  (slice_available[5:4]),
     .next_tag   (slice_tag[2]),
+    .popped     (),
+    .popped_tag (),
     .chain_in   (chain_3),
     .chain_out  (chain_east)
   );
@@ -211,9 +220,12 @@
     .claim_drop (1'b0),
     .available  (slice_available[7:6]),
     .next_tag   (slice_tag[3]),
+    .popped     (),
+    .popped_tag (),
     .chain_in   ('0),
     .chain_out  (chain_3)
   );
+  // verilator lint_on PINCONNECTEMPTY
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
@@ -240,6 +252,8 @@
   logic [1:0]   discard_simd;
   logic [3:0]   discard_wave;
   logic [3:0]   discard_release;
+  logic         frame_error;
+  logic [1:0]   frame_ctx;
 
   csu_packer_header u_header (
     .clk             (clk),
@@ -270,7 +284,9 @@
     .header_line     (header_line),
     .discard_done    (discard_done),
     .discard_simd    (discard_simd),
-    .discard_wave    (discard_wave)
+    .discard_wave    (discard_wave),
+    .frame_error     (frame_error),
+    .frame_ctx       (frame_ctx)
   );
 
   // ==========================================================================
@@ -333,6 +349,8 @@
     .token_words   (token_words),
     .token_last    (token_last),
     .token_error   (token_error),
+    .frame_error   (frame_error),
+    .frame_ctx     (frame_ctx),
     .line_in       (chain_west | chain_east | header_line),
     .context_write (context_write),
     .context_index (beat_ctx),
diff -ruN a/rtl/csu_packer_aligner.sv b/rtl/csu_packer_aligner.sv
--- a/rtl/csu_packer_aligner.sv
+++ b/rtl/csu_packer_aligner.sv
@@ -11,6 +11,8 @@
   input  logic [4:0]   token_words,
   input  logic         token_last,
   input  logic         token_error,
+  input  logic         frame_error,
+  input  logic [1:0]   frame_ctx,
   input  logic [511:0] line_in,
 
   input  logic         context_write,
@@ -60,11 +62,30 @@
     end
   end
 
+  // A framing error of a context's scalar beats is kept until its wave's
+  // last line has passed the input register, and every line of the context
+  // takes it on its way in. Only the wave's last line sets the error of its
+  // done report; a context's next wave has its descriptor granted after
+  // that line, so it starts clear.
+  logic [3:0] frame_store;
+
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 4; c++) begin
+      if (!rst_n) begin
+        frame_store[c] <= 1'b0;
+      end else if (merge_valid && merge_last && (merge_ctx == 2'(c))) begin
+        frame_store[c] <= 1'b0;
+      end else if (frame_error && (frame_ctx == 2'(c))) begin
+        frame_store[c] <= 1'b1;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     merge_ctx   <= token_ctx;
     merge_words <= token_words;
     merge_last  <= token_last;
-    merge_error <= token_error;
+    merge_error <= token_error || frame_store[token_ctx];
   end
 
   csu_clock_gate u_line_gate (
diff -ruN a/rtl/csu_packer_entry.sv b/rtl/csu_packer_entry.sv
--- a/rtl/csu_packer_entry.sv
+++ b/rtl/csu_packer_entry.sv
@@ -17,6 +17,8 @@
   input  logic                claim_drop,
   output logic [1:0]          available,
   output logic [TAG_BITS-1:0] next_tag,
+  output logic                popped,
+  output logic [TAG_BITS-1:0] popped_tag,
 
   input  logic [511:0]        chain_in,
   output logic [511:0]        chain_out
@@ -120,6 +122,11 @@
 
   assign next_tag = next_index ? slot_tag[1] : slot_tag[0];
 
+  // The line that leaves its slot in this cycle, unless it was dropped: its
+  // slot is the head until the cycle ends
+  assign popped     = pop && !pop_drop;
+  assign popped_tag = head ? slot_tag[1] : slot_tag[0];
+
   // ==========================================================================
   // Chain stage
   // ==========================================================================
diff -ruN a/rtl/csu_packer_header.sv b/rtl/csu_packer_header.sv
--- a/rtl/csu_packer_header.sv
+++ b/rtl/csu_packer_header.sv
@@ -36,7 +36,10 @@
 
   output logic         discard_done,
   output logic [1:0]   discard_simd,
-  output logic [3:0]   discard_wave
+  output logic [3:0]   discard_wave,
+
+  output logic         frame_error,
+  output logic [1:0]   frame_ctx
 );
 
   // Assertions are armed by the first reset, because the state before it is
@@ -166,7 +169,8 @@
   logic          scalar_claim;
   logic          drop_claim;
   logic [1:0]    scalar_available;
-  logic          scalar_last;
+  logic          scalar_popped;
+  logic          popped_last;
   logic          start;
   logic          finish;
   logic [3:0]    start_beats;
@@ -308,6 +312,7 @@
   // ==========================================================================
   // Scalar beats
   // ==========================================================================
+  // verilator lint_off PINCONNECTEMPTY
   csu_packer_entry #(
     .TAG_BITS (1)
   ) u_scalar (
@@ -321,10 +326,25 @@
     .claim      (scalar_claim),
     .claim_drop (drop_claim),
     .available  (scalar_available),
-    .next_tag   (scalar_last),
+    .next_tag   (),
+    .popped     (scalar_popped),
+    .popped_tag (popped_last),
     .chain_in   (desc_line),
     .chain_out  (header_line)
   );
+  // verilator lint_on PINCONNECTEMPTY
+
+  // ==========================================================================
+  // Framing check
+  // ==========================================================================
+  // A wave takes its beats by its count alone. In the cycle after an enabled
+  // wave takes a beat, the beat's last flag is compared with its place: the
+  // engine is back in idle exactly when the beat was the wave's final one.
+  // The context is the wave's SIMD, which the engine keeps until this cycle
+  // ends. Beats dropped for a disabled wave are not compared, as that wave
+  // is reported with an error in any case.
+  assign frame_error = scalar_popped && (popped_last != (state == ENGINE_IDLE));
+  assign frame_ctx   = cur_simd;
 
   // ==========================================================================
   // Checks
@@ -332,9 +352,6 @@
   descriptor_slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     hd_valid |-> !desc_valid[desc_tail]);
 
-  scalar_last_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
-    scalar_claim |-> (scalar_last == (beats_left == 4'd1)));
-
   release_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     (release_count != 2'd0) |-> desc_release[desc_head]);
 
