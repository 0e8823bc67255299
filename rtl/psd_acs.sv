// ============================================================================
// psd_acs.sv
// Four-way compare-select and survivor update
// ============================================================================

module psd_acs (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       state_digit,
  input  logic             start,
  input  logic             update,
  input  logic [12:0]      start_phase,
  input  logic [11:0]      start_freq,
  input  logic [8:0]       start_gain,
  input  logic [11:0]      loop_shift,
  input  logic [3:0][73:0] pred_survivor,
  input  logic [3:0][24:0] pred_branch,
  output logic [73:0]      survivor,
  output logic [1:0]       history_tail,
  output logic [5:0]       phase_position,
  output logic [8:0]       gain
);

  // Slot pairs (low, high) of the six compares
  localparam int PAIRS = 6;
  localparam int PAIR_LOW  [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic [3:0] phase_shift;
  logic [3:0] freq_shift;
  logic [3:0] gain_shift;

  assign phase_shift = loop_shift[3:0];
  assign freq_shift  = loop_shift[7:4];
  assign gain_shift  = loop_shift[11:8];

  // --------------------------------------------------------------------------
  // B2 registers
  // --------------------------------------------------------------------------

  logic [3:0][6:0]     slot_metric;
  logic [3:0][9:0]     slot_timing;
  logic [3:0][7:0]     slot_gain_error;
  logic [PAIRS-1:0][7:0] metric_delta;
  logic [PAIRS-1:0][7:0] metric_delta_next;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_delta
    assign metric_delta_next[pair] = {1'b0, pred_branch[PAIR_HIGH[pair]][6:0]} - {1'b0, pred_branch[PAIR_LOW[pair]][6:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_metric     <= '0;
      slot_timing     <= '0;
      slot_gain_error <= '0;
      metric_delta    <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_metric[slot]     <= pred_branch[slot][6:0];
        slot_timing[slot]     <= pred_branch[slot][16:7];
        slot_gain_error[slot] <= pred_branch[slot][24:17];
      end
      metric_delta <= metric_delta_next;
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // cand(high) - cand(low) = (pm_high - pm_low) + (bm_high - bm_low), modulo 1024
  logic [PAIRS-1:0]      better;
  logic [PAIRS-1:0][9:0] metric_gap;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_compare
    assign metric_gap[pair] = pred_survivor[PAIR_HIGH[pair]][9:0] - pred_survivor[PAIR_LOW[pair]][9:0];

    psd_compare_sign u_sign (
      .metric_high  (pred_survivor[PAIR_HIGH[pair]][9:0]),
      .metric_low   (pred_survivor[PAIR_LOW[pair]][9:0]),
      .branch_delta (metric_delta[pair]),
      .better       (better[pair])
    );
  end

  // Winner decode, ties to the lowest slot
  logic [3:0] winner;

  assign winner[0] = ~better[0] & ~better[1] & ~better[2];
  assign winner[1] =  better[0] & ~better[3] & ~better[4];
  assign winner[2] =  better[1] &  better[3] & ~better[5];
  assign winner[3] =  better[2] &  better[4] &  better[5];

  // --------------------------------------------------------------------------
  // Candidate updates
  // --------------------------------------------------------------------------

  logic [3:0][73:0] candidate;

  for (genvar slot = 0; slot < 4; slot++) begin : g_candidate
    logic        [9:0]  pred_metric;
    logic signed [12:0] pred_phase;
    logic signed [11:0] pred_freq;
    logic        [8:0]  pred_gain;
    logic        [27:0] pred_history;

    assign pred_metric  = pred_survivor[slot][9:0];
    assign pred_phase   = pred_survivor[slot][22:10];
    assign pred_freq    = pred_survivor[slot][34:23];
    assign pred_gain    = pred_survivor[slot][43:35];
    assign pred_history = pred_survivor[slot][71:44];

    // Loop gains
    logic signed [9:0] timing_error;
    logic signed [7:0] gain_error;
    logic signed [9:0] phase_step;
    logic signed [9:0] freq_step;
    logic signed [7:0] gain_step;

    assign timing_error = slot_timing[slot];
    assign gain_error   = slot_gain_error[slot];
    assign phase_step   = timing_error >>> phase_shift;
    assign freq_step    = timing_error >>> freq_shift;
    assign gain_step    = gain_error >>> gain_shift;

    // Frequency
    logic signed [12:0] freq_sum;
    logic signed [11:0] freq_next;

    assign freq_sum = 13'(pred_freq) + 13'(freq_step);

    always_comb begin
      if (freq_sum > 13'sd2047) begin
        freq_next = 12'sd2047;
      end else if (freq_sum < -13'sd2048) begin
        freq_next = -12'sd2048;
      end else begin
        freq_next = freq_sum[11:0];
      end
    end

    // Phase, with the old frequency
    logic signed [13:0] phase_sum;
    logic signed [12:0] phase_next;

    assign phase_sum = 14'(pred_phase) + 14'(pred_freq >>> 4) + 14'(phase_step);

    always_comb begin
      if (phase_sum > 14'sd4095) begin
        phase_next = 13'sd4095;
      end else if (phase_sum < -14'sd4096) begin
        phase_next = -13'sd4096;
      end else begin
        phase_next = phase_sum[12:0];
      end
    end

    // Gain
    logic signed [10:0] gain_sum;
    logic        [8:0]  gain_next;

    assign gain_sum = $signed({2'b00, pred_gain}) - 11'(gain_step);

    always_comb begin
      if (gain_sum < 11'sd0) begin
        gain_next = 9'd0;
      end else if (gain_sum > 11'sd511) begin
        gain_next = 9'd511;
      end else begin
        gain_next = gain_sum[8:0];
      end
    end

    // Path metric and history
    logic [9:0] metric_next;

    assign metric_next = pred_metric + {3'b000, slot_metric[slot]};

    // History shifts by one digit; the new digit is added at the register
    assign candidate[slot] = {pred_history, 2'b00, gain_next, freq_next, phase_next, metric_next};
  end

  // --------------------------------------------------------------------------
  // Survivor registers
  // --------------------------------------------------------------------------

  // Reset, start and hold are folded into one AND-OR with the winner, so that
  // the late compare passes a single select level before the registers.
  logic        take_update;
  logic        take_start;
  logic        take_hold;
  logic [3:0]  take_slot;

  assign take_update = update & ~start & ~rst;
  assign take_start  = start & ~rst;
  assign take_hold   = ~update & ~start & ~rst;
  assign take_slot   = winner & {4{take_update}};

  logic [73:0] survivor_next;
  logic [73:0] start_value;

  assign start_value = {30'd0, start_gain, start_freq, start_phase, 10'd0};

  always_comb begin
    survivor_next = (start_value & {74{take_start}}) | (survivor & {74{take_hold}});
    for (int slot = 0; slot < 4; slot++) begin
      survivor_next = survivor_next | (candidate[slot] & {74{take_slot[slot]}});
    end
  end

  // History digits above the bus, appended alike on every branch
  logic [1:0] tail_next;

  always_comb begin
    tail_next = history_tail & {2{take_hold}};
    for (int slot = 0; slot < 4; slot++) begin
      tail_next = tail_next | (pred_survivor[slot][73:72] & {2{take_slot[slot]}});
    end
  end

  logic [1:0] digit_next;

  assign digit_next = (state_digit & {2{take_update}}) | (survivor[45:44] & {2{take_hold}});

  always_ff @(posedge clk) begin
    survivor     <= {survivor_next[73:46], digit_next, survivor_next[43:0]};
    history_tail <= tail_next;
  end

  assign gain = survivor[43:35];

  // Integer part and fraction index of the phase
  assign phase_position = survivor[22:17];

  // --------------------------------------------------------------------------
  // Compare range
  // --------------------------------------------------------------------------

  // The modulo compare is exact only while every candidate difference stays
  // below 512 in magnitude, which the metric bound of the trellis guarantees.
  logic [PAIRS-1:0] delta_in_range;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_range
    logic signed [10:0] exact_delta;

    assign exact_delta         = 11'($signed(metric_gap[pair])) + 11'($signed(metric_delta[pair]));
    assign delta_in_range[pair] = (exact_delta > -11'sd512) && (exact_delta < 11'sd512);
  end

  always_ff @(posedge clk) begin
    if (!rst && update && !start) begin
      assert (&delta_in_range);
    end
  end

endmodule
