// Scan shift of the lane's netlist: a random stream into every chain, both streams printed each cycle.
`timescale 1ns / 1ps

module scan_shift_lane_tb;

  localparam int CHAINS = ste_pkg::LANE_SCAN_CHAINS;
  localparam real HALF_PERIOD = 20.0;

  logic              clk_core;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       state [CHAINS];
  int                cycles;

  ste_lane dut (
    .clk_core         (clk_core),
    .rst_core_n       (1'b1),
    .win_valid        (1'b0),
    .win_first        (1'b0),
    .win_data         (64'd0),
    .win_point        (9'd0),
    .win_pair         (1'b0),
    .win_ready        (),
    .win_work         (),
    .res_valid        (),
    .res_ack          (1'b0),
    .res_point        (),
    .res_pair         (),
    .res_forward_dx   (),
    .res_forward_dy   (),
    .res_backward_dx  (),
    .res_backward_dy  (),
    .res_forward_sad  (),
    .res_backward_sad (),
    .res_idle_engines (),
    .bist_run         (1'b0),
    .bist_done        (),
    .bist_fail        (),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever begin
      #(HALF_PERIOD) clk_core = ~clk_core;
    end
  end

  // STREAMS
  // Each chain gets its own xorshift stream. A line holds the bits that the
  // last rising edge took in and what the chains put out after it.
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    return result ^ (result << 5);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = next_state(32'h2545_f491 + 32'h9e37_79b9 * (chain + 1));
      scan_in[chain] = state[chain][0];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
