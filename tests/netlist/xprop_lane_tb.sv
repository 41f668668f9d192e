// X after reset in the lane's netlist: every flop starts at X, the reset at its shortest, then idle.
`timescale 1ns / 1ps

module xprop_lane_tb;

  localparam real HALF_PERIOD = 4.3475;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int OUTPUTS = 7;

  logic       clk_core;
  logic       rst_core_n;
  logic       win_ready;
  logic [6:0] win_work;
  logic       res_valid;
  logic [2:0] res_idle_engines;
  logic       bist_done;
  logic [1:0] bist_fail;
  logic [7:0] scan_out;

  bit         live;
  string      names [OUTPUTS];
  int         samples [OUTPUTS];
  int         unknown [OUTPUTS];
  realtime    first_unknown [OUTPUTS];
  logic [7:0] scan_unknown;

  ste_lane dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .win_valid        (1'b0),
    .win_first        (1'b0),
    .win_data         (64'd0),
    .win_point        (9'd0),
    .win_pair         (1'b0),
    .win_ready        (win_ready),
    .win_work         (win_work),
    .res_valid        (res_valid),
    .res_ack          (1'b0),
    .res_point        (),
    .res_pair         (),
    .res_forward_dx   (),
    .res_forward_dy   (),
    .res_backward_dx  (),
    .res_backward_dy  (),
    .res_forward_sad  (),
    .res_backward_sad (),
    .res_idle_engines (res_idle_engines),
    .bist_run         (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever begin
      #(HALF_PERIOD) clk_core = ~clk_core;
    end
  end

  // SAMPLES
  // The lane's reset comes from the top's synchronizer, so it ends at the
  // first rising edge after it rises.
  initial begin
    names = '{"win_ready", "win_work", "res_valid", "res_idle_engines", "bist_done", "bist_fail", "scan_out"};
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = 0;
    end
    scan_unknown = '0;
  end

  function automatic void sample(input int index, input bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (live) begin
      sample(0, $isunknown(win_ready));
      sample(1, $isunknown(win_work));
      sample(2, $isunknown(res_valid));
      sample(3, $isunknown(res_idle_engines));
      sample(4, $isunknown(bist_done));
      sample(5, $isunknown(bist_fail));
      sample(6, $isunknown(scan_out));
      for (int chain = 0; chain < 8; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          scan_unknown[chain] = 1'b1;
        end
      end
    end
  end

  // RESET
  task automatic lane_reset();
    realtime low;
    realtime high;
    @(negedge clk_core);
    low = $realtime;
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    high = $realtime;
    @(posedge clk_core);
    live = 1'b1;
    $display("RESET rst_core_n %0.3f %0.3f %0.3f", low, high, $realtime);
  endtask

  // SEQUENCE
  initial begin
    int start_unknown;
    live = 1'b0;
    rst_core_n = 1'b1;
    #0.5;
    start_unknown = $isunknown(win_ready) + $isunknown(win_work) + $isunknown(res_valid) + $isunknown(res_idle_engines)
                  + $isunknown(bist_done) + $isunknown(bist_fail) + $isunknown(scan_out);
    $display("START %0d %0d", start_unknown, OUTPUTS);

    lane_reset();
    repeat (IDLE_CYCLES) @(posedge clk_core);
    lane_reset();
    repeat (IDLE_CYCLES) @(posedge clk_core);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("OUTPUT %s %0d 0 -", names[index], samples[index]);
      end else begin
        $display("OUTPUT %s %0d %0d %0.3f", names[index], samples[index], unknown[index], first_unknown[index]);
      end
    end
    $display("UNKNOWN scan_out %b", scan_unknown);
    $display("DONE %0.3f", $realtime);
    $finish;
  end

endmodule
