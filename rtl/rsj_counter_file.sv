// ==========================================================================
// rsj_counter_file.sv: parent counters with merged decrements
// ==========================================================================

module rsj_counter_file
  import rsj_pkg::*;
#(
  parameter int PARENT_SLOTS = 128
) (
  input  logic            clk,
  input  logic            rst,

  // Allocation
  input  logic            load_valid,
  input  logic [6:0]      load_slot,
  input  logic [6:0]      load_count,
  input  logic [1:0]      load_status,

  // Final beats accepted on the host ports
  input  logic [3:0]      retire_valid,
  input  logic [3:0][6:0] retire_slot,

  // Done slot towards the completion unit
  output logic            pick_valid,
  output logic [6:0]      pick_slot,
  output logic [1:0]      pick_status,
  input  logic            pick_take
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

  // An error read is loaded with its status as count and marked done, and a
  // finished read reaches count 0, so the low two bits give the status.
  logic [PARENT_SLOTS-1:0][6:0] count_q;
  logic [PARENT_SLOTS-1:0]      done_q;
  logic                         pick_valid_q;
  logic [6:0]                   pick_slot_q;

  // ------------------------------------------------------------------------
  // C0: merge decrements per slot
  // ------------------------------------------------------------------------

  logic [3:0][MAX_SLOTS-1:0]    retire_hit;
  logic [MAX_SLOTS-1:0]         load_hit;
  logic [PARENT_SLOTS-1:0][2:0] decrement;
  logic [PARENT_SLOTS-1:0][6:0] count_next;
  logic [PARENT_SLOTS-1:0]      reaches_zero;
  logic [PARENT_SLOTS-1:0]      underflow;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      retire_hit[lane] = MAX_SLOTS'(retire_valid[lane]) << retire_slot[lane];
    end
    load_hit = MAX_SLOTS'(load_valid) << load_slot;
  end

  always_comb begin
    for (int s = 0; s < PARENT_SLOTS; s++) begin
      decrement[s]    = 3'(retire_hit[0][s]) + 3'(retire_hit[1][s]) + 3'(retire_hit[2][s]) + 3'(retire_hit[3][s]);
      count_next[s]   = count_q[s] - 7'(decrement[s]);
      reaches_zero[s] = (decrement[s] != 3'd0) && (count_q[s] == 7'(decrement[s]));
      underflow[s]    = count_q[s] < 7'(decrement[s]);
    end
  end

  // ------------------------------------------------------------------------
  // C1: round-robin pick of one done slot
  // ------------------------------------------------------------------------

  // The slot held in the pick register is masked out of the search until its
  // done flag clears one edge later, which keeps the clear off the search path.
  logic [MAX_SLOTS-1:0] pick_hit;
  logic [15:0]          group_after;
  logic [15:0]          group_same;
  logic [7:0]           index_after;
  logic [MAX_SLOTS-1:0] after_pick;
  logic [MAX_SLOTS-1:0] candidates;
  logic [7:0]           first_after;
  logic [7:0]           first_any;
  logic                 pick_load;

  always_comb begin
    pick_hit = MAX_SLOTS'(pick_valid_q) << pick_slot_q;
    for (int g = 0; g < 16; g++) begin
      group_after[g] = 4'(g) > pick_slot_q[6:3];
      group_same[g]  = 4'(g) == pick_slot_q[6:3];
    end
    for (int i = 0; i < 8; i++) begin
      index_after[i] = 3'(i) > pick_slot_q[2:0];
    end
    for (int s = 0; s < MAX_SLOTS; s++) begin
      after_pick[s] = group_after[s / 8] || (group_same[s / 8] && index_after[s % 8]);
    end
    candidates  = MAX_SLOTS'(done_q) & ~pick_hit;
    first_after = lowest_one(candidates & after_pick);
    first_any   = lowest_one(candidates);
  end

  assign pick_load = !pick_valid_q || pick_take;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      count_q      <= '0;
      done_q       <= '0;
      pick_valid_q <= 1'b0;
      pick_slot_q  <= 7'(PARENT_SLOTS - 1);
    end else begin
      for (int s = 0; s < PARENT_SLOTS; s++) begin
        if (load_hit[s]) begin
          count_q[s] <= (load_status != 2'b00) ? 7'(load_status) : load_count;
          done_q[s]  <= load_status != 2'b00;
        end else begin
          count_q[s] <= count_next[s];
          if (reaches_zero[s]) begin
            done_q[s] <= 1'b1;
          end else if (pick_hit[s]) begin
            done_q[s] <= 1'b0;
          end
        end
      end
      if (pick_load) begin
        pick_valid_q <= first_any[7];
        if (first_any[7]) begin
          pick_slot_q <= first_after[7] ? first_after[6:0] : first_any[6:0];
        end
      end
    end
  end

  assign pick_valid  = pick_valid_q;
  assign pick_slot   = pick_slot_q;
  assign pick_status = count_q[pick_slot_q][1:0];

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (underflow == '0);
    end
  end

endmodule
