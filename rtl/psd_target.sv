// ============================================================================
// psd_target.sv
// Expected values of every branch from the target
// ============================================================================

module psd_target (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              load,
  input  logic [4:0][7:0]   target,
  output logic [15:0][63:0] expected
);

  // --------------------------------------------------------------------------
  // Partial sums, loaded after a configuration copy
  // --------------------------------------------------------------------------

  // Bit i of a pattern is the bit under tap i. Every d0 or d1 of the trellis
  // is one of the 32 pattern sums, so only these are registered. The sums
  // take two register stages, the second loaded one cycle after the first.
  function automatic logic signed [9:0] term(input logic [7:0] tap, input logic bit_value);
    logic signed [9:0] wide;
    wide = 10'($signed(tap));
    return bit_value ? wide : -wide;
  endfunction

  logic load_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_level <= 1'b0;
    end else begin
      load_level <= load;
    end
  end

  logic partial_clk;
  logic level_clk;

  psd_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  psd_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (load_level | rst),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  // Taps 0 and 1 by pattern bits [1:0], taps 2 to 4 by bits [4:2]
  logic signed [9:0] sum_low  [4];
  logic signed [9:0] sum_high [8];

  always_ff @(posedge partial_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        sum_low[k] <= '0;
      end else begin
        sum_low[k] <= term(target[0], k[0]) + term(target[1], k[1]);
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        sum_high[k] <= '0;
      end else begin
        sum_high[k] <= term(target[2], k[0]) + term(target[3], k[1]) + term(target[4], k[2]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pattern sums, saturated
  // --------------------------------------------------------------------------

  logic signed [10:0] sum_all [32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      sum_all[k] = 11'(sum_low[k & 3]) + 11'(sum_high[k >> 2]);
    end
  end

  logic [31:0][7:0] level;

  always_ff @(posedge level_clk) begin
    for (int k = 0; k < 32; k++) begin
      if (rst) begin
        level[k] <= '0;
      end else if (sum_all[k] > 11'sd127) begin
        level[k] <= 8'h7f;
      end else if (sum_all[k] < -11'sd128) begin
        level[k] <= 8'h80;
      end else begin
        level[k] <= sum_all[k][7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fan-out to the tiles
  // --------------------------------------------------------------------------

  // State s = 4u + v: d0 reads u[0] u[1] v[0] v[1] c[0] under taps 4 to 0,
  // and d1 reads u[1] v[0] v[1] c[0] c[1].
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int c = 0; c < 4; c++) begin
        expected[s][16*c +: 8]   = level[{s[2], s[3], s[0], s[1], c[0]}];
        expected[s][16*c+8 +: 8] = level[{s[3], s[0], s[1], c[0], c[1]}];
      end
    end
  end

endmodule
