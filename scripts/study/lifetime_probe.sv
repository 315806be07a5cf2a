// ==========================================================================
// lifetime_probe.sv: read lifetime and issue rate at a fixed round trip
// ==========================================================================

`timescale 1ns/1ps

module lifetime_probe;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [255:0] desc_data = '0;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic [3:0]   plane_down = 4'h0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_core_out;
  logic [1:0]   scan_fabric_out;

  logic [3:0]         req_valid;
  logic [3:0][95:0]   req_data;
  logic [3:0]         rsp_valid = '0;
  logic [3:0]         rsp_ready;
  logic [3:0][31:0]   rsp_hdr = '0;
  logic [3:0]         hw_valid;

  rsj dut (
    .cpl_ready (1'b1), .ahb_hready (1'b1),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_core_in ('0), .scan_fabric_in ('0),
    .pl0_req_valid (req_valid[0]), .pl0_req_ready (1'b1), .pl0_req_data (req_data[0]),
    .pl1_req_valid (req_valid[1]), .pl1_req_ready (1'b1), .pl1_req_data (req_data[1]),
    .pl2_req_valid (req_valid[2]), .pl2_req_ready (1'b1), .pl2_req_data (req_data[2]),
    .pl3_req_valid (req_valid[3]), .pl3_req_ready (1'b1), .pl3_req_data (req_data[3]),
    .pl0_rsp_valid (rsp_valid[0]), .pl0_rsp_ready (rsp_ready[0]), .pl0_rsp_hdr (rsp_hdr[0]), .pl0_rsp_data ('0),
    .pl1_rsp_valid (rsp_valid[1]), .pl1_rsp_ready (rsp_ready[1]), .pl1_rsp_hdr (rsp_hdr[1]), .pl1_rsp_data ('0),
    .pl2_rsp_valid (rsp_valid[2]), .pl2_rsp_ready (rsp_ready[2]), .pl2_rsp_hdr (rsp_hdr[2]), .pl2_rsp_data ('0),
    .pl3_rsp_valid (rsp_valid[3]), .pl3_rsp_ready (rsp_ready[3]), .pl3_rsp_hdr (rsp_hdr[3]), .pl3_rsp_data ('0),
    .hw0_valid (hw_valid[0]), .hw0_ready (1'b1), .hw0_addr (), .hw0_data (), .hw0_strb (),
    .hw1_valid (hw_valid[1]), .hw1_ready (1'b1), .hw1_addr (), .hw1_data (), .hw1_strb (),
    .hw2_valid (hw_valid[2]), .hw2_ready (1'b1), .hw2_addr (), .hw2_data (), .hw2_strb (),
    .hw3_valid (hw_valid[3]), .hw3_ready (1'b1), .hw3_addr (), .hw3_data (), .hw3_strb (),
    .*
  );

  // Clocks
  always #0.5555 core_clk = !core_clk;
  always #1.0 fabric_clk = !fabric_clk;

  // Planes: each beat of a request is due round_trip + b edges after the
  // edge that took the request
  int     round_trip;
  longint edge_count = 0;
  longint beat_due [4][$];
  logic [31:0] beat_hdr [4][$];

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    for (int p = 0; p < 4; p++) begin
      if (rsp_valid[p] && rsp_ready[p]) begin
        void'(beat_due[p].pop_front());
        void'(beat_hdr[p].pop_front());
      end
      if (req_valid[p]) begin
        for (int b = 0; b < (int'(req_data[p][63:52]) + 32) / 32; b++) begin
          beat_due[p].push_back(edge_count + longint'(round_trip) + longint'(b));
          beat_hdr[p].push_back({5'd0, 5'd31, 7'(b), req_data[p][78:71], req_data[p][70:64]});
        end
      end
    end
  end

  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      rsp_valid[p] = beat_due[p].size() != 0 && beat_due[p][0] <= edge_count;
      rsp_hdr[p]   = rsp_valid[p] ? beat_hdr[p][0] : '0;
    end
  end

  // Lifetime from descriptor to completion handshake
  longint accept_edge [$];
  longint lifetime_sum = 0;
  int     lifetime_count = 0;
  int     accepted = 0;
  int     completed = 0;

  always @(posedge core_clk) begin
    if (desc_valid && desc_ready) begin
      accept_edge.push_back(edge_count);
      accepted++;
    end
    if (cpl_valid) begin
      lifetime_sum += edge_count - accept_edge.pop_front();
      lifetime_count++;
      completed++;
    end
  end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr  <= address;
    @(posedge fabric_clk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) begin
      @(posedge fabric_clk);
    end
  endtask

  // 128-byte reads offered every cycle
  int  start_accepted;
  real rate;

  initial begin
    if (!$value$plusargs("round_trip=%d", round_trip)) begin
      round_trip = 64;
    end
    desc_data[63:0]  = 64'h1000;
    desc_data[95:64] = 32'd128;
    #40.0;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    ahb_write(12'h004, 32'hF);
    repeat (40) @(posedge core_clk);
    desc_valid = 1'b1;
    repeat (2000) @(posedge core_clk);
    lifetime_sum   = 0;
    lifetime_count = 0;
    start_accepted = accepted;
    repeat (4000) @(posedge core_clk);
    rate = real'(accepted - start_accepted) / 4000.0;
    $display("round trip %0d: lifetime %0.2f cycles, %0.3f reads a cycle", round_trip,
             real'(lifetime_sum) / real'(lifetime_count), rate);
    $finish;
  end

endmodule
