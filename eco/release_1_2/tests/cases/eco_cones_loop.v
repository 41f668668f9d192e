module ste_top(clk_core, rst_core_n, enable, result);
  input clk_core;
  input rst_core_n;
  input enable;
  output result;
  wire feedback;
  wire inverted;
  wire \u_control.state ;
  sg13g2_nand2_1 _0001_ (
    .A(enable),
    .B(feedback),
    .Y(inverted)
  );
  sg13g2_inv_1 _0002_ (
    .A(inverted),
    .Y(feedback)
  );
  sg13g2_dfrbpq_1 \u_control.state$_DFF_PP0_  (
    .CLK(clk_core),
    .D(feedback),
    .Q(\u_control.state ),
    .RESET_B(rst_core_n)
  );
  sg13g2_buf_1 _0003_ (
    .A(\u_control.state ),
    .X(result)
  );
endmodule
