// ============================================================================
// psd_scan_tb.sv
// Scan shift testbench of a gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module psd_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 2;
`endif
  localparam time PERIOD = 10ns;

  logic              clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Both clocks run together in shift, and the resets stay inactive. Other
  // inputs float: with scan_en high every scan flip-flop takes SI alone.
`ifdef SCAN_TOP
  psd_top dut (
    .clk      (clk),
    .pclk     (clk),
    .rst_n    (1'b1),
    .presetn  (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  psd_tile dut (
    .clk      (clk),
    .rst      (1'b0),
    .run      (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // The clock starts high, so that the first falling edge comes before any
  // rising one
  always #(PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  int  chain_count;
  int  pattern;
  int  length  [CHAINS];
  int  inverts [CHAINS];
  bit  sent    [CHAINS][$];
  int  checked [CHAINS];
  int  errors  [CHAINS];
  int  longest;
  int  failed;

  initial begin
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS)
      $fatal(1, "SCAN FAIL: +chains=%0d does not match the bench's %0d", chain_count, CHAINS);
    if (!$value$plusargs("pattern=%d", pattern))
      pattern = 64;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", c), inverts[c]))
        $fatal(1, "SCAN FAIL: no length or inversion for chain %0d", c);
      if (length[c] > longest)
        longest = length[c];
    end

    // New bits enter on the falling edge. After edge n the output shows the
    // bit that entered before edge n - length + 1, and is unknown before it.
    for (int n = 1; n <= longest + pattern; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sent[c].push_back(1'($urandom));
        scan_in[c] = sent[c][$];
      end
      @(posedge clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (n < length[c]) begin
          if (n == length[c] - 1 && !$isunknown(scan_out[c])) begin
            $display("SCAN chain %0d: output known after %0d edges, one before its length", c, n);
            errors[c]++;
          end
        end else if (n - length[c] < pattern) begin
          checked[c]++;
          if (scan_out[c] !== (sent[c][n - length[c]] ^ 1'(inverts[c]))) begin
            if (errors[c] < 4)
              $display("SCAN chain %0d: edge %0d output %b, expected %b", c, n, scan_out[c],
                       sent[c][n - length[c]] ^ 1'(inverts[c]));
            errors[c]++;
          end
        end
      end
    end

    // ---------------------------------------------------------------------------
    // Verdict
    // ---------------------------------------------------------------------------

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: length %0d, inverts %0d, %0d bits checked, %0d errors",
               c, length[c], inverts[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] != pattern)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
