// ==========================================================================
// xprop_tb.v: idle run from X after reset, every output sampled
// ==========================================================================

`timescale 1ps/1ps

module xprop_tb;

  localparam int CORE_HIGH   = 556;
  localparam int CORE_LOW    = 555;
  localparam int FABRIC_HALF = 1000;

  `include "rsj_dut.vh"

  integer release_time;
  integer cycles_after;
  integer core_edges   = 0;
  integer fabric_edges = 0;
  integer samples      = 0;

  // ------------------------------------------------------------------------
  // Clocks, core_clk 1.111 ns and fabric_clk 2.0 ns
  // ------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HIGH) core_clk = 1'b1;
      #(CORE_LOW)  core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)   core_edges   = core_edges + 1;
  always @(posedge fabric_clk) fabric_edges = fabric_edges + 1;

  // ------------------------------------------------------------------------
  // Functional mode, inputs idle, sinks ready
  // ------------------------------------------------------------------------

  initial begin
    core_rst_n     = 1'b0;
    fabric_rst_n   = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_core_in   = '0;
    scan_fabric_in = '0;
    desc_valid     = 1'b0;
    desc_data      = '0;
    cpl_ready      = 1'b1;
    pl0_req_ready  = 1'b1;
    pl0_rsp_valid  = 1'b0;
    pl0_rsp_hdr    = '0;
    pl0_rsp_data   = '0;
    pl1_req_ready  = 1'b1;
    pl1_rsp_valid  = 1'b0;
    pl1_rsp_hdr    = '0;
    pl1_rsp_data   = '0;
    pl2_req_ready  = 1'b1;
    pl2_rsp_valid  = 1'b0;
    pl2_rsp_hdr    = '0;
    pl2_rsp_data   = '0;
    pl3_req_ready  = 1'b1;
    pl3_rsp_valid  = 1'b0;
    pl3_rsp_hdr    = '0;
    pl3_rsp_data   = '0;
    hw0_ready      = 1'b1;
    hw1_ready      = 1'b1;
    hw2_ready      = 1'b1;
    hw3_ready      = 1'b1;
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
  // Reset release and run
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("release=%d", release_time) ||
        !$value$plusargs("cycles_after=%d", cycles_after)) begin
      $display("xprop_tb: missing +release or +cycles_after");
      $fatal(1);
    end
    #(release_time);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    $display("release %0t %0d %0d", $time, core_edges, fabric_edges);
    repeat (cycles_after) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    $display("xprop_tb: %0d samples", samples);
    $finish;
  end

  // Sample after every rising edge has settled
  always @(negedge core_clk) begin
    samples = samples + 1;
    $write("sample %0t %0d %0d", $time, core_edges, fabric_edges);
    $write(" desc_ready=%b cpl_valid=%b cpl_data=%b", desc_ready, cpl_valid, cpl_data);
    $write(" pl0_req_valid=%b pl0_req_data=%b pl0_rsp_ready=%b", pl0_req_valid, pl0_req_data, pl0_rsp_ready);
    $write(" pl1_req_valid=%b pl1_req_data=%b pl1_rsp_ready=%b", pl1_req_valid, pl1_req_data, pl1_rsp_ready);
    $write(" pl2_req_valid=%b pl2_req_data=%b pl2_rsp_ready=%b", pl2_req_valid, pl2_req_data, pl2_rsp_ready);
    $write(" pl3_req_valid=%b pl3_req_data=%b pl3_rsp_ready=%b", pl3_req_valid, pl3_req_data, pl3_rsp_ready);
    $write(" hw0_valid=%b hw0_addr=%b hw0_data=%b hw0_strb=%b", hw0_valid, hw0_addr, hw0_data, hw0_strb);
    $write(" hw1_valid=%b hw1_addr=%b hw1_data=%b hw1_strb=%b", hw1_valid, hw1_addr, hw1_data, hw1_strb);
    $write(" hw2_valid=%b hw2_addr=%b hw2_data=%b hw2_strb=%b", hw2_valid, hw2_addr, hw2_data, hw2_strb);
    $write(" hw3_valid=%b hw3_addr=%b hw3_data=%b hw3_strb=%b", hw3_valid, hw3_addr, hw3_data, hw3_strb);
    $write(" ahb_hreadyout=%b ahb_hrdata=%b ahb_hresp=%b", ahb_hreadyout, ahb_hrdata, ahb_hresp);
    $write(" scan_core_out=%b scan_fabric_out=%b", scan_core_out, scan_fabric_out);
    $write("\n");
  end

endmodule
