// Sweeps the fall of rst_core_n across a core-register access of the bus slave's netlist.
`timescale 1ns/1ps
module slave_timing_tb;

  localparam integer WRITE = 0;
  localparam integer READ = 1;
  localparam integer OKAY = 0;
  localparam integer ERROR = 1;
  localparam integer HANG = 2;

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_GRID_ORIGIN = 12'h010;
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0f01;
  localparam logic [31:0] GRID_ORIGIN_VALUE = 32'h0000_3355;
  localparam logic [31:0] GRID_ORIGIN_RESET = 32'h0000_0000;

  // CLOCKS
  // Both clocks restart at each trial's origin with the same phase, so every
  // trial matches the reference run up to the fall. The first clk_core edge
  // is 3 ps off the 5 ps grid of the two periods, so no clk_core edge ever
  // meets an hclk edge.
  localparam realtime HCLK_HALF = 10.0;
  localparam realtime CORE_HIGH = 4.348;
  localparam realtime CORE_LOW = 4.347;
  localparam realtime CORE_FIRST = 3.003;

  // TRIAL SHAPE
  // hclk edge n is at origin + 10 + 20n ns.
  localparam integer RELEASE_EDGE = 0;       // resets rise 15 ns after it
  localparam integer SETUP_EDGE = 12;        // the read's setup write starts after it
  localparam integer ACCESS_EDGE = 24;       // the swept access starts after it
  localparam integer WAIT_LIMIT = 40;        // wait states before a transfer counts as hung
  localparam integer FINAL_WAIT_LIMIT = 7;   // the most that the interface note allows
  localparam integer FINAL_DELAY_EDGES = 12; // after rst_core_n rises
  localparam realtime WINDOW = 1.0;          // either response within this of the answering edge

  logic        hclk;
  logic        clk_core;
  logic        hresetn;
  logic        rst_core_n;
  logic        test_mode;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        core_ready;

  // DESIGN AND CORE MODEL
  slave_timing_top dut (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_ready      (core_ready)
  );

  slave_timing_core core (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_ready      (core_ready)
  );

  // CLOCK GENERATORS
  logic    clocks_on;
  event    start_clocks;
  realtime origin;

  initial begin
    hclk = 1'b0;
    clk_core = 1'b0;
    clocks_on = 1'b0;
  end

  always begin
    @(start_clocks);
    #(HCLK_HALF);
    while (clocks_on) begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  always begin
    @(start_clocks);
    #(CORE_FIRST);
    while (clocks_on) begin
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
      #(CORE_LOW);
    end
  end

  function automatic realtime edge_time(input integer edge_number);
    edge_time = origin + HCLK_HALF + 2.0 * HCLK_HALF * edge_number;
  endfunction

  // The last hclk edge at or before now, from the time alone, so that no
  // process depends on the order in which others wake at an edge.
  function automatic integer current_edge;
    current_edge = $floor(($realtime - origin - HCLK_HALF) / (2.0 * HCLK_HALF) + 0.001);
  endfunction

  // CORE RESET PULSE
  event    arm_fall;
  realtime fall_time;
  realtime reset_length;
  logic    fall_done;

  always begin
    @(arm_fall);
    #(fall_time - $realtime);
    rst_core_n = 1'b0;
    #(reset_length);
    rst_core_n = 1'b1;
    fall_done = 1'b1;
  end

  // RESPONSE MONITOR
  // An ERROR response is exactly two cycles: HREADYOUT low with HRESP high,
  // then both high. HREADYOUT is low only in a data phase.
  logic   monitor_on;
  logic   data_phase;
  logic   first_error_seen;
  integer first_cycle_twice;
  integer first_cycle_alone;
  integer second_cycle_alone;
  integer stray_wait;
  integer unknown_output;

  always @(posedge hclk) begin
    if (monitor_on) begin
      if ((hreadyout !== 1'b0 && hreadyout !== 1'b1) || (hresp !== 1'b0 && hresp !== 1'b1)) begin
        unknown_output = unknown_output + 1;
      end else begin
        if (first_error_seen && hresp && !hreadyout) begin
          first_cycle_twice = first_cycle_twice + 1;
        end
        if (first_error_seen && !hresp) begin
          first_cycle_alone = first_cycle_alone + 1;
        end
        if (!first_error_seen && hresp && hreadyout) begin
          second_cycle_alone = second_cycle_alone + 1;
        end
        if (!hreadyout && !data_phase) begin
          stray_wait = stray_wait + 1;
        end
      end
      first_error_seen = (hresp === 1'b1) && (hreadyout === 1'b0);
    end
  end

  // CORE ACCESSES
  // Every access that the core model takes is logged. One taken after the
  // fall for a request raised before it is a request from before the reset.
  realtime request_rise_time;
  logic    fall_armed;
  integer  stale_requests;
  integer  core_writes;
  realtime core_write_time;
  logic    core_write_whole;
  logic [11:0] expected_write_address;
  logic [31:0] expected_write_data;
  integer  core_reads;
  realtime core_read_time;
  logic [31:0] core_read_value;

  always @(posedge request) begin
    request_rise_time = $realtime;
  end

  always @(core.taken) begin
    if (fall_armed && core.taken_time > fall_time && request_rise_time < fall_time) begin
      stale_requests = stale_requests + 1;
    end
    if (core.taken_write) begin
      core_writes = core_writes + 1;
      core_write_time = core.taken_time;
      core_write_whole = core_write_whole && (core.taken_address == expected_write_address[11:2])
                         && (core.taken_data == expected_write_data);
    end else begin
      core_reads = core_reads + 1;
      core_read_time = core.taken_time;
      core_read_value = core.taken_data;
    end
  end

  // A request still up from before the fall when the core leaves reset
  // would be taken as new.
  always @(posedge core.core_rst_n) begin
    if (fall_armed && fall_done && request === 1'b1 && request_rise_time < fall_time) begin
      stale_requests = stale_requests + 1;
    end
  end

  // BUS MASTER
  // A single transfer, started just after an hclk edge. The master's inputs
  // change 1 ns after the edge and HREADY is the slave's own HREADYOUT.
  integer      response;
  integer      waits;
  integer      address_edge;
  integer      end_edge;
  logic [31:0] response_data;

  task automatic bus_idle;
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0000_0000;
  endtask

  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    #1.0;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    address_edge = current_edge();
    data_phase = 1'b1;
    #1.0;
    bus_idle();
    hwdata = write ? data : 32'h0000_0000;
    waits = 0;
    response = HANG;
    while (response == HANG && waits <= WAIT_LIMIT) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        response = (hresp === 1'b0) ? OKAY : ERROR;
        response_data = hrdata;
        end_edge = current_edge();
      end else begin
        waits = waits + 1;
      end
    end
    data_phase = (response == HANG);
    #1.0;
    hwdata = 32'h0000_0000;
  endtask

  task automatic wait_for_edge(input integer edge_number);
    while (current_edge() < edge_number) begin
      @(posedge hclk);
    end
  endtask

  // TRIAL
  // fall_ps below 0 runs without a fall, as the reference.
  integer      setup_response;
  integer      access_response;
  integer      access_waits;
  integer      access_address_edge;
  integer      access_end_edge;
  logic [31:0] access_data;
  realtime     access_request_time;
  integer      access_core_writes;
  realtime     access_core_write_time;
  integer      access_core_reads;
  realtime     access_core_read_time;
  integer      final_response;
  integer      final_waits;
  logic [31:0] final_data;
  integer      final_core_reads;

  task automatic run_trial(input integer kind, input integer reset_ns, input integer fall_ps);
    integer reads_before_final;

    // The clocks stop before both resets fall, so that no reset of a new
    // trial meets an edge of the last one.
    clocks_on = 1'b0;
    monitor_on = 1'b0;
    data_phase = 1'b0;
    bus_idle();
    #30.0;
    hresetn = 1'b0;
    rst_core_n = 1'b0;
    test_mode = 1'b0;
    #20.0;

    origin = $realtime;
    first_error_seen = 1'b0;
    first_cycle_twice = 0;
    first_cycle_alone = 0;
    second_cycle_alone = 0;
    stray_wait = 0;
    unknown_output = 0;
    stale_requests = 0;
    core_writes = 0;
    core_reads = 0;
    core_write_whole = 1'b1;
    expected_write_address = (kind == WRITE) ? ADDRESS_CTRL : ADDRESS_GRID_ORIGIN;
    expected_write_data = (kind == WRITE) ? CTRL_VALUE : GRID_ORIGIN_VALUE;
    request_rise_time = -1.0;
    fall_done = 1'b0;
    fall_armed = (fall_ps >= 0);
    fall_time = origin + fall_ps / 1000.0;
    reset_length = reset_ns;
    clocks_on = 1'b1;
    -> start_clocks;

    #25.0;
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    if (fall_armed) begin
      -> arm_fall;
    end
    wait_for_edge(RELEASE_EDGE + 2);
    monitor_on = 1'b1;

    setup_response = OKAY;
    if (kind == READ) begin
      wait_for_edge(SETUP_EDGE);
      bus_transfer(1'b1, ADDRESS_GRID_ORIGIN, GRID_ORIGIN_VALUE);
      setup_response = response;
    end

    wait_for_edge(ACCESS_EDGE);
    if (kind == WRITE) begin
      bus_transfer(1'b1, ADDRESS_CTRL, CTRL_VALUE);
    end else begin
      bus_transfer(1'b0, ADDRESS_GRID_ORIGIN, 32'h0000_0000);
    end
    access_response = response;
    access_waits = waits;
    access_address_edge = address_edge;
    access_end_edge = end_edge;
    access_data = response_data;
    access_request_time = request_rise_time;
    access_core_writes = core_writes;
    access_core_write_time = core_write_time;
    access_core_reads = core_reads;
    access_core_read_time = core_read_time;

    // The final read comes 12 hclk edges after the rise, or as late in the
    // reference, which has no fall.
    if (fall_armed) begin
      wait (fall_done);
    end else begin
      wait_for_edge(access_end_edge + 8);
    end
    wait_for_edge(current_edge() + FINAL_DELAY_EDGES);
    reads_before_final = core_reads;
    final_response = HANG;
    final_waits = 0;
    final_data = 32'h0000_0000;
    if (access_response != HANG) begin
      bus_transfer(1'b0, ADDRESS_GRID_ORIGIN, 32'h0000_0000);
      final_response = response;
      final_waits = waits;
      final_data = response_data;
    end
    final_core_reads = core_reads - reads_before_final;
    repeat (2) @(posedge hclk);
    monitor_on = 1'b0;
  endtask

  // REFERENCE
  // Each access once without a fall. Its edges place the sweep, and the
  // delay from an hclk edge to the request output shows that cell delays
  // are in the netlist.
  integer  reference_end_edge[0:1];
  integer  reference_failures;

  task automatic run_reference(input integer kind);
    integer  request_edge;
    realtime delay;
    string   name;

    name = (kind == WRITE) ? "write" : "read";
    run_trial(kind, 0, -1);
    request_edge = -1;
    delay = 0.0;
    if (access_request_time >= 0.0) begin
      request_edge = $floor((access_request_time - origin - HCLK_HALF) / (2.0 * HCLK_HALF));
      delay = access_request_time - edge_time(request_edge);
    end
    reference_end_edge[kind] = access_end_edge;
    $display("REFERENCE %s address_edge %0d request_edge %0d answer_edge %0d end_edge %0d waits %0d request_delay_ps %0d",
             name, access_address_edge, request_edge, access_end_edge - 1, access_end_edge, access_waits,
             $rtoi(delay * 1000.0 + 0.5));
    if (setup_response != OKAY || access_response != OKAY || final_response != OKAY || first_cycle_twice != 0
        || first_cycle_alone != 0 || second_cycle_alone != 0 || stray_wait != 0 || unknown_output != 0
        || request_edge < 0 || (kind == READ && access_data != GRID_ORIGIN_VALUE)
        || (kind == WRITE && core_writes != 1)) begin
      $display("BENCH reference %s failed: setup %0d, access %0d, final read %0d", name, setup_response,
               access_response, final_response);
      reference_failures = reference_failures + 1;
    end
  endtask

  // CHECKS OF ONE TRIAL
  // The answering edge takes the acknowledge, and the master samples the
  // answer one edge later. A fall more than WINDOW before it must end the
  // access with ERROR, and one more than WINDOW after it with OKAY.
  function automatic string response_name(input integer value);
    response_name = (value == OKAY) ? "OKAY" : (value == ERROR) ? "ERROR" : "HANG";
  endfunction

  task automatic judge_trial(input integer index, input integer kind, input integer reset_ns, input integer fall_ps);
    string   faults;
    realtime answer_time;
    integer  expected;

    faults = "";
    answer_time = edge_time(reference_end_edge[kind] - 1);
    if (fall_time < answer_time - WINDOW) begin
      expected = ERROR;
    end else if (fall_time > answer_time + WINDOW) begin
      expected = OKAY;
    end else begin
      expected = -1;
    end

    if (setup_response != OKAY) faults = {faults, " setup_not_served"};
    if (unknown_output != 0) faults = {faults, " unknown_response"};
    if (first_cycle_twice != 0) faults = {faults, " error_first_cycle_twice"};
    if (first_cycle_alone != 0) faults = {faults, " error_first_cycle_alone"};
    if (second_cycle_alone != 0) faults = {faults, " error_second_cycle_alone"};
    if (stray_wait != 0) faults = {faults, " wait_outside_transfer"};
    if (access_response == HANG) faults = {faults, " access_hung"};
    if (expected == ERROR && access_response == OKAY) faults = {faults, " okay_in_reset"};
    if (expected == OKAY && access_response == ERROR) faults = {faults, " error_after_answer"};
    if (access_response == OKAY) begin
      if (kind == WRITE && !(access_core_writes == 1 && access_core_write_time < fall_time)) begin
        faults = {faults, " okay_write_not_taken"};
      end
      if (kind == READ && !(access_core_reads == 1 && access_core_read_time < fall_time)) begin
        faults = {faults, " okay_read_not_taken"};
      end
      if (kind == READ && access_data != GRID_ORIGIN_VALUE) faults = {faults, " wrong_read_data"};
    end
    if (!core_write_whole) faults = {faults, " partial_write"};
    if (stale_requests != 0) faults = {faults, " stale_request"};
    if (final_response != OKAY) faults = {faults, " final_read_not_served"};
    if (final_response == OKAY && final_waits > FINAL_WAIT_LIMIT) faults = {faults, " final_read_slow"};
    if (final_response == OKAY
        && (final_core_reads != 1 || final_data != core_read_value || final_data != GRID_ORIGIN_RESET)) begin
      faults = {faults, " final_read_data"};
    end

    $display("TRIAL %0d %s reset %0d fall %0d response %s waits %0d final %s final_waits %0d %s%s", index,
             (kind == WRITE) ? "write" : "read", reset_ns, fall_ps, response_name(access_response), access_waits,
             response_name(final_response), final_waits, (faults == "") ? "PASS" : "FAIL", faults);
  endtask

  // MAIN
  string  sdf_file;
  string  trial_file;
  integer trial_handle;
  integer fields;
  integer index;
  integer kind;
  integer reset_ns;
  integer fall_ps;
  integer trials;

  initial begin
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    bus_idle();
    reference_failures = 0;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut, , , "MAXIMUM");
    end

    run_reference(WRITE);
    run_reference(READ);
    if (reference_failures != 0) begin
      $display("BENCH reference runs failed");
      $finish;
    end

    trials = 0;
    if ($value$plusargs("trials=%s", trial_file)) begin
      trial_handle = $fopen(trial_file, "r");
      if (trial_handle == 0) begin
        $display("BENCH cannot open %s", trial_file);
        $finish;
      end
      fields = $fscanf(trial_handle, "%d %d %d %d\n", index, kind, reset_ns, fall_ps);
      while (fields == 4) begin
        run_trial(kind, reset_ns, fall_ps);
        judge_trial(index, kind, reset_ns, fall_ps);
        trials = trials + 1;
        fields = $fscanf(trial_handle, "%d %d %d %d\n", index, kind, reset_ns, fall_ps);
      end
      $fclose(trial_handle);
    end
    $display("DONE %0d", trials);
    $finish;
  end

endmodule
