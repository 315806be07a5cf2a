// ==========================================================================
// rsj_rf_128x64.sv: register file macro with BIST multiplexer
// ==========================================================================

module rsj_rf_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_active,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_address,
  input  logic [63:0] bist_write_data
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------

  assign macro_read_enable   = bist_active ? bist_read_enable   : read_enable;
  assign macro_read_address  = bist_active ? bist_read_address  : read_address;
  assign macro_write_enable  = bist_active ? bist_write_enable  : write_enable;
  assign macro_write_address = bist_active ? bist_write_address : write_address;
  assign macro_write_data    = bist_active ? bist_write_data    : write_data;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (64'hFFFF_FFFF_FFFF_FFFF)
  );

endmodule
