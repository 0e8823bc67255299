// ============================================================================
// psd_revision.sv
// Metal revision from tie cells of the cell library
// ============================================================================

module psd_revision #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] revision
);

  for (genvar i = 0; i < 4; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    // Both cells stand for every bit, so that a metal revision moves the bit
    // to the other cell's output without a change to the base layers
    if (VALUE[i]) begin : g_high
      assign revision[i] = high;
    end else begin : g_low
      assign revision[i] = low;
    end
  end

endmodule
