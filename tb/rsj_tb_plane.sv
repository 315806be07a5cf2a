// ==========================================================================
// rsj_tb_plane.sv: network plane model of the rsj testbench
// ==========================================================================

`timescale 1ns/1ps

module rsj_tb_plane
  import rsj_tb_pkg::*;
(
  input  logic         clk,
  input  int           seed,
  input  int           round_trip,
  input  int           order_mode,
  input  int           req_ready_mode,
  input  int           rsp_idle_pct,
  input  bit           flat_data,
  input  bit           lose_toggle,
  input  bit           hold_on_lose,
  input  bit           release_toggle,
  input  bit           flush_toggle,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [95:0]  req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [31:0]  rsp_hdr,
  output logic [255:0] rsp_data
);

  localparam int           ORDER_IN_ORDER = 0;
  localparam int           ORDER_RANDOM   = 1;
  localparam int           ORDER_PAIRS    = 2;
  localparam int           SCAN_DEPTH     = 256;
  localparam longint       FAR_FUTURE     = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef struct {
    logic [6:0]  tag;
    logic [7:0]  generation;
    logic [6:0]  beat;
    logic [4:0]  bytes_m1;
    logic [51:0] remote;
    longint      due;
    longint      order_key;
  } beat_t;

  beat_t       pending[$];
  beat_t       held[$];
  longint      now;
  longint      next_order_key;
  longint      random_state;
  bit          lose_seen;
  bit          release_seen;
  bit          flush_seen;
  bit          seeded;
  bit          presenting;
  int          stall_left;
  bit          pair_open;
  logic [6:0]  pair_tag;
  logic [7:0]  pair_generation;
  longint      pair_arrival;

  initial begin
    now           = 0;
    next_order_key = 0;
    random_state  = 64'h1234_5678_9ABC_DEF1;
    lose_seen     = 0;
    release_seen  = 0;
    flush_seen    = 0;
    seeded        = 0;
    presenting    = 0;
    stall_left    = 0;
    pair_open     = 0;
    pair_tag      = '0;
    pair_generation = '0;
    pair_arrival  = 0;
    req_ready     = 1'b0;
    rsp_valid     = 1'b0;
    rsp_hdr       = '0;
    rsp_data      = '0;
  end

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40:9];
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Request intake
  // --------------------------------------------------------------------------

  function automatic void add_beat(input logic [95:0] request, input int beat, input longint due);
    beat_t       entry;
    int          bytes;
    int          rest;

    bytes            = int'(request[63:52]) + 1;
    rest             = bytes - 32 * beat;
    entry.tag        = request[70:64];
    entry.generation = request[78:71];
    entry.beat       = 7'(beat);
    entry.bytes_m1   = 5'((rest > 32 ? 32 : rest) - 1);
    entry.remote     = request[51:0] + 52'(32 * beat);
    entry.due        = due;
    entry.order_key   = next_order_key;
    next_order_key++;
    pending.push_back(entry);
  endfunction

  function automatic void set_due(input logic [6:0] tag, input logic [7:0] generation, input int beat, input longint due);
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].tag == tag && pending[i].generation == generation && pending[i].beat == 7'(beat)) begin
        pending[i].due = due;
      end
    end
  endfunction

  // The first tag takes the even cycles in Gray order and the second the odd
  // cycles from the third on, so its last beat shares the next pair's first
  // odd cycle. The two tags then retire three and five cycles apart rather
  // than on adjacent cycles. The second tag's order makes bits 6:5 change
  // against both neighbours, and bits 51:7 are complementary throughout.
  function automatic void accept_request(input logic [95:0] request);
    int beats;
    int gray [4];
    int second [4];
    longint start;

    beats     = (int'(request[63:52]) + 1 + 31) / 32;
    gray[0]   = 0;
    gray[1]   = 1;
    gray[2]   = 3;
    gray[3]   = 2;
    second[0] = 2;
    second[1] = 0;
    second[2] = 1;
    second[3] = 3;

    if (order_mode != ORDER_PAIRS || beats != 4) begin
      for (int b = 0; b < beats; b++) begin
        add_beat(request, b, now + longint'(round_trip) + longint'(b));
      end
      return;
    end

    if (!pair_open) begin
      for (int b = 0; b < 4; b++) begin
        add_beat(request, b, FAR_FUTURE);
      end
      pair_open       = 1;
      pair_tag        = request[70:64];
      pair_generation = request[78:71];
      pair_arrival    = now;
      return;
    end

    start = pair_arrival + longint'(round_trip) + 4;
    if (start <= now) begin
      start = now + 1;
    end
    for (int b = 0; b < 4; b++) begin
      add_beat(request, second[b], start + longint'(2 * b + 3));
      set_due(pair_tag, pair_generation, gray[b], start + longint'(2 * b));
    end
    pair_open = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Beat choice
  // --------------------------------------------------------------------------

  function automatic int choose_beat();
    int     best;
    int     count;
    int     limit;
    int     candidates [$];

    best  = -1;
    limit = (pending.size() < SCAN_DEPTH) ? pending.size() : SCAN_DEPTH;

    if (order_mode == ORDER_RANDOM) begin
      for (int i = 0; i < limit; i++) begin
        if (pending[i].due <= now) begin
          candidates.push_back(i);
        end
        if (candidates.size() >= 64) begin
          break;
        end
      end
      count = candidates.size();
      if (count == 0) begin
        return -1;
      end
      return candidates[random_word() % count];
    end

    for (int i = 0; i < limit; i++) begin
      if (pending[i].due <= now) begin
        if (best < 0 || pending[i].due < pending[best].due
            || (pending[i].due == pending[best].due && pending[i].order_key < pending[best].order_key)) begin
          best = i;
        end
      end
    end
    return best;
  endfunction

  // --------------------------------------------------------------------------
  // Port behaviour
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    int     index;
    beat_t  entry;

    if (!seeded) begin
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(seed);
      if (random_state == 0) begin
        random_state = 1;
      end
      seeded = 1;
    end
    now++;

    if (rsp_valid && rsp_ready) begin
      presenting = 0;
    end

    if (flush_toggle != flush_seen) begin
      flush_seen = flush_toggle;
      pending.delete();
      held.delete();
      pair_open = 0;
    end

    if (lose_toggle != lose_seen) begin
      lose_seen = lose_toggle;
      if (hold_on_lose) begin
        foreach (pending[i]) begin
          held.push_back(pending[i]);
        end
      end
      pending.delete();
      pair_open = 0;
    end

    if (release_toggle != release_seen) begin
      release_seen = release_toggle;
      foreach (held[i]) begin
        entry          = held[i];
        entry.due      = now;
        entry.order_key = next_order_key;
        next_order_key++;
        pending.push_back(entry);
      end
      held.delete();
    end

    if (req_valid && req_ready) begin
      accept_request(req_data);
    end

    if (order_mode == ORDER_PAIRS && pair_open && now > pair_arrival + longint'(round_trip) + 16) begin
      for (int b = 0; b < 4; b++) begin
        set_due(pair_tag, pair_generation, b, now + longint'(b));
      end
      pair_open = 0;
    end

    if (!presenting) begin
      index = (rsp_idle_pct > 0 && chance(rsp_idle_pct)) ? -1 : choose_beat();
      if (index >= 0) begin
        entry = pending[index];
        pending.delete(index);
        rsp_hdr    <= {5'b0, entry.bytes_m1, entry.beat, entry.generation, entry.tag};
        rsp_data   <= remote_beat(entry.remote, flat_data);
        rsp_valid  <= 1'b1;
        presenting = 1;
      end
      else begin
        rsp_valid <= 1'b0;
      end
    end

    // Request ready: 0 always high, 1 random, 2 random with long stalls,
    // 3 held low
    case (req_ready_mode)
      0: req_ready <= 1'b1;
      1: req_ready <= chance(60);
      3: req_ready <= 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          req_ready <= 1'b0;
        end
        else if (chance(2)) begin
          stall_left = 20 + int'(random_word() % 120);
          req_ready <= 1'b0;
        end
        else begin
          req_ready <= chance(70);
        end
      end
    endcase
  end

endmodule
