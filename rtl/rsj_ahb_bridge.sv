// ==========================================================================
// rsj_ahb_bridge.sv: AHB-Lite slave and register crossing
// ==========================================================================

module rsj_ahb_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_RESPOND,
    STATE_ERROR,
    STATE_ERROR_END
  } state_t;

  // Crossing registers
  logic        request_toggle_q;
  logic        held_write_q;
  logic [9:0]  held_address_q;
  logic [31:0] held_write_data_q;
  logic        acknowledge_toggle_q;
  logic        held_error_q;
  logic [31:0] held_read_data_q;

  // ==========================================================================
  // Fabric half
  // ==========================================================================

  logic        acknowledge_toggle_synced;
  logic        core_reset_synced;

  // Kept out of FSM re-encoding, so that the register names and values of
  // the final netlist can be compared with the RTL's.
  (* fsm_encoding = "none" *)
  state_t      state_q;
  state_t      state_next;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        phase_write_q;
  logic [9:0]  phase_address_q;
  logic        transfer;
  logic        transfer_error;
  logic        crossing_idle;
  logic        request_load;
  logic        unused_htrans;

  rsj_sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge_toggle_q),
    .q   (acknowledge_toggle_synced)
  );

  rsj_sync2 #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (fabric_clk),
    .d   (core_rst),
    .q   (core_reset_synced)
  );

  // --------------------------------------------------------------------------
  // Transfer decode
  // --------------------------------------------------------------------------

  // NONSEQ and SEQ are handled alike, so htrans[0] is not read.
  assign unused_htrans  = ahb_htrans[0];
  assign transfer       = ahb_hsel && ahb_hready && ahb_htrans[1] && hreadyout_q;
  assign transfer_error = ahb_hsize != SIZE_WORD || ahb_haddr[1:0] != 2'b00 || core_reset_synced;

  // The toggles agree when no request is in flight. After an access was cut
  // short by a core reset they can disagree for a while, so a new request
  // waits in STATE_REQUEST until they agree again.
  assign crossing_idle = acknowledge_toggle_synced == request_toggle_q;

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE,
      STATE_RESPOND,
      STATE_ERROR_END: begin
        if (transfer && transfer_error) begin
          state_next = STATE_ERROR;
        end
        else if (transfer) begin
          state_next = STATE_REQUEST;
        end
        else begin
          state_next = STATE_IDLE;
        end
      end

      STATE_REQUEST: begin
        if (core_reset_synced) begin
          state_next = STATE_ERROR;
        end
        else if (crossing_idle) begin
          state_next = STATE_WAIT;
        end
      end

      STATE_WAIT: begin
        if (core_reset_synced) begin
          state_next = STATE_ERROR;
        end
        else if (crossing_idle && held_error_q) begin
          state_next = STATE_ERROR;
        end
        else if (crossing_idle) begin
          state_next = STATE_RESPOND;
        end
      end

      STATE_ERROR: begin
        state_next = STATE_ERROR_END;
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      state_q     <= STATE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end
    else begin
      state_q     <= state_next;
      hreadyout_q <= state_next == STATE_IDLE || state_next == STATE_RESPOND || state_next == STATE_ERROR_END;
      hresp_q     <= state_next == STATE_ERROR || state_next == STATE_ERROR_END;
    end
  end

  // --------------------------------------------------------------------------
  // Address phase and request
  // --------------------------------------------------------------------------

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      phase_write_q   <= 1'b0;
      phase_address_q <= '0;
    end
    else if (transfer) begin
      phase_write_q   <= ahb_hwrite;
      phase_address_q <= ahb_haddr[11:2];
    end
  end

  // Write data is valid in the data phase, so the request is sent from the
  // first data phase cycle.
  // A fabric reset alone leaves the toggle and the held word as they are,
  // because the core half may still be taking a request in flight. They are
  // cleared only while the core is in reset too. The load is the move from
  // STATE_REQUEST to STATE_WAIT, written from the state and the two
  // synchronized signals alone, so that no core_clk register such as
  // held_error_q reaches the held word's enable through the state logic.
  assign request_load = state_q == STATE_REQUEST && !core_reset_synced && crossing_idle;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      if (core_reset_synced) begin
        request_toggle_q  <= 1'b0;
        held_write_q      <= 1'b0;
        held_address_q    <= '0;
        held_write_data_q <= '0;
      end
    end
    else if (request_load) begin
      request_toggle_q  <= !request_toggle_q;
      held_write_q      <= phase_write_q;
      held_address_q    <= phase_address_q;
      held_write_data_q <= ahb_hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      hrdata_q <= '0;
    end
    else if (state_q == STATE_WAIT && state_next == STATE_RESPOND) begin
      hrdata_q <= held_read_data_q;
    end
  end

  // Outputs follow the registered reset at the edge it rises, one edge
  // before the output registers themselves are cleared.
  assign ahb_hreadyout = hreadyout_q | fabric_rst;
  assign ahb_hresp     = hresp_q & ~fabric_rst;
  assign ahb_hrdata    = hrdata_q & {32{~fabric_rst}};

  // ==========================================================================
  // Core half
  // ==========================================================================

  logic        request_toggle_synced;
  logic        fabric_reset_synced;
  logic        busy_q;
  logic        reg_request_q;
  logic        reg_write_q;
  logic [9:0]  reg_address_q;
  logic [31:0] reg_write_data_q;
  logic        access_start;
  logic        request_pending;

  rsj_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request_toggle_q),
    .q   (request_toggle_synced)
  );

  rsj_sync2 #(
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clk (core_clk),
    .d   (fabric_rst),
    .q   (fabric_reset_synced)
  );

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------

  assign access_start = !busy_q && !fabric_reset_synced && request_pending;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_request_q    <= 1'b0;
      reg_write_q      <= 1'b0;
      reg_address_q    <= '0;
      reg_write_data_q <= '0;
    end
    else begin
      reg_request_q <= access_start;
      if (access_start) begin
        reg_write_q      <= held_write_q;
        reg_address_q    <= held_address_q;
        reg_write_data_q <= held_write_data_q;
      end
    end
  end

  assign reg_request    = reg_request_q;
  assign reg_write      = reg_write_q;
  assign reg_address    = reg_address_q;
  assign reg_write_data = reg_write_data_q;

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------

  // In a reset of either domain a pending request is dropped: the
  // acknowledge toggle is pulled level with the request toggle and the
  // response is marked as an error. An access already handed to the
  // registers still completes in a fabric reset.
  assign request_pending = request_toggle_synced != acknowledge_toggle_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy_q               <= 1'b0;
      acknowledge_toggle_q <= request_toggle_synced;
      if (request_pending) begin
        held_error_q <= 1'b1;
      end
    end
    else if (busy_q) begin
      if (reg_acknowledge) begin
        busy_q               <= 1'b0;
        acknowledge_toggle_q <= request_toggle_synced;
        held_error_q         <= 1'b0;
      end
    end
    else if (access_start) begin
      busy_q <= 1'b1;
    end
    else if (fabric_reset_synced) begin
      acknowledge_toggle_q <= request_toggle_synced;
      if (request_pending) begin
        held_error_q <= 1'b1;
      end
    end
  end

  // A core reset leaves the read data alone, because the fabric half can
  // still be taking it for an access that was acknowledged just before.
  always_ff @(posedge core_clk) begin
    if (fabric_reset_synced) begin
      held_read_data_q <= '0;
    end
    else if (busy_q && reg_acknowledge && !core_rst) begin
      held_read_data_q <= reg_read_data;
    end
  end

endmodule
