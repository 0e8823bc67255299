// ============================================================================
// psd_control.sv
// Sector sequencing and configuration shadows on clk
// ============================================================================

module psd_control (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            gate,
  input  logic            pending,
  input  logic            copy_hold,
  input  logic            pclk_tick,
  output logic            copy_request,
  output logic            detector_active,
  input  logic [11:0]     config_loop_shift,
  input  logic [12:0]     config_start_phase,
  input  logic [11:0]     config_start_freq,
  input  logic [8:0]      config_start_gain,
  input  logic [9:0][7:0] config_equalizer_taps,
  input  logic [4:0][7:0] config_target_taps,
  output logic [11:0]     loop_shift,
  output logic [12:0]     start_phase,
  output logic [11:0]     start_freq,
  output logic [8:0]      start_gain,
  output logic [9:0][7:0] equalizer_taps,
  output logic [4:0][7:0] target_taps,
  output logic            target_load,
  output logic            tile_run,
  output logic            sample_first,
  output logic            sample_live,
  output logic            pair_valid
);

  // --------------------------------------------------------------------------
  // Crossings into clk
  // --------------------------------------------------------------------------

  logic gate_sync;
  logic pending_sync;
  logic hold_sync;

  psd_sync u_gate_sync (
    .clk      (clk),
    .async_in (gate),
    .sync_out (gate_sync)
  );

  psd_sync u_pending_sync (
    .clk      (clk),
    .async_in (pending),
    .sync_out (pending_sync)
  );

  psd_sync u_hold_sync (
    .clk      (clk),
    .async_in (copy_hold),
    .sync_out (hold_sync)
  );

  logic tick_sync;
  logic tick_seen;

  psd_sync u_tick_sync (
    .clk      (clk),
    .async_in (pclk_tick),
    .sync_out (tick_sync)
  );

  always_ff @(posedge clk) begin
    tick_seen <= tick_sync;
  end

  // --------------------------------------------------------------------------
  // pclk edges after a reset
  // --------------------------------------------------------------------------

  // A reset drops copy_request without waiting for the hold acknowledge, so
  // the pclk side may still hold a request from before the reset in its
  // synchronizer and answer it with a hold after the reset. The first copy
  // after a reset is granted only once the clk domain has seen four pclk
  // edges: the first may have come before the request fell, and the next
  // three carry the low request through both synchronizer stages and the
  // hold register. The flag is registered, so that the hold acknowledge of
  // the fourth edge has passed its own synchronizer when the grant looks at
  // it.
  logic [2:0] pclk_edges;
  logic       flushed;

  always_ff @(posedge clk) begin
    if (rst) begin
      pclk_edges <= '0;
      flushed    <= 1'b0;
    end else begin
      if ((pclk_edges != 3'd4) && (tick_sync != tick_seen)) begin
        pclk_edges <= pclk_edges + 3'd1;
      end
      flushed <= (pclk_edges == 3'd4);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Pairs after the last sector pair that still update the survivors, and
  // the drain length in cycles after the cycle in which the gate fell. The
  // last sector word leaves the east pins in the last drain cycle.
  localparam int LIVE_AFTER  = 12;
  localparam int DRAIN_LAST  = 25;

  typedef enum logic [2:0] {
    IDLE,
    COPY_REQUEST,
    COPY_RELEASE,
    RUN,
    DRAIN
  } sequence_t;

  sequence_t  state;
  sequence_t  state_next;
  logic       gate_seen;
  logic       copy_needed;
  logic       first_pair;
  logic [4:0] drain_count;

  // A write that completed on the pclk edge of the gate rise reaches
  // pending_sync at most one cycle after the gate, so the start waits for
  // gate_seen.
  logic copy_wanted;
  logic grant;
  logic start;
  logic capture;

  assign copy_wanted = copy_needed | pending_sync;
  assign grant       = (state == IDLE) & copy_wanted & ~hold_sync & flushed;
  assign start       = (state == IDLE) & ~copy_wanted & gate_sync & gate_seen;
  assign capture     = (state == COPY_REQUEST) & hold_sync;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (grant) begin
          state_next = COPY_REQUEST;
        end else if (start) begin
          state_next = RUN;
        end
      end
      COPY_REQUEST: begin
        if (hold_sync) begin
          state_next = COPY_RELEASE;
        end
      end
      COPY_RELEASE: begin
        if (!hold_sync) begin
          state_next = IDLE;
        end
      end
      RUN: begin
        if (!gate_sync) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_count == 5'(DRAIN_LAST)) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      gate_seen       <= 1'b0;
      copy_needed     <= 1'b1;
      first_pair      <= 1'b0;
      drain_count     <= '0;
      copy_request    <= 1'b0;
      detector_active <= 1'b1;
      tile_run        <= 1'b0;
      target_load     <= 1'b0;
    end else begin
      state           <= state_next;
      gate_seen       <= gate_sync;
      first_pair      <= start;
      copy_request    <= (state_next == COPY_REQUEST);
      detector_active <= (state_next != IDLE) | copy_needed;
      tile_run        <= (state_next == RUN) | (state_next == DRAIN);
      target_load     <= capture;
      if (capture) begin
        copy_needed <= 1'b0;
      end
      if (state == DRAIN) begin
        drain_count <= drain_count + 5'd1;
      end else begin
        drain_count <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair tags, from the pins to cycle 2
  // --------------------------------------------------------------------------

  logic [2:0] tag_pins;
  logic [2:0] tag_input;
  logic [2:0] tag_sample;

  assign tag_pins[0] = (state == RUN) & first_pair;
  assign tag_pins[1] = (state == RUN) | ((state == DRAIN) & (drain_count < 5'(LIVE_AFTER)));
  assign tag_pins[2] = (state == RUN) & gate_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_input  <= '0;
      tag_sample <= '0;
    end else begin
      tag_input  <= tag_pins;
      tag_sample <= tag_input;
    end
  end

  assign sample_first = tag_sample[0];
  assign sample_live  = tag_sample[1];
  assign pair_valid   = tag_sample[2];

  // --------------------------------------------------------------------------
  // Configuration shadows
  // --------------------------------------------------------------------------

  // The APB registers are held by copy_hold while capture is high, so the
  // captured bus is stable although it comes from pclk.
  logic shadow_clk;

  psd_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      loop_shift     <= 12'h403;
      start_phase    <= '0;
      start_freq     <= '0;
      start_gain     <= 9'h080;
      equalizer_taps <= {72'd0, 8'h10};
      target_taps    <= {32'd0, 8'h20};
    end else begin
      loop_shift     <= config_loop_shift;
      start_phase    <= config_start_phase;
      start_freq     <= config_start_freq;
      start_gain     <= config_start_gain;
      equalizer_taps <= config_equalizer_taps;
      target_taps    <= config_target_taps;
    end
  end

  // --------------------------------------------------------------------------
  // Settling time of the tiles' static inputs
  // --------------------------------------------------------------------------

  // The constraints give the shadows and expected values two cycles to reach
  // the tiles. That holds because no copy is made while the tiles run, and
  // the tiles start at least four cycles after the last capture.
  logic [2:0] since_capture;

  always_ff @(posedge clk) begin
    if (rst || capture) begin
      since_capture <= '0;
    end else if (since_capture != 3'd7) begin
      since_capture <= since_capture + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(capture && tile_run));
      assert (!((state_next == RUN) && !tile_run) || (since_capture >= 3'd4));
    end
  end

endmodule
