// Stand-in for the matching lane in the top's smoke test: fixed results after a fixed delay.
module ste_lane (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        win_valid,
  input  logic        win_first,
  input  logic [63:0] win_data,
  input  logic [8:0]  win_point,
  input  logic        win_pair,
  output logic        win_ready,
  output logic [6:0]  win_work,
  output logic        res_valid,
  input  logic        res_ack,
  output logic [8:0]  res_point,
  output logic        res_pair,
  output logic [4:0]  res_forward_dx,
  output logic [4:0]  res_forward_dy,
  output logic [4:0]  res_backward_dx,
  output logic [4:0]  res_backward_dy,
  output logic [15:0] res_forward_sad,
  output logic [15:0] res_backward_sad,
  output logic [2:0]  res_idle_engines,
  input  logic        bist_run,
  output logic        bist_done,
  output logic [1:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int MATCH_CYCLES = 2500;

  logic        valid_q;
  logic        first_q;
  logic [63:0] data_q;
  logic [8:0]  point_q;
  logic        pair_q;
  logic        ack_q;
  logic [8:0]  word_count;
  logic [1:0]  held;
  logic [8:0]  point_fifo [2];
  logic        pair_fifo [2];
  logic [15:0] sum_fifo [2];
  logic [15:0] word_sum;
  logic        fifo_head;
  logic        fifo_tail;
  logic [15:0] timer;
  logic        busy_drop;
  logic        run_q;
  logic [7:0]  bist_timer;

  // PORT REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      data_q <= '0;
      point_q <= '0;
      pair_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      valid_q <= win_valid;
      first_q <= win_first;
      data_q <= win_data;
      point_q <= win_point;
      pair_q <= win_pair;
      ack_q <= res_ack;
    end
  end

  // LOADS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_count <= '0;
      word_sum <= '0;
      held <= '0;
      fifo_head <= 1'b0;
      fifo_tail <= 1'b0;
      timer <= '0;
      busy_drop <= 1'b0;
      res_valid <= 1'b0;
      res_point <= '0;
      res_pair <= 1'b0;
      res_forward_sad <= '0;
      win_ready <= 1'b1;
    end else begin
      busy_drop <= 1'b0;
      if (valid_q) begin
        if (first_q) begin
          word_count <= 9'd1;
          word_sum <= {8'd0, data_q[7:0]};
          point_fifo[fifo_tail] <= point_q;
          pair_fifo[fifo_tail] <= pair_q;
          busy_drop <= 1'b1;
        end else begin
          word_count <= word_count + 9'd1;
          word_sum <= word_sum + {8'd0, data_q[7:0]};
          if (word_count == 9'd255) begin
            sum_fifo[fifo_tail] <= word_sum + {8'd0, data_q[7:0]};
            fifo_tail <= ~fifo_tail;
            if (held == 2'd0) begin
              timer <= 16'(MATCH_CYCLES);
            end
            held <= held + 2'd1;
          end
        end
      end

      if (held != 2'd0 && timer != 16'd0) begin
        timer <= timer - 16'd1;
      end

      if (held != 2'd0 && timer == 16'd1 && !res_valid && !ack_q) begin
        res_valid <= 1'b1;
        res_point <= point_fifo[fifo_head];
        res_pair <= pair_fifo[fifo_head];
        res_forward_sad <= sum_fifo[fifo_head];
      end

      if (res_valid && ack_q) begin
        res_valid <= 1'b0;
        fifo_head <= ~fifo_head;
        held <= held - 2'd1;
        timer <= 16'(MATCH_CYCLES);
      end

      win_ready <= ~busy_drop & ~first_q & (held + ((word_count != 9'd0 && word_count != 9'd256) ? 2'd1 : 2'd0) < 2'd2);
    end
  end

  assign win_work = 7'(held) * 7'd34;
  assign res_forward_dx = 5'd1;
  assign res_forward_dy = 5'h1f;
  assign res_backward_dx = 5'h1f;
  assign res_backward_dy = 5'd1;
  assign res_backward_sad = 16'd7;
  assign res_idle_engines = (held == 2'd0) ? 3'd4 : 3'd0;

  // BIST
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_q <= 1'b0;
      bist_timer <= '0;
      bist_done <= 1'b0;
    end else begin
      run_q <= bist_run;
      if (bist_run && !run_q) begin
        bist_timer <= 8'd200;
        bist_done <= 1'b0;
      end else if (bist_timer != 8'd0) begin
        bist_timer <= bist_timer - 8'd1;
        bist_done <= (bist_timer == 8'd1);
      end else if (!bist_run) begin
        bist_done <= 1'b0;
      end
    end
  end

  assign bist_fail = 2'b00;
  assign scan_out = 8'd0;

endmodule
