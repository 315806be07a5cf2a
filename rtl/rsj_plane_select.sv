// ==========================================================================
// rsj_plane_select.sv: plane eligibility and round-robin choice
// ==========================================================================

module rsj_plane_select
  import rsj_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Candidates for the issue slot
  input  logic             walker_valid,
  input  logic [7:0]       walker_beats,
  input  logic             splitter_valid,
  input  logic [7:0]       splitter_beats,

  // Plane state and limits
  input  logic [3:0]       plane_enable,
  input  logic [3:0]       fenced,
  input  logic [3:0]       request_room,
  input  logic [3:0]       tag_free,
  input  logic [3:0][7:0]  read_count,
  input  logic [3:0][7:0]  read_limit,
  input  logic [3:0][16:0] beat_room,

  // Choice
  output logic             issue,
  output logic             issue_walker,
  output logic [3:0]       issue_plane
);

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ------------------------------------------------------------------------
  // Eligibility for each candidate
  // ------------------------------------------------------------------------

  logic [3:0] open_plane;
  logic [3:0] walker_fits;
  logic [3:0] splitter_fits;
  logic [3:0] walker_eligible;
  logic [3:0] splitter_eligible;
  logic [3:0] eligible;

  // The walker offers for exactly one cycle and owns the slot in it, even
  // when no plane fits its copy. Its offer flag is a register, which keeps
  // the data and count selects off the eligibility path.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      open_plane[p]    = plane_enable[p] && !fenced[p] && request_room[p] && tag_free[p] && (read_count[p] < read_limit[p]);
      walker_fits[p]   = !beat_room[p][16] && (beat_room[p][15:8] != 8'd0 || beat_room[p][7:0] >= walker_beats);
      splitter_fits[p] = !beat_room[p][16] && (beat_room[p][15:8] != 8'd0 || beat_room[p][7:0] >= splitter_beats);
    end
    walker_eligible   = walker_valid ? (open_plane & walker_fits) : 4'd0;
    splitter_eligible = splitter_valid ? (open_plane & splitter_fits) : 4'd0;
    eligible          = walker_valid ? walker_eligible : splitter_eligible;
  end

  // ------------------------------------------------------------------------
  // Round robin after the last chosen plane
  // ------------------------------------------------------------------------

  logic [1:0] last_q;
  logic [1:0] chosen;
  logic [1:0] candidate;

  always_comb begin
    chosen = 2'd0;
    for (int k = PLANES - 1; k >= 0; k--) begin
      candidate = last_q + 2'd1 + 2'(k);
      if (eligible[candidate]) begin
        chosen = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      last_q <= 2'd3;
    end else if (issue) begin
      last_q <= chosen;
    end
  end

  assign issue        = eligible != 4'd0;
  assign issue_walker = walker_valid;
  assign issue_plane  = issue ? (4'd1 << chosen) : 4'd0;

endmodule
