// Cycle-exact port trace of the engine, bound into the system bench.
//
// Release 1.1 gates register clocks and must move no cycle and no value at
// the ports. This checker folds every output that the interfaces define,
// cycle by cycle from the first reset pulse, into one hash for each clock
// domain, and compares the hashes and cycle counts at the end of the run
// with the expected trace of that run in tests/cases/port_trace.txt.
//
// Core domain, every clk_core edge: s_axis_frame_tready, m_axis_disp_tvalid,
// and with TVALID high, TDATA, TLAST and TUSER. Bus domain, every hclk edge:
// HREADYOUT and HRESP, and HRDATA in each cycle that completes a read.
// Outputs that no interface defines (TDATA without TVALID, HRDATA outside a
// read, the scan outputs) are left out, since a netlist from a random start
// may hold any value there.
//
// The checker reads only the bench's own signals, the nets on the design's
// ports. With +port_trace_print it prints the trace instead of comparing,
// for the generator of the expected file. +port_trace_file names another
// expected file. A match prints nothing, so that BENCH PASS stays the run's
// last line.
`timescale 1ns/1ps

module ste_port_trace (
  input logic        clk_core,
  input logic        hclk,
  input logic        rst_core_n,
  input logic        hresetn,
  input logic        s_axis_frame_tready,
  input logic [63:0] m_axis_disp_tdata,
  input logic        m_axis_disp_tvalid,
  input logic        m_axis_disp_tlast,
  input logic [0:0]  m_axis_disp_tuser,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic        hready,
  input logic [31:0] hrdata,
  input logic        hreadyout,
  input logic        hresp
);

  localparam longint unsigned HASH_START = 64'hCBF29CE484222325;
  localparam longint unsigned HASH_PRIME = 64'h00000100000001B3;
  localparam string DEFAULT_FILE = "tests/cases/port_trace.txt";

  longint unsigned core_hash;
  longint unsigned bus_hash;
  longint core_cycles;                                // traced edges of each clock
  longint bus_cycles;
  bit core_armed;                                     // the reset has been low
  bit core_tracing;                                   // and has risen since
  bit bus_armed;
  bit bus_tracing;
  bit read_pending;                                   // a read's data phase is open

  function automatic longint unsigned fold(longint unsigned hash, logic [31:0] word);
    return (hash ^ {32'd0, word}) * HASH_PRIME;
  endfunction

  // The run's log names the checker's mode before the bench prints
  // anything else, so that a run without the checker is told apart.
  initial begin
    string announce_path;
    if ($test$plusargs("port_trace_print")) begin
      $display("PORT TRACE printing");
    end
    else begin
      if (!$value$plusargs("port_trace_file=%s", announce_path)) begin
        announce_path = DEFAULT_FILE;
      end
      $display("PORT TRACE comparing with %s", announce_path);
    end
  end

  initial begin
    core_hash = HASH_START;
    bus_hash = HASH_START;
    core_cycles = 0;
    bus_cycles = 0;
    core_armed = 1'b0;
    core_tracing = 1'b0;
    bus_armed = 1'b0;
    bus_tracing = 1'b0;
    read_pending = 1'b0;
  end

  // CORE DOMAIN
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_armed <= 1'b1;
    end
    else if (core_armed) begin
      core_tracing <= 1'b1;
    end
    if (core_tracing) begin
      core_cycles <= core_cycles + 1;
      if (m_axis_disp_tvalid) begin
        core_hash <= fold(fold(fold(core_hash, {29'd0, m_axis_disp_tuser, m_axis_disp_tlast, s_axis_frame_tready} | 32'h4),
                               m_axis_disp_tdata[31:0]), m_axis_disp_tdata[63:32]);
      end
      else begin
        core_hash <= fold(core_hash, {31'd0, s_axis_frame_tready});
      end
    end
  end

  // BUS DOMAIN
  always @(posedge hclk) begin
    if (!hresetn) begin
      bus_armed <= 1'b1;
    end
    else if (bus_armed) begin
      bus_tracing <= 1'b1;
    end
    if (bus_tracing) begin
      bus_cycles <= bus_cycles + 1;
      if (read_pending && hreadyout) begin
        bus_hash <= fold(fold(bus_hash, {30'd0, hresp, hreadyout} | 32'h4), hrdata);
      end
      else begin
        bus_hash <= fold(bus_hash, {30'd0, hresp, hreadyout});
      end
    end
    if (!hresetn) begin
      read_pending <= 1'b0;
    end
    else if (hready) begin
      read_pending <= hsel && htrans[1] && !hwrite;
    end
  end

  // END OF RUN
  function automatic string run_key();
    string test;
    real period;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.695;
    end
    return $sformatf("%s@%0.3f", test, period);
  endfunction

  final begin
    string key;
    string path;
    string line;
    string name;
    longint unsigned want_core;
    longint unsigned want_bus;
    longint want_core_cycles;
    longint want_bus_cycles;
    int file;
    int fields;
    bit found;
    key = run_key();
    if ($test$plusargs("port_trace_print")) begin
      $display("PORT TRACE %s %016x %016x %0d %0d", key, core_hash, bus_hash, core_cycles, bus_cycles);
    end
    else begin
      if (!$value$plusargs("port_trace_file=%s", path)) begin
        path = DEFAULT_FILE;
      end
      file = $fopen(path, "r");
      found = 1'b0;
      if (file == 0) begin
        $error("port trace: cannot read %s", path);
      end
      else begin
        while (!found && $fgets(line, file) > 0) begin
          if (line.len() > 0 && line.substr(0, 0) != "#") begin
            fields = $sscanf(line, "%s %h %h %d %d", name, want_core, want_bus, want_core_cycles, want_bus_cycles);
            if (fields == 5 && name == key) begin
              found = 1'b1;
            end
          end
        end
        $fclose(file);
        if (!found) begin
          $error("port trace: %s has no trace for run %s", path, key);
        end
        else if (core_hash != want_core || core_cycles != want_core_cycles) begin
          $error("port trace: run %s, clk_core ports differ from the expected trace (%016x over %0d cycles, expected %016x over %0d)",
                 key, core_hash, core_cycles, want_core, want_core_cycles);
        end
        else if (bus_hash != want_bus || bus_cycles != want_bus_cycles) begin
          $error("port trace: run %s, hclk ports differ from the expected trace (%016x over %0d cycles, expected %016x over %0d)",
                 key, bus_hash, bus_cycles, want_bus, want_bus_cycles);
        end
      end
    end
  end

endmodule

// The system bench with the checker beside it. The bench is unchanged and
// stands as tb; the checker reads the nets on the design's ports.
module ste_tb_traced;

  ste_tb tb ();

  ste_port_trace u_port_trace (
    .clk_core            (tb.clk_core),
    .hclk                (tb.hclk),
    .rst_core_n          (tb.rst_core_n),
    .hresetn             (tb.hresetn),
    .s_axis_frame_tready (tb.s_axis_frame_tready),
    .m_axis_disp_tdata   (tb.m_axis_disp_tdata),
    .m_axis_disp_tvalid  (tb.m_axis_disp_tvalid),
    .m_axis_disp_tlast   (tb.m_axis_disp_tlast),
    .m_axis_disp_tuser   (tb.m_axis_disp_tuser),
    .hsel                (tb.hsel),
    .htrans              (tb.htrans),
    .hwrite              (tb.hwrite),
    .hready              (tb.hready),
    .hrdata              (tb.hrdata),
    .hreadyout           (tb.hreadyout),
    .hresp               (tb.hresp)
  );

endmodule
