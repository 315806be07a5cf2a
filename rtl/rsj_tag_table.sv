// ==========================================================================
// rsj_tag_table.sv: tag state and outstanding counts of one plane
// ==========================================================================

module rsj_tag_table
  import rsj_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Issue
  input  logic        issue,
  input  logic        issue_walker,
  input  logic        walker_home,
  input  logic [7:0]  walker_beats,
  input  logic [7:0]  splitter_beats,
  output logic [6:0]  free_tag,
  output logic        free_any,

  // Beat check in J0
  input  logic [6:0]  check_tag,
  output logic        check_outstanding,

  // Remaining count in J1
  input  logic [6:0]  count_tag,
  input  logic        count_commit,
  output logic        count_final,

  // Retirement at the host port
  input  logic        retire_valid,
  input  logic [6:0]  retire_tag,

  // Walker
  input  logic        drain,
  output logic        outstanding_any,
  input  logic        release_valid,
  input  logic [6:0]  release_tag,
  output logic        pending_any,
  output logic        pending_found,
  output logic [6:0]  pending_tag,

  // Outstanding counts and beat headroom
  input  logic [14:0] beat_limit,
  output logic [7:0]  read_count,
  output logic [14:0] beat_count,
  output logic [16:0] beat_room
);

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  logic [TAGS-1:0]      outstanding_q;
  logic [TAGS-1:0]      pending_q;
  logic [TAGS-1:0][7:0] remaining_q;
  logic [7:0]           read_count_q;
  logic [14:0]          beat_count_q;
  logic [16:0]          beat_room_q;
  logic [6:0]           free_tag_q;
  logic                 free_any_q;
  logic [6:0]           pending_tag_q;
  logic                 pending_found_q;
  logic                 pending_any_q;

  // ------------------------------------------------------------------------
  // Decoded selects
  // ------------------------------------------------------------------------

  logic [6:0]      issue_tag;
  logic [TAGS-1:0] free_hit;
  logic [TAGS-1:0] walker_hit;
  logic [TAGS-1:0] issue_hit;
  logic [TAGS-1:0] retire_hit;
  logic [TAGS-1:0] release_hit;
  logic [TAGS-1:0] count_hit;

  // A copy issued on the plane that owns its tag keeps the tag number, so
  // that tag goes from pending to outstanding in one cycle.
  always_comb begin
    issue_tag   = walker_home ? release_tag : free_tag_q;
    free_hit    = TAGS'(1) << issue_tag;
    walker_hit  = TAGS'(1) << release_tag;
    issue_hit   = issue ? free_hit : '0;
    retire_hit  = TAGS'(retire_valid) << retire_tag;
    release_hit = release_valid ? walker_hit : '0;
    count_hit   = TAGS'(1) << count_tag;
  end

  // ------------------------------------------------------------------------
  // Lowest free tag, one cycle ahead
  // ------------------------------------------------------------------------

  // Both candidates are searched in parallel and the late issue only picks
  // one of them. A tag freed in this cycle is found one cycle later.
  logic [TAGS-1:0] free_now;
  logic [7:0]      first_free;
  logic [7:0]      next_free;
  logic [TAGS-1:0] walker_mask;
  logic [7:0]      first_pending;

  // The walker may start on this plane in the cycle after it releases a
  // tag, so the pending search leaves out the tag on offer. A copy that was
  // dropped is found again one cycle after the offer.
  always_comb begin
    free_now      = ~outstanding_q & ~pending_q;
    first_free    = lowest_one(free_now);
    next_free     = lowest_one(free_now & ~free_hit);
    walker_mask   = walker_home ? walker_hit : '0;
    first_pending = lowest_one(pending_q & ~walker_mask);
  end

  // ------------------------------------------------------------------------
  // Remaining count read-modify-write
  // ------------------------------------------------------------------------

  logic [7:0] count_selected;
  logic [7:0] count_less;
  logic       count_write;

  assign count_selected = remaining_q[count_tag];
  assign count_less     = count_selected - 8'd1;
  assign count_final    = count_selected == 8'd1;
  assign count_write    = count_commit && (count_selected != 8'd0);

  // ------------------------------------------------------------------------
  // Outstanding beats and headroom
  // ------------------------------------------------------------------------

  // The issue and J1 arrive late, so every sum is formed in parallel from
  // registers and the late signals only select one. The headroom under
  // BEAT_LIMIT is kept as a register, which leaves a short compare on the
  // issue path. A limit write reaches it one cycle later.
  logic [7:0]  issue_beats;
  logic [14:0] count_plus;
  logic [14:0] count_plus_less;
  logic [14:0] count_less_one;
  logic [16:0] room_issue;
  logic [16:0] room_issue_more;
  logic [16:0] room_plain;
  logic [16:0] room_more;
  logic [14:0] beat_count_next;
  logic [16:0] beat_room_next;

  assign issue_beats = issue_walker ? walker_beats : splitter_beats;

  always_comb begin
    count_plus      = beat_count_q + 15'(issue_beats);
    count_plus_less = beat_count_q + 15'(issue_beats) - 15'd1;
    count_less_one  = beat_count_q - 15'd1;
    room_issue      = 17'(beat_limit) - 17'(beat_count_q) - 17'(issue_beats);
    room_issue_more = 17'(beat_limit) - 17'(beat_count_q) - 17'(issue_beats) + 17'd1;
    room_plain      = 17'(beat_limit) - 17'(beat_count_q);
    room_more       = 17'(beat_limit) - 17'(beat_count_q) + 17'd1;
    case ({issue, count_commit})
      2'b11:   beat_count_next = count_plus_less;
      2'b10:   beat_count_next = count_plus;
      2'b01:   beat_count_next = count_less_one;
      default: beat_count_next = beat_count_q;
    endcase
    case ({issue, count_commit})
      2'b11:   beat_room_next = room_issue_more;
      2'b10:   beat_room_next = room_issue;
      2'b01:   beat_room_next = room_more;
      default: beat_room_next = room_plain;
    endcase
  end

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      outstanding_q   <= '0;
      pending_q       <= '0;
      read_count_q    <= 8'd0;
      beat_count_q    <= 15'd0;
      beat_room_q     <= 17'd0;
      free_tag_q      <= 7'd0;
      free_any_q      <= 1'b0;
      pending_tag_q   <= 7'd0;
      pending_found_q <= 1'b0;
      pending_any_q   <= 1'b0;
    end else begin
      if (drain) begin
        outstanding_q   <= '0;
        pending_q       <= (pending_q & ~release_hit) | outstanding_q;
        read_count_q    <= 8'd0;
        beat_count_q    <= 15'd0;
        beat_room_q     <= 17'(beat_limit);
      end else begin
        outstanding_q   <= (outstanding_q & ~retire_hit) | issue_hit;
        pending_q       <= pending_q & ~release_hit;
        read_count_q    <= read_count_q + 8'(issue) - 8'(retire_valid);
        beat_count_q    <= beat_count_next;
        beat_room_q     <= beat_room_next;
      end
      free_tag_q      <= (issue && !walker_home) ? next_free[6:0] : first_free[6:0];
      free_any_q      <= (issue && !walker_home) ? next_free[7] : first_free[7];
      pending_tag_q   <= first_pending[6:0];
      pending_found_q <= first_pending[7];
      pending_any_q   <= pending_q != '0;
    end
  end

  // Remaining counts are only read for outstanding tags and are loaded at
  // issue, so they carry no reset.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (issue_hit[t]) begin
        remaining_q[t] <= issue_beats;
      end else if (count_write && count_hit[t]) begin
        remaining_q[t] <= count_less;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign free_tag          = issue_tag;
  assign free_any          = free_any_q || walker_home;
  assign check_outstanding = outstanding_q[check_tag];
  assign outstanding_any   = outstanding_q != '0;
  assign pending_any       = pending_any_q;
  assign pending_found     = pending_found_q;
  assign pending_tag       = pending_tag_q;
  assign read_count        = read_count_q;
  assign beat_count        = beat_count_q;
  assign beat_room         = beat_room_q;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(issue && !walker_home && !free_any_q));
      assert (!(issue && !walker_home && ((outstanding_q & free_hit) != '0 || (pending_q & free_hit) != '0)));
      assert (!(issue && walker_home && ((outstanding_q & free_hit) != '0 || (pending_q & free_hit) == '0)));
      assert (!(release_valid && (pending_q & walker_hit) == '0));
      assert (!(retire_valid && !drain && read_count_q == 8'd0));
    end
  end

endmodule
