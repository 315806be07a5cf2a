// ==========================================================================
// rsj_completion.sv: context read, completion port and slot release
// ==========================================================================

module rsj_completion (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Done slot from the counter file
  input  logic        pick_valid,
  input  logic [6:0]  pick_slot,
  input  logic [1:0]  pick_status,
  output logic        pick_take,

  // Parent store word 3
  output logic        ps_read,
  output logic [6:0]  ps_address,
  input  logic [61:0] ps_context,

  // Completion port
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [63:0] cpl_data,

  // Slot release
  output logic        release_valid,
  output logic [6:0]  release_slot,

  // Status and events
  output logic        busy,
  output logic        event_completion,
  output logic        event_error
);

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ------------------------------------------------------------------------
  // C2: context read
  // ------------------------------------------------------------------------

  // The macro keeps its read data until the next read, so the data of one
  // completion waits there until the completion register has room.
  logic       data_valid_q;
  logic [6:0] data_slot_q;
  logic [1:0] data_status_q;
  logic       head_valid_q;
  logic       tail_valid_q;
  logic       consume;

  assign consume    = data_valid_q && !tail_valid_q;
  assign pick_take  = pick_valid && (!data_valid_q || consume);
  assign ps_read    = pick_take;
  assign ps_address = pick_slot;

  always_ff @(posedge clk) begin
    if (pick_take) begin
      data_slot_q   <= pick_slot;
      data_status_q <= pick_status;
    end
  end

  // ------------------------------------------------------------------------
  // C3: completion register with tail entry
  // ------------------------------------------------------------------------

  logic [70:0] entry;
  logic [70:0] head_q;
  logic [70:0] tail_q;
  logic        pop;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;
  logic        release_q;
  logic [6:0]  release_slot_q;
  logic        error_q;

  assign entry     = {data_slot_q, data_status_q, ps_context};
  assign cpl_valid = head_valid_q && !rst_q;
  assign pop       = cpl_valid && cpl_ready;
  assign head_load = (tail_valid_q && pop) || (consume && (!head_valid_q || pop));
  assign tail_load = consume && head_valid_q && !pop;

  rsj_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  rsj_clock_gate u_gate_tail (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= (tail_valid_q && pop) ? tail_q : entry;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= entry;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      data_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      release_q    <= 1'b0;
      error_q      <= 1'b0;
    end else begin
      data_valid_q <= pick_take || (data_valid_q && !consume);
      if (head_load) begin
        head_valid_q <= 1'b1;
      end else if (pop) begin
        head_valid_q <= 1'b0;
      end
      if (tail_load) begin
        tail_valid_q <= 1'b1;
      end else if (pop) begin
        tail_valid_q <= 1'b0;
      end
      release_q    <= pop;
      error_q      <= pop && (head_q[63:62] != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      release_slot_q <= head_q[70:64];
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign cpl_data         = head_q[63:0];
  assign release_valid    = release_q;
  assign release_slot     = release_slot_q;
  assign busy             = data_valid_q || head_valid_q || tail_valid_q || release_q;
  assign event_completion = release_q;
  assign event_error      = error_q;

endmodule
