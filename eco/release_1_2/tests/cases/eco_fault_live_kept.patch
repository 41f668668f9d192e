Deliberate test bug: LIVE does not restart at the end of a pair.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -116,7 +116,7 @@
 +      residual_live <= '0;
 +    end else if (pair_completed) begin
 +      residual_last <= residual_live_next;
-+      residual_live <= '0;
++      residual_live <= residual_live_next;
 +    end else begin
 +      residual_live <= residual_live_next;
 +    end
