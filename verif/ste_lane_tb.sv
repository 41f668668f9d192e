`timescale 1ns/1ps
module ste_lane_tb;
  import ste_ref_pkg::*;

  localparam int CHAINS = ste_pkg::LANE_SCAN_CHAINS;
  localparam int ENGINES = ste_pkg::LANE_ENGINES;
  localparam int LOAD_WORDS = 256;
  localparam int WINDOW = 32;
  localparam int RESET_CYCLES = 8;                   // minimum length of rst_core_n
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int WAIT_LIMIT = 20000;                 // longest wait for a buffer or a result
  localparam int ACK_DELAY_LIMIT = 24;
  localparam int STALL_CYCLES = 4000;                // longer than a point
  localparam int RESPONSE_LIMIT = 4;                 // lane edges from res_ack seen high to the fall of res_valid
  localparam int SETTLE_CYCLES = 4;                  // port registers after the last result or a reset
  localparam int BIST_MIN_CYCLES = 2 * 10 * 256;     // March C- is ten operations a word, with two backgrounds
  localparam int BIST_MAX_CYCLES = 6000;
  localparam int BIST_DROP_LIMIT = 4;                // lane edges from bist_run seen low to the fall of bist_done
  localparam int FULL_POINTS = 16;                   // keeps the full-load run under 50,000 cycles

  typedef enum int {
    ACK_PROMPT,
    ACK_FAST,
    ACK_RANDOM,
    ACK_STALL
  } ack_mode_t;

  typedef enum int {
    BIST_IDLE,
    BIST_RUNNING,
    BIST_DONE,
    BIST_DROPPING
  } bist_state_t;

  // WINDOW PAIR AND ITS RESULT
  class lane_point;
    int point;
    bit pair;
    byte unsigned reference [WINDOW][WINDOW];        // row, column
    byte unsigned search [WINDOW][WINDOW];
    int fdx;
    int fdy;
    int bdx;
    int bdy;
    int fsad;
    int bsad;
    string content;

    function logic [63:0] word(int address);
      logic [63:0] value;
      int row;
      int column;
      row = (address % 128) / 4;
      column = 8 * (address % 4);
      for (int i = 0; i < 8; i++) begin
        value[8 * i +: 8] = (address >= 128) ? search[row][column + i] : reference[row][column + i];
      end
      return value;
    endfunction

    function logic [61:0] fields();
      return {9'(point), pair, 5'(fdx), 5'(fdy), 5'(bdx), 5'(bdy), 16'(fsad), 16'(bsad)};
    endfunction

    function string describe();
      return $sformatf("point %0d pair %0d (%s): fwd (%0d,%0d) sad %0d, bwd (%0d,%0d) sad %0d", point, pair,
                       content, fdx, fdy, fsad, bdx, bdy, bsad);
    endfunction
  endclass

  // CLOCKS AND RESET
  real core_period;
  logic clk_bench;                                   // the top's ungated clk_core
  logic clock_enable;
  logic gate_open;
  logic clk_core;
  logic rst_core_n;
  longint core_cycle;
  longint lane_edges;

  // PORTS
  logic                win_valid;
  logic                win_first;
  logic [63:0]         win_data;
  logic [8:0]          win_point;
  logic                win_pair;
  logic                win_ready;
  logic [6:0]          win_work;
  logic                res_valid;
  logic                res_ack;
  logic [8:0]          res_point;
  logic                res_pair;
  logic signed [4:0]   res_forward_dx;
  logic signed [4:0]   res_forward_dy;
  logic signed [4:0]   res_backward_dx;
  logic signed [4:0]   res_backward_dy;
  logic [15:0]         res_forward_sad;
  logic [15:0]         res_backward_sad;
  logic [2:0]          res_idle_engines;
  logic                bist_run;
  logic                bist_done;
  logic [1:0]          bist_fail;
  logic                test_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  // BENCH STATE
  ste_random generator;
  string test_name;
  int seed;
  lane_point expected [$];
  int held;                                          // loads started whose result has not risen
  int results;
  bit loading;
  bit ready_armed;
  ack_mode_t ack_mode;
  int ack_drop_limit;
  bit checking;
  real load_start_ns;
  real last_result_ns;
  longint first_result_edge;
  longint last_result_edge;

  // CHECKER STATE
  logic [61:0] fields;
  logic [61:0] shown;                                // fields of the last result raised, 0 after a reset
  logic [85:0] outputs;
  logic [85:0] last_outputs;
  longint checked_edges;
  bit last_valid;
  bit sampled_ack;                                   // inputs that the lane takes at its next edge
  bit sampled_bist;
  bit ack_low_seen;
  bit ack_high_seen;
  int response_edges;
  int idle_edges;
  bist_state_t bist_state;
  bit bist_seen;
  int bist_edges;
  int bist_runs;

  assign fields = {res_point, res_pair, res_forward_dx, res_forward_dy, res_backward_dx, res_backward_dy,
                   res_forward_sad, res_backward_sad};
  assign outputs = {win_ready, win_work, res_valid, fields, res_idle_engines, bist_done, bist_fail, scan_out};

  ste_lane dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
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
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  ste_lane_monitor monitor (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .win_valid        (win_valid),
    .win_first        (win_first),
    .win_ready        (win_ready),
    .win_work         (win_work),
    .res_valid        (res_valid),
    .res_point        (res_point),
    .res_pair         (res_pair),
    .res_forward_dx   (res_forward_dx),
    .res_forward_dy   (res_forward_dy),
    .res_backward_dx  (res_backward_dx),
    .res_backward_dy  (res_backward_dy),
    .res_forward_sad  (res_forward_sad),
    .res_backward_sad (res_backward_sad),
    .res_idle_engines (res_idle_engines),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .scan_out         (scan_out)
  );

  // CLOCK GENERATION
  initial begin
    core_period = 8.695;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) begin
        core_period = 8.695;
      end
    end
    clk_bench = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_bench = ~clk_bench;
    end
  end

  // The enable is taken while the clock is low, as the top's latch gate does, so a stop never clips a pulse.
  always @(negedge clk_bench) begin
    gate_open <= clock_enable;
  end

  assign clk_core = clk_bench & gate_open;

  always @(posedge clk_bench) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_core) begin
    lane_edges <= lane_edges + 1;
  end

  // WATCHDOG
  initial begin
    forever begin
      @(negedge clk_bench);
      if (core_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, core_cycle));
        finish_run();
      end
    end
  end

  // LOAD HOLD-OFF
  // The next load waits until win_ready has been seen low after the last one started.
  always @(posedge clk_bench) begin
    if (win_ready === 1'b0) begin
      ready_armed = 1;
    end
  end

  // Inputs change a quarter period after the rising edge, as they would from the top's registers.
  task automatic step();
    @(posedge clk_bench);
    #(core_period / 4.0);
  endtask

  // RESULT HANDSHAKE
  initial begin
    int delay;
    forever begin
      step();
      if (rst_core_n === 1'b1 && res_valid === 1'b1 && !res_ack) begin
        case (ack_mode)
          ACK_PROMPT: delay = 0;
          ACK_FAST: delay = generator.below(2);
          ACK_RANDOM: delay = generator.below(ACK_DELAY_LIMIT + 1);
          default: delay = STALL_CYCLES + generator.below(500);
        endcase
        repeat (delay) step();
        if (rst_core_n === 1'b1) begin
          res_ack = 1'b1;
          step();
          while (res_valid === 1'b1 && rst_core_n === 1'b1) begin
            step();
          end
          repeat (generator.below(ack_drop_limit + 1)) step();
          res_ack = 1'b0;
        end
      end
    end
  end

  // OUTPUT CHECKS
  // Every output is checked in every cycle. While the lane's clock is stopped every output must hold.
  initial begin
    lane_point want;
    bit ticked;
    forever begin
      @(negedge clk_bench);
      ticked = (lane_edges != checked_edges);
      checked_edges = lane_edges;

      if (!checking) begin
        // before the first reset the state is unknown
      end
      else if (rst_core_n !== 1'b1) begin
        shown = '0;
        last_valid = 0;
        ack_low_seen = 1;
        ack_high_seen = 0;
        response_edges = 0;
        idle_edges = 0;
        bist_state = BIST_IDLE;
        bist_seen = 0;
      end
      else if (!ticked) begin
        if (outputs !== last_outputs) begin
          fail($sformatf("outputs changed while clk_core is stopped: %h to %h", last_outputs, outputs));
        end
      end
      else begin
        // HANDSHAKE
        if (res_valid === 1'b1 && !last_valid) begin
          expect_true(ack_low_seen, "res_valid rose before res_ack was seen low");
          if (expected.size() == 0) begin
            fail($sformatf("res_valid rose for point %0d with no point in the lane", res_point));
          end
          else begin
            want = expected.pop_front();
            expect_equal(res_point, want.point, $sformatf("res_point of %s", want.describe()));
            expect_equal(res_pair, want.pair, $sformatf("res_pair of %s", want.describe()));
            expect_equal(res_forward_dx, want.fdx, $sformatf("res_forward_dx of %s", want.describe()));
            expect_equal(res_forward_dy, want.fdy, $sformatf("res_forward_dy of %s", want.describe()));
            expect_equal(res_backward_dx, want.bdx, $sformatf("res_backward_dx of %s", want.describe()));
            expect_equal(res_backward_dy, want.bdy, $sformatf("res_backward_dy of %s", want.describe()));
            expect_equal(res_forward_sad, want.fsad, $sformatf("res_forward_sad of %s", want.describe()));
            expect_equal(res_backward_sad, want.bsad, $sformatf("res_backward_sad of %s", want.describe()));
            shown = want.fields();
          end
          held--;
          results++;
          last_result_ns = $realtime;
          if (first_result_edge < 0) begin
            first_result_edge = lane_edges;
          end
          last_result_edge = lane_edges;
          ack_low_seen = 0;
          ack_high_seen = 0;
          response_edges = 0;
        end
        else if (res_valid !== 1'b1 && last_valid) begin
          expect_true(ack_high_seen, "res_valid fell before res_ack was seen high");
        end
        if (res_valid === 1'b1 && ack_high_seen) begin
          response_edges++;
          if (response_edges > RESPONSE_LIMIT) begin
            fail($sformatf("res_valid still high %0d cycles after res_ack", response_edges));
            response_edges = -1000000;
          end
        end
        if (last_valid && sampled_ack) begin
          ack_high_seen = 1;
        end
        if (!last_valid && !sampled_ack) begin
          ack_low_seen = 1;
        end

        // RESULT FIELDS
        // Between results the fields show the last result, or the next one once it is loaded.
        if (fields !== shown) begin
          if (res_valid === 1'b1 || expected.size() == 0) begin
            fail($sformatf("result fields %h, expected %h", fields, shown));
          end
          else if (fields !== expected[0].fields()) begin
            fail($sformatf("result fields %h are neither the last result %h nor the next %h", fields, shown,
                           expected[0].fields()));
          end
        end

        // IDLE LANE
        if (held == 0 && res_valid !== 1'b1 && bist_state == BIST_IDLE && !loading) begin
          idle_edges++;
        end
        else begin
          idle_edges = 0;
        end
        if (idle_edges > SETTLE_CYCLES) begin
          expect_equal(res_idle_engines, ENGINES, "res_idle_engines with no point in the lane");
          expect_equal(win_work, 0, "win_work with no point in the lane");
          expect_equal(win_ready, 1, "win_ready with no point in the lane");
        end

        // MEMORY BIST
        if (sampled_bist && !bist_seen) begin
          bist_state = BIST_RUNNING;
          bist_edges = 0;
        end
        bist_seen = sampled_bist;
        case (bist_state)
          BIST_IDLE: begin
            expect_equal(bist_done, 0, "bist_done with no BIST run");
          end
          BIST_RUNNING: begin
            bist_edges++;
            if (bist_done === 1'b1) begin
              expect_true(bist_edges >= BIST_MIN_CYCLES,
                          $sformatf("bist_done after %0d cycles, March C- needs %0d", bist_edges, BIST_MIN_CYCLES));
              bist_state = BIST_DONE;
              bist_runs++;
              $display("NOTE BIST done after %0d cycles", bist_edges);
            end
            else if (bist_edges == BIST_MAX_CYCLES) begin
              fail($sformatf("no bist_done %0d cycles after bist_run rose", BIST_MAX_CYCLES));
            end
            if (bist_edges > 4 && bist_done !== 1'b1) begin
              expect_equal(win_ready, 0, "win_ready during BIST");
            end
          end
          BIST_DONE: begin
            expect_equal(bist_done, 1, "bist_done before bist_run falls");
            if (!sampled_bist) begin
              bist_state = BIST_DROPPING;
              bist_edges = 0;
            end
          end
          default: begin
            bist_edges++;
            if (bist_done !== 1'b1) begin
              bist_state = BIST_IDLE;
            end
            else if (bist_edges > BIST_DROP_LIMIT) begin
              fail($sformatf("bist_done still high %0d cycles after bist_run fell", bist_edges));
              bist_state = BIST_IDLE;
            end
          end
        endcase
        if (bist_done === 1'b1) begin
          expect_equal(bist_fail, 0, "bist_fail with bist_done");
        end

        if (test_mode !== 1'b1) begin
          expect_equal(scan_out, 0, "scan_out outside test mode");
        end
        last_valid = (res_valid === 1'b1);
      end
      last_outputs = outputs;
      sampled_ack = (res_ack === 1'b1);
      sampled_bist = (bist_run === 1'b1);
    end
  end

  // WINDOW CONTENT
  // Methods of a class are not inlined at each call, so the reference model's search is built once.
  class window_maker;
    ste_random generator;
    int next_point;
    int seed;

    function new(ste_random source, int run_seed);
      generator = source;
      next_point = 0;
      seed = run_seed;
    endfunction

    function lane_point new_point(bit pair, string content);
      lane_point entry;
      entry = new();
      entry.point = next_point % MAX_POINTS;
      entry.pair = pair;
      entry.content = content;
      next_point++;
      return entry;
    endfunction

    // The texture moved by (dx, dy): the forward match is exact and the backward one returns to the kernel.
    function lane_point moved_point(int dx, int dy, bit pair);
      lane_point entry;
      int origin;
      entry = new_point(pair, $sformatf("texture moved by (%0d,%0d)", dx, dy));
      origin = 64 * entry.point + 977 * seed;
      for (int pixel = 0; pixel < WINDOW * WINDOW; pixel++) begin
        entry.reference[pixel / WINDOW][pixel % WINDOW] = texture(origin + pixel % WINDOW, origin + pixel / WINDOW);
        entry.search[pixel / WINDOW][pixel % WINDOW] = texture(origin + pixel % WINDOW - dx, origin + pixel / WINDOW - dy);
      end
      entry.fdx = dx;
      entry.fdy = dy;
      entry.bdx = -dx;
      entry.bdy = -dy;
      entry.fsad = 0;
      entry.bsad = 0;
      return entry;
    endfunction

    // The windows at (x, y) of two frames, matched by the reference model.
    function lane_point frame_point(ste_frame reference, ste_frame search, int x, int y, bit pair,
                                              string content);
      lane_point entry;
      entry = new_point(pair, $sformatf("%s at (%0d,%0d)", content, x, y));
      for (int pixel = 0; pixel < WINDOW * WINDOW; pixel++) begin
        entry.reference[pixel / WINDOW][pixel % WINDOW] = reference.pixel[y - 8 + pixel / WINDOW][x - 8 + pixel % WINDOW];
        entry.search[pixel / WINDOW][pixel % WINDOW] = search.pixel[y - 8 + pixel / WINDOW][x - 8 + pixel % WINDOW];
      end
      match_point(reference, search, x, y, entry.fdx, entry.fdy, entry.bdx, entry.bdy, entry.fsad, entry.bsad);
      return entry;
    endfunction

    function int floor_divide(int value, int divisor);
      return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
    endfunction

    // Content along one axis: levels of the given period that step up by one each period. The search
    // window is the reference moved by shift (over 8), so the forward match falls one period short, at
    // fdx = shift - period with SAD 256. The backward kernel then equals the reference one period further
    // back, at px = 8 - period, which lies outside the 17 - |fdx| allowed columns, while the best allowed
    // candidate is px = 8 with SAD 256. Rows and mirrored windows give the same for fdy and negative motion.
    function lane_point staircase_point(int shift, int period, bit rows, bit mirror, bit pair);
      ste_frame reference;
      ste_frame search;
      int level [9];
      int swap;
      int other;
      int position;
      int u;
      int v;
      lane_point entry;
      reference = new();
      search = new();
      for (int i = 0; i < 9; i++) begin
        level[i] = 40 + 20 * i;
      end
      for (int i = 8; i > 0; i--) begin
        other = generator.below(i + 1);
        swap = level[i];
        level[i] = level[other];
        level[other] = swap;
      end
      for (int pixel = 0; pixel < WINDOW * WINDOW; pixel++) begin
        v = pixel / WINDOW;
        u = pixel % WINDOW;
        begin
          position = rows ? v : u;
          if (mirror) begin
            position = WINDOW - 1 - position;
          end
          reference.pixel[v][u] = byte'(level[(position % period + period) % period] + floor_divide(position, period));
          position -= shift;
          search.pixel[v][u] = byte'(level[(position % period + period) % period] + floor_divide(position, period));
        end
      end
      entry = frame_point(reference, search, 8, 8, pair,
                          $sformatf("%s staircase, shift %0d period %0d%s", rows ? "row" : "column", shift, period,
                                    mirror ? " mirrored" : ""));
      expect_true(outside_best(reference, search, entry),
                  {"the stimulus has no better backward candidate outside the range: ", entry.describe()});
      return entry;
    endfunction

    // Whether the backward search over every candidate, range or not, would pick one outside the range.
    function bit outside_best(ste_frame reference, ste_frame search, lane_point entry);
      int sad;
      int best_sad;
      int best_px;
      int best_py;
      best_sad = 1 << 30;
      best_px = 0;
      best_py = 0;
      for (int candidate = 0; candidate < 289; candidate++) begin
        sad = block_sad(search, 8 + entry.fdx, 8 + entry.fdy, reference, candidate % 17, candidate / 17, best_sad);
        if (better_candidate(sad, candidate % 17, candidate / 17, best_sad, best_px, best_py)) begin
          best_sad = sad;
          best_px = candidate % 17;
          best_py = candidate / 17;
        end
      end
      return magnitude(best_px - 8 - entry.fdx) > 8 || magnitude(best_py - 8 - entry.fdy) > 8;
    endfunction

    // The texture moved, with some search pixels disturbed, so neither SAD is zero.
    function lane_point disturbed_point(int dx, int dy, int count, bit pair);
      ste_frame reference;
      ste_frame search;
      int x;
      int y;
      int u;
      int v;
      reference = new();
      search = new();
      reference.fill_moved(0, 0);
      search.fill_moved(dx, dy);
      x = COORD_MIN + generator.below(COORD_MAX - COORD_MIN + 1);
      y = COORD_MIN + generator.below(COORD_MAX - COORD_MIN + 1);
      for (int i = 0; i < count; i++) begin
        u = x - 8 + generator.below(WINDOW);
        v = y - 8 + generator.below(WINDOW);
        search.pixel[v][u] = byte'(generator.below(256));
      end
      return frame_point(reference, search, x, y, pair,
                         $sformatf("texture moved by (%0d,%0d), %0d pixels disturbed", dx, dy, count));
    endfunction

    function lane_point stripes_point(int reference_shift, int search_shift, bit pair);
      ste_frame reference;
      ste_frame search;
      reference = new();
      search = new();
      reference.fill_stripes(reference_shift);
      search.fill_stripes(search_shift);
      return frame_point(reference, search, COORD_MIN + generator.below(97), COORD_MIN + generator.below(97), pair,
                         $sformatf("stripes moved from %0d to %0d", reference_shift, search_shift));
    endfunction

    function lane_point noise_point(int levels, bit pair);
      ste_frame reference;
      ste_frame search;
      reference = new();
      search = new();
      reference.fill_random(generator, levels);
      search.fill_random(generator, levels);
      return frame_point(reference, search, COORD_MIN + generator.below(97), COORD_MIN + generator.below(97), pair,
                         $sformatf("noise of %0d levels", levels));
    endfunction

    function lane_point constant_point(byte unsigned reference_value, byte unsigned search_value, bit pair);
      ste_frame reference;
      ste_frame search;
      reference = new();
      search = new();
      reference.fill_constant(reference_value);
      search.fill_constant(search_value);
      return frame_point(reference, search, 56, 40, pair,
                         $sformatf("constant %0d against %0d", reference_value, search_value));
    endfunction

    // Rows of one level each over a column texture, so only candidates at px = 8 + dx (forward) and px = 8
    // (backward) line up, and a block's SAD is 16 times its summed row level differences. Search rows
    // outside the block at (dx, dy) are raised by 64, so the forward search takes that block although it
    // differs from the kernel. Its bump at block row 7 matches the reference block at row winner, and at
    // row loser too if one is given, and its dip at block row 8 keeps the backward SAD above 0.
    function lane_point backward_point(int dx, int dy, int winner, int loser, bit pair);
      ste_frame reference;
      ste_frame search;
      lane_point entry;
      int column;
      int level;
      int u;
      int v;
      int block_row;
      reference = new();
      search = new();
      for (int pixel = 0; pixel < WINDOW * WINDOW; pixel++) begin
        v = pixel / WINDOW;
        u = pixel % WINDOW;
        column = texture(u + 500, 900) / 2;
        level = 40;
        if (v == winner + 7 || (loser >= 0 && v == loser + 7)) begin
          level += 8;
        end
        reference.pixel[v][u] = byte'(column + level);
        column = texture(u - dx + 500, 900) / 2;
        block_row = v - 8 - dy;
        level = 40;
        if (block_row < 0 || block_row > 15) begin
          level += 64;
        end
        else if (block_row == 7) begin
          level += 8;
        end
        else if (block_row == 8) begin
          level -= 2;
        end
        search.pixel[v][u] = byte'(column + level);
      end
      entry = frame_point(reference, search, 8, 8, pair,
                          (loser < 0) ? $sformatf("backward minimum in row %0d", winner)
                                      : $sformatf("backward minimum in row %0d, tied with row %0d", winner, loser));
      expect_true(entry.fdx == dx && entry.fdy == dy && entry.bdx == -dx && entry.bdy == winner - 8 - dy,
                  {"the stimulus puts the backward minimum where it was built: ", entry.describe()});
      if (loser >= 0) begin
        expect_equal(block_sad(search, 8 + dx, 8 + dy, reference, 8, loser, 1 << 30), entry.bsad,
                     {"SAD of the tied backward candidate: ", entry.describe()});
      end
      return entry;
    endfunction

    // Quadrants of the texture moved apart, so a window across their corner matches only in part.
    function lane_point quadrant_point(bit pair);
      ste_frame reference;
      ste_frame search;
      int zero [4];
      int offset_x [4];
      int offset_y [4];
      reference = new();
      search = new();
      for (int i = 0; i < 4; i++) begin
        zero[i] = 0;
        offset_x[i] = generator.below(11) - 5;
        offset_y[i] = generator.below(11) - 5;
      end
      reference.fill_quadrants(zero, zero);
      search.fill_quadrants(offset_x, offset_y);
      return frame_point(reference, search, 50 + generator.below(13), 50 + generator.below(13), pair,
                         "quadrants moved apart");
    endfunction
  endclass

  window_maker maker;

  // LOADS
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(win_ready === 1'b1 && ready_armed && rst_core_n === 1'b1)) begin
      step();
      waited++;
      if (waited == WAIT_LIMIT) begin
        fail($sformatf("no free window buffer for %0d cycles", WAIT_LIMIT));
      end
    end
  endtask

  // Words between loads carry junk, which the lane must ignore.
  task automatic idle_bus();
    win_valid = 1'b0;
    win_first = 1'b0;
    win_data = {generator.next(), generator.next()};
    win_point = 9'(generator.next());
    win_pair = 1'(generator.next());
  endtask

  // A load stops at the word where rst_core_n falls, and returns the number of words sent.
  task automatic load(lane_point entry, int stop_at = LOAD_WORDS);
    wait_ready();
    // the lane's clock runs for a cycle before the first word
    while (!(clock_enable && gate_open)) begin
      step();
      wait_ready();
    end
    expected.push_back(entry);
    held++;
    ready_armed = 0;
    loading = 1;
    if (load_start_ns < 0.0) begin
      load_start_ns = $realtime;
    end
    for (int address = 0; address < stop_at; address++) begin
      if (rst_core_n !== 1'b1) begin
        break;
      end
      win_valid = 1'b1;
      win_first = (address == 0);
      win_point = 9'(entry.point);
      win_pair = entry.pair;
      win_data = entry.word(address);
      step();
    end
    idle_bus();
    loading = 0;
  endtask

  task automatic drain(string what);
    int waited;
    waited = 0;
    while ((held > 0 || res_valid === 1'b1 || res_ack) && waited < 3 * WAIT_LIMIT) begin
      step();
      waited++;
    end
    expect_equal(held, 0, {what, ": points without a result"});
    repeat (SETTLE_CYCLES + 2) step();
    expect_equal(win_work, 0, {what, ": win_work with no point in the lane"});
    expect_equal(res_idle_engines, ENGINES, {what, ": res_idle_engines with no point in the lane"});
    expect_equal(win_ready, 1, {what, ": win_ready with no point in the lane"});
  endtask

  task automatic wait_results(int count);
    int waited;
    waited = 0;
    while (results < count && waited < 3 * WAIT_LIMIT) begin
      step();
      waited++;
    end
    expect_true(results >= count, $sformatf("result %0d never came", count));
  endtask

  task automatic reset_lane(int cycles);
    rst_core_n = 1'b0;
    win_valid = 1'b0;
    win_first = 1'b0;
    res_ack = 1'b0;
    expected.delete();
    held = 0;
    repeat (cycles) step();
    rst_core_n = 1'b1;
    ready_armed = 1;
    expected.delete();
    held = 0;
  endtask

  task automatic stop_clock(int cycles);
    clock_enable = 1'b0;
    repeat (cycles) step();
    clock_enable = 1'b1;
  endtask

  // The top stops a lane's clock only outside a load, so a stop waits for the bus to be idle.
  task automatic random_stops(int count, int longest, int spacing);
    for (int i = 0; i < count; i++) begin
      repeat (generator.below(spacing)) step();
      while (loading) begin
        step();
      end
      stop_clock(1 + generator.below(longest));
    end
  endtask

  task automatic bist(int hold_after);
    int waited;
    bist_run = 1'b1;
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_MAX_CYCLES + 100) begin
      step();
      waited++;
    end
    expect_true(bist_done === 1'b1, "bist_done after the BIST run");
    repeat (hold_after) step();
    bist_run = 1'b0;
    repeat (BIST_DROP_LIMIT + 2) step();
    expect_equal(bist_done, 0, "bist_done after bist_run fell");
  endtask

  // RUNS
  // Every vertical and horizontal motion once, paired at random, then the four corners. The first half
  // is acknowledged at once, the rest after random delays.
  task automatic run_tracking();
    int horizontal [17];
    int other;
    int swap;
    for (int i = 0; i < 17; i++) begin
      horizontal[i] = i - 8;
    end
    for (int i = 16; i > 0; i--) begin
      other = generator.below(i + 1);
      swap = horizontal[i];
      horizontal[i] = horizontal[other];
      horizontal[other] = swap;
    end
    ack_mode = ACK_PROMPT;
    ack_drop_limit = 0;
    for (int dy = -8; dy <= 8; dy++) begin
      if (dy == 0) begin
        ack_mode = ACK_RANDOM;
        ack_drop_limit = 3;
      end
      load(maker.moved_point(horizontal[dy + 8], dy, 1'(generator.below(2))));
    end
    load(maker.moved_point(8, 8, 1'b0));
    load(maker.moved_point(-8, -8, 1'b1));
    load(maker.moved_point(8, -8, 1'b1));
    load(maker.moved_point(-8, 8, 1'b0));
    drain("tracking");
  endtask

  // Content that the reference model matches: the backward range, the tie rule, partial matches, noise
  // and the largest SADs.
  task automatic run_matching();
    lane_point points [$];
    int shift;
    int period;
    int cases [7][2] = '{'{9, 2}, '{11, 6}, '{10, 3}, '{16, 8}, '{12, 4}, '{9, 8}, '{13, 5}};
    ack_mode = ACK_RANDOM;
    ack_drop_limit = 2;
    for (int i = 0; i < 4; i++) begin
      int pick;
      pick = generator.below(7);
      points.push_back(maker.staircase_point(cases[pick][0], cases[pick][1], i[1], i[0], 1'(i)));
    end
    points.push_back(maker.stripes_point(0, 1 + generator.below(3), 1'b0));
    points.push_back(maker.stripes_point(generator.below(4), generator.below(4), 1'b1));
    points.push_back(maker.disturbed_point(generator.below(17) - 8, generator.below(17) - 8, 20, 1'b0));
    points.push_back(maker.disturbed_point(generator.below(17) - 8, generator.below(17) - 8, 200, 1'b1));
    points.push_back(maker.quadrant_point(1'b0));
    points.push_back(maker.noise_point(256, 1'b1));
    points.push_back(maker.noise_point(2, 1'b0));
    points.push_back(maker.constant_point(8'd0, 8'd255, 1'b1));
    points.push_back(maker.constant_point(8'd255, 8'd0, 1'b0));
    foreach (points[i]) begin
      $display("NOTE %s", points[i].describe());
      load(points[i]);
    end
    drain("matching");
  endtask

  // Backward minima in the last backward round of a point. The order of the backward rows after row 8
  // is open, so with fdy = 8 the minimum steps through rows 9 to 16 and one of those eight points has it
  // in the last round whatever the order. The scheduler issues row 7 last for fdy below 8, with rows 5
  // and 6 in the same round at fdy = -1. Three points tie row 7 or 6 by SAD with a row of an earlier
  // round that the tie rule ranks lower (rows 9 and 10 on py, row 3 on distance).
  task automatic run_backward_last();
    lane_point points [$];
    int motion_x [8] = '{-8, 5, -3, 8, 0, -6, 2, 7};
    ack_mode = ACK_RANDOM;
    ack_drop_limit = 2;
    for (int row = 9; row <= 16; row++) begin
      points.push_back(maker.backward_point(motion_x[row - 9], 8, row, -1, 1'(row)));
    end
    points.push_back(maker.backward_point(3, 0, 7, 9, 1'b0));
    points.push_back(maker.backward_point(-4, -1, 5, -1, 1'b1));
    points.push_back(maker.backward_point(6, -1, 6, 10, 1'b0));
    points.push_back(maker.backward_point(-2, -8, 7, 3, 1'b1));
    foreach (points[i]) begin
      $display("NOTE %s", points[i].describe());
      load(points[i]);
    end
    drain("backward_last");
  endtask

  // Full load: the workload pair at the spec's grid points that move, loaded as soon as the lane takes
  // them and acknowledged within two cycles.
  task automatic run_full();
    ste_frame reference;
    ste_frame search;
    lane_point points [$];
    int moving [$];
    int x;
    int y;
    int dx;
    int dy;
    int signs;
    reference = workload_frame(0, 1'b1);
    search = workload_frame(1, 1'b0);
    signs = 0;
    for (int i = 0; i < 56; i++) begin
      x = 12 + (i % 8) * 12;
      y = 12 + (i / 8) * 12;
      tile_motion((x + 8) / 16, (y + 8) / 16, dx, dy);
      if (dx != 0 || dy != 0) begin
        moving.push_back(i);
      end
    end

    // points spread evenly over the ring, so that every direction of motion is in the run
    for (int k = 0; k < FULL_POINTS; k++) begin
      int i;
      i = moving[k * moving.size() / FULL_POINTS];
      x = 12 + (i % 8) * 12;
      y = 12 + (i / 8) * 12;
      tile_motion((x + 8) / 16, (y + 8) / 16, dx, dy);
      maker.next_point = i;
      points.push_back(maker.frame_point(reference, search, x, y, 1'b0, "workload"));
      signs |= ((dx > 0) ? 1 : 0) | ((dx < 0) ? 2 : 0) | ((dy > 0) ? 4 : 0) | ((dy < 0) ? 8 : 0);
    end
    expect_equal(signs, 15, "motions of both signs in x and y");
    ack_mode = ACK_FAST;
    ack_drop_limit = 0;
    load_start_ns = -1.0;
    foreach (points[i]) begin
      load(points[i]);
    end
    drain("full load");
    $display("FIGURE load_start_ns %0.1f", load_start_ns);
    $display("FIGURE load_end_ns %0.1f", last_result_ns);
    $display("FIGURE point_cycles %0.1f", real'(last_result_edge - first_result_edge) / real'(points.size() - 1));
  endtask

  // Acknowledges held for longer than a point, so the lane holds one result and stops before the next.
  // Poor matches alternate with exact ones, so a finished search that takes in another's rows during
  // the wait shows in its result.
  task automatic run_stalls();
    ack_mode = ACK_STALL;
    ack_drop_limit = 3;
    for (int i = 0; i < 3; i++) begin
      load(maker.moved_point(generator.below(17) - 8, generator.below(17) - 8, 1'(i)));
      load(maker.noise_point(256, 1'(i)));
    end
    load(maker.quadrant_point(1'b1));
    ack_mode = ACK_RANDOM;
    load(maker.moved_point(generator.below(17) - 8, generator.below(17) - 8, 1'b1));
    ack_mode = ACK_STALL;
    load(maker.disturbed_point(generator.below(17) - 8, generator.below(17) - 8, 100, 1'b0));
    load(maker.moved_point(generator.below(17) - 8, generator.below(17) - 8, 1'b0));
    drain("stalls");
  endtask

  // rst_core_n with a result of pair 1 taken and the next point in flight, with a result held, during a
  // load, and at random times, each followed by a load as soon as the lane takes one.
  task automatic run_resets();
    ack_mode = ACK_RANDOM;
    ack_drop_limit = 2;

    // result of pair 1 shown, next point in flight
    load(maker.moved_point(3, -5, 1'b1));
    load(maker.moved_point(-7, 8, 1'b1));
    wait_results(1);
    while (res_valid === 1'b1 || res_ack) begin
      step();
    end
    repeat (generator.below(200)) step();
    expect_equal(res_pair, 1, "res_pair after a result of pair 1");
    reset_lane(RESET_CYCLES);
    load(maker.moved_point(-8, 1, 1'b0));

    // result held, not acknowledged
    ack_mode = ACK_STALL;
    load(maker.moved_point(5, 5, 1'b1));
    wait_results(results + 2);
    repeat (generator.below(100)) step();
    expect_equal(res_valid, 1, "res_valid of a result held");
    reset_lane(RESET_CYCLES + generator.below(8));
    ack_mode = ACK_RANDOM;

    // during a load
    load(maker.moved_point(2, 7, 1'b0));
    fork
      load(maker.moved_point(-4, -6, 1'b1));
      begin
        repeat (20 + generator.below(200)) step();
        reset_lane(RESET_CYCLES);
      end
    join
    load(maker.moved_point(6, 0, 1'b1));
    load(maker.moved_point(0, -3, 1'b0));

    // at random times
    for (int i = 0; i < 3; i++) begin
      repeat (generator.below(3000)) step();
      reset_lane(RESET_CYCLES + generator.below(4));
      load(maker.moved_point(generator.below(17) - 8, generator.below(17) - 8, 1'(i)));
      load(maker.moved_point(generator.below(17) - 8, generator.below(17) - 8, 1'(i + 1)));
    end
    drain("after rst_core_n");
  endtask

  // BIST on an idle lane and between loads, held for a while after it is done, and tracking after it.
  task automatic run_bist();
    ack_mode = ACK_RANDOM;
    ack_drop_limit = 2;
    bist(generator.below(50));
    load(maker.moved_point(4, -2, 1'b0));
    load(maker.moved_point(-3, 6, 1'b1));
    drain("before BIST");
    bist(1 + generator.below(300));
    load(maker.moved_point(-8, -1, 1'b0));
    load(maker.moved_point(7, 3, 1'b1));
    load(maker.moved_point(0, 0, 1'b0));
    drain("after BIST");
    expect_equal(bist_runs, 2, "BIST runs done");
  endtask

  // rst_core_n during BIST, once with the lane's clock stopped, with bist_run held high: each reset
  // starts a fresh run that passes.
  task automatic run_bist_resets();
    int runs;
    ack_mode = ACK_RANDOM;
    ack_drop_limit = 2;

    // clock stopped when rst_core_n falls, and started again one edge before it rises
    bist_run = 1'b1;
    repeat (10 + generator.below(BIST_MIN_CYCLES - 20)) step();
    clock_enable = 1'b0;
    repeat (3) step();
    rst_core_n = 1'b0;
    repeat (3) step();
    clock_enable = 1'b1;
    repeat (2) step();
    rst_core_n = 1'b1;
    runs = bist_runs;
    while (bist_runs == runs && core_cycle < WATCHDOG_CYCLES) begin
      step();
    end
    bist_run = 1'b0;
    repeat (BIST_DROP_LIMIT + 2) step();

    // clock running, early, late and at random
    for (int i = 0; i < 3; i++) begin
      int when;
      when = (i == 0) ? 2 : (i == 1) ? BIST_MIN_CYCLES - 3 : 1 + generator.below(BIST_MIN_CYCLES);
      rst_core_n = 1'b0;
      bist_run = 1'b1;
      repeat (RESET_CYCLES) step();
      rst_core_n = 1'b1;
      repeat (when) step();
      reset_lane(RESET_CYCLES + generator.below(4));
      runs = bist_runs;
      while (bist_runs == runs && core_cycle < WATCHDOG_CYCLES) begin
        step();
      end
      bist_run = 1'b0;
      repeat (BIST_DROP_LIMIT + 2) step();
    end

    // bist_run dropped during the reset, so no run follows
    rst_core_n = 1'b0;
    bist_run = 1'b1;
    repeat (RESET_CYCLES) step();
    rst_core_n = 1'b1;
    repeat (100 + generator.below(1000)) step();
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES / 2) step();
    bist_run = 1'b0;
    repeat (RESET_CYCLES / 2) step();
    rst_core_n = 1'b1;
    load(maker.moved_point(-5, 2, 1'b1));
    load(maker.moved_point(1, -8, 1'b0));
    drain("after BIST resets");
    expect_equal(bist_runs, 4, "BIST runs done");
  endtask

  // rst_core_n pulsed low and high during BIST while the lane's clock is stopped, with bist_run held
  // high: the lane starts a fresh run when the clock returns, and it passes.
  task automatic run_bist_gated();
    int runs;
    int runs_before;
    ack_mode = ACK_RANDOM;
    runs_before = bist_runs;
    ack_drop_limit = 2;
    for (int i = 0; i < 3; i++) begin
      rst_core_n = 1'b0;
      bist_run = 1'b1;
      repeat (RESET_CYCLES) step();
      rst_core_n = 1'b1;
      repeat (10 + generator.below(BIST_MIN_CYCLES - 20)) step();
      clock_enable = 1'b0;
      repeat (3) step();
      rst_core_n = 1'b0;
      repeat (2 + generator.below(4)) step();
      rst_core_n = 1'b1;
      repeat (3) step();
      clock_enable = 1'b1;
      runs = bist_runs;
      while (bist_runs == runs && core_cycle < WATCHDOG_CYCLES) begin
        step();
      end
      repeat (generator.below(20)) step();
      bist_run = 1'b0;
      repeat (BIST_DROP_LIMIT + 2) step();
    end
    load(maker.moved_point(3, -7, 1'b0));
    drain("after a reset with the clock stopped");
    expect_equal(bist_runs - runs_before, 3, "BIST runs done");
  endtask

  // rst_core_n with the lane's clock stopped just after a BIST read, with bist_run held high: the run that
  // starts when the clock returns must pass. Stops are counted in lane edges from the rise of bist_run.
  // Edges 1024 and 1025 fall in r1 w0 up on the solid background, where reads and writes alternate, and
  // the last 256 edges of the march are the checkerboard r0, which reads in every cycle.
  task automatic run_bist_reset_compare(bit final_load);
    longint start_edge;
    longint length;
    longint stop_edge;
    int runs;
    int runs_before;
    ack_mode = ACK_RANDOM;
    ack_drop_limit = 2;
    runs_before = bist_runs;

    // uninterrupted run, for its length
    bist_run = 1'b1;
    start_edge = lane_edges;
    while (bist_done !== 1'b1 && lane_edges - start_edge < BIST_MAX_CYCLES) begin
      step();
    end
    length = lane_edges - start_edge;
    expect_true(bist_done === 1'b1 && length >= BIST_MIN_CYCLES,
                $sformatf("bist_done %0d edges after bist_run rose", length));
    bist_run = 1'b0;
    repeat (BIST_DROP_LIMIT + 2) step();

    // reset with a compare in flight
    for (int i = 0; i < 3; i++) begin
      stop_edge = (i < 2) ? 1024 + i : length - 128;
      bist_run = 1'b1;
      start_edge = lane_edges;
      while (lane_edges - start_edge < stop_edge) begin
        step();
      end
      clock_enable = 1'b0;
      repeat (2) step();
      expect_equal(bist_done, 0, "bist_done with the run stopped");
      rst_core_n = 1'b0;
      repeat (RESET_CYCLES) step();
      rst_core_n = 1'b1;
      repeat (2) step();
      clock_enable = 1'b1;
      runs = bist_runs;
      start_edge = lane_edges;
      while (bist_runs == runs && lane_edges - start_edge < BIST_MAX_CYCLES + 100) begin
        step();
      end
      expect_true(bist_runs > runs, $sformatf("bist_done after a reset at BIST edge %0d", stop_edge));
      expect_equal(bist_fail, 0, $sformatf("bist_fail after a reset at BIST edge %0d", stop_edge));
      bist_run = 1'b0;
      repeat (BIST_DROP_LIMIT + 2) step();
    end

    if (final_load) begin
      load(maker.moved_point(-6, 4, 1'b1));
      drain("after a reset with a BIST compare in flight");
    end
    expect_equal(bist_runs - runs_before, 4, "BIST runs done");
  endtask

  // The lane's clock stopped at random points outside loads, with points in flight and with none.
  task automatic run_gating();
    ack_mode = ACK_RANDOM;
    ack_drop_limit = 2;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          load(maker.moved_point(generator.below(17) - 8, generator.below(17) - 8, 1'(i)));
        end
      end
      random_stops(40, 40, 400);
    join
    drain("gating");
    for (int i = 0; i < 2; i++) begin
      stop_clock(5 + generator.below(100));
      load(maker.moved_point(generator.below(17) - 8, generator.below(17) - 8, 1'(i)));
      drain("gating from idle");
    end
  endtask

  // The clock gates' test pin raised on an idle lane, with scan_en low. Test mode opens every register
  // gate, so the gated groups load on every edge and matching is not defined while it lasts: the run
  // checks that the idle outputs hold and that tracking afterwards is correct.
  task automatic run_test_mode();
    ack_mode = ACK_RANDOM;
    ack_drop_limit = 2;
    for (int i = 0; i < 2; i++) begin
      load(maker.moved_point(generator.below(17) - 8, generator.below(17) - 8, 1'(i)));
    end
    drain("before test mode");
    test_mode = 1'b1;
    repeat (100 + generator.below(400)) step();
    test_mode = 1'b0;
    for (int i = 0; i < 3; i++) begin
      load(maker.moved_point(generator.below(17) - 8, generator.below(17) - 8, 1'(i)));
    end
    load(maker.disturbed_point(generator.below(17) - 8, generator.below(17) - 8, 60, 1'b1));
    drain("after test mode");
  endtask

  // END OF A RUN
  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    $display("SUMMARY run %s seed %0d: %0d checks, %0d failures, %0d results", test_name, seed, checks, failures,
             results);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    core_cycle = 0;
    lane_edges = 0;
    checked_edges = 0;
    clock_enable = 1'b1;
    gate_open = 1'b1;
    rst_core_n = 1'b1;
    win_valid = 1'b0;
    win_first = 1'b0;
    win_data = '0;
    win_point = '0;
    win_pair = 1'b0;
    res_ack = 1'b0;
    bist_run = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    held = 0;
    results = 0;
    loading = 0;
    ready_armed = 1;
    ack_mode = ACK_RANDOM;
    ack_drop_limit = 0;
    checking = 0;
    load_start_ns = -1.0;
    last_result_ns = 0.0;
    first_result_edge = -1;
    last_result_edge = 0;
    shown = '0;
    last_outputs = '0;
    last_valid = 0;
    sampled_ack = 0;
    sampled_bist = 0;
    ack_low_seen = 1;
    ack_high_seen = 0;
    response_edges = 0;
    idle_edges = 0;
    bist_state = BIST_IDLE;
    bist_seen = 0;
    bist_edges = 0;
    bist_runs = 0;
    test_name = "tracking";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    generator = new(seed);
    maker = new(generator, seed);
    $display("RUN lane %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);

    // A falling edge at the start, so that flops from a random state take their reset at once
    #0.1;
    rst_core_n = 1'b0;
    checking = 1;
    reset_lane(RESET_CYCLES);

    case (test_name)
      "tracking": run_tracking();
      "matching": run_matching();
      "backward_last": run_backward_last();
      "full": run_full();
      "stalls": run_stalls();
      "resets": run_resets();
      "bist": run_bist();
      "bist_resets": run_bist_resets();
      // The lane monitor sees a reset only at an edge of the lane's clock, so the resets with the
      // clock stopped come before any result is shown.
      "bist_gated": begin
        run_bist_reset_compare(1'b0);
        run_bist_gated();
      end
      "bist_reset_compare": run_bist_reset_compare(1'b1);
      "gating": run_gating();
      "test_mode": run_test_mode();
      default: fail($sformatf("no run is named %s", test_name));
    endcase
    finish_run();
  end

endmodule
