// ============================================================================
// psd_tb.sv
// Self-checking testbench of psd_top
// ============================================================================

/* verilator lint_off ZERODLY */
module psd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int    SAMPLE_DEPTH   = 1 << 20;
  localparam int    STALL_LIMIT    = 4;
  localparam int    RELEASE_LIMIT  = 4;
  localparam int    WORD_LATENCY   = 28;
  localparam int    MESSAGE_LIMIT  = 20;
  localparam real   PCLK_PERIOD    = 10.0;
  localparam real   WATCHDOG_NS    = 2000.0;
  localparam real   TIME_TOLERANCE = 0.001;

  // ==========================================================================
  // Identification
  // ==========================================================================

  // A read of ID in the cases (data "id") expects this value. A metal-only
  // change sets the metal revision here and in the RTL.
  localparam logic [23:0] ID_PART_CODE      = 24'h505344;
  localparam logic [3:0]  ID_LOGIC_REVISION = 4'h1;
  localparam logic [3:0]  ID_METAL_REVISION = 4'h0;
  localparam logic [31:0] ID_VALUE          = {ID_PART_CODE, ID_LOGIC_REVISION, ID_METAL_REVISION};

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic [5:0]  adc_sample0;
  logic [5:0]  adc_sample1;
  logic [1:0]  det_bits;
  logic [7:0]  det_sample0;
  logic [7:0]  det_sample1;
  logic        det_valid;
  logic        pclk;
  logic        presetn;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        sector_gate;
  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  psd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_sample0 (adc_sample0),
    .adc_sample1 (adc_sample1),
    .det_bits    (det_bits),
    .det_sample0 (det_sample0),
    .det_sample1 (det_sample1),
    .det_valid   (det_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .sector_gate (sector_gate),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================

  string test_name;
  string case_dir;
  real   clk_period;
  int    error_count = 0;
  bit    four_state;
  bit    parsed = 0;
  bit    finishing = 0;
  bit    case_read = 0;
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

  // ==========================================================================
  // Case contents
  // ==========================================================================

  logic [11:0] sample_memory [0:SAMPLE_DEPTH-1];

  real         pclk_phase;
  real         end_time;
  bit          end_seen;

  // Pin events
  real         pin_time  [$];
  int          pin_kind  [$];
  logic        pin_value [$];

  localparam int PIN_RST_N   = 0;
  localparam int PIN_PRESETN = 1;
  localparam int PIN_GATE    = 2;

  // APB accesses
  real         access_time   [$];
  bit          access_write  [$];
  logic [11:0] access_addr   [$];
  logic [31:0] access_data   [$];
  bit          access_check  [$];
  bit          access_error  [$];
  bit          access_held   [$];

  // Expected sectors and their candidates
  int          sector_min_words       [$];
  int          sector_max_words       [$];
  int          sector_first_candidate [$];
  int          sector_candidate_count [$];
  int          candidate_j0           [$];
  int          candidate_first_word   [$];
  int          candidate_word_count   [$];
  logic [17:0] candidate_words        [$];
  string       figure_names           [$];
  string       figure_values          [$];

  // ==========================================================================
  // Case file reading
  // ==========================================================================

  function automatic bit comment_or_blank(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 0;
    end
    return 1;
  endfunction

  // A write that the case times into a copy's hold ends in the word held
  function automatic bit held_write(input string line);
    for (int i = 0; i + 4 <= line.len(); i++) begin
      if (line.substr(i, i + 3) == "held") return 1;
    end
    return 0;
  endfunction

  task automatic read_samples();
    int file;
    string path;
    path = {case_dir, "/samples.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < SAMPLE_DEPTH; i++) sample_memory[i] = '0;
    $readmemh(path, sample_memory);
  endtask

  task automatic read_events();
    int    file;
    int    count;
    string path;
    string line;
    string kind;
    string word;
    string data_text;
    real   time_ns;
    int    value;
    bit    phase_seen;
    logic [11:0] addr;
    logic [31:0] data;
    int    error_flag;

    path = {case_dir, "/events.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      return;
    end

    phase_seen = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (comment_or_blank(line)) continue;

      if (!phase_seen) begin
        count = $sscanf(line, "%s %f", word, pclk_phase);
        if (count != 2 || word != "pclk_phase_ns") begin
          report_error($sformatf("events.txt: expected pclk_phase_ns, read '%s'", line));
          break;
        end
        phase_seen = 1;
        continue;
      end

      count = $sscanf(line, "%f %s", time_ns, kind);
      if (count != 2) begin
        report_error($sformatf("events.txt: cannot read '%s'", line));
        continue;
      end

      if (kind == "rst_n" || kind == "presetn" || kind == "gate") begin
        count = $sscanf(line, "%f %s %d", time_ns, kind, value);
        if (count != 3) report_error($sformatf("events.txt: cannot read '%s'", line));
        pin_time.push_back(time_ns);
        pin_kind.push_back(kind == "rst_n" ? PIN_RST_N : kind == "presetn" ? PIN_PRESETN : PIN_GATE);
        pin_value.push_back(value[0]);
      end else if (kind == "write") begin
        count = $sscanf(line, "%f %s %h %h", time_ns, kind, addr, data);
        if (count != 4) report_error($sformatf("events.txt: cannot read '%s'", line));
        access_time.push_back(time_ns);
        access_write.push_back(1);
        access_addr.push_back(addr);
        access_data.push_back(data);
        access_check.push_back(1);
        access_error.push_back(!config_offset(addr));
        access_held.push_back(held_write(line));
      end else if (kind == "read") begin
        count = $sscanf(line, "%f %s %h %s %d", time_ns, kind, addr, data_text, error_flag);
        if (count != 5) report_error($sformatf("events.txt: cannot read '%s'", line));
        access_time.push_back(time_ns);
        access_write.push_back(0);
        access_addr.push_back(addr);
        if (data_text == "x" || data_text == "X") begin
          access_data.push_back('0);
          access_check.push_back(0);
        end else if (data_text == "id") begin
          access_data.push_back(ID_VALUE);
          access_check.push_back(1);
        end else begin
          count = $sscanf(data_text, "%h", data);
          if (count != 1) report_error($sformatf("events.txt: cannot read '%s'", line));
          access_data.push_back(data);
          access_check.push_back(1);
        end
        access_error.push_back(error_flag[0]);
        access_held.push_back(0);
      end else if (kind == "end") begin
        end_time = time_ns;
        end_seen = 1;
      end else begin
        report_error($sformatf("events.txt: unknown event '%s'", line));
      end
    end
    $fclose(file);

    if (!phase_seen) report_error("events.txt: no pclk_phase_ns line");
    if (!end_seen) report_error("events.txt: no end event");
  endtask

  task automatic read_expect();
    int    file;
    int    count;
    string path;
    string word;
    string line;
    int    sector_number;
    int    min_words;
    int    max_words;
    int    candidates;
    int    j0;
    int    words;
    logic [1:0] bits;
    logic [7:0] sample0;
    logic [7:0] sample1;
    string name;
    string value;

    path = {case_dir, "/expect.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      return;
    end

    forever begin
      count = $fscanf(file, " %s", word);
      if (count != 1) break;

      if (word == "sector") begin
        count = $fscanf(file, " %d %d %d %d", sector_number, min_words, max_words, candidates);
        if (count != 4 || sector_number != sector_min_words.size()) begin
          report_error($sformatf("expect.txt: bad header of sector %0d", sector_min_words.size()));
          break;
        end
        sector_min_words.push_back(min_words);
        sector_max_words.push_back(max_words);
        sector_first_candidate.push_back(candidate_j0.size());
        sector_candidate_count.push_back(candidates);
        for (int c = 0; c < candidates; c++) begin
          count = $fscanf(file, " %s %d %d", word, j0, words);
          if (count != 3 || word != "cand") begin
            report_error($sformatf("expect.txt: bad candidate %0d of sector %0d", c, sector_number));
            break;
          end
          candidate_j0.push_back(j0);
          candidate_first_word.push_back(candidate_words.size());
          candidate_word_count.push_back(words);
          for (int w = 0; w < words; w++) begin
            count = $fscanf(file, " %h %h %h", bits, sample0, sample1);
            if (count != 3) begin
              report_error($sformatf("expect.txt: short candidate %0d of sector %0d", c, sector_number));
              break;
            end
            candidate_words.push_back({bits, sample0, sample1});
          end
        end
      end else if (word == "figure") begin
        count = $fscanf(file, " %s %s", name, value);
        if (count != 2) begin
          report_error("expect.txt: bad figure line");
          break;
        end
        figure_names.push_back(name);
        figure_values.push_back(value);
      end else if (word[0] == "#") begin
        count = $fgets(line, file);
      end else begin
        report_error($sformatf("expect.txt: unknown word '%s'", word));
        break;
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  function automatic bit config_offset(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034: return 1;
      default: return 0;
    endcase
  endfunction

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    state_probe = 1'bx;
    four_state  = $isunknown(state_probe);
    end_seen    = 0;
    end_time    = 0.0;
    pclk_phase  = 0.0;

    rst_n       = 1'b0;
    presetn     = 1'b0;
    sector_gate = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    adc_sample0 = '0;
    adc_sample1 = '0;
    apb_sel     = 1'b0;
    apb_enable  = 1'b0;
    apb_write   = 1'b0;
    apb_addr    = '0;
    apb_wdata   = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      report_error("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8;
    case_dir = {"tests/cases/", test_name};
    $display("psd_tb: case %s, clk period %0.3f ns", case_dir, clk_period);

    read_samples();
    read_events();
    read_expect();
    case_read = error_count == 0;
    parsed    = 1;

    if (!case_read) finish_run();
  end

  // ==========================================================================
  // Core clock, samples and detector output
  // ==========================================================================

  int  cycle;
  int  clk_reset_edges;
  bit  clk_in_reset;
  bit  clk_checks_on;

  initial begin
    clk             = 1'b0;
    cycle           = -1;
    clk_in_reset    = 0;
    clk_reset_edges = 0;
    clk_checks_on   = 0;
    wait (parsed);
    #(clk_period / 2.0 - $realtime);

    forever begin
      clk = 1'b1;
      cycle++;
      clk_reset_track();
      #(clk_period / 2.0);

      clk = 1'b0;
      if (cycle < SAMPLE_DEPTH) begin
        {adc_sample1, adc_sample0} = sample_memory[cycle];
      end else begin
        {adc_sample1, adc_sample0} = '0;
      end
      #(clk_period * 3.0 / 8.0);

      output_check();
      #(clk_period / 8.0);
    end
  end

  // The domain leaves reset at the second rising edge after the pin rises.
  task automatic clk_reset_track();
    if (rst_n !== 1'b1) begin
      clk_in_reset    = 1;
      clk_reset_edges = 0;
    end else if (clk_in_reset) begin
      clk_reset_edges++;
      if (clk_reset_edges == 2) begin
        clk_in_reset  = 0;
        clk_checks_on = 1;
      end
    end
  endtask

  // ==========================================================================
  // Sector runs
  // ==========================================================================

  bit  run_open;
  int  run_index;
  int  run_words;
  int  run_first_cycle;
  int  run_last_cycle;
  int  run_gate_rise;
  int  gate_rise_cycle = -1;
  bit  run_failed;
  bit  run_alive [];
  int  runs_matched;
  int  latency_max;
  real rate_sum;
  int  rate_count;

  initial begin
    run_open     = 0;
    run_index    = 0;
    runs_matched = 0;
    latency_max  = -1;
    rate_sum     = 0.0;
    rate_count   = 0;
  end

  function automatic string word_text(input logic [17:0] word);
    return $sformatf("bits %h sample0 %h sample1 %h", word[17:16], word[15:8], word[7:0]);
  endfunction

  task automatic output_check();
    logic [17:0] word;

    if (!clk_checks_on) return;
    word = {det_bits, det_sample0, det_sample1};

    if ($isunknown({det_valid, word})) begin
      report_error($sformatf("cycle %0d: unknown detector output, valid %b %s",
                             cycle, det_valid, word_text(word)));
    end

    if (det_valid === 1'b1) begin
      if (!run_open) run_start();
      run_word(word);
    end else begin
      if (word !== '0) begin
        report_error($sformatf("cycle %0d: det_valid low but %s, expected zero",
                               cycle, word_text(word)));
      end
      if (run_open) run_close();
    end
  endtask

  task automatic run_start();
    run_open        = 1;
    run_words       = 0;
    run_first_cycle = cycle;
    run_gate_rise   = gate_rise_cycle;
    run_failed      = 0;
    if (run_index >= sector_min_words.size()) begin
      report_error($sformatf("cycle %0d: valid run %0d starts, but only %0d sectors are expected",
                             cycle, run_index, sector_min_words.size()));
      run_failed = 1;
      run_alive  = new[0];
    end else begin
      run_alive = new[sector_candidate_count[run_index]];
      foreach (run_alive[c]) run_alive[c] = 1;
    end
  endtask

  task automatic run_word(input logic [17:0] word);
    int    candidate;
    int    alive_before;
    int    alive_after;
    string expected;

    if (!run_failed) begin
      alive_before = 0;
      alive_after  = 0;
      expected     = "";
      foreach (run_alive[c]) begin
        if (!run_alive[c]) continue;
        alive_before++;
        candidate = sector_first_candidate[run_index] + c;
        if (run_words >= candidate_word_count[candidate]) begin
          run_alive[c] = 0;
          if (alive_before <= 4) begin
            expected = {expected, $sformatf(" [j0 %0d: no word %0d]", candidate_j0[candidate], run_words)};
          end
        end else if (candidate_words[candidate_first_word[candidate] + run_words] !== word) begin
          run_alive[c] = 0;
          if (alive_before <= 4) begin
            expected = {expected, $sformatf(" [j0 %0d: %s]", candidate_j0[candidate],
                                            word_text(candidate_words[candidate_first_word[candidate] + run_words]))};
          end
        end else begin
          alive_after++;
        end
      end
      if (alive_after == 0) begin
        run_failed = 1;
        report_error($sformatf("cycle %0d: sector %0d word %0d is %s, expected%s",
                               cycle, run_index, run_words, word_text(word), expected));
      end
    end
    run_words++;
    run_last_cycle = cycle;
  endtask

  task automatic run_close();
    int  candidate;
    int  last_cycle;
    int  match_count;
    int  latency;
    real rate;

    run_open   = 0;
    last_cycle = run_last_cycle;
    if (run_index < sector_min_words.size()) begin
      if (run_words < sector_min_words[run_index] || run_words > sector_max_words[run_index]) begin
        report_error($sformatf("cycle %0d: sector %0d has %0d words, expected %0d to %0d",
                               last_cycle, run_index, run_words,
                               sector_min_words[run_index], sector_max_words[run_index]));
      end

      if (!run_failed) begin
        match_count = 0;
        candidate   = -1;
        foreach (run_alive[c]) begin
          if (run_alive[c]) begin
            match_count++;
            candidate = sector_first_candidate[run_index] + c;
          end
        end
        if (match_count != 1) begin
          report_error($sformatf("cycle %0d: sector %0d matches %0d candidates, expected exactly one",
                                 last_cycle, run_index, match_count));
        end else begin
          latency = run_first_cycle - candidate_j0[candidate];
          $display("psd_tb: sector %0d, first pair %0d (gate rise %0d), %0d words in cycles %0d to %0d, latency %0d",
                   run_index, candidate_j0[candidate], run_gate_rise, run_words, run_first_cycle, last_cycle, latency);
          if (latency != WORD_LATENCY) begin
            report_error($sformatf("cycle %0d: sector %0d latency %0d cycles, expected %0d",
                                   run_first_cycle, run_index, latency, WORD_LATENCY));
          end
          if (latency > latency_max) latency_max = latency;
          rate = 2.0 * run_words / (last_cycle - run_first_cycle + 1);
          rate_sum += rate;
          rate_count++;
          runs_matched++;
        end
      end
    end
    run_index++;
  endtask

  // ==========================================================================
  // Pin events
  // ==========================================================================

  real rst_fall_time = -1.0;

  initial begin
    wait (parsed);
    foreach (pin_time[i]) begin
      if (pin_time[i] > $realtime) #(pin_time[i] - $realtime);
      case (pin_kind[i])
        PIN_RST_N: begin
          if (pin_value[i] === 1'b0 && rst_n === 1'b1) rst_fall_time = $realtime;
          rst_n = pin_value[i];
        end
        PIN_PRESETN: presetn     = pin_value[i];
        default: begin
          if (pin_value[i] === 1'b1 && sector_gate !== 1'b1) gate_rise_cycle = cycle;
          sector_gate = pin_value[i];
        end
      endcase
    end
  end

  // ==========================================================================
  // APB clock and master
  // ==========================================================================

  localparam int APB_IDLE   = 0;
  localparam int APB_SETUP  = 1;
  localparam int APB_ACCESS = 2;

  int          pclk_cycle;
  int          pclk_reset_edges;
  bit          pclk_in_reset;
  bit          pclk_checks_on;
  int          pclk_quiet_edges;
  int          apb_state;
  int          apb_next;
  int          apb_current;
  int          apb_waits;
  int          apb_waits_max;
  int          apb_quiet_at_setup;
  int          apb_access_cycle;
  int          rst_fall_pclk_cycle = -1;
  real         pclk_edge_time = 0.0;
  logic        sampled_ready;
  logic        sampled_slverr;
  logic [31:0] sampled_rdata;

  initial begin
    pclk             = 1'b0;
    pclk_cycle       = -1;
    pclk_in_reset    = 0;
    pclk_reset_edges = 0;
    pclk_checks_on   = 0;
    pclk_quiet_edges = 0;
    apb_state        = APB_IDLE;
    apb_next         = 0;
    apb_current      = -1;
    apb_waits        = 0;
    apb_waits_max    = 0;
    sampled_ready    = 1'b0;
    sampled_slverr   = 1'b0;
    sampled_rdata    = '0;
    wait (parsed);
    if (pclk_phase > $realtime) #(pclk_phase - $realtime);

    forever begin
      pclk = 1'b1;
      pclk_cycle++;
      apb_edge();
      #1.0;

      apb_drive();
      #(PCLK_PERIOD / 2.0 - 1.0);

      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 - 1.0);

      sampled_ready  = apb_ready;
      sampled_slverr = apb_slverr;
      sampled_rdata  = apb_rdata;
      #1.0;
    end
  end

  // Wait states are counted only once the domain is out of reset, because
  // the port holds every access for the length of its reset.
  task automatic apb_edge();
    bit    counted;
    string access_text;

    if (pclk_checks_on && pclk_cycle > 0) begin
      if ($isunknown({sampled_ready, sampled_slverr, sampled_rdata})) begin
        report_error($sformatf("pclk cycle %0d: unknown APB output, ready %b slverr %b rdata %h",
                               pclk_cycle - 1, sampled_ready, sampled_slverr, sampled_rdata));
      end
      if (apb_state != APB_ACCESS &&
          (sampled_ready !== 1'b0 || sampled_slverr !== 1'b0 || sampled_rdata !== '0)) begin
        report_error($sformatf("pclk cycle %0d: outside an access, ready %b slverr %b rdata %h, expected 0 0 0",
                               pclk_cycle - 1, sampled_ready, sampled_slverr, sampled_rdata));
      end
    end

    // pclk cycle of the latest rst_n fall
    if (rst_fall_time >= pclk_edge_time) rst_fall_pclk_cycle = pclk_cycle - 1;
    pclk_edge_time = $realtime;

    // The domain leaves reset at the second rising edge after the pin rises.
    counted = !pclk_in_reset;
    if (presetn !== 1'b1) begin
      pclk_in_reset    = 1;
      pclk_reset_edges = 0;
      pclk_quiet_edges = 0;
    end else if (pclk_in_reset) begin
      pclk_reset_edges++;
      if (pclk_reset_edges == 2) begin
        pclk_in_reset  = 0;
        pclk_checks_on = 1;
      end
    end else begin
      pclk_quiet_edges++;
    end

    case (apb_state)
      APB_SETUP: begin
        apb_state        = APB_ACCESS;
        apb_waits        = 0;
        apb_access_cycle = pclk_cycle;
      end

      APB_ACCESS: begin
        if (access_write[apb_current]) begin
          access_text = $sformatf("write of %h", access_addr[apb_current]);
        end else begin
          access_text = $sformatf("read of %h", access_addr[apb_current]);
        end
        if (sampled_ready === 1'b1) begin
          if (sampled_slverr !== access_error[apb_current]) begin
            report_error($sformatf("pclk cycle %0d: %s ends with slverr %b, expected %b",
                                   pclk_cycle - 1, access_text, sampled_slverr, access_error[apb_current]));
          end
          if (access_held[apb_current] && apb_waits == 0) begin
            report_error($sformatf("pclk cycle %0d: %s completes at once, expected to wait for a copy",
                                   pclk_cycle - 1, access_text));
          end
          if (access_held[apb_current] && rst_fall_pclk_cycle >= apb_access_cycle &&
              pclk_cycle - 1 - rst_fall_pclk_cycle > RELEASE_LIMIT) begin
            report_error($sformatf("pclk cycle %0d: %s ends %0d cycles after the rst_n fall, expected at most %0d",
                                   pclk_cycle - 1, access_text, pclk_cycle - 1 - rst_fall_pclk_cycle,
                                   RELEASE_LIMIT));
          end
          if (!access_write[apb_current] && access_check[apb_current] &&
              sampled_rdata !== access_data[apb_current]) begin
            report_error($sformatf("pclk cycle %0d: %s returns %h, expected %h",
                                   pclk_cycle - 1, access_text, sampled_rdata, access_data[apb_current]));
          end
          apb_state = APB_IDLE;
        end else if (counted) begin
          apb_waits++;
          if (apb_waits > apb_waits_max) apb_waits_max = apb_waits;
          if (apb_waits == STALL_LIMIT + 1) begin
            report_error($sformatf("pclk cycle %0d: %s waits more than %0d cycles",
                                   pclk_cycle - 1, access_text, STALL_LIMIT));
          end
          if (apb_waits == 1 && apb_quiet_at_setup >= 2 &&
              (!access_write[apb_current] || !config_offset(access_addr[apb_current]))) begin
            report_error($sformatf("pclk cycle %0d: %s waits, expected to complete at once",
                                   pclk_cycle - 1, access_text));
          end
        end
      end

      default: ;
    endcase

    // An access timed on this edge starts here, so allow for the rounding of
    // the event time.
    if (apb_state == APB_IDLE && apb_next < access_time.size() &&
        access_time[apb_next] <= $realtime + TIME_TOLERANCE) begin
      apb_current        = apb_next;
      apb_next++;
      apb_state          = APB_SETUP;
      apb_quiet_at_setup = pclk_quiet_edges;
    end
  endtask

  task automatic apb_drive();
    case (apb_state)
      APB_SETUP: begin
        apb_sel    = 1'b1;
        apb_enable = 1'b0;
        apb_write  = access_write[apb_current];
        apb_addr   = access_addr[apb_current];
        apb_wdata  = access_write[apb_current] ? access_data[apb_current] : '0;
      end
      APB_ACCESS: begin
        apb_enable = 1'b1;
      end
      default: begin
        apb_sel    = 1'b0;
        apb_enable = 1'b0;
        apb_write  = 1'b0;
        apb_addr   = '0;
        apb_wdata  = '0;
      end
    endcase
  endtask

  // ==========================================================================
  // End of the run
  // ==========================================================================

  initial begin
    wait (parsed);
    if (end_seen) begin
      if (end_time > $realtime) #(end_time - $realtime);
      wait ((apb_state == APB_IDLE &&
             (apb_next >= access_time.size() || access_time[apb_next] > end_time)) || finishing);
      finish_run();
    end
  end

  initial begin
    wait (parsed);
    if (end_seen) begin
      #(end_time + WATCHDOG_NS - $realtime);
      if (!finishing) begin
        report_error($sformatf("watchdog: the run did not end by %0.1f ns", end_time + WATCHDOG_NS));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;

    if (case_read) begin
      if (!clk_checks_on) report_error("the clk domain never left reset");
      if (!pclk_checks_on) report_error("the pclk domain never left reset");
      if (apb_next < access_time.size() || apb_state != APB_IDLE) begin
        report_error($sformatf("%0d of %0d APB accesses did not complete",
                               access_time.size() - apb_next + (apb_state != APB_IDLE),
                               access_time.size()));
      end
      if (run_open) run_close();
      if (run_index != sector_min_words.size()) begin
        report_error($sformatf("%0d valid runs seen, expected %0d sectors",
                               run_index, sector_min_words.size()));
      end
    end

    $display("psd_tb: %0d APB accesses issued, longest wait %0d cycles, %0d valid runs",
             apb_next, apb_waits_max, run_index);
    if (runs_matched > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (test_name == "workload") begin
        $display("FIGURE bits_per_cycle %0.2f", rate_sum / rate_count);
      end
    end
    foreach (figure_names[i]) $display("FIGURE %s %s", figure_names[i], figure_values[i]);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("psd_tb: %0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
/* verilator lint_on ZERODLY */
