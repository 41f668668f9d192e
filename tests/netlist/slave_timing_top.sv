// The bus slave with its reset synchronizers, connected as in ste_top.
module slave_timing_top (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_ready
);

  logic bus_rst_n;
  logic core_reset_bus_in_n;
  logic core_rst_bus_n;

  // RESET SYNCHRONIZERS
  ste_reset_sync u_bus_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_n)
  );

  assign core_reset_bus_in_n = rst_core_n | test_mode;

  ste_reset_sync u_core_reset_bus_sync (
    .clk       (hclk),
    .rst_in_n  (core_reset_bus_in_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_bus_n)
  );

  // BUS SLAVE
  ste_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (bus_rst_n),
    .core_reset_n    (core_rst_bus_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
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

endmodule
