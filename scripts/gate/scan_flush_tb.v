// ==========================================================================
// scan_flush_tb.v: shift a stream through every scan chain at once
// ==========================================================================

// Inputs change and outputs are sampled at the falling edge, so every
// sample holds the state left by the rising edge before it.

`timescale 1ps/1ps

module scan_flush_tb;

  localparam int HALF_PERIOD = 5000;
  localparam int MAX_CYCLES  = 65536;

  `include "rsj_dut.vh"

  reg [17:0] pattern [0:MAX_CYCLES-1];
  integer    cycles;
  integer    cycle;
  integer    trace;
  reg [1023:0] pattern_path;
  reg [1023:0] trace_path;

  // ------------------------------------------------------------------------
  // Shift mode, functional inputs idle
  // ------------------------------------------------------------------------

  initial begin
    core_clk       = 1'b0;
    fabric_clk     = 1'b0;
    core_rst_n     = 1'b1;
    fabric_rst_n   = 1'b1;
    scan_en        = 1'b1;
    scan_mode      = 1'b1;
    desc_valid     = 1'b0;
    desc_data      = '0;
    cpl_ready      = 1'b0;
    pl0_req_ready  = 1'b0;
    pl0_rsp_valid  = 1'b0;
    pl0_rsp_hdr    = '0;
    pl0_rsp_data   = '0;
    pl1_req_ready  = 1'b0;
    pl1_rsp_valid  = 1'b0;
    pl1_rsp_hdr    = '0;
    pl1_rsp_data   = '0;
    pl2_req_ready  = 1'b0;
    pl2_rsp_valid  = 1'b0;
    pl2_rsp_hdr    = '0;
    pl2_rsp_data   = '0;
    pl3_req_ready  = 1'b0;
    pl3_rsp_valid  = 1'b0;
    pl3_rsp_hdr    = '0;
    pl3_rsp_data   = '0;
    hw0_ready      = 1'b0;
    hw1_ready      = 1'b0;
    hw2_ready      = 1'b0;
    hw3_ready      = 1'b0;
    plane_down     = '0;
    ahb_hsel       = 1'b0;
    ahb_haddr      = '0;
    ahb_htrans     = '0;
    ahb_hwrite     = 1'b0;
    ahb_hsize      = '0;
    ahb_hwdata     = '0;
    ahb_hready     = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Stream in, samples out
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("pattern=%s", pattern_path) ||
        !$value$plusargs("trace=%s", trace_path)) begin
      $display("scan_flush_tb: missing +cycles, +pattern or +trace");
      $fatal(1);
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_flush_tb: %0d cycles is out of range", cycles);
      $fatal(1);
    end
    $readmemb(pattern_path, pattern, 0, cycles - 1);
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("scan_flush_tb: cannot write the trace");
      $fatal(1);
    end

    {scan_fabric_in, scan_core_in} = pattern[0];
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      #(HALF_PERIOD);
      core_clk   = 1'b1;
      fabric_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk   = 1'b0;
      fabric_clk = 1'b0;
      $fdisplay(trace, "%0d %b %b", cycle, scan_fabric_out, scan_core_out);
      if (cycle < cycles)
        {scan_fabric_in, scan_core_in} = pattern[cycle];
    end

    $fclose(trace);
    $display("scan_flush_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
