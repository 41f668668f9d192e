// Unit test of ste_drift: drift passes over random point words against the formula, and a seed.
`timescale 1ns / 1ps

module drift_unit_tb;

  localparam int POINTS = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pass_start = 1'b0;
  logic [1:0]  pass_kind = 2'd2;
  logic [9:0]  point_count = 10'(POINTS);
  logic [6:0]  cycle_pairs = 7'd1;
  logic        pass_done;
  logic        busy;
  logic        read_request;
  logic        write_request;
  logic [8:0]  point;
  logic [63:0] write_data;
  logic        read_valid = 1'b0;
  logic [63:0] read_data = '0;
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_last;
  logic        record_ready = 1'b0;

  logic [63:0] table_words [512];
  logic [2:0]  read_pipe = '0;
  logic [8:0]  read_point [3];
  int          failures = 0;
  int          records = 0;

  always #5 clk = ~clk;

  ste_drift u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pass_start          (pass_start),
    .pass_kind           (pass_kind),
    .point_count         (point_count),
    .cycle_pairs         (cycle_pairs),
    .grid_x0             (7'd2),
    .grid_y0             (7'd50),
    .grid_sx             (7'd40),
    .grid_sy             (7'd30),
    .grid_columns        (10'd3),
    .pass_done           (pass_done),
    .busy                (busy),
    .table_read_request  (read_request),
    .table_write_request (write_request),
    .table_point         (point),
    .table_write_data    (write_data),
    .table_read_valid    (read_valid),
    .table_read_data     (read_data),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .record_last         (record_last),
    .record_ready        (record_ready)
  );

  // POINT TABLE MODEL
  // Three cycles from a read request, as in ste_point_table.
  always @(posedge clk) begin
    read_pipe <= {read_pipe[1:0], read_request};
    read_point[0] <= point;
    read_point[1] <= read_point[0];
    read_point[2] <= read_point[1];
    read_valid <= read_pipe[1];
    read_data <= table_words[read_point[1]];
    if (write_request) begin
      table_words[point] <= write_data;
    end
    record_ready <= ($urandom_range(0, 2) != 0);
  end

  // EXPECTED RECORD
  function automatic logic [63:0] drift_record(input int index, input logic [63:0] word, input int pairs);
    int error_x;
    int error_y;
    int weight;
    int reciprocal;
    longint step_x;
    longint step_y;
    error_x = int'(word[6:0]) - int'(word[20:14]);
    error_y = int'(word[13:7]) - int'(word[27:21]);
    weight = 16 - ((word[39:28] > 16) ? 16 : int'(word[39:28]));
    reciprocal = 4096 / pairs;
    step_x = longint'(error_x) * weight * reciprocal;
    step_y = longint'(error_y) * weight * reciprocal;
    step_x = (step_x >= 0) ? step_x / 4096 : -((-step_x + 4095) / 4096);
    step_y = (step_y >= 0) ? step_y / 4096 : -((-step_y + 4095) / 4096);
    return {1'b1, 9'(index), 5'(weight), 9'(error_x), 9'(error_y), 12'(step_x), 12'(step_y), 7'(pairs)};
  endfunction

  logic [63:0] original [POINTS];

  always @(posedge clk) begin
    if (record_valid && record_ready) begin
      logic [63:0] expected;
      expected = drift_record(records, original[records], int'(cycle_pairs));
      if (record_data !== expected || record_last != (records == POINTS - 1)) begin
        $display("FAIL record %0d: 0x%016h, expected 0x%016h", records, record_data, expected);
        failures++;
      end
      records++;
    end
  end

  task automatic run_pass(input logic [1:0] kind);
    @(posedge clk);
    #1;
    pass_kind = kind;
    pass_start = 1'b1;
    wait (busy);
    @(posedge clk);
    #1;
    pass_start = 1'b0;
    wait (pass_done);
    @(posedge clk);
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // DRIFT PASSES
    for (int round = 0; round < 20; round++) begin
      for (int index = 0; index < POINTS; index++) begin
        logic [6:0] x;
        logic [6:0] y;
        logic [6:0] start_x;
        logic [6:0] start_y;
        x = 7'($urandom_range(8, 104));
        y = 7'($urandom_range(8, 104));
        start_x = (index % 4 == 0) ? 7'(104 - int'(x) + 8) : 7'($urandom_range(8, 104));
        start_y = (index % 5 == 0) ? 7'(104 - int'(y) + 8) : 7'($urandom_range(8, 104));
        table_words[index] = {23'd0, 1'($urandom), 12'($urandom_range(0, (index % 3 == 0) ? 20 : 4095)), start_y, start_x, y, x};
        original[index] = table_words[index];
      end
      cycle_pairs = (round == 0) ? 7'd1 : (round == 1) ? 7'd127 : 7'($urandom_range(1, 127));
      records = 0;
      run_pass(2'd2);
      if (records != POINTS) begin
        $display("FAIL round %0d: %0d records", round, records);
        failures++;
      end
      for (int index = 0; index < POINTS; index++) begin
        if (table_words[index] !== {23'd0, original[index][40], 12'd0, original[index][13:0], original[index][13:0]}) begin
          $display("FAIL point %0d after the pass: 0x%016h", index, table_words[index]);
          failures++;
        end
      end
    end

    // SEED
    // Origin (2, 50), spacing (40, 30), three columns: x 8, 42, 82 and rows 50, 80, 104, 104...
    run_pass(2'd0);
    for (int index = 0; index < POINTS; index++) begin
      int x;
      int y;
      x = 2 + (index % 3) * 40;
      y = 50 + (index / 3) * 30;
      x = (x < 8) ? 8 : (x > 104) ? 104 : x;
      y = (y < 8) ? 8 : (y > 104) ? 104 : y;
      if (table_words[index] !== {23'd0, 1'b1, 12'd0, 7'(y), 7'(x), 7'(y), 7'(x)}) begin
        $display("FAIL seed of point %0d: 0x%016h", index, table_words[index]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("drift unit test failed");
    end
    $finish;
  end

endmodule
