// ==========================================================================
// rsj_bist.sv: March C- test of the eight macros
// ==========================================================================

module rsj_bist (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  output logic             active,
  output logic             busy,
  output logic             done,
  output logic             fail,
  output logic [7:0]       fail_mask,
  output logic             read_enable,
  output logic [6:0]       read_address,
  output logic             write_enable,
  output logic [6:0]       write_address,
  output logic [63:0]      write_data,
  input  logic [7:0][63:0] read_data
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running_q;
  logic [2:0] element_q;
  logic [7:0] step_q;
  logic       active_q;
  logic       done_q;
  logic [7:0] fail_mask_q;

  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       element_write_value;
  logic       element_read_value;

  logic       read_enable_q;
  logic [6:0] read_address_q;
  logic       read_value_q;
  logic       write_enable_q;
  logic [6:0] write_address_q;
  logic       write_value_q;

  logic       check_q;
  logic       check_value_q;
  logic [7:0] mismatch;

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------

  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
  // up(r0). Every element takes 129 steps. Step k reads address k and writes
  // address k-1, so a word is read one cycle before it is rewritten and the
  // two ports never meet on one address.
  assign element_reads       = element_q != 3'd0;
  assign element_writes      = element_q != LAST_ELEMENT;
  assign element_down        = element_q == 3'd3 || element_q == 3'd4;
  assign element_write_value = element_q == 3'd1 || element_q == 3'd3;
  assign element_read_value  = element_q == 3'd2 || element_q == 3'd4;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // The sequencer stays active for one cycle after the last step, in which
  // the final read is compared.
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      element_q <= '0;
      step_q    <= '0;
      active_q  <= 1'b0;
      done_q    <= 1'b0;
    end
    else if (!active_q) begin
      if (start) begin
        running_q <= 1'b1;
        element_q <= '0;
        step_q    <= '0;
        active_q  <= 1'b1;
        done_q    <= 1'b0;
      end
    end
    else if (running_q) begin
      if (step_q[7]) begin
        step_q <= '0;
        if (element_q == LAST_ELEMENT) begin
          running_q <= 1'b0;
        end
        else begin
          element_q <= element_q + 3'd1;
        end
      end
      else begin
        step_q <= step_q + 8'd1;
      end
    end
    else begin
      active_q <= 1'b0;
      done_q   <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Macro port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || !running_q) begin
      read_enable_q   <= 1'b0;
      read_address_q  <= '0;
      read_value_q    <= 1'b0;
      write_enable_q  <= 1'b0;
      write_address_q <= '0;
      write_value_q   <= 1'b0;
    end
    else begin
      read_enable_q   <= element_reads && !step_q[7];
      read_address_q  <= element_down ? ~step_q[6:0] : step_q[6:0];
      read_value_q    <= element_read_value;
      write_enable_q  <= element_writes && step_q != 8'd0;
      write_address_q <= read_address_q;
      write_value_q   <= element_write_value;
    end
  end

  assign read_enable   = read_enable_q;
  assign read_address  = read_address_q;
  assign write_enable  = write_enable_q;
  assign write_address = write_address_q;
  assign write_data    = {64{write_value_q}};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Read data arrives the cycle after the read, so the expected background
  // follows one register behind.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q       <= 1'b0;
      check_value_q <= 1'b0;
    end
    else begin
      check_q       <= read_enable_q;
      check_value_q <= read_value_q;
    end
  end

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      mismatch[macro] = |(read_data[macro] ^ {64{check_value_q}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_mask_q <= '0;
    end
    else if (!active_q && start) begin
      fail_mask_q <= '0;
    end
    else if (check_q) begin
      fail_mask_q <= fail_mask_q | mismatch;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign active    = active_q;
  assign busy      = active_q;
  assign done      = done_q;
  assign fail      = |fail_mask_q;
  assign fail_mask = fail_mask_q;

endmodule
