// ==========================================================================
// rsj_splitter.sv: sub-request forming, issue slot and plane requests
// ==========================================================================

module rsj_splitter
  import rsj_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Next read from the intake
  input  logic             read_valid,
  output logic             read_ready,
  input  logic [51:0]      read_remote,
  input  logic [51:0]      read_host,
  input  logic [17:0]      read_length_less,
  input  logic [16:0]      read_queue_pair,
  input  logic [6:0]       read_slot,

  // Reissue from the walker
  input  logic             walker_valid,
  input  subrequest_t      walker_request,
  output logic             walker_taken,

  // Plane state and limits
  input  logic [3:0]       plane_enable,
  input  logic [3:0]       fenced,
  input  logic [3:0][7:0]  generation,
  input  logic [3:0]       tag_free,
  input  logic [3:0][6:0]  free_tag,
  input  logic [3:0][7:0]  read_count,
  input  logic [3:0][7:0]  read_limit,
  input  logic [3:0][16:0] beat_room,

  // Issue towards tag tables and scoreboards
  output logic [3:0]       issue_plane,
  output logic             issue_walker,
  output logic [7:0]       splitter_beats,
  output logic [3:0]       sb_write,
  output logic [3:0][6:0]  sb_write_address,
  output logic [3:0][63:0] sb_write_data,

  // Plane request ports
  output logic [3:0]       req_valid,
  input  logic [3:0]       req_ready,
  output logic [3:0][95:0] req_data,

  // Status
  output logic [3:0]       request_empty,
  output logic             busy
);

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ------------------------------------------------------------------------
  // Current read
  // ------------------------------------------------------------------------

  logic        current_valid_q;
  logic [51:0] current_remote;
  logic [51:0] current_host;
  logic [17:0] current_rest_less;
  logic [16:0] current_queue_pair;
  logic [6:0]  current_slot;

  logic        current_last;
  subrequest_t formed;

  // S0: next sub-request of the current read
  always_comb begin
    current_last            = current_rest_less[17:12] == 6'd0;
    formed.queue_pair       = current_queue_pair;
    formed.slot             = current_slot;
    formed.byte_count       = current_last ? current_rest_less[11:0] : 12'hFFF;
    formed.beats            = beats_of(formed.byte_count);
    formed.host_address     = current_host;
    formed.remote_address   = current_remote;
  end

  // ------------------------------------------------------------------------
  // S0 register with tail entry
  // ------------------------------------------------------------------------

  logic        head_valid_q;
  logic        tail_valid_q;
  subrequest_t head_q;
  subrequest_t tail_q;

  logic        form_push;
  logic        current_load;
  logic        splitter_issue;
  logic        head_load;
  logic        tail_load;

  assign form_push    = current_valid_q && !tail_valid_q;
  assign current_load = !current_valid_q || (form_push && current_last);
  assign read_ready   = current_load;
  assign head_load    = (tail_valid_q && splitter_issue) || (form_push && (!head_valid_q || splitter_issue));
  assign tail_load    = form_push && head_valid_q && !splitter_issue;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      current_valid_q <= 1'b0;
      head_valid_q    <= 1'b0;
      tail_valid_q    <= 1'b0;
    end else begin
      if (current_load) begin
        current_valid_q <= read_valid;
      end
      if (head_load) begin
        head_valid_q <= 1'b1;
      end else if (splitter_issue) begin
        head_valid_q <= 1'b0;
      end
      if (tail_load) begin
        tail_valid_q <= 1'b1;
      end else if (splitter_issue) begin
        tail_valid_q <= 1'b0;
      end
    end
  end

  logic current_clk;
  logic head_clk;
  logic tail_clk;

  rsj_clock_gate u_gate_current (
    .clk       (clk),
    .enable    (form_push || (current_load && read_valid)),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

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

  // Step by 4096 bytes, or take the next read after the last sub-request
  always_ff @(posedge current_clk) begin
    if (current_load) begin
      current_remote     <= read_remote;
      current_host       <= read_host;
      current_rest_less  <= read_length_less;
      current_queue_pair <= read_queue_pair;
      current_slot       <= read_slot;
    end else begin
      current_remote[51:12]    <= current_remote[51:12] + 40'd1;
      current_host[51:12]      <= current_host[51:12] + 40'd1;
      current_rest_less[17:12] <= current_rest_less[17:12] - 6'd1;
    end
  end

  always_ff @(posedge head_clk) begin
    head_q <= (tail_valid_q && splitter_issue) ? tail_q : formed;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= formed;
  end

  // ------------------------------------------------------------------------
  // S1: plane choice, walker first
  // ------------------------------------------------------------------------

  logic [3:0]  request_room;
  logic        issue;
  logic [16:0] chosen_queue_pair;
  logic [6:0]  chosen_slot;
  logic [11:0] chosen_byte_count;
  logic [51:0] chosen_host;
  logic [51:0] chosen_remote;

  rsj_plane_select u_plane_select (
    .clk            (clk),
    .rst            (rst),
    .walker_valid   (walker_valid),
    .walker_beats   (walker_request.beats),
    .splitter_valid (head_valid_q),
    .splitter_beats (head_q.beats),
    .plane_enable   (plane_enable),
    .fenced         (fenced),
    .request_room   (request_room),
    .tag_free       (tag_free),
    .read_count     (read_count),
    .read_limit     (read_limit),
    .beat_room      (beat_room),
    .issue          (issue),
    .issue_walker   (issue_walker),
    .issue_plane    (issue_plane)
  );

  assign chosen_queue_pair = issue_walker ? walker_request.queue_pair : head_q.queue_pair;
  assign chosen_slot       = issue_walker ? walker_request.slot : head_q.slot;
  assign chosen_byte_count = issue_walker ? walker_request.byte_count : head_q.byte_count;
  assign chosen_host       = issue_walker ? walker_request.host_address : head_q.host_address;
  assign chosen_remote     = issue_walker ? walker_request.remote_address : head_q.remote_address;
  assign walker_taken   = issue && issue_walker;
  assign splitter_issue = issue && !issue_walker;
  assign splitter_beats = head_q.beats;

  // Scoreboard entry of the new tag
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      sb_write[p]         = issue_plane[p];
      sb_write_address[p] = free_tag[p];
      sb_write_data[p]    = {generation[p][4:0], chosen_slot, chosen_host};
    end
  end

  // ------------------------------------------------------------------------
  // S2: plane request registers
  // ------------------------------------------------------------------------

  // A fence withdraws whatever the plane's register holds. The walker
  // reissues it because its tag becomes pending at the drain.
  logic [3:0] request_busy;

  for (genvar p = 0; p < PLANES; p++) begin : gen_request
    logic        plane_head_valid_q;
    logic        plane_tail_valid_q;
    logic [95:0] plane_head_q;
    logic [95:0] plane_tail_q;
    logic [95:0] entry;
    logic        pop;
    logic        plane_head_load;
    logic        plane_tail_load;
    logic        plane_head_clk;
    logic        plane_tail_clk;

    assign entry           = {chosen_queue_pair, generation[p], free_tag[p], chosen_byte_count, chosen_remote};
    assign pop             = req_valid[p] && req_ready[p];
    assign plane_head_load = (plane_tail_valid_q && pop) || (issue_plane[p] && (!plane_head_valid_q || pop));
    assign plane_tail_load = issue_plane[p] && plane_head_valid_q && !pop;

    always_ff @(posedge clk) begin
      if (rst_q || fenced[p]) begin
        plane_head_valid_q <= 1'b0;
        plane_tail_valid_q <= 1'b0;
      end else begin
        if (plane_head_load) begin
          plane_head_valid_q <= 1'b1;
        end else if (pop) begin
          plane_head_valid_q <= 1'b0;
        end
        if (plane_tail_load) begin
          plane_tail_valid_q <= 1'b1;
        end else if (pop) begin
          plane_tail_valid_q <= 1'b0;
        end
      end
    end

    rsj_clock_gate u_gate_head (
      .clk       (clk),
      .enable    (plane_head_load),
      .scan_en   (scan_en),
      .gated_clk (plane_head_clk)
    );

    rsj_clock_gate u_gate_tail (
      .clk       (clk),
      .enable    (plane_tail_load),
      .scan_en   (scan_en),
      .gated_clk (plane_tail_clk)
    );

    always_ff @(posedge plane_head_clk) begin
      plane_head_q <= (plane_tail_valid_q && pop) ? plane_tail_q : entry;
    end

    always_ff @(posedge plane_tail_clk) begin
      plane_tail_q <= entry;
    end

    assign req_valid[p]     = plane_head_valid_q && !fenced[p] && !rst_q;
    assign req_data[p]      = plane_head_q;
    assign request_room[p]  = !plane_tail_valid_q;
    assign request_empty[p] = !plane_head_valid_q && !plane_tail_valid_q;
    assign request_busy[p]  = plane_head_valid_q || plane_tail_valid_q;
  end

  assign busy = current_valid_q || head_valid_q || (request_busy != 4'd0);

endmodule
