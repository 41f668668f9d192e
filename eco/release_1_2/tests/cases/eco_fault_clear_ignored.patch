Deliberate test bug: CLEAR_COUNTERS leaves LAST and LIVE.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -112,8 +112,8 @@
 +      residual_last <= '0;
 +      residual_live <= '0;
 +    end else if (clear_counters) begin
-+      residual_last <= '0;
-+      residual_live <= '0;
++      residual_last <= residual_last;
++      residual_live <= residual_live_next;
 +    end else if (pair_completed) begin
 +      residual_last <= residual_live_next;
 +      residual_live <= '0;
