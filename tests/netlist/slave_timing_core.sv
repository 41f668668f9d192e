// Core side of the register handshake, behavioural, for the bus slave's timing sweep.
`timescale 1ns/1ps
module slave_timing_core (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        core_ready
);

  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_GRID_ORIGIN = 10'h004;

  logic        reset_first;
  logic        core_rst_n;
  logic        request_first;
  logic        request_synced;
  logic        request_seen;
  logic        access;
  logic [31:0] ctrl;
  logic [31:0] grid_origin;
  logic [31:0] register_value;

  // Each access as the core takes it, for the bench.
  event        taken;
  realtime     taken_time;
  logic [9:0]  taken_address;
  logic        taken_write;
  logic [31:0] taken_data;

  // RESET SYNCHRONIZER
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_first <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      reset_first <= 1'b1;
      core_rst_n <= reset_first;
    end
  end

  // HANDSHAKE
  assign access = request_synced & ~request_seen;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_first <= 1'b0;
      request_synced <= 1'b0;
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      request_first <= request;
      request_synced <= request_first;
      request_seen <= request_synced;
      core_ready <= 1'b1;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // REGISTERS
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl <= 32'h0000_0f00;
      grid_origin <= 32'h0000_0000;
    end else if (access && request_write) begin
      case (request_address)
        ADDRESS_CTRL:        ctrl <= request_data & 32'h0000_0f01;
        ADDRESS_GRID_ORIGIN: grid_origin <= request_data & 32'h0000_7f7f;
        default: ;
      endcase
    end
  end

  always @(*) begin
    case (request_address)
      ADDRESS_CTRL:        register_value = ctrl;
      ADDRESS_GRID_ORIGIN: register_value = grid_origin;
      default:             register_value = 32'h0000_0000;
    endcase
  end

  // Read data has no reset, as in the control block.
  always @(posedge clk_core) begin
    if (access && !request_write) begin
      read_data <= register_value;
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n && access) begin
      taken_time = $realtime;
      taken_address = request_address;
      taken_write = request_write;
      taken_data = request_write ? request_data : register_value;
      -> taken;
    end
  end

endmodule
