// ============================================================================
// psd_window.sv
// Equalized sample window and integer phase select
// ============================================================================

module psd_window (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      sample0,
  input  logic [7:0]      sample1,
  input  logic            phase_negative,
  output logic [4:0][7:0] selected
);

  // Last three pairs, oldest sample first
  logic [5:0][7:0] window;

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
    end else begin
      window[5] <= sample1;
      window[4] <= sample0;
      window[3] <= window[5];
      window[2] <= window[4];
      window[1] <= window[3];
      window[0] <= window[2];
    end
  end

  // Integer part -1 starts the taps one sample earlier
  for (genvar tap = 0; tap < 5; tap++) begin : g_select
    assign selected[tap] = phase_negative ? window[tap] : window[tap + 1];
  end

endmodule
