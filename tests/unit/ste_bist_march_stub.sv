// Stand-in for the March C- controller in the top's smoke test: a short walk with no failures.
module ste_bist_march #(
  parameter int MACROS = 2,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic [MACROS-1:0]       fail,
  output logic                    bist_en,
  output logic                    bist_men,
  output logic                    bist_wen,
  output logic                    bist_ren,
  output logic [ADDRESS_BITS-1:0] bist_addr,
  output logic                    bist_value,
  output logic                    bist_checker,
  output logic                    bist_compare,
  input  logic [MACROS-1:0]       bist_mismatch
);

  logic [7:0] timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        timer <= 8'd100;
        busy <= 1'b1;
        fail <= '0;
      end else if (timer != 8'd0) begin
        timer <= timer - 8'd1;
        fail <= fail | bist_mismatch;
        if (timer == 8'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign bist_en = 1'b0;
  assign bist_men = 1'b0;
  assign bist_wen = 1'b0;
  assign bist_ren = 1'b0;
  assign bist_addr = '0;
  assign bist_value = 1'b0;
  assign bist_checker = 1'b0;
  assign bist_compare = 1'b0;

endmodule
