Patched bench for ECO 1: register cases for RESIDUAL_LIMIT and RESIDUAL_COUNT in the twelve runs,
the residual counting rules in both reference models, and the port trace of the patched runs.

diff -ruN a/model/ste_model.py b/model/ste_model.py
--- a/model/ste_model.py
+++ b/model/ste_model.py
@@ -17,6 +17,7 @@
 WEIGHT_MAX = 16
 RECIPROCAL_ONE = 4096
 COUNTER_MAX = 0xFFFF
+RESIDUAL_LIMIT_RESET = 16
 
 
 def clamp(value, low=POSITION_MIN, high=POSITION_MAX):
@@ -321,6 +322,9 @@
         self.drift_passes = 0
         self.short_frames = 0
         self.long_frames = 0
+        self.residual_limit = RESIDUAL_LIMIT_RESET
+        self.residual_last = 0
+        self.residual_live = 0
         self._clear_beats()
 
     # CONTROL
@@ -333,6 +337,20 @@
         self.grid = self.staged_grid
         self._seed()
 
+    def set_residual_limit(self, value):
+        self.residual_limit = value & 0x1F
+
+    def clear_counters(self):
+        self.frames_stored = 0
+        self.pairs_completed = 0
+        self.short_frames = 0
+        self.long_frames = 0
+        self.residual_last = 0
+        self.residual_live = 0
+
+    def residual_count(self):
+        return (self.residual_live << 16) | self.residual_last
+
     def set_run(self, run):
         if run and not self.run:
             self.stored = None
@@ -384,6 +402,8 @@
         if displacement.records:
             packets.append(displacement)
         self.pairs_completed = min(self.pairs_completed + 1, COUNTER_MAX)
+        self.residual_last = self.residual_live
+        self.residual_live = 0
 
         if self.cycle_running:
             self.pairs_in_cycle = min(self.pairs_in_cycle + 1, PAIR_COUNT_MAX)
@@ -450,6 +470,8 @@
             self.x[point] = clamp(new_x)
             self.y[point] = clamp(new_y)
             self.residual_sum[point] = min(self.residual_sum[point] + match.residual, RESIDUAL_SUM_MAX)
