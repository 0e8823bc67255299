// ============================================================================
// psd_tile.sv
// One trellis state of the detector
// ============================================================================

module psd_tile (
  input  logic        clk,
  input  logic [1:0]  state_digit,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [7:0]  sample0,
  input  logic [7:0]  sample1,
  input  logic        sample_live,
  input  logic        sample_first,
  input  logic [63:0] expected,
  input  logic [12:0] start_phase,
  input  logic [11:0] start_freq,
  input  logic [8:0]  start_gain,
  input  logic [11:0] loop_shift,
  input  logic [73:0] pred_survivor_0,
  input  logic [73:0] pred_survivor_1,
  input  logic [73:0] pred_survivor_2,
  input  logic [73:0] pred_survivor_3,
  input  logic [24:0] pred_branch_0,
  input  logic [24:0] pred_branch_1,
  input  logic [24:0] pred_branch_2,
  input  logic [24:0] pred_branch_3,
  output logic [73:0] survivor,
  output logic [24:0] branch_0,
  output logic [24:0] branch_1,
  output logic [24:0] branch_2,
  output logic [24:0] branch_3,
  output logic [1:0]  history_tail,
  output logic [7:0]  corrected0,
  output logic [7:0]  corrected1
);

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Reset, run and clock gate
  // --------------------------------------------------------------------------

  logic rst_q;
  logic run_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    run_q <= run;
  end

  logic tile_clk;

  psd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run_q | rst_q),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // --------------------------------------------------------------------------
  // Pair flags, from D (cycle 4) to B2 (cycle 11)
  // --------------------------------------------------------------------------

  logic       first_d;
  logic [7:0] live_stage;

  always_ff @(posedge tile_clk) begin
    if (rst_q) begin
      first_d    <= 1'b0;
      live_stage <= '0;
    end else begin
      first_d    <= sample_first;
      live_stage <= {live_stage[6:0], sample_live};
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic [5:0]      phase_position;
  logic [8:0]      gain;
  logic [4:0][7:0] taps;
  logic [7:0]      interpolant0;
  logic [7:0]      interpolant1;
  logic [7:0]      gained0;
  logic [7:0]      gained1;
  logic [3:0][24:0] branch;

  psd_window u_window (
    .clk            (tile_clk),
    .rst            (rst_q),
    .sample0        (sample0),
    .sample1        (sample1),
    .phase_negative (phase_position[5]),
    .selected       (taps)
  );

  psd_farrow u_farrow (
    .clk          (tile_clk),
    .rst          (rst_q),
    .taps         (taps),
    .fraction     (phase_position[4:0]),
    .interpolant0 (interpolant0),
    .interpolant1 (interpolant1)
  );

  psd_gain u_gain (
    .clk          (tile_clk),
    .rst          (rst_q),
    .test_enable  (scan_en),
    .interpolant0 (interpolant0),
    .interpolant1 (interpolant1),
    .gain         (gain),
    .corrected0   (gained0),
    .corrected1   (gained1),
    .delayed0     (corrected0),
    .delayed1     (corrected1)
  );

  psd_branch u_branch (
    .clk        (tile_clk),
    .rst        (rst_q),
    .corrected0 (gained0),
    .corrected1 (gained1),
    .expected   (expected),
    .branch     (branch)
  );

  assign branch_0 = branch[0];
  assign branch_1 = branch[1];
  assign branch_2 = branch[2];
  assign branch_3 = branch[3];

  psd_acs u_acs (
    .clk           (tile_clk),
    .rst           (rst_q),
    .state_digit   (state_digit),
    .start         (first_d),
    .update        (live_stage[7]),
    .start_phase   (start_phase),
    .start_freq    (start_freq),
    .start_gain    (start_gain),
    .loop_shift    (loop_shift),
    .pred_survivor ({pred_survivor_3, pred_survivor_2, pred_survivor_1, pred_survivor_0}),
    .pred_branch   ({pred_branch_3, pred_branch_2, pred_branch_1, pred_branch_0}),
    .survivor      (survivor),
    .history_tail  (history_tail),
    .phase_position (phase_position),
    .gain          (gain)
  );

endmodule
