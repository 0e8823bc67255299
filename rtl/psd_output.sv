// ============================================================================
// psd_output.sv
// Best state, decided path samples and output registers
// ============================================================================

module psd_output (
  input  logic             clk,
  input  logic             rst,
  input  logic             pair_valid,
  input  logic [3:0][9:0]  column_metric,
  input  logic [3:0][3:0]  column_state,
  input  logic [3:0][5:0]  column_words,
  input  logic [15:0][7:0] corrected0,
  input  logic [15:0][7:0] corrected1,
  output logic [1:0]       det_bits,
  output logic [7:0]       det_sample0,
  output logic [7:0]       det_sample1,
  output logic             det_valid
);

  // --------------------------------------------------------------------------
  // Valid tags, cycle 2 to cycle 27
  // --------------------------------------------------------------------------

  logic [24:0] valid_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[23:0], pair_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Corrected pairs of the 16 tiles, registered at the east strip (S)
  // --------------------------------------------------------------------------

  logic [15:0][7:0] corrected0_stage;
  logic [15:0][7:0] corrected1_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected0_stage <= '0;
      corrected1_stage <= '0;
    end else begin
      corrected0_stage <= corrected0;
      corrected1_stage <= corrected1;
    end
  end

  // --------------------------------------------------------------------------
  // Final minimum, P2
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] best_metric;
  logic [3:0] best_state;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0] best_words;

  psd_pick #(
    .PAYLOAD (6)
  ) u_pick_final (
    .clk          (clk),
    .rst          (rst),
    .metric       (column_metric),
    .state        (column_state),
    .payload      (column_words),
    .best_metric  (best_metric),
    .best_state   (best_state),
    .best_payload (best_words)
  );

  // --------------------------------------------------------------------------
  // Sample select and output registers, O
  // --------------------------------------------------------------------------

  // Words 15 and 14 name the state whose branch decided word 13
  logic [3:0] source_state;
  logic [1:0] decided_bits;

  assign source_state = best_words[5:2];
  assign decided_bits = best_words[1:0];

  always_ff @(posedge clk) begin
    if (rst || !valid_stage[24]) begin
      det_bits    <= '0;
      det_sample0 <= '0;
      det_sample1 <= '0;
      det_valid   <= 1'b0;
    end else begin
      det_bits    <= decided_bits;
      det_sample0 <= corrected0_stage[source_state];
      det_sample1 <= corrected1_stage[source_state];
      det_valid   <= 1'b1;
    end
  end

endmodule
