Deliberate test bug: the strobe leaves out a pair's last result, so LAST misses it.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -18,7 +18,7 @@
 +  // RESIDUAL TO THE CONTROL BLOCK
 +  // WRITE lasts one cycle, and busy keeps this clock running through it, so
 +  // the ungated control block sees exactly one strobe a result.
-+  assign residual_valid = (state == WRITE);
++  assign residual_valid = (state == WRITE) & ~record_last;
 +  assign residual_value = residual_q[4:0];
 +
    // No result of the next pair overtakes the last of this one or its pass.
