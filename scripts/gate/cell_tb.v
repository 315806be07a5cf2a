// ==========================================================================
// cell_tb.v: own register models against the kit RVT models
// ==========================================================================

`timescale 1ps/1ps

module cell_tb;

  localparam int HALF_PERIOD = 5000;
  localparam int STEPS       = 400;

  reg clk = 1'b0;
  reg d, se, si, ena;
  integer step;
  integer compared   = 0;
  integer mismatches = 0;

  // ------------------------------------------------------------------------
  // Kit models and own models side by side
  // ------------------------------------------------------------------------

  wire kit_scan_qn, own_scan_qn;
  wire kit_flop_qn, own_flop_qn;
  wire kit_gate_x2, kit_gate_x4, own_gate;

  SDFHx1_ASAP7_75t_R  u_kit_scan   (.QN(kit_scan_qn), .D(d), .SE(se), .SI(si), .CLK(clk));
  DFFHQNx1_ASAP7_75t_R u_kit_flop  (.QN(kit_flop_qn), .D(d), .CLK(clk));
  ICGx2_ASAP7_75t_R   u_kit_gate_2 (.GCLK(kit_gate_x2), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4_ASAP7_75t_R   u_kit_gate_4 (.GCLK(kit_gate_x4), .ENA(ena), .SE(se), .CLK(clk));

  rsj_cell_scan_flop  u_own_scan   (.QN(own_scan_qn), .D(d), .SE(se), .SI(si), .CLK(clk));
  rsj_cell_flop       u_own_flop   (.QN(own_flop_qn), .D(d), .CLK(clk));
  rsj_cell_clock_gate u_own_gate   (.GCLK(own_gate), .ENA(ena), .SE(se), .CLK(clk));

  always #(HALF_PERIOD) clk = ~clk;

  task automatic compare(input string name, input reg kit, input reg own);
    compared = compared + 1;
    if (kit !== own) begin
      mismatches = mismatches + 1;
      $display("cell_tb: mismatch %s at %0t ps: kit %b, own %b", name, $time, kit, own);
    end
  endtask

  // ------------------------------------------------------------------------
  // Random inputs mid-phase, compare before every change
  // ------------------------------------------------------------------------

  initial begin
    {d, se, si, ena} = 4'b0000;
    #(HALF_PERIOD / 2);
    for (step = 0; step < STEPS; step = step + 1) begin
      {d, se, si, ena} = $urandom;
      #(HALF_PERIOD - 500);

      // The first edge loads the flops, so compare only after it.
      if (step >= 2) begin
        compare("SDFHx1 QN", kit_scan_qn, own_scan_qn);
        compare("DFFHQNx1 QN", kit_flop_qn, own_flop_qn);
        compare("ICGx2 GCLK", kit_gate_x2, own_gate);
        compare("ICGx4 GCLK", kit_gate_x4, own_gate);
      end
      #500;
    end
    $display("cell_tb: %0d compared, %0d mismatches", compared, mismatches);
    $finish;
  end

endmodule
