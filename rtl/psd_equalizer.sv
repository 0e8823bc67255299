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
  // the recoding sits in the port cycle, which has slack, and not in E.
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

  // Pair j in I, pairs j-1 to j-3 behind it, and the second sample of j-4
  logic [3:0][17:0] pair_history;
  logic [8:0]       oldest_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_history  <= '0;
      oldest_sample <= '0;
    end else begin
      pair_history  <= {pair_history[2:0], recode(adc_sample1), recode(adc_sample0)};
      oldest_sample <= pair_history[3][17:9];
    end
  end

  // Newest first: earlier[k] holds r(2j-1-k) while pair j is on the pins
  logic [8:0][8:0] earlier;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      earlier[2*p]   = pair_history[p][17:9];
      earlier[2*p+1] = pair_history[p][8:0];
    end
    earlier[8] = oldest_sample;
  end

  // --------------------------------------------------------------------------
  // Partial products and compressor levels
  // --------------------------------------------------------------------------

  // A negative digit takes the complement of its multiple, and the missing
  // one is added back in a row of its own. Rows wrap at 17 bits, which holds
  // every sum, so the products can be summed in any order.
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

  // One level of 3:2 compressors over the first count rows
  function automatic logic [35:0][16:0] compress(input logic [35:0][16:0] rows, input int count);
    logic [35:0][16:0] next;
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

  // --------------------------------------------------------------------------
  // Older products, summed while pair j is on the pins (I)
  // --------------------------------------------------------------------------

  // x(2j+1) takes taps 2 to 9 from r(2j-1) to r(2j-8), and x(2j) takes taps
  // 1 to 9 from r(2j-1) to r(2j-9)
  logic [35:0][16:0] older_rows0;
  logic [35:0][16:0] older_rows1;

  always_comb begin
    older_rows0 = '0;
    older_rows1 = '0;
    for (int i = 1; i < 10; i++) begin
      for (int k = 0; k < 3; k++) begin
        older_rows0[3*(i-1)+k] = product_row(taps[i], earlier[i-1][3*k +: 3], k);
      end
      older_rows0[27+i-1] = negative_row({earlier[i-1][8], earlier[i-1][5], earlier[i-1][2]});
    end
    for (int i = 2; i < 10; i++) begin
      for (int k = 0; k < 3; k++) begin
        older_rows1[3*(i-2)+k] = product_row(taps[i], earlier[i-2][3*k +: 3], k);
      end
      older_rows1[24+i-2] = negative_row({earlier[i-2][8], earlier[i-2][5], earlier[i-2][2]});
    end
  end

  // 36 rows to 2 in eight levels, and 32 rows to 2 in eight levels
  logic [35:0][16:0] older_levels0;
  logic [35:0][16:0] older_levels1;

  always_comb begin
    older_levels0 = compress(older_rows0, 36);
    older_levels0 = compress(older_levels0, 24);
    older_levels0 = compress(older_levels0, 16);
    older_levels0 = compress(older_levels0, 11);
    older_levels0 = compress(older_levels0, 8);
    older_levels0 = compress(older_levels0, 6);
    older_levels0 = compress(older_levels0, 4);
    older_levels0 = compress(older_levels0, 3);
    older_levels1 = compress(older_rows1, 32);
    older_levels1 = compress(older_levels1, 22);
    older_levels1 = compress(older_levels1, 15);
    older_levels1 = compress(older_levels1, 10);
    older_levels1 = compress(older_levels1, 7);
    older_levels1 = compress(older_levels1, 5);
    older_levels1 = compress(older_levels1, 4);
    older_levels1 = compress(older_levels1, 3);
  end

  logic [1:0][16:0] older_sum0;
  logic [1:0][16:0] older_sum1;

  always_ff @(posedge clk) begin
    if (rst) begin
      older_sum0 <= '0;
      older_sum1 <= '0;
    end else begin
      older_sum0 <= older_levels0[1:0];
      older_sum1 <= older_levels1[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Newest products, final add and saturation (E)
  // --------------------------------------------------------------------------

  // x(2j) adds c0 * r(2j), and x(2j+1) adds c0 * r(2j+1) and c1 * r(2j)
  logic [8:0] newest0;
  logic [8:0] newest1;

  assign newest0 = pair_history[0][8:0];
  assign newest1 = pair_history[0][17:9];

  logic [35:0][16:0] newest_rows0;
  logic [35:0][16:0] newest_rows1;

  always_comb begin
    newest_rows0 = '0;
    newest_rows1 = '0;
    for (int k = 0; k < 3; k++) begin
      newest_rows0[k]   = product_row(taps[0], newest0[3*k +: 3], k);
      newest_rows1[k]   = product_row(taps[0], newest1[3*k +: 3], k);
      newest_rows1[3+k] = product_row(taps[1], newest0[3*k +: 3], k);
    end
    newest_rows0[3] = negative_row({newest0[8], newest0[5], newest0[2]});
    newest_rows0[4] = older_sum0[0];
    newest_rows0[5] = older_sum0[1];
    newest_rows1[6] = negative_row({newest1[8], newest1[5], newest1[2]});
    newest_rows1[7] = negative_row({newest0[8], newest0[5], newest0[2]});
    newest_rows1[8] = older_sum1[0];
    newest_rows1[9] = older_sum1[1];
  end

  // 6 rows to 2 in three levels, and 10 rows to 2 in five levels
  logic [35:0][16:0] newest_levels0;
  logic [35:0][16:0] newest_levels1;

  always_comb begin
    newest_levels0 = compress(newest_rows0, 6);
    newest_levels0 = compress(newest_levels0, 4);
    newest_levels0 = compress(newest_levels0, 3);
    newest_levels1 = compress(newest_rows1, 10);
    newest_levels1 = compress(newest_levels1, 7);
    newest_levels1 = compress(newest_levels1, 5);
    newest_levels1 = compress(newest_levels1, 4);
    newest_levels1 = compress(newest_levels1, 3);
  end

  logic signed [16:0] sum0;
  logic signed [16:0] sum1;
  logic signed [12:0] scaled0;
  logic signed [12:0] scaled1;

  assign sum0    = newest_levels0[0] + newest_levels0[1];
  assign sum1    = newest_levels1[0] + newest_levels1[1];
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
