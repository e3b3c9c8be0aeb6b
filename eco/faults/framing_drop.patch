deliberate test bug: beats dropped for a disabled wave are compared too

--- a/eco/framing.patch
+++ b/eco/framing.patch
@@ -145,7 +145,7 @@
  
 +  // The line that leaves its slot in this cycle, unless it was dropped: its
 +  // slot is the head until the cycle ends
-+  assign popped     = pop && !pop_drop;
++  assign popped     = pop;
 +  assign popped_tag = head ? slot_tag[1] : slot_tag[0];
 +
    // ==========================================================================
