module ste_top(hclk, hresetn, rst_core_n, hsel, hwrite, core_address, scan_en, scan_in, request, scan_out);
  input hclk;
  input hresetn;
  input rst_core_n;
  input hsel;
  input hwrite;
  input core_address;
  input scan_en;
  input scan_in;
  output request;
  output scan_out;
  wire \u_core_reset_bus_sync.first_stage ;
  wire \u_core_reset_bus_sync.second_stage ;
  wire core_rst_bus_n;
  wire core_reset_low;
  wire state_next;
  wire request_start;
  wire request_next;
  wire release_level;
  wire \u_ahb_slave.held_write ;
  wire \u_ahb_slave.state[0] ;
  wire \u_ahb_slave.request ;

  // RESET COPY
  sg13g2_tiehi release_tie (
    .L_HI(release_level)
  );
  sg13g2_sdfrbpq_1 \u_core_reset_bus_sync.first_stage$_DFF_PP0_  (
    .Q(\u_core_reset_bus_sync.first_stage ),
    .CLK(hclk),
    .RESET_B(rst_core_n),
    .D(release_level),
    .SCD(scan_in),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_core_reset_bus_sync.second_stage$_DFF_PP0_  (
    .Q(\u_core_reset_bus_sync.second_stage ),
    .CLK(hclk),
    .RESET_B(rst_core_n),
    .D(\u_core_reset_bus_sync.first_stage ),
    .SCD(\u_core_reset_bus_sync.first_stage ),
    .SCE(scan_en)
  );
  assign core_rst_bus_n = \u_core_reset_bus_sync.second_stage ;
  sg13g2_antennanp copy_diode (
    .A(core_rst_bus_n)
  );

  // SLAVE REGISTERS
  sg13g2_inv_1 _0101_ (
    .Y(core_reset_low),
    .A(core_rst_bus_n)
  );
  sg13g2_nand2_1 _0102_ (
    .Y(state_next),
    .A(core_reset_low),
    .B(hsel)
  );
  sg13g2_o21ai_1 _0103_ (
    .Y(request_start),
    .A1(core_address),
    .A2(core_reset_low),
    .B1(hsel)
  );
  sg13g2_buf_1 _0104_ (
    .X(request_next),
    .A(request_start)
  );
  sg13g2_sdfrbpq_1 \u_ahb_slave.held_write$_DFFE_PP_  (
    .Q(\u_ahb_slave.held_write ),
    .CLK(hclk),
    .RESET_B(hresetn),
    .D(hwrite),
    .SCD(\u_core_reset_bus_sync.second_stage ),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_ahb_slave.state[0]$_DFFE_PP0P_  (
    .Q(\u_ahb_slave.state[0] ),
    .CLK(hclk),
    .RESET_B(hresetn),
    .D(state_next),
    .SCD(\u_ahb_slave.held_write ),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_ahb_slave.request$_DFFE_PP0P_  (
    .Q(\u_ahb_slave.request ),
    .CLK(hclk),
    .RESET_B(hresetn),
    .D(request_next),
    .SCD(\u_ahb_slave.state[0] ),
    .SCE(scan_en)
  );
  assign request = \u_ahb_slave.request ;
  assign scan_out = \u_ahb_slave.request ;

  sg13g2_fill_2 FILLER_0_12 ();
endmodule
