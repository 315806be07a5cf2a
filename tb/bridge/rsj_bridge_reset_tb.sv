// ==========================================================================
// rsj_bridge_reset_tb.sv: bridge fabric reset under crossing skew
// ==========================================================================

`timescale 1ps / 1ps

// --------------------------------------------------------------------------
// Delay line
// --------------------------------------------------------------------------

module skew_line #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  int delay [WIDTH];

  for (genvar i = 0; i < WIDTH; i++) begin : bit_line
    always @(d[i]) begin
      q[i] <= #(delay[i]) d[i];
    end
  end

endmodule

// --------------------------------------------------------------------------
// Testbench
// --------------------------------------------------------------------------

module rsj_bridge_reset_tb;

  localparam int FABRIC_HALF    = 1000;
  localparam int CORE_HIGH      = 556;
  localparam int CORE_LOW       = 555;
  localparam int CORE_PERIOD    = CORE_HIGH + CORE_LOW;
  localparam int MAX_DELAY      = 1111;
  localparam int PHASES         = 12;
  localparam int PHASE_STEP     = 100;
  localparam int RANDOM_SETS    = 5;
  localparam int SETS           = 4 + RANDOM_SETS;
  localparam int RESET_EDGES    = 12;
  localparam int CORE_RESET     = 22;
  localparam int RESPONSE_EDGES = 40;
  localparam int SETTLE_EDGES   = 16;
  localparam int NO_RESET       = 99;
  localparam int BAD_SHOWN      = 20;

  // Trial kinds
  localparam int KIND_NONE  = 0;
  localparam int KIND_EARLY = 1;
  localparam int KIND_EDGE  = 2;
  localparam int KIND_LATE  = 3;
  localparam int KIND_IDLE  = 4;
  localparam int KIND_BOTH  = 5;
  localparam int KIND_TAIL  = 6;
  localparam int KINDS      = 7;

  localparam logic [11:0] BEAT_LIMIT_1 = 12'h024;
  localparam logic [11:0] BEAT_LIMIT_2 = 12'h028;
  localparam logic [31:0] TEST_DATA    = 32'h0000_7ABC;
  localparam logic [31:0] FOLLOW_DATA  = 32'h0000_1234;

  localparam logic [1:0]  TRANS_IDLE   = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [2:0]  SIZE_WORD    = 3'b010;

  // ------------------------------------------------------------------------
  // Clocks and bridge
  // ------------------------------------------------------------------------

  logic        fabric_clk      = 1'b0;
  logic        fabric_rst      = 1'b1;
  logic        core_clk        = 1'b0;
  logic        core_rst        = 1'b1;
  logic        ahb_hsel        = 1'b0;
  logic [11:0] ahb_haddr       = '0;
  logic [1:0]  ahb_htrans      = TRANS_IDLE;
  logic        ahb_hwrite      = 1'b0;
  logic [2:0]  ahb_hsize       = SIZE_WORD;
  logic [31:0] ahb_hwdata      = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        reg_request;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        reg_acknowledge = 1'b0;

  bit          core_run;
  int          core_phase;

  always #FABRIC_HALF fabric_clk = !fabric_clk;

  // The core clock stops between trials and starts again core_phase after
  // a fabric edge, so that each trial sees its own clock phase.
  initial forever begin
    wait (core_run);
    #(core_phase);
    while (core_run) begin
      core_clk = 1'b1;
      #CORE_HIGH;
      core_clk = 1'b0;
      #CORE_LOW;
    end
  end

  rsj_ahb_bridge dut (
    .fabric_clk      (fabric_clk),
    .fabric_rst      (fabric_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (32'h0)
  );

  // ------------------------------------------------------------------------
  // Register model
  // ------------------------------------------------------------------------

  string       trial_name;
  int          window;
  logic [9:0]  expected_address;
  logic [31:0] expected_data;
  int          landed_count [2];
  int          bad_count;
  int          bad_shown;
  int          acknowledge_cycles;
  int          acknowledge_wait;

  always @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge_wait <= 0;
      reg_acknowledge  <= 1'b0;
    end
    else begin
      reg_acknowledge <= acknowledge_wait == 1;
      if (acknowledge_wait > 0) begin
        acknowledge_wait <= acknowledge_wait - 1;
      end
      if (reg_request !== 1'b0) begin
        acknowledge_wait <= acknowledge_cycles;
        if (reg_request === 1'b1 && reg_write === 1'b1 && reg_address === expected_address &&
            reg_write_data === expected_data) begin
          landed_count[window]++;
        end
        else begin
          bad_count++;
          if (bad_shown < BAD_SHOWN) begin
            bad_shown++;
            $display("BAD    %s: request %b write %b word 0x%03h data 0x%08h", trial_name,
                     reg_request, reg_write, reg_address, reg_write_data);
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Resets and AHB-Lite master
  // ------------------------------------------------------------------------

  // Called at a fabric edge, so that the bridge first sees the reset at the
  // next edge.
  task automatic pulse_fabric_reset;
    fabric_rst <= 1'b1;
    fork
      begin
        repeat (RESET_EDGES) @(posedge fabric_clk);
        fabric_rst <= 1'b0;
      end
    join_none
  endtask

  task automatic pulse_core_reset;
    fork
      begin
        @(posedge core_clk);
        core_rst <= 1'b1;
        repeat (CORE_RESET) @(posedge core_clk);
        core_rst <= 1'b0;
      end
    join_none
  endtask

  // reset_edge counts fabric edges from F0, the edge at which the request
  // is sent (-1 is the address phase edge).
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data,
                           input int reset_edge, output bit good);
    bit request_seen;
    bit responded;
    bit okay;

    @(posedge fabric_clk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= TRANS_NONSEQ;
    ahb_hwrite <= 1'b1;
    ahb_hsize  <= SIZE_WORD;

    @(posedge fabric_clk);
    good = ahb_hreadyout === 1'b1;
    if (reset_edge == -1) begin
      pulse_fabric_reset();
    end
    ahb_hsel   <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;

    request_seen = 1'b0;
    responded    = 1'b0;
    for (int edge_count = 0; edge_count < RESPONSE_EDGES; edge_count++) begin
      @(posedge fabric_clk);
      if (edge_count == 0) begin
        request_seen = dut.state_q == dut.STATE_REQUEST && dut.state_next == dut.STATE_WAIT;
      end
      if (edge_count == reset_edge) begin
        pulse_fabric_reset();
      end
      if (ahb_hreadyout === 1'b1) begin
        responded = 1'b1;
        okay      = ahb_hresp === 1'b0;
      end
      if (responded && (reset_edge == NO_RESET || edge_count >= reset_edge)) begin
        break;
      end
    end
    good = good && request_seen && responded && okay;
  endtask

  // ------------------------------------------------------------------------
  // Delay sets
  // ------------------------------------------------------------------------

  string set_name [SETS];
  int    toggle_delay;
  int    reset_delay;
  int    write_delay;
  int    address_delay [10];
  int    data_delay [32];
  int    seed = 7;

  function automatic int random_delay;
    return ($random(seed) & 32'h7fff_ffff) % (MAX_DELAY + 1);
  endfunction

  // The failing set is the known case of the held word cleared under a
  // fabric reset, and the mirror swaps each of its delay pairs.
  task automatic load_set(input int set);
    case (set)
      0: begin
        set_name[set] = "equal";
        toggle_delay = 0;
        reset_delay  = 0;
        write_delay  = 0;
        foreach (address_delay[i]) address_delay[i] = 0;
        foreach (data_delay[i]) data_delay[i] = 0;
      end
      1: begin
        set_name[set] = "failing";
        toggle_delay = 0;
        reset_delay  = 600;
        write_delay  = 900;
        foreach (address_delay[i]) address_delay[i] = i == 0 ? 900 : 100;
        foreach (data_delay[i]) data_delay[i] = 900;
      end
      2: begin
        set_name[set] = "mirror";
        toggle_delay = 600;
        reset_delay  = 0;
        write_delay  = 100;
        foreach (address_delay[i]) address_delay[i] = i == 0 ? 100 : 900;
        foreach (data_delay[i]) data_delay[i] = 100;
      end
      3: begin
        set_name[set] = "late toggle";
        toggle_delay = MAX_DELAY;
        reset_delay  = MAX_DELAY;
        write_delay  = MAX_DELAY;
        foreach (address_delay[i]) address_delay[i] = 0;
        foreach (data_delay[i]) data_delay[i] = MAX_DELAY;
      end
      default: begin
        set_name[set] = $sformatf("random %0d", set - 3);
        toggle_delay = random_delay();
        reset_delay  = random_delay();
        write_delay  = random_delay();
        foreach (address_delay[i]) address_delay[i] = random_delay();
        foreach (data_delay[i]) data_delay[i] = random_delay();
      end
    endcase

    dut.u_toggle_skew.delay[0] = toggle_delay;
    dut.u_reset_skew.delay[0]  = reset_delay;
    dut.u_write_skew.delay[0]  = write_delay;
    foreach (address_delay[i]) dut.u_address_skew.delay[i] = address_delay[i];
    foreach (data_delay[i]) dut.u_data_skew.delay[i] = data_delay[i];
  endtask

  task automatic show_set(input int set);
    int address_low  = MAX_DELAY;
    int address_high = 0;
    int data_low     = MAX_DELAY;
    int data_high    = 0;

    foreach (address_delay[i]) begin
      address_low  = address_delay[i] < address_low  ? address_delay[i] : address_low;
      address_high = address_delay[i] > address_high ? address_delay[i] : address_high;
    end
    foreach (data_delay[i]) begin
      data_low  = data_delay[i] < data_low  ? data_delay[i] : data_low;
      data_high = data_delay[i] > data_high ? data_delay[i] : data_high;
    end
    $display("SET    %-12s toggle %4d  reset %4d  write %4d  address %4d..%4d  data %4d..%4d ps",
             set_name[set], toggle_delay, reset_delay, write_delay, address_low, address_high,
             data_low, data_high);
  endtask

  // ------------------------------------------------------------------------
  // Trial
  // ------------------------------------------------------------------------

  string kind_name [KINDS] = '{"none", "F0 - 1", "F0", "F0 + 1", "idle", "idle+core", "core tail"};

  int landed [SETS][KINDS];
  int lost   [SETS][KINDS];
  int bad    [SETS][KINDS];
  int stuck  [SETS][KINDS];
  int trials;
  int tail_cleared;
  int failed_trials;

  task automatic run_trial(input int set, input int kind, input int phase);
    bit alive;
    bit good;
    bit failed;

    // Both resets, then the core clock at the phase of this trial
    @(posedge fabric_clk);
    fabric_rst <= 1'b1;
    if (core_run) begin
      @(posedge core_clk);
    end
    core_rst <= 1'b1;
    core_run = 1'b0;
    #(3 * CORE_PERIOD);
    @(posedge fabric_clk);
    core_phase = phase;
    core_run   = 1'b1;
    repeat (RESET_EDGES) @(posedge fabric_clk);
    @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (4) @(posedge fabric_clk);
    fabric_rst <= 1'b0;
    repeat (SETTLE_EDGES) @(posedge fabric_clk);

    trial_name         = $sformatf("%s, reset %s, phase %0d ps", set_name[set], kind_name[kind], phase);
    window             = 0;
    expected_address   = BEAT_LIMIT_1[11:2];
    expected_data      = TEST_DATA;
    landed_count       = '{0, 0};
    bad_count          = 0;
    acknowledge_cycles = 1 + (phase / PHASE_STEP) % 2;

    // Access under test
    case (kind)
      KIND_EARLY: ahb_write(BEAT_LIMIT_1, TEST_DATA, -1, alive);
      KIND_EDGE:  ahb_write(BEAT_LIMIT_1, TEST_DATA, 0, alive);
      KIND_LATE:  ahb_write(BEAT_LIMIT_1, TEST_DATA, 1, alive);
      KIND_NONE:  ahb_write(BEAT_LIMIT_1, TEST_DATA, NO_RESET, alive);
      default: begin
        ahb_write(BEAT_LIMIT_1, TEST_DATA, NO_RESET, alive);
        repeat (SETTLE_EDGES) @(posedge fabric_clk);
        alive = alive && landed_count[0] == 1;
        if (kind == KIND_TAIL) begin
          pulse_core_reset();
          @(negedge core_rst);
        end
        @(posedge fabric_clk);
        pulse_fabric_reset();
        if (kind == KIND_BOTH) begin
          repeat (3) @(posedge fabric_clk);
          pulse_core_reset();
        end
      end
    endcase

    // Return to idle and a follow-up write
    @(posedge fabric_clk);
    wait (!fabric_rst && !core_rst);
    repeat (SETTLE_EDGES) @(posedge fabric_clk);
    tail_cleared += kind == KIND_TAIL && dut.request_toggle_q === 1'b0;
    alive = alive && dut.state_q == dut.STATE_IDLE && ahb_hreadyout === 1'b1 && !dut.busy_q &&
            dut.request_toggle_q === dut.acknowledge_toggle_synced;

    window           = 1;
    expected_address = BEAT_LIMIT_2[11:2];
    expected_data    = FOLLOW_DATA;
    ahb_write(BEAT_LIMIT_2, FOLLOW_DATA, NO_RESET, good);
    repeat (SETTLE_EDGES) @(posedge fabric_clk);
    alive = alive && good && landed_count[1] == 1;

    // Outcome
    trials++;
    failed = !alive;
    if (bad_count != 0 || landed_count[0] > 1) begin
      bad[set][kind]++;
      failed = 1'b1;
    end
    else if (landed_count[0] == 1) begin
      landed[set][kind]++;
    end
    else begin
      lost[set][kind]++;
      failed = failed || kind == KIND_NONE || kind >= KIND_IDLE;
    end
    if (!alive) begin
      stuck[set][kind]++;
      if (bad_shown < BAD_SHOWN) begin
        bad_shown++;
        $display("STUCK  %s: no response, no return to idle or follow-up write missed", trial_name);
      end
    end
    failed_trials += failed;
  endtask

  // ------------------------------------------------------------------------
  // Sweep and summary
  // ------------------------------------------------------------------------

  initial begin
    int total_landed;
    int total_lost;
    int total_bad;
    int total_stuck;

    for (int set = 0; set < SETS; set++) begin
      load_set(set);
      show_set(set);
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          run_trial(set, kind, phase * PHASE_STEP);
        end
      end
    end

    $display("");
    $display("Writes with a fabric reset at F0 - 1, F0 and F0 + 1, and trials without reset or");
    $display("with an idle reset that ended clean:");
    $display("");
    $display("delay set     phases  landed  lost  bad  no reset  idle reset  stuck");
    for (int set = 0; set < SETS; set++) begin
      total_landed = 0;
      total_lost   = 0;
      total_bad    = 0;
      total_stuck  = 0;
      for (int kind = KIND_EARLY; kind <= KIND_LATE; kind++) begin
        total_landed += landed[set][kind];
        total_lost   += lost[set][kind];
        total_bad    += bad[set][kind];
      end
      for (int kind = 0; kind < KINDS; kind++) begin
        total_stuck += stuck[set][kind];
      end
      $display("%-12s  %6d  %6d  %4d  %3d     %2d/%2d       %2d/%2d  %5d", set_name[set], PHASES,
               total_landed, total_lost, total_bad, landed[set][KIND_NONE], PHASES,
               landed[set][KIND_IDLE] + landed[set][KIND_BOTH] + landed[set][KIND_TAIL], 3 * PHASES,
               total_stuck);
    end

    $display("");
    $display("reset      trials  landed  lost  bad  stuck");
    for (int kind = 0; kind < KINDS; kind++) begin
      total_landed = 0;
      total_lost   = 0;
      total_bad    = 0;
      total_stuck  = 0;
      for (int set = 0; set < SETS; set++) begin
        total_landed += landed[set][kind];
        total_lost   += lost[set][kind];
        total_bad    += bad[set][kind];
        total_stuck  += stuck[set][kind];
      end
      $display("%-9s  %6d  %6d  %4d  %3d  %5d", kind_name[kind], SETS * PHASES, total_landed,
               total_lost, total_bad, total_stuck);
    end

    $display("");
    $display("core tail: request toggle cleared after the core left reset in %0d of %0d trials",
             tail_cleared, SETS * PHASES);
    if (failed_trials == 0 && trials == SETS * KINDS * PHASES) begin
      $display("CHECK PASS");
    end
    else begin
      $display("%0d of %0d trials failed", failed_trials, trials);
      $display("CHECK FAIL");
    end
    $finish(0);
  end

endmodule
