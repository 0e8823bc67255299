// ============================================================================
// psd_compare_sign.sv
// Sign of a modulo candidate difference
// ============================================================================

module psd_compare_sign (
  input  logic [9:0] metric_high,
  input  logic [9:0] metric_low,
  input  logic [7:0] branch_delta,
  output logic       better
);

  // The sign bit of metric_high - metric_low + branch_delta, modulo 1024.
  // The three terms are reduced by one carry-save row, and only the carry
  // into bit 9 is formed, by a prefix tree, to keep the recursion short.

  // Carry-save row
  logic [9:0] term_a;
  logic [9:0] term_b;
  logic [9:0] term_c;
  logic [9:0] save_sum;
  logic [8:0] save_carry;

  assign term_a     = metric_high;
  assign term_b     = ~metric_low;
  assign term_c     = {{2{branch_delta[7]}}, branch_delta};
  assign save_sum   = term_a ^ term_b ^ term_c;
  assign save_carry = (term_a[8:0] & term_b[8:0]) | (term_a[8:0] & term_c[8:0]) | (term_b[8:0] & term_c[8:0]);

  // Second operand, with the +1 of the two's complement as carry in
  logic [9:0] operand;

  assign operand = {save_carry[8:0], 1'b1};

  // Generate and propagate of bits 0 to 8
  logic [8:0] generate_0;
  logic [8:0] propagate_0;

  assign generate_0  = save_sum[8:0] & operand[8:0];
  assign propagate_0 = save_sum[8:0] ^ operand[8:0];

  // Prefix levels at distances 1, 2, 4 and 8
  logic [8:0] generate_1;
  logic [8:0] propagate_1;
  logic [8:0] generate_2;
  logic [8:0] propagate_2;
  logic [8:0] generate_3;
  logic       propagate_3;
  logic       carry_9;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_prefix
    if (bit_index >= 1) begin : g_level_1
      assign generate_1[bit_index]  = generate_0[bit_index] | (propagate_0[bit_index] & generate_0[bit_index-1]);
      assign propagate_1[bit_index] = propagate_0[bit_index] & propagate_0[bit_index-1];
    end else begin : g_pass_1
      assign generate_1[bit_index]  = generate_0[bit_index];
      assign propagate_1[bit_index] = propagate_0[bit_index];
    end

    if (bit_index >= 2) begin : g_level_2
      assign generate_2[bit_index]  = generate_1[bit_index] | (propagate_1[bit_index] & generate_1[bit_index-2]);
      assign propagate_2[bit_index] = propagate_1[bit_index] & propagate_1[bit_index-2];
    end else begin : g_pass_2
      assign generate_2[bit_index]  = generate_1[bit_index];
      assign propagate_2[bit_index] = propagate_1[bit_index];
    end

    if (bit_index >= 4) begin : g_level_3
      assign generate_3[bit_index] = generate_2[bit_index] | (propagate_2[bit_index] & generate_2[bit_index-4]);
    end else begin : g_pass_3
      assign generate_3[bit_index] = generate_2[bit_index];
    end
  end

  // Last level, for the carry into bit 9 alone
  assign propagate_3 = propagate_2[8] & propagate_2[4];
  assign carry_9     = generate_3[8] | (propagate_3 & generate_3[0]);

  // Sum bit 9
  assign better = save_sum[9] ^ operand[9] ^ carry_9;

endmodule
