// ============================================================================
// psd_pick.sv
// Registered four-way modulo minimum of path metrics
// ============================================================================

module psd_pick #(
  parameter int PAYLOAD = 6
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [3:0][9:0]         metric,
  input  logic [3:0][3:0]         state,
  input  logic [3:0][PAYLOAD-1:0] payload,
  output logic [9:0]              best_metric,
  output logic [3:0]              best_state,
  output logic [PAYLOAD-1:0]      best_payload
);

  // --------------------------------------------------------------------------
  // Pairwise compares
  // --------------------------------------------------------------------------

  // better[a][b]: input b goes before input a. The metrics lie within 254 of
  // each other, so the sign of the 10-bit difference orders them, and an
  // equal metric goes to the lower state number.
  logic [3:0][3:0] better;

  always_comb begin
    better = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        logic [9:0] difference;
        logic       lower;
        difference = metric[b] - metric[a];
        if (difference == 10'd0) begin
          lower = state[b] < state[a];
        end else begin
          lower = difference[9];
        end
        better[a][b] = lower;
        better[b][a] = ~lower;
      end
    end
  end

  // --------------------------------------------------------------------------
  // One-hot select and register
  // --------------------------------------------------------------------------

  logic [3:0] winner;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      winner[a] = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (b != a) begin
          winner[a] = winner[a] & ~better[a][b];
        end
      end
    end
  end

  logic [9:0]         select_metric;
  logic [3:0]         select_state;
  logic [PAYLOAD-1:0] select_payload;

  always_comb begin
    select_metric  = '0;
    select_state   = '0;
    select_payload = '0;
    for (int a = 0; a < 4; a++) begin
      select_metric  = select_metric  | ({10{winner[a]}} & metric[a]);
      select_state   = select_state   | ({4{winner[a]}} & state[a]);
      select_payload = select_payload | ({PAYLOAD{winner[a]}} & payload[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_metric  <= '0;
      best_state   <= '0;
      best_payload <= '0;
    end else begin
      best_metric  <= select_metric;
      best_state   <= select_state;
      best_payload <= select_payload;
    end
  end

endmodule
