// ============================================================================
// psd_handshake_tb.sv
// Reset sweep of the configuration copy handshake
// ============================================================================

/* verilator lint_off ZERODLY */
module psd_handshake_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam real CLK_HALF        = 0.4;
  localparam real PCLK_PERIOD     = 10.0;
  localparam real DRIVE_DELAY     = 1.0;
  localparam int  COPY_MIN        = 55;
  localparam int  COPY_MAX        = 108;
  localparam int  WAIT_LIMIT      = 4;
  localparam int  RELEASE_LIMIT   = 4;
  localparam int  STATUS_LAG      = 3;
  localparam int  HOLD_LAG        = 3;
  localparam int  TRANSFER_LIMIT  = 40;
  localparam int  START_LIMIT     = 600;
  localparam int  IDLE_POLLS      = 40;
  localparam int  CASE_LINE_LIMIT = 30;

  // pclk edges lie 50 ps off the 0.1 ns grid of every other event, so that
  // no pin change or clk edge meets a pclk edge in the same time step
  localparam real PCLK_FIRST_EDGE = 5.05;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic            clk;
  logic            rst_n;
  logic            rst_n_sync;
  logic            rst;
  logic            pclk;
  logic            presetn;
  logic            apb_sel;
  logic            apb_enable;
  logic            apb_write;
  logic [11:0]     apb_addr;
  logic [31:0]     apb_wdata;
  logic [31:0]     apb_rdata;
  logic            apb_ready;
  logic            apb_slverr;
  logic            sector_gate;
  logic            gate;
  logic            pending;
  logic            copy_hold;
  logic            pclk_tick;
  logic            copy_request;
  logic            detector_active;
  logic [11:0]     config_loop_shift;
  logic [12:0]     config_start_phase;
  logic [11:0]     config_start_freq;
  logic [8:0]      config_start_gain;
  logic [9:0][7:0] config_equalizer_taps;
  logic [4:0][7:0] config_target_taps;
  logic [11:0]     loop_shift;
  logic [12:0]     start_phase;
  logic [11:0]     start_freq;
  logic [8:0]      start_gain;
  logic [9:0][7:0] equalizer_taps;
  logic [4:0][7:0] target_taps;
  logic            target_load;
  logic            tile_run;
  logic            sample_first;
  logic            sample_live;
  logic            pair_valid;

  psd_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  psd_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr[11:2]),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .sector_gate     (sector_gate),
    .detector_active (detector_active),
    .copy_request    (copy_request),
    .gate            (gate),
    .pending         (pending),
    .copy_hold       (copy_hold),
    .pclk_tick       (pclk_tick),
    .loop_shift      (config_loop_shift),
    .start_phase     (config_start_phase),
    .start_freq      (config_start_freq),
    .start_gain      (config_start_gain),
    .equalizer_taps  (config_equalizer_taps),
    .target_taps     (config_target_taps)
  );

  psd_control u_control (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .gate                  (gate),
    .pending               (pending),
    .copy_hold             (copy_hold),
    .pclk_tick             (pclk_tick),
    .copy_request          (copy_request),
    .detector_active       (detector_active),
    .config_loop_shift     (config_loop_shift),
    .config_start_phase    (config_start_phase),
    .config_start_freq     (config_start_freq),
    .config_start_gain     (config_start_gain),
    .config_equalizer_taps (config_equalizer_taps),
    .config_target_taps    (config_target_taps),
    .loop_shift            (loop_shift),
    .start_phase           (start_phase),
    .start_freq            (start_freq),
    .start_gain            (start_gain),
    .equalizer_taps        (equalizer_taps),
    .target_taps           (target_taps),
    .target_load           (target_load),
    .tile_run              (tile_run),
    .sample_first          (sample_first),
    .sample_live           (sample_live),
    .pair_valid            (pair_valid)
  );

  // ==========================================================================
  // Configuration registers and their written values
  // ==========================================================================

  localparam int REGISTERS   = 9;
  localparam int SHADOW_BITS = 166;

  localparam logic [11:0] REGISTER_ADDR [REGISTERS] = '{
    12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034
  };
  localparam logic [31:0] REGISTER_MASK [REGISTERS] = '{
    32'h0000_0fff, 32'h0000_1fff, 32'h0000_0fff, 32'h0000_01ff, 32'hffff_ffff,
    32'hffff_ffff, 32'h0000_ffff, 32'hffff_ffff, 32'h0000_00ff
  };
  localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{
    32'h0000_0403, 32'h0000_0000, 32'h0000_0000, 32'h0000_0080, 32'h0000_0010,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0020, 32'h0000_0000
  };
  localparam string REGISTER_NAME [REGISTERS] = '{
    "LOOP", "START_PHASE", "START_FREQ", "START_GAIN", "EQ0", "EQ1", "EQ2", "TARGET0", "TARGET1"
  };

  localparam logic [11:0] STATUS_ADDR = 12'h004;

  logic [31:0] written [REGISTERS];

  task automatic written_reset();
    for (int i = 0; i < REGISTERS; i++) written[i] = REGISTER_RESET[i];
  endtask

  function automatic logic [SHADOW_BITS-1:0] shadow_vector();
    return {loop_shift, start_phase, start_freq, start_gain, equalizer_taps, target_taps};
  endfunction

  function automatic logic [SHADOW_BITS-1:0] written_vector();
    return {written[0][11:0], written[1][12:0], written[2][11:0], written[3][8:0],
            written[6][15:0], written[5], written[4], written[8][7:0], written[7]};
  endfunction

  // Field of one register in a shadow vector
  function automatic logic [31:0] shadow_field(input logic [SHADOW_BITS-1:0] shadows, input int index);
    case (index)
      0:       return {20'd0, shadows[165:154]};
      1:       return {19'd0, shadows[153:141]};
      2:       return {20'd0, shadows[140:129]};
      3:       return {23'd0, shadows[128:120]};
      4:       return shadows[71:40];
      5:       return shadows[103:72];
      6:       return {16'd0, shadows[119:104]};
      7:       return shadows[31:0];
      default: return {24'd0, shadows[39:32]};
    endcase
  endfunction

  function automatic string shadow_difference(input logic [SHADOW_BITS-1:0] shadows);
    string text;
    text = "";
    for (int i = 0; i < REGISTERS; i++) begin
      if (shadow_field(shadows, i) !== (written[i] & REGISTER_MASK[i])) begin
        text = {text, $sformatf(" %s shadow %h, written %h", REGISTER_NAME[i],
                                shadow_field(shadows, i), written[i] & REGISTER_MASK[i])};
      end
    end
    return text;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  localparam int CHECK_SECTOR   = 0;
  localparam int CHECK_PENDING  = 1;
  localparam int CHECK_CAPTURE  = 2;
  localparam int CHECK_COPY     = 3;
  localparam int CHECK_ACTIVE   = 4;
  localparam int CHECK_RELEASE  = 5;
  localparam int CHECK_WAIT     = 6;
  localparam int CHECK_PROGRESS = 7;
  localparam int CHECKS         = 8;

  localparam string CHECK_NAME [CHECKS] = '{
    "sector", "pending", "capture", "copy", "active", "release", "wait", "progress"
  };

  bit          four_state;
  logic        state_probe;
  bit          verbose;
  int          message_limit;
  string       sweeps;
  int          error_count = 0;
  string       case_name;
  int          case_checks;
  string       case_message;
  int          cases_run [string];
  int          cases_failed [string];
  int          check_failed [CHECKS];
  int          case_lines = 0;
  int          held_cases = 0;

  // A two-state simulator ends the run at the first $error, so there a miss
  // goes out with $display and the verdict line still follows.
  task automatic report_error(input int check, input string message);
    string text;
    text = $sformatf("case %s: %s: %s", case_name, CHECK_NAME[check], message);
    error_count++;
    if (case_checks == 0) case_message = text;
    case_checks |= 1 << check;
    if (error_count <= message_limit) begin
      if (four_state) begin
        $error("%s", text);
      end else begin
        $display("ERROR at %0.3f ns: %s", $realtime, text);
      end
    end else if (error_count == message_limit + 1) begin
      $display("ERROR: further misses are counted but not printed");
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same cases in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Monitor state
  // ==========================================================================

  int                     clk_cycle = 0;
  logic                   rst_before;
  logic                   request_before;
  logic                   run_before;
  logic                   hold_before_clk;
  bit                     copy_open;
  bit                     copy_after_reset;
  int                     grant_cycle;
  bit                     reset_since_grant;
  bit                     reset_since_copy;
  int                     hold_high_cycle;
  bit                     owed;
  bit                     owed_captured;
  bit                     owed_reported;
  int                     reset_end_cycle;
  bit                     sector_started;
  int                     copy_count;
  int                     copy_shortest;
  int                     copy_longest;

  int                     pclk_edge = -1;
  real                    pclk_stretch = 0.0;
  logic [1:0]             presetn_stage = 2'b00;
  bit                     pclk_reset_cycle;
  logic                   sampled_ready;
  logic                   sampled_slverr;
  logic [31:0]            sampled_rdata;
  logic [SHADOW_BITS-1:0] sampled_shadows;
  logic                   hold_before_pclk;
  bit                     hold_open;
  bit                     hold_touched;
  int                     hold_captures;
  int                     hold_edge;
  int                     hold_count;
  int                     first_hold_edge;

  // ==========================================================================
  // Core clock and its monitor
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      clk_cycle++;
      #(CLK_HALF);
      clk = 1'b0;
      clk_monitor();
    end
  end

  // Sampled in the low phase, after every register of the edge has settled.
  // The control registers of an edge saw the rst sampled at the edge before.
  task automatic clk_monitor();
    int length;

    if (copy_hold === 1'b1) hold_high_cycle = clk_cycle;

    if (rst_before === 1'b0) begin
      if ($isunknown({copy_request, detector_active, target_load, tile_run, shadow_vector()})) begin
        report_error(CHECK_PROGRESS, $sformatf("clk cycle %0d: unknown control output", clk_cycle));
      end

      // capture
      if (target_load === 1'b1) begin
        if (!hold_open) begin
          report_error(CHECK_CAPTURE, $sformatf("clk cycle %0d: capture without a hold", clk_cycle));
        end else begin
          hold_captures++;
        end
        if (hold_before_clk !== 1'b1) begin
          report_error(CHECK_CAPTURE, $sformatf("clk cycle %0d: capture while copy_hold is low", clk_cycle));
        end
        if (owed) owed_captured = 1;
      end

      // grant
      if (copy_request === 1'b1 && request_before === 1'b0) begin
        if (run_before === 1'b1) begin
          report_error(CHECK_COPY, $sformatf("clk cycle %0d: copy granted while a sector runs", clk_cycle));
        end
        copy_open         = 1;
        copy_after_reset  = reset_since_copy;
        grant_cycle       = clk_cycle;
        reset_since_grant = 0;
      end

      // copy over
      if (copy_open && detector_active === 1'b0) begin
        length           = clk_cycle - grant_cycle;
        copy_open        = 0;
        reset_since_copy = 0;
        copy_count++;
        if (length < copy_shortest) copy_shortest = length;
        if (length > copy_longest) copy_longest = length;
        if (length < COPY_MIN || length > COPY_MAX) begin
          report_error(CHECK_COPY, $sformatf("clk cycle %0d: copy %s lasts %0d cycles from grant to idle, expected %0d to %0d",
                                             clk_cycle, copy_after_reset ? "after a clk reset" : "without a clk reset",
                                             length, COPY_MIN, COPY_MAX));
        end
      end

      // active from the end of a clk reset until its copy is over
      if (owed && detector_active === 1'b0) begin
        if (owed_captured) begin
          owed = 0;
        end else if (!owed_reported) begin
          owed_reported = 1;
          report_error(CHECK_ACTIVE, $sformatf("clk cycle %0d: detector_active low %0d cycles after the clk reset, before its copy",
                                               clk_cycle, clk_cycle - reset_end_cycle));
        end
      end

      // sector start
      if (tile_run === 1'b1 && run_before === 1'b0) begin
        sector_started = 1;
        if (owed) begin
          report_error(CHECK_SECTOR, $sformatf("clk cycle %0d: sector starts before the copy after the clk reset", clk_cycle));
        end
        if (shadow_vector() !== written_vector()) begin
          report_error(CHECK_SECTOR, $sformatf("clk cycle %0d: sector starts with%s", clk_cycle,
                                               shadow_difference(shadow_vector())));
        end
      end
    end

    // reset, seen by the control registers from the next edge
    if (rst === 1'b1) begin
      reset_since_grant = 1;
      reset_since_copy  = 1;
      owed              = 1;
      owed_captured     = 0;
      owed_reported     = 0;
      copy_open         = 0;
      if (hold_open && clk_cycle - hold_high_cycle <= HOLD_LAG) hold_touched = 1;
    end else if (rst_before === 1'b1) begin
      reset_end_cycle = clk_cycle + 1;
    end

    rst_before      = rst;
    request_before  = copy_request;
    run_before      = tile_run;
    hold_before_clk = copy_hold;
  endtask

  // ==========================================================================
  // APB clock, reset model and hold monitor
  // ==========================================================================

  initial begin
    pclk = 1'b0;
    #(PCLK_FIRST_EDGE - DRIVE_DELAY);
    forever begin
      pclk_sample();
      #(DRIVE_DELAY);
      pclk_reset_track();
      pclk_edge++;
      pclk = 1'b1;
      #(DRIVE_DELAY);
      hold_track();
      #(PCLK_PERIOD / 2.0 - DRIVE_DELAY);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 - DRIVE_DELAY + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  task automatic pclk_sample();
    sampled_ready   = apb_ready;
    sampled_slverr  = apb_slverr;
    sampled_rdata   = apb_rdata;
    sampled_shadows = shadow_vector();

    if (presetn_stage[1] === 1'b1 && $isunknown({pending, copy_hold, gate})) begin
      report_error(CHECK_PROGRESS, $sformatf("pclk edge %0d: unknown pending, copy_hold or gate", pclk_edge));
    end
  endtask

  // Just after the edge, ahead of any capture that answers the hold
  task automatic hold_track();
    if (copy_hold === 1'b1 && hold_before_pclk === 1'b0) hold_begin();
    hold_before_pclk = copy_hold;
  endtask

  // Two stages as at the pin: the registers take their reset values at the
  // third edge after presetn falls
  task automatic pclk_reset_track();
    pclk_reset_cycle = presetn_stage[1] !== 1'b1;
    if (pclk_reset_cycle) written_reset();
    presetn_stage = {presetn_stage[0], presetn};
  endtask

  task automatic hold_begin();
    hold_close();
    hold_open     = 1;
    hold_captures = 0;
    hold_touched  = reset_since_grant;
    hold_edge     = pclk_edge;
    hold_count++;
    if (first_hold_edge < 0) first_hold_edge = pclk_edge;
  endtask

  // A clk reset between the grant and the end of the hold abandons the copy
  task automatic hold_close();
    if (!hold_open) return;
    hold_open = 0;
    if (hold_captures > 1 || (!hold_touched && hold_captures != 1)) begin
      report_error(CHECK_CAPTURE, $sformatf("hold from pclk edge %0d is followed by %0d captures, expected %s",
                                            hold_edge, hold_captures, hold_touched ? "0 or 1" : "1"));
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit  master_access;
  bit  master_config_write;
  bit  held_at_fall;
  int  held_fall_cycle;
  int  held_reset_cycles;
  int  held_count;
  int  fall_cycle = -100;

  task automatic apb_transfer(input bit write, input int index, input int setup_edge,
                              input logic [31:0] data, output logic [31:0] rdata);
    logic [11:0] addr;
    int          waits;
    int          cycles;
    int          complete_cycle;

    addr = (index < 0) ? STATUS_ADDR : REGISTER_ADDR[index];
    while (pclk_edge < setup_edge) @(posedge pclk);

    // setup
    #(DRIVE_DELAY);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = write ? data : '0;

    // access
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_enable          = 1'b1;
    master_access       = 1;
    master_config_write = write && index >= 0;
    held_at_fall        = 0;
    held_reset_cycles   = 0;
    waits               = 0;
    cycles              = 0;
    rdata               = '0;

    forever begin
      @(posedge pclk);
      cycles++;
      if (sampled_ready === 1'b1) break;
      if (!pclk_reset_cycle) waits++;
      if (pclk_reset_cycle && held_at_fall) held_reset_cycles++;
      if (master_config_write && waits == WAIT_LIMIT + 1) begin
        report_error(CHECK_WAIT, $sformatf("pclk edge %0d: write of %s waits more than %0d cycles",
                                           pclk_edge, REGISTER_NAME[index], WAIT_LIMIT));
      end
      if (cycles == TRANSFER_LIMIT) break;
    end
    master_access = 0;

    if (sampled_ready !== 1'b1) begin
      report_error(CHECK_PROGRESS, $sformatf("pclk edge %0d: %s of %h abandoned after %0d cycles",
                                             pclk_edge, write ? "write" : "read", addr, cycles));
    end else begin
      complete_cycle = pclk_edge - 1;
      if (sampled_slverr !== 1'b0) begin
        report_error(CHECK_PROGRESS, $sformatf("pclk edge %0d: %s of %h ends with an error",
                                               pclk_edge, write ? "write" : "read", addr));
      end
      // cycles of a pclk reset add to the bound, since the port then accepts
      // no transfer
      if (held_at_fall && complete_cycle - held_fall_cycle > RELEASE_LIMIT + held_reset_cycles) begin
        report_error(CHECK_RELEASE, $sformatf("write of %s held when rst_n fell in pclk cycle %0d completes in cycle %0d, expected by %0d",
                                              REGISTER_NAME[index], held_fall_cycle, complete_cycle,
                                              held_fall_cycle + RELEASE_LIMIT + held_reset_cycles));
      end
      if (held_at_fall) held_count++;
      if (write && index >= 0) written[index] = data & REGISTER_MASK[index];
      rdata = sampled_rdata;
    end

    // idle
    #(DRIVE_DELAY);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
  endtask

  task automatic apb_write_register(input int index, input logic [31:0] data, input int setup_edge);
    logic [31:0] rdata;
    apb_transfer(1'b1, index, setup_edge, data, rdata);
  endtask

  // Pending read as zero with the detector idle means that every completed
  // write has been copied. The clk domain's status lags by up to three pclk
  // cycles, so a read that soon after an rst_n fall is not judged.
  task automatic status_read(output logic [31:0] status);
    int read_edge;
    apb_transfer(1'b0, -1, pclk_edge, '0, status);
    read_edge = pclk_edge;
    if (status[1:0] === 2'b00 && read_edge - fall_cycle > STATUS_LAG &&
        sampled_shadows !== written_vector()) begin
      report_error(CHECK_PENDING, $sformatf("pclk edge %0d: STATUS reads idle, nothing pending, with%s",
                                            read_edge, shadow_difference(sampled_shadows)));
    end
  endtask

  task automatic wait_idle(input string where);
    logic [31:0] status;
    int          quiet;
    quiet = 0;
    for (int i = 0; i < IDLE_POLLS && quiet < 2; i++) begin
      status_read(status);
      if (status[1:0] === 2'b00) quiet++;
      else quiet = 0;
    end
    if (quiet < 2) begin
      report_error(CHECK_PROGRESS, $sformatf("not idle %s after %0d STATUS reads, STATUS %h", where, IDLE_POLLS, status));
    end
  endtask

  // ==========================================================================
  // Pin drivers
  // ==========================================================================

  task automatic clk_reset_pulse(input real length);
    if (master_access && master_config_write && copy_hold === 1'b1 && !pclk_reset_cycle) begin
      held_at_fall    = 1;
      held_fall_cycle = pclk_edge;
    end
    fall_cycle = pclk_edge;
    rst_n      = 1'b0;
    #(length);
    rst_n      = 1'b1;
  endtask

  // presetn falls in the middle of the cycle from edge fall_edge and is low
  // at the given number of edges
  task automatic pclk_reset_pulse(input int fall_edge, input int edges, input real offset);
    while (pclk_edge < fall_edge) @(posedge pclk);
    #(offset);
    presetn = 1'b0;
    repeat (edges) @(posedge pclk);
    #(offset);
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Case frame
  // ==========================================================================

  bit touched [REGISTERS];
  int first_complete_edge;

  task automatic case_open(input string name, input real stretch);
    case_name    = name;
    case_checks  = 0;
    case_message = "";

    // both domains from reset, with a new pclk phase against clk
    rst_n        = 1'b0;
    presetn      = 1'b0;
    sector_gate  = 1'b0;
    pclk_stretch = stretch;
    #(60.0);

    hold_close();
    hold_open         = 0;
    hold_count        = 0;
    first_hold_edge   = -1;
    copy_open         = 0;
    copy_count        = 0;
    copy_shortest     = 1 << 30;
    copy_longest      = 0;
    owed_reported     = 0;
    sector_started    = 0;
    held_count        = 0;
    fall_cycle        = -100;
    foreach (touched[i]) touched[i] = 0;

    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_idle("after the reset of both domains");
    sector_started = 0;
  endtask

  task automatic case_close(input string sweep);
    logic [31:0] rdata;
    int          start_wait;

    // sector
    @(posedge pclk);
    #(DRIVE_DELAY);
    sector_gate = 1'b1;
    start_wait  = 0;
    fork
      begin
        logic [31:0] status;
        while (!sector_started && start_wait < START_LIMIT) status_read(status);
      end
      begin
        while (!sector_started && start_wait < START_LIMIT) begin
          @(posedge clk);
          start_wait++;
        end
      end
    join
    if (!sector_started) begin
      report_error(CHECK_PROGRESS, $sformatf("no sector start within %0d clk cycles of the gate", START_LIMIT));
    end
    repeat (3) @(posedge pclk);
    #(DRIVE_DELAY);
    sector_gate = 1'b0;
    wait_idle("after the sector");

    // read back
    for (int i = 0; i < REGISTERS; i++) begin
      if (!touched[i]) continue;
      apb_transfer(1'b0, i, pclk_edge, '0, rdata);
      if (rdata !== (written[i] & REGISTER_MASK[i])) begin
        report_error(CHECK_PROGRESS, $sformatf("%s reads %h, written %h", REGISTER_NAME[i], rdata,
                                               written[i] & REGISTER_MASK[i]));
      end
    end

    hold_close();
    if (owed) report_error(CHECK_ACTIVE, "no copy completes after the clk reset");

    // tally
    if (!cases_run.exists(sweep)) begin
      cases_run[sweep]    = 0;
      cases_failed[sweep] = 0;
    end
    cases_run[sweep]++;
    if (held_count > 0) held_cases++;
    if (case_checks != 0) begin
      cases_failed[sweep]++;
      for (int c = 0; c < CHECKS; c++) if (case_checks[c]) check_failed[c]++;
      if (case_lines < CASE_LINE_LIMIT) $display("psd_handshake_tb: FAIL %s", case_message);
      case_lines++;
    end
    if (verbose) begin
      $display("psd_handshake_tb: case %s: %s, %0d holds (first after the write at P0+%0d), %0d copies of %0d to %0d cycles, %0d held at rst_n fall",
               case_name, case_checks == 0 ? "pass" : "FAIL", hold_count, first_hold_edge - first_complete_edge,
               copy_count, copy_shortest, copy_longest, held_count);
    end
  endtask

  // Value for a register that differs from the one it holds, so that a lost
  // write shows in the shadows
  task automatic pick_write(output int index, output logic [31:0] value);
    index = random_range(0, REGISTERS - 1);
    do begin
      value = random_next() & REGISTER_MASK[index];
    end while (value == (written[index] & REGISTER_MASK[index]));
    touched[index] = 1;
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  localparam int  WRITE_EDGES  = 6;
  localparam int  RESET_STEPS  = 16;
  localparam real RESET_STEP   = 0.5;
  localparam int  LENGTHS      = 6;
  localparam real LENGTH [LENGTHS] = '{2.4, 4.8, 7.2, 9.6, 12.0, 16.0};
  localparam int  HELD_STEPS   = 15;
  localparam int  HELD_LENGTHS = 3;
  localparam real HELD_LENGTH [HELD_LENGTHS] = '{2.4, 8.0, 16.0};

  // A configuration write grants a copy, and the first pclk edge after the
  // request rises is P1. A second write has its setup cycle from edge
  // P0 + write_edge, where P0 is the completion edge of the first. An rst_n
  // pulse falls clk_offset after P1.
  task automatic clk_reset_case(input string sweep, input string name, input real stretch,
                                input int write_edge, input real clk_offset, input real clk_length);
    int          first_index;
    int          second_index;
    logic [31:0] first_value;
    logic [31:0] second_value;
    int          complete_edge;

    case_open(name, stretch);
    first_hold_edge = -1;
    pick_write(first_index, first_value);
    apb_write_register(first_index, first_value, pclk_edge + 1);
    complete_edge       = pclk_edge;
    first_complete_edge = complete_edge;
    fork
      begin
        pick_write(second_index, second_value);
        apb_write_register(second_index, second_value, complete_edge + write_edge);
      end
      begin
        wait (copy_request === 1'b1);
        @(posedge pclk);
        #(clk_offset);
        clk_reset_pulse(clk_length);
      end
    join
    case_close(sweep);
  endtask

  // The take is expected at edge P0 + 3. presetn falls in the cycle from
  // edge P0 + take_offset, so that the registers see the reset first at the
  // take's edge plus take_offset.
  task automatic pclk_reset_case(input string sweep, input string name, input real stretch,
                                 input int write_edge, input int take_offset, input int edges);
    int          first_index;
    int          second_index;
    logic [31:0] first_value;
    logic [31:0] second_value;
    int          complete_edge;
    int          setup_edge;

    case_open(name, stretch);
    first_hold_edge     = -1;
    setup_edge          = pclk_edge + 1;
    complete_edge       = setup_edge + 2;
    first_complete_edge = complete_edge;
    fork
      begin
        pick_write(first_index, first_value);
        apb_write_register(first_index, first_value, setup_edge);
        if (pclk_edge != complete_edge) begin
          report_error(CHECK_PROGRESS, $sformatf("first write completes at edge %0d, expected %0d",
                                                 pclk_edge, complete_edge));
        end
        pick_write(second_index, second_value);
        apb_write_register(second_index, second_value, complete_edge + write_edge);
      end
      pclk_reset_pulse(complete_edge + take_offset, edges, PCLK_PERIOD / 2.0);
    join
    case_close(sweep);
  endtask

  // Up to three more writes, one or two rst_n pulses and a presetn pulse,
  // at random times around the first copy
  task automatic random_case(input string name);
    int          index;
    logic [31:0] value;
    int          complete_edge;
    int          writes;
    int          gap;
    bit          second_clk_reset;
    bit          with_clk_reset;
    bit          with_pclk_reset;
    real         clk_offset;
    real         clk_length;
    real         clk_gap;
    real         clk_length_second;
    int          pclk_fall;
    int          pclk_edges;
    real         pclk_offset;
    real         stretch;
    string       description;

    stretch           = 0.1 * random_range(0, 7);
    writes            = random_range(0, 3);
    with_clk_reset    = random_range(0, 9) < 8;
    second_clk_reset  = random_range(0, 9) < 3;
    with_pclk_reset   = random_range(0, 9) < 5;
    clk_offset        = 0.1 * random_range(0, 600);
    clk_length        = 0.1 * random_range(5, 200);
    clk_gap           = 0.1 * random_range(5, 800);
    clk_length_second = 0.1 * random_range(5, 200);
    pclk_fall         = random_range(-2, 8);
    pclk_edges        = random_range(1, 3);
    pclk_offset       = 0.1 * random_range(1, 99);

    description = $sformatf("%s (%0d more writes", name, writes);
    if (with_clk_reset) begin
      description = {description, $sformatf(", rst_n at P0 + %0.1f ns for %0.1f ns", clk_offset, clk_length)};
      if (second_clk_reset) begin
        description = {description, $sformatf(" and %0.1f ns later for %0.1f ns", clk_gap, clk_length_second)};
      end
    end
    if (with_pclk_reset) begin
      description = {description, $sformatf(", presetn in cycle P0%s%0d for %0d edges", pclk_fall < 0 ? "-" : "+",
                                            pclk_fall < 0 ? -pclk_fall : pclk_fall, pclk_edges)};
    end
    description = {description, $sformatf(", phase %0.1f ns)", stretch)};

    case_open(description, stretch);
    first_hold_edge = -1;
    pick_write(index, value);
    apb_write_register(index, value, pclk_edge + 1);
    complete_edge       = pclk_edge;
    first_complete_edge = complete_edge;
    fork
      begin
        for (int i = 0; i < writes; i++) begin
          gap = random_range(0, 4);
          pick_write(index, value);
          apb_write_register(index, value, pclk_edge + gap);
        end
      end
      begin
        if (with_clk_reset) begin
          #(clk_offset);
          clk_reset_pulse(clk_length);
          if (second_clk_reset) begin
            #(clk_gap);
            clk_reset_pulse(clk_length_second);
          end
        end
      end
      begin
        if (with_pclk_reset) pclk_reset_pulse(complete_edge + pclk_fall, pclk_edges, pclk_offset);
      end
    join
    case_close("random");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic bit chosen(input string sweep);
    for (int i = 0; i < sweeps.len(); i++) begin
      if (sweeps.substr(i, i) == sweep) return 1;
    end
    return 0;
  endfunction

  initial begin
    int  random_cases;
    int  seed;
    int  total;
    int  failed;
    int  index;
    real start_time;

    state_probe = 1'bx;
    four_state  = $isunknown(state_probe);
    verbose     = $test$plusargs("verbose");
    if (!$value$plusargs("random=%d", random_cases)) random_cases = 100;
    if (!$value$plusargs("messages=%d", message_limit)) message_limit = 30;
    if (!$value$plusargs("sweeps=%s", sweeps)) sweeps = "abc";
    if ($value$plusargs("seed=%d", seed)) random_state = seed ^ 32'h2545_f491;
    if (random_state == 0) random_state = 1;

    rst_n            = 1'b0;
    presetn          = 1'b0;
    sector_gate      = 1'b0;
    apb_sel          = 1'b0;
    apb_enable       = 1'b0;
    apb_write        = 1'b0;
    apb_addr         = '0;
    apb_wdata        = '0;
    hold_before_pclk = 1'bx;
    written_reset();
    foreach (check_failed[c]) check_failed[c] = 0;

    // (a) rst_n over the first pclk cycles after a grant
    index = 0;
    for (int step = 1; step <= RESET_STEPS && chosen("a"); step++) begin
      for (int length = 0; length < LENGTHS; length++) begin
        for (int edge_index = 0; edge_index < WRITE_EDGES; edge_index++) begin
          clk_reset_case("a", $sformatf("a%0d (rst_n at P1 + %0.1f ns for %0.1f ns, second write setup P0+%0d)",
                                        index, step * RESET_STEP, LENGTH[length], edge_index),
                         0.1 * (index % 8), edge_index, step * RESET_STEP, LENGTH[length]);
          index++;
        end
      end
    end

    // (a) rst_n while the second write is held by the copy
    for (int step = 0; step < HELD_STEPS && chosen("a"); step++) begin
      for (int length = 0; length < HELD_LENGTHS; length++) begin
        for (int edge_index = 2; edge_index <= 3; edge_index++) begin
          clk_reset_case("a held", $sformatf("h%0d (rst_n at P1 + %0.1f ns for %0.1f ns, second write setup P0+%0d)",
                                             index, 20.5 + 2.0 * step, HELD_LENGTH[length], edge_index),
                         0.1 * (index % 8), edge_index, 20.5 + 2.0 * step, HELD_LENGTH[length]);
          index++;
        end
      end
    end

    // (b) presetn of one and two edges around the take
    for (int take_offset = -2; take_offset <= 3 && chosen("b"); take_offset++) begin
      for (int edges = 1; edges <= 2; edges++) begin
        for (int edge_index = 0; edge_index < WRITE_EDGES; edge_index++) begin
          pclk_reset_case("b", $sformatf("b%0d (pclk reset at take%s%0d for %0d edge%s, second write setup P0+%0d)",
                                         index, take_offset < 0 ? "-" : "+", take_offset < 0 ? -take_offset : take_offset, edges, edges == 1 ? "" : "s", edge_index),
                          0.1 * (index % 8), edge_index, take_offset, edges);
          index++;
        end
      end
    end

    // (c) random
    for (int i = 0; i < random_cases && chosen("c"); i++) begin
      random_case($sformatf("r%0d", i));
    end

    // verdict
    total  = 0;
    failed = 0;
    foreach (cases_run[sweep]) begin
      $display("psd_handshake_tb: sweep %s, %0d cases, %0d failed", sweep, cases_run[sweep], cases_failed[sweep]);
      total  += cases_run[sweep];
      failed += cases_failed[sweep];
    end
    for (int c = 0; c < CHECKS; c++) begin
      $display("psd_handshake_tb: check %s failed in %0d cases", CHECK_NAME[c], check_failed[c]);
    end
    $display("psd_handshake_tb: %0d cases with a write held at an rst_n fall", held_cases);
    $display("psd_handshake_tb: %0d cases, %0d failed, %0d misses", total, failed, error_count);
    if (failed == 0 && error_count == 0 && total > 0) begin
      $display("HANDSHAKE PASS");
    end else begin
      $display("HANDSHAKE FAIL");
    end
    $finish;
  end

endmodule
/* verilator lint_on ZERODLY */
