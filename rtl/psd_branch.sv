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

    // Each sum below is shifted right before it is used, so B1 registers
    // only the bits above the shift of each term and the carry of the bits
    // below it. A square of 2,048 or more saturates the metric, and that is
    // exactly an error of magnitude 46 or more, so one flag stands for the
    // high bits of both squares.
    logic [15:0]        square0_full;
    logic [15:0]        square1_full;
    logic signed [15:0] late_full;
    logic signed [15:0] early_full;
    logic signed [15:0] gain0_full;
    logic signed [15:0] gain1_full;

    assign square0_full = 16'(error0) * 16'(error0);
    assign square1_full = 16'(error1) * 16'(error1);
    assign late_full    = 16'(sample1) * 16'(target0);
    assign early_full   = 16'(sample0) * 16'(target1);
    assign gain0_full   = 16'(error0) * 16'(target0);
    assign gain1_full   = 16'(error1) * 16'(target1);

    logic square_high_next;
    logic square_carry_next;
    logic timing_borrow_next;
    logic gain_carry_next;

    assign square_high_next   = (error0 > 9'sd45) || (error0 < -9'sd45) ||
                                (error1 > 9'sd45) || (error1 < -9'sd45);
    assign square_carry_next  = (5'(square0_full[3:0]) + 5'(square1_full[3:0])) >= 5'd16;
    assign timing_borrow_next = late_full[1:0] < early_full[1:0];
    assign gain_carry_next    = (7'(gain0_full[5:0]) + 7'(gain1_full[5:0])) >= 7'd64;

    logic [6:0]         square0;
    logic [6:0]         square1;
    logic               square_high;
    logic               square_carry;
    logic signed [13:0] timing_late;
    logic signed [13:0] timing_early;
    logic               timing_borrow;
    logic signed [9:0]  gain_product0;
    logic signed [9:0]  gain_product1;
    logic               gain_carry;

    always_ff @(posedge clk) begin
      if (rst) begin
        square0       <= '0;
        square1       <= '0;
        square_high   <= 1'b0;
        square_carry  <= 1'b0;
        timing_late   <= '0;
        timing_early  <= '0;
        timing_borrow <= 1'b0;
        gain_product0 <= '0;
        gain_product1 <= '0;
        gain_carry    <= 1'b0;
      end else begin
        square0       <= square0_full[10:4];
        square1       <= square1_full[10:4];
        square_high   <= square_high_next;
        square_carry  <= square_carry_next;
        timing_late   <= late_full[15:2];
        timing_early  <= early_full[15:2];
        timing_borrow <= timing_borrow_next;
        gain_product0 <= gain0_full[15:6];
        gain_product1 <= gain1_full[15:6];
        gain_carry    <= gain_carry_next;
      end
    end

    // ------------------------------------------------------------------------
    // Sums and saturation, read by the successor
    // ------------------------------------------------------------------------

    logic [8:0] square_scaled;
    logic [6:0] metric;

    assign square_scaled = 9'(square0) + 9'(square1) + 9'(square_carry);
    assign metric        = (square_high || square_scaled[8:7] != 2'd0) ? 7'd127 : square_scaled[6:0];

    logic signed [14:0] timing_scaled;
    logic        [9:0]  timing_error;

    assign timing_scaled = 15'(timing_late) - 15'(timing_early) - 15'(timing_borrow);

    always_comb begin
      if (timing_scaled > 15'sd511) begin
        timing_error = 10'h1ff;
      end else if (timing_scaled < -15'sd512) begin
        timing_error = 10'h200;
      end else begin
        timing_error = timing_scaled[9:0];
      end
    end

    logic signed [10:0] gain_scaled;
    logic        [7:0]  gain_error;

    assign gain_scaled = 11'(gain_product0) + 11'(gain_product1) + 11'(gain_carry);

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
