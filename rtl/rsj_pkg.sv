// ==========================================================================
// rsj_pkg.sv: shared sizes, request type and search helper
// ==========================================================================

package rsj_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int PLANES        = 4;
  localparam int TAGS          = 128;
  localparam int MAX_SLOTS     = 128;
  localparam int MAX_LENGTH    = 262144;

  // ------------------------------------------------------------------------
  // Sub-request as formed by the splitter or rebuilt by the walker
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [16:0] queue_pair;
    logic [6:0]  slot;
    logic [7:0]  beats;
    logic [11:0] byte_count;
    logic [51:0] host_address;
    logic [51:0] remote_address;
  } subrequest_t;

  // ------------------------------------------------------------------------
  // Lowest set bit of 128, as {found, index}
  // ------------------------------------------------------------------------

  // Built as sixteen groups of eight so that the search stays a shallow tree.
  function automatic logic [7:0] lowest_one(input logic [127:0] bits);
    logic [15:0]      group_any;
    logic [15:0][2:0] group_index;
    logic [3:0]       group;
    group_any   = '0;
    group_index = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          group_index[g] = 3'(i);
        end
      end
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {|group_any, group, group_index[group]};
  endfunction

  // ------------------------------------------------------------------------
  // Beats of a sub-request of 1 to 4096 bytes, from its byte count
  // ------------------------------------------------------------------------

  function automatic logic [7:0] beats_of(input logic [11:0] byte_count);
    return 8'(byte_count >> 5) + 8'd1;
  endfunction

endpackage
