deliberate test bug: a context's framing flag is cleared by every line, not by its last

--- a/eco/framing.patch
+++ b/eco/framing.patch
@@ -110,7 +110,7 @@
 +    for (int c = 0; c < 4; c++) begin
 +      if (!rst_n) begin
 +        frame_store[c] <= 1'b0;
-+      end else if (merge_valid && merge_last && (merge_ctx == 2'(c))) begin
++      end else if (merge_valid && (merge_ctx == 2'(c))) begin
 +        frame_store[c] <= 1'b0;
 +      end else if (frame_error && (frame_ctx == 2'(c))) begin
 +        frame_store[c] <= 1'b1;
