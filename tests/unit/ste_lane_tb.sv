// Unit bench of the matching lane against a reference of the matching rules.
module ste_lane_tb #(
  parameter int TURNAROUND_LIMIT = 12
);

  localparam int ENGINES = ste_pkg::LANE_ENGINES;
  localparam int CHAINS = ste_pkg::LANE_SCAN_CHAINS;

  typedef logic [7:0] window_t [32][32];

  typedef struct {
    int point;
    bit pair;
    int forward_dx;
    int forward_dy;
    int backward_dx;
    int backward_dy;
    int forward_sad;
    int backward_sad;
  } result_t;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               win_valid = 1'b0;
  logic               win_first = 1'b0;
  logic [63:0]        win_data = '0;
  logic [8:0]         win_point = '0;
  logic               win_pair = 1'b0;
  logic               win_ready;
  logic [6:0]         win_work;
  logic               res_valid;
  logic               res_ack = 1'b0;
  logic [8:0]         res_point;
  logic               res_pair;
  logic signed [4:0]  res_forward_dx;
  logic signed [4:0]  res_forward_dy;
  logic signed [4:0]  res_backward_dx;
  logic signed [4:0]  res_backward_dy;
  logic [15:0]        res_forward_sad;
  logic [15:0]        res_backward_sad;
  logic [2:0]         res_idle_engines;
  logic               bist_run = 1'b0;
  logic               bist_done;
  logic [1:0]         bist_fail;
  logic [CHAINS-1:0]  scan_out;

  result_t expected [$];
  int      errors = 0;
  int      checked = 0;
  int      next_point = 0;
  bit      ready_armed = 1'b1;
  bit      fast_ack = 1'b0;
  int      ack_delay = 6;
  bit      corrupt = 1'b0;
  longint  cycle = 0;
  longint  idle_total = 0;
  longint  result_cycle [$];
  longint  result_idle [$];

  // Loop bounds are variables so that the simulator does not unroll the reference.
  int      block = 16;
  int      span = 32;
  int      field_span = 48;
  int      positions = 17;

  always #5 clk = ~clk;

  ste_lane #(
    .TURNAROUND_LIMIT (TURNAROUND_LIMIT)
  ) dut (
    .clk_core         (clk),
    .rst_core_n       (rst_n),
    .win_valid        (win_valid),
    .win_first        (win_first),
    .win_data         (win_data),
    .win_point        (win_point),
    .win_pair         (win_pair),
    .win_ready        (win_ready),
    .win_work         (win_work),
    .res_valid        (res_valid),
    .res_ack          (res_ack),
    .res_point        (res_point),
    .res_pair         (res_pair),
    .res_forward_dx   (res_forward_dx),
    .res_forward_dy   (res_forward_dy),
    .res_backward_dx  (res_backward_dx),
    .res_backward_dy  (res_backward_dy),
    .res_forward_sad  (res_forward_sad),
    .res_backward_sad (res_backward_sad),
    .res_idle_engines (res_idle_engines),
    .bist_run         (bist_run),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // REFERENCE
  function automatic bit better(input int sad, input int px, input int py,
                                input int best_sad, input int best_px, input int best_py);
    int distance;
    int best_distance;
    if (best_px < 0) return 1'b1;
    distance = ((px > 8) ? px - 8 : 8 - px) + ((py > 8) ? py - 8 : 8 - py);
    best_distance = ((best_px > 8) ? best_px - 8 : 8 - best_px) + ((best_py > 8) ? best_py - 8 : 8 - best_py);
    if (sad != best_sad) return sad < best_sad;
    if (distance != best_distance) return distance < best_distance;
    if (py != best_py) return py < best_py;
    return px < best_px;
  endfunction

  function automatic int block_sad(input window_t kernel_window, input int kx, input int ky,
                                   input window_t candidate_window, input int px, input int py);
    int total = 0;
    for (int j = 0; j < block; j++) begin
      for (int i = 0; i < block; i++) begin
        int difference;
        difference = int'(kernel_window[ky + j][kx + i]) - int'(candidate_window[py + j][px + i]);
        total += (difference < 0) ? -difference : difference;
      end
    end
    return total;
  endfunction

  function automatic result_t match(input window_t reference, input window_t search);
    result_t result;
    int best_sad = 0;
    int best_px = -1;
    int best_py = -1;
    for (int py = 0; py < positions; py++) begin
      for (int px = 0; px < positions; px++) begin
        int sad;
        sad = block_sad(reference, 8, 8, search, px, py);
        if (better(sad, px, py, best_sad, best_px, best_py)) begin
          best_sad = sad;
          best_px = px;
          best_py = py;
        end
      end
    end
    result.forward_dx = best_px - 8;
    result.forward_dy = best_py - 8;
    result.forward_sad = best_sad;
    best_px = -1;
    best_py = -1;
    for (int py = 0; py < positions; py++) begin
      for (int px = 0; px < positions; px++) begin
        int sad;
        int bdx;
        int bdy;
        bdx = px - 8 - result.forward_dx;
        bdy = py - 8 - result.forward_dy;
        if (bdx < -8 || bdx > 8 || bdy < -8 || bdy > 8) continue;
        sad = block_sad(search, 8 + result.forward_dx, 8 + result.forward_dy, reference, px, py);
        if (better(sad, px, py, best_sad, best_px, best_py)) begin
          best_sad = sad;
          best_px = px;
          best_py = py;
        end
      end
    end
    result.backward_dx = best_px - 8 - result.forward_dx;
    result.backward_dy = best_py - 8 - result.forward_dy;
    result.backward_sad = best_sad;
    return result;
  endfunction

  // WINDOWS
  function automatic void textured(input int dx, input int dy, output window_t reference, output window_t search);
    logic [7:0] field [48][48];
    for (int v = 0; v < field_span; v++) for (int u = 0; u < field_span; u++) field[v][u] = 8'($urandom);
    for (int v = 0; v < span; v++) begin
      for (int u = 0; u < span; u++) begin
        reference[v][u] = field[v + 8][u + 8];
        search[v][u] = field[v + 8 - dy][u + 8 - dx];
      end
    end
  endfunction

  function automatic void uniform(input int reference_value, input int search_value,
                                  output window_t reference, output window_t search);
    for (int v = 0; v < span; v++) begin
      for (int u = 0; u < span; u++) begin
        reference[v][u] = 8'(reference_value);
        search[v][u] = 8'(search_value);
      end
    end
  endfunction

  function automatic void noise(input int range, output window_t reference, output window_t search);
    for (int v = 0; v < span; v++) begin
      for (int u = 0; u < span; u++) begin
        reference[v][u] = 8'($urandom_range(0, range));
        search[v][u] = 8'($urandom_range(0, range));
      end
    end
  endfunction

  // LOAD
  task automatic load(input window_t reference, input window_t search);
    result_t result;
    result = match(reference, search);
    result.point = next_point % 512;
    result.pair = 1'($urandom);
    next_point++;
    while (!(win_ready && ready_armed)) @(posedge clk);
    #1;
    expected.push_back(result);
    ready_armed = 1'b0;
    for (int address = 0; address < 256; address++) begin
      int v;
      int word;
      v = (address % 128) / 4;
      word = address % 4;
      win_valid = 1'b1;
      win_first = (address == 0);
      win_point = 9'(result.point);
      win_pair = result.pair;
      for (int pixel = 0; pixel < 8; pixel++) begin
        win_data[8 * pixel +: 8] = (address < 128) ? reference[v][8 * word + pixel] : search[v][8 * word + pixel];
      end
      @(posedge clk);
      #1;
    end
    win_valid = 1'b0;
    win_first = 1'b0;
  endtask

  // cycles in which a finished point waits for the result register
  longint  held_cycles = 0;

  always @(posedge clk) begin
    if (dut.result_full && dut.u_schedule.next_valid && dut.u_schedule.next_point_last) begin
      held_cycles <= held_cycles + 1;
    end
    if (rst_n && (win_work > 7'd68 || res_idle_engines > 3'(ENGINES))) begin
      errors++;
      $display("PORT work %0d, idle engines %0d out of range", win_work, res_idle_engines);
    end
    cycle <= cycle + 1;
    idle_total <= idle_total + longint'(res_idle_engines);
    if (!win_ready && !ready_armed && !win_valid) begin
      ready_armed = 1'b1;
    end
  end

  // RESULTS
  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && res_valid && !res_ack) begin
        result_t want;
        result_cycle.push_back(cycle);
        result_idle.push_back(idle_total);
        if (expected.size() == 0) begin
          errors++;
          $display("UNEXPECTED result for point %0d", res_point);
        end else begin
          want = expected.pop_front();
          if (corrupt) want.backward_sad++;
          checked++;
          if (res_point != 9'(want.point) || res_pair != want.pair
              || res_forward_dx != 5'(want.forward_dx) || res_forward_dy != 5'(want.forward_dy)
              || res_backward_dx != 5'(want.backward_dx) || res_backward_dy != 5'(want.backward_dy)
              || res_forward_sad != 16'(want.forward_sad) || res_backward_sad != 16'(want.backward_sad)) begin
            errors++;
            $display("MISMATCH point %0d: got f(%0d,%0d) %0d b(%0d,%0d) %0d, expected point %0d f(%0d,%0d) %0d b(%0d,%0d) %0d",
                     res_point, res_forward_dx, res_forward_dy, res_forward_sad,
                     res_backward_dx, res_backward_dy, res_backward_sad,
                     want.point, want.forward_dx, want.forward_dy, want.forward_sad,
                     want.backward_dx, want.backward_dy, want.backward_sad);
          end
        end
        if (!fast_ack) repeat ($urandom_range(0, ack_delay)) @(posedge clk);
        #1;
        res_ack = 1'b1;
        while (res_valid) @(posedge clk);
        #1;
        res_ack = 1'b0;
      end
    end
  end

  task automatic drain();
    int guard = 0;
    while (expected.size() != 0 && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (expected.size() != 0) begin
      errors++;
      $display("TIMEOUT with %0d results outstanding", expected.size());
    end
    repeat (20) @(posedge clk);
    if (win_work != 7'd0 || res_idle_engines != 3'(ENGINES) || !win_ready) begin
      errors++;
      $display("IDLE lane reports work %0d, idle engines %0d, ready %b", win_work, res_idle_engines, win_ready);
    end
  endtask

  // TESTS
  task automatic test_function();
    window_t reference;
    window_t search;
    int displacement [3] = '{-8, 0, 8};
    for (int y = 0; y < 3; y++) begin
      for (int x = 0; x < 3; x++) begin
        textured(displacement[x], displacement[y], reference, search);
        load(reference, search);
      end
    end
    for (int trial = 0; trial < 6; trial++) begin
      textured($urandom_range(0, 16) - 8, $urandom_range(0, 16) - 8, reference, search);
      load(reference, search);
    end
    uniform(77, 77, reference, search);
    load(reference, search);
    uniform(10, 200, reference, search);
    load(reference, search);
    for (int trial = 0; trial < 4; trial++) begin
      noise(1, reference, search);
      load(reference, search);
    end
    for (int trial = 0; trial < 3; trial++) begin
      noise(255, reference, search);
      load(reference, search);
    end
    drain();
  endtask

  task automatic test_throughput(input int dx, input int dy, input int points);
    window_t reference;
    window_t search;
    int first;
    real per_point;
    real idle_per_point;
    fast_ack = 1'b1;
    first = result_cycle.size();
    for (int count = 0; count < points; count++) begin
      textured(dx, dy, reference, search);
      load(reference, search);
    end
    drain();
    // Steady state over an even count of points, since a point with no
    // vertical motion takes eight and a half rounds.
    per_point = real'(result_cycle[first + points - 5] - result_cycle[first + 3]) / real'(points - 8);
    idle_per_point = real'(result_idle[first + points - 5] - result_idle[first + 3]) / real'(points - 8);
    $display("THROUGHPUT engines %0d dx %0d dy %0d: %0.1f cycles a point, %0.1f idle engine cycles a point",
             ENGINES, dx, dy, per_point, idle_per_point);
    fast_ack = 1'b0;
  endtask

  task automatic test_bist(input bit inject);
    longint started;
    @(posedge clk);
    #1;
    bist_run = 1'b1;
    started = cycle;
    if (inject) begin
      // flip a stored bit after the first element has written it
      repeat (300) @(posedge clk);
      #1;
      dut.g_buffer[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77][13] ^= 1'b1;
    end
    while (!bist_done && (cycle - started) < 20000) @(posedge clk);
    $display("BIST done after %0d cycles, fail %b", cycle - started, bist_fail);
    if (!bist_done || (bist_fail != (inject ? 2'b10 : 2'b00))) begin
      errors++;
      $display("BIST outcome wrong");
    end
    #1;
    bist_run = 1'b0;
    repeat (5) @(posedge clk);
  endtask

  // A result held for longer than a point takes stops the lane before it
  // finishes the next one, and loads arriving apart leave it idle between.
  task automatic test_stall();
    window_t reference;
    window_t search;
    ack_delay = 5000;
    for (int count = 0; count < 5; count++) begin
      textured($urandom_range(0, 16) - 8, $urandom_range(0, 16) - 8, reference, search);
      load(reference, search);
    end
    drain();
    if (held_cycles == 0) begin
      errors++;
      $display("STALL never held a finished point");
    end
    ack_delay = 6;
    for (int count = 0; count < 5; count++) begin
      repeat ($urandom_range(0, 3000)) @(posedge clk);
      noise(2, reference, search);
      load(reference, search);
    end
    drain();
  endtask

  task automatic test_reset();
    window_t reference;
    window_t search;
    textured(2, -3, reference, search);
    load(reference, search);
    textured(-1, 4, reference, search);
    load(reference, search);
    repeat (700) @(posedge clk);
    #1;
    rst_n = 1'b0;
    expected.delete();
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    ready_armed = 1'b1;
    textured(5, 1, reference, search);
    load(reference, search);
    drain();
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "all";
    corrupt = $test$plusargs("corrupt");
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    if (test == "all" || test == "function") test_function();
    if (test == "all" || test == "throughput") begin
      test_throughput(0, 0, 24);
      test_throughput(3, 0, 24);
      test_throughput(3, 2, 24);
      test_throughput(0, -2, 24);
    end
    if (test == "all" || test == "bist") begin
      test_bist(1'b0);
      test_bist(1'b1);
      test_function();
    end
    if (test == "all" || test == "stall") test_stall();
    if (test == "all" || test == "reset") test_reset();

    if (scan_out != '0) errors++;
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0) $error("lane bench failed");
    $finish;
  end

  initial begin
    #50000000;
    $error("watchdog");
    $finish;
  end

endmodule
