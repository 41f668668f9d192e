// Memory BIST of the top's netlist with its lanes, started and read over the AHB.
`timescale 1ns / 1ps

module bist_top_tb;

  localparam real CORE_HALF_PERIOD = 4.3475;
  localparam real BUS_HALF_PERIOD = 10.0;
  localparam real BUS_PHASE = 1.3;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 10;
  localparam int WAIT_LIMIT = 200;
  localparam int POLL_GAP = 50;
  localparam int BIST_LIMIT = 40000;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_BIST_RESULT = 12'h024;
  localparam logic [31:0] COMMAND_BIST_START = 32'h0000_0002;
  localparam int STATUS_BIST_DONE = 3;

  logic        clk_core;
  logic        hclk;
  logic        rst_core_n;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  int          core_edges;

  ste_top dut (
    .clk_core            (clk_core),
    .hclk                (hclk),
    .rst_core_n          (rst_core_n),
    .hresetn             (hresetn),
    .s_axis_frame_tdata  (64'd0),
    .s_axis_frame_tvalid (1'b0),
    .s_axis_frame_tready (),
    .s_axis_frame_tlast  (1'b0),
    .s_axis_frame_tuser  (1'b0),
    .m_axis_disp_tdata   (),
    .m_axis_disp_tvalid  (),
    .m_axis_disp_tready  (1'b1),
    .m_axis_disp_tlast   (),
    .m_axis_disp_tuser   (),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (3'd2),
    .hwdata              (hwdata),
    .hready              (hreadyout),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (44'd0),
    .scan_out            ()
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
  end

  always @(posedge clk_core) begin
    core_edges++;
  end

  // AHB TRANSFER
  // Address phase at a falling edge, then the data phase until hreadyout,
  // read in the middle of each cycle. A line gives the transfer, its data,
  // whether it ended in ERROR and its wait states.
  task automatic access(input logic [11:0] address, input bit write, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        $display("HUNG %03h %0d", address, waits);
        $finish;
      end
      @(negedge hclk);
    end
    read_data = write ? data : hrdata;
    $display("ACCESS %s %03h %08h %0d %0d", write ? "write" : "read", address, read_data, hresp === 1'b1, waits);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int start_cycle;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = '0;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    #1;

    rst_core_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(posedge hclk);

    access(ADDRESS_ID, 1'b0, 32'd0, value);
    access(ADDRESS_STATUS, 1'b0, 32'd0, value);
    access(ADDRESS_COMMAND, 1'b1, COMMAND_BIST_START, value);
    start_cycle = core_edges;
    do begin
      repeat (POLL_GAP) @(posedge hclk);
      if (core_edges - start_cycle > BIST_LIMIT) begin
        $display("BIST timeout %0d", core_edges - start_cycle);
        $finish;
      end
      access(ADDRESS_STATUS, 1'b0, 32'd0, value);
    end while (value[STATUS_BIST_DONE] !== 1'b1);
    $display("BIST done %0d", core_edges - start_cycle);
    access(ADDRESS_BIST_RESULT, 1'b0, 32'd0, value);
    $display("DONE %0.3f", $realtime);
    $finish;
  end

endmodule
