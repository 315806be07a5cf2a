// ==========================================================================
// desc_depth_probe.sv: descriptors accepted with no plane enabled
// ==========================================================================

`timescale 1ns/1ps

module desc_depth_probe;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [255:0] desc_data = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [63:0]  cpl_data;
  logic [3:0]   plane_down = 4'h0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_core_in = '0;
  logic [15:0]  scan_core_out;
  logic [1:0]   scan_fabric_in = '0;
  logic [1:0]   scan_fabric_out;

  logic         pl0_req_valid, pl1_req_valid, pl2_req_valid, pl3_req_valid;
  logic [95:0]  pl0_req_data, pl1_req_data, pl2_req_data, pl3_req_data;
  logic         pl0_rsp_ready, pl1_rsp_ready, pl2_rsp_ready, pl3_rsp_ready;
  logic         hw0_valid, hw1_valid, hw2_valid, hw3_valid;
  logic [51:0]  hw0_addr, hw1_addr, hw2_addr, hw3_addr;
  logic [255:0] hw0_data, hw1_data, hw2_data, hw3_data;
  logic [31:0]  hw0_strb, hw1_strb, hw2_strb, hw3_strb;

  rsj dut (
    .pl0_req_ready (1'b1), .pl1_req_ready (1'b1), .pl2_req_ready (1'b1), .pl3_req_ready (1'b1),
    .pl0_rsp_valid (1'b0), .pl1_rsp_valid (1'b0), .pl2_rsp_valid (1'b0), .pl3_rsp_valid (1'b0),
    .pl0_rsp_hdr   ('0),   .pl1_rsp_hdr   ('0),   .pl2_rsp_hdr   ('0),   .pl3_rsp_hdr   ('0),
    .pl0_rsp_data  ('0),   .pl1_rsp_data  ('0),   .pl2_rsp_data  ('0),   .pl3_rsp_data  ('0),
    .hw0_ready     (1'b1), .hw1_ready     (1'b1), .hw2_ready     (1'b1), .hw3_ready     (1'b1),
    .*
  );

  // Clocks
  always #0.5555 core_clk = !core_clk;
  always #1.0 fabric_clk = !fabric_clk;

  // Descriptors of +length bytes, offered every cycle
  int length;
  int accepted;
  int quiet;

  initial begin
    if (!$value$plusargs("length=%d", length)) begin
      length = 128;
    end
    desc_data[63:0]  = 64'h1000;
    desc_data[95:64] = 32'(length);
    #40.0;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    desc_valid = 1'b1;
    accepted   = 0;
    quiet      = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      if (desc_valid && desc_ready) begin
        accepted++;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    $display("length %0d: %0d descriptors accepted with no plane enabled", length, accepted);
    $finish;
  end

endmodule
