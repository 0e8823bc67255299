// ============================================================================
// psd_sync.sv
// Two-stage synchronizer
// ============================================================================

module psd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_first;

  always_ff @(posedge clk) begin
    stage_first <= async_in;
    sync_out    <= stage_first;
  end

endmodule
