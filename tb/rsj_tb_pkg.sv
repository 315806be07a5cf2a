// ==========================================================================
// rsj_tb_pkg.sv: shared constants and data functions of the testbench
// ==========================================================================

package rsj_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_BIST        = 12'h00C;
  localparam logic [11:0] REG_READ_LIMIT  = 12'h010;
  localparam logic [11:0] REG_BEAT_LIMIT  = 12'h020;
  localparam logic [11:0] REG_GENERATION  = 12'h030;
  localparam logic [11:0] REG_OUTSTANDING = 12'h040;
  localparam logic [11:0] REG_DESC_COUNT  = 12'h050;
  localparam logic [11:0] REG_CPL_COUNT   = 12'h054;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h058;
  localparam logic [11:0] REG_REISSUE     = 12'h05C;
  localparam logic [11:0] REG_WRITE_COUNT = 12'h060;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h070;

  localparam logic [31:0] ID_VALUE           = 32'h52534A01;
  localparam logic [31:0] READ_LIMIT_RESET   = 32'h20;
  localparam logic [31:0] BEAT_LIMIT_RESET   = 32'h1000;

  // --------------------------------------------------------------------------
  // Read sizes
  // --------------------------------------------------------------------------

  localparam longint unsigned MAX_LENGTH   = 262144;
  localparam longint unsigned ADDRESS_TOP  = 64'h0010_0000_0000_0000;
  localparam int              SUB_BYTES    = 4096;

  // AHB responses as seen by the master
  localparam int AHB_OKAY  = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORT = 2;
  localparam int AHB_HANG  = 3;

  // --------------------------------------------------------------------------
  // Remote data
  // --------------------------------------------------------------------------

  // Flipping bits 51:5 of an address inverts every bit of its byte. The flat
  // variant ignores bits 6:5, so that all beats of one 128-byte sub-request
  // carry the same data and the virus load can toggle every data bit.
  function automatic logic [7:0] remote_byte(input logic [51:0] address, input bit flat);
    logic        top;
    logic [46:0] upper;
    logic [63:0] hash;

    top   = address[51];
    upper = address[51:5] ^ {47{top}};
    if (flat) begin
      upper[1:0] = 2'b00;
    end

    hash = {17'b0, upper} * 64'h9E37_79B9_7F4A_7C15;
    hash = hash ^ ({59'b0, address[4:0]} * 64'hC2B2_AE3D_27D4_EB4F);
    hash = hash ^ (hash >> 29);
    hash = hash * 64'hBF58_476D_1CE4_E5B9;
    hash = hash ^ (hash >> 32);
    return hash[7:0] ^ {8{top}};
  endfunction

  function automatic logic [255:0] remote_beat(input logic [51:0] address, input bit flat);
    logic [255:0] data;

    for (int i = 0; i < 32; i++) begin
      data[8*i +: 8] = remote_byte(address + 52'(i), flat);
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------

  function automatic logic [255:0] pack_descriptor(
    input logic [63:0] host,
    input logic [31:0] length,
    input logic [63:0] remote,
    input logic [16:0] queue_pair,
    input logic [61:0] context_value,
    input logic [16:0] reserved
  );
    logic [255:0] descriptor;

    descriptor          = '0;
    descriptor[63:0]    = host;
    descriptor[95:64]   = length;
    descriptor[159:96]  = remote;
    descriptor[176:160] = queue_pair;
    descriptor[191:177] = reserved[14:0];
    descriptor[253:192] = context_value;
    descriptor[255:254] = reserved[16:15];
    return descriptor;
  endfunction

  // Bit 0 is the length error and bit 1 the address error.
  function automatic logic [1:0] descriptor_status(input logic [255:0] descriptor);
    logic [65:0] host_end;
    logic [65:0] remote_end;
    logic [31:0] length;
    logic [1:0]  status;

    length     = descriptor[95:64];
    host_end   = {2'b0, descriptor[63:0]} + {34'b0, length};
    remote_end = {2'b0, descriptor[159:96]} + {34'b0, length};
    status[0]  = (length == 0) || (length > 32'(MAX_LENGTH));
    status[1]  = (host_end > 66'(ADDRESS_TOP)) || (remote_end > 66'(ADDRESS_TOP));
    return status;
  endfunction

  function automatic int sub_count(input logic [31:0] length);
    return int'((length + 32'(SUB_BYTES - 1)) / 32'(SUB_BYTES));
  endfunction

  function automatic int sub_length(input logic [31:0] length, input int k);
    int rest;

    rest = int'(length) - k * SUB_BYTES;
    return (rest > SUB_BYTES) ? SUB_BYTES : rest;
  endfunction

endpackage
