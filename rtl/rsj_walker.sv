// ==========================================================================
// rsj_walker.sv: plane fences, drain and reissue of pending tags
// ==========================================================================

module rsj_walker
  import rsj_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Plane state
  input  logic [3:0]       plane_down,
  input  logic [3:0]       plane_enable,
  input  logic [3:0]       request_empty,
  input  logic [3:0]       lane_busy,
  output logic [3:0]       fenced,
  output logic [3:0][7:0]  generation,
  output logic [3:0]       enable_clear,
  output logic [3:0]       drain,
  input  logic [3:0]       outstanding_any,

  // Pending tags
  input  logic [3:0]       pending_found,
  input  logic [3:0][6:0]  pending_tag,
  output logic [3:0]       release_valid,
  output logic [6:0]       release_tag,

  // Scoreboard read ports
  output logic [3:0]       sb_read,
  output logic [6:0]       sb_tag,
  input  logic [3:0]       sb_held,
  input  logic [3:0][63:0] sb_data,

  // Parent store words 0 to 2
  output logic             ps_read,
  output logic [6:0]       ps_address,
  input  logic [2:0][63:0] ps_data,

  // Issue slot
  output logic             request_valid,
  output subrequest_t      request,
  output logic [3:0]       request_home,
  input  logic             request_taken,

  // Status
  output logic             busy,
  output logic             event_reissue
);

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ------------------------------------------------------------------------
  // Fence, drain and return per plane
  // ------------------------------------------------------------------------

  logic [3:0]      fenced_q;
  logic [3:0]      drained_q;
  logic [3:0]      down_previous_q;
  logic [3:0][7:0] generation_q;
  logic [3:0]      enable_clear_q;
  logic [3:0]      spent_q;

  logic [3:0]      fence_now;
  logic [3:0]      drain_now;
  logic [3:0]      return_now;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      fence_now[p]  = !fenced_q[p] && ((plane_down[p] && !down_previous_q[p]) || !plane_enable[p]);
      drain_now[p]  = fenced_q[p] && !drained_q[p] && request_empty[p] && !lane_busy[p];
      return_now[p] = fenced_q[p] && drained_q[p] && !spent_q[p] && !plane_down[p] && plane_enable[p];
    end
  end

  // Planes leave reset fenced and drained, so each one waits for its enable.
  // A drain that leaves tags pending takes the next generation, so that late
  // beats of the lost copies never match again. The generation does not
  // wrap: once 255 is spent the plane stays fenced until a core reset.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      fenced_q        <= '1;
      drained_q       <= '1;
      down_previous_q <= '0;
      generation_q    <= '0;
      enable_clear_q  <= '0;
      spent_q         <= '0;
    end else begin
      down_previous_q <= plane_down;
      enable_clear_q  <= fence_now;
      for (int p = 0; p < PLANES; p++) begin
        if (fence_now[p]) begin
          fenced_q[p]  <= 1'b1;
          drained_q[p] <= 1'b0;
        end else if (return_now[p]) begin
          fenced_q[p] <= 1'b0;
        end else if (drain_now[p]) begin
          drained_q[p] <= 1'b1;
          if (outstanding_any[p] && generation_q[p] == 8'd255) begin
            spent_q[p] <= 1'b1;
          end else if (outstanding_any[p]) begin
            generation_q[p] <= generation_q[p] + 8'd1;
          end
        end
      end
    end
  end

  assign fenced       = fenced_q;
  assign generation   = generation_q;
  assign enable_clear = enable_clear_q;
  assign drain        = drain_now;

  // ------------------------------------------------------------------------
  // Reissue sequence
  // ------------------------------------------------------------------------

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_ENTRY,
    WALK_PARENT,
    WALK_DESCRIPTOR,
    WALK_SUM,
    WALK_OFFER
  } walk_state_t;

  walk_state_t state_q;
  logic [1:0]  plane_q;
  logic [1:0]  next_plane_q;
  logic [3:0]  home_q;
  logic [6:0]  tag_q;
  logic [6:0]  slot_q;
  logic [51:0] host_q;
  logic [17:0] offset_q;
  logic [51:0] remote_q;
  logic [18:0] length_q;
  logic [16:0] queue_pair_q;
  logic        reissue_q;
  subrequest_t request_q;

  // Round robin over the planes with pending tags, after the last one
  // visited. The choice is registered and checked again when it is used.
  logic [1:0] next_plane;
  logic [1:0] candidate;

  always_comb begin
    next_plane = plane_q;
    for (int k = PLANES - 1; k >= 0; k--) begin
      candidate = plane_q + 2'd1 + 2'(k);
      if (pending_found[candidate]) begin
        next_plane = candidate;
      end
    end
  end

  // Start a walk only while some plane is in service, and read the
  // scoreboard in the same cycle unless the lane holds its read data.
  logic start;

  assign start = (state_q == WALK_IDLE) && pending_found[next_plane_q] && (fenced_q != 4'hF) && !sb_held[next_plane_q];

  // Descriptor fields of words 0 to 2
  logic [17:0] descriptor_host;
  logic [51:0] descriptor_remote;
  logic [18:0] descriptor_length;
  logic [16:0] descriptor_queue_pair;

  assign descriptor_host       = ps_data[0][17:0];
  assign descriptor_length     = ps_data[1][18:0];
  assign descriptor_remote     = {ps_data[2][19:0], ps_data[1][63:32]};
  assign descriptor_queue_pair = ps_data[2][48:32];

  // Bytes left from the offset, minus one
  logic [18:0] rest_less;
  logic        rest_big;

  assign rest_less = length_q + ~19'(offset_q);
  assign rest_big  = rest_less[18:12] != 7'd0;

  // A copy that no plane takes in its offer cycle is dropped, and its tag
  // stays pending until a later visit. The offer's plane is registered
  // one-hot, so that each tag table's free-tag search starts at a register
  // of its own rather than at a decode of plane_q, which fans out to all four.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      state_q      <= WALK_IDLE;
      plane_q      <= 2'd3;
      next_plane_q <= 2'd0;
      home_q       <= 4'd0;
      reissue_q    <= 1'b0;
    end else begin
      next_plane_q <= next_plane;
      home_q       <= (state_q == WALK_SUM) ? (4'd1 << plane_q) : 4'd0;
      reissue_q    <= 1'b0;
      case (state_q)
        WALK_IDLE: begin
          if (start) begin
            state_q <= WALK_ENTRY;
            plane_q <= next_plane_q;
          end
        end
        WALK_ENTRY: begin
          state_q <= WALK_PARENT;
        end
        WALK_PARENT: begin
          state_q <= WALK_DESCRIPTOR;
        end
        WALK_DESCRIPTOR: begin
          state_q <= WALK_SUM;
        end
        WALK_SUM: begin
          state_q <= WALK_OFFER;
        end
        WALK_OFFER: begin
          state_q   <= WALK_IDLE;
          reissue_q <= request_taken;
        end
        default: begin
          state_q <= WALK_IDLE;
        end
      endcase
    end
  end

  // Walk data
  always_ff @(posedge clk) begin
    if (start) begin
      tag_q <= pending_tag[next_plane_q];
    end
    if (state_q == WALK_ENTRY) begin
      slot_q <= sb_data[plane_q][58:52];
      host_q <= sb_data[plane_q][51:0];
    end
    if (state_q == WALK_DESCRIPTOR) begin
      offset_q     <= host_q[17:0] - descriptor_host;
      remote_q     <= descriptor_remote;
      length_q     <= descriptor_length;
      queue_pair_q <= descriptor_queue_pair;
    end
    if (state_q == WALK_SUM) begin
      request_q.queue_pair     <= queue_pair_q;
      request_q.slot           <= slot_q;
      request_q.beats          <= rest_big ? 8'd128 : 8'(rest_less[11:5]) + 8'd1;
      request_q.byte_count     <= rest_big ? 12'hFFF : rest_less[11:0];
      request_q.host_address   <= host_q;
      request_q.remote_address <= remote_q + 52'(offset_q);
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  // The old tag is freed by the issue of its copy, in the same cycle.
  assign sb_read       = start ? (4'd1 << next_plane_q) : 4'd0;
  assign sb_tag        = pending_tag[next_plane_q];
  assign ps_read       = state_q == WALK_PARENT;
  assign ps_address    = slot_q;
  assign release_valid = request_taken ? home_q : 4'd0;
  assign release_tag   = tag_q;
  assign request_valid = state_q == WALK_OFFER;
  assign request_home  = home_q;
  assign request       = request_q;
  assign busy          = state_q != WALK_IDLE;
  assign event_reissue = reissue_q;

endmodule
