// ==========================================================================
// rsj_tb.sv: self-checking top-level testbench of rsj
// ==========================================================================

`timescale 1ns/1ps

module rsj_tb;
  import rsj_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name;
  int          seed;
  real         core_period;
  real         fabric_period;
  real         watchdog_ns;
  int          error_count;
  int          error_printed;
  bit          expect_bist_fail;

  longint      random_state;

  function automatic int unsigned urand();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40:9];
  endfunction

  function automatic int urange(input int low, input int high);
    return low + int'(urand() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (urand() % 100) < percent;
  endfunction

  function automatic logic [63:0] urand64();
    return {urand(), urand()};
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  real  last_core_edge_ns;
  real  last_fabric_edge_ns;

  initial begin
    core_clk          = 1'b0;
    fabric_clk        = 1'b0;
    core_rst_n        = 1'b0;
    fabric_rst_n      = 1'b0;
    last_core_edge_ns = -1.0;
    last_fabric_edge_ns = -1.0;
    core_period       = 1.111;
    fabric_period     = 2.0;
    void'($value$plusargs("period_ns=%f", core_period));
  end

  // The high phase is rounded to the picosecond and the low phase takes the
  // rest, so the period stays exact at 1 ps resolution.
  initial begin
    real high_ns;
    real low_ns;

    #0.001;
    high_ns = $floor(core_period * 500.0 + 0.5) / 1000.0;
    low_ns  = core_period - high_ns;
    forever begin
      #(low_ns);
      last_core_edge_ns = $realtime;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.313;
    forever begin
      #(fabric_period / 2.0);
      last_fabric_edge_ns = $realtime;
      fabric_clk = 1'b1;
      #(fabric_period / 2.0);
      fabric_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] desc_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;

  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [95:0]  req_data [4];
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready;
  logic [31:0]  rsp_hdr [4];
  logic [255:0] rsp_data [4];

  logic [3:0]   hw_valid;
  logic [3:0]   hw_ready;
  logic [51:0]  hw_addr [4];
  logic [255:0] hw_data [4];
  logic [31:0]  hw_strb [4];

  logic [3:0]   plane_down;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_mode_drive;
  logic [15:0]  scan_core_out;
  logic [1:0]   scan_fabric_out;

  initial begin
    scan_mode_drive = 1'b0;
  end

  // One slave on the bus, so the bus ready is the slave's own.
  assign ahb_hready = ahb_hreadyout;

  rsj dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .pl0_req_valid   (req_valid[0]),
    .pl0_req_ready   (req_ready[0]),
    .pl0_req_data    (req_data[0]),
    .pl0_rsp_valid   (rsp_valid[0]),
    .pl0_rsp_ready   (rsp_ready[0]),
    .pl0_rsp_hdr     (rsp_hdr[0]),
    .pl0_rsp_data    (rsp_data[0]),
    .pl1_req_valid   (req_valid[1]),
    .pl1_req_ready   (req_ready[1]),
    .pl1_req_data    (req_data[1]),
    .pl1_rsp_valid   (rsp_valid[1]),
    .pl1_rsp_ready   (rsp_ready[1]),
    .pl1_rsp_hdr     (rsp_hdr[1]),
    .pl1_rsp_data    (rsp_data[1]),
    .pl2_req_valid   (req_valid[2]),
    .pl2_req_ready   (req_ready[2]),
    .pl2_req_data    (req_data[2]),
    .pl2_rsp_valid   (rsp_valid[2]),
    .pl2_rsp_ready   (rsp_ready[2]),
    .pl2_rsp_hdr     (rsp_hdr[2]),
    .pl2_rsp_data    (rsp_data[2]),
    .pl3_req_valid   (req_valid[3]),
    .pl3_req_ready   (req_ready[3]),
    .pl3_req_data    (req_data[3]),
    .pl3_rsp_valid   (rsp_valid[3]),
    .pl3_rsp_ready   (rsp_ready[3]),
    .pl3_rsp_hdr     (rsp_hdr[3]),
    .pl3_rsp_data    (rsp_data[3]),
    .hw0_valid       (hw_valid[0]),
    .hw0_ready       (hw_ready[0]),
    .hw0_addr        (hw_addr[0]),
    .hw0_data        (hw_data[0]),
    .hw0_strb        (hw_strb[0]),
    .hw1_valid       (hw_valid[1]),
    .hw1_ready       (hw_ready[1]),
    .hw1_addr        (hw_addr[1]),
    .hw1_data        (hw_data[1]),
    .hw1_strb        (hw_strb[1]),
    .hw2_valid       (hw_valid[2]),
    .hw2_ready       (hw_ready[2]),
    .hw2_addr        (hw_addr[2]),
    .hw2_data        (hw_data[2]),
    .hw2_strb        (hw_strb[2]),
    .hw3_valid       (hw_valid[3]),
    .hw3_ready       (hw_ready[3]),
    .hw3_addr        (hw_addr[3]),
    .hw3_data        (hw_data[3]),
    .hw3_strb        (hw_strb[3]),
    .plane_down      (plane_down),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode_drive),
    .scan_core_in    (16'h0000),
    .scan_core_out   (scan_core_out),
    .scan_fabric_in  (2'b00),
    .scan_fabric_out (scan_fabric_out)
  );

  // ==========================================================================
  // Plane models
  // ==========================================================================

  int  plane_round_trip [4];
  int  plane_order      [4];
  int  plane_req_mode   [4];
  int  plane_idle_pct   [4];
  bit  plane_hold       [4];
  bit  plane_lose       [4];
  bit  plane_release    [4];
  bit  plane_flush      [4];
  int  plane_seed       [4];
  bit  flat_data;

  initial begin
    flat_data = 0;
    for (int n = 0; n < 4; n++) begin
      plane_round_trip[n] = 64;
      plane_order[n]      = 0;
      plane_req_mode[n]   = 0;
      plane_idle_pct[n]   = 0;
      plane_hold[n]       = 0;
      plane_lose[n]       = 0;
      plane_release[n]    = 0;
      plane_flush[n]      = 0;
      plane_seed[n]       = 1 + n;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_plane
    rsj_tb_plane u_plane (
      .clk            (core_clk),
      .seed           (plane_seed[n]),
      .round_trip     (plane_round_trip[n]),
      .order_mode     (plane_order[n]),
      .req_ready_mode (plane_req_mode[n]),
      .rsp_idle_pct   (plane_idle_pct[n]),
      .flat_data      (flat_data),
      .lose_toggle    (plane_lose[n]),
      .hold_on_lose   (plane_hold[n]),
      .release_toggle (plane_release[n]),
      .flush_toggle   (plane_flush[n]),
      .req_valid      (req_valid[n]),
      .req_ready      (req_ready[n]),
      .req_data       (req_data[n]),
      .rsp_valid      (rsp_valid[n]),
      .rsp_ready      (rsp_ready[n]),
      .rsp_hdr        (rsp_hdr[n]),
      .rsp_data       (rsp_data[n])
    );
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint edge_count;

  function automatic void fail(input string message);
    error_count++;
    if (error_printed < 40) begin
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, edge_count, message);
      error_printed++;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.3f ns cycle %0d: %s", $realtime, edge_count, message);
  endfunction

  // ==========================================================================
  // Descriptor source, host sinks and completion sink
  // ==========================================================================

  typedef struct {
    logic [255:0] data;
    int           file_index;
  } desc_entry_t;

  desc_entry_t desc_pending [$];
  int          desc_file_index;
  int          desc_gap_pct;
  bit          desc_from_queue;
  int          hw_ready_mode [4];
  int          hw_stall_left [4];
  int          cpl_ready_mode;
  int          cpl_stall_left;

  initial begin
    desc_valid      = 1'b0;
    desc_data       = '0;
    desc_gap_pct    = 0;
    desc_file_index = -1;
    desc_from_queue = 0;
    cpl_ready       = 1'b0;
    cpl_ready_mode  = 0;
    cpl_stall_left  = 0;
    hw_ready        = 4'h0;
    plane_down      = 4'h0;
    for (int n = 0; n < 4; n++) begin
      hw_ready_mode[n] = 0;
      hw_stall_left[n] = 0;
    end
  end

  always @(posedge core_clk) begin
    bit presenting;

    presenting = desc_valid;
    if (desc_valid && desc_ready) begin
      if (desc_from_queue && desc_pending.size() > 0) begin
        void'(desc_pending.pop_front());
      end
      presenting      = 0;
      desc_from_queue = 0;
    end
    if (!presenting) begin
      if (desc_pending.size() > 0 && !(desc_gap_pct > 0 && chance(desc_gap_pct))) begin
        desc_valid      <= 1'b1;
        desc_data       <= desc_pending[0].data;
        desc_file_index <= desc_pending[0].file_index;
        desc_from_queue = 1;
      end
      else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // Ready modes: 0 always high, 1 random, 2 random with long low periods,
  // 3 held low, 4 high until one transfer and then held low
  function automatic bit next_ready(input int mode, inout int stall_left);
    case (mode)
      0: return 1'b1;
      1: return chance(55);
      3: return 1'b0;
      4: return 1'b1;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (chance(2)) begin
          stall_left = urange(30, 250);
          return 1'b0;
        end
        return chance(75);
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      hw_ready[n] <= next_ready(hw_ready_mode[n], hw_stall_left[n]);
    end
    if (cpl_ready_mode == 4 && cpl_valid && cpl_ready) begin
      cpl_ready_mode = 3;
    end
    cpl_ready <= next_ready(cpl_ready_mode, cpl_stall_left);
  end

  // ==========================================================================
  // Checker state
  // ==========================================================================

  localparam int READ_LIVE = 0;
  localparam int READ_DONE = 1;
  localparam int READ_LOST = 2;

  localparam int BEAT_WRITE = 0;
  localparam int BEAT_MAYBE = 1;
  localparam int BEAT_DROP  = 2;

  typedef struct {
    logic [63:0] host;
    logic [31:0] length;
    logic [63:0] remote;
    logic [16:0] queue_pair;
    logic [61:0] context_value;
    logic [1:0]  status;
    int          subs;
    int          sub_base;
    int          state;
    longint      accept_edge;
    longint      last_write_edge;
    longint      cpl_seen_edge;
    int          subs_done;
    int          file_index;
  } read_t;

  typedef struct {
    int          read;
    int          k;
    int          plane;
    logic [6:0]  tag;
    logic [7:0]  generation;
    int          beats;
    int          bytes;
    logic [127:0] written;
    int          written_count;
    int          foreign_writes;
    bit          retired;
    bit          counted;
    bit          cut;
    int          cut_fence;
  } copy_t;

  typedef struct {
    int          read;
    int          k;
    longint      position;
    bit          fence_seen;
  } issue_t;

  typedef struct {
    int          read;
    int          k;
    int          copy;
  } lost_t;

  typedef struct {
    int          copy;
    int          beat;
    int          kind;
    longint      accept_edge;
    logic [255:0] data;
    bit          late_reported;
  } lane_t;

  read_t       reads [$];
  copy_t       copies [$];
  bit          sub_done [$];
  int          sub_copy [$];
  logic [127:0] sub_union [$];
  bit          sub_issued [$];
  int          context_map [logic [61:0]][$];
  issue_t      first_issue [$];
  lost_t       lost [$];
  lane_t       lane [4][$];
  int          copy_index [131072];
  int          tag_owner [512];
  longint      issue_sequence;
  int          live_reads;

  // plane state as the bench sees it
  int          fence_count [4];
  bit          plane_fenced [4];
  bit          plane_enable_written [4];
  bit          post_reset_fenced [4];
  longint      fence_edge [4];
  longint      fence_window_end [4];
  longint      withdrawal_edge [4];
  logic [95:0] withdrawn [$];
  longint      fence_activity_until;
  bit          walker_quiet;
  int          fence_epoch;
  int          plane_reads [4];
  int          plane_beats [4];
  int          max_plane_reads [4];
  int          max_plane_beats [4];
  int          check_read_limit [4];
  int          check_beat_limit [4];
  logic [3:0]  control_mirror;
  bit          planes_disabled_since_reset;
  bit          strict_issue_order;
  bit          check_round_robin;
  int          last_issue_plane;
  longint      last_first_sequence [4];
  int          requests_per_plane [4];
  int          big_requests_per_plane [4];

  // walker visit order
  bit          check_walker_order;
  int          walker_pending [4];
  int          walker_last_plane;
  longint      walker_last_edge;
  int          walker_visits;
  string       walker_sequence;

  // Generation of each plane. The bench holds the range before the latest
  // fence and whether that fence's drain kept it, raised it, or may have
  // done either. OUTCOME_LOST marks a drain whose value was taken from the
  // block after a mismatch.
  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_KEEP = 1;
  localparam int OUTCOME_RISE = 2;
  localparam int OUTCOME_LOST = 3;

  int          fence_outcome [4][$];
  int          generation_before_low [4];
  int          generation_before_high [4];
  bit          generation_spent [4];
  bit          plane_returned [4];
  bit          fence_quiet [4];
  bit          fence_quiet_open [4];

  // counts since the last core reset or counter clear
  int          desc_accepted;
  int          cpl_accepted;
  int          cpl_errors;
  int          writes_accepted [4];
  int          beats_accepted [4];
  int          reissues_seen;
  int          withdrawals_seen;
  int          fences_total;

  // reset windows in core and fabric edges
  bit          armed;
  bit          core_rst_sampled;
  longint      core_fall_edge;
  longint      core_rise_edge;
  bit          core_in_reset_window;
  bit          core_must_reset;
  longint      fabric_edge_count;
  bit          fabric_rst_sampled;
  longint      fabric_fall_edge;
  longint      fabric_rise_edge;

  // port history
  logic [3:0]   prev_req_valid;
  logic [3:0]   prev_req_handshake;
  logic [95:0]  prev_req_data [4];
  logic [3:0]   prev_hw_valid;
  logic [3:0]   prev_hw_handshake;
  logic [51:0]  prev_hw_addr [4];
  logic [255:0] prev_hw_data [4];
  logic [31:0]  prev_hw_strb [4];
  longint       hw_present_edge [4];
  longint       last_hw_ready_low [4];
  int           hw_stall_run [4];
  int           hw_ready_run [4];
  logic [3:0]   prev_plane_down;
  bit           prev_cpl_valid;
  bit           prev_cpl_handshake;
  logic [63:0]  prev_cpl_data;
  int           cpl_read;

  // latency and throughput
  int           latency_histogram [16];
  int           latency_max;
  bit           latency_exempt;
  bit           measure_on;
  longint       measure_cycles;
  longint       measure_beats;
  longint       measure_issues;
  longint       measure_completions;
  int           inflight;
  int           max_inflight;
  longint       lifetime_sum;
  longint       lifetime_count;
  int           slots_known;
  int           slot_free_wait;

  // virus toggle figures
  bit           toggle_on;
  longint       toggle_transitions;
  longint       toggle_bits_51_5;
  longint       toggle_full_51_7;
  longint       toggle_cycle_misses;
  longint       toggle_data_bits;
  longint       toggle_data_possible;
  logic [51:0]  toggle_prev_addr [4];
  logic [255:0] toggle_prev_data [4];
  bit           toggle_primed;

  // BIST observation
  longint       last_activity_edge;
  bit           bist_window;

  // beat classes seen at the host ports
  int           beats_written;
  int           fence_beats_written;
  int           fence_beats_dropped;
  int           beats_dropped;
  int           fence_retired;

  // directed expectations
  logic [127:0] directed_expected [0:4095];
  logic [255:0] directed_descriptors [0:4095];
  int           directed_count;
  int           directed_done;

  initial begin
    error_count          = 0;
    error_printed        = 0;
    expect_bist_fail     = 0;
    edge_count           = 0;
    fabric_edge_count    = 0;
    issue_sequence       = 0;
    live_reads           = 0;
    armed                = 0;
    core_rst_sampled     = 1;
    core_fall_edge       = -100;
    core_rise_edge       = -100;
    core_in_reset_window = 0;
    core_must_reset      = 0;
    fabric_rst_sampled   = 1;
    fabric_fall_edge     = -100;
    fabric_rise_edge     = -100;
    fence_activity_until = 0;
    walker_quiet         = 1;
    fence_epoch          = 0;
    control_mirror       = 4'h0;
    planes_disabled_since_reset = 1;
    strict_issue_order   = 0;
    check_round_robin    = 0;
    last_issue_plane     = -1;
    check_walker_order   = 0;
    walker_last_plane    = -1;
    walker_last_edge     = -1;
    walker_visits        = 0;
    walker_sequence      = "";
    latency_max          = 0;
    latency_exempt       = 0;
    measure_on           = 0;
    measure_cycles       = 0;
    measure_beats        = 0;
    measure_issues       = 0;
    measure_completions  = 0;
    inflight             = 0;
    max_inflight         = 0;
    lifetime_sum         = 0;
    lifetime_count       = 0;
    slots_known          = 0;
    slot_free_wait       = 0;
    toggle_on            = 0;
    toggle_transitions   = 0;
    toggle_bits_51_5     = 0;
    toggle_full_51_7     = 0;
    toggle_cycle_misses  = 0;
    toggle_data_bits     = 0;
    toggle_data_possible = 0;
    toggle_primed        = 0;
    last_activity_edge   = 0;
    bist_window          = 0;
    beats_written        = 0;
    fence_beats_written  = 0;
    fence_beats_dropped  = 0;
    beats_dropped        = 0;
    fence_retired        = 0;
    directed_count       = 0;
    directed_done        = 0;
    prev_plane_down      = 4'h0;
    prev_cpl_valid       = 0;
    prev_cpl_handshake   = 0;
    prev_cpl_data        = '0;
    cpl_read             = -1;
    prev_req_valid       = 4'h0;
    prev_req_handshake   = 4'h0;
    prev_hw_valid        = 4'h0;
    prev_hw_handshake    = 4'h0;
    for (int i = 0; i < 16; i++) begin
      latency_histogram[i] = 0;
    end
    for (int i = 0; i < 131072; i++) begin
      copy_index[i] = -1;
    end
    for (int i = 0; i < 512; i++) begin
      tag_owner[i] = -1;
    end
    for (int n = 0; n < 4; n++) begin
      fence_count[n]          = 0;
      walker_pending[n]       = 0;
      generation_before_low[n]  = 0;
      generation_before_high[n] = 0;
      generation_spent[n]     = 0;
      plane_returned[n]       = 0;
      fence_quiet[n]          = 0;
      fence_quiet_open[n]     = 0;
      plane_fenced[n]         = 1;
      plane_enable_written[n] = 0;
      post_reset_fenced[n]    = 1;
      fence_edge[n]           = -1000;
      fence_window_end[n]     = -1000;
      withdrawal_edge[n]      = -1000;
      plane_reads[n]          = 0;
      plane_beats[n]          = 0;
      max_plane_reads[n]      = 0;
      max_plane_beats[n]      = 0;
      check_read_limit[n]     = int'(READ_LIMIT_RESET);
      check_beat_limit[n]     = int'(BEAT_LIMIT_RESET);
      last_first_sequence[n]  = -1;
      requests_per_plane[n]   = 0;
      big_requests_per_plane[n] = 0;
      writes_accepted[n]      = 0;
      beats_accepted[n]       = 0;
      prev_req_data[n]        = '0;
      prev_hw_addr[n]         = '0;
      prev_hw_data[n]         = '0;
      prev_hw_strb[n]         = '0;
      hw_present_edge[n]      = 0;
      last_hw_ready_low[n]    = 0;
      hw_stall_run[n]         = 0;
      hw_ready_run[n]         = 0;
      toggle_prev_addr[n]     = '0;
      toggle_prev_data[n]     = '0;
    end
    desc_accepted    = 0;
    cpl_accepted     = 0;
    cpl_errors       = 0;
    reissues_seen    = 0;
    withdrawals_seen = 0;
    fences_total     = 0;
  end

  // ==========================================================================
  // Checker functions
  // ==========================================================================

  function automatic int copy_key(input int plane, input logic [7:0] generation, input logic [6:0] tag);
    return (plane << 15) | (int'(generation) << 7) | int'(tag);
  endfunction

  function automatic logic [51:0] sub_remote(input int read, input int k);
    return reads[read].remote[51:0] + 52'(SUB_BYTES * k);
  endfunction

  function automatic void accept_descriptor(input logic [255:0] descriptor, input int file_index);
    read_t  entry;
    issue_t issue;
    int     id;

    entry.host            = descriptor[63:0];
    entry.length          = descriptor[95:64];
    entry.remote          = descriptor[159:96];
    entry.queue_pair      = descriptor[176:160];
    entry.context_value   = descriptor[253:192];
    entry.status          = descriptor_status(descriptor);
    entry.subs            = (entry.status == 2'b00) ? sub_count(entry.length) : 0;
    entry.sub_base        = sub_done.size();
    entry.state           = READ_LIVE;
    entry.accept_edge     = edge_count;
    entry.last_write_edge = -1;
    entry.cpl_seen_edge   = -1;
    entry.subs_done       = 0;
    entry.file_index      = file_index;
    id = reads.size();
    reads.push_back(entry);
    for (int k = 0; k < entry.subs; k++) begin
      sub_done.push_back(0);
      sub_copy.push_back(-1);
      sub_union.push_back('0);
      sub_issued.push_back(0);
      issue.read       = id;
      issue.k          = k;
      issue.position   = issue_sequence;
      issue.fence_seen = 0;
      issue_sequence++;
      first_issue.push_back(issue);
    end
    context_map[entry.context_value].push_back(id);
    live_reads++;
    desc_accepted++;
    inflight++;
    if (inflight > max_inflight) begin
      max_inflight = inflight;
    end
  endfunction

  function automatic bit request_matches(input int read, input int k, input logic [95:0] request);
    if (reads[read].state != READ_LIVE) begin
      return 0;
    end
    return request[51:0] == sub_remote(read, k)
        && int'(request[63:52]) == sub_length(reads[read].length, k) - 1
        && request[95:79] == reads[read].queue_pair;
  endfunction

  // --------------------------------------------------------------------------
  // Generations
  // --------------------------------------------------------------------------

  function automatic int latest_outcome(input int plane);
    return (fence_count[plane] > 0) ? fence_outcome[plane][fence_count[plane] - 1] : OUTCOME_KEEP;
  endfunction

  // Range of the generation once the latest drain has ended
  function automatic void generation_range(input int plane, output int low, output int high);
    int outcome;

    outcome = latest_outcome(plane);
    low     = generation_before_low[plane] + ((outcome == OUTCOME_RISE) ? 1 : 0);
    high    = generation_before_high[plane] + ((outcome == OUTCOME_RISE || outcome == OUTCOME_OPEN) ? 1 : 0);
    low     = (low > 255) ? 255 : low;
    high    = (high > 255) ? 255 : high;
  endfunction

  function automatic string range_text(input int low, input int high);
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  // A value seen after the latest drain settles that drain's outcome when
  // the value before the fence is known.
  function automatic void observe_generation(input int plane, input int value, input string what);
    int low;
    int high;
    int last;

    generation_range(plane, low, high);
    last = fence_count[plane] - 1;
    if (value < low || value > high) begin
      fail($sformatf("%s %0d, expected %s", what, value, range_text(low, high)));
      if (last >= 0) begin
        fence_outcome[plane][last] = OUTCOME_LOST;
      end
      generation_before_low[plane]  = value;
      generation_before_high[plane] = value;
      return;
    end
    if (last < 0 || fence_outcome[plane][last] == OUTCOME_KEEP || fence_outcome[plane][last] == OUTCOME_LOST) begin
      generation_before_low[plane]  = value;
      generation_before_high[plane] = value;
      return;
    end
    if (generation_before_low[plane] < value - 1) begin
      generation_before_low[plane] = value - 1;
    end
    if (generation_before_high[plane] > value) begin
      generation_before_high[plane] = value;
    end
    if (fence_outcome[plane][last] == OUTCOME_RISE && value < 255) begin
      generation_before_low[plane]  = value - 1;
      generation_before_high[plane] = value - 1;
    end
    if (fence_outcome[plane][last] == OUTCOME_OPEN && generation_before_low[plane] == generation_before_high[plane]
        && generation_before_low[plane] < 255) begin
      fence_outcome[plane][last] = (value > generation_before_low[plane]) ? OUTCOME_RISE : OUTCOME_KEEP;
    end
  endfunction

  // A tag that became pending at a drain shows that the drain raised the
  // generation, or spent it when it was 255.
  function automatic void prove_rise(input int plane, input int serial, input string what);
    bit at_top;

    if (serial < 0 || serial >= fence_outcome[plane].size()) begin
      return;
    end
    at_top = serial == fence_count[plane] - 1 && generation_before_low[plane] == 255;
    if (fence_outcome[plane][serial] == OUTCOME_KEEP) begin
      if (at_top && plane_returned[plane]) begin
        fail($sformatf("plane %0d returned to service although %s at its fence with generation 255", plane, what));
      end
      else begin
        fail($sformatf("plane %0d: %s at fence %0d, whose drain kept the generation", plane, what, serial + 1));
      end
      fence_outcome[plane][serial] = OUTCOME_LOST;
      return;
    end
    if (fence_outcome[plane][serial] == OUTCOME_OPEN) begin
      fence_outcome[plane][serial] = OUTCOME_RISE;
    end
    if (at_top && fence_outcome[plane][serial] == OUTCOME_RISE) begin
      generation_spent[plane] = 1;
    end
  endfunction

  // At generation 255 a plane in service shows that its drain left nothing
  // pending, since a pending tag would have spent the generation.
  function automatic void note_return(input int plane);
    int last;

    if (plane_returned[plane]) begin
      return;
    end
    plane_returned[plane] = 1;
    last = fence_count[plane] - 1;

    // The drain empties the lane, so a beat from the fence window that is
    // still unwritten was dropped. A reissued copy on this plane has the
    // same addresses and data and would otherwise be matched against it.
    for (int i = lane[plane].size() - 1; i >= 0; i--) begin
      if (lane[plane][i].kind == BEAT_MAYBE) begin
        lane[plane].delete(i);
        fence_beats_dropped++;
      end
    end

    if (generation_spent[plane]) begin
      fail($sformatf("plane %0d returned to service after its generation was spent", plane));
    end
    else if (last >= 0 && fence_outcome[plane][last] == OUTCOME_OPEN && generation_before_low[plane] == 255) begin
      fence_outcome[plane][last] = OUTCOME_KEEP;
    end
  endfunction

  // The drain of a fence that found no tag outstanding, and no read that
  // could bring one before the fence took effect, must keep the generation.
  function automatic void close_quiet_window(input int plane);
    fence_quiet_open[plane] = 0;
    if (!fence_quiet[plane]) begin
      return;
    end
    if (latest_outcome(plane) == OUTCOME_RISE) begin
      fail($sformatf("plane %0d: a tag became pending at fence %0d, which found no tag outstanding", plane, fence_count[plane]));
    end
    else if (latest_outcome(plane) == OUTCOME_OPEN) begin
      fence_outcome[plane][fence_count[plane] - 1] = OUTCOME_KEEP;
    end
  endfunction

  // A fence takes the plane's live copies out of service. They become
  // candidates for the walker, and the plane's counts restart from zero.
  function automatic void begin_fence(input int plane, input longint window_end);
    lost_t entry;
    int    id;
    int    low;
    int    high;

    generation_range(plane, low, high);
    generation_before_low[plane]  = low;
    generation_before_high[plane] = high;
    fence_outcome[plane].push_back(OUTCOME_OPEN);
    plane_returned[plane]   = 0;
    fence_quiet[plane]      = live_reads == 0 || check_read_limit[plane] == 0;
    fence_quiet_open[plane] = 1;

    plane_fenced[plane]         = 1;
    plane_enable_written[plane] = 0;
    fence_count[plane]++;
    fences_total++;
    fence_edge[plane]           = edge_count;
    fence_window_end[plane]     = window_end;
    fence_activity_until        = edge_count + 100000;
    walker_quiet                = 0;
    fence_epoch++;
    control_mirror[plane]       = 1'b0;
    for (int t = 0; t < 128; t++) begin
      id = tag_owner[plane * 128 + t];
      if (id >= 0 && !copies[id].retired && !copies[id].cut) begin
        copies[id].cut       = 1;
        copies[id].cut_fence = fence_count[plane] - 1;
        fence_quiet[plane]   = 0;
        entry.read = copies[id].read;
        entry.k    = copies[id].k;
        entry.copy = id;
        lost.push_back(entry);
      end
    end
    for (int i = 0; i < copies.size(); i++) begin
      if (copies[i].plane == plane) begin
        copies[i].counted = 0;
      end
    end
    plane_reads[plane] = 0;
    plane_beats[plane] = 0;
    foreach (first_issue[i]) begin
      first_issue[i].fence_seen = 1;
    end
  endfunction

  // Everything in flight is forgotten when the core logic enters reset.
  function automatic void core_reset_flush();
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].state == READ_LIVE) begin
        reads[i].state = READ_LOST;
        live_reads--;
      end
    end
    first_issue.delete();
    lost.delete();
    withdrawn.delete();
    for (int n = 0; n < 4; n++) begin
      lane[n].delete();
      fence_count[n]          = 0;
      fence_outcome[n].delete();
      generation_before_low[n]  = 0;
      generation_before_high[n] = 0;
      generation_spent[n]     = 0;
      plane_returned[n]       = 0;
      fence_quiet_open[n]     = 0;
      plane_fenced[n]         = 1;
      plane_enable_written[n] = 0;
      post_reset_fenced[n]    = 1;
      fence_window_end[n]     = -1000;
      plane_reads[n]          = 0;
      plane_beats[n]          = 0;
      check_read_limit[n]     = int'(READ_LIMIT_RESET);
      check_beat_limit[n]     = int'(BEAT_LIMIT_RESET);
      last_first_sequence[n]  = -1;
      writes_accepted[n]      = 0;
      beats_accepted[n]       = 0;
      plane_flush[n]          = !plane_flush[n];
    end
    for (int i = 0; i < copies.size(); i++) begin
      copies[i].counted = 0;
    end
    for (int i = 0; i < 131072; i++) begin
      copy_index[i] = -1;
    end
    for (int i = 0; i < 512; i++) begin
      tag_owner[i] = -1;
    end
    control_mirror              = 4'h0;
    planes_disabled_since_reset = 1;
    last_issue_plane            = -1;
    desc_accepted               = 0;
    cpl_accepted                = 0;
    cpl_errors                  = 0;
    reissues_seen               = 0;
    withdrawals_seen            = 0;
    fences_total                = 0;
    inflight                    = 0;
    cpl_read                    = -1;
    fence_activity_until        = edge_count + 100000;
    walker_quiet                = 1;
    fence_epoch++;
  endfunction

  // The walker's first visit follows a plane that the ports do not show, so
  // the order is checked from the second reissue on. Every plane keeps
  // pl_req_ready high meanwhile, so copies reach the ports in issue order.
  // Two at one edge leave the order open, which fails.
  function automatic void walker_visit(input int source);
    int expected;

    if (walker_pending[source] <= 0) begin
      fail($sformatf("walker reissued a tag of plane %0d, which had no pending tag left", source));
      return;
    end
    if (walker_last_plane >= 0) begin
      expected = -1;
      for (int step = 1; step <= 4 && expected < 0; step++) begin
        if (walker_pending[(walker_last_plane + step) % 4] > 0) begin
          expected = (walker_last_plane + step) % 4;
        end
      end
      if (walker_last_edge == edge_count) begin
        fail("two reissues reached the plane ports at one edge, so the walker order cannot be told");
      end
      else if (source != expected) begin
        fail($sformatf("walker took a tag of plane %0d after plane %0d, round-robin order takes plane %0d (pending tags %0d %0d %0d %0d on planes 0 to 3)",
                       source, walker_last_plane, expected, walker_pending[0], walker_pending[1],
                       walker_pending[2], walker_pending[3]));
      end
    end
    walker_pending[source]--;
    walker_last_plane = source;
    walker_last_edge  = edge_count;
    walker_visits++;
    walker_sequence = {walker_sequence, $sformatf(" %0d", source)};
  endfunction

  function automatic void take_request(input int plane, input logic [95:0] request);
    copy_t  entry;
    lost_t  candidate;
    int     read;
    int     k;
    int     found;
    int     id;
    int     owner;
    int     previous;
    int     window;
    bit     stale;
    bit     reissue;
    logic [6:0] tag;
    logic [7:0] generation;

    tag        = request[70:64];
    generation = request[78:71];
    read       = -1;
    k          = -1;
    reissue    = 0;

    if (planes_disabled_since_reset) begin
      fail($sformatf("sub-request on plane %0d before CONTROL was written after reset", plane));
    end
    if (plane_fenced[plane] && !plane_enable_written[plane] && edge_count > fence_window_end[plane]) begin
      fail($sformatf("sub-request on fenced plane %0d", plane));
    end
    if (generation_spent[plane]) begin
      fail($sformatf("sub-request on plane %0d after its generation was spent", plane));
    end

    // A sub-request in the fence window left before the fence and carries
    // the generation from before it. Any later one settles the last drain.
    stale = plane_fenced[plane] && edge_count <= fence_window_end[plane];
    if (stale) begin
      fence_quiet[plane] = 0;
      if (int'(generation) < generation_before_low[plane] || int'(generation) > generation_before_high[plane]) begin
        fail($sformatf("plane %0d sub-request generation %0d in the fence window, expected %s", plane, generation,
                       range_text(generation_before_low[plane], generation_before_high[plane])));
      end
      generation_before_low[plane]  = int'(generation);
      generation_before_high[plane] = int'(generation);
    end
    else begin
      note_return(plane);
      observe_generation(plane, int'(generation), $sformatf("plane %0d sub-request generation", plane));
    end

    // a withdrawn sub-request comes back with its own fields
    for (int i = withdrawn.size() - 1; i >= 0; i--) begin
      if (withdrawn[i][51:0] == request[51:0] && withdrawn[i][63:52] == request[63:52]
          && withdrawn[i][95:79] == request[95:79]) begin
        withdrawn.delete(i);
      end
    end

    // first issue in descriptor order
    found  = -1;
    window = (first_issue.size() < 24) ? first_issue.size() : 24;
    for (int i = 0; i < window; i++) begin
      if (request_matches(first_issue[i].read, first_issue[i].k, request)) begin
        found = i;
        break;
      end
    end
    if (found >= 0) begin
      read = first_issue[found].read;
      k    = first_issue[found].k;
      if (strict_issue_order && found != 0) begin
        fail($sformatf("plane %0d: sub-request %0d of read %0d issued before an older one", plane, k, read));
      end
      if (!first_issue[found].fence_seen && first_issue[found].position < last_first_sequence[plane]) begin
        fail($sformatf("plane %0d: sub-requests out of descriptor order", plane));
      end
      if (!first_issue[found].fence_seen) begin
        last_first_sequence[plane] = first_issue[found].position;
      end
      first_issue.delete(found);
    end
    else begin
      // reissue by the walker
      for (int i = 0; i < lost.size(); i++) begin
        candidate = lost[i];
        if (request[51:0] == sub_remote(candidate.read, candidate.k)
            && int'(request[63:52]) == sub_length(reads[candidate.read].length, candidate.k) - 1
            && request[95:79] == reads[candidate.read].queue_pair) begin
          if (found < 0 || (found >= 0 && lost[found].copy >= 0 && copies[lost[found].copy].retired)) begin
            found = i;
          end
        end
      end
      if (found < 0) begin
        fail($sformatf("plane %0d sub-request %h matches no read", plane, request));
        return;
      end
      read    = lost[found].read;
      k       = lost[found].k;
      reissue = 1;
      if (reads[read].state == READ_DONE || reads[read].cpl_seen_edge >= 0) begin
        fail($sformatf("read %0d sub-request %0d reissued after its completion", read, k));
      end
      if (lost[found].copy >= 0 && copies[lost[found].copy].retired) begin
        fail($sformatf("read %0d sub-request %0d reissued although its tag had retired", read, k));
      end
      if (lost[found].copy >= 0) begin
        prove_rise(copies[lost[found].copy].plane, copies[lost[found].copy].cut_fence,
                   $sformatf("tag %0d was reissued", copies[lost[found].copy].tag));
        if (check_walker_order) begin
          walker_visit(copies[lost[found].copy].plane);
        end
      end
      lost.delete(found);
      reissues_seen++;
    end

    // tag ownership
    owner = tag_owner[plane * 128 + int'(tag)];
    if (owner >= 0 && !copies[owner].retired && copies[owner].generation == generation && !stale) begin
      fail($sformatf("plane %0d tag %0d issued while still outstanding", plane, tag));
    end

    entry.read          = read;
    entry.k             = k;
    entry.plane         = plane;
    entry.tag           = tag;
    entry.generation    = generation;
    entry.bytes         = int'(request[63:52]) + 1;
    entry.beats         = (entry.bytes + 31) / 32;
    entry.written        = '0;
    entry.written_count  = 0;
    entry.foreign_writes = 0;
    entry.retired        = 0;
    entry.counted        = !stale;
    entry.cut            = stale;
    entry.cut_fence      = stale ? fence_count[plane] - 1 : -1;
    id = copies.size();
    copies.push_back(entry);

    // late beats of a lost copy must never match a new one
    previous = copy_index[copy_key(plane, generation, tag)];
    if (!stale && previous >= 0 && copies[previous].cut && !copies[previous].retired) begin
      fail($sformatf("plane %0d tag %0d issued with generation %0d, which a lost copy of read %0d still carries",
                     plane, tag, generation, copies[previous].read));
    end
    copy_index[copy_key(plane, generation, tag)] = id;
    tag_owner[plane * 128 + int'(tag)] = id;
    sub_copy[reads[read].sub_base + k]   = id;
    sub_issued[reads[read].sub_base + k] = 1;
    requests_per_plane[plane]++;
    if (entry.beats == 128) begin
      big_requests_per_plane[plane]++;
    end

    if (stale) begin
      candidate.read = read;
      candidate.k    = k;
      candidate.copy = id;
      lost.push_back(candidate);
      return;
    end

    // limits at the plane port
    plane_reads[plane] += 1;
    plane_beats[plane] += entry.beats;
    if (plane_reads[plane] > max_plane_reads[plane]) begin
      max_plane_reads[plane] = plane_reads[plane];
    end
    if (plane_beats[plane] > max_plane_beats[plane]) begin
      max_plane_beats[plane] = plane_beats[plane];
    end
    if (plane_reads[plane] > check_read_limit[plane]) begin
      fail($sformatf("plane %0d has %0d sub-requests outstanding, READ_LIMIT %0d", plane, plane_reads[plane], check_read_limit[plane]));
    end
    if (plane_beats[plane] > check_beat_limit[plane]) begin
      fail($sformatf("plane %0d has %0d beats outstanding, BEAT_LIMIT %0d", plane, plane_beats[plane], check_beat_limit[plane]));
    end

    if (check_round_robin && !reissue) begin
      if (last_issue_plane >= 0 && plane != (last_issue_plane + 1) % 4) begin
        fail($sformatf("plane %0d chosen after plane %0d with every plane eligible", plane, last_issue_plane));
      end
    end
    last_issue_plane = plane;
  endfunction

  function automatic void take_beat(input int plane, input logic [31:0] header, input logic [255:0] data);
    lane_t entry;
    int    id;
    int    beat;

    beats_accepted[plane]++;
    entry.copy          = -1;
    entry.beat          = int'(header[21:15]);
    entry.kind          = BEAT_DROP;
    entry.accept_edge   = edge_count;
    entry.data          = data;
    entry.late_reported = 0;

    if (!post_reset_fenced[plane]) begin
      id = copy_index[copy_key(plane, header[14:7], header[6:0])];
      if (id < 0) begin
        if (!post_reset_fenced[plane]) begin
          fail($sformatf("plane %0d returned a beat of tag %0d that the bench never saw issued", plane, header[6:0]));
        end
      end
      else begin
        beat       = int'(header[21:15]);
        entry.copy = id;
        if (beat >= copies[id].beats) begin
          fail($sformatf("plane model sent beat %0d of a %0d-beat sub-request", beat, copies[id].beats));
        end
        if (!copies[id].cut && !post_reset_fenced[plane]) begin
          entry.kind = BEAT_WRITE;
        end
        else if (copies[id].cut_fence == fence_count[plane] - 1 && edge_count <= fence_window_end[plane]) begin
          entry.kind = BEAT_MAYBE;
        end
        if (entry.kind != BEAT_DROP && copies[id].counted && plane_beats[plane] > 0) begin
          plane_beats[plane]--;
        end
      end
    end
    lane[plane].push_back(entry);
  endfunction

  function automatic void retire_copy(input int id);
    int read;
    int index;

    copies[id].retired = 1;
    if (copies[id].cut) begin
      fence_retired++;
    end
    if (copies[id].counted) begin
      copies[id].counted = 0;
      if (plane_reads[copies[id].plane] > 0) begin
        plane_reads[copies[id].plane]--;
      end
    end
    read  = copies[id].read;
    index = reads[read].sub_base + copies[id].k;
    if (!sub_done[index]) begin
      sub_done[index] = 1;
      reads[read].subs_done++;
    end
  endfunction

  // Checks one host write against the oldest beats of its plane. Beats that
  // may have been dropped at a fence are skipped when the write is not theirs.
  function automatic void take_write(input int port);
    lane_t        entry;
    copy_t        source;
    read_t        owner;
    logic [63:0]  host;
    logic [31:0]  strobe;
    logic [51:0]  remote;
    logic [51:0]  byte_address;
    logic [63:0]  offset;
    int           bytes;
    bit           matched;
    int           latency;
    string        difference;

    writes_accepted[port]++;
    if (hw_strb[port] != 32'h0 && ((hw_strb[port] + 32'd1) & hw_strb[port]) != 32'h0) begin
      fail($sformatf("hw%0d_strb %h is not contiguous from bit 0", port, hw_strb[port]));
    end

    matched = 0;
    while (lane[port].size() > 0) begin
      entry = lane[port][0];
      if (entry.kind == BEAT_DROP || entry.copy < 0) begin
        beats_dropped++;
        void'(lane[port].pop_front());
        continue;
      end
      source = copies[entry.copy];
      owner  = reads[source.read];
      host   = owner.host + 64'(SUB_BYTES * source.k + 32 * entry.beat);
      bytes  = source.bytes - 32 * entry.beat;
      if (bytes > 32) begin
        bytes = 32;
      end
      strobe = (bytes == 32) ? 32'hFFFF_FFFF : ((32'd1 << bytes) - 32'd1);
      if (hw_addr[port] == host[51:0] && hw_strb[port] == strobe && hw_data[port] == entry.data) begin
        matched = 1;
        break;
      end
      if (entry.kind == BEAT_MAYBE) begin
        fence_beats_dropped++;
        void'(lane[port].pop_front());
        continue;
      end
      difference = (hw_data[port] == entry.data) ? "" : ", data differs";
      fail($sformatf("hw%0d write addr %h strb %h does not match the next beat of plane %0d (read %0d sub %0d beat %0d, addr %h strb %h%s)",
                     port, hw_addr[port], hw_strb[port], port, source.read, source.k, entry.beat, host[51:0], strobe,
                     difference));
      void'(lane[port].pop_front());
      return;
    end
    if (!matched) begin
      fail($sformatf("hw%0d write to %h with no accepted beat left to write", port, hw_addr[port]));
      return;
    end
    void'(lane[port].pop_front());
    if (entry.kind == BEAT_MAYBE) begin
      fence_beats_written++;
    end
    else begin
      beats_written++;
    end

    // byte lanes against the remote data of the owning read
    for (int i = 0; i < bytes; i++) begin
      byte_address = hw_addr[port] + 52'(i);
      offset       = {12'b0, byte_address} - owner.host;
      remote       = owner.remote[51:0] + offset[51:0];
      if (hw_data[port][8*i +: 8] != remote_byte(remote, flat_data)) begin
        fail($sformatf("hw%0d byte %0d at host %h holds %h, remote byte %h is %h", port, i, byte_address,
                       hw_data[port][8*i +: 8], remote, remote_byte(remote, flat_data)));
        copies[entry.copy].foreign_writes++;
        break;
      end
    end

    // bookkeeping of the copy and its read
    if (copies[entry.copy].written[entry.beat]) begin
      fail($sformatf("plane %0d beat %0d of tag %0d written twice", port, entry.beat, source.tag));
    end
    if (owner.state == READ_DONE || owner.cpl_seen_edge >= 0) begin
      fail($sformatf("hw%0d write to %h after read %0d completed", port, hw_addr[port], source.read));
    end
    if (owner.state == READ_LOST && !core_in_reset_window) begin
      fail($sformatf("hw%0d write of read %0d that a core reset removed", port, source.read));
    end
    copies[entry.copy].written[entry.beat] = 1'b1;
    copies[entry.copy].written_count++;
    sub_union[owner.sub_base + source.k][entry.beat] = 1'b1;
    reads[source.read].last_write_edge = edge_count;
    if (copies[entry.copy].written_count == source.beats) begin
      retire_copy(entry.copy);
    end

    // latency from the plane handshake to the host presentation
    if (!latency_exempt && edge_count > fence_activity_until && walker_quiet) begin
      if (last_hw_ready_low[port] < entry.accept_edge - 8) begin
        latency = int'(hw_present_edge[port] - entry.accept_edge);
        if (latency < 0) begin
          latency = 0;
        end
        latency_histogram[(latency > 15) ? 15 : latency]++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > 6) begin
          fail($sformatf("plane %0d beat reached hw%0d %0d cycles after its handshake", port, port, latency));
        end
      end
    end
  endfunction

  function automatic int pick_completion(input logic [61:0] context_value, output string reason);
    int id;
    int live_found;

    reason     = "";
    live_found = -1;
    if (!context_map.exists(context_value)) begin
      reason = "unknown context";
      return -1;
    end
    foreach (context_map[context_value][i]) begin
      id = context_map[context_value][i];
      if (reads[id].state == READ_LIVE && reads[id].cpl_seen_edge < 0) begin
        if (reads[id].status != 2'b00 || reads[id].subs_done == reads[id].subs) begin
          return id;
        end
        live_found = id;
      end
    end
    if (live_found >= 0) begin
      reason = $sformatf("completion of read %0d before %0d of its %0d sub-requests were written",
                         live_found, reads[live_found].subs - reads[live_found].subs_done, reads[live_found].subs);
    end
    else begin
      reason = "completion of a read that had already completed or was removed by a reset";
    end
    return -1;
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  always @(posedge core_clk) begin
    bit     desc_handshake;
    bit     cpl_handshake;
    logic [3:0] req_handshake;
    logic [3:0] rsp_handshake;
    logic [3:0] hw_handshake;
    bit     cpl_new;
    int     id;
    string  reason;
    logic [3:0] rising;
    int     bits;

    edge_count++;

    // The bench never moves a reset close to a clock edge, so the first
    // synchronizer stage always captures it and the logic enters and leaves
    // reset at exactly the third edge. Outputs are sampled low from the next.
    if (!core_rst_n && core_rst_sampled) begin
      core_fall_edge = edge_count;
    end
    if (core_rst_n && !core_rst_sampled) begin
      core_rise_edge = edge_count;
    end
    core_rst_sampled     = core_rst_n;
    core_in_reset_window = (edge_count >= core_fall_edge && core_fall_edge > core_rise_edge)
                        || (core_rise_edge > core_fall_edge && edge_count <= core_rise_edge + 4);
    core_must_reset      = edge_count >= core_fall_edge + 3
                        && (core_fall_edge > core_rise_edge || edge_count <= core_rise_edge + 3);
    if (core_fall_edge > 0 && edge_count == core_fall_edge + 3) begin
      core_reset_flush();
      armed = 1;
    end

    desc_handshake = desc_valid && desc_ready;
    cpl_handshake  = cpl_valid && cpl_ready;
    req_handshake  = req_valid & req_ready;
    rsp_handshake  = rsp_valid & rsp_ready;
    hw_handshake   = hw_valid & hw_ready;

    if (desc_ready || cpl_valid || req_valid != 0 || rsp_ready != 0 || hw_valid != 0) begin
      last_activity_edge = edge_count;
    end

    if (armed && core_must_reset) begin
      if (desc_ready || cpl_valid || req_valid != 0 || rsp_ready != 0 || hw_valid != 0) begin
        fail($sformatf("valid or ready output high in core reset (desc_ready %b cpl_valid %b req_valid %b rsp_ready %b hw_valid %b)",
                       desc_ready, cpl_valid, req_valid, rsp_ready, hw_valid));
      end
    end

    // plane status edges, after the sampling that the block also does
    rising = plane_down & ~prev_plane_down;
    prev_plane_down = plane_down;
    for (int n = 0; n < 4; n++) begin
      if (armed && rising[n] && !plane_fenced[n]) begin
        begin_fence(n, edge_count + 6);
      end
    end

    if (armed && !core_must_reset) begin

      // ------------------------------------------------------------------
      // Descriptors
      // ------------------------------------------------------------------

      if (desc_handshake) begin
        accept_descriptor(desc_data, desc_file_index);
      end

      // ------------------------------------------------------------------
      // Sub-requests
      // ------------------------------------------------------------------

      for (int n = 0; n < 4; n++) begin
        if (planes_disabled_since_reset && req_valid[n]) begin
          fail($sformatf("pl%0d_req_valid high before CONTROL was written after reset", n));
        end
        if (prev_req_valid[n] && !prev_req_handshake[n] && !core_in_reset_window) begin
          if (!req_valid[n]) begin
            if (edge_count >= fence_edge[n] && edge_count <= fence_window_end[n] + 4) begin
              withdrawals_seen++;
              withdrawal_edge[n] = edge_count;
              withdrawn.push_back(prev_req_data[n]);
              prove_rise(n, fence_count[n] - 1, "a sub-request was withdrawn");
            end
            else begin
              fail($sformatf("pl%0d_req_valid fell without a transfer outside a fence", n));
            end
          end
          else if (req_data[n] != prev_req_data[n]) begin
            fail($sformatf("pl%0d_req_data changed while waiting for ready", n));
          end
        end
        if (req_handshake[n]) begin
          take_request(n, req_data[n]);
          if (measure_on) begin
            measure_issues++;
          end
        end
      end

      // ------------------------------------------------------------------
      // Response beats
      // ------------------------------------------------------------------

      for (int n = 0; n < 4; n++) begin
        if (rsp_handshake[n]) begin
          take_beat(n, rsp_hdr[n], rsp_data[n]);
          if (measure_on) begin
            measure_beats++;
          end
        end
      end

      // ------------------------------------------------------------------
      // Host writes
      // ------------------------------------------------------------------

      for (int n = 0; n < 4; n++) begin
        if (!hw_ready[n]) begin
          last_hw_ready_low[n] = edge_count;
        end
        if (hw_valid[n] && (!prev_hw_valid[n] || prev_hw_handshake[n])) begin
          hw_present_edge[n] = edge_count - 1;
        end
        if (prev_hw_valid[n] && !prev_hw_handshake[n] && !core_in_reset_window) begin
          if (!hw_valid[n]) begin
            fail($sformatf("hw%0d_valid fell without a transfer", n));
          end
          else if (hw_addr[n] != prev_hw_addr[n] || hw_data[n] != prev_hw_data[n] || hw_strb[n] != prev_hw_strb[n]) begin
            fail($sformatf("hw%0d payload changed while waiting for ready", n));
          end
        end
        if (hw_handshake[n]) begin
          take_write(n);
        end
      end

      // ------------------------------------------------------------------
      // Completions
      // ------------------------------------------------------------------

      cpl_new = cpl_valid && (!prev_cpl_valid || prev_cpl_handshake);
      if (prev_cpl_valid && !prev_cpl_handshake && !core_in_reset_window) begin
        if (!cpl_valid) begin
          fail("cpl_valid fell without a transfer");
        end
        else if (cpl_data != prev_cpl_data) begin
          fail("cpl_data changed while waiting for ready");
        end
      end
      if (cpl_new) begin
        cpl_read = pick_completion(cpl_data[61:0], reason);
        if (cpl_read < 0) begin
          if (!core_in_reset_window) begin
            fail($sformatf("cpl_data %h: %s", cpl_data, reason));
          end
        end
        else begin
          id = cpl_read;
          reads[id].cpl_seen_edge = edge_count;
          if (cpl_data[63:62] != {reads[id].status[1], reads[id].status[0]}) begin
            fail($sformatf("read %0d completion status %b, expected address %b length %b", id, cpl_data[63:62],
                           reads[id].status[1], reads[id].status[0]));
          end
          if (reads[id].status == 2'b00 && reads[id].last_write_edge > edge_count - 2) begin
            fail($sformatf("read %0d completion presented at the edge of its last host write", id));
          end
          if (reads[id].file_index >= 0) begin
            if (cpl_data != directed_expected[reads[id].file_index + 1][127:64]) begin
              fail($sformatf("directed read %0d completion %h, model expects %h", reads[id].file_index + 1, cpl_data,
                             directed_expected[reads[id].file_index + 1][127:64]));
            end
          end
        end
      end
      if (cpl_handshake) begin
        cpl_accepted++;
        if (cpl_data[63:62] != 2'b00) begin
          cpl_errors++;
        end
        if (measure_on) begin
          measure_completions++;
        end
        if (cpl_read >= 0 && reads[cpl_read].state == READ_LIVE) begin
          reads[cpl_read].state = READ_DONE;
          live_reads--;
          inflight--;
          lifetime_sum += edge_count - reads[cpl_read].accept_edge;
          lifetime_count++;
          if (reads[cpl_read].file_index >= 0) begin
            directed_done++;
          end
        end
        cpl_read = -1;
      end

      // ------------------------------------------------------------------
      // Fences that find nothing to lose
      // ------------------------------------------------------------------

      for (int n = 0; n < 4; n++) begin
        if (fence_quiet_open[n]) begin
          if (req_valid[n] || (live_reads > 0 && check_read_limit[n] > 0)) begin
            fence_quiet[n] = 0;
          end
          if (edge_count >= fence_window_end[n]) begin
            close_quiet_window(n);
          end
        end
      end

      // ------------------------------------------------------------------
      // Descriptor ready while a slot is free
      // ------------------------------------------------------------------

      if (slots_known > 0 && inflight < slots_known && desc_valid && !desc_ready) begin
        slot_free_wait++;
        if (slot_free_wait == 4) begin
          fail($sformatf("desc_ready low for 4 cycles with %0d of %0d slots in use", inflight, slots_known));
        end
      end
      else begin
        slot_free_wait = 0;
      end

      // ------------------------------------------------------------------
      // Beats overdue on their host port
      // ------------------------------------------------------------------

      if (!latency_exempt && edge_count > fence_activity_until && walker_quiet) begin
        for (int n = 0; n < 4; n++) begin
          for (int i = 0; i < lane[n].size() && i < 8; i++) begin
            if (lane[n][i].kind == BEAT_WRITE && !lane[n][i].late_reported
                && edge_count > lane[n][i].accept_edge + 8 && last_hw_ready_low[n] < lane[n][i].accept_edge - 8) begin
              fail($sformatf("plane %0d beat accepted at cycle %0d not written on hw%0d within 6 cycles", n, lane[n][i].accept_edge, n));
              lane[n][i].late_reported = 1;
            end
          end
        end
      end

      // ------------------------------------------------------------------
      // Response ready against host backpressure
      // ------------------------------------------------------------------

      for (int n = 0; n < 4; n++) begin
        hw_stall_run[n] = (hw_valid[n] && !hw_ready[n]) ? hw_stall_run[n] + 1 : 0;
        hw_ready_run[n] = hw_ready[n] ? hw_ready_run[n] + 1 : 0;
        if (!core_in_reset_window && hw_stall_run[n] > 6 && rsp_ready[n] && edge_count > fence_activity_until) begin
          fail($sformatf("pl%0d_rsp_ready high after %0d cycles of stall on hw%0d", n, hw_stall_run[n], n));
        end
        if (!core_in_reset_window && hw_ready_run[n] > 6 && !rsp_ready[n] && walker_quiet && !bist_window) begin
          fail($sformatf("pl%0d_rsp_ready low with hw%0d_ready high for %0d cycles", n, n, hw_ready_run[n]));
        end
      end

    end

    // no handshake while the logic is in reset
    if (armed && core_must_reset && (desc_handshake || cpl_handshake || req_handshake != 0 || rsp_handshake != 0 || hw_handshake != 0)) begin
      fail("handshake completed while the core logic was in reset");
    end

    // ------------------------------------------------------------------
    // Throughput and toggle windows
    // ------------------------------------------------------------------

    if (measure_on) begin
      measure_cycles++;
    end
    if (toggle_on) begin
      if (toggle_primed) begin
        for (int n = 0; n < 4; n++) begin
          logic [51:0]  addr_change;
          logic [255:0] data_change;

          addr_change = hw_addr[n] ^ toggle_prev_addr[n];
          data_change = hw_data[n] ^ toggle_prev_data[n];
          toggle_transitions++;
          bits = 0;
          for (int b = 5; b < 52; b++) begin
            bits += int'(addr_change[b]);
          end
          toggle_bits_51_5 += bits;
          if (addr_change[51:7] == {45{1'b1}}) begin
            toggle_full_51_7++;
          end
          if (addr_change[51:7] != {45{1'b1}} || addr_change[6:5] == 2'b00 || !hw_valid[n]) begin
            toggle_cycle_misses++;
          end
          toggle_data_bits     += $countones(data_change);
          toggle_data_possible += 256;
        end
      end
      toggle_primed = 1;
    end
    else begin
      toggle_primed = 0;
    end
    for (int n = 0; n < 4; n++) begin
      toggle_prev_addr[n] = hw_addr[n];
      toggle_prev_data[n] = hw_data[n];
    end

    prev_req_valid     = req_valid;
    prev_req_handshake = req_handshake;
    prev_hw_valid      = hw_valid;
    prev_hw_handshake  = hw_handshake;
    prev_cpl_valid     = cpl_valid;
    prev_cpl_handshake = cpl_handshake;
    prev_cpl_data      = cpl_data;
    for (int n = 0; n < 4; n++) begin
      prev_req_data[n] = req_data[n];
      prev_hw_addr[n]  = hw_addr[n];
      prev_hw_data[n]  = hw_data[n];
      prev_hw_strb[n]  = hw_strb[n];
    end
  end

  // Valid and ready outputs may change only at a rising edge of core_clk.
  wire [16:0] handshake_outputs = {desc_ready, cpl_valid, req_valid, rsp_ready, hw_valid};

  always @(handshake_outputs) begin
    if (armed && $realtime - last_core_edge_ns > 0.0005) begin
      fail($sformatf("valid or ready output changed %0.3f ns after a core_clk edge", $realtime - last_core_edge_ns));
    end
  end

  // ==========================================================================
  // Fabric-side monitor
  // ==========================================================================

  always @(posedge fabric_clk) begin
    bit must_reset;

    fabric_edge_count++;
    if (!fabric_rst_n && fabric_rst_sampled) begin
      fabric_fall_edge = fabric_edge_count;
    end
    if (fabric_rst_n && !fabric_rst_sampled) begin
      fabric_rise_edge = fabric_edge_count;
    end
    fabric_rst_sampled = fabric_rst_n;
    must_reset = fabric_edge_count >= fabric_fall_edge + 3
              && (fabric_fall_edge > fabric_rise_edge || fabric_edge_count <= fabric_rise_edge + 3);
    if (armed && fabric_fall_edge > 0 && must_reset) begin
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 32'h0) begin
        fail($sformatf("fabric reset: hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  longint ahb_done_edge;

  initial begin
    ahb_hsel         = 1'b0;
    ahb_haddr        = '0;
    ahb_htrans       = 2'b00;
    ahb_hwrite       = 1'b0;
    ahb_hsize        = 3'd2;
    ahb_hwdata       = '0;
    ahb_done_edge    = 0;
  end

  // The bus is driven by one engine process. Tasks hand it a request and
  // wait for the answer, which keeps every caller small.
  bit          ahb_request_toggle;
  bit          ahb_done_toggle;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  logic [31:0] result_data;
  int          result_response;

  initial begin
    ahb_request_toggle = 0;
    ahb_done_toggle    = 0;
    request_write      = 0;
    request_address    = '0;
    request_wdata      = '0;
    request_size       = 3'd2;
    result_data        = '0;
    result_response    = AHB_OKAY;
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int response);
    request_write      = write;
    request_address    = address;
    request_wdata      = wdata;
    request_size       = size;
    ahb_request_toggle = !ahb_request_toggle;
    wait (ahb_done_toggle == ahb_request_toggle);
    rdata    = result_data;
    response = result_response;
  endtask

  // Outputs are read at the falling edge, where they hold the value that the
  // next rising edge samples. Inputs change after the rising edge.
  initial begin : ahb_engine
    int   cycles;
    bit   ready;
    bit   error_first;
    bit   aborted;
    bit   sampled_ready;
    bit   sampled_resp;
    logic [31:0] sampled_data;
    int   response;

    forever begin
      wait (ahb_request_toggle != ahb_done_toggle);
      result_data = '0;
      response    = AHB_OKAY;
      aborted     = 0;
      error_first = 0;

      @(posedge fabric_clk);
      ahb_hsel   <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr  <= request_address;
      ahb_hwrite <= request_write;
      ahb_hsize  <= request_size;

      cycles = 0;
      forever begin
        @(negedge fabric_clk);
        ready = ahb_hready;
        if (!fabric_rst_n) begin
          aborted = 1;
        end
        @(posedge fabric_clk);
        if (ready) begin
          break;
        end
        cycles++;
        if (cycles > 400) begin
          fail($sformatf("AHB address phase to %h never accepted", request_address));
          response = AHB_HANG;
          break;
        end
      end
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= request_wdata;

      cycles = 0;
      while (response != AHB_HANG) begin
        @(negedge fabric_clk);
        sampled_ready = ahb_hreadyout;
        sampled_resp  = ahb_hresp;
        sampled_data  = ahb_hrdata;
        if (!fabric_rst_n) begin
          aborted = 1;
        end
        @(posedge fabric_clk);
        if (sampled_resp && !sampled_ready) begin
          error_first = 1;
        end
        if (sampled_ready) begin
          if (sampled_resp) begin
            response = AHB_ERROR;
            if (!error_first && !aborted) begin
              fail($sformatf("AHB ERROR response to %h without its first cycle", request_address));
            end
          end
          else if (error_first && !aborted) begin
            fail($sformatf("AHB ERROR response to %h ended with OKAY", request_address));
          end
          result_data = sampled_data;
          break;
        end
        cycles++;
        if (cycles > 400) begin
          fail($sformatf("AHB access to %h never completed", request_address));
          response = AHB_HANG;
        end
      end
      ahb_done_edge = edge_count;
      if (aborted) begin
        response = AHB_ABORT;
      end
      result_response = response;
      ahb_done_toggle = ahb_request_toggle;
    end
  end

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int response;

    ahb_transfer(1'b0, address, 32'h0, 3'd2, value, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("register read %h: response %0d", address, response));
    end
  endtask

  task automatic update_limit_mirror(input logic [11:0] address, input logic [31:0] value, input bit raising);
    int plane;

    if (address >= REG_READ_LIMIT && address < REG_READ_LIMIT + 16) begin
      plane = int'(address - REG_READ_LIMIT) / 4;
      if (raising == (int'(value[7:0]) >= check_read_limit[plane])) begin
        check_read_limit[plane] = int'(value[7:0]);
      end
    end
    if (address >= REG_BEAT_LIMIT && address < REG_BEAT_LIMIT + 16) begin
      plane = int'(address - REG_BEAT_LIMIT) / 4;
      if (raising == (int'(value[14:0]) >= check_beat_limit[plane])) begin
        check_beat_limit[plane] = int'(value[14:0]);
      end
    end
  endtask

  // A lowered limit is checked only after decisions taken under the old
  // limit have reached the plane port.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int          response;

    update_limit_mirror(address, value, 1);
    ahb_transfer(1'b1, address, value, 3'd2, unused, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("register write %h: response %0d", address, response));
    end
    if (response == AHB_OKAY) begin
      repeat (6) @(posedge core_clk);
      update_limit_mirror(address, value, 0);
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;

    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
    end
  endtask

  // Planes that lose their enable bit while in service are fenced by this
  // write, so their fence window opens before the access starts.
  task automatic set_control_work(input logic [3:0] enables);
    logic [3:0] fenced_now;
    logic [31:0] unused;
    int          response;

    // A plane is enabled again only after its fence window has closed, so
    // that every sub-request in the window is one from before the fence.
    for (int n = 0; n < 4; n++) begin
      if (enables[n] && plane_fenced[n]) begin
        while (edge_count <= fence_window_end[n]) begin
          @(posedge core_clk);
        end
      end
    end

    fenced_now = control_mirror & ~enables;
    for (int n = 0; n < 4; n++) begin
      if (fenced_now[n] && !plane_fenced[n]) begin
        begin_fence(n, edge_count + 100000);
      end
      else begin
        fenced_now[n] = 1'b0;
      end
      if (enables[n]) begin
        plane_enable_written[n] = 1;
        post_reset_fenced[n]    = 0;
      end
    end
    if (enables != 4'h0) begin
      planes_disabled_since_reset = 0;
    end
    ahb_transfer(1'b1, REG_CONTROL, {28'h0, enables}, 3'd2, unused, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("CONTROL write: response %0d", response));
    end
    for (int n = 0; n < 4; n++) begin
      if (fenced_now[n]) begin
        fence_window_end[n] = edge_count + 6;
      end
    end
    control_mirror = enables;
  endtask

  // A walker read of scoreboard N stalls lane N, so pl_rsp_ready may drop
  // while any tag can still become or stay pending. The window closes only
  // when STATUS shows no pending tag and an idle walker, and every fenced
  // plane reads zero outstanding, which means its drain has nothing to add.
  task automatic poll_walker_quiet_work(input int tries);
    logic [31:0] status;
    logic [31:0] outstanding;
    int          epoch;
    bit          undrained;

    for (int attempt = 0; attempt < tries && !walker_quiet; attempt++) begin
      epoch     = fence_epoch;
      undrained = 0;
      for (int n = 0; n < 4; n++) begin
        if (plane_fenced[n]) begin
          reg_read(REG_OUTSTANDING + 12'(4 * n), outstanding);
          undrained |= (outstanding & 32'h7FFF_00FF) != 32'h0;
        end
      end
      reg_read(REG_STATUS, status);
      if (!undrained && status[12:8] == 5'h0 && epoch == fence_epoch) begin
        walker_quiet = 1;
      end
      else begin
        wait_core(20);
      end
    end
  endtask

  task automatic mark_in_service_work(input int plane);
    logic [31:0] status;
    logic [31:0] value;
    int          tries;
    int          fences;

    tries = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[plane]) begin
        break;
      end
      tries++;
      if (tries > 200) begin
        fail($sformatf("plane %0d still fenced (STATUS %h) after it was enabled", plane, status));
        break;
      end
    end
    plane_fenced[plane] = 0;
    fence_activity_until = edge_count + 200;
    note_return(plane);

    // a drain that may have left tags pending is settled from the register
    if (latest_outcome(plane) == OUTCOME_OPEN) begin
      fences = fence_count[plane];
      reg_read(REG_GENERATION + 12'(4 * plane), value);
      if (fence_count[plane] == fences) begin
        observe_generation(plane, int'(value[7:0]), $sformatf("GENERATION_%0d after the return reads", plane));
      end
    end
  endtask

  task automatic wait_in_service_work(input int plane);
    mark_in_service_work(plane);
    poll_walker_quiet_work(6);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  logic [63:0] next_host;
  logic [63:0] next_remote;
  longint      context_counter;
  bit          auto_traffic;
  int          auto_min_length;
  int          auto_max_length;
  bit          auto_unaligned;

  initial begin
    next_host       = 64'h0000_0123_4000_0000;
    next_remote     = 64'h0000_0A00_0000_0000;
    context_counter = 1;
    auto_traffic    = 0;
    auto_min_length = 1;
    auto_max_length = 4096;
    auto_unaligned  = 1;
  end

  function automatic void queue_descriptor(input logic [255:0] descriptor, input int file_index);
    desc_entry_t entry;

    entry.data       = descriptor;
    entry.file_index = file_index;
    desc_pending.push_back(entry);
  endfunction

  function automatic logic [61:0] next_context();
    logic [61:0] value;

    value = {30'(urand()), 32'(context_counter)};
    context_counter++;
    return value;
  endfunction

  // Host and remote ranges of generated reads never overlap, so each
  // sub-request is told apart by its remote address.
  function automatic void queue_read(input int length, input bit unaligned);
    logic [63:0] host;
    logic [63:0] remote;

    host        = next_host + (unaligned ? 64'(urange(0, 31)) : 64'h0);
    remote      = next_remote + (unaligned ? 64'(urange(0, 63)) : 64'h0);
    next_host   = next_host + 64'(((length + 8191) / 4096) * 4096);
    next_remote = next_remote + 64'(((length + 8191) / 4096) * 4096);
    queue_descriptor(pack_descriptor(host, 32'(length), remote, 17'(urand()), next_context(), 17'(urand())), -1);
  endfunction

  function automatic int random_length(input int low, input int high);
    int pick;

    pick = urange(0, 9);
    if (pick < 5) begin
      return urange(low, (high < 256) ? high : 256);
    end
    if (pick < 8) begin
      return urange(low, (high < 4096) ? high : 4096);
    end
    return urange(low, high);
  endfunction

  always @(posedge core_clk) begin
    if (auto_traffic && desc_pending.size() < 4) begin
      queue_read(random_length(auto_min_length, auto_max_length), auto_unaligned);
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic set_planes(input int round_trip, input int order, input int req_mode, input int idle_pct);
    for (int n = 0; n < 4; n++) begin
      plane_round_trip[n] = round_trip;
      plane_order[n]      = order;
      plane_req_mode[n]   = req_mode;
      plane_idle_pct[n]   = idle_pct;
    end
  endtask

  task automatic set_limits_work(input int read_limit, input int beat_limit);
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_READ_LIMIT + 12'(4 * n), 32'(read_limit));
      reg_write(REG_BEAT_LIMIT + 12'(4 * n), 32'(beat_limit));
    end
  endtask

  task automatic wait_drained(input int max_cycles);
    int cycles;

    cycles = 0;
    while ((desc_pending.size() > 0 || desc_valid || live_reads > 0) && cycles < max_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (live_reads > 0 || desc_pending.size() > 0) begin
      fail($sformatf("%0d reads never completed and %0d descriptors never accepted", live_reads, desc_pending.size()));
      for (int i = 0, shown = 0; i < reads.size() && shown < 6; i++) begin
        if (reads[i].state == READ_LIVE) begin
          note($sformatf("open read %0d: length %0d, %0d of %0d sub-requests written, completion seen %0d",
                         i, reads[i].length, reads[i].subs_done, reads[i].subs, reads[i].cpl_seen_edge));
          shown++;
        end
      end
    end
    wait_core(20);
  endtask

  // Counters are compared when the block is idle, so that no event is in
  // flight between the bench and the registers.
  task automatic check_idle_registers_work();
    logic [31:0] value;
    int          write_total;

    for (int n = 0; n < 4; n++) begin
      foreach (lane[n][i]) begin
        if (lane[n][i].kind == BEAT_WRITE) begin
          fail($sformatf("plane %0d beat accepted at cycle %0d was never written", n, lane[n][i].accept_edge));
          break;
        end
      end
      lane[n].delete();
    end
    if (first_issue.size() > 0) begin
      fail($sformatf("%0d sub-requests were never issued", first_issue.size()));
    end
    if (withdrawn.size() > 0) begin
      fail($sformatf("%0d withdrawn sub-requests were never reissued", withdrawn.size()));
      withdrawn.delete();
    end

    reg_read(REG_STATUS, value);
    if (!value[13] || value[12] || value[11:8] != 4'h0) begin
      fail($sformatf("STATUS %h when the block should be idle", value));
    end
    else begin
      walker_quiet = 1;
    end
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_OUTSTANDING + 12'(4 * n), 32'h0, 32'h7FFF_00FF, $sformatf("OUTSTANDING_%0d", n));
      reg_read(REG_GENERATION + 12'(4 * n), value);
      observe_generation(n, int'(value[7:0]), $sformatf("GENERATION_%0d reads", n));
      reg_expect(REG_WRITE_COUNT + 12'(4 * n), 32'(writes_accepted[n]), 32'hFFFF_FFFF, $sformatf("WRITE_COUNT_%0d", n));
      reg_expect(REG_DROP_COUNT + 12'(4 * n), 32'(beats_accepted[n] - writes_accepted[n]), 32'hFFFF_FFFF,
                 $sformatf("DROP_COUNT_%0d", n));
    end
    reg_expect(REG_DESC_COUNT, 32'(desc_accepted), 32'hFFFF_FFFF, "DESC_COUNT");
    reg_expect(REG_CPL_COUNT, 32'(cpl_accepted), 32'hFFFF_FFFF, "CPL_COUNT");
    reg_expect(REG_ERROR_COUNT, 32'(cpl_errors), 32'hFFFF_FFFF, "ERROR_COUNT");
    reg_read(REG_REISSUE, value);
    if (int'(value) < reissues_seen || int'(value) > reissues_seen + 2 * fences_total + withdrawals_seen) begin
      fail($sformatf("REISSUE_COUNT %0d, bench saw %0d reissues, %0d withdrawals and %0d fences",
                     value, reissues_seen, withdrawals_seen, fences_total));
    end
  endtask

  task automatic print_latency();
    string line;

    line = "";
    for (int i = 0; i < 16; i++) begin
      if (latency_histogram[i] > 0) begin
        line = {line, $sformatf(" %0d:%0d", i, latency_histogram[i])};
      end
    end
    $display("latency from plane handshake to host presentation, cycles:count%s", line);
    $display("FIGURE rsp_to_host_latency_max %0d", latency_max);
  endtask

  task automatic start_measure();
    measure_cycles      = 0;
    measure_beats       = 0;
    measure_issues      = 0;
    measure_completions = 0;
    measure_on          = 1;
  endtask

  task automatic print_rates(output real beats, output real issues, output real completions);
    measure_on  = 0;
    beats       = real'(measure_beats) / real'(measure_cycles);
    issues      = real'(measure_issues) / real'(measure_cycles);
    completions = real'(measure_completions) / real'(measure_cycles);
    $display("window of %0d cycles: %0d beats, %0d issues, %0d completions", measure_cycles, measure_beats,
             measure_issues, measure_completions);
    $display("FIGURE rsp_beats_per_cycle %0.3f", beats);
    $display("FIGURE issues_per_cycle %0.3f", issues);
    $display("FIGURE completions_per_cycle %0.3f", completions);
  endtask

  // plane_down changes between clock edges, as an asynchronous input does
  task automatic set_plane_down(input int plane, input bit value);
    @(posedge core_clk);
    #(core_period * real'(urange(10, 80)) / 100.0);
    plane_down[plane] = value;
  endtask

  // Raises plane_down between clock edges, lets the plane model lose or hold
  // its answers a chosen number of edges later, and brings the planes back.
  task automatic outage_work(input logic [3:0] planes, input bit hold, input int lose_offset, input int down_cycles);
    if (lose_offset < 0) begin
      for (int n = 0; n < 4; n++) begin
        if (planes[n]) begin
          plane_hold[n] = hold;
          plane_lose[n] = !plane_lose[n];
        end
      end
      wait_core(-lose_offset);
    end
    @(posedge core_clk);
    #(core_period * real'(urange(10, 80)) / 100.0);
    plane_down = plane_down | planes;
    if (lose_offset >= 0) begin
      wait_core(lose_offset + 1);
      for (int n = 0; n < 4; n++) begin
        if (planes[n]) begin
          plane_hold[n] <= hold;
          plane_lose[n] <= !plane_lose[n];
        end
      end
    end
    wait_core(down_cycles);
    #(core_period * real'(urange(10, 80)) / 100.0);
    plane_down = plane_down & ~planes;
    wait_core(urange(2, 12));
    set_control_work(control_mirror | planes);

    // A plane still taken as fenced while it holds reissued tags would keep
    // the walker poll open, so every plane is marked in service first.
    for (int n = 0; n < 4; n++) begin
      if (planes[n]) begin
        mark_in_service_work(n);
      end
    end
    poll_walker_quiet_work(6);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic common_setup_work(input logic [3:0] enables, input int read_limit, input int beat_limit);
    if (read_limit != int'(READ_LIMIT_RESET) || beat_limit != int'(BEAT_LIMIT_RESET)) begin
      set_limits_work(read_limit, beat_limit);
    end
    set_control_work(enables);
    for (int n = 0; n < 4; n++) begin
      if (enables[n]) begin
        wait_in_service_work(n);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Procedure engine
  // --------------------------------------------------------------------------

  // Register sequences used from many places run in this one process, so
  // the compiled bench holds a single copy of each.
  localparam int PROC_SET_CONTROL     = 0;
  localparam int PROC_WAIT_IN_SERVICE = 1;
  localparam int PROC_SET_LIMITS      = 2;
  localparam int PROC_IDLE_CHECK      = 3;
  localparam int PROC_OUTAGE          = 4;
  localparam int PROC_COMMON_SETUP    = 5;

  bit proc_toggle;
  bit proc_done_toggle;
  int proc_kind;
  int proc_arguments [4];

  initial begin
    proc_toggle      = 0;
    proc_done_toggle = 0;
    proc_kind        = 0;
    for (int i = 0; i < 4; i++) begin
      proc_arguments[i] = 0;
    end
  end

  task automatic run_procedure(input int kind, input int first, input int second, input int third, input int fourth);
    proc_kind         = kind;
    proc_arguments[0] = first;
    proc_arguments[1] = second;
    proc_arguments[2] = third;
    proc_arguments[3] = fourth;
    proc_toggle       = !proc_toggle;
    wait (proc_done_toggle == proc_toggle);
  endtask

  initial begin : procedure_engine
    forever begin
      wait (proc_toggle != proc_done_toggle);
      case (proc_kind)
        PROC_SET_CONTROL:     set_control_work(4'(proc_arguments[0]));
        PROC_WAIT_IN_SERVICE: wait_in_service_work(proc_arguments[0]);
        PROC_SET_LIMITS:      set_limits_work(proc_arguments[0], proc_arguments[1]);
        PROC_IDLE_CHECK:      check_idle_registers_work();
        PROC_OUTAGE:          outage_work(4'(proc_arguments[0]), proc_arguments[1] != 0, proc_arguments[2], proc_arguments[3]);
        default:              common_setup_work(4'(proc_arguments[0]), proc_arguments[1], proc_arguments[2]);
      endcase
      proc_done_toggle = proc_toggle;
    end
  end

  task automatic set_control(input logic [3:0] enables);
    run_procedure(PROC_SET_CONTROL, int'(enables), 0, 0, 0);
  endtask

  task automatic wait_in_service(input int plane);
    run_procedure(PROC_WAIT_IN_SERVICE, plane, 0, 0, 0);
  endtask

  task automatic set_limits(input int read_limit, input int beat_limit);
    run_procedure(PROC_SET_LIMITS, read_limit, beat_limit, 0, 0);
  endtask

  task automatic check_idle_registers();
    run_procedure(PROC_IDLE_CHECK, 0, 0, 0, 0);
  endtask

  task automatic outage(input logic [3:0] planes, input bit hold, input int lose_offset, input int down_cycles);
    run_procedure(PROC_OUTAGE, int'(planes), int'(hold), lose_offset, down_cycles);
  endtask

  task automatic common_setup(input logic [3:0] enables, input int read_limit, input int beat_limit);
    run_procedure(PROC_COMMON_SETUP, int'(enables), read_limit, beat_limit, 0);
  endtask

  task automatic test_sustained();
    real beats;
    real issues;
    real completions;

    set_planes(64, 0, 0, 0);
    common_setup(4'hF, 128, 32'h7FFF);
    strict_issue_order = 1;
    check_round_robin  = 1;
    for (int i = 0; i < 1600; i++) begin
      queue_read(128, 0);
    end
    while (desc_accepted < 300) begin
      @(posedge core_clk);
    end
    start_measure();
    wait_core(1000);
    print_rates(beats, issues, completions);
    if (beats < 4.0 || issues < 1.0 || completions < 1.0) begin
      fail($sformatf("sustained rates %0.3f beats, %0.3f issues, %0.3f completions a cycle are below 4, 1 and 1",
                     beats, issues, completions));
    end
    wait_drained(3000);
    print_latency();
    check_idle_registers();
  endtask

  // --------------------------------------------------------------------------
  // Register traffic of the virus run
  // --------------------------------------------------------------------------

  bit register_traffic_on;
  bit register_traffic_busy;
  int register_traffic_window;

  // Writes go only to ID, which is read-only, so neither the traffic nor the
  // bench's register mirror can change. Every address is followed by its
  // complement in bits 11:2, which for the unmapped aliases reads zero, and
  // HWDATA alternates in reads as well as writes.
  task automatic register_traffic();
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    bit          write;
    int          response;
    int          step;
    bit          in_window;

    register_traffic_busy   = 1;
    register_traffic_window = 0;
    step                    = 0;
    while (register_traffic_on) begin
      case (step % 4)
        0:       begin write = 1; address = REG_ID;                    expected = ID_VALUE; end
        1:       begin write = 0; address = ~REG_ID & 12'hFFC;         expected = 32'h0;    end
        2:       begin write = 0; address = REG_BEAT_LIMIT;            expected = 32'h7FFF; end
        default: begin write = 0; address = ~REG_BEAT_LIMIT & 12'hFFC; expected = 32'h0;    end
      endcase
      in_window = toggle_on;
      ahb_transfer(write, address, (step % 2 == 0) ? 32'h5555_5555 : 32'hAAAA_AAAA, 3'd2, value, response);
      if (response != AHB_OKAY) begin
        fail($sformatf("virus register traffic to %h: response %0d", address, response));
      end
      else if (!write && value != expected) begin
        fail($sformatf("virus register traffic: %h reads %h, expected %h", address, value, expected));
      end
      if (in_window && toggle_on) begin
        register_traffic_window++;
      end
      step++;
    end
    register_traffic_busy = 0;
  endtask

  // Reads alternate between two complementary host and remote ranges, with
  // the polarity reversed after every four reads, so that each plane model
  // receives complementary tags in turn and can interleave them.
  task automatic test_virus();
    real         beats;
    real         issues;
    real         completions;
    logic [51:0] host_a;
    logic [51:0] remote_a;
    logic [51:0] host;
    logic [51:0] remote;
    logic [61:0] context_value;
    bit          polarity;
    real         start_ns;
    real         end_ns;
    real         address_toggle;
    real         full_toggle;
    real         data_toggle;

    flat_data = 1;
    set_planes(56, 2, 0, 0);
    common_setup(4'hF, 128, 32'h7FFF);
    strict_issue_order = 1;
    check_round_robin  = 1;
    host_a   = 52'h5_5555_5555_5500;
    remote_a = 52'h3_3333_3333_3300;
    for (int i = 0; i < 1400; i++) begin
      polarity      = (i % 2 == 1) ^ ((i / 4) % 2 == 1);
      host          = polarity ? {~host_a[51:7], 7'h00} : host_a;
      remote        = polarity ? {~remote_a[51:7], 7'h00} : remote_a;
      context_value = polarity ? ~62'(i + 1) : 62'(i + 1);
      queue_descriptor(pack_descriptor({12'h0, host}, 32'd128, {12'h0, remote}, polarity ? 17'h1_5555 : 17'h0_AAAA,
                                       context_value, polarity ? 17'h1_FFFF : 17'h0_0000), -1);
    end

    register_traffic_on = 1;
    fork
      register_traffic();
    join_none
    while (desc_accepted < 400) begin
      @(posedge core_clk);
    end
    start_ns  = $realtime;
    start_measure();
    toggle_on = 1;
    wait_core(400);
    toggle_on = 0;
    end_ns    = $realtime;
    register_traffic_on = 0;
    print_rates(beats, issues, completions);
    $display("FIGURE virus_start_ns %0.3f", start_ns);
    $display("FIGURE virus_end_ns %0.3f", end_ns);
    address_toggle = real'(toggle_bits_51_5) / real'(47 * toggle_transitions);
    full_toggle    = real'(toggle_full_51_7) / real'(toggle_transitions);
    data_toggle    = real'(toggle_data_bits) / real'(toggle_data_possible);
    $display("host address bits 51:5 toggled in %0.4f of bit-cycles, bits 51:7 all toggled in %0.4f of port-cycles",
             address_toggle, full_toggle);
    $display("FIGURE virus_host_addr_toggle %0.4f", address_toggle);
    $display("FIGURE virus_host_data_toggle %0.4f", data_toggle);
    if (toggle_cycle_misses > 0) begin
      fail($sformatf("host address bits 51:5 missed their toggle in %0d of %0d port-cycles of the virus window",
                     toggle_cycle_misses, toggle_transitions));
    end
    wait (!register_traffic_busy);
    $display("register traffic: %0d AHB transfers within the window", register_traffic_window);
    wait_drained(3000);
    print_latency();
    check_idle_registers();
  endtask

  task automatic bist_expect_mask(output logic [7:0] mask, output bit known);
    string macro_name;
    int    position;

    mask  = 8'h00;
    known = 1;
    if (!$value$plusargs("stuck_macro=%s", macro_name)) begin
      return;
    end
    known = 0;
    if ($value$plusargs("bist_expect=%h", mask)) begin
      known = 1;
      return;
    end
    for (int i = 0; i + 6 <= macro_name.len(); i++) begin
      if (macro_name.substr(i, i + 4) == "word_" && macro_name.getc(i + 5) >= "0" && macro_name.getc(i + 5) <= "3") begin
        position = 4 + int'(macro_name.getc(i + 5) - "0");
        mask     = 8'(1 << position);
        known    = 1;
      end
    end
  endtask

  task automatic run_bist(input logic [7:0] expected_mask);
    logic [31:0] value;
    longint      first_busy_edge;
    int          polls;

    bist_window = 1;
    reg_write(REG_BIST, 32'h1);
    first_busy_edge = -1;
    polls           = 0;
    forever begin
      reg_read(REG_BIST, value);
      if (!value[0]) begin
        break;
      end
      if (first_busy_edge < 0) begin
        first_busy_edge = ahb_done_edge - 2;
        desc_gap_pct    = 0;
        queue_read(64, 0);
      end
      else if (last_activity_edge >= first_busy_edge) begin
        fail("desc_ready, pl_rsp_ready, a sub-request or a completion was active while BIST ran");
        first_busy_edge = edge_count;
      end
      polls++;
      if (polls > 2000) begin
        fail("BIST never finished");
        break;
      end
    end
    if (first_busy_edge < 0) begin
      fail("BIST busy was never seen");
    end
    wait_core(8);
    bist_window = 0;
    $display("BIST register after the test: %h", value);
    if (!value[1] || value[3] || value[15:8] != expected_mask || value[2] != (expected_mask != 8'h00)) begin
      fail($sformatf("BIST reads %h, expected done, fail %b, failing macros %h", value, expected_mask != 8'h00, expected_mask));
    end
  endtask

  task automatic test_bist();
    logic [31:0] value;
    logic [7:0]  expected_mask;
    bit          known;

    set_planes(40, 1, 0, 0);
    common_setup(4'hF, 32, 32'h1000);
    bist_expect_mask(expected_mask, known);
    if (!known) begin
      fail("the failing macro of +stuck_macro cannot be derived; give +bist_expect=<mask>");
      return;
    end

    if (expected_mask != 8'h00) begin
      expect_bist_fail = 1;
      run_bist(expected_mask);
      return;
    end

    // a start in mid-traffic is refused and changes nothing
    auto_max_length = 6000;
    auto_traffic    = 1;
    wait_core(300);
    reg_write(REG_BIST, 32'h1);
    reg_read(REG_BIST, value);
    if (value[3:0] != 4'b1000 || value[15:8] != 8'h00) begin
      fail($sformatf("BIST start in mid-traffic: BIST reads %h, expected only refused", value));
    end
    wait_core(300);
    auto_traffic = 0;
    wait_drained(6000);
    check_idle_registers();
    reg_expect(REG_BIST, 32'h8, 32'hFF0F, "BIST refused bit held");

    // March on an idle block, then traffic again on the tested macros
    run_bist(8'h00);
    wait_drained(2000);
    auto_traffic = 1;
    wait_core(400);
    auto_traffic = 0;
    wait_drained(6000);
    check_idle_registers();
  endtask

  task automatic test_planeloss();
    logic [31:0] value;

    set_planes(40, 1, 0, 0);
    common_setup(4'hF, 32, 32'h1000);
    latency_exempt  = 1;
    auto_max_length = 9000;
    auto_traffic    = 1;
    wait_core(300);

    // one, two and all four planes
    outage(4'b0010, 0, 0, 60);
    wait_core(200);
    outage(4'b0101, 0, 1, 80);
    wait_core(200);
    outage(4'b1111, 0, 0, 120);
    wait_core(300);

    // software fence through CONTROL
    set_control(control_mirror & 4'b0111);
    wait_core(100);
    set_control(control_mirror | 4'b1000);
    wait_in_service(3);
    wait_core(200);

    // further edges while fenced are ignored
    set_plane_down(2, 1'b1);
    plane_lose[2] <= !plane_lose[2];
    wait_core(20);
    set_plane_down(2, 1'b0);
    wait_core(15);
    set_plane_down(2, 1'b1);
    wait_core(20);
    set_plane_down(2, 1'b0);
    wait_core(5);
    set_control(control_mirror | 4'b0100);
    wait_in_service(2);
    reg_read(REG_GENERATION + 12'h8, value);
    observe_generation(2, int'(value[7:0]), "GENERATION_2 after a repeated plane_down edge reads");
    wait_core(200);

    // beats held across outages are returned late and must be dropped
    outage(4'b0010, 1, 0, 40);
    wait_core(150);
    outage(4'b0010, 1, 0, 40);
    wait_core(150);
    outage(4'b0010, 0, 0, 40);
    plane_release[1] <= !plane_release[1];
    wait_core(200);
    outage(4'b0001, 1, 0, 40);
    wait_core(150);
    set_plane_down(0, 1'b1);
    plane_hold[0] <= 1'b1;
    plane_lose[0] <= !plane_lose[0];
    wait_core(30);
    plane_release[0] <= !plane_release[0];
    wait_core(30);
    set_plane_down(0, 1'b0);
    wait_core(4);
    set_control(control_mirror | 4'b0001);
    wait_in_service(0);
    wait_core(200);

    // final beats inside the lane at the fence, short reads
    set_planes(40, 0, 0, 0);
    auto_max_length = 160;
    for (int offset = -1; offset <= 5; offset++) begin
      outage(4'b0100, 0, offset, 30);
      wait_core(120);
      outage(4'b1000, 0, offset, 30);
      wait_core(120);
    end
    auto_traffic = 0;
    wait_drained(8000);
    check_idle_registers();

    // one plane at its READ_LIMIT, lost and returned
    set_control(4'b0001);
    reg_write(REG_READ_LIMIT, 32'd16);
    plane_round_trip[0] = 1000000;
    for (int i = 0; i < 24; i++) begin
      queue_read(4096, 0);
    end
    wait_core(200);
    if (plane_reads[0] != 16) begin
      fail($sformatf("plane 0 holds %0d sub-requests, expected its READ_LIMIT of 16", plane_reads[0]));
    end
    reg_expect(REG_OUTSTANDING, {1'b0, 15'd2048, 8'h00, 8'd16}, 32'h7FFF_00FF, "OUTSTANDING_0 at READ_LIMIT 16");
    plane_round_trip[0] = 30;
    set_plane_down(0, 1'b1);
    plane_lose[0] <= !plane_lose[0];
    wait_core(60);
    reg_expect(REG_STATUS, 32'h0000_011F, 32'h0000_2FFF, "STATUS with plane 0 down and its tags pending");
    reg_expect(REG_OUTSTANDING, 32'h0, 32'h7FFF_00FF, "OUTSTANDING_0 after the drain");
    set_plane_down(0, 1'b0);
    wait_core(4);
    set_control(4'b0001);
    wait_in_service(0);
    wait_drained(6000);

    // all four planes at their limits, lost together and returned
    set_control(4'b1111);
    for (int n = 1; n < 4; n++) begin
      wait_in_service(n);
    end
    set_limits(16, 4096);
    for (int n = 0; n < 4; n++) begin
      plane_round_trip[n] = 1000000;
    end
    for (int i = 0; i < 80; i++) begin
      queue_read(4096, 1);
    end
    wait_core(300);
    for (int n = 0; n < 4; n++) begin
      if (plane_reads[n] != 16) begin
        fail($sformatf("plane %0d holds %0d sub-requests, expected its READ_LIMIT of 16", n, plane_reads[n]));
      end
      plane_round_trip[n] = 30;
    end
    outage(4'b1111, 0, 0, 60);
    wait_drained(8000);
    reg_read(REG_REISSUE, value);
    $display("REISSUE_COUNT %0d, %0d sub-requests finished in the lane after their plane was fenced", value, fence_retired);
    check_idle_registers();

    // sub-requests held in the request registers at a fence
    withdraw_at_register_fence();
    for (int n = 0; n < 4; n++) begin
      withdraw_at_plane_down(n);
    end
    check_idle_registers();

    // walker holds an entry that no plane can take, both ways round
    walker_holds_entry(0, 1);
    walker_holds_entry(1, 0);

    // walker visit order with two and three planes fenced
    walker_visit_order(4'b0011, '{5, 2, 0, 0});
    walker_visit_order(4'b0111, '{2, 3, 1, 0});
    walker_visit_order(4'b1110, '{0, 3, 1, 2});

    // late beat after 256 fences, and generations spent on every plane
    stale_beat_after_fences();
    spend_generations();
  endtask

  // Each of the last phases starts from a core reset, with every generation
  // at 0 and every plane disabled.
  task automatic core_reset_phase();
    wait_drained(4000);
    pulse_reset(1'b1, 1'b0, 0.0, 20.05);
    access_after_reset(1'b1, 1'b0);
    wait_core(40);
  endtask

  task automatic wait_requests(input int plane, input int count, input string what);
    int cycles;

    cycles = 0;
    while (requests_per_plane[plane] < count && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (requests_per_plane[plane] < count) begin
      fail($sformatf("%s was never issued on plane %0d", what, plane));
    end
  endtask

  // Plane 0 takes every sub-request and answers in 3 cycles. It holds back
  // the beat of read A, which is then reissued after the first of 256
  // software fences. The held beat is returned after read B has taken
  // tag 0 again, and must be dropped although the 8-bit generation has seen
  // 256 fences since A was first issued.
  task automatic stale_beat_after_fences();
    logic [31:0] value;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int          a_read;
    int          b_read;
    int          a_copy;
    int          a_reissue;
    int          b_copy;

    core_reset_phase();
    set_planes(3, 0, 0, 0);
    for (int n = 0; n < 4; n++) begin
      plane_hold[n] = 0;
    end
    for (int n = 1; n < 4; n++) begin
      reg_write(REG_READ_LIMIT + 12'(4 * n), 32'd0);
    end
    set_control(4'hF);
    for (int n = 0; n < 4; n++) begin
      wait_in_service(n);
    end

    // read A, its only beat held by the plane
    a_read = reads.size();
    queue_read(32, 0);
    wait_requests(0, requests_per_plane[0] + 1, "read A");
    plane_hold[0] <= 1'b1;
    plane_lose[0] <= !plane_lose[0];
    wait_core(2);
    a_copy = sub_copy[reads[a_read].sub_base];

    // CONTROL 0xE then 0xF, 256 times; A is reissued after the first pair
    for (int i = 0; i < 256; i++) begin
      set_control(4'hE);
      set_control(4'hF);
      wait_in_service(0);
      if (i == 0) begin
        wait_drained(2000);
        a_reissue = sub_copy[reads[a_read].sub_base];
        if (a_reissue == a_copy || copies[a_reissue].plane != 0 || !copies[a_reissue].retired) begin
          fail("read A was not reissued on plane 0 and completed after the first fence");
        end
      end
    end
    reg_read(REG_GENERATION, value);
    observe_generation(0, int'(value[7:0]), "GENERATION_0 after 256 fences reads");

    // read B takes tag 0, then the plane returns A's held beat ahead of B's
    reg_read(REG_DROP_COUNT, drops_before);
    b_read = reads.size();
    queue_read(64, 0);
    wait_requests(0, requests_per_plane[0] + 1, "read B");
    plane_release[0] <= !plane_release[0];
    plane_hold[0]    <= 1'b0;
    wait_drained(2000);
    reg_read(REG_DROP_COUNT, drops_after);

    b_copy = sub_copy[reads[b_read].sub_base];
    if (a_copy < 0 || b_copy < 0 || copies[a_copy].tag != 7'd0 || copies[b_copy].tag != 7'd0) begin
      fail("reads A and B did not both take tag 0 on plane 0, so the late beat case was not run");
    end
    else begin
      $display("late beat: read A tag 0 generation %0d, read B tag 0 generation %0d, DROP_COUNT_0 %0d to %0d",
               copies[a_copy].generation, copies[b_copy].generation, drops_before, drops_after);
      if (copies[b_copy].written[1:0] != 2'b11 || copies[b_copy].written_count != 2
          || copies[b_copy].foreign_writes != 0) begin
        fail($sformatf("read B: %0d host writes for its 2 beats, %0d with data of another read; the held beat of read A (tag 0, generation %0d) must be dropped",
                       copies[b_copy].written_count, copies[b_copy].foreign_writes, copies[a_copy].generation));
      end
      if (drops_after - drops_before != 32'd1) begin
        fail($sformatf("DROP_COUNT_0 rose by %0d while read B ran, expected 1 for the held beat of read A",
                       drops_after - drops_before));
      end
    end
    if (reads[b_read].state != READ_DONE) begin
      fail("read B never completed");
    end
    check_idle_registers();
  endtask

  // Loses the planes once more at generation 255, drops plane_down and sets
  // every enable bit again
  task automatic last_loss(input logic [3:0] planes);
    @(posedge core_clk);
    #(core_period * real'(urange(10, 80)) / 100.0);
    plane_down = plane_down | planes;
    for (int n = 0; n < 4; n++) begin
      if (planes[n]) begin
        plane_lose[n] <= !plane_lose[n];
      end
    end
    wait_core(10);
    #(core_period * real'(urange(10, 80)) / 100.0);
    plane_down = plane_down & ~planes;
    wait_core(4);
    set_control(4'hF);
    wait_core(200);
  endtask

  // Every plane holds the one tag of a 32-byte read at a READ_LIMIT of 1, so
  // after each joint loss every plane takes one tag back. After 255 losses
  // planes 1 and 3 are lost once more, which spends them, and their tags move
  // to planes 0 and 2. The last loss spends planes 0 and 2, whose tags then
  // stay pending with no plane left in service.
  task automatic spend_generations();
    logic [31:0] value;
    int          requests [4];
    int          cycles;
    int          holding;

    core_reset_phase();
    set_planes(1000000, 0, 0, 0);
    set_limits(1, 32'h1000);
    set_control(4'hF);
    for (int n = 0; n < 4; n++) begin
      wait_in_service(n);
    end
    for (int i = 0; i < 4; i++) begin
      queue_read(32, 0);
    end

    for (int i = 0; i < 256; i++) begin
      cycles = 0;
      forever begin
        holding = 0;
        for (int n = 0; n < 4; n++) begin
          holding += (plane_reads[n] >= 1) ? 1 : 0;
        end
        if (holding == 4 || cycles >= 2000) begin
          break;
        end
        @(posedge core_clk);
        cycles++;
      end
      if (holding < 4) begin
        fail($sformatf("%0d planes hold a sub-request before loss %0d, expected all four", holding, i + 1));
      end
      if (i < 255) begin
        outage(4'hF, 0, 0, 8);
      end
    end
    for (int n = 0; n < 4; n++) begin
      requests[n] = requests_per_plane[n];
    end

    // planes 1 and 3 spent, their tags wait for room on planes 0 and 2
    last_loss(4'b1010);
    reg_expect(REG_STATUS, 32'h0000_0A0A, 32'h0000_0FFF, "STATUS with planes 1 and 3 spent");
    reg_expect(REG_CONTROL, 32'hF, 32'hF, "CONTROL with planes 1 and 3 spent");
    for (int n = 1; n < 4; n += 2) begin
      reg_read(REG_GENERATION + 12'(4 * n), value);
      observe_generation(n, int'(value[7:0]), $sformatf("GENERATION_%0d after 256 losses reads", n));
    end
    reg_write(REG_READ_LIMIT, 32'd2);
    reg_write(REG_READ_LIMIT + 12'h8, 32'd2);
    cycles = 0;
    while (!(generation_spent[1] && generation_spent[3]) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!(generation_spent[1] && generation_spent[3])) begin
      fail("the tags pending on planes 1 and 3 were not reissued on planes 0 and 2");
    end
    wait_core(20);
    reg_expect(REG_STATUS, 32'h0000_000A, 32'h0000_0FFF, "STATUS after the tags of planes 1 and 3 moved");

    // planes 0 and 2 spent, nothing left to take their tags
    last_loss(4'b0101);
    reg_expect(REG_STATUS, 32'h0000_050F, 32'h0000_3FFF, "STATUS with every plane spent");
    for (int n = 0; n < 4; n += 2) begin
      reg_read(REG_GENERATION + 12'(4 * n), value);
      observe_generation(n, int'(value[7:0]), $sformatf("GENERATION_%0d after 256 losses reads", n));
    end
    reg_write(REG_BIST, 32'h1);
    reg_read(REG_BIST, value);
    if (value[3:0] != 4'b1000) begin
      fail($sformatf("BIST start with every plane spent: BIST reads %h, expected only refused", value));
    end
    for (int n = 0; n < 4; n++) begin
      if (requests_per_plane[n] != requests[n] + ((n % 2 == 0) ? 1 : 0)) begin
        fail($sformatf("plane %0d received %0d sub-requests after the last losses, expected %0d", n,
                       requests_per_plane[n] - requests[n], (n % 2 == 0) ? 1 : 0));
      end
    end

    // a core reset brings every plane back, with the reads left pending lost
    pulse_reset(1'b1, 1'b0, 0.0, 20.05);
    access_after_reset(1'b1, 1'b0);
    wait_core(40);
    set_planes(3, 0, 0, 0);
    common_setup(4'hF, 32, 32'h1000);
    for (int n = 0; n < 4; n++) begin
      requests[n] = requests_per_plane[n];
    end
    for (int i = 0; i < 8; i++) begin
      queue_read(256, 0);
    end
    wait_drained(2000);
    for (int n = 0; n < 4; n++) begin
      if (requests_per_plane[n] != requests[n] + 2) begin
        fail($sformatf("plane %0d took %0d of 8 reads after the core reset, expected 2", n, requests_per_plane[n] - requests[n]));
      end
    end
    check_idle_registers();
  endtask

  // Every plane holds two sub-requests in its request register with
  // pl_req_ready low, and one CONTROL write fences all four. The write
  // reaches the core in one cycle, so every plane must withdraw at the same
  // edge.
  task automatic withdraw_at_register_fence();
    logic [31:0] reissues_before;
    logic [31:0] reissues_after;
    int          requests [4];
    longint      write_edge;
    bit          same;

    for (int n = 0; n < 4; n++) begin
      plane_req_mode[n]   = 3;
      plane_round_trip[n] = 3;
      requests[n]         = requests_per_plane[n];
    end
    wait_core(4);
    reg_read(REG_REISSUE, reissues_before);
    for (int i = 0; i < 8; i++) begin
      queue_read(32, 0);
    end
    wait_core(60);
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_OUTSTANDING + 12'(4 * n), {1'b0, 15'd2, 8'h00, 8'd2}, 32'h7FFF_00FF,
                 $sformatf("OUTSTANDING_%0d with two sub-requests held", n));
      if (!req_valid[n]) begin
        fail($sformatf("pl%0d_req_valid low with two sub-requests held", n));
      end
    end

    // one write fences every plane
    write_edge = edge_count;
    set_control(4'h0);
    wait_core(10);
    same = 1;
    for (int n = 0; n < 4; n++) begin
      if (withdrawal_edge[n] <= write_edge) begin
        fail($sformatf("pl%0d_req_valid did not fall without a transfer at the CONTROL write that fenced plane %0d", n, n));
      end
      if (withdrawal_edge[n] != withdrawal_edge[0]) begin
        same = 0;
      end
      if (requests_per_plane[n] != requests[n]) begin
        fail($sformatf("plane %0d took a sub-request with pl%0d_req_ready held low", n, n));
      end
    end
    if (!same) begin
      fail($sformatf("one CONTROL write fenced all four planes, but they withdrew at cycles %0d, %0d, %0d and %0d",
                     withdrawal_edge[0], withdrawal_edge[1], withdrawal_edge[2], withdrawal_edge[3]));
    end

    // the eight sub-requests come back through the walker
    for (int n = 0; n < 4; n++) begin
      plane_req_mode[n] = 0;
    end
    set_control(4'hF);
    for (int n = 0; n < 4; n++) begin
      wait_in_service(n);
    end
    wait_drained(2000);
    reg_read(REG_REISSUE, reissues_after);
    if (reissues_after - reissues_before != 32'd8) begin
      fail($sformatf("REISSUE_COUNT rose by %0d, expected 8 for the withdrawn sub-requests", reissues_after - reissues_before));
    end
    check_idle_registers();
  endtask

  // The plane holds two sub-requests with pl_req_ready low while the other
  // planes answer, and plane_down takes it out of service. Both must be
  // withdrawn within the fence window and reissued on the other planes.
  task automatic withdraw_at_plane_down(input int plane);
    logic [31:0] reissues_before;
    logic [31:0] reissues_after;
    int          requests;
    int          cycles;
    longint      down_edge;

    for (int n = 0; n < 4; n++) begin
      plane_req_mode[n]   = (n == plane) ? 3 : 0;
      plane_round_trip[n] = 3;
    end
    requests = requests_per_plane[plane];
    wait_core(4);
    reg_read(REG_REISSUE, reissues_before);
    for (int i = 0; i < 8; i++) begin
      queue_read(32, 0);
    end
    cycles = 0;
    while ((live_reads > 2 || desc_pending.size() > 0) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    wait_core(20);
    reg_expect(REG_OUTSTANDING + 12'(4 * plane), {1'b0, 15'd2, 8'h00, 8'd2}, 32'h7FFF_00FF,
               $sformatf("OUTSTANDING_%0d with two sub-requests held", plane));

    // plane down while its register is full
    down_edge = edge_count;
    set_plane_down(plane, 1'b1);
    wait_core(10);
    if (withdrawal_edge[plane] <= down_edge || withdrawal_edge[plane] > fence_window_end[plane]) begin
      fail($sformatf("pl%0d_req_valid did not fall without a transfer within six edges of plane_down", plane));
    end
    wait_drained(2000);
    if (withdrawn.size() > 0 || requests_per_plane[plane] != requests) begin
      fail($sformatf("plane %0d: %0d withdrawn sub-requests left, %0d taken by the plane itself", plane,
                     withdrawn.size(), requests_per_plane[plane] - requests));
    end
    reg_read(REG_REISSUE, reissues_after);
    if (reissues_after - reissues_before != 32'd2) begin
      fail($sformatf("REISSUE_COUNT rose by %0d, expected 2 for the sub-requests withdrawn on plane %0d",
                     reissues_after - reissues_before, plane));
    end

    // back into service
    plane_req_mode[plane] = 0;
    set_plane_down(plane, 1'b0);
    wait_core(4);
    set_control(control_mirror | 4'(1 << plane));
    wait_in_service(plane);
  endtask

  // The lost plane holds one sub-request and stays down. The kept plane is
  // fenced by software with 128 of its own tags, so it comes back with every
  // tag pending and a BEAT_LIMIT that holds back its larger copies. Every
  // read must still complete on the kept plane alone.
  task automatic walker_holds_entry(input int lost_plane, input int kept_plane);
    logic [3:0]  both;
    logic [31:0] expected;
    int          cycles;

    both = 4'(1 << lost_plane) | 4'(1 << kept_plane);
    set_control(both);
    for (int n = 0; n < 4; n++) begin
      if (both[n]) begin
        wait_in_service(n);
      end
    end
    reg_write(REG_READ_LIMIT + 12'(4 * lost_plane), 32'd1);
    reg_write(REG_READ_LIMIT + 12'(4 * kept_plane), 32'd128);
    reg_write(REG_BEAT_LIMIT + 12'(4 * kept_plane), 32'h7FFF);
    for (int n = 0; n < 4; n++) begin
      plane_round_trip[n] = 1000000;
      plane_order[n]      = 1;
      plane_hold[n]       = 0;
    end

    // 4,160-byte reads: one 128-beat and one 2-beat sub-request each
    for (int i = 0; i < 66; i++) begin
      queue_read(4160, 0);
    end
    cycles = 0;
    while ((plane_reads[lost_plane] < 1 || plane_reads[kept_plane] < 128) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    wait_core(20);
    if (plane_reads[lost_plane] != 1 || plane_reads[kept_plane] != 128) begin
      fail($sformatf("planes %0d and %0d hold %0d and %0d sub-requests, expected 1 and 128", lost_plane, kept_plane,
                     plane_reads[lost_plane], plane_reads[kept_plane]));
    end

    // lost plane down for good, kept plane fenced by software
    set_plane_down(lost_plane, 1'b1);
    plane_lose[lost_plane] <= !plane_lose[lost_plane];
    wait_core(10);
    set_control(4'h0);
    plane_lose[kept_plane] <= !plane_lose[kept_plane];
    wait_core(60);
    expected = 32'h0000_000F | (32'(both) << 8) | (32'(1 << lost_plane) << 4);
    reg_expect(REG_STATUS, expected, 32'h0000_2FFF, "STATUS with both planes fenced and their tags pending");
    reg_expect(REG_OUTSTANDING + 12'(4 * kept_plane), 32'h0, 32'h7FFF_00FF, "OUTSTANDING of the kept plane after its drain");

    // The kept plane returns alone with room for its 2-beat copies only, so
    // its 128-beat copies must wait. The limit then rises to a value that is
    // no multiple of 128.
    reg_write(REG_BEAT_LIMIT + 12'(4 * kept_plane), 32'd100);
    max_plane_beats[kept_plane]  = 0;
    plane_round_trip[kept_plane] = 30;
    set_control(4'(1 << kept_plane));
    wait_in_service(kept_plane);
    wait_core(200);
    reg_write(REG_BEAT_LIMIT + 12'(4 * kept_plane), 32'd1000);
    wait_drained(40000);
    $display("plane %0d alone after the loss: %0d outstanding beats at most under BEAT_LIMIT 1000", kept_plane,
             max_plane_beats[kept_plane]);
    check_idle_registers();

    // restore the lost plane and the limits
    set_plane_down(lost_plane, 1'b0);
    wait_core(4);
    plane_round_trip[lost_plane] = 30;
    reg_write(REG_READ_LIMIT + 12'(4 * lost_plane), 32'd16);
    reg_write(REG_READ_LIMIT + 12'(4 * kept_plane), 32'd16);
    reg_write(REG_BEAT_LIMIT + 12'(4 * kept_plane), 32'd4096);
    set_control(control_mirror | both);
    wait_in_service(lost_plane);
  endtask

  // The set holds every answer and is fenced by one CONTROL write while the
  // other planes are disabled, so all its tags are pending before the walker
  // starts. The other planes return with limits far above the copies,
  // because a copy that no plane can take is dropped and that visit leaves no
  // trace at the ports.
  task automatic walker_visit_order(input logic [3:0] set, input int holds [4]);
    logic [3:0]  others;
    logic [31:0] reissues_before;
    logic [31:0] reissues_after;
    int          total;
    int          withdrawals_before;
    int          cycles;
    bit          filled;

    others = ~set;
    total  = 0;
    for (int n = 0; n < 4; n++) begin
      total += set[n] ? holds[n] : 0;
    end

    // the set in service, each plane at its own READ_LIMIT
    set_control(set);
    for (int n = 0; n < 4; n++) begin
      if (set[n]) begin
        wait_in_service(n);
        reg_write(REG_READ_LIMIT + 12'(4 * n), 32'(holds[n]));
      end
      else begin
        reg_write(REG_READ_LIMIT + 12'(4 * n), 32'd128);
        reg_write(REG_BEAT_LIMIT + 12'(4 * n), 32'h7FFF);
      end
      plane_round_trip[n] = set[n] ? 1000000 : 20;
      plane_order[n]      = 0;
      plane_req_mode[n]   = 0;
      plane_hold[n]       = 0;
    end
    reg_read(REG_REISSUE, reissues_before);

    // 256-byte reads held by the set
    for (int i = 0; i < total; i++) begin
      queue_read(256, 0);
    end
    cycles = 0;
    filled = 0;
    while (!filled && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
      filled = desc_pending.size() == 0;
      for (int n = 0; n < 4; n++) begin
        filled &= !set[n] || plane_reads[n] == holds[n];
      end
    end
    wait_core(20);
    for (int n = 0; n < 4; n++) begin
      if (set[n] && plane_reads[n] != holds[n]) begin
        fail($sformatf("plane %0d holds %0d sub-requests, expected %0d", n, plane_reads[n], holds[n]));
      end
    end

    // one write fences the set
    withdrawals_before = withdrawals_seen;
    set_control(4'h0);
    for (int n = 0; n < 4; n++) begin
      walker_pending[n] = 0;
      if (set[n]) begin
        plane_lose[n] <= !plane_lose[n];
      end
    end
    foreach (lost[i]) begin
      if (lost[i].copy >= 0 && set[copies[lost[i].copy].plane] && !copies[lost[i].copy].retired
          && copies[lost[i].copy].cut_fence == fence_count[copies[lost[i].copy].plane] - 1) begin
        walker_pending[copies[lost[i].copy].plane]++;
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (walker_pending[n] != (set[n] ? holds[n] : 0)) begin
        fail($sformatf("plane %0d lost %0d tags at the fence, expected %0d", n, walker_pending[n], set[n] ? holds[n] : 0));
      end
    end
    walker_last_plane  = -1;
    walker_last_edge   = -1;
    walker_visits      = 0;
    walker_sequence    = "";
    check_walker_order = 1;
    wait_core(60);
    reg_expect(REG_STATUS, {20'h0, set, 8'h0F}, 32'h0000_3FFF, "STATUS with every plane fenced and the set's tags pending");

    // the other planes take every copy
    set_control(others);
    wait_drained(4000);
    check_walker_order = 0;
    for (int n = 0; n < 4; n++) begin
      if (others[n]) begin
        wait_in_service(n);
      end
    end
    $display("walker over planes %b: reissues from planes%s", set, walker_sequence);
    if (walker_visits != total || withdrawals_seen != withdrawals_before) begin
      fail($sformatf("walker order checked on %0d of %0d pending tags, %0d sub-requests withdrawn", walker_visits,
                     total, withdrawals_seen - withdrawals_before));
    end
    reg_read(REG_REISSUE, reissues_after);
    if (reissues_after - reissues_before != 32'(total)) begin
      fail($sformatf("REISSUE_COUNT rose by %0d, expected %0d for the tags pending on planes %b",
                     reissues_after - reissues_before, total, set));
    end
    check_idle_registers();
  endtask

  task automatic test_backpressure();
    set_planes(30, 1, 2, 15);
    for (int n = 0; n < 4; n++) begin
      hw_ready_mode[n] = 2;
    end
    cpl_ready_mode = 2;
    desc_gap_pct   = 20;
    common_setup(4'hF, 64, 32'h1000);
    auto_max_length = 8000;
    auto_traffic    = 1;
    wait_core(3500);
    auto_traffic = 0;
    for (int n = 0; n < 4; n++) begin
      hw_ready_mode[n] = 1;
    end
    wait_drained(8000);
    print_latency();
    check_idle_registers();
  endtask

  // Reads near the end of the 52-bit address space
  task automatic queue_edge_read(input logic [63:0] host, input logic [31:0] length, input logic [63:0] remote);
    queue_descriptor(pack_descriptor(host, length, remote, 17'(urand()), next_context(), 17'(urand())), -1);
  endtask

  task automatic test_errors();
    logic [63:0] top;
    logic [63:0] host;
    logic [63:0] remote;

    top = 64'(ADDRESS_TOP);
    set_planes(30, 1, 0, 0);
    common_setup(4'hF, 32, 32'h1000);

    host   = 64'h0000_0200_0000_0000;
    remote = 64'h0000_0300_0000_0000;
    queue_edge_read(host, 32'd0, remote);
    queue_edge_read(host, 32'd262145, remote);
    queue_edge_read(host, 32'hFFFF_FFFF, remote);
    queue_edge_read(top - 64'd128, 32'd128, remote);
    queue_edge_read(top - 64'd127, 32'd128, remote);
    queue_edge_read(top, 32'd1, remote);
    queue_edge_read(top - 64'd1, 32'd1, remote);
    queue_edge_read(64'hFFFF_FFFF_FFFF_FF80, 32'd128, remote);
    queue_edge_read(64'h8000_0000_0000_0000, 32'd64, remote);
    queue_edge_read(host, 32'd128, top - 64'd128);
    queue_edge_read(host, 32'd128, top - 64'd100);
    queue_edge_read(host, 32'd32, 64'hFFFF_FFFF_FFFF_FFF0);
    queue_edge_read(top - 64'd5000, 32'd5000, top - 64'd5000);
    queue_edge_read(top - 64'd4999, 32'd5000, top - 64'd5000);
    queue_edge_read(top + 64'd100, 32'd0, remote);
    queue_edge_read(top - 64'd262144, 32'd262144, remote + 64'h10_0000);

    // 128 error reads in a row
    for (int i = 0; i < 128; i++) begin
      case (i % 4)
        0: queue_edge_read(host, 32'd0, remote);
        1: queue_edge_read(top - 64'd10, 32'd11 + 32'(i), remote);
        2: queue_edge_read(host, 32'd262145 + 32'(i), remote);
        default: queue_edge_read(host, 32'd64, top - 64'd63 + 64'(i));
      endcase
    end
    wait_drained(6000);

    // unaligned good reads, beats crossing 32-byte boundaries
    for (int i = 0; i < 200; i++) begin
      queue_read(random_length(1, 9000), 1);
    end
    wait_drained(8000);

    // the largest read
    queue_read(262144, 1);
    wait_drained(6000);

    // a 64-sub read in every slot at once
    every_slot_full_count();
    check_idle_registers();

    // every tag of every plane lost at once
    all_tags_lost();
  endtask

  // No slot is released while cpl_ready is held low, so 96 accepted reads
  // hold 96 different slots, and every slot is loaded with a count of 64.
  task automatic every_slot_full_count();
    int first_read;
    int cycles;

    set_planes(30, 0, 0, 0);
    cpl_ready_mode = 3;
    first_read     = reads.size();
    for (int i = 0; i < 96; i++) begin
      queue_read(258049, 0);
    end
    cycles = 0;
    while (reads.size() < first_read + 96 && cycles < 250000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (reads.size() < first_read + 96) begin
      fail($sformatf("%0d of 96 reads of 64 sub-requests accepted while no completion was taken",
                     reads.size() - first_read));
    end
    cpl_ready_mode = 0;
    wait_drained(20000);
    set_planes(30, 1, 0, 0);
  endtask

  // Small reads take the low slots, so that eight 64-sub reads land in the
  // slots above them. The planes hold every answer until all 512 tags are
  // outstanding, then lose them, and the walker must bring back each tag
  // while the splitter still has sub-requests waiting for a free tag.
  task automatic all_tags_lost();
    int cycles;
    bit full;

    set_limits(128, 32'h7FFF);
    for (int n = 0; n < 4; n++) begin
      plane_round_trip[n] = 1000000;
      plane_order[n]      = 1;
      plane_hold[n]       = 0;
    end
    for (int i = 0; i < 88; i++) begin
      queue_read(32, 0);
    end
    for (int i = 0; i < 8; i++) begin
      queue_read(262144, 0);
    end
    cycles = 0;
    full   = 0;
    while (!full && cycles < 3000) begin
      @(posedge core_clk);
      cycles++;
      full = 1;
      for (int n = 0; n < 4; n++) begin
        full &= plane_reads[n] == 128;
      end
    end
    wait_core(20);
    for (int n = 0; n < 4; n++) begin
      if (plane_reads[n] != 128) begin
        fail($sformatf("plane %0d holds %0d sub-requests, expected all 128 tags", n, plane_reads[n]));
      end
      plane_round_trip[n] = 30;
    end

    // the planes return with room for the 1-beat copies only
    set_limits(128, 100);
    outage(4'b1111, 0, 0, 60);
    wait_core(200);
    set_limits(128, 32'h7FFF);
    wait_drained(40000);
    check_idle_registers();
  endtask

  // Slot-limited reads come in bursts of one full set of slots, so the rate
  // is taken over a whole number of read lifetimes.
  task automatic test_slots();
    real    issues;
    real    lifetime;
    real    expected;
    int     window;
    int     slots_filled;

    // slots filled while the planes hold every answer, then released
    set_planes(1000000, 0, 0, 0);
    common_setup(4'hF, 128, 32'h7FFF);
    for (int i = 0; i < 2000; i++) begin
      queue_read(128, 0);
    end
    wait_core(400);
    slots_filled = desc_accepted;
    $display("FIGURE parent_slots_measured %0d", slots_filled);
    if (slots_filled < 96 || slots_filled > 128) begin
      fail($sformatf("%0d reads accepted while none can complete, the slot count must be 96 to 128", slots_filled));
    end
    slots_known = slots_filled;
    for (int n = 0; n < 4; n++) begin
      plane_round_trip[n] = 200;
      plane_hold[n]       <= 1'b1;
      plane_lose[n]       <= !plane_lose[n];
    end
    wait_core(2);
    for (int n = 0; n < 4; n++) begin
      plane_hold[n]    <= 1'b0;
      plane_release[n] <= !plane_release[n];
    end

    while (desc_accepted < 800) begin
      @(posedge core_clk);
    end
    lifetime_sum   = 0;
    lifetime_count = 0;
    while (lifetime_count < 200) begin
      @(posedge core_clk);
    end
    lifetime = real'(lifetime_sum) / real'(lifetime_count);
    window   = 4 * int'(lifetime + 0.5);
    start_measure();
    wait_core(window);
    measure_on = 0;
    issues     = real'(measure_issues) / real'(measure_cycles);
    expected   = real'(max_inflight) / lifetime;
    $display("FIGURE read_lifetime_cycles %0.1f", lifetime);
    $display("FIGURE slot_limited_issues_per_cycle %0.3f", issues);
    $display("window of %0d cycles: %0d issues, %0d completions; %0d reads in flight at most, slots / lifetime = %0.3f",
             measure_cycles, measure_issues, measure_completions, max_inflight, expected);
    if (issues > expected * 1.05 || issues < expected * 0.95) begin
      fail($sformatf("slot-limited issue rate %0.3f differs from slots / lifetime %0.3f by more than 5%%", issues, expected));
    end
    if (issues > 0.95) begin
      fail($sformatf("issue rate %0.3f is not limited by the slots at a 200-cycle round trip", issues));
    end
    wait_drained(6000);
    check_idle_registers();

    // one slot freed while every slot is held
    one_slot_freed();
  endtask

  // Every slot holds a finished read whose completion waits. A single
  // completion is taken, the port stays quiet for some cycles, and then a
  // descriptor must get the free slot within the 4 cycles of the slot check.
  task automatic one_slot_freed();
    int first_read;
    int first_completions;
    int cycles;

    set_planes(20, 0, 0, 0);
    cpl_ready_mode = 3;
    first_read     = reads.size();
    for (int i = 0; i < slots_known; i++) begin
      queue_read(32, 0);
    end
    cycles = 0;
    while (reads.size() < first_read + slots_known && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    wait_core(200);
    if (reads.size() != first_read + slots_known) begin
      fail($sformatf("%0d of %0d reads accepted while completions were held", reads.size() - first_read, slots_known));
    end

    first_completions = cpl_accepted;
    cpl_ready_mode    = 4;
    wait_core(20);
    if (cpl_accepted != first_completions + 1) begin
      fail($sformatf("%0d completions taken where one was allowed", cpl_accepted - first_completions));
    end
    queue_read(32, 0);
    cycles = 0;
    while (reads.size() < first_read + slots_known + 1 && cycles < 40) begin
      @(posedge core_clk);
      cycles++;
    end
    if (reads.size() < first_read + slots_known + 1) begin
      fail("descriptor not accepted after one completion freed a slot");
    end

    cpl_ready_mode = 0;
    wait_drained(4000);
    check_idle_registers();
  endtask

  task automatic test_directed();
    string       directory;
    string       descriptor_file;
    string       expected_file;
    int          handle;
    int          count;
    int          bytes;
    int          subs;
    int          id;

    directory = "tests/cases/directed";
    void'($value$plusargs("directed_dir=%s", directory));
    descriptor_file = {directory, "/descriptors.hex"};
    expected_file   = {directory, "/expected.hex"};
    handle = $fopen(descriptor_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", descriptor_file));
      return;
    end
    $fclose(handle);
    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", expected_file));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 4096; i++) begin
      directed_descriptors[i] = '0;
      directed_expected[i] = '0;
    end
    $readmemh(descriptor_file, directed_descriptors);
    $readmemh(expected_file, directed_expected);
    count = int'(directed_descriptors[0][31:0]);
    if (count < 1 || count > 4095 || int'(directed_expected[0][31:0]) != count) begin
      fail($sformatf("directed files give %0d descriptors and %0d expectations", count, directed_expected[0][31:0]));
      return;
    end
    directed_count = count;

    set_planes(30, 1, 0, 0);
    common_setup(4'hF, 32, 32'h1000);
    for (int i = 0; i < count; i++) begin
      queue_descriptor(directed_descriptors[i + 1], i);
    end
    wait_drained(20000);
    if (directed_done != count) begin
      fail($sformatf("%0d of %0d directed reads completed", directed_done, count));
    end

    // distinct host bytes and sub-requests of each read
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].file_index < 0) begin
        continue;
      end
      id    = reads[i].file_index + 1;
      bytes = 0;
      subs  = 0;
      for (int k = 0; k < reads[i].subs; k++) begin
        if (sub_issued[reads[i].sub_base + k]) begin
          subs++;
        end
        for (int b = 0; b < 128; b++) begin
          if (sub_union[reads[i].sub_base + k][b]) begin
            bytes += ((sub_length(reads[i].length, k) - 32 * b) > 32) ? 32 : (sub_length(reads[i].length, k) - 32 * b);
          end
        end
      end
      if (32'(bytes) != directed_expected[id][63:32] || 32'(subs) != directed_expected[id][31:0]) begin
        fail($sformatf("directed read %0d wrote %0d host bytes in %0d sub-requests, model expects %0d in %0d",
                       id, bytes, subs, directed_expected[id][63:32], directed_expected[id][31:0]));
      end
    end
    $display("%0d directed reads checked against the reference model", count);
    check_idle_registers();
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] value;
    int          response;

    ahb_transfer(write, address, 32'hFFFF_FFFF, size, value, response);
    if (response != AHB_ERROR) begin
      fail($sformatf("%s: response %0d, expected ERROR", what, response));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [5];

    // reset values
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
    reg_expect(REG_STATUS, 32'h200F, 32'h3FFF, "STATUS");
    reg_expect(REG_BIST, 32'h0, 32'hFFFF, "BIST");
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_READ_LIMIT + 12'(4 * n), READ_LIMIT_RESET, 32'hFF, $sformatf("READ_LIMIT_%0d", n));
      reg_expect(REG_BEAT_LIMIT + 12'(4 * n), BEAT_LIMIT_RESET, 32'h7FFF, $sformatf("BEAT_LIMIT_%0d", n));
      reg_expect(REG_GENERATION + 12'(4 * n), 32'h0, 32'hFF, $sformatf("GENERATION_%0d", n));
      reg_expect(REG_OUTSTANDING + 12'(4 * n), 32'h0, 32'h7FFF_00FF, $sformatf("OUTSTANDING_%0d", n));
      reg_expect(REG_WRITE_COUNT + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, $sformatf("WRITE_COUNT_%0d", n));
      reg_expect(REG_DROP_COUNT + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, $sformatf("DROP_COUNT_%0d", n));
    end
    reg_expect(REG_DESC_COUNT, 32'h0, 32'hFFFF_FFFF, "DESC_COUNT");
    reg_expect(REG_CPL_COUNT, 32'h0, 32'hFFFF_FFFF, "CPL_COUNT");
    reg_expect(REG_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT");
    reg_expect(REG_REISSUE, 32'h0, 32'hFFFF_FFFF, "REISSUE_COUNT");

    // plane status is seen while fenced planes ignore its edges
    set_plane_down(1, 1'b1);
    set_plane_down(3, 1'b1);
    wait_core(10);
    reg_expect(REG_STATUS, 32'h20AF, 32'h3FFF, "STATUS with plane_down 1010");
    set_plane_down(1, 1'b0);
    set_plane_down(3, 1'b0);
    wait_core(10);

    // unmapped addresses
    unmapped[0] = 12'h080;
    unmapped[1] = 12'h0FC;
    unmapped[2] = 12'h100;
    unmapped[3] = 12'h800;
    unmapped[4] = 12'hFFC;
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h200F, 32'h3FFF, "STATUS after a write");
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_GENERATION + 12'(4 * n), 32'hFFFF_FFFF);
      reg_expect(REG_GENERATION + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, $sformatf("GENERATION_%0d after a write", n));
      reg_write(REG_OUTSTANDING + 12'(4 * n), 32'hFFFF_FFFF);
      reg_expect(REG_OUTSTANDING + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, $sformatf("OUTSTANDING_%0d after a write", n));
    end

    // read-write fields
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_READ_LIMIT + 12'(4 * n), 32'hFFFF_FF00 | 32'(17 * (n + 1)));
      reg_expect(REG_READ_LIMIT + 12'(4 * n), 32'(17 * (n + 1)), 32'hFFFF_FFFF, $sformatf("READ_LIMIT_%0d", n));
      reg_write(REG_READ_LIMIT + 12'(4 * n), 32'h80);
      reg_expect(REG_READ_LIMIT + 12'(4 * n), 32'h80, 32'hFFFF_FFFF, $sformatf("READ_LIMIT_%0d at 128", n));
      reg_write(REG_BEAT_LIMIT + 12'(4 * n), 32'hFFFF_8000 | 32'(16'h1234 + 16'(n)));
      reg_expect(REG_BEAT_LIMIT + 12'(4 * n), 32'(16'h1234 + 16'(n)), 32'hFFFF_FFFF, $sformatf("BEAT_LIMIT_%0d", n));
      reg_write(REG_BEAT_LIMIT + 12'(4 * n), 32'h7FFF);
      reg_expect(REG_BEAT_LIMIT + 12'(4 * n), 32'h7FFF, 32'hFFFF_FFFF, $sformatf("BEAT_LIMIT_%0d full", n));
    end
    reg_write(REG_BIST, 32'hFFFF_FFFE);
    reg_expect(REG_BIST, 32'h0, 32'hFFFF, "BIST after a write without start");

    // error responses leave the registers alone
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_expect_error(1'b1, REG_READ_LIMIT, 3'(size), $sformatf("write with hsize %0d", size));
        ahb_expect_error(1'b0, REG_ID, 3'(size), $sformatf("read with hsize %0d", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect_error(1'b1, REG_READ_LIMIT + 12'(offset), 3'd2, $sformatf("write at byte offset %0d", offset));
      ahb_expect_error(1'b0, REG_ID + 12'(offset), 3'd2, $sformatf("read at byte offset %0d", offset));
    end
    reg_expect(REG_READ_LIMIT, 32'h80, 32'hFFFF_FFFF, "READ_LIMIT_0 after refused writes");

    // idle transfers and deselected slaves are ignored
    @(posedge fabric_clk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b00;
    ahb_haddr  <= REG_READ_LIMIT;
    ahb_hwrite <= 1'b1;
    @(posedge fabric_clk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b10;
    ahb_hwdata <= 32'h5;
    @(posedge fabric_clk);
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= 32'h5;
    wait_core(40);
    reg_expect(REG_READ_LIMIT, 32'h80, 32'hFFFF_FFFF, "READ_LIMIT_0 after an idle and an unselected transfer");

    // limits honoured at the plane ports
    set_planes(120, 1, 0, 0);
    reg_write(REG_READ_LIMIT + 12'h0, 32'd3);
    reg_write(REG_BEAT_LIMIT + 12'h4, 32'd40);
    reg_write(REG_READ_LIMIT + 12'h8, 32'd0);
    reg_write(REG_READ_LIMIT + 12'hC, 32'd32);
    reg_write(REG_BEAT_LIMIT + 12'hC, 32'd4096);
    set_control(4'hF);
    for (int n = 0; n < 4; n++) begin
      wait_in_service(n);
    end
    reg_write(REG_CONTROL, 32'hF);
    for (int i = 0; i < 300; i++) begin
      queue_read(random_length(1, 8192), 1);
    end
    wait_core(600);
    reg_read(REG_OUTSTANDING + 12'h0, value);
    if (value[7:0] > 8'd3) begin
      fail($sformatf("OUTSTANDING_0 %h above READ_LIMIT_0 of 3", value));
    end
    reg_read(REG_OUTSTANDING + 12'h4, value);
    if (value[30:16] > 15'd40) begin
      fail($sformatf("OUTSTANDING_1 %h above BEAT_LIMIT_1 of 40", value));
    end
    reg_write(REG_READ_LIMIT + 12'hC, 32'd2);
    wait_drained(20000);
    if (max_plane_reads[0] != 3) begin
      fail($sformatf("plane 0 reached %0d outstanding sub-requests under READ_LIMIT 3", max_plane_reads[0]));
    end
    if (requests_per_plane[2] != 0) begin
      fail($sformatf("plane 2 got %0d sub-requests under READ_LIMIT 0", requests_per_plane[2]));
    end
    if (big_requests_per_plane[1] != 0 || max_plane_beats[1] > 40) begin
      fail($sformatf("plane 1 got %0d 4 KB sub-requests and %0d beats under BEAT_LIMIT 40", big_requests_per_plane[1],
                     max_plane_beats[1]));
    end
    $display("plane 0 reached %0d outstanding sub-requests", max_plane_reads[0]);
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_GENERATION + 12'(4 * n), 32'h0, 32'hFF, "GENERATION after a write that sets enabled planes");
    end

    // counters against the bench, then cleared by any write
    queue_edge_read(64'h1000, 32'd0, 64'h2000);
    queue_edge_read(64'h1000, 32'd300000, 64'h2000);
    set_limits(32, 4096);
    auto_max_length = 3000;
    auto_traffic    = 1;
    wait_core(300);
    set_control(4'b1101);
    wait_core(60);
    set_control(4'b1111);
    wait_in_service(1);
    wait_core(200);
    auto_traffic = 0;
    wait_drained(6000);
    check_idle_registers();

    // unmapped addresses that share the low bits of every register, written
    // while the counters and limits hold values that a stray write would change
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_READ_LIMIT + 12'(4 * n), 32'(40 + n));
      reg_write(REG_BEAT_LIMIT + 12'(4 * n), 32'(3000 + n));
    end
    for (int offset = 0; offset < 128; offset += 4) begin
      reg_write(12'h080 + 12'(offset), 32'h0);
      reg_write(12'hF80 + 12'(offset), 32'h0);
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_GENERATION + 12'(4 * n), 32'h0);
      reg_write(REG_OUTSTANDING + 12'(4 * n), 32'h0);
    end
    reg_expect(REG_CONTROL, 32'hF, 32'hFFFF_FFFF, "CONTROL after writes to unmapped addresses");
    reg_expect(REG_BIST, 32'h0, 32'hFFFF, "BIST after writes to unmapped addresses");
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_READ_LIMIT + 12'(4 * n), 32'(40 + n), 32'hFFFF_FFFF, "READ_LIMIT after writes to unmapped addresses");
      reg_expect(REG_BEAT_LIMIT + 12'(4 * n), 32'(3000 + n), 32'hFFFF_FFFF, "BEAT_LIMIT after writes to unmapped addresses");
    end
    check_idle_registers();
    reg_write(REG_DESC_COUNT, 32'hDEAD_BEEF);
    reg_write(REG_CPL_COUNT, 32'h0);
    reg_write(REG_ERROR_COUNT, 32'h1);
    reg_write(REG_REISSUE, 32'hFFFF_FFFF);
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_WRITE_COUNT + 12'(4 * n), 32'h1234_5678);
      reg_write(REG_DROP_COUNT + 12'(4 * n), 32'h8000_0000);
      writes_accepted[n] = 0;
      beats_accepted[n]  = 0;
    end
    desc_accepted    = 0;
    cpl_accepted     = 0;
    cpl_errors       = 0;
    reissues_seen    = 0;
    withdrawals_seen = 0;
    fences_total     = 0;
    reg_expect(REG_DESC_COUNT, 32'h0, 32'hFFFF_FFFF, "DESC_COUNT after a clearing write");
    reg_expect(REG_REISSUE, 32'h0, 32'hFFFF_FFFF, "REISSUE_COUNT after a clearing write");
    check_idle_registers();

    // register writes at a slower fabric clock
    slow_fabric_writes();
  endtask

  // At 4 ns the core takes a write's data before the next fabric edge after
  // the request, so the data must be held from the first data-phase cycle.
  // Each write follows a read, which left HWDATA at 0.
  task automatic slow_fabric_writes();
    logic [31:0] value;

    fabric_period = 4.0;
    repeat (4) @(posedge fabric_clk);
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_READ_LIMIT + 12'(4 * n), value);
      reg_write(REG_READ_LIMIT + 12'(4 * n), 32'(9 + 23 * n));
      reg_expect(REG_READ_LIMIT + 12'(4 * n), 32'(9 + 23 * n), 32'hFFFF_FFFF, $sformatf("READ_LIMIT_%0d at 4 ns", n));
      reg_write(REG_BEAT_LIMIT + 12'(4 * n), 32'(16'h2A5 + 16'(n)));
      reg_expect(REG_BEAT_LIMIT + 12'(4 * n), 32'(16'h2A5 + 16'(n)), 32'hFFFF_FFFF, $sformatf("BEAT_LIMIT_%0d at 4 ns", n));
    end
    fabric_period = 2.0;
    repeat (4) @(posedge fabric_clk);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the fabric clock returns to 2 ns");
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A reset edge that falls within 60 ps of its clock edge is moved by
  // 150 ps, so that the synchronizer never sees a setup race in simulation.
  task automatic clear_of_edge(input real last_edge_ns, input real period_ns);
    real phase;

    phase = $realtime - last_edge_ns;
    if (phase < 0.06 || phase > period_ns - 0.06) begin
      #(0.15);
    end
  endtask

  task automatic pulse_reset(input bit core, input bit fabric, input real skew_ns, input real length_ns);
    fork
      begin
        if (core) begin
          if (skew_ns < 0.0) begin
            #(-skew_ns);
          end
          clear_of_edge(last_core_edge_ns, core_period);
          core_rst_n = 1'b0;
          #(length_ns);
          clear_of_edge(last_core_edge_ns, core_period);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (fabric) begin
          if (skew_ns > 0.0) begin
            #(skew_ns);
          end
          clear_of_edge(last_fabric_edge_ns, fabric_period);
          fabric_rst_n = 1'b0;
          #(length_ns);
          clear_of_edge(last_fabric_edge_ns, fabric_period);
          fabric_rst_n = 1'b1;
        end
      end
    join
  endtask

  // Access in the first fabric cycle after a reset ends. A core that has just
  // left reset may still be seen in reset through the synchronizer, so ERROR
  // is taken there, and the access is repeated until it is answered.
  task automatic access_after_reset(input bit core, input bit fabric);
    logic [31:0] value;
    int          response;
    int          tries;

    tries = 0;
    forever begin
      ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, value, response);
      if (response == AHB_OKAY && value == ID_VALUE) begin
        break;
      end
      if (response == AHB_OKAY && value != 32'h0) begin
        fail($sformatf("ID reads %h right after a reset", value));
      end
      if (response == AHB_ERROR && !core) begin
        fail("ERROR response after a fabric reset alone");
      end
      tries++;
      if (tries > 12) begin
        fail($sformatf("register port still not answering %0d accesses after the reset (last response %0d, %h)",
                       tries, response, value));
        break;
      end
    end
  endtask

  task automatic test_resets();
    int          kind;
    real         phase;
    real         delay_ns;
    real         skew_ns;
    logic [31:0] value;
    logic [31:0] old_limit;
    logic [31:0] new_limit;
    int          response;
    int          limit_plane;
    bit          core;
    bit          fabric;
    bit          error_window_test;
    real         crossing_ns;

    set_planes(30, 1, 1, 10);
    for (int n = 0; n < 4; n++) begin
      hw_ready_mode[n] = 1;
    end
    cpl_ready_mode = 1;
    desc_gap_pct   = 30;
    plane_down     = 4'h0;
    common_setup(4'hF, 32, 32'h1000);
    auto_max_length = 3000;
    auto_traffic    = 1;
    latency_exempt  = 1;

    // length of one register write, over which the reset is swept
    crossing_ns = $realtime;
    reg_write(REG_READ_LIMIT, 32'd32);
    crossing_ns = $realtime - crossing_ns;
    $display("a register write takes %0.1f ns", crossing_ns);

    // kinds: core alone, fabric alone, both together, both with a skew, and
    // a core reset with a register access started inside it
    for (int iteration = 0; iteration < 24; iteration++) begin
      kind    = (iteration < 20) ? iteration % 4 : 0;
      core    = kind != 1;
      fabric  = kind != 0;
      skew_ns = (kind == 3) ? real'(urange(-90, 90)) / 10.0 : 0.0;
      error_window_test = iteration >= 20;
      wait_core(urange(40, 160));

      // a register write crossing when the reset arrives
      limit_plane = urange(0, 3);
      reg_read(REG_READ_LIMIT + 12'(4 * limit_plane), old_limit);
      new_limit = 32'(urange(1, 100));
      if (new_limit == old_limit) begin
        new_limit = new_limit + 1;
      end
      delay_ns = error_window_test ? 0.0 : crossing_ns * real'(3 * (iteration / 4) + urange(0, 2)) / 16.0;
      phase    = real'(urange(5, 95)) / 100.0;
      @(posedge core_clk);
      #(core_period * phase);
      fork
        begin
          if (!error_window_test) begin
            check_read_limit[limit_plane] = 128;
            ahb_transfer(1'b1, REG_READ_LIMIT + 12'(4 * limit_plane), new_limit, 3'd2, value, response);
          end
        end
        begin
          #(delay_ns);
          pulse_reset(core, fabric, skew_ns, 20.05);
        end
        begin
          if (error_window_test) begin
            #(11.0);
            ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, value, response);
            if (response != AHB_ERROR) begin
              fail($sformatf("register read during a core reset: response %0d, expected ERROR", response));
            end
          end
        end
      join
      access_after_reset(core, fabric);

      if (core) begin
        wait_core(10);
        reg_expect(REG_STATUS, 32'h000F, 32'h000F, "STATUS fenced bits after a core reset");
        reg_expect(REG_CONTROL, 32'h0, 32'hF, "CONTROL after a core reset");
        reg_expect(REG_READ_LIMIT + 12'(4 * limit_plane), READ_LIMIT_RESET, 32'hFF, "READ_LIMIT after a core reset");
        wait_core(30);
        common_setup(4'hF, 32, 32'h1000);
      end
      else begin
        reg_read(REG_READ_LIMIT + 12'(4 * limit_plane), value);
        if (value != old_limit && value != new_limit) begin
          fail($sformatf("READ_LIMIT_%0d reads %h after a fabric reset, expected %h or %h", limit_plane, value, old_limit, new_limit));
        end
        reg_write(REG_READ_LIMIT + 12'(4 * limit_plane), 32'd32);
        reg_expect(REG_CONTROL, 32'hF, 32'hF, "CONTROL after a fabric reset");
      end
      $display("reset %0d: core %b fabric %b skew %0.1f ns, %0.2f ns into a %0.1f ns register write, response %0d",
               iteration, core, fabric, skew_ns, delay_ns, crossing_ns, response);
    end

    auto_traffic = 0;
    for (int n = 0; n < 4; n++) begin
      hw_ready_mode[n] = 0;
    end
    cpl_ready_mode = 0;
    wait_drained(8000);
    check_idle_registers();

    // fabric reset with scan_mode high
    scan_mode_fabric_reset();
  endtask

  // With scan_mode high the reset ports bypass their synchronizers. Released
  // ports leave the block running, and fabric_rst_n clears the register port
  // at once rather than at the third edge. The reset falls while a read
  // waits for the core, so ahb_hreadyout must rise at the first edge. The
  // port is left alone in the three edges after the release, where the
  // monitor still expects the reset values of a synchronized reset.
  task automatic scan_mode_fabric_reset();
    logic [31:0] value;
    int          response;

    scan_mode_drive = 1'b1;
    repeat (4) @(posedge fabric_clk);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID with scan_mode high");

    fork
      ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, value, response);
      begin
        for (int i = 0; i < 8 && ahb_hreadyout; i++) begin
          @(posedge fabric_clk);
          #(fabric_period / 4.0);
        end
        if (ahb_hreadyout) begin
          fail("scan mode: register read without a wait state");
        end
        fabric_rst_n = 1'b0;
        @(posedge fabric_clk);
        #(0.1);
        if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 32'h0) begin
          fail($sformatf("scan mode: hreadyout %b hresp %b hrdata %h at the first edge of a fabric reset",
                         ahb_hreadyout, ahb_hresp, ahb_hrdata));
        end
      end
    join
    #(20.0);
    clear_of_edge(last_fabric_edge_ns, fabric_period);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
    access_after_reset(1'b0, 1'b1);
    reg_write(REG_READ_LIMIT, 32'd77);
    reg_expect(REG_READ_LIMIT, 32'd77, 32'hFFFF_FFFF, "READ_LIMIT_0 written with scan_mode high");

    scan_mode_drive = 1'b0;
    repeat (4) @(posedge fabric_clk);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after scan_mode falls");
  endtask

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  // The bench's own ports start from random values in the resets runs.
  task automatic randomize_start();
    desc_valid  = urand() % 2 == 1;
    desc_data   = {urand64(), urand64(), urand64(), urand64()};
    hw_ready    = 4'(urand());
    cpl_ready   = urand() % 2 == 1;
    plane_down  = 4'(urand());
    ahb_hsel    = urand() % 2 == 1;
    ahb_htrans  = 2'(urand());
    ahb_haddr   = 12'(urand());
    ahb_hwrite  = urand() % 2 == 1;
    ahb_hsize   = 3'(urand());
    ahb_hwdata  = urand();
  endtask

  task automatic initial_reset();
    #(27.3);
    plane_down = 4'h0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    #(15.1);
    core_rst_n   = 1'b1;
    #(3.7);
    fabric_rst_n = 1'b1;
    wait_core(8);
    repeat (4) @(posedge fabric_clk);
  endtask

  initial begin
    test_name   = "sustained";
    seed        = 1;
    watchdog_ns = 200000.0;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "errors") begin
      watchdog_ns = 400000.0;
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int n = 0; n < 4; n++) begin
      plane_seed[n] = seed * 16 + n + 1;
    end
    $display("rsj_tb: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    if (test_name == "resets") begin
      randomize_start();
    end
    initial_reset();

    case (test_name)
      "sustained":    test_sustained();
      "virus":        test_virus();
      "bist":         test_bist();
      "planeloss":    test_planeloss();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "slots":        test_slots();
      "directed":     test_directed();
      "registers":    test_registers();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("beats on the host ports: %0d written, %0d written across a fence, %0d dropped at a fence, %0d dropped as stale",
             beats_written, fence_beats_written, fence_beats_dropped, beats_dropped);
    $display("FIGURE cycles %0d", edge_count);
    $display("%0d descriptors accepted in all, %0d errors", reads.size(), error_count);
    if (error_count == 0) begin
      if (expect_bist_fail) begin
        $display("BIST failure was expected from the planted stuck bit and was reported as such");
      end
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(watchdog_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
