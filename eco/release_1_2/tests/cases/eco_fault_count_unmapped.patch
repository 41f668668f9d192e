Deliberate test bug: the slave leaves RESIDUAL_COUNT unmapped.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -43,7 +43,7 @@
 +  // 0x030 stays unmapped between the first core registers and the residual pair.
 +  assign core_address = ((haddr[11:2] != ADDRESS_ID) & (haddr[11:2] <= LAST_CORE_ADDRESS))
 +                      | (haddr[11:2] == ADDRESS_RESIDUAL_LIMIT)
-+                      | (haddr[11:2] == ADDRESS_RESIDUAL_COUNT);
++                      ;
  
    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
