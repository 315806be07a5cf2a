// ==========================================================================
// rsj_parent_store.sv: four macros forming the 128 x 256 parent store
// ==========================================================================

module rsj_parent_store (
  input  logic             clk,

  // Descriptor write, word K holds bits 64K+63 to 64K
  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [255:0]     write_data,

  // Walker reads words 0 to 2
  input  logic             walker_read,
  input  logic [6:0]       walker_address,
  output logic [2:0][63:0] walker_data,

  // Completion reads word 3
  input  logic             completion_read,
  input  logic [6:0]       completion_address,
  output logic [61:0]      completion_context,

  // BIST
  input  logic             bist_active,
  input  logic             bist_read_enable,
  input  logic [6:0]       bist_read_address,
  input  logic             bist_write_enable,
  input  logic [6:0]       bist_write_address,
  input  logic [63:0]      bist_write_data,
  output logic [3:0][63:0] bist_read_data
);

  // The walker needs only the addresses, length and queue pair, and the
  // completion only the context, so the two readers never share a macro and
  // need no arbiter.

  rsj_rf_128x64 u_word_0 (
    .clk                (clk),
    .read_enable        (walker_read),
    .read_address       (walker_address),
    .read_data          (bist_read_data[0]),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data[63:0]),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  rsj_rf_128x64 u_word_1 (
    .clk                (clk),
    .read_enable        (walker_read),
    .read_address       (walker_address),
    .read_data          (bist_read_data[1]),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data[127:64]),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  rsj_rf_128x64 u_word_2 (
    .clk                (clk),
    .read_enable        (walker_read),
    .read_address       (walker_address),
    .read_data          (bist_read_data[2]),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data[191:128]),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  rsj_rf_128x64 u_word_3 (
    .clk                (clk),
    .read_enable        (completion_read),
    .read_address       (completion_address),
    .read_data          (bist_read_data[3]),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data[255:192]),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  assign walker_data        = bist_read_data[2:0];
  assign completion_context = bist_read_data[3][61:0];

endmodule
