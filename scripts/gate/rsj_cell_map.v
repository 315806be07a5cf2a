// ==========================================================================
// rsj_cell_map.v: kit register and clock gate names on own models
// ==========================================================================

// Written with the RVT suffix. The checks make the L and SL copies.

`timescale 1ps/1ps

// --------------------------------------------------------------------------
// Scan flops
// --------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  rsj_cell_scan_flop u_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  rsj_cell_scan_flop u_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  rsj_cell_scan_flop u_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  rsj_cell_scan_flop u_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

// --------------------------------------------------------------------------
// Plain flops
// --------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input  D, CLK;
  rsj_cell_flop u_model (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input  D, CLK;
  rsj_cell_flop u_model (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input  D, CLK;
  rsj_cell_flop u_model (.QN(QN), .D(D), .CLK(CLK));
endmodule

// --------------------------------------------------------------------------
// Clock gates
// --------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  rsj_cell_clock_gate u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  rsj_cell_clock_gate u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  rsj_cell_clock_gate u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  rsj_cell_clock_gate u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  rsj_cell_clock_gate u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  rsj_cell_clock_gate u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  rsj_cell_clock_gate u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  rsj_cell_clock_gate u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  rsj_cell_clock_gate u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  rsj_cell_clock_gate u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
