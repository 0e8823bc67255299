// ============================================================================
// psd_gain.sv
// Survivor gain correction and corrected pair delay
// ============================================================================

module psd_gain (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_enable,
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

  // The delay is a ring of DELAY - 1 pairs and an output register. Each ring
  // pair is clocked through its own gate only in the cycle that writes it, so
  // it holds its value instead of shifting every cycle. The slot written in a
  // cycle is read in that cycle, before the write, which makes the delay DELAY.
  localparam int SLOTS = DELAY - 1;

  logic [SLOTS-1:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= SLOTS'(1);
    end else begin
      slot <= {slot[SLOTS-2:0], slot[SLOTS-1]};
    end
  end

  logic [SLOTS-1:0][15:0] ring;
  logic [15:0]            ring_read;

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic slot_clk;

    psd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot[index] | rst),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        ring[index] <= '0;
      end else begin
        ring[index] <= {corrected1, corrected0};
      end
    end
  end

  always_comb begin
    ring_read = '0;
    for (int index = 0; index < SLOTS; index++) begin
      ring_read = ring_read | (ring[index] & {16{slot[index]}});
    end
  end

  logic [15:0] delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed <= '0;
    end else begin
      delayed <= ring_read;
    end
  end

  assign delayed0 = delayed[7:0];
  assign delayed1 = delayed[15:8];

endmodule
