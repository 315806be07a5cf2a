// ==========================================================================
// rsj_regs.sv: control, status and event counter registers
// ==========================================================================

module rsj_regs #(
  parameter int PARENT_SLOTS = 128
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [9:0]       reg_address,
  input  logic [31:0]      reg_write_data,
  output logic             reg_acknowledge,
  output logic [31:0]      reg_read_data,

  output logic [3:0]       plane_enable,
  input  logic [3:0]       plane_enable_clear,
  output logic [3:0][7:0]  read_limit,
  output logic [3:0][14:0] beat_limit,

  input  logic [3:0]       plane_fenced,
  input  logic [3:0]       plane_down_synced,
  input  logic [3:0]       reissue_pending,
  input  logic             walker_busy,
  input  logic             idle,
  input  logic [3:0][7:0]  generation,
  input  logic [3:0][7:0]  outstanding_reads,
  input  logic [3:0][14:0] outstanding_beats,

  input  logic             event_descriptor,
  input  logic             event_completion,
  input  logic             event_error,
  input  logic             event_reissue,
  input  logic [3:0]       event_write,
  input  logic [3:0]       event_drop,

  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [7:0]       bist_fail_mask
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h5253_4A01;

  localparam logic [2:0] GROUP_GENERAL     = 3'd0;
  localparam logic [2:0] GROUP_READ_LIMIT  = 3'd1;
  localparam logic [2:0] GROUP_BEAT_LIMIT  = 3'd2;
  localparam logic [2:0] GROUP_GENERATION  = 3'd3;
  localparam logic [2:0] GROUP_OUTSTANDING = 3'd4;
  localparam logic [1:0] ENTRY_ID          = 2'd0;
  localparam logic [1:0] ENTRY_CONTROL     = 2'd1;
  localparam logic [1:0] ENTRY_STATUS      = 2'd2;
  localparam logic [1:0] ENTRY_BIST        = 2'd3;
  localparam int         FIRST_COUNTER     = 20;
  localparam int         COUNTERS          = 12;

  localparam logic [7:0]  READ_LIMIT_RESET = 8'h20;
  localparam logic [14:0] BEAT_LIMIT_RESET = 15'h1000;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic       mapped;
  logic [4:0] word;
  logic [2:0] group;
  logic [1:0] entry;
  logic       write_access;
  logic       unused_write_data;

  assign mapped            = reg_address[9:5] == 5'd0;
  assign word              = reg_address[4:0];
  assign group             = reg_address[4:2];
  assign entry             = reg_address[1:0];
  assign write_access      = reg_request && reg_write && mapped;
  assign unused_write_data = ^reg_write_data[31:15];

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [3:0]       plane_enable_q;
  logic [3:0][7:0]  read_limit_q;
  logic [3:0][14:0] beat_limit_q;

  // A fence in the same cycle as a CONTROL write wins over the written bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      plane_enable_q <= '0;
    end
    else if (write_access && group == GROUP_GENERAL && entry == ENTRY_CONTROL) begin
      plane_enable_q <= reg_write_data[3:0] & ~plane_enable_clear;
    end
    else begin
      plane_enable_q <= plane_enable_q & ~plane_enable_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_limit_q <= {4{READ_LIMIT_RESET}};
      beat_limit_q <= {4{BEAT_LIMIT_RESET}};
    end
    else if (write_access) begin
      if (group == GROUP_READ_LIMIT) begin
        read_limit_q[entry] <= reg_write_data[7:0];
      end
      if (group == GROUP_BEAT_LIMIT) begin
        beat_limit_q[entry] <= reg_write_data[14:0];
      end
    end
  end

  assign plane_enable = plane_enable_q;
  assign read_limit   = read_limit_q;
  assign beat_limit   = beat_limit_q;

  // --------------------------------------------------------------------------
  // BIST control
  // --------------------------------------------------------------------------

  logic start_write;
  logic start_allowed;
  logic bist_start_q;
  logic refused_q;

  assign start_write   = write_access && group == GROUP_GENERAL && entry == ENTRY_BIST && reg_write_data[0];
  assign start_allowed = idle && !bist_busy && !bist_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start_q <= 1'b0;
      refused_q    <= 1'b0;
    end
    else begin
      bist_start_q <= start_write && start_allowed;
      if (start_write) begin
        refused_q <= !start_allowed;
      end
    end
  end

  assign bist_start = bist_start_q;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Events and clearing writes are registered first, to cut the wires from
  // the lanes, and the count is split into two 16-bit halves. low_full_q
  // records that the low half holds all ones, so the high half steps in the
  // same cycle as the low half wraps without a 32-bit carry chain.
  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0]       event_q;
  logic [COUNTERS-1:0]       clear_q;
  logic [COUNTERS-1:0]       low_full_q;
  logic [COUNTERS-1:0][15:0] count_low_q;
  logic [COUNTERS-1:0][15:0] count_high_q;

  assign events = {event_drop, event_write, event_reissue, event_error, event_completion, event_descriptor};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
      clear_q <= '0;
    end
    else begin
      event_q <= events;
      for (int index = 0; index < COUNTERS; index++) begin
        clear_q[index] <= write_access && word == 5'(FIRST_COUNTER + index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_full_q   <= '0;
      count_low_q  <= '0;
      count_high_q <= '0;
    end
    else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (clear_q[index]) begin
          low_full_q[index]   <= 1'b0;
          count_low_q[index]  <= '0;
          count_high_q[index] <= '0;
        end
        else if (event_q[index]) begin
          low_full_q[index]  <= count_low_q[index] == 16'hFFFE;
          count_low_q[index] <= count_low_q[index] + 16'd1;
          if (low_full_q[index]) begin
            count_high_q[index] <= count_high_q[index] + 16'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status_value;
  logic [31:0] bist_value;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        acknowledge_q;

  assign status_value = {18'd0, idle, walker_busy, reissue_pending, plane_down_synced, plane_fenced};
  assign bist_value   = {16'd0, bist_fail_mask, 4'd0, refused_q, bist_fail, bist_done, bist_busy};

  always_comb begin
    read_value = '0;
    if (mapped) begin
      case (group)
        GROUP_GENERAL: begin
          case (entry)
            ENTRY_ID:      read_value = ID_VALUE;
            ENTRY_CONTROL: read_value = {28'd0, plane_enable_q};
            ENTRY_STATUS:  read_value = status_value;
            ENTRY_BIST:    read_value = bist_value;
          endcase
        end
        GROUP_READ_LIMIT:  read_value = {24'd0, read_limit_q[entry]};
        GROUP_BEAT_LIMIT:  read_value = {17'd0, beat_limit_q[entry]};
        GROUP_GENERATION:  read_value = {24'd0, generation[entry]};
        GROUP_OUTSTANDING: read_value = {1'b0, outstanding_beats[entry], 8'd0, outstanding_reads[entry]};
        default:           read_value = {count_high_q[word - 5'(FIRST_COUNTER)], count_low_q[word - 5'(FIRST_COUNTER)]};
      endcase
    end
  end

  // The multiplexer is registered, so the acknowledge follows the request
  // by one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_q   <= '0;
      acknowledge_q <= 1'b0;
    end
    else begin
      acknowledge_q <= reg_request;
      if (reg_request) begin
        read_data_q <= read_value;
      end
    end
  end

  assign reg_acknowledge = acknowledge_q;
  assign reg_read_data   = read_data_q;

endmodule
