// ==========================================================================
// rsj_sync2.sv: two-stage synchronizer
// ==========================================================================

module rsj_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // These flops carry no reset, so that the first stage has exactly one
  // foreign input and feeds nothing but the second stage.
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
