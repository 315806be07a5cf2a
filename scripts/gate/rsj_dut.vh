// ==========================================================================
// rsj_dut.vh: netlist instance with every port on a bench signal
// ==========================================================================

// --------------------------------------------------------------------------
// Inputs
// --------------------------------------------------------------------------

reg            core_clk;
reg            fabric_clk;
reg            core_rst_n;
reg            fabric_rst_n;
reg            desc_valid;
reg  [255:0]   desc_data;
reg            cpl_ready;
reg            pl0_req_ready;
reg            pl0_rsp_valid;
reg  [31:0]    pl0_rsp_hdr;
reg  [255:0]   pl0_rsp_data;
reg            pl1_req_ready;
reg            pl1_rsp_valid;
reg  [31:0]    pl1_rsp_hdr;
reg  [255:0]   pl1_rsp_data;
reg            pl2_req_ready;
reg            pl2_rsp_valid;
reg  [31:0]    pl2_rsp_hdr;
reg  [255:0]   pl2_rsp_data;
reg            pl3_req_ready;
reg            pl3_rsp_valid;
reg  [31:0]    pl3_rsp_hdr;
reg  [255:0]   pl3_rsp_data;
reg            hw0_ready;
reg            hw1_ready;
reg            hw2_ready;
reg            hw3_ready;
reg  [3:0]     plane_down;
reg            ahb_hsel;
reg  [11:0]    ahb_haddr;
reg  [1:0]     ahb_htrans;
reg            ahb_hwrite;
reg  [2:0]     ahb_hsize;
reg  [31:0]    ahb_hwdata;
reg            ahb_hready;
reg            scan_en;
reg            scan_mode;
reg  [15:0]    scan_core_in;
reg  [1:0]     scan_fabric_in;

// --------------------------------------------------------------------------
// Outputs
// --------------------------------------------------------------------------

wire           desc_ready;
wire           cpl_valid;
wire [63:0]    cpl_data;
wire           pl0_req_valid;
wire [95:0]    pl0_req_data;
wire           pl0_rsp_ready;
wire           pl1_req_valid;
wire [95:0]    pl1_req_data;
wire           pl1_rsp_ready;
wire           pl2_req_valid;
wire [95:0]    pl2_req_data;
wire           pl2_rsp_ready;
wire           pl3_req_valid;
wire [95:0]    pl3_req_data;
wire           pl3_rsp_ready;
wire           hw0_valid;
wire [51:0]    hw0_addr;
wire [255:0]   hw0_data;
wire [31:0]    hw0_strb;
wire           hw1_valid;
wire [51:0]    hw1_addr;
wire [255:0]   hw1_data;
wire [31:0]    hw1_strb;
wire           hw2_valid;
wire [51:0]    hw2_addr;
wire [255:0]   hw2_data;
wire [31:0]    hw2_strb;
wire           hw3_valid;
wire [51:0]    hw3_addr;
wire [255:0]   hw3_data;
wire [31:0]    hw3_strb;
wire           ahb_hreadyout;
wire [31:0]    ahb_hrdata;
wire           ahb_hresp;
wire [15:0]    scan_core_out;
wire [1:0]     scan_fabric_out;

// --------------------------------------------------------------------------
// Netlist
// --------------------------------------------------------------------------

rsj u_rsj (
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
  .pl0_req_valid   (pl0_req_valid),
  .pl0_req_ready   (pl0_req_ready),
  .pl0_req_data    (pl0_req_data),
  .pl0_rsp_valid   (pl0_rsp_valid),
  .pl0_rsp_ready   (pl0_rsp_ready),
  .pl0_rsp_hdr     (pl0_rsp_hdr),
  .pl0_rsp_data    (pl0_rsp_data),
  .pl1_req_valid   (pl1_req_valid),
  .pl1_req_ready   (pl1_req_ready),
  .pl1_req_data    (pl1_req_data),
  .pl1_rsp_valid   (pl1_rsp_valid),
  .pl1_rsp_ready   (pl1_rsp_ready),
  .pl1_rsp_hdr     (pl1_rsp_hdr),
  .pl1_rsp_data    (pl1_rsp_data),
  .pl2_req_valid   (pl2_req_valid),
  .pl2_req_ready   (pl2_req_ready),
  .pl2_req_data    (pl2_req_data),
  .pl2_rsp_valid   (pl2_rsp_valid),
  .pl2_rsp_ready   (pl2_rsp_ready),
  .pl2_rsp_hdr     (pl2_rsp_hdr),
  .pl2_rsp_data    (pl2_rsp_data),
  .pl3_req_valid   (pl3_req_valid),
  .pl3_req_ready   (pl3_req_ready),
  .pl3_req_data    (pl3_req_data),
  .pl3_rsp_valid   (pl3_rsp_valid),
  .pl3_rsp_ready   (pl3_rsp_ready),
  .pl3_rsp_hdr     (pl3_rsp_hdr),
  .pl3_rsp_data    (pl3_rsp_data),
  .hw0_valid       (hw0_valid),
  .hw0_ready       (hw0_ready),
  .hw0_addr        (hw0_addr),
  .hw0_data        (hw0_data),
  .hw0_strb        (hw0_strb),
  .hw1_valid       (hw1_valid),
  .hw1_ready       (hw1_ready),
  .hw1_addr        (hw1_addr),
  .hw1_data        (hw1_data),
  .hw1_strb        (hw1_strb),
  .hw2_valid       (hw2_valid),
  .hw2_ready       (hw2_ready),
  .hw2_addr        (hw2_addr),
  .hw2_data        (hw2_data),
  .hw2_strb        (hw2_strb),
  .hw3_valid       (hw3_valid),
  .hw3_ready       (hw3_ready),
  .hw3_addr        (hw3_addr),
  .hw3_data        (hw3_data),
  .hw3_strb        (hw3_strb),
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
  .scan_en         (scan_en),
  .scan_mode       (scan_mode),
  .scan_core_in    (scan_core_in),
  .scan_core_out   (scan_core_out),
  .scan_fabric_in  (scan_fabric_in),
  .scan_fabric_out (scan_fabric_out)
);
