// ============================================================================
// psd_branch.sv
// Branch metrics, timing and gain errors
// ============================================================================

module psd_branch (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       corrected0,
  input  logic [7:0]       corrected1,
  input  logic [63:0]      expected,
  output logic [3:0][24:0] branch
);

  logic signed [8:0] sample0;
  logic signed [8:0] sample1;

  assign sample0 = 9'($signed(corrected0));
  assign sample1 = 9'($signed(corrected1));

  for (genvar digit = 0; digit < 4; digit++) begin : g_branch
    logic signed [8:0] target0;
    logic signed [8:0] target1;

    assign target0 = 9'($signed(expected[16*digit +: 8]));
    assign target1 = 9'($signed(expected[16*digit + 8 +: 8]));

    // ------------------------------------------------------------------------
    // B1: differences, squares and error products
    // ------------------------------------------------------------------------

    logic signed [8:0] error0;
    logic signed [8:0] error1;

    assign error0 = sample0 - target0;
    assign error1 = sample1 - target1;

    logic signed [15:0] square0_next;
    logic signed [15:0] square1_next;

    assign square0_next = 16'(error0) * 16'(error0);
    assign square1_next = 16'(error1) * 16'(error1);

    logic [15:0]        square0;
    logic [15:0]        square1;
    logic signed [15:0] timing_late;
    logic signed [15:0] timing_early;
    logic signed [15:0] gain_product0;
    logic signed [15:0] gain_product1;

    always_ff @(posedge clk) begin
      if (rst) begin
        square0       <= '0;
        square1       <= '0;
        timing_late   <= '0;
        timing_early  <= '0;
        gain_product0 <= '0;
        gain_product1 <= '0;
      end else begin
        square0       <= square0_next;
        square1       <= square1_next;
        timing_late   <= 16'(sample1) * 16'(target0);
        timing_early  <= 16'(sample0) * 16'(target1);
        gain_product0 <= 16'(error0) * 16'(target0);
        gain_product1 <= 16'(error1) * 16'(target1);
      end
    end

    // ------------------------------------------------------------------------
    // Sums and saturation, read by the successor
    // ------------------------------------------------------------------------

    logic        [12:0] square_scaled;
    logic        [6:0]  metric;

    assign square_scaled = 13'(({1'b0, square0} + {1'b0, square1}) >> 4);
    assign metric        = (square_scaled[12:7] != 6'd0) ? 7'd127 : square_scaled[6:0];

    logic signed [16:0] timing_sum;
    logic signed [14:0] timing_scaled;
    logic        [9:0]  timing_error;

    assign timing_sum    = 17'(timing_late) - 17'(timing_early);
    assign timing_scaled = 15'(timing_sum >>> 2);

    always_comb begin
      if (timing_scaled > 15'sd511) begin
        timing_error = 10'h1ff;
      end else if (timing_scaled < -15'sd512) begin
        timing_error = 10'h200;
      end else begin
        timing_error = timing_scaled[9:0];
      end
    end

    logic signed [16:0] gain_sum;
    logic signed [10:0] gain_scaled;
    logic        [7:0]  gain_error;

    assign gain_sum    = 17'(gain_product0) + 17'(gain_product1);
    assign gain_scaled = 11'(gain_sum >>> 6);

    always_comb begin
      if (gain_scaled > 11'sd127) begin
        gain_error = 8'h7f;
      end else if (gain_scaled < -11'sd128) begin
        gain_error = 8'h80;
      end else begin
        gain_error = gain_scaled[7:0];
      end
    end

    assign branch[digit] = {gain_error, timing_error, metric};
  end

endmodule
