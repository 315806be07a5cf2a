// ==========================================================================
// fakeregfile_128x64.sv: behavioural model of the 128 x 64 register file
// ==========================================================================

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [128];

  // --------------------------------------------------------------------------
  // Planted fault
  // --------------------------------------------------------------------------

  // A stuck bit is planted in every instance whose hierarchical name contains
  // the text of +stuck_macro. It is applied to the read data only, so the
  // stored word stays intact.
  logic [63:0] stuck_clear_mask;
  logic [63:0] stuck_set_mask;
  string       instance_name;
  string       stuck_macro;
  int          stuck_bit;
  int          stuck_value;
  bit          matched;

  initial begin
    stuck_clear_mask = '0;
    stuck_set_mask   = '0;
    instance_name    = $sformatf("%m");
    stuck_bit        = 0;
    stuck_value      = 0;
    matched          = 0;

    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));

      for (int start = 0; start + stuck_macro.len() <= instance_name.len(); start++) begin
        if (instance_name.substr(start, start + stuck_macro.len() - 1) == stuck_macro) begin
          matched = 1;
        end
      end

      if (matched && stuck_macro.len() > 0) begin
        if (stuck_value != 0) begin
          stuck_set_mask[stuck_bit[5:0]] = 1'b1;
        end
        else begin
          stuck_clear_mask[stuck_bit[5:0]] = 1'b1;
        end
        $display("fakeregfile_128x64: %s bit %0d stuck at %0d", instance_name, stuck_bit, stuck_value);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // Both ports share one clock in this design, so a write enabled at the
  // read edge to the same address counts as a collision and reads as X.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= (memory[raddr_in] & ~stuck_clear_mask) | stuck_set_mask;
      end
    end
  end

endmodule
