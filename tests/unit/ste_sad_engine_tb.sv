// Unit bench of two row engines in lockstep, the lower fed by the upper.
module ste_sad_engine_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [1:0]             stage_write;
  logic [1:0]             stage_word;
  logic [63:0]            stage_data;
  logic [1:0]             load_staging;
  logic [1:0]             load_neighbour;
  logic [1:0][31:0][7:0]  search_row;
  logic                   step_valid;
  logic                   step_first;
  logic                   step_last;
  logic [7:0]             kernel_pixel;
  logic [4:0]             column_low;
  logic [4:0]             column_high;
  logic [1:0]             result_valid;
  logic [1:0][15:0]       result_sad;
  logic [1:0][4:0]        result_column;
  logic [1:0][3:0]        result_distance;

  logic [7:0] window [32][32];
  logic [7:0] kernel [16][16];
  int errors = 0;
  int results = 0;

  always #5 clk = ~clk;

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    ste_sad_engine u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .stage_write    (stage_write[engine]),
      .stage_word     (stage_word),
      .stage_data     (stage_data),
      .load_staging   (load_staging[engine]),
      .load_neighbour (load_neighbour[engine]),
      .neighbour_row  (search_row[(engine + 1) % 2]),
      .search_row     (search_row[engine]),
      .step_valid     (step_valid),
      .step_first     (step_first),
      .step_last      (step_last),
      .kernel_pixel   (kernel_pixel),
      .column_low     (column_low),
      .column_high    (column_high),
      .result_valid   (result_valid[engine]),
      .result_sad     (result_sad[engine]),
      .result_column  (result_column[engine]),
      .result_distance (result_distance[engine])
    );
  end

  function automatic logic [63:0] row_word(input int row, input int word);
    logic [63:0] value;
    for (int pixel = 0; pixel < 8; pixel++) begin
      value[8 * pixel +: 8] = window[row][8 * word + pixel];
    end
    return value;
  endfunction

  function automatic int reference_sad(input int row, input int column);
    int total = 0;
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        int difference;
        difference = int'(kernel[j][i]) - int'(window[row + j][column + i]);
        total += (difference < 0) ? -difference : difference;
      end
    end
    return total;
  endfunction

  // Expected row minimum by the tie rule
  task automatic check_row(input int engine, input int row);
    int best_sad = 1 << 30;
    int best_column = -1;
    for (int column = 0; column < 17; column++) begin
      int sad;
      int distance;
      int best_distance;
      if (column < column_low || column > column_high) continue;
      sad = reference_sad(row, column);
      distance = (column > 8) ? column - 8 : 8 - column;
      best_distance = (best_column > 8) ? best_column - 8 : 8 - best_column;
      if (best_column < 0 || sad < best_sad || (sad == best_sad && distance < best_distance)) begin
        best_sad = sad;
        best_column = column;
      end
    end
    results++;
    if (result_sad[engine] != 16'(best_sad) || result_column[engine] != 5'(best_column)
        || result_distance[engine] != 4'((best_column > 8) ? best_column - 8 : 8 - best_column)) begin
      errors++;
      $display("MISMATCH engine %0d row %0d: got %0d at %0d, expected %0d at %0d",
               engine, row, result_sad[engine], result_column[engine], best_sad, best_column);
    end
  endtask

  task automatic run_rows(input int first_row);
    // initial rows, then 256 steps
    stage_write = 2'b00;
    for (int engine = 0; engine < 2; engine++) begin
      for (int word = 0; word < 4; word++) begin
        @(posedge clk);
        #1;
        stage_write = 2'b00;
        stage_write[engine] = 1'b1;
        stage_word = 2'(word);
        stage_data = row_word(first_row + engine, word);
      end
    end
    @(posedge clk);
    #1;
    stage_write = 2'b00;
    load_staging = 2'b11;
    for (int step = 0; step < 256; step++) begin
      int period = step / 16;
      int i = step % 16;
      @(posedge clk);
      #1;
      load_staging = 2'b00;
      load_neighbour = 2'b00;
      stage_write = 2'b00;
      step_valid = 1'b1;
      step_first = (step == 0);
      step_last = (step == 255);
      kernel_pixel = kernel[period][i];
      if (i < 4 && period < 15) begin
        stage_write[1] = 1'b1;
        stage_word = 2'(i);
        stage_data = row_word(first_row + 1 + period + 1, i);
      end
      if (i == 15 && period < 15) begin
          load_staging[1] = 1'b1;
        load_neighbour[0] = 1'b1;
      end
    end
    @(posedge clk);
    #1;
    step_valid = 1'b0;
    step_first = 1'b0;
    step_last = 1'b0;
    wait (result_valid[0]);
    @(negedge clk);
    check_row(0, first_row);
    check_row(1, first_row + 1);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    stage_write = '0;
    stage_word = '0;
    stage_data = '0;
    load_staging = '0;
    load_neighbour = '0;
    step_valid = 1'b0;
    step_first = 1'b0;
    step_last = 1'b0;
    kernel_pixel = '0;
    column_low = 5'd0;
    column_high = 5'd16;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // random data at several rows and masks
    for (int trial = 0; trial < 8; trial++) begin
      int first_row;
      for (int v = 0; v < 32; v++) for (int u = 0; u < 32; u++) window[v][u] = 8'($urandom);
      first_row = $urandom_range(0, 15);
      for (int j = 0; j < 16; j++) for (int i = 0; i < 16; i++) kernel[j][i] = window[first_row + j + (trial % 2)][i + trial];
      column_low = 5'(trial % 3 == 0 ? 0 : $urandom_range(0, 8));
      column_high = 5'(trial % 3 == 0 ? 16 : $urandom_range(8, 16));
      run_rows(first_row);
    end

    // equal pixels: every candidate ties
    for (int v = 0; v < 32; v++) for (int u = 0; u < 32; u++) window[v][u] = 8'd77;
    for (int j = 0; j < 16; j++) for (int i = 0; i < 16; i++) kernel[j][i] = 8'd77;
    column_low = 5'd0;
    column_high = 5'd16;
    run_rows(3);
    column_low = 5'd10;
    column_high = 5'd16;
    run_rows(0);
    column_low = 5'd0;
    column_high = 5'd5;
    run_rows(1);

    if (errors == 0) $display("%0d passed, 0 failed", results);
    else $display("%0d passed, %0d failed", results - errors, errors);
    if (errors != 0) $error("engine bench failed");
    $finish;
  end

  initial begin
    #10000000;
    $error("watchdog");
    $finish;
  end

endmodule
