// ==========================================================================
// rsj_joiner_lane.sv: response pipeline from plane port to host port
// ==========================================================================

module rsj_joiner_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bist_active,

  // Plane response port
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [26:0]  rsp_hdr,
  input  logic [255:0] rsp_data,

  // Host write port
  output logic         hw_valid,
  input  logic         hw_ready,
  output logic [51:0]  hw_addr,
  output logic [255:0] hw_data,
  output logic [31:0]  hw_strb,

  // Plane state
  input  logic         fenced,
  input  logic [7:0]   generation,

  // Tag table
  output logic [6:0]   check_tag,
  input  logic         check_outstanding,
  output logic [6:0]   count_tag,
  output logic         count_commit,
  input  logic         count_final,
  output logic         retire_valid,
  output logic [6:0]   retire_tag,
  output logic [6:0]   retire_slot,

  // Scoreboard read port
  output logic         sb_read_enable,
  output logic [6:0]   sb_read_address,
  input  logic [63:0]  sb_read_data,
  input  logic         sb_steal,
  output logic         sb_held,

  // Status and events
  output logic         busy_past_check,
  output logic         busy,
  output logic         event_write,
  output logic         event_drop
);

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ------------------------------------------------------------------------
  // Control state
  // ------------------------------------------------------------------------

  logic       ready_q;
  logic       skid_write_q;
  logic       skid_read_q;
  logic [1:0] skid_count_q;
  logic       j0_valid_q;
  logic       j1_live_q;
  logic       j1_token_q;
  logic       j2_valid_q;
  logic       head_valid_q;
  logic       tail_valid_q;
  logic       retire_q;
  logic       write_event_q;
  logic       drop_event_q;

  // ------------------------------------------------------------------------
  // Payload registers
  // ------------------------------------------------------------------------


  logic [255:0]      j0_data;
  logic [6:0]        j0_tag;
  logic [7:0]        j0_generation;
  logic [6:0]        j0_beat;
  logic [4:0]        j0_bytes;

  logic [255:0]      j1_data;
  logic [6:0]        j1_tag;
  logic [4:0]        j1_generation;
  logic [6:0]        j1_beat;
  logic [4:0]        j1_bytes;

  logic [255:0]      j2_data;
  logic [51:0]       j2_host;
  logic [6:0]        j2_tag;
  logic [6:0]        j2_slot;
  logic [6:0]        j2_beat;
  logic [4:0]        j2_bytes;
  logic              j2_final;

  logic [255:0]      head_data;
  logic [51:0]       head_addr;
  logic [31:1]       head_strb;
  logic [6:0]        head_tag;
  logic [6:0]        head_slot;
  logic              head_final;

  logic [255:0]      tail_data;
  logic [51:0]       tail_addr;
  logic [31:1]       tail_strb;
  logic [6:0]        tail_tag;
  logic [6:0]        tail_slot;
  logic              tail_final;

  logic [6:0]        retire_tag_q;
  logic [6:0]        retire_slot_q;

  // ------------------------------------------------------------------------
  // Handshakes and stage moves
  // ------------------------------------------------------------------------

  // The lane stalls on the registered tail flag of the host register, so J2
  // never pushes into a full host register and J1 keeps its count update.
  logic stall;
  logic hold;
  logic rsp_accept;
  logic skid_pop;
  logic j0_move;
  logic j0_load;
  logic j0_pass;
  logic j1_move;
  logic j1_match;
  logic j1_pass;
  logic j2_push;
  logic host_pop;
  logic head_load;
  logic tail_load;

  assign stall      = tail_valid_q;
  assign hold       = stall || sb_steal;
  assign rsp_ready  = ready_q && !rst_q && !bist_active;
  assign rsp_accept = rsp_valid && rsp_ready;

  assign j0_move    = j0_valid_q && !hold;
  assign j0_load    = !j0_valid_q || j0_move;
  assign skid_pop   = (skid_count_q != 2'd0) && j0_load;
  assign j0_pass    = !fenced && check_outstanding && (j0_generation == generation);

  assign j1_move    = !stall;
  assign j1_match   = sb_read_data[63:59] == j1_generation;
  assign j1_pass    = j1_live_q && j1_match;

  assign j2_push    = j2_valid_q && !stall;
  assign hw_valid   = head_valid_q && !rst_q;
  assign host_pop   = hw_valid && hw_ready;
  assign head_load  = (tail_valid_q && host_pop) || (j2_push && (!head_valid_q || host_pop));
  assign tail_load  = j2_push && head_valid_q && !host_pop;

  // ------------------------------------------------------------------------
  // Tag table and scoreboard
  // ------------------------------------------------------------------------

  assign check_tag       = j0_tag;
  assign count_tag       = j1_tag;
  assign count_commit    = j1_pass && j1_move;
  assign sb_read_enable  = j0_move && j0_pass;
  assign sb_read_address = j0_tag;
  assign sb_held         = j1_live_q && stall;

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------

  logic [1:0] skid_count_next;

  assign skid_count_next = skid_count_q + 2'(rsp_accept) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ready_q       <= 1'b0;
      skid_write_q  <= 1'b0;
      skid_read_q   <= 1'b0;
      skid_count_q  <= 2'd0;
      j0_valid_q    <= 1'b0;
      j1_live_q     <= 1'b0;
      j1_token_q    <= 1'b0;
      j2_valid_q    <= 1'b0;
      head_valid_q  <= 1'b0;
      tail_valid_q  <= 1'b0;
      retire_q      <= 1'b0;
      write_event_q <= 1'b0;
      drop_event_q  <= 1'b0;
    end else begin

      // Input skid
      ready_q      <= skid_count_next != 2'd2;
      skid_count_q <= skid_count_next;
      if (rsp_accept) begin
        skid_write_q <= !skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= !skid_read_q;
      end

      // J0
      if (j0_load) begin
        j0_valid_q <= skid_count_q != 2'd0;
      end

      // J1
      if (j1_move) begin
        j1_live_q  <= j0_move && j0_pass;
        j1_token_q <= j0_move && !j0_pass;
      end

      // J2
      if (j1_move) begin
        j2_valid_q <= j1_pass;
      end

      // J3 host register and its tail
      if (head_load) begin
        head_valid_q <= 1'b1;
      end else if (host_pop) begin
        head_valid_q <= 1'b0;
      end
      if (tail_load) begin
        tail_valid_q <= 1'b1;
      end else if (host_pop) begin
        tail_valid_q <= 1'b0;
      end

      // Retirement and events
      retire_q      <= host_pop && head_final;
      write_event_q <= host_pop;
      drop_event_q  <= j1_move && (j1_token_q || (j1_live_q && !j1_match));
    end
  end

  always_ff @(posedge clk) begin
    if (host_pop) begin
      retire_tag_q  <= head_tag;
      retire_slot_q <= head_slot;
    end
  end

  // ------------------------------------------------------------------------
  // Input skid entries
  // ------------------------------------------------------------------------

  for (genvar k = 0; k < 2; k++) begin : gen_skid
    logic         gated_clk;
    logic [255:0] data_q;
    logic [26:0]  hdr_q;

    rsj_clock_gate u_gate (
      .clk       (clk),
      .enable    (rsp_accept && (skid_write_q == 1'(k))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= rsp_data;
      hdr_q  <= rsp_hdr;
    end
  end

  // ------------------------------------------------------------------------
  // J0: beat checks and scoreboard address
  // ------------------------------------------------------------------------

  logic j0_clk;

  rsj_clock_gate u_gate_j0 (
    .clk       (clk),
    .enable    (skid_pop),
    .scan_en   (scan_en),
    .gated_clk (j0_clk)
  );

  logic [255:0] skid_head_data;
  logic [26:0]  skid_head_hdr;

  assign skid_head_data = skid_read_q ? gen_skid[1].data_q : gen_skid[0].data_q;
  assign skid_head_hdr  = skid_read_q ? gen_skid[1].hdr_q : gen_skid[0].hdr_q;

  always_ff @(posedge j0_clk) begin
    j0_data       <= skid_head_data;
    j0_tag        <= skid_head_hdr[6:0];
    j0_generation <= skid_head_hdr[14:7];
    j0_beat       <= skid_head_hdr[21:15];
    j0_bytes      <= skid_head_hdr[26:22];
  end

  // ------------------------------------------------------------------------
  // J1: stored generation and remaining count
  // ------------------------------------------------------------------------

  logic j1_clk;

  rsj_clock_gate u_gate_j1 (
    .clk       (clk),
    .enable    (sb_read_enable),
    .scan_en   (scan_en),
    .gated_clk (j1_clk)
  );

  always_ff @(posedge j1_clk) begin
    j1_data       <= j0_data;
    j1_tag        <= j0_tag;
    j1_generation <= j0_generation[4:0];
    j1_beat       <= j0_beat;
    j1_bytes      <= j0_bytes;
  end

  // ------------------------------------------------------------------------
  // J2: host address and strobes
  // ------------------------------------------------------------------------

  logic j2_clk;

  rsj_clock_gate u_gate_j2 (
    .clk       (clk),
    .enable    (j1_move && j1_pass),
    .scan_en   (scan_en),
    .gated_clk (j2_clk)
  );

  always_ff @(posedge j2_clk) begin
    j2_data  <= j1_data;
    j2_host  <= sb_read_data[51:0];
    j2_slot  <= sb_read_data[58:52];
    j2_tag   <= j1_tag;
    j2_beat  <= j1_beat;
    j2_bytes <= j1_bytes;
    j2_final <= count_final;
  end

  // Every beat writes its first byte, so strobe 0 is a constant and has no
  // register.
  logic [51:0] j2_addr;
  logic [31:1] j2_strb;

  always_comb begin
    j2_addr = j2_host + {40'd0, j2_beat, 5'd0};
    for (int i = 1; i < 32; i++) begin
      j2_strb[i] = 5'(i) <= j2_bytes;
    end
  end

  // ------------------------------------------------------------------------
  // J3: host write register with tail entry
  // ------------------------------------------------------------------------

  logic head_clk;
  logic tail_clk;
  logic head_from_tail;

  assign head_from_tail = tail_valid_q && host_pop;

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
    if (head_from_tail) begin
      head_data  <= tail_data;
      head_addr  <= tail_addr;
      head_strb  <= tail_strb;
      head_tag   <= tail_tag;
      head_slot  <= tail_slot;
      head_final <= tail_final;
    end else begin
      head_data  <= j2_data;
      head_addr  <= j2_addr;
      head_strb  <= j2_strb;
      head_tag   <= j2_tag;
      head_slot  <= j2_slot;
      head_final <= j2_final;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data  <= j2_data;
    tail_addr  <= j2_addr;
    tail_strb  <= j2_strb;
    tail_tag   <= j2_tag;
    tail_slot  <= j2_slot;
    tail_final <= j2_final;
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign hw_addr         = head_addr;
  assign hw_data         = head_data;
  assign hw_strb         = {head_strb, 1'b1};
  assign retire_valid    = retire_q;
  assign retire_tag      = retire_tag_q;
  assign retire_slot     = retire_slot_q;
  assign event_write     = write_event_q;
  assign event_drop      = drop_event_q;
  assign busy_past_check = j1_live_q || j2_valid_q || head_valid_q || tail_valid_q || retire_q;
  assign busy            = busy_past_check || j1_token_q || j0_valid_q || (skid_count_q != 2'd0);

endmodule
