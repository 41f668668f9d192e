// Scan shift of the top's netlist with its lanes: a random stream into every chain, both streams printed each cycle.
`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = ste_pkg::SCAN_CHAINS;
  localparam real HALF_PERIOD = 20.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       state [CHAINS];
  int                cycles;

  // Both clocks shift at 40 ns. The resets stay high, since test mode
  // bypasses their synchronizers.
  ste_top dut (
    .clk_core            (clk),
    .hclk                (clk),
    .rst_core_n          (1'b1),
    .hresetn             (1'b1),
    .s_axis_frame_tdata  (64'd0),
    .s_axis_frame_tvalid (1'b0),
    .s_axis_frame_tready (),
    .s_axis_frame_tlast  (1'b0),
    .s_axis_frame_tuser  (1'b0),
    .m_axis_disp_tdata   (),
    .m_axis_disp_tvalid  (),
    .m_axis_disp_tready  (1'b0),
    .m_axis_disp_tlast   (),
    .m_axis_disp_tuser   (),
    .hsel                (1'b0),
    .haddr               (12'd0),
    .htrans              (2'd0),
    .hwrite              (1'b0),
    .hsize               (3'd2),
    .hwdata              (32'd0),
    .hready              (1'b1),
    .hrdata              (),
    .hreadyout           (),
    .hresp               (),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD) clk = ~clk;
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
      @(negedge clk);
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