+            if match.residual > self.residual_limit:
+                self.residual_live += 1
             packet.records.append(Displacement(
                 point=point,
                 fdx=match.fdx,
diff -ruN a/tb/ste_ref_pkg.sv b/tb/ste_ref_pkg.sv
--- a/tb/ste_ref_pkg.sv
+++ b/tb/ste_ref_pkg.sv
@@ -24,9 +24,12 @@
   localparam logic [11:0] ADDR_BIST_RESULT = 12'h024;
   localparam logic [11:0] ADDR_IDLE_CYCLES = 12'h028;
   localparam logic [11:0] ADDR_CYCLE = 12'h02C;
+  localparam logic [11:0] ADDR_RESIDUAL_LIMIT = 12'h034;
+  localparam logic [11:0] ADDR_RESIDUAL_COUNT = 12'h038;
 
   localparam logic [31:0] ID_VALUE = 32'h53544501;
   localparam logic [31:0] CTRL_RESET = 32'h00000F00;
+  localparam logic [31:0] RESIDUAL_LIMIT_RESET = 32'h00000010;
 
   localparam int COMMAND_COMMIT = 1;
   localparam int COMMAND_BIST_START = 2;
@@ -285,6 +288,11 @@
     return record;
   endfunction
 
+  function automatic int record_residual(logic [63:0] record);
+    return magnitude(int'($signed(record[53:49])) + int'($signed(record[43:39])))
+           + magnitude(int'($signed(record[48:44])) + int'($signed(record[38:34])));
+  endfunction
+
   function automatic string describe(logic [63:0] record);
     if (record[63] == 1'b0) begin
       return $sformatf("displacement point %0d fwd (%0d,%0d) bwd (%0d,%0d) sad %0d/%0d tag %0d clamped %0d",
@@ -429,6 +437,12 @@
     int long_frames;
     int drift_passes;
 
+    // residual counters
+    int residual_limit;
+    int residual_last;
+    int residual_live;
+    bit residual_known;                                 // cleared by a change that meets a pair in flight
+
     // records still to come, oldest first, and every packet since the reset
     ste_packet expected [$];
     ste_packet produced [$];
@@ -462,6 +476,8 @@
       cycle_running = 0;
       cycle_pairs = 0;
       drift_passes = 0;
+      residual_limit = RESIDUAL_LIMIT_RESET;
+      residual_known = 1;
       clear_counters();
       expected.delete();
       produced.delete();
@@ -472,6 +488,16 @@
       pairs_completed = 0;
       short_frames = 0;
       long_frames = 0;
+      residual_last = 0;
+      residual_live = 0;
+    endfunction
+
+    function void set_residual_limit(logic [31:0] value);
+      residual_limit = int'(value[4:0]);
+    endfunction
+
+    function logic [31:0] residual_count();
+      return {6'h0, 10'(residual_live), 6'h0, 10'(residual_last)};
     endfunction
 
     // Records of pairs that a reset cuts off are lost.
@@ -610,6 +636,9 @@
           position_x[i] = clamp(new_x, COORD_MIN, COORD_MAX);
           position_y[i] = clamp(new_y, COORD_MIN, COORD_MAX);
           residual_sum[i] = residual_sum[i] + magnitude(fdx + bdx) + magnitude(fdy + bdy);
+          if (magnitude(fdx + bdx) + magnitude(fdy + bdy) > residual_limit) begin
+            residual_live++;
+          end
           if (residual_sum[i] > RESIDUAL_MAX) begin
             residual_sum[i] = RESIDUAL_MAX;
           end
@@ -619,6 +648,9 @@
       end
       pair_number++;
       pairs_completed = saturate(pairs_completed + 1);
+      residual_last = residual_live;
+      residual_live = 0;
+      residual_known = 1;
       if (cycle_running && cycle_pairs < CYCLE_PAIRS_MAX) begin
         cycle_pairs++;
       end
diff -ruN a/tb/ste_tb.sv b/tb/ste_tb.sv
--- a/tb/ste_tb.sv
+++ b/tb/ste_tb.sv
@@ -8,6 +8,7 @@
   localparam int POWER_RUN_CYCLES = 50000;
   localparam real POINT_CYCLES_PES_MAX = 37000.0;     // throughput target, point_cycles x lane_pes
   localparam int IDLE_MARGIN_CYCLES = 8;
+  localparam int RESIDUAL_SETTLE_CYCLES = 32;         // a result's take to its record, with margin
 
   // CLOCKS AND RESETS
   real core_period;
@@ -54,6 +55,7 @@
   logic [31:0] control;                               // CTRL as last written
   bit armed;
   bit power_run;                                      // held to POWER_RUN_CYCLES from reset to the end
+  bit residual_in_state;                              // check_state reads the residual counters
 
   // frames waiting for the source
   ste_frame job_frame [$];
@@ -386,24 +388,30 @@
   // side sees it through a synchronizer, so an access in the first five hclk cycles may still end
   // with ERROR, and the first access after them is served.
   task automatic access_after_core_reset(string what);
+    access_after_core_reset_at(ADDR_CTRL, CTRL_RESET, what);
+  endtask
+
+  task automatic access_after_core_reset_at(logic [11:0] address, logic [31:0] expected, string what);
     logic [31:0] data;
     int response;
+    string name;
+    name = $sformatf("register 0x%03h", address);
     repeat (2) @(posedge clk_core);
     @(posedge hclk);
     while (bus.edges_since_release < 2) begin
       @(posedge hclk);
     end
-    bus.access(ADDR_CTRL, 1'b0, 0, 3'd2, 1'b0, data, response);
+    bus.access(address, 1'b0, 0, 3'd2, 1'b0, data, response);
     if (response == RESPONSE_OKAY) begin
-      expect_equal(data, CTRL_RESET, {what, ": CTRL in the first access after rst_core_n"});
+      expect_equal(data, expected, {what, ": ", name, " in the first access after rst_core_n"});
     end else begin
       $display("NOTE %s: the first access after rst_core_n ended with ERROR after %0d wait states", what,
                bus.last_waits);
     end
     repeat (6) @(posedge hclk);
-    bus.access(ADDR_CTRL, 1'b0, 0, 3'd2, 1'b0, data, response);
+    bus.access(address, 1'b0, 0, 3'd2, 1'b0, data, response);
     expect_equal(response, RESPONSE_OKAY, {what, ": response to an access five hclk cycles after rst_core_n"});
-    expect_equal(data, CTRL_RESET, {what, ": CTRL five hclk cycles after rst_core_n"});
+    expect_equal(data, expected, {what, ": ", name, " five hclk cycles after rst_core_n"});
   endtask
 
   task automatic wait_core_ready(string what);
@@ -467,6 +475,8 @@
     reg_expect(ADDR_BIST_RESULT, 0, '1, {what, ": BIST_RESULT"});
     check_idle_after_reset(what);
     reg_expect(ADDR_CYCLE, 0, '1, {what, ": CYCLE"});
+    reg_expect(ADDR_RESIDUAL_LIMIT, RESIDUAL_LIMIT_RESET, '1, {what, ": RESIDUAL_LIMIT"});
+    reg_expect(ADDR_RESIDUAL_COUNT, 0, '1, {what, ": RESIDUAL_COUNT"});
   endtask
 
   // IDLE_CYCLES is 0 when rst_core_n ends and counts at most every engine of the four lanes in a cycle.
@@ -520,6 +530,13 @@
 
   // Counters, cycle and slots against the model at a quiet point.
   task automatic check_state(string what);
+    check_state_now(what);
+    if (residual_in_state) begin
+      check_residuals(what);
+    end
+  endtask
+
+  task automatic check_state_now(string what);
     logic [31:0] data;
     reg_read(ADDR_STATUS, data);
     expect_equal(data[STATUS_BUSY], 0, {what, ": STATUS.BUSY"});
@@ -633,6 +650,321 @@
     end
   endtask
 
+  // RESIDUAL COUNTERS
+  typedef enum int {
+    EVENT_READ,
+    EVENT_LIMIT,
+    EVENT_CLEAR,
+    EVENT_RUN,
+    EVENT_BIST,
+    EVENT_COMMIT,
+    EVENT_BUS_RESET
+  } residual_event;
+
+  logic [63:0] seen_record [$];                       // displacement records in the order they left
+
+  initial begin
+    forever begin
+      @(negedge clk_core);
+      #2;
+      if (rst_core_n === 1'b1 && m_axis_disp_tvalid === 1'b1 && m_axis_disp_tready === 1'b1
+          && m_axis_disp_tdata[63] === 1'b0) begin
+        seen_record.push_back(m_axis_disp_tdata);
+      end
+    end
+  end
+
+  // results over the limit among seen records first to last - 1
+  function automatic int over_limit(int first, int last, int limit);
+    int total;
+    total = 0;
+    for (int i = first; i < last; i++) begin
+      if (record_residual(seen_record[i]) > limit) begin
+        total++;
+      end
+    end
+    return total;
+  endfunction
+
+  task automatic wait_seen(int count, longint limit, string what);
+    longint deadline;
+    deadline = core_cycle + limit;
+    while (seen_record.size() < count && core_cycle < deadline) begin
+      @(negedge clk_core);
+    end
+    if (seen_record.size() < count) begin
+      fail($sformatf("%s: %0d displacement records seen, %0d expected within %0d cycles", what, seen_record.size(),
+                     count, limit));
+    end
+  endtask
+
+  task automatic set_residual_limit_now(logic [31:0] value);
+    reg_write(ADDR_RESIDUAL_LIMIT, value);
+    model.set_residual_limit(value);
+  endtask
+
+  task automatic check_residuals_now(string what);
+    reg_expect(ADDR_RESIDUAL_LIMIT, model.residual_limit, '1, {what, ": RESIDUAL_LIMIT"});
+    if (model.residual_known) begin
+      reg_expect(ADDR_RESIDUAL_COUNT, model.residual_count(), '1, {what, ": RESIDUAL_COUNT"});
+    end
+  endtask
+
+  // L written and read back, bits 31:5 dropped, RESIDUAL_COUNT writes ignored with wait states
+  task automatic residual_registers_now(string what);
+    logic [31:0] data;
+    logic [31:0] count;
+    int response;
+    bus.read_word(ADDR_RESIDUAL_LIMIT, data, response);
+    expect_true(bus.last_waits > 0, {what, ": wait states of a RESIDUAL_LIMIT read"});
+    set_residual_limit_now(32'hFFFFFFE3);
+    reg_expect(ADDR_RESIDUAL_LIMIT, 32'h00000003, '1, {what, ": RESIDUAL_LIMIT after a write of 0xFFFFFFE3"});
+    set_residual_limit_now(32'h0000001F);
+    reg_expect(ADDR_RESIDUAL_LIMIT, 32'h0000001F, '1, {what, ": RESIDUAL_LIMIT after a write of 0x1F"});
+    set_residual_limit_now(32'h5A5A5A40);
+    reg_expect(ADDR_RESIDUAL_LIMIT, 32'h00000000, '1, {what, ": RESIDUAL_LIMIT after a write of 0x5A5A5A40"});
+    set_residual_limit_now(32'h00000015);
+    reg_expect(ADDR_RESIDUAL_LIMIT, 32'h00000015, '1, {what, ": RESIDUAL_LIMIT after a write of 0x15"});
+    set_residual_limit_now(RESIDUAL_LIMIT_RESET);
+    reg_read(ADDR_RESIDUAL_COUNT, count);
+    bus.write_word(ADDR_RESIDUAL_COUNT, 32'hFFFFFFFF, response);
+    expect_equal(response, RESPONSE_OKAY, {what, ": response to a RESIDUAL_COUNT write"});
+    expect_true(bus.last_waits > 0, {what, ": wait states of a RESIDUAL_COUNT write"});
+    reg_expect(ADDR_RESIDUAL_COUNT, count, '1, {what, ": RESIDUAL_COUNT after a write"});
+    check_residuals_now(what);
+  endtask
+
+  // One pair of noise frames on the active grid, which must hold at least one point, with a bus
+  // event after the given number of its records. A record that left before the event began was
+  // counted before it landed, and one that leaves RESIDUAL_SETTLE_CYCLES after it ended was taken
+  // after it landed. The records in between may count either way.
+  task automatic residual_pair_now(residual_event kind, int after, logic [31:0] value, string what);
+    logic [31:0] data;
+    logic [31:0] status;
+    int start;
+    int first;
+    int settled;
+    int points;
+    int limit_before;
+    int last_before;
+    int low;
+    int high;
+    int over_before;
+    int over_after;
+    if (!model.residual_known) begin
+      fail({what, ": residual counters not known before the pair"});
+    end
+    start = seen_record.size();
+    limit_before = model.residual_limit;
+    last_before = model.residual_last;
+    points = model.count;
+    queue_good(noise_frame(1'b0));
+    wait_seen(start + after, 60000, what);
+    first = seen_record.size();
+
+    case (kind)
+      EVENT_READ: begin
+        reg_read(ADDR_RESIDUAL_COUNT, data);
+      end
+      EVENT_LIMIT: begin
+        set_residual_limit_now(value);
+        model.residual_known = 0;
+      end
+      EVENT_CLEAR: begin
+        reg_write(ADDR_COMMAND, COMMAND_CLEAR_COUNTERS);
+        model.clear_counters();
+        model.residual_known = 0;
+      end
+      EVENT_RUN: begin
+        set_control(1'b0, control[11:8]);
+      end
+      EVENT_BIST: begin
+        reg_write(ADDR_COMMAND, COMMAND_BIST_START);
+        reg_read(ADDR_STATUS, status);
+        expect_equal(status[STATUS_BIST_REFUSED], 1, {what, ": STATUS.BIST_REFUSED"});
+        expect_equal(status[STATUS_BIST_BUSY], 0, {what, ": STATUS.BIST_BUSY"});
+      end
+      EVENT_COMMIT: begin
+        reg_write(ADDR_COMMAND, COMMAND_COMMIT);
+        model.request_commit();
+      end
+      EVENT_BUS_RESET: begin
+        bus_reset(RESET_BUS_CYCLES);
+        accesses_after_bus_reset(ADDR_RESIDUAL_LIMIT, model.residual_limit, what);
+        reg_read(ADDR_RESIDUAL_COUNT, data);
+      end
+      default: ;
+    endcase
+    idle_cycles(RESIDUAL_SETTLE_CYCLES);
+    settled = seen_record.size();
+
+    // LIVE read in the pair, or after hresetn, which must not have cleared it
+    if (kind == EVENT_READ || kind == EVENT_BUS_RESET) begin
+      low = over_limit(start, first, limit_before);
+      high = over_limit(start, settled, limit_before);
+      expect_true(int'(data[25:16]) >= low && int'(data[25:16]) <= high,
+                  $sformatf("%s: LIVE is %0d in the pair, %0d to %0d expected", what, data[25:16], low, high));
+      expect_equal(data[9:0], last_before, {what, ": LAST in the pair"});
+      $display("NOTE %s: LIVE %0d after %0d to %0d records", what, data[25:16], first - start, settled - start);
+    end
+
+    // the pair's LAST, read as soon as its TLAST record has left
+    wait_seen(start + points, 60000, what);
+    if (kind != EVENT_LIMIT && kind != EVENT_CLEAR) begin
+      reg_read(ADDR_RESIDUAL_COUNT, data);
+      expect_equal(data[9:0], model.residual_last, {what, ": LAST read after the TLAST record"});
+      expect_equal(over_limit(start, start + points, limit_before), model.residual_last,
+                   {what, ": results over L in the records against the reference"});
+    end
+    wait_quiet(60000, what);
+    if (kind == EVENT_COMMIT) begin
+      wait_commit_applied(what);
+      model.commit();
+    end
+    expect_equal(seen_record.size() - start, points, {what, ": displacement records of the pair"});
+
+    // either outcome for the results near the event, exact for the others
+    if (kind == EVENT_LIMIT || kind == EVENT_CLEAR) begin
+      low = 0;
+      high = 0;
+      for (int i = start; i < start + points; i++) begin
+        over_before = (kind == EVENT_CLEAR) ? 0 : int'(record_residual(seen_record[i]) > limit_before);
+        over_after = int'(record_residual(seen_record[i]) > model.residual_limit);
+        if (i < first) begin
+          low += over_before;
+          high += over_before;
+        end
+        else if (i >= settled) begin
+          low += over_after;
+          high += over_after;
+        end
+        else begin
+          low += (over_before < over_after) ? over_before : over_after;
+          high += (over_before > over_after) ? over_before : over_after;
+        end
+      end
+      reg_read(ADDR_RESIDUAL_COUNT, data);
+      expect_true(int'(data[9:0]) >= low && int'(data[9:0]) <= high,
+                  $sformatf("%s: LAST is %0d, %0d to %0d expected", what, data[9:0], low, high));
+      expect_equal(data[25:16], 0, {what, ": LIVE after the pair"});
+      $display("NOTE %s: LAST %0d, %0d to %0d allowed, records %0d to %0d of %0d near the event", what,
+               data[9:0], low, high, first - start, settled - start, points);
+      reg_expect(ADDR_RESIDUAL_LIMIT, model.residual_limit, '1, {what, ": RESIDUAL_LIMIT"});
+      if (kind == EVENT_CLEAR) begin
+        // FRAMES may or may not hold the pair, so the counters are cleared again at rest
+        reg_write(ADDR_COMMAND, COMMAND_CLEAR_COUNTERS);
+        model.clear_counters();
+        reg_expect(ADDR_RESIDUAL_COUNT, 0, '1, {what, ": RESIDUAL_COUNT after a clear at rest"});
+      end
+      model.residual_known = 1;
+      model.residual_last = (kind == EVENT_CLEAR) ? 0 : int'(data[9:0]);
+    end
+    else begin
+      if (kind == EVENT_RUN) begin
+        set_control(1'b1, control[11:8]);
+        queue_good(noise_frame(1'b0));
+        wait_quiet(20000, {what, ": first frame after RUN set"});
+      end
+      check_state_now(what);
+      check_residuals_now(what);
+      $display("NOTE %s: LAST %0d of %0d records at L = %0d", what, model.residual_last, points, limit_before);
+    end
+  endtask
+
+  // A pair at a given L, exact against the reference
+  task automatic residual_plain_now(logic [31:0] limit, string what);
+    int points;
+    set_residual_limit_now(limit);
+    points = model.count;
+    queue_good(noise_frame(1'b0));
+    wait_quiet(60000, what);
+    check_state_now(what);
+    check_residuals_now(what);
+    $display("NOTE %s: LAST %0d of %0d records at L = %0d", what, model.residual_last, points, limit[4:0]);
+  endtask
+
+  // The residual cases run in a process of their own and are called from the runs through it, so
+  // that each has a single call site and the bench stays quick to build.
+  typedef enum int {
+    JOB_CHECK,
+    JOB_LIMIT,
+    JOB_PAIR,
+    JOB_PLAIN,
+    JOB_REGISTERS,
+    JOB_UNMAPPED,
+    JOB_CORE_RESET,
+    JOB_BIST
+  } residual_job_code;
+
+  residual_job_code job_code;
+  residual_event job_event;
+  int job_after;
+  logic [31:0] job_value;
+  string job_what;
+  bit job_pending;
+
+  task automatic residual_job(residual_job_code code, residual_event kind, int after, logic [31:0] value,
+                              string what);
+    job_code = code;
+    job_event = kind;
+    job_after = after;
+    job_value = value;
+    job_what = what;
+    job_pending = 1;
+    wait (!job_pending);
+  endtask
+
+  initial begin
+    job_pending = 0;
+    forever begin
+      wait (job_pending);
+      case (job_code)
+        JOB_CHECK: check_residuals_now(job_what);
+        JOB_LIMIT: set_residual_limit_now(job_value);
+        JOB_PAIR: residual_pair_now(job_event, job_after, job_value, job_what);
+        JOB_PLAIN: residual_plain_now(job_value, job_what);
+        JOB_REGISTERS: residual_registers_now(job_what);
+        JOB_UNMAPPED: unmapped_residual_neighbour_now(job_what);
+        JOB_CORE_RESET: residual_core_reset_now(job_what);
+        JOB_BIST: residual_bist_now(job_what);
+        default: ;
+      endcase
+      job_pending = 0;
+    end
+  end
+
+  task automatic check_residuals(string what);
+    residual_job(JOB_CHECK, EVENT_READ, 0, 0, what);
+  endtask
+
+  task automatic set_residual_limit(logic [31:0] value);
+    residual_job(JOB_LIMIT, EVENT_READ, 0, value, "");
+  endtask
+
+  task automatic residual_pair(residual_event kind, int after, logic [31:0] value, string what);
+    residual_job(JOB_PAIR, kind, after, value, what);
+  endtask
+
+  task automatic residual_plain(logic [31:0] limit, string what);
+    residual_job(JOB_PLAIN, EVENT_READ, 0, limit, what);
+  endtask
+
+  task automatic residual_registers(string what);
+    residual_job(JOB_REGISTERS, EVENT_READ, 0, 0, what);
+  endtask
+
+  task automatic unmapped_residual_neighbour(string what);
+    residual_job(JOB_UNMAPPED, EVENT_READ, 0, 0, what);
+  endtask
+
+  task automatic residual_core_reset(string what);
+    residual_job(JOB_CORE_RESET, EVENT_READ, 0, 0, what);
+  endtask
+
+  task automatic residual_bist(string what);
+    residual_job(JOB_BIST, EVENT_READ, 0, 0, what);
+  endtask
+
   // END OF A RUN
   task automatic finish_run();
     if (failures == 0) begin
@@ -747,6 +1079,7 @@
     longint load_start_cycle;
     watchdog_limit = 150000;
     power_run = !zero_motion;
+    residual_in_state = 0;
     startup();
     set_control(1'b1, 4'hF);
     set_grid(12, 12, 12, 12, 56, 8);
@@ -777,6 +1110,29 @@
                   "workload: point_cycles x lane_pes within 37,000");
     end
     load_window(load_start_ns, load_start_cycle, zero_motion ? "zero" : "workload");
+
+    // residual counters, after the power window
+    check_residuals(zero_motion ? "zero" : "workload");
+    if (zero_motion) begin
+      unmapped_residual_neighbour("zero");
+    end
+    else begin
+      residual_registers("workload");
+    end
+  endtask
+
+  task automatic unmapped_residual_neighbour_now(string what);
+    logic [31:0] data;
+    int response;
+    bus.read_word(12'h030, data, response);
+    expect_equal(response, RESPONSE_OKAY, {what, ": response to a read of 0x030"});
+    expect_equal(data, 0, {what, ": read of 0x030"});
+    expect_equal(bus.last_waits, 0, {what, ": wait states of a read of 0x030"});
+    bus.write_word(12'h030, 32'h0000001F, response);
+    expect_equal(response, RESPONSE_OKAY, {what, ": response to a write of 0x030"});
+    expect_equal(bus.last_waits, 0, {what, ": wait states of a write of 0x030"});
+    reg_expect(12'h030, 0, '1, {what, ": 0x030 after a write"});
+    reg_expect(ADDR_RESIDUAL_LIMIT, model.residual_limit, '1, {what, ": RESIDUAL_LIMIT after a write of 0x030"});
   endtask
 
   // Power window: from the second frame's last beat to the pair's last record.
@@ -806,6 +1162,7 @@
     int reads;
     watchdog_limit = 60000;
     power_run = 1;
+    residual_in_state = 0;
     startup();
     set_control(1'b1, 4'hF);
     set_grid(12, 12, 12, 12, 56, 8);
@@ -832,6 +1189,7 @@
     end
     check_state("idle");
     $display("FIGURE load_end_ns %0.1f", $realtime);
+    check_residuals("idle");
   endtask
 
   // PARTIAL LOAD
@@ -845,6 +1203,7 @@
     longint load_start_cycle;
     watchdog_limit = 150000;
     power_run = 1;
+    residual_in_state = 0;
     startup();
     set_control(1'b1, 4'b0001);
     set_grid(16, 16, 24, 24, 12, 4);
@@ -861,6 +1220,7 @@
     check_lane_ends(1, "partial load");
     $display("FIGURE partial_point_cycles %0.1f", point_cycles(1));
     load_window(load_start_ns, load_start_cycle, "partial");
+    check_residuals("partial load");
   endtask
 
   // FULL POINT TABLE
@@ -923,6 +1283,7 @@
     expect_equal(data[6:0], 0, "CYCLE.F after the silent pass");
     passes = int'(data[15:8]);
 
+    set_residual_limit(2);
     for (int k = 1; k <= 8; k++) begin
       queue_good(frames[k]);
     end
@@ -933,6 +1294,13 @@
     expect_equal(sink.drift_packets, 1, "drift packets in one cycle");
     expect_equal(sink.displacement_packets, 8, "displacement packets in one cycle");
     compare_file("tests/cases/cycle.hex", model.produced);
+
+    // L written and counters cleared at a pair's last result
+    watchdog_limit += 30000;
+    set_grid(16, 16, 24, 24, 8, 4);
+    set_residual_limit(3);
+    residual_pair(EVENT_LIMIT, 7, 0, "L written at the last result");
+    residual_pair(EVENT_CLEAR, 7, 0, "CLEAR_COUNTERS at the last result");
   endtask
 
   // GRIDS AND EDGES
@@ -962,6 +1330,7 @@
         what = $sformatf("grid of %0d with lanes %b", points, lanes[l]);
         set_control(1'b1, lanes[l]);
         set_grid(40, 16, 32, 32, points, 2);
+        set_residual_limit((points + 3 * l) % 5);
         queue_good(workload_frame(cardiac_phase(phase), 1'b1));
         phase++;
         queue_good(workload_frame(cardiac_phase(phase), 1'b1));
@@ -974,6 +1343,13 @@
     end
 
     run_edges();
+
+    // L changed in the middle of a pair
+    watchdog_limit += 30000;
+    set_grid(16, 16, 24, 24, 8, 4);
+    set_residual_limit(9);
+    residual_pair(EVENT_LIMIT, 3, 0, "L lowered in a pair");
+    residual_pair(EVENT_LIMIT, 4, 12, "L raised in a pair");
   endtask
 
   function automatic ste_frame quadrant_frame(int x0, int y0, int x1, int y1, int x2, int y2, int x3, int y3);
@@ -1064,6 +1440,7 @@
 
     // every point moves by the same step, at the ends of the search range
     set_grid(20, 24, 10, 10, 24, 6);
+    set_residual_limit(0);
     queue_good(moved_frame(0, 0, 1'b1));
     queue_good(moved_frame(3, -8, 1'b0));
     queue_good(moved_frame(-5, -8, 1'b0));
@@ -1073,6 +1450,7 @@
     check_state("uniform motion at the search limits");
 
     // independent noise frames, where forward and backward matches disagree and residuals are large
+    set_residual_limit(16);
     queue_good(noise_frame(1'b0));
     queue_good(noise_frame(1'b0));
     queue_good(noise_frame(1'b1));
@@ -1081,6 +1459,7 @@
 
     // seeds beyond 104 and past the 8-bit sum of origin and spacing, moving further out
     set_grid(100, 100, 127, 127, 9, 3);
+    set_residual_limit(32'hFFFFFFE0);
     queue_good(moved_frame(0, 0, 1'b0));
     queue_good(moved_frame(6, 5, 1'b1));
     queue_good(moved_frame(-2, -7, 1'b0));
@@ -1089,6 +1468,7 @@
 
     // C = 0 read as one column, seeds below 8, and a drift pass over them
     set_grid(3, 0, 40, 9, 7, 0);
+    set_residual_limit(1);
     queue_good(moved_frame(0, 0, 1'b1));
     queue_good(moved_frame(-8, -8, 1'b0));
     queue_good(moved_frame(0, 0, 1'b1));
@@ -1106,6 +1486,18 @@
     check_state("pairs with N = 0");
     check_cycle("pairs with N = 0");
     expect_equal(sink.records, records_before_empty, "records of pairs with N = 0");
+
+    // L of 16 or more counts nothing, and a pair with N = 0 sets LAST to 0
+    watchdog_limit += 60000;
+    set_grid(20, 20, 10, 10, 8, 4);
+    residual_plain(32'hFFFFFFF3, "noise pair at L = 19");
+    residual_plain(2, "noise pair at L = 2");
+    expect_true(model.residual_last > 0, "a noise pair at L = 2 counts results before the pair with N = 0");
+    set_grid(20, 20, 10, 10, 0, 4);
+    queue_good(noise_frame(1'b0));
+    wait_quiet(20000, "pair with N = 0 after a counted pair");
+    check_state("pair with N = 0 after a counted pair");
+    expect_equal(model.residual_last, 0, "LAST of the reference after a pair with N = 0");
   endtask
 
   task automatic check_cycle(string what);
@@ -1170,6 +1562,11 @@
     source.gap_percent = 0;
     sink.ready_percent = 100;
 
+    // RUN cleared in the middle of a pair, which still completes and counts
+    watchdog_limit += 20000;
+    set_residual_limit(0);
+    residual_pair(EVENT_RUN, 2, 0, "RUN cleared in a pair");
+
     // unmapped addresses read 0 and ignore writes
     bus_expect(12'h030, 1'b0, 0, 3'd2, RESPONSE_OKAY, "read of 0x030");
     bus_expect(12'h0FC, 1'b0, 0, 3'd2, RESPONSE_OKAY, "read of 0x0FC");
@@ -1198,6 +1595,7 @@
     bus.write_word(ADDR_FRAMES, 32'h0, response);
     reg_expect(ADDR_FRAMES, frames_before, '1, "FRAMES after a write");
     reg_expect(ADDR_COMMAND, 0, '1, "COMMAND reads 0");
+    residual_registers("streams");
 
     // grid registers read back as staged, N held at 512
     reg_write(ADDR_GRID_SIZE, {6'h0, 10'd5, 6'h0, 10'd1000});
@@ -1220,6 +1618,8 @@
     model.clear_counters();
     reg_expect(ADDR_FRAMES, 0, '1, "FRAMES after CLEAR_COUNTERS");
     reg_expect(ADDR_ERRORS, 0, '1, "ERRORS after CLEAR_COUNTERS");
+    reg_expect(ADDR_RESIDUAL_COUNT, 0, '1, "RESIDUAL_COUNT after CLEAR_COUNTERS");
+    reg_expect(ADDR_RESIDUAL_LIMIT, model.residual_limit, '1, "RESIDUAL_LIMIT after CLEAR_COUNTERS");
     reg_read(ADDR_IDLE_CYCLES, data);
     expect_true(longint'(data) <= 16 * (core_cycle - cleared_at + 40),
                 $sformatf("IDLE_CYCLES %0d after CLEAR_COUNTERS %0d cycles ago", data, core_cycle - cleared_at));
@@ -1229,6 +1629,7 @@
     expect_equal(bus.last_waits, 0, "wait states of an ID read");
     bus.read_word(12'h0F0, data, response);
     expect_equal(bus.last_waits, 0, "wait states of a read of an unused address");
+    set_residual_limit(7);
     fork
       core_reset(400);
       begin
@@ -1247,9 +1648,19 @@
         expect_equal(response, RESPONSE_ERROR, "GRID_ORIGIN write during rst_core_n: response");
         bus.read_word(ADDR_STATUS, data, response);
         expect_equal(response, RESPONSE_ERROR, "STATUS read during rst_core_n: response");
+        bus.read_word(ADDR_RESIDUAL_LIMIT, data, response);
+        expect_equal(response, RESPONSE_ERROR, "RESIDUAL_LIMIT read during rst_core_n: response");
+        bus.write_word(ADDR_RESIDUAL_LIMIT, 32'h00000002, response);
+        expect_equal(response, RESPONSE_ERROR, "RESIDUAL_LIMIT write during rst_core_n: response");
+        bus.read_word(ADDR_RESIDUAL_COUNT, data, response);
+        expect_equal(response, RESPONSE_ERROR, "RESIDUAL_COUNT read during rst_core_n: response");
+        bus.read_word(12'h030, data, response);
+        expect_equal(response, RESPONSE_OKAY, "read of 0x030 during rst_core_n: response");
+        expect_equal(data, 0, "read of 0x030 during rst_core_n");
+        expect_equal(bus.last_waits, 0, "wait states of a read of 0x030 during rst_core_n");
       end
     join
-    access_after_core_reset("after a long core reset");
+    access_after_core_reset_at(ADDR_RESIDUAL_LIMIT, RESIDUAL_LIMIT_RESET, "after a long core reset");
     check_reset_values("after a long core reset");
   endtask
 
@@ -1309,10 +1720,11 @@
     check_state("after hresetn pulses");
 
     // rst_core_n alone in the middle of a pair, at minimum length
+    set_residual_limit(0);
     queue_good(frames[3]);
     wait_for_records(2, 2, 40000, "records before rst_core_n");
     core_reset(RESET_CORE_CYCLES);
-    access_after_core_reset("rst_core_n in a pair");
+    access_after_core_reset_at(ADDR_RESIDUAL_COUNT, 0, "rst_core_n in a pair");
     check_reset_values("after rst_core_n in a pair");
     idle_cycles(3000);
     fresh_pair(frames[4], frames[5], "after rst_core_n in a pair");
@@ -1415,6 +1827,30 @@
     // tracking after all of it
     check_reset_values_but_grid("after the reset series");
     fresh_pair(frames[9], frames[10], "after the reset series");
+
+    // hresetn alone and rst_core_n alone in the middle of a counted pair
+    watchdog_limit += 60000;
+    check_residuals("after the reset series");
+    set_residual_limit(0);
+    residual_pair(EVENT_BUS_RESET, 3, 0, "hresetn in a pair");
+    residual_core_reset("rst_core_n in a counted pair");
+  endtask
+
+  task automatic residual_core_reset_now(string what);
+    logic [31:0] data;
+    int start;
+    int low;
+    set_residual_limit_now(0);
+    start = seen_record.size();
+    queue_good(noise_frame(1'b0));
+    wait_seen(start + 3, 60000, what);
+    reg_read(ADDR_RESIDUAL_COUNT, data);
+    low = over_limit(start, start + 3, 0);
+    expect_true(int'(data[25:16]) >= low, $sformatf("%s: LIVE is %0d after %0d counted results", what, data[25:16], low));
+    core_reset(RESET_CORE_CYCLES);
+    access_after_core_reset_at(ADDR_RESIDUAL_LIMIT, RESIDUAL_LIMIT_RESET, what);
+    reg_expect(ADDR_RESIDUAL_COUNT, 0, '1, {what, ": RESIDUAL_COUNT"});
+    check_reset_values(what);
   endtask
 
   // hresetn at minimum length, falling the given number of hclk cycles after the address phase
@@ -1560,6 +1996,30 @@
     queue_good(frames[5]);
     wait_quiet(60000, "pairs after BIST between frames");
     check_state("pairs after BIST between frames");
+
+    // refused start in a counted pair, LAST kept across an accepted run, counting after it
+    watchdog_limit += 40000;
+    set_residual_limit(1);
+    residual_pair(EVENT_BIST, 3, 0, "BIST start refused in a pair");
+    residual_bist("BIST after a counted pair");
+  endtask
+
+  task automatic residual_bist_now(string what);
+    logic [31:0] count;
+    longint start;
+    reg_read(ADDR_RESIDUAL_COUNT, count);
+    expect_equal(count, model.residual_count(), {what, ": RESIDUAL_COUNT before BIST"});
+    reg_write(ADDR_COMMAND, COMMAND_BIST_START);
+    start = core_cycle;
+    model.bist_run();
+    wait_bist_done(start, what);
+    reg_expect(ADDR_RESIDUAL_COUNT, count, '1, {what, ": RESIDUAL_COUNT kept across BIST"});
+    reg_expect(ADDR_RESIDUAL_LIMIT, model.residual_limit, '1, {what, ": RESIDUAL_LIMIT kept across BIST"});
+    queue_good(noise_frame(1'b0));
+    wait_quiet(20000, {what, ": first frame"});
+    check_state_now({what, ": first frame"});
+    check_residuals_now({what, ": first frame"});
+    residual_plain_now(2, {what, ": noise pair at L = 2"});
   endtask
 
   // CLOCK GATES
@@ -1620,6 +2080,13 @@
     queue_good(frames[5]);
     wait_quiet(40000, "pair after the second long idle");
     check_state("pair after the second long idle");
+
+    // LIVE read and CLEAR_COUNTERS in the middle of a pair
+    watchdog_limit += 30000;
+    set_grid(16, 16, 24, 24, 8, 4);
+    set_residual_limit(0);
+    residual_pair(EVENT_READ, 3, 0, "LIVE read in a pair");
+    residual_pair(EVENT_CLEAR, 4, 0, "CLEAR_COUNTERS in a pair");
   endtask
 
   // GRID COMMIT AND PAIR ORDER
@@ -1715,6 +2182,11 @@
     wait_quiet(80000, "pairs after the stall");
     check_state("pairs after the stall");
     expect_equal(sink.drift_packets, 2, "drift passes after the stall");
+
+    // commit written in a counted pair
+    watchdog_limit += 20000;
+    set_residual_limit(1);
+    residual_pair(EVENT_COMMIT, 3, 0, "commit in a pair");
   endtask
 
 
@@ -1728,6 +2200,7 @@
     core_cycle = 0;
     armed = 0;
     power_run = 0;
+    residual_in_state = 1;
     watchdog_limit = 0;
     control = CTRL_RESET;
     test_name = "workload";
diff -ruN a/verif/ste_port_trace.sv b/verif/ste_port_trace.sv
--- a/verif/ste_port_trace.sv
+++ b/verif/ste_port_trace.sv
@@ -4,7 +4,7 @@
 // the ports. This checker folds every output that the interfaces define,
 // cycle by cycle from the first reset pulse, into one hash for each clock
 // domain, and compares the hashes and cycle counts at the end of the run
-// with the expected trace of that run in tests/cases/port_trace.txt.
+// with the expected trace of that run in eco/port_trace.txt.
 //
 // Core domain, every clk_core edge: s_axis_frame_tready, m_axis_disp_tvalid,
 // and with TVALID high, TDATA, TLAST and TUSER. Bus domain, every hclk edge:
@@ -41,7 +41,7 @@
 
   localparam longint unsigned HASH_START = 64'hCBF29CE484222325;
   localparam longint unsigned HASH_PRIME = 64'h00000100000001B3;
-  localparam string DEFAULT_FILE = "tests/cases/port_trace.txt";
+  localparam string DEFAULT_FILE = "eco/port_trace.txt";
 
   longint unsigned core_hash;
   longint unsigned bus_hash;
