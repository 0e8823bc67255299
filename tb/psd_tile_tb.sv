// ============================================================================
// psd_tile_tb.sv
// Cycle-exact testbench of psd_tile
// ============================================================================

/* verilator lint_off ZERODLY */
module psd_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits and vector widths
  // ==========================================================================

  localparam int  CYCLE_DEPTH   = 1 << 16;
  localparam int  MESSAGE_LIMIT = 20;
  localparam int  INPUT_BITS    = 531;
  localparam int  OUTPUT_BITS   = 192;
  localparam int  WATCHDOG      = 100;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk;
  logic [1:0]  state_digit;
  logic        rst;
  logic        run;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic [7:0]  sample0;
  logic [7:0]  sample1;
  logic        sample_live;
  logic        sample_first;
  logic [63:0] expected;
  logic [12:0] start_phase;
  logic [11:0] start_freq;
  logic [8:0]  start_gain;
  logic [11:0] loop_shift;
  logic [73:0] pred_survivor_0;
  logic [73:0] pred_survivor_1;
  logic [73:0] pred_survivor_2;
  logic [73:0] pred_survivor_3;
  logic [24:0] pred_branch_0;
  logic [24:0] pred_branch_1;
  logic [24:0] pred_branch_2;
  logic [24:0] pred_branch_3;
  logic [73:0] survivor;
  logic [24:0] branch_0;
  logic [24:0] branch_1;
  logic [24:0] branch_2;
  logic [24:0] branch_3;
  logic [1:0]  history_tail;
  logic [7:0]  corrected0;
  logic [7:0]  corrected1;

  psd_tile dut (
    .clk             (clk),
    .state_digit     (state_digit),
    .rst             (rst),
    .run             (run),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (pred_survivor_0),
    .pred_survivor_1 (pred_survivor_1),
    .pred_survivor_2 (pred_survivor_2),
    .pred_survivor_3 (pred_survivor_3),
    .pred_branch_0   (pred_branch_0),
    .pred_branch_1   (pred_branch_1),
    .pred_branch_2   (pred_branch_2),
    .pred_branch_3   (pred_branch_3),
    .survivor        (survivor),
    .branch_0        (branch_0),
    .branch_1        (branch_1),
    .branch_2        (branch_2),
    .branch_3        (branch_3),
    .history_tail    (history_tail),
    .corrected0      (corrected0),
    .corrected1      (corrected1)
  );

  logic [INPUT_BITS-1:0]  input_word;
  logic [OUTPUT_BITS-1:0] output_word;

  assign {rst, run, scan_en, scan_in, state_digit, sample_live, sample_first, sample0, sample1,
          expected, start_phase, start_freq, start_gain, loop_shift,
          pred_survivor_3, pred_survivor_2, pred_survivor_1, pred_survivor_0,
          pred_branch_3, pred_branch_2, pred_branch_1, pred_branch_0} = input_word;

  assign output_word = {survivor, branch_3, branch_2, branch_1, branch_0,
                        history_tail, corrected0, corrected1};

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================

  string test_name;
  string case_dir;
  real   clk_period;
  int    error_count = 0;
  int    checked_count;
  int    cycle_count;
  bit    started = 0;
  bit    four_state;
  logic  state_probe;

  // A two-state simulator stops at its first $error, before the verdict line
  // is printed, so there a mismatch is printed with $display instead.
  task automatic report_error(input string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT) begin
      if (four_state) begin
        $error("%s", message);
      end else begin
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      end
    end else if (error_count == MESSAGE_LIMIT + 1) begin
      $display("ERROR: further mismatches are counted but not printed");
    end
  endtask

  task automatic finish_run();
    $display("psd_tile_tb: %0d cycles, %0d checked", cycle_count, checked_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("psd_tile_tb: %0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  // The input memory is filled with ones first, which no line holds because
  // scan_en is zero in every line, so that its length can be checked.
  logic [INPUT_BITS-1:0]  input_memory  [0:CYCLE_DEPTH-1];
  logic [OUTPUT_BITS-1:0] output_memory [0:CYCLE_DEPTH-1];
  bit                     output_check  [0:CYCLE_DEPTH-1];

  task automatic read_case();
    int    file;
    int    count;
    string path;
    string text;

    path = {case_dir, "/inputs.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    for (int c = 0; c < CYCLE_DEPTH; c++) input_memory[c] = '1;
    $readmemh(path, input_memory);

    path = {case_dir, "/outputs.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      return;
    end
    cycle_count = 0;
    forever begin
      count = $fscanf(file, " %s", text);
      if (count != 1) break;
      if (cycle_count >= CYCLE_DEPTH) begin
        report_error($sformatf("outputs.hex: more than %0d lines", CYCLE_DEPTH));
        break;
      end
      if (text == "x" || text == "X") begin
        output_check[cycle_count]  = 0;
        output_memory[cycle_count] = '0;
      end else begin
        output_check[cycle_count] = 1;
        count = $sscanf(text, "%h", output_memory[cycle_count]);
        if (count != 1) report_error($sformatf("outputs.hex: cannot read line %0d", cycle_count + 1));
      end
      cycle_count++;
    end
    $fclose(file);

    if (cycle_count == 0) begin
      report_error("outputs.hex: no lines");
    end else if (input_memory[cycle_count - 1] === '1 ||
                 (cycle_count < CYCLE_DEPTH && input_memory[cycle_count] !== '1)) begin
      report_error($sformatf("inputs.hex and outputs.hex differ in length (outputs %0d lines)",
                             cycle_count));
    end
  endtask

  // ==========================================================================
  // Output fields
  // ==========================================================================

  function automatic string field_text(input logic [OUTPUT_BITS-1:0] word);
    return $sformatf("survivor %h branch_3 %h branch_2 %h branch_1 %h branch_0 %h history_tail %h corrected %h %h",
                     word[191:118], word[117:93], word[92:68], word[67:43], word[42:18],
                     word[17:16], word[15:8], word[7:0]);
  endfunction

  function automatic string field_difference(input logic [OUTPUT_BITS-1:0] actual,
                                             input logic [OUTPUT_BITS-1:0] wanted);
    string text;
    text = "";
    if (actual[191:118] !== wanted[191:118]) text = {text, " survivor"};
    if (actual[117:93]  !== wanted[117:93])  text = {text, " branch_3"};
    if (actual[92:68]   !== wanted[92:68])   text = {text, " branch_2"};
    if (actual[67:43]   !== wanted[67:43])   text = {text, " branch_1"};
    if (actual[42:18]   !== wanted[42:18])   text = {text, " branch_0"};
    if (actual[17:16]   !== wanted[17:16])   text = {text, " history_tail"};
    if (actual[15:8]    !== wanted[15:8])    text = {text, " corrected0"};
    if (actual[7:0]     !== wanted[7:0])     text = {text, " corrected1"};
    return text;
  endfunction

  // ==========================================================================
  // Clock, stimulus and comparison
  // ==========================================================================

  int cycle;

  initial begin
    state_probe   = 1'bx;
    four_state    = $isunknown(state_probe);
    checked_count = 0;
    cycle_count   = 0;
    clk           = 1'b0;
    input_word    = '0;
    cycle         = -1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      report_error("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8;
    case_dir = {"tests/cases/tile_", test_name};
    $display("psd_tile_tb: case %s, clk period %0.3f ns", case_dir, clk_period);

    read_case();
    if (error_count != 0) finish_run();
    started = 1;

    #(clk_period / 2.0 - $realtime);
    forever begin
      clk = 1'b1;
      cycle++;
      if (cycle == cycle_count) finish_run();
      #(clk_period / 2.0);

      clk = 1'b0;
      input_word = input_memory[cycle];
      #(clk_period * 3.0 / 8.0);

      if (output_check[cycle]) begin
        checked_count++;
        if (output_word !== output_memory[cycle]) begin
          report_error($sformatf("cycle %0d:%s differ\n  expected %s\n  actual   %s",
                                 cycle, field_difference(output_word, output_memory[cycle]),
                                 field_text(output_memory[cycle]), field_text(output_word)));
        end
      end
      #(clk_period / 8.0);
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (started);
    #((cycle_count + WATCHDOG) * clk_period);
    report_error($sformatf("watchdog: the run did not end after %0d cycles", cycle_count + WATCHDOG));
    finish_run();
  end

endmodule
/* verilator lint_on ZERODLY */
