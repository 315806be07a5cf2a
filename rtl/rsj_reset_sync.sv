// ==========================================================================
// rsj_reset_sync.sv: reset synchronizer with scan bypass
// ==========================================================================

module rsj_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_synced;

  // Assertion is synchronized as well as release, because ASAP7 offers no
  // scan flop with an asynchronous clear.
  rsj_sync2 #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  // Scan test drives the reset straight from the port.
  assign rst = scan_mode ? !rst_n_in : !rst_n_synced;

endmodule
