// ==========================================================================
// rsj.sv: RDMA read splitter and response joiner top
// ==========================================================================

module rsj
  import rsj_pkg::*;
#(
  parameter int PARENT_SLOTS = 96
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // Descriptor and completion
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // Plane 0
  output logic         pl0_req_valid,
  input  logic         pl0_req_ready,
  output logic [95:0]  pl0_req_data,
  input  logic         pl0_rsp_valid,
  output logic         pl0_rsp_ready,
  input  logic [31:0]  pl0_rsp_hdr,
  input  logic [255:0] pl0_rsp_data,

  // Plane 1
  output logic         pl1_req_valid,
  input  logic         pl1_req_ready,
  output logic [95:0]  pl1_req_data,
  input  logic         pl1_rsp_valid,
  output logic         pl1_rsp_ready,
  input  logic [31:0]  pl1_rsp_hdr,
  input  logic [255:0] pl1_rsp_data,

  // Plane 2
  output logic         pl2_req_valid,
  input  logic         pl2_req_ready,
  output logic [95:0]  pl2_req_data,
  input  logic         pl2_rsp_valid,
  output logic         pl2_rsp_ready,
  input  logic [31:0]  pl2_rsp_hdr,
  input  logic [255:0] pl2_rsp_data,

  // Plane 3
  output logic         pl3_req_valid,
  input  logic         pl3_req_ready,
  output logic [95:0]  pl3_req_data,
  input  logic         pl3_rsp_valid,
  output logic         pl3_rsp_ready,
  input  logic [31:0]  pl3_rsp_hdr,
  input  logic [255:0] pl3_rsp_data,

  // Host writes
  output logic         hw0_valid,
  input  logic         hw0_ready,
  output logic [51:0]  hw0_addr,
  output logic [255:0] hw0_data,
  output logic [31:0]  hw0_strb,
  output logic         hw1_valid,
  input  logic         hw1_ready,
  output logic [51:0]  hw1_addr,
  output logic [255:0] hw1_data,
  output logic [31:0]  hw1_strb,
  output logic         hw2_valid,
  input  logic         hw2_ready,
  output logic [51:0]  hw2_addr,
  output logic [255:0] hw2_data,
  output logic [31:0]  hw2_strb,
  output logic         hw3_valid,
  input  logic         hw3_ready,
  output logic [51:0]  hw3_addr,
  output logic [255:0] hw3_data,
  output logic [31:0]  hw3_strb,

  // Plane status
  input  logic [3:0]   plane_down,

  // Register port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_core_in,
  output logic [15:0]  scan_core_out,
  input  logic [1:0]   scan_fabric_in,
  output logic [1:0]   scan_fabric_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_rst;
  logic fabric_rst;
  logic top_rst_q;
  logic regs_rst_q;
  logic bist_rst_q;
  logic bridge_core_rst_q;
  logic bridge_fabric_rst_q;

  rsj_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  rsj_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst       (fabric_rst)
  );

  always_ff @(posedge core_clk) begin
    top_rst_q         <= core_rst;
    regs_rst_q        <= core_rst;
    bist_rst_q        <= core_rst;
    bridge_core_rst_q <= core_rst;
  end

  always_ff @(posedge fabric_clk) begin
    bridge_fabric_rst_q <= fabric_rst;
  end

  // Chains are stitched after synthesis
  assign scan_core_out   = '0;
  assign scan_fabric_out = '0;

  // ------------------------------------------------------------------------
  // Port arrays
  // ------------------------------------------------------------------------

  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_ready;
  logic [3:0][31:0]  rsp_hdr;
  logic [3:0][255:0] rsp_data;
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][95:0]  req_data;
  logic [3:0]        hw_valid;
  logic [3:0]        hw_ready;
  logic [3:0][51:0]  hw_addr;
  logic [3:0][255:0] hw_data;
  logic [3:0][31:0]  hw_strb;

  assign rsp_valid = {pl3_rsp_valid, pl2_rsp_valid, pl1_rsp_valid, pl0_rsp_valid};
  assign rsp_hdr   = {pl3_rsp_hdr, pl2_rsp_hdr, pl1_rsp_hdr, pl0_rsp_hdr};
  assign rsp_data  = {pl3_rsp_data, pl2_rsp_data, pl1_rsp_data, pl0_rsp_data};
  assign req_ready = {pl3_req_ready, pl2_req_ready, pl1_req_ready, pl0_req_ready};
  assign hw_ready  = {hw3_ready, hw2_ready, hw1_ready, hw0_ready};

  assign {pl3_rsp_ready, pl2_rsp_ready, pl1_rsp_ready, pl0_rsp_ready} = rsp_ready;
  assign {pl3_req_valid, pl2_req_valid, pl1_req_valid, pl0_req_valid} = req_valid;
  assign {pl3_req_data, pl2_req_data, pl1_req_data, pl0_req_data}     = req_data;
  assign {hw3_valid, hw2_valid, hw1_valid, hw0_valid}                 = hw_valid;
  assign {hw3_addr, hw2_addr, hw1_addr, hw0_addr}                     = hw_addr;
  assign {hw3_data, hw2_data, hw1_data, hw0_data}                     = hw_data;
  assign {hw3_strb, hw2_strb, hw1_strb, hw0_strb}                     = hw_strb;

  // ------------------------------------------------------------------------
  // Nets between units
  // ------------------------------------------------------------------------

  // Configuration and status
  logic [3:0]        plane_down_synced;
  logic [3:0]        plane_enable;
  logic [3:0]        plane_enable_clear;
  logic [3:0][7:0]   read_limit;
  logic [3:0][14:0]  beat_limit;
  logic [3:0]        fenced;
  logic [3:0][7:0]   generation;
  logic [3:0][7:0]   read_count;
  logic [3:0][14:0]  beat_count;
  logic [3:0][16:0]  beat_room;
  logic              idle_q;

  // BIST
  logic              bist_start;
  logic              bist_active;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_fail;
  logic [7:0]        bist_fail_mask;
  logic              bist_read_enable;
  logic [6:0]        bist_read_address;
  logic              bist_write_enable;
  logic [6:0]        bist_write_address;
  logic [63:0]       bist_write_data;
  logic [7:0][63:0]  bist_read_data;

  // Tag tables
  logic [3:0]        tag_free;
  logic [3:0][6:0]   free_tag;
  logic [3:0]        pending_any;
  logic [3:0]        outstanding_any;
  logic [3:0]        pending_found;
  logic [3:0][6:0]   pending_tag;
  logic [3:0]        drain;
  logic [3:0]        release_tag_valid;
  logic [6:0]        release_tag;

  // Issue
  logic [3:0]        issue_plane;
  logic              issue_walker;
  logic [7:0]        splitter_beats;
  logic [3:0]        sb_write;
  logic [3:0][6:0]   sb_write_address;
  logic [3:0][63:0]  sb_write_data;
  logic [3:0]        request_empty;
  logic              walker_request_valid;
  subrequest_t       walker_request;
  logic [3:0]        walker_home;
  logic              walker_taken;

  // Scoreboard reads
  logic [3:0]        walker_sb_read;
  logic [6:0]        walker_sb_tag;
  logic [3:0]        sb_held;
  logic [3:0][63:0]  sb_read_data;

  // Lanes
  logic [3:0]        retire_valid;
  logic [3:0][6:0]   retire_tag;
  logic [3:0][6:0]   retire_slot;
  logic [3:0]        lane_busy_past_check;
  logic [3:0]        lane_busy;
  logic [3:0]        event_write;
  logic [3:0]        event_drop;

  // Intake, splitter and completion
  logic              ps_write;
  logic [6:0]        ps_write_address;
  logic [255:0]      ps_write_data;
  logic              load_valid;
  logic [6:0]        load_slot;
  logic [6:0]        load_count;
  logic [1:0]        load_status;
  logic              read_valid;
  logic              read_ready;
  logic [51:0]       read_remote;
  logic [51:0]       read_host;
  logic [17:0]       read_length_less;
  logic [16:0]       read_queue_pair;
  logic [6:0]        read_slot;
  logic              slot_release_valid;
  logic [6:0]        slot_release;
  logic              pick_valid;
  logic [6:0]        pick_slot;
  logic [1:0]        pick_status;
  logic              pick_take;
  logic              walker_ps_read;
  logic [6:0]        walker_ps_address;
  logic [2:0][63:0]  walker_ps_data;
  logic              completion_ps_read;
  logic [6:0]        completion_ps_address;
  logic [61:0]       completion_context;

  // Status and events
  logic              slots_allocated;
  logic              intake_busy;
  logic              splitter_busy;
  logic              walker_busy;
  logic              completion_busy;
  logic              event_descriptor;
  logic              event_completion;
  logic              event_error;
  logic              event_reissue;

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------

  logic        reg_request;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;

  rsj_ahb_bridge u_ahb_bridge (
    .fabric_clk      (fabric_clk),
    .fabric_rst      (bridge_fabric_rst_q),
    .core_clk        (core_clk),
    .core_rst        (bridge_core_rst_q),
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
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data)
  );

  rsj_regs #(
    .PARENT_SLOTS (PARENT_SLOTS)
  ) u_regs (
    .clk                (core_clk),
    .rst                (regs_rst_q),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_acknowledge    (reg_acknowledge),
    .reg_read_data      (reg_read_data),
    .plane_enable       (plane_enable),
    .plane_enable_clear (plane_enable_clear),
    .read_limit         (read_limit),
    .beat_limit         (beat_limit),
    .plane_fenced       (fenced),
    .plane_down_synced  (plane_down_synced),
    .reissue_pending    (pending_any),
    .walker_busy        (walker_busy),
    .idle               (idle_q),
    .generation         (generation),
    .outstanding_reads  (read_count),
    .outstanding_beats  (beat_count),
    .event_descriptor   (event_descriptor),
    .event_completion   (event_completion),
    .event_error        (event_error),
    .event_reissue      (event_reissue),
    .event_write        (event_write),
    .event_drop         (event_drop),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_mask     (bist_fail_mask)
  );

  rsj_bist u_bist (
    .clk           (core_clk),
    .rst           (bist_rst_q),
    .start         (bist_start),
    .active        (bist_active),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .fail_mask     (bist_fail_mask),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_data     (bist_read_data)
  );

  // ------------------------------------------------------------------------
  // Plane status and walker
  // ------------------------------------------------------------------------

  rsj_sync2 #(
    .WIDTH (4)
  ) u_plane_down_sync (
    .clk (core_clk),
    .d   (plane_down),
    .q   (plane_down_synced)
  );

  rsj_walker u_walker (
    .clk             (core_clk),
    .rst             (core_rst),
    .plane_down      (plane_down_synced),
    .plane_enable    (plane_enable),
    .request_empty   (request_empty),
    .lane_busy       (lane_busy_past_check),
    .fenced          (fenced),
    .generation      (generation),
    .enable_clear    (plane_enable_clear),
    .drain           (drain),
    .outstanding_any (outstanding_any),
    .pending_found   (pending_found),
    .pending_tag     (pending_tag),
    .release_valid   (release_tag_valid),
    .release_tag     (release_tag),
    .sb_read         (walker_sb_read),
    .sb_tag          (walker_sb_tag),
    .sb_held         (sb_held),
    .sb_data         (sb_read_data),
    .ps_read         (walker_ps_read),
    .ps_address      (walker_ps_address),
    .ps_data         (walker_ps_data),
    .request_valid   (walker_request_valid),
    .request         (walker_request),
    .request_home    (walker_home),
    .request_taken   (walker_taken),
    .busy            (walker_busy),
    .event_reissue   (event_reissue)
  );

  // ------------------------------------------------------------------------
  // Issue path
  // ------------------------------------------------------------------------

  rsj_desc_intake #(
    .PARENT_SLOTS (PARENT_SLOTS)
  ) u_intake (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .bist_start       (bist_start),
    .bist_active      (bist_active),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .ps_write         (ps_write),
    .ps_write_address (ps_write_address),
    .ps_write_data    (ps_write_data),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .load_count       (load_count),
    .load_status      (load_status),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_remote      (read_remote),
    .read_host        (read_host),
    .read_length_less (read_length_less),
    .read_queue_pair  (read_queue_pair),
    .read_slot        (read_slot),
    .release_valid    (slot_release_valid),
    .release_slot     (slot_release),
    .allocated        (slots_allocated),
    .busy             (intake_busy),
    .event_descriptor (event_descriptor)
  );

  rsj_splitter u_splitter (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_remote      (read_remote),
    .read_host        (read_host),
    .read_length_less (read_length_less),
    .read_queue_pair  (read_queue_pair),
    .read_slot        (read_slot),
    .walker_valid     (walker_request_valid),
    .walker_request   (walker_request),
    .walker_taken     (walker_taken),
    .plane_enable     (plane_enable),
    .fenced           (fenced),
    .generation       (generation),
    .tag_free         (tag_free),
    .free_tag         (free_tag),
    .read_count       (read_count),
    .read_limit       (read_limit),
    .beat_room        (beat_room),
    .issue_plane      (issue_plane),
    .issue_walker     (issue_walker),
    .splitter_beats   (splitter_beats),
    .sb_write         (sb_write),
    .sb_write_address (sb_write_address),
    .sb_write_data    (sb_write_data),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .request_empty    (request_empty),
    .busy             (splitter_busy)
  );

  rsj_parent_store u_parent_store (
    .clk                (core_clk),
    .write_enable       (ps_write),
    .write_address      (ps_write_address),
    .write_data         (ps_write_data),
    .walker_read        (walker_ps_read),
    .walker_address     (walker_ps_address),
    .walker_data        (walker_ps_data),
    .completion_read    (completion_ps_read),
    .completion_address (completion_ps_address),
    .completion_context (completion_context),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_data     (bist_read_data[7:4])
  );

  // ------------------------------------------------------------------------
  // Planes: tag table, scoreboard and joiner lane
  // ------------------------------------------------------------------------

  for (genvar n = 0; n < PLANES; n++) begin : gen_plane
    logic [6:0] check_tag;
    logic       check_outstanding;
    logic [6:0] count_tag;
    logic       count_commit;
    logic       count_final;
    logic       lane_sb_read;
    logic [6:0] lane_sb_address;

    rsj_tag_table u_tag_table (
      .clk               (core_clk),
      .rst               (core_rst),
      .issue             (issue_plane[n]),
      .issue_walker      (issue_walker),
      .walker_home       (walker_home[n]),
      .walker_beats      (walker_request.beats),
      .splitter_beats    (splitter_beats),
      .free_tag          (free_tag[n]),
      .free_any          (tag_free[n]),
      .check_tag         (check_tag),
      .check_outstanding (check_outstanding),
      .count_tag         (count_tag),
      .count_commit      (count_commit),
      .count_final       (count_final),
      .retire_valid      (retire_valid[n]),
      .retire_tag        (retire_tag[n]),
      .drain             (drain[n]),
      .outstanding_any   (outstanding_any[n]),
      .release_valid     (release_tag_valid[n]),
      .release_tag       (release_tag),
      .pending_any       (pending_any[n]),
      .pending_found     (pending_found[n]),
      .pending_tag       (pending_tag[n]),
      .beat_limit        (beat_limit[n]),
      .read_count        (read_count[n]),
      .beat_count        (beat_count[n]),
      .beat_room         (beat_room[n])
    );

    // The walker has the read port first and the lane holds J0 meanwhile.
    rsj_rf_128x64 u_scoreboard (
      .clk                (core_clk),
      .read_enable        (walker_sb_read[n] || lane_sb_read),
      .read_address       (walker_sb_read[n] ? walker_sb_tag : lane_sb_address),
      .read_data          (sb_read_data[n]),
      .write_enable       (sb_write[n]),
      .write_address      (sb_write_address[n]),
      .write_data         (sb_write_data[n]),
      .bist_active        (bist_active),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_data    (bist_write_data)
    );

    assign bist_read_data[n] = sb_read_data[n];

    rsj_joiner_lane u_lane (
      .clk               (core_clk),
      .rst               (core_rst),
      .scan_en           (scan_en),
      .bist_active       (bist_active),
      .rsp_valid         (rsp_valid[n]),
      .rsp_ready         (rsp_ready[n]),
      .rsp_hdr           (rsp_hdr[n][26:0]),
      .rsp_data          (rsp_data[n]),
      .hw_valid          (hw_valid[n]),
      .hw_ready          (hw_ready[n]),
      .hw_addr           (hw_addr[n]),
      .hw_data           (hw_data[n]),
      .hw_strb           (hw_strb[n]),
      .fenced            (fenced[n]),
      .generation        (generation[n]),
      .check_tag         (check_tag),
      .check_outstanding (check_outstanding),
      .count_tag         (count_tag),
      .count_commit      (count_commit),
      .count_final       (count_final),
      .retire_valid      (retire_valid[n]),
      .retire_tag        (retire_tag[n]),
      .retire_slot       (retire_slot[n]),
      .sb_read_enable    (lane_sb_read),
      .sb_read_address   (lane_sb_address),
      .sb_read_data      (sb_read_data[n]),
      .sb_steal          (walker_sb_read[n]),
      .sb_held           (sb_held[n]),
      .busy_past_check   (lane_busy_past_check[n]),
      .busy              (lane_busy[n]),
      .event_write       (event_write[n]),
      .event_drop        (event_drop[n])
    );
  end

  // ------------------------------------------------------------------------
  // Completion path
  // ------------------------------------------------------------------------

  rsj_counter_file #(
    .PARENT_SLOTS (PARENT_SLOTS)
  ) u_counter_file (
    .clk          (core_clk),
    .rst          (core_rst),
    .load_valid   (load_valid),
    .load_slot    (load_slot),
    .load_count   (load_count),
    .load_status  (load_status),
    .retire_valid (retire_valid),
    .retire_slot  (retire_slot),
    .pick_valid   (pick_valid),
    .pick_slot    (pick_slot),
    .pick_status  (pick_status),
    .pick_take    (pick_take)
  );

  rsj_completion u_completion (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .pick_valid       (pick_valid),
    .pick_slot        (pick_slot),
    .pick_status      (pick_status),
    .pick_take        (pick_take),
    .ps_read          (completion_ps_read),
    .ps_address       (completion_ps_address),
    .ps_context       (completion_context),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .release_valid    (slot_release_valid),
    .release_slot     (slot_release),
    .busy             (completion_busy),
    .event_completion (event_completion),
    .event_error      (event_error)
  );

  // ------------------------------------------------------------------------
  // Idle
  // ------------------------------------------------------------------------

  logic idle_now;

  always_comb begin
    idle_now = !slots_allocated && !intake_busy && !splitter_busy && !walker_busy && !completion_busy;
    for (int p = 0; p < PLANES; p++) begin
      idle_now = idle_now && !lane_busy[p] && !pending_any[p] && (read_count[p] == 8'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (top_rst_q) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= idle_now;
    end
  end

endmodule
