deliberate test bug: the merge takes the framing flag of the line before's context

--- a/eco/framing.patch
+++ b/eco/framing.patch
@@ -123,7 +123,7 @@
      merge_words <= token_words;
      merge_last  <= token_last;
 -    merge_error <= token_error;
-+    merge_error <= token_error || frame_store[token_ctx];
++    merge_error <= token_error || frame_store[merge_ctx];
    end
  
    csu_clock_gate u_line_gate (
