// X after reset in the top's netlist with its lanes: every flop starts at X, each reset at its shortest, then idle.
`timescale 1ns / 1ps

module xprop_top_tb;

  localparam real CORE_HALF_PERIOD = 4.3475;
  localparam real BUS_HALF_PERIOD = 10.0;
  localparam real BUS_PHASE = 1.3;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int OUTPUTS = 10;

  logic        clk_core;
  logic        hclk;
  logic        rst_core_n;
  logic        hresetn;
  logic        s_axis_frame_tready;
  logic        m_axis_disp_tvalid;
  logic        m_axis_disp_tlast;
  logic [0:0]  m_axis_disp_tuser;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic [43:0] scan_out;

  int          core_edges;
  int          bus_edges;
  bit          core_live;
  bit          bus_live;
  string       names [OUTPUTS];
  int          samples [OUTPUTS];
  int          unknown [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  logic [43:0] scan_unknown;

  // Both streams stay idle, with the display sink ready. The AHB is idle
  // but for one read of each residual counter register at the end.
  ste_top dut (
    .clk_core            (clk_core),
    .hclk                (hclk),
    .rst_core_n          (rst_core_n),
    .hresetn             (hresetn),
    .s_axis_frame_tdata  (64'd0),
    .s_axis_frame_tvalid (1'b0),
    .s_axis_frame_tready (s_axis_frame_tready),
    .s_axis_frame_tlast  (1'b0),
    .s_axis_frame_tuser  (1'b0),
    .m_axis_disp_tdata   (),
    .m_axis_disp_tvalid  (m_axis_disp_tvalid),
    .m_axis_disp_tready  (1'b1),
    .m_axis_disp_tlast   (m_axis_disp_tlast),
    .m_axis_disp_tuser   (m_axis_disp_tuser),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (1'b0),
    .hsize               (3'd2),
    .hwdata              (32'd0),
    .hready              (1'b1),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (44'd0),
    .scan_out            (scan_out)
  );

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_HALF_PERIOD) clk_core = ~clk_core;
    end
  end

  initial begin
    hclk = 1'b0;
    #(BUS_PHASE);
    forever begin
      #(BUS_HALF_PERIOD) hclk = ~hclk;
    end
  end

  initial begin
    core_edges = 0;
    bus_edges = 0;
  end

  always @(posedge clk_core) begin
    core_edges++;
  end

  always @(posedge hclk) begin
    bus_edges++;
  end

  // SAMPLES
  // Outputs are judged in the middle of each cycle of their clock, from the
  // first cycle after their reset first ends.
  initial begin
    names = '{"s_axis_frame_tready", "m_axis_disp_tvalid", "m_axis_disp_tlast", "m_axis_disp_tuser",
              "scan_out[6:0,39:8]", "hreadyout", "hresp", "scan_out[7]", "RESIDUAL_LIMIT", "RESIDUAL_COUNT"};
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
    if (core_live) begin
      sample(0, $isunknown(s_axis_frame_tready));
      sample(1, $isunknown(m_axis_disp_tvalid));
      sample(2, $isunknown(m_axis_disp_tlast));
      sample(3, $isunknown(m_axis_disp_tuser));
      sample(4, $isunknown({scan_out[43:8], scan_out[6:0]}));
      for (int chain = 0; chain < 40; chain++) begin
        if (chain != 7 && $isunknown(scan_out[chain])) begin
          scan_unknown[chain] = 1'b1;
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_live) begin
      sample(5, $isunknown(hreadyout));
      sample(6, $isunknown(hresp));
      sample(7, $isunknown(scan_out[7]));
      if ($isunknown(scan_out[7])) begin
        scan_unknown[7] = 1'b1;
      end
    end
  end

  // RESETS
  // Each is released in the middle of a cycle of its own clock and ends at
  // the second rising edge after that.
  task automatic core_reset();
    int core_start;
    int bus_start;
    realtime low;
    realtime high;
    core_start = core_edges;
    bus_start = bus_edges;
    low = $realtime;
    rst_core_n = 1'b0;
    wait (core_edges - core_start >= CORE_RESET_CYCLES && bus_edges - bus_start >= BUS_RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    high = $realtime;
    repeat (2) @(posedge clk_core);
    core_live = 1'b1;
    $display("RESET rst_core_n %0.3f %0.3f %0.3f", low, high, $realtime);
  endtask

  task automatic bus_reset();
    int bus_start;
    realtime low;
    realtime high;
    bus_start = bus_edges;
    low = $realtime;
    hresetn = 1'b0;
    wait (bus_edges - bus_start >= BUS_RESET_CYCLES);
    @(negedge hclk);
    hresetn = 1'b1;
    high = $realtime;
    repeat (2) @(posedge hclk);
    bus_live = 1'b1;
    $display("RESET hresetn %0.3f %0.3f %0.3f", low, high, $realtime);
  endtask

  // REGISTER READS
  // A single read, judged on hrdata in the cycle that ends its wait states.
  task automatic read_register(input int index, input logic [11:0] address);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    sample(index, $isunknown(hrdata));
  endtask

  // SEQUENCE
  // Both resets from the start, then each alone.
  initial begin
    int start_unknown;
    core_live = 1'b0;
    bus_live = 1'b0;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'd0;
    #0.5;
    start_unknown = $isunknown(s_axis_frame_tready) + $isunknown(m_axis_disp_tvalid) + $isunknown(m_axis_disp_tlast)
                  + $isunknown(m_axis_disp_tuser) + $isunknown(hreadyout) + $isunknown(hresp)
                  + $isunknown(scan_out[7]) + $isunknown({scan_out[43:8], scan_out[6:0]});
    $display("START %0d %0d", start_unknown, OUTPUTS);
    #0.5;

    fork
      core_reset();
      bus_reset();
    join
    repeat (IDLE_CYCLES) @(posedge clk_core);
    bus_reset();
    repeat (IDLE_CYCLES) @(posedge clk_core);
    core_reset();
    repeat (IDLE_CYCLES) @(posedge clk_core);
    read_register(8, 12'h034);
    read_register(9, 12'h038);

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
