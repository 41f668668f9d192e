// Smoke test of ste_top with stand-in lanes: four frames, a drift pass, an ERROR and a BIST run.
`timescale 1ns / 1ps

module top_smoke_tb #(
  parameter int POINTS = 4,
  parameter int COLUMNS = 2
);

  localparam int PAIRS = 3;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [63:0] frame_tdata = '0;
  logic        frame_tvalid = 1'b0;
  logic        frame_tready;
  logic        frame_tlast = 1'b0;
  logic [0:0]  frame_tuser = '0;
  logic [63:0] disp_tdata;
  logic        disp_tvalid;
  logic        disp_tready = 1'b0;
  logic        disp_tlast;
  logic [0:0]  disp_tuser;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [39:0] scan_out;

  int          failures = 0;
  int          displacement_records = 0;
  int          drift_records = 0;
  int          last_flags = 0;
  int          tag_offset = 0;

  always #4.3475 clk_core = ~clk_core;
  always #10 hclk = ~hclk;

  ste_top u_dut (
    .clk_core            (clk_core),
    .hclk                (hclk),
    .rst_core_n          (rst_core_n),
    .hresetn             (hresetn),
    .s_axis_frame_tdata  (frame_tdata),
    .s_axis_frame_tvalid (frame_tvalid),
    .s_axis_frame_tready (frame_tready),
    .s_axis_frame_tlast  (frame_tlast),
    .s_axis_frame_tuser  (frame_tuser),
    .m_axis_disp_tdata   (disp_tdata),
    .m_axis_disp_tvalid  (disp_tvalid),
    .m_axis_disp_tready  (disp_tready),
    .m_axis_disp_tlast   (disp_tlast),
    .m_axis_disp_tuser   (disp_tuser),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hreadyout),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  // AHB MASTER
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] data, output logic [31:0] read_value, output bit error);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do @(posedge hclk); while (!hreadyout);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do @(posedge hclk); while (!hreadyout);
    read_value = hrdata;
    error = hresp;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ahb_access(1'b1, address, 3'd2, data, ignored, error);
    if (error) begin
      $display("FAIL write 0x%03h got ERROR", address);
      failures++;
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 3'd2, 32'd0, data, error);
    if (error) begin
      $display("FAIL read 0x%03h got ERROR", address);
      failures++;
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== expected) begin
      $display("FAIL register 0x%03h = 0x%08h, expected 0x%08h under mask 0x%08h", address, value, expected, mask);
      failures++;
    end
  endtask

  // FRAME SOURCE
  task automatic send_frame(input int index, input bit rwave);
    for (int beat = 0; beat < 2048; beat++) begin
      frame_tdata = {8{8'(beat + index * 3)}};
      frame_tvalid = 1'b1;
      frame_tlast = (beat == 2047);
      frame_tuser = rwave && beat == 0;
      do @(posedge clk_core); while (!frame_tready);
      #1;
    end
    frame_tvalid = 1'b0;
    frame_tlast = 1'b0;
  endtask

  // RECORD SINK
  // The stand-in lanes return fdx = 1, fdy = -1 and a perfect backward match.
  always @(posedge clk_core) begin
    if (disp_tvalid && disp_tready) begin
      if (!disp_tdata[63]) begin
        int pair;
        pair = displacement_records / POINTS - tag_offset;
        if (disp_tuser[0] || disp_tdata[53:49] != 5'd1 || disp_tdata[48:44] != 5'h1f || disp_tdata[1] != pair[0]
            || disp_tdata[0] || disp_tlast != (displacement_records % POINTS == POINTS - 1)) begin
          $display("FAIL displacement record %0d: 0x%016h last %0b", displacement_records, disp_tdata, disp_tlast);
          failures++;
        end
        displacement_records++;
      end else begin
        // Three pairs of (+1, -1) weighted 16 with F = 3: steps floor(+-48 * 1365 / 4096).
        if (!disp_tuser[0] || disp_tdata[53:49] != 5'd16 || disp_tdata[48:40] != 9'd3 || disp_tdata[39:31] != 9'h1fd
            || disp_tdata[30:19] != 12'd15 || disp_tdata[18:7] != 12'hff0 || disp_tdata[6:0] != 7'd3
            || disp_tlast != (drift_records == POINTS - 1)) begin
          $display("FAIL drift record %0d: 0x%016h last %0b", drift_records, disp_tdata, disp_tlast);
          failures++;
        end
        drift_records++;
      end
      if (disp_tlast) begin
        last_flags++;
      end
    end
  end

  always @(posedge clk_core) begin
    disp_tready <= ($urandom_range(0, 3) != 0);
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    bit error;

    // Both resets fall at 1 ns, so a random start state sees an edge.
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    expect_register(12'h000, 32'hffff_ffff, 32'h5354_4501);
    expect_register(12'h004, 32'hffff_ffff, 32'h0000_0f00);

    ahb_access(1'b0, 12'h004, 3'd1, 32'd0, value, error);
    if (!error) begin
      $display("FAIL halfword access without ERROR");
      failures++;
    end

    register_write(12'h010, 32'h0000_0c0c);
    register_write(12'h014, 32'h0000_0c0c);
    register_write(12'h018, (COLUMNS << 16) | POINTS);
    register_write(12'h008, 32'h0000_0001);
    register_write(12'h004, 32'h0000_0f01);
    expect_register(12'h018, 32'hffff_ffff, (COLUMNS << 16) | POINTS);

    fork
      begin
        send_frame(0, 1'b1);
        send_frame(1, 1'b0);
        send_frame(2, 1'b0);
        send_frame(3, 1'b1);
      end
    join

    fork
      wait (drift_records == POINTS);
      begin
        repeat (200000) @(posedge clk_core);
        $display("FAIL time-out with %0d displacement and %0d drift records", displacement_records, drift_records);
        failures++;
      end
    join_any
    disable fork;
    repeat (50) @(posedge clk_core);

    if (displacement_records != POINTS * PAIRS || last_flags != PAIRS + 1) begin
      $display("FAIL %0d displacement records and %0d TLASTs", displacement_records, last_flags);
      failures++;
    end
    expect_register(12'h01c, 32'hffff_ffff, 32'h0003_0004);
    expect_register(12'h02c, 32'h0000_ff7f, 32'h0000_0100);
    expect_register(12'h00c, 32'h0000_0101, 32'h0000_0100);

    // BIST
    register_write(12'h008, 32'h0000_0002);
    do begin
      register_read(12'h00c, value);
    end while (!value[3]);
    if (value[5:4] != 2'b00 || value[7:6] != 2'b00) begin
      $display("FAIL status after BIST 0x%08h", value);
      failures++;
    end

    // TRACKING AFTER BIST
    // The slots are empty and the points seeded again, so two frames give one
    // pair, numbered 0.
    expect_register(12'h00c, 32'h0000_01c0, 32'h0000_0000);
    tag_offset = PAIRS;
    send_frame(4, 1'b0);
    send_frame(5, 1'b0);
    fork
      wait (displacement_records == POINTS * (PAIRS + 1));
      begin
        repeat (100000) @(posedge clk_core);
        $display("FAIL time-out after BIST with %0d displacement records", displacement_records);
        failures++;
      end
    join_any
    disable fork;
    repeat (50) @(posedge clk_core);
    expect_register(12'h01c, 32'hffff_ffff, 32'h0004_0006);

    $display("top smoke: %0d displacement records, %0d drift records", displacement_records, drift_records);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("top smoke test failed");
    end
    $finish;
  end

endmodule
