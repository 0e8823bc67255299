// ============================================================================
// psd_farrow.sv
// Cubic Farrow interpolator on the Keys kernel
// ============================================================================

module psd_farrow (
  input  logic            clk,
  input  logic            rst,
  input  logic [4:0][7:0] taps,
  input  logic [4:0]      fraction,
  output logic [7:0]      interpolant0,
  output logic [7:0]      interpolant1
);

  // Fraction, delayed with the terms
  logic [4:0] fraction_f1;
  logic [4:0] fraction_f2;

  always_ff @(posedge clk) begin
    if (rst) begin
      fraction_f1 <= '0;
      fraction_f2 <= '0;
    end else begin
      fraction_f1 <= fraction;
      fraction_f2 <= fraction_f1;
    end
  end

  logic signed [5:0] weight;
  logic signed [5:0] weight_f1;
  logic signed [5:0] weight_f2;

  assign weight    = $signed({1'b0, fraction});
  assign weight_f1 = $signed({1'b0, fraction_f1});
  assign weight_f2 = $signed({1'b0, fraction_f2});

  // Lane 0 interpolates the first sample of the pair, lane 1 the second
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // ------------------------------------------------------------------------
    // F1: Farrow terms
    // ------------------------------------------------------------------------

    // The cubic term leaves F1 already multiplied by the fraction, which takes
    // one multiply out of the two Horner steps of F2.

    logic signed [11:0] earlier;
    logic signed [11:0] center;
    logic signed [11:0] later;
    logic signed [11:0] latest;

    assign earlier = 12'($signed(taps[lane]));
    assign center = 12'($signed(taps[lane + 1]));
    assign later  = 12'($signed(taps[lane + 2]));
    assign latest    = 12'($signed(taps[lane + 3]));

    logic signed [8:0]  term1_sum;
    logic signed [11:0] term2_sum;
    logic signed [10:0] term3_sum;

    assign term1_sum = 9'(later - earlier);
    assign term2_sum = (earlier <<< 1) - (center <<< 2) - center + (later <<< 2) - latest;
    assign term3_sum = 11'((center <<< 1) + center - (later <<< 1) - later + latest - earlier);

    logic signed [15:0] cubic_product;
    logic signed [10:0] cubic_scaled;

    assign cubic_product = 16'(term3_sum) * 16'(weight);
    assign cubic_scaled  = 11'(cubic_product >>> 5);

    logic signed [8:0]  term1;
    logic signed [11:0] term2;
    logic signed [10:0] cubic;
    logic        [7:0]  center_f1;

    always_ff @(posedge clk) begin
      if (rst) begin
        term1     <= '0;
        term2     <= '0;
        cubic     <= '0;
        center_f1 <= '0;
      end else begin
        term1     <= term1_sum;
        term2     <= term2_sum;
        cubic     <= cubic_scaled;
        center_f1 <= taps[lane + 1];
      end
    end

    // ------------------------------------------------------------------------
    // F2: first two Horner steps
    // ------------------------------------------------------------------------

    logic signed [12:0] quadratic;
    logic signed [17:0] quadratic_product;
    logic signed [12:0] linear_sum;

    assign quadratic         = 13'(term2) + 13'(cubic);
    assign quadratic_product = 18'(quadratic) * 18'(weight_f1);
    assign linear_sum        = 13'(term1) + 13'(quadratic_product >>> 5);

    logic signed [12:0] linear;
    logic        [7:0]  center_f2;

    always_ff @(posedge clk) begin
      if (rst) begin
        linear    <= '0;
        center_f2 <= '0;
      end else begin
        linear    <= linear_sum;
        center_f2 <= center_f1;
      end
    end

    // ------------------------------------------------------------------------
    // F3: last step, round half up and saturate
    // ------------------------------------------------------------------------

    logic signed [17:0] linear_product;
    logic signed [13:0] rounded;
    logic        [7:0]  result;

    assign linear_product = 18'(linear) * 18'(weight_f2);
    assign rounded        = ((14'($signed(center_f2)) <<< 1) + 14'(linear_product >>> 5) + 14'sd1) >>> 1;

    always_ff @(posedge clk) begin
      if (rst) begin
        result <= '0;
      end else if (rounded > 14'sd127) begin
        result <= 8'h7f;
      end else if (rounded < -14'sd128) begin
        result <= 8'h80;
      end else begin
        result <= rounded[7:0];
      end
    end
  end

  assign interpolant0 = g_lane[0].result;
  assign interpolant1 = g_lane[1].result;

endmodule
