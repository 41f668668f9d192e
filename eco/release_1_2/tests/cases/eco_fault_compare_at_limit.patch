Deliberate test bug: a residual equal to L counts.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -105,7 +105,7 @@
 +  // RESIDUAL COUNTERS
 +  // A pair holds 512 results at most, so neither count saturates. The pulse
 +  // of a pair's end, not the saturating pairs count, moves LIVE into LAST.
-+  assign residual_live_next = residual_live + {9'd0, residual_valid && (residual_value > residual_limit)};
++  assign residual_live_next = residual_live + {9'd0, residual_valid && (residual_value >= residual_limit)};
 +
 +  always_ff @(posedge clk or negedge rst_n) begin
 +    if (!rst_n) begin
