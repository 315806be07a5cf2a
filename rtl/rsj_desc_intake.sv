// ==========================================================================
// rsj_desc_intake.sv: descriptor skid, checks and slot allocation
// ==========================================================================

module rsj_desc_intake
  import rsj_pkg::*;
#(
  parameter int PARENT_SLOTS = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bist_start,
  input  logic         bist_active,

  // Descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,

  // Parent store write
  output logic         ps_write,
  output logic [6:0]   ps_write_address,
  output logic [255:0] ps_write_data,

  // Counter load
  output logic         load_valid,
  output logic [6:0]   load_slot,
  output logic [6:0]   load_count,
  output logic [1:0]   load_status,

  // Read towards the splitter
  output logic         read_valid,
  input  logic         read_ready,
  output logic [51:0]  read_remote,
  output logic [51:0]  read_host,
  output logic [17:0]  read_length_less,
  output logic [16:0]  read_queue_pair,
  output logic [6:0]   read_slot,

  // Slot release after the completion
  input  logic         release_valid,
  input  logic [6:0]   release_slot,

  // Status
  output logic         allocated,
  output logic         busy,
  output logic         event_descriptor
);

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ------------------------------------------------------------------------
  // Input skid
  // ------------------------------------------------------------------------

  logic              ready_q;
  logic              skid_write_q;
  logic              skid_read_q;
  logic [1:0]        skid_count_q;
  logic              accept;
  logic              allocate;
  logic [1:0]        skid_count_next;
  logic [255:0]      skid_head;

  assign desc_ready      = ready_q && !rst_q && !bist_active;
  assign accept          = desc_valid && desc_ready;
  assign skid_count_next = skid_count_q + 2'(accept) - 2'(allocate);

  for (genvar k = 0; k < 2; k++) begin : gen_skid
    logic         gated_clk;
    logic [255:0] data_q;

    rsj_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && (skid_write_q == 1'(k))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= desc_data;
    end
  end

  assign skid_head = skid_read_q ? gen_skid[1].data_q : gen_skid[0].data_q;

  // ------------------------------------------------------------------------
  // Reads in flight
  // ------------------------------------------------------------------------

  // Every accepted descriptor counts against the slots from its handshake
  // to its release, including those still waiting in the skid. The port
  // handshake only selects among values formed from the register.
  localparam int COUNT_BITS = $clog2(PARENT_SLOTS + 1);

  logic [COUNT_BITS-1:0] inflight_q;
  logic [COUNT_BITS-1:0] inflight_next;
  logic                  room_one;
  logic                  room_two;
  logic                  room_next;

  always_comb begin
    room_one = inflight_q < COUNT_BITS'(PARENT_SLOTS);
    room_two = inflight_q < COUNT_BITS'(PARENT_SLOTS - 1);
    case ({accept, release_valid})
      2'b10: begin
        inflight_next = inflight_q + COUNT_BITS'(1);
        room_next     = room_two;
      end
      2'b01: begin
        inflight_next = inflight_q - COUNT_BITS'(1);
        room_next     = 1'b1;
      end
      default: begin
        inflight_next = inflight_q;
        room_next     = room_one;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Slot allocation
  // ------------------------------------------------------------------------

  logic [PARENT_SLOTS-1:0] slot_busy_q;
  logic [6:0]              free_slot_q;
  logic                    free_any_q;
  logic [MAX_SLOTS-1:0]    free_now;
  logic [MAX_SLOTS-1:0]    free_hit;
  logic [MAX_SLOTS-1:0]    release_hit;
  logic [7:0]              first_free;
  logic [7:0]              next_free;
  logic                    d1_valid_q;
  logic                    d1_move;

  // As in the tag table, the slot in hand is excluded from a second search.
  always_comb begin
    free_now    = MAX_SLOTS'(~slot_busy_q);
    free_hit    = MAX_SLOTS'(1) << free_slot_q;
    release_hit = MAX_SLOTS'(release_valid) << release_slot;
    first_free  = lowest_one(free_now);
    next_free   = lowest_one(free_now & ~free_hit);
  end

  // A descriptor that slipped in as BIST started waits in the skid, because
  // the macros are about to be overwritten.
  assign allocate = (skid_count_q != 2'd0) && free_any_q && (!d1_valid_q || d1_move) && !bist_start && !bist_active;

  // ------------------------------------------------------------------------
  // D1: sums and length checks
  // ------------------------------------------------------------------------

  logic [63:0] d1_host;
  logic [31:0] d1_length;
  logic [63:0] d1_remote;
  logic [16:0] d1_queue_pair;
  logic [6:0]  d1_slot;
  logic        d1_clk;

  rsj_clock_gate u_gate_d1 (
    .clk       (clk),
    .enable    (allocate),
    .scan_en   (scan_en),
    .gated_clk (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_host       <= skid_head[63:0];
    d1_length     <= skid_head[95:64];
    d1_remote     <= skid_head[159:96];
    d1_queue_pair <= skid_head[176:160];
    d1_slot       <= free_slot_q;
  end

  // An address is split at bit 52, so that the 65-bit sum is judged from the
  // 53-bit low sum and the upper field of the address. The low sum is built
  // as a carry select at bit 26 and finished in D2.
  logic [26:0] d1_host_low;
  logic [26:0] d1_host_high;
  logic [26:0] d1_host_high_carry;
  logic [26:0] d1_remote_low;
  logic [26:0] d1_remote_high;
  logic [26:0] d1_remote_high_carry;
  logic        d1_length_error;
  logic [6:0]  d1_count;

  always_comb begin
    d1_host_low          = {1'b0, d1_host[25:0]} + {1'b0, d1_length[25:0]};
    d1_host_high         = {1'b0, d1_host[51:26]} + 27'(d1_length[31:26]);
    d1_host_high_carry   = {1'b0, d1_host[51:26]} + 27'(d1_length[31:26]) + 27'd1;
    d1_remote_low        = {1'b0, d1_remote[25:0]} + {1'b0, d1_length[25:0]};
    d1_remote_high       = {1'b0, d1_remote[51:26]} + 27'(d1_length[31:26]);
    d1_remote_high_carry = {1'b0, d1_remote[51:26]} + 27'(d1_length[31:26]) + 27'd1;
    d1_length_error      = (d1_length == 32'd0) || (d1_length > 32'(MAX_LENGTH));
    d1_count             = d1_length[18:12] + 7'(d1_length[11:0] != 12'd0);
  end

  // ------------------------------------------------------------------------
  // D2: address checks, counter load and handover
  // ------------------------------------------------------------------------

  logic        d2_valid_q;
  logic [26:0] d2_host_low;
  logic [26:0] d2_host_high;
  logic [26:0] d2_host_high_carry;
  logic [26:0] d2_remote_low;
  logic [26:0] d2_remote_high;
  logic [26:0] d2_remote_high_carry;
  logic [52:0] d2_host_sum;
  logic        d2_host_above;
  logic        d2_host_at;
  logic [52:0] d2_remote_sum;
  logic        d2_remote_above;
  logic        d2_remote_at;
  logic        d2_length_error;
  logic [51:0] d2_host;
  logic [51:0] d2_remote;
  logic [17:0] d2_length_less;
  logic [16:0] d2_queue_pair;
  logic [6:0]  d2_slot;
  logic [6:0]  d2_count;
  logic        d2_clk;
  logic        d2_move;

  rsj_clock_gate u_gate_d2 (
    .clk       (clk),
    .enable    (d1_move),
    .scan_en   (scan_en),
    .gated_clk (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_host_low          <= d1_host_low;
    d2_host_high         <= d1_host_high;
    d2_host_high_carry   <= d1_host_high_carry;
    d2_remote_low        <= d1_remote_low;
    d2_remote_high       <= d1_remote_high;
    d2_remote_high_carry <= d1_remote_high_carry;
    d2_host_above        <= d1_host[63:53] != 11'd0;
    d2_host_at           <= d1_host[63:52] == 12'd1;
    d2_remote_above      <= d1_remote[63:53] != 11'd0;
    d2_remote_at         <= d1_remote[63:52] == 12'd1;
    d2_length_error      <= d1_length_error;
    d2_host              <= d1_host[51:0];
    d2_remote            <= d1_remote[51:0];
    d2_length_less       <= 18'(d1_length - 32'd1);
    d2_queue_pair        <= d1_queue_pair;
    d2_slot              <= d1_slot;
    d2_count             <= d1_count;
  end

  // Over 2^52 when the upper field is 2 or more, when it is 1 and anything is
  // added, or when the low sum alone passes 2^52.
  logic d2_host_error;
  logic d2_remote_error;
  logic d2_good;

  always_comb begin
    d2_host_sum     = {d2_host_low[26] ? d2_host_high_carry : d2_host_high, d2_host_low[25:0]};
    d2_remote_sum   = {d2_remote_low[26] ? d2_remote_high_carry : d2_remote_high, d2_remote_low[25:0]};
    d2_host_error   = d2_host_above || (d2_host_at && (d2_host_sum != 53'd0))
                      || (!d2_host_at && d2_host_sum[52] && (d2_host_sum[51:0] != 52'd0));
    d2_remote_error = d2_remote_above || (d2_remote_at && (d2_remote_sum != 53'd0))
                      || (!d2_remote_at && d2_remote_sum[52] && (d2_remote_sum[51:0] != 52'd0));
    d2_good         = !d2_length_error && !d2_host_error && !d2_remote_error;
  end

  assign d2_move = d2_valid_q && (!d2_good || read_ready);
  assign d1_move = d1_valid_q && (!d2_valid_q || d2_move);

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------

  logic event_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ready_q      <= 1'b0;
      inflight_q   <= '0;
      skid_write_q <= 1'b0;
      skid_read_q  <= 1'b0;
      skid_count_q <= 2'd0;
      slot_busy_q  <= '0;
      free_slot_q  <= 7'd0;
      free_any_q   <= 1'b0;
      d1_valid_q   <= 1'b0;
      d2_valid_q   <= 1'b0;
      event_q      <= 1'b0;
    end else begin
      ready_q      <= (skid_count_next != 2'd2) && room_next;
      inflight_q   <= inflight_next;
      skid_count_q <= skid_count_next;
      if (accept) begin
        skid_write_q <= !skid_write_q;
      end
      if (allocate) begin
        skid_read_q <= !skid_read_q;
      end
      slot_busy_q <= PARENT_SLOTS'((MAX_SLOTS'(slot_busy_q) & ~release_hit) | (allocate ? free_hit : '0));
      free_slot_q <= allocate ? next_free[6:0] : first_free[6:0];
      free_any_q  <= allocate ? next_free[7] : first_free[7];
      if (!d1_valid_q || d1_move) begin
        d1_valid_q <= allocate;
      end
      if (!d2_valid_q || d2_move) begin
        d2_valid_q <= d1_move;
      end
      event_q <= accept;
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign ps_write         = allocate;
  assign ps_write_address = free_slot_q;
  assign ps_write_data    = skid_head;

  assign load_valid       = d2_move;
  assign load_slot        = d2_slot;
  assign load_count       = d2_count;
  assign load_status      = {d2_host_error || d2_remote_error, d2_length_error};

  assign read_valid       = d2_valid_q && d2_good;
  assign read_remote      = d2_remote;
  assign read_host        = d2_host;
  assign read_length_less = d2_length_less;
  assign read_queue_pair  = d2_queue_pair;
  assign read_slot        = d2_slot;

  assign allocated        = slot_busy_q != '0;
  assign busy             = accept || (skid_count_q != 2'd0) || d1_valid_q || d2_valid_q;
  assign event_descriptor = event_q;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(allocate && ((MAX_SLOTS'(slot_busy_q) & free_hit) != '0)));
      assert (!(accept && !room_one));
    end
  end

endmodule
