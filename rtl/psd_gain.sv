// ============================================================================
// psd_gain.sv
// Survivor gain correction and corrected pair delay
// ============================================================================

module psd_gain (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] interpolant0,
  input  logic [7:0] interpolant1,
  input  logic [8:0] gain,
  output logic [7:0] corrected0,
  output logic [7:0] corrected1,
  output logic [7:0] delayed0,
  output logic [7:0] delayed1
);

  localparam int DELAY = 18;

  // --------------------------------------------------------------------------
  // G: gain multiply
  // --------------------------------------------------------------------------

  logic signed [9:0] gain_signed;

  assign gain_signed = $signed({1'b0, gain});

  logic [1:0][7:0] interpolant;
  logic [1:0][7:0] corrected_next;

  assign interpolant = {interpolant1, interpolant0};

  for (genvar lane = 0; lane < 2; lane++) begin : g_multiply
    logic signed [17:0] product;
    logic signed [10:0] scaled;

    assign product = 18'($signed(interpolant[lane])) * 18'(gain_signed);
    assign scaled  = 11'(product >>> 7);

    always_comb begin
      if (scaled > 11'sd127) begin
        corrected_next[lane] = 8'h7f;
      end else if (scaled < -11'sd128) begin
        corrected_next[lane] = 8'h80;
      end else begin
        corrected_next[lane] = scaled[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected0 <= '0;
      corrected1 <= '0;
    end else begin
      corrected0 <= corrected_next[0];
      corrected1 <= corrected_next[1];
    end
  end

  // --------------------------------------------------------------------------
  // Delay to the output stage
  // --------------------------------------------------------------------------

  logic [DELAY-1:0][15:0] delay_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_line <= '0;
    end else begin
      delay_line <= {delay_line[DELAY-2:0], corrected1, corrected0};
    end
  end

  assign delayed0 = delay_line[DELAY-1][7:0];
  assign delayed1 = delay_line[DELAY-1][15:8];

endmodule
