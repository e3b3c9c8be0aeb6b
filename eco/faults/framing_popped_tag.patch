deliberate test bug: the popped beat's flag is read from the next slot, not the head

--- a/eco/framing.patch
+++ b/eco/framing.patch
@@ -146,7 +146,7 @@
 +  // The line that leaves its slot in this cycle, unless it was dropped: its
 +  // slot is the head until the cycle ends
 +  assign popped     = pop && !pop_drop;
-+  assign popped_tag = head ? slot_tag[1] : slot_tag[0];
++  assign popped_tag = next_index ? slot_tag[1] : slot_tag[0];
 +
    // ==========================================================================
    // Chain stage
