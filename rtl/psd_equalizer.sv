// ============================================================================
// psd_equalizer.sv
// Ten-tap equalizer, two samples a cycle
// ============================================================================

module psd_equalizer (
  input  logic             clk,
  input  logic             rst,
  input  logic [5:0]       adc_sample0,
  input  logic [5:0]       adc_sample1,
  input  logic [9:0][7:0]  taps,
  output logic [7:0]       sample0,
  output logic [7:0]       sample1
);

  // --------------------------------------------------------------------------
  // Booth recoding and input register I
  // --------------------------------------------------------------------------

  // Each sample is held as three radix-4 digits {negative, two, one}, so that
  // the recoding sits in the port cycle, which has slack, and not in E1.
  function automatic logic [8:0] recode(input logic [5:0] sample);
    logic [6:0] bits;
    logic [8:0] digits;
    bits = {sample, 1'b0};
    for (int k = 0; k < 3; k++) begin
      logic high;
      logic middle;
      logic low;
      high   = bits[2*k+2];
      middle = bits[2*k+1];
      low    = bits[2*k];
      digits[3*k]   = middle ^ low;
      digits[3*k+1] = (high & ~middle & ~low) | (~high & middle & low);
      digits[3*k+2] = high;
    end
    return digits;
  endfunction

  // Pair j in I, pairs j-1 to j-4 behind it, and the second sample of j-5
  logic [4:0][17:0] pair_history;
  logic [8:0]       oldest_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_history  <= '0;
      oldest_sample <= '0;
    end else begin
      pair_history  <= {pair_history[3:0], recode(adc_sample1), recode(adc_sample0)};
      oldest_sample <= pair_history[4][17:9];
    end
  end

  // Newest first: window[k] holds r(2j+1-k)
  logic [10:0][8:0] window;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      window[2*p]   = pair_history[p][17:9];
      window[2*p+1] = pair_history[p][8:0];
    end
    window[10] = oldest_sample;
  end

  // --------------------------------------------------------------------------
  // Partial products and compressor tree, E1
  // --------------------------------------------------------------------------

  // A negative digit takes the complement of its multiple, and the missing
  // one is added back in a row of its own. Rows wrap at 17 bits, which holds
  // every sum.
  function automatic logic [16:0] product_row(input logic [7:0] tap, input logic [2:0] digit, input int k);
    logic signed [9:0] multiple;
    if (digit[0]) begin
      multiple = 10'($signed(tap));
    end else if (digit[1]) begin
      multiple = 10'($signed(tap)) <<< 1;
    end else begin
      multiple = '0;
    end
    if (digit[2]) begin
      multiple = ~multiple;
    end
    return 17'(multiple) << (2 * k);
  endfunction

  function automatic logic [16:0] negative_row(input logic [2:0] negative);
    return {12'd0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};
  endfunction

  // Rows of x(2j+1) (offset 0) or x(2j) (offset 1)
  function automatic logic [39:0][16:0] rows_of(input logic [10:0][8:0] samples, input logic [9:0][7:0] coefficients,
                                                 input int offset);
    logic [39:0][16:0] rows;
    for (int i = 0; i < 10; i++) begin
      for (int k = 0; k < 3; k++) begin
        rows[3*i+k] = product_row(coefficients[i], samples[i+offset][3*k +: 3], k);
      end
      rows[30+i] = negative_row({samples[i+offset][8], samples[i+offset][5], samples[i+offset][2]});
    end
    return rows;
  endfunction

  // One level of 3:2 compressors over the first count rows
  function automatic logic [39:0][16:0] compress(input logic [39:0][16:0] rows, input int count);
    logic [39:0][16:0] next;
    int groups;
    next   = '0;
    groups = count / 3;
    for (int g = 0; g < groups; g++) begin
      logic [16:0] a;
      logic [16:0] b;
      logic [16:0] c;
      a = rows[3*g];
      b = rows[3*g+1];
      c = rows[3*g+2];
      next[2*g]   = a ^ b ^ c;
      next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (int r = 3 * groups; r < count; r++) begin
      next[r - groups] = rows[r];
    end
    return next;
  endfunction

  // 40 rows to 2 in eight levels
  function automatic logic [1:0][16:0] reduce(input logic [39:0][16:0] rows);
    logic [39:0][16:0] level;
    level = compress(rows, 40);
    level = compress(level, 27);
    level = compress(level, 18);
    level = compress(level, 12);
    level = compress(level, 8);
    level = compress(level, 6);
    level = compress(level, 4);
    level = compress(level, 3);
    return level[1:0];
  endfunction

  logic [1:0][16:0] carry_save0;
  logic [1:0][16:0] carry_save1;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_save0 <= '0;
      carry_save1 <= '0;
    end else begin
      carry_save0 <= reduce(rows_of(window, taps, 1));
      carry_save1 <= reduce(rows_of(window, taps, 0));
    end
  end

  // --------------------------------------------------------------------------
  // Final add and saturation, E2
  // --------------------------------------------------------------------------

  logic signed [16:0] sum0;
  logic signed [16:0] sum1;
  logic signed [12:0] scaled0;
  logic signed [12:0] scaled1;

  assign sum0    = carry_save0[0] + carry_save0[1];
  assign sum1    = carry_save1[0] + carry_save1[1];
  assign scaled0 = 13'(sum0 >>> 4);
  assign scaled1 = 13'(sum1 >>> 4);

  function automatic logic [7:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd127) begin
      return 8'h7f;
    end
    if (value < -13'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      sample0 <= '0;
      sample1 <= '0;
    end else begin
      sample0 <= saturate(scaled0);
      sample1 <= saturate(scaled1);
    end
  end

endmodule
