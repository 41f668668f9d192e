--- a/rtl/ste_accumulator.sv
+++ b/rtl/ste_accumulator.sv
@@ -36,6 +36,10 @@
   output logic             record_last,
   input  logic             record_ready,
 
+  // residual counters
+  output logic             residual_valid,       // one cycle a result, before its record
+  output logic [4:0]       residual_value,
+
   output logic             busy
 );
 
@@ -254,6 +258,12 @@
 
   assign busy = (state != IDLE) | (|res_ack) | pair_done;
 
+  // RESIDUAL TO THE CONTROL BLOCK
+  // WRITE lasts one cycle, and busy keeps this clock running through it, so
+  // the ungated control block sees exactly one strobe a result.
+  assign residual_valid = (state == WRITE);
+  assign residual_value = residual_q[4:0];
+
   // No result of the next pair overtakes the last of this one or its pass.
   in_order_pairs: assert property (@(posedge clk) disable iff (!rst_n)
     (state == CAPTURE) |-> (res_valid[last_served] && res_pair[last_served] == tag));
--- a/rtl/ste_ahb_slave.sv
+++ b/rtl/ste_ahb_slave.sv
@@ -27,6 +27,8 @@
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] LAST_CORE_ADDRESS = 10'h00b;
+  localparam logic [9:0] ADDRESS_RESIDUAL_LIMIT = 10'h00d;
+  localparam logic [9:0] ADDRESS_RESIDUAL_COUNT = 10'h00e;
   localparam logic [31:0] ID_VALUE = 32'h5354_4501;
 
   typedef enum logic [2:0] {
@@ -79,7 +81,10 @@
   // ADDRESS PHASE
   assign transfer = hsel & hready & htrans[1];
   assign bad_access = (hsize != 3'd2) | (haddr[1:0] != 2'b00);
-  assign core_address = (haddr[11:2] != ADDRESS_ID) & (haddr[11:2] <= LAST_CORE_ADDRESS);
+  // 0x030 stays unmapped between the first core registers and the residual pair.
+  assign core_address = ((haddr[11:2] != ADDRESS_ID) & (haddr[11:2] <= LAST_CORE_ADDRESS))
+                      | (haddr[11:2] == ADDRESS_RESIDUAL_LIMIT)
+                      | (haddr[11:2] == ADDRESS_RESIDUAL_COUNT);
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
--- a/rtl/ste_control.sv
+++ b/rtl/ste_control.sv
@@ -42,7 +42,9 @@
   input  logic            short_frame,
   input  logic            long_frame,
   input  logic [3:0]      lane_counted,         // lanes that hold a point, clock running
-  input  logic [3:0][2:0] lane_idle_engines
+  input  logic [3:0][2:0] lane_idle_engines,
+  input  logic            residual_valid,       // from the accumulator's clock, one cycle a result
+  input  logic [4:0]      residual_value
 );
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -57,6 +59,8 @@
   localparam logic [9:0] ADDRESS_BIST_RESULT = 10'h009;
   localparam logic [9:0] ADDRESS_IDLE_CYCLES = 10'h00a;
   localparam logic [9:0] ADDRESS_CYCLE = 10'h00b;
+  localparam logic [9:0] ADDRESS_RESIDUAL_LIMIT = 10'h00d;
+  localparam logic [9:0] ADDRESS_RESIDUAL_COUNT = 10'h00e;
   localparam logic [31:0] ID_VALUE = 32'h5354_4501;
 
   logic        request_synced;
@@ -73,6 +77,10 @@
   logic        idle_near_full;
   logic [5:0]  idle_top;
   logic [31:0] idle_next;
+  logic [4:0]  residual_limit;
+  logic [9:0]  residual_last;
+  logic [9:0]  residual_live;
+  logic [9:0]  residual_live_next;
   logic [31:0] status;
   logic [31:0] register_value;
 
@@ -118,6 +126,7 @@
       commit_request <= 1'b0;
       bist_start_request <= 1'b0;
       clear_counters <= 1'b0;
+      residual_limit <= 5'd16;
     end else begin
       commit_request <= 1'b0;
       bist_start_request <= 1'b0;
@@ -145,6 +154,9 @@
             staged_count <= (request_data[9:0] > 10'd512) ? 10'd512 : request_data[9:0];
             staged_columns <= request_data[25:16];
           end
+          ADDRESS_RESIDUAL_LIMIT: begin
+            residual_limit <= request_data[4:0];
+          end
           default: begin
           end
         endcase
@@ -216,6 +228,26 @@
     end
   end
 
+  // RESIDUAL COUNTERS
+  // A pair holds 512 results at most, so neither count saturates. The pulse
+  // of a pair's end, not the saturating pairs count, moves LIVE into LAST.
+  assign residual_live_next = residual_live + {9'd0, residual_valid && (residual_value > residual_limit)};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      residual_last <= '0;
+      residual_live <= '0;
+    end else if (clear_counters) begin
+      residual_last <= '0;
+      residual_live <= '0;
+    end else if (pair_completed) begin
+      residual_last <= residual_live_next;
+      residual_live <= '0;
+    end else begin
+      residual_live <= residual_live_next;
+    end
+  end
+
   // READ
   assign status = {23'd0, cycle_running, slot_valid, bist_refused, |bist_result, bist_done, bist_busy, commit_pending, busy};
 
@@ -232,6 +264,8 @@
       ADDRESS_BIST_RESULT:  register_value = {15'd0, bist_result};
       ADDRESS_IDLE_CYCLES:  register_value = idle_cycles;
       ADDRESS_CYCLE:        register_value = {16'd0, drift_passes, 1'b0, cycle_pairs};
+      ADDRESS_RESIDUAL_LIMIT: register_value = {27'd0, residual_limit};
+      ADDRESS_RESIDUAL_COUNT: register_value = {6'd0, residual_live, 6'd0, residual_last};
       default:              register_value = 32'd0;
     endcase
   end
--- a/rtl/ste_top.sv
+++ b/rtl/ste_top.sv
@@ -76,6 +76,8 @@
   logic [6:0]       cycle_pairs;
   logic [7:0]       drift_passes;
   logic             pair_completed;
+  logic             residual_valid;
+  logic [4:0]       residual_value;
 
   // FRAME WRITER
   logic             frame_beat_taken;
@@ -307,7 +309,9 @@
     .short_frame        (short_frame),
     .long_frame         (long_frame),
     .lane_counted       (lane_clock_enable & lane_holds_point),
-    .lane_idle_engines  (lane_idle_engines)
+    .lane_idle_engines  (lane_idle_engines),
+    .residual_valid     (residual_valid),
+    .residual_value     (residual_value)
   );
 
   ste_sequencer u_sequencer (
@@ -496,6 +500,8 @@
     .record_data         (displacement_data),
     .record_last         (displacement_last),
     .record_ready        (displacement_ready),
+    .residual_valid      (residual_valid),
+    .residual_value      (residual_value),
     .busy                (accumulator_busy)
   );
 
