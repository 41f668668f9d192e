Deliberate test bug: LAST and LIVE swap places in the read multiplexer.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -130,7 +130,7 @@
        ADDRESS_IDLE_CYCLES:  register_value = idle_cycles;
        ADDRESS_CYCLE:        register_value = {16'd0, drift_passes, 1'b0, cycle_pairs};
 +      ADDRESS_RESIDUAL_LIMIT: register_value = {27'd0, residual_limit};
-+      ADDRESS_RESIDUAL_COUNT: register_value = {6'd0, residual_live, 6'd0, residual_last};
++      ADDRESS_RESIDUAL_COUNT: register_value = {6'd0, residual_last, 6'd0, residual_live};
        default:              register_value = 32'd0;
      endcase
    end
