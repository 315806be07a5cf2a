// ==========================================================================
// rsj_cell_models.v: behavioural flop and clock gate models
// ==========================================================================

// The kit models have zero clock-to-output delay. Every register is given
// 1 ps here, because the clock tree of a placed netlist is a chain of
// zero-delay buffers and the flops would otherwise race in delta cycles.
// A clock edge through X or Z keeps the state only where it already equals
// the new value, and makes it X elsewhere.

`timescale 1ps/1ps

// --------------------------------------------------------------------------
// Scan flop, QN output
// --------------------------------------------------------------------------

module rsj_cell_scan_flop (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  reg state;
  reg clock_was;

  wire captured = ~(SE ? SI : D);

  always @(CLK) begin
    if (clock_was === 1'b0 && CLK === 1'b1)
      state <= #1 captured;
    else if (clock_was !== 1'b1 && CLK !== 1'b0 && clock_was !== CLK)
      state <= #1 (state === captured) ? state : 1'bx;
    clock_was = CLK;
  end

  assign QN = state;

endmodule

// --------------------------------------------------------------------------
// Plain flop, QN output
// --------------------------------------------------------------------------

module rsj_cell_flop (
  output QN,
  input  D,
  input  CLK
);

  reg state;
  reg clock_was;

  always @(CLK) begin
    if (clock_was === 1'b0 && CLK === 1'b1)
      state <= #1 ~D;
    else if (clock_was !== 1'b1 && CLK !== 1'b0 && clock_was !== CLK)
      state <= #1 (state === ~D) ? state : 1'bx;
    clock_was = CLK;
  end

  assign QN = state;

endmodule

// --------------------------------------------------------------------------
// Clock gate, latch open while CLK is low
// --------------------------------------------------------------------------

module rsj_cell_clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latched = ENA | SE;
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE))
      enable_latched = 1'bx;
  end

  assign GCLK = CLK & enable_latched;

endmodule
