// ============================================================================
// psd_top.sv
// Detector top level: equalizer, tiles, pick, output, APB
// ============================================================================

module psd_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  adc_sample0,
  input  logic [5:0]  adc_sample1,
  output logic [1:0]  det_bits,
  output logic [7:0]  det_sample0,
  output logic [7:0]  det_sample1,
  output logic        det_valid,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        sector_gate,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic rst_n_sync;
  logic rst;

  psd_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // --------------------------------------------------------------------------
  // APB registers
  // --------------------------------------------------------------------------

  logic            gate;
  logic            pending;
  logic            copy_hold;
  logic            pclk_tick;
  logic            copy_request;
  logic            detector_active;
  logic [11:0]     config_loop_shift;
  logic [12:0]     config_start_phase;
  logic [11:0]     config_start_freq;
  logic [8:0]      config_start_gain;
  logic [9:0][7:0] config_equalizer_taps;
  logic [4:0][7:0] config_target_taps;

  psd_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr[11:2]),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .sector_gate     (sector_gate),
    .detector_active (detector_active),
    .copy_request    (copy_request),
    .gate            (gate),
    .pending         (pending),
    .copy_hold       (copy_hold),
    .pclk_tick       (pclk_tick),
    .loop_shift      (config_loop_shift),
    .start_phase     (config_start_phase),
    .start_freq      (config_start_freq),
    .start_gain      (config_start_gain),
    .equalizer_taps  (config_equalizer_taps),
    .target_taps     (config_target_taps)
  );

  // --------------------------------------------------------------------------
  // Sequencer and configuration shadows
  // --------------------------------------------------------------------------

  logic [11:0]     loop_shift;
  logic [12:0]     start_phase;
  logic [11:0]     start_freq;
  logic [8:0]      start_gain;
  logic [9:0][7:0] equalizer_taps;
  logic [4:0][7:0] target_taps;
  logic            target_load;
  logic            tile_run;
  logic            sample_first;
  logic            sample_live;
  logic            pair_valid;

  psd_control u_control (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .gate                  (gate),
    .pending               (pending),
    .copy_hold             (copy_hold),
    .pclk_tick             (pclk_tick),
    .copy_request          (copy_request),
    .detector_active       (detector_active),
    .config_loop_shift     (config_loop_shift),
    .config_start_phase    (config_start_phase),
    .config_start_freq     (config_start_freq),
    .config_start_gain     (config_start_gain),
    .config_equalizer_taps (config_equalizer_taps),
    .config_target_taps    (config_target_taps),
    .loop_shift            (loop_shift),
    .start_phase           (start_phase),
    .start_freq            (start_freq),
    .start_gain            (start_gain),
    .equalizer_taps        (equalizer_taps),
    .target_taps           (target_taps),
    .target_load           (target_load),
    .tile_run              (tile_run),
    .sample_first          (sample_first),
    .sample_live           (sample_live),
    .pair_valid            (pair_valid)
  );

  // --------------------------------------------------------------------------
  // Equalizer and expected values
  // --------------------------------------------------------------------------

  logic [7:0] sample0;
  logic [7:0] sample1;

  psd_equalizer u_equalizer (
    .clk         (clk),
    .rst         (rst),
    .adc_sample0 (adc_sample0),
    .adc_sample1 (adc_sample1),
    .taps        (equalizer_taps),
    .sample0     (sample0),
    .sample1     (sample1)
  );

  logic [15:0][63:0] expected;

  psd_target u_target (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .load     (target_load),
    .target   (target_taps),
    .expected (expected)
  );

  // --------------------------------------------------------------------------
  // Tile array, wired by state number
  // --------------------------------------------------------------------------

  // Slot a of tile q takes the survivor of tile 4a + (q >> 2) and that
  // tile's branch bus of digit q & 3.
  logic [15:0][73:0]      survivor;
  logic [15:0][3:0][24:0] branch;
  logic [15:0][1:0]       history_tail;
  logic [15:0][7:0]       corrected0;
  logic [15:0][7:0]       corrected1;
  logic [15:0]            tile_scan_link;

  assign scan_out[16] = 1'b0;

  psd_tile u_tile_00 (
    .clk             (clk),
    .state_digit     (2'd0),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[0], scan_in[0]}),
    .scan_out        ({scan_out[0], tile_scan_link[0]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[0]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[0]),
    .pred_survivor_1 (survivor[4]),
    .pred_survivor_2 (survivor[8]),
    .pred_survivor_3 (survivor[12]),
    .pred_branch_0   (branch[0][0]),
    .pred_branch_1   (branch[4][0]),
    .pred_branch_2   (branch[8][0]),
    .pred_branch_3   (branch[12][0]),
    .survivor        (survivor[0]),
    .branch_0        (branch[0][0]),
    .branch_1        (branch[0][1]),
    .branch_2        (branch[0][2]),
    .branch_3        (branch[0][3]),
    .history_tail    (history_tail[0]),
    .corrected0      (corrected0[0]),
    .corrected1      (corrected1[0])
  );

  psd_tile u_tile_01 (
    .clk             (clk),
    .state_digit     (2'd1),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[1], scan_in[1]}),
    .scan_out        ({scan_out[1], tile_scan_link[1]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[1]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[0]),
    .pred_survivor_1 (survivor[4]),
    .pred_survivor_2 (survivor[8]),
    .pred_survivor_3 (survivor[12]),
    .pred_branch_0   (branch[0][1]),
    .pred_branch_1   (branch[4][1]),
    .pred_branch_2   (branch[8][1]),
    .pred_branch_3   (branch[12][1]),
    .survivor        (survivor[1]),
    .branch_0        (branch[1][0]),
    .branch_1        (branch[1][1]),
    .branch_2        (branch[1][2]),
    .branch_3        (branch[1][3]),
    .history_tail    (history_tail[1]),
    .corrected0      (corrected0[1]),
    .corrected1      (corrected1[1])
  );

  psd_tile u_tile_02 (
    .clk             (clk),
    .state_digit     (2'd2),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[2], scan_in[2]}),
    .scan_out        ({scan_out[2], tile_scan_link[2]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[2]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[0]),
    .pred_survivor_1 (survivor[4]),
    .pred_survivor_2 (survivor[8]),
    .pred_survivor_3 (survivor[12]),
    .pred_branch_0   (branch[0][2]),
    .pred_branch_1   (branch[4][2]),
    .pred_branch_2   (branch[8][2]),
    .pred_branch_3   (branch[12][2]),
    .survivor        (survivor[2]),
    .branch_0        (branch[2][0]),
    .branch_1        (branch[2][1]),
    .branch_2        (branch[2][2]),
    .branch_3        (branch[2][3]),
    .history_tail    (history_tail[2]),
    .corrected0      (corrected0[2]),
    .corrected1      (corrected1[2])
  );

  psd_tile u_tile_03 (
    .clk             (clk),
    .state_digit     (2'd3),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[3], scan_in[3]}),
    .scan_out        ({scan_out[3], tile_scan_link[3]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[3]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[0]),
    .pred_survivor_1 (survivor[4]),
    .pred_survivor_2 (survivor[8]),
    .pred_survivor_3 (survivor[12]),
    .pred_branch_0   (branch[0][3]),
    .pred_branch_1   (branch[4][3]),
    .pred_branch_2   (branch[8][3]),
    .pred_branch_3   (branch[12][3]),
    .survivor        (survivor[3]),
    .branch_0        (branch[3][0]),
    .branch_1        (branch[3][1]),
    .branch_2        (branch[3][2]),
    .branch_3        (branch[3][3]),
    .history_tail    (history_tail[3]),
    .corrected0      (corrected0[3]),
    .corrected1      (corrected1[3])
  );

  psd_tile u_tile_04 (
    .clk             (clk),
    .state_digit     (2'd0),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[4], scan_in[4]}),
    .scan_out        ({scan_out[4], tile_scan_link[4]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[4]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[1]),
    .pred_survivor_1 (survivor[5]),
    .pred_survivor_2 (survivor[9]),
    .pred_survivor_3 (survivor[13]),
    .pred_branch_0   (branch[1][0]),
    .pred_branch_1   (branch[5][0]),
    .pred_branch_2   (branch[9][0]),
    .pred_branch_3   (branch[13][0]),
    .survivor        (survivor[4]),
    .branch_0        (branch[4][0]),
    .branch_1        (branch[4][1]),
    .branch_2        (branch[4][2]),
    .branch_3        (branch[4][3]),
    .history_tail    (history_tail[4]),
    .corrected0      (corrected0[4]),
    .corrected1      (corrected1[4])
  );

  psd_tile u_tile_05 (
    .clk             (clk),
    .state_digit     (2'd1),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[5], scan_in[5]}),
    .scan_out        ({scan_out[5], tile_scan_link[5]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[5]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[1]),
    .pred_survivor_1 (survivor[5]),
    .pred_survivor_2 (survivor[9]),
    .pred_survivor_3 (survivor[13]),
    .pred_branch_0   (branch[1][1]),
    .pred_branch_1   (branch[5][1]),
    .pred_branch_2   (branch[9][1]),
    .pred_branch_3   (branch[13][1]),
    .survivor        (survivor[5]),
    .branch_0        (branch[5][0]),
    .branch_1        (branch[5][1]),
    .branch_2        (branch[5][2]),
    .branch_3        (branch[5][3]),
    .history_tail    (history_tail[5]),
    .corrected0      (corrected0[5]),
    .corrected1      (corrected1[5])
  );

  psd_tile u_tile_06 (
    .clk             (clk),
    .state_digit     (2'd2),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[6], scan_in[6]}),
    .scan_out        ({scan_out[6], tile_scan_link[6]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[6]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[1]),
    .pred_survivor_1 (survivor[5]),
    .pred_survivor_2 (survivor[9]),
    .pred_survivor_3 (survivor[13]),
    .pred_branch_0   (branch[1][2]),
    .pred_branch_1   (branch[5][2]),
    .pred_branch_2   (branch[9][2]),
    .pred_branch_3   (branch[13][2]),
    .survivor        (survivor[6]),
    .branch_0        (branch[6][0]),
    .branch_1        (branch[6][1]),
    .branch_2        (branch[6][2]),
    .branch_3        (branch[6][3]),
    .history_tail    (history_tail[6]),
    .corrected0      (corrected0[6]),
    .corrected1      (corrected1[6])
  );

  psd_tile u_tile_07 (
    .clk             (clk),
    .state_digit     (2'd3),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[7], scan_in[7]}),
    .scan_out        ({scan_out[7], tile_scan_link[7]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[7]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[1]),
    .pred_survivor_1 (survivor[5]),
    .pred_survivor_2 (survivor[9]),
    .pred_survivor_3 (survivor[13]),
    .pred_branch_0   (branch[1][3]),
    .pred_branch_1   (branch[5][3]),
    .pred_branch_2   (branch[9][3]),
    .pred_branch_3   (branch[13][3]),
    .survivor        (survivor[7]),
    .branch_0        (branch[7][0]),
    .branch_1        (branch[7][1]),
    .branch_2        (branch[7][2]),
    .branch_3        (branch[7][3]),
    .history_tail    (history_tail[7]),
    .corrected0      (corrected0[7]),
    .corrected1      (corrected1[7])
  );

  psd_tile u_tile_08 (
    .clk             (clk),
    .state_digit     (2'd0),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[8], scan_in[8]}),
    .scan_out        ({scan_out[8], tile_scan_link[8]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[8]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[2]),
    .pred_survivor_1 (survivor[6]),
    .pred_survivor_2 (survivor[10]),
    .pred_survivor_3 (survivor[14]),
    .pred_branch_0   (branch[2][0]),
    .pred_branch_1   (branch[6][0]),
    .pred_branch_2   (branch[10][0]),
    .pred_branch_3   (branch[14][0]),
    .survivor        (survivor[8]),
    .branch_0        (branch[8][0]),
    .branch_1        (branch[8][1]),
    .branch_2        (branch[8][2]),
    .branch_3        (branch[8][3]),
    .history_tail    (history_tail[8]),
    .corrected0      (corrected0[8]),
    .corrected1      (corrected1[8])
  );

  psd_tile u_tile_09 (
    .clk             (clk),
    .state_digit     (2'd1),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[9], scan_in[9]}),
    .scan_out        ({scan_out[9], tile_scan_link[9]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[9]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[2]),
    .pred_survivor_1 (survivor[6]),
    .pred_survivor_2 (survivor[10]),
    .pred_survivor_3 (survivor[14]),
    .pred_branch_0   (branch[2][1]),
    .pred_branch_1   (branch[6][1]),
    .pred_branch_2   (branch[10][1]),
    .pred_branch_3   (branch[14][1]),
    .survivor        (survivor[9]),
    .branch_0        (branch[9][0]),
    .branch_1        (branch[9][1]),
    .branch_2        (branch[9][2]),
    .branch_3        (branch[9][3]),
    .history_tail    (history_tail[9]),
    .corrected0      (corrected0[9]),
    .corrected1      (corrected1[9])
  );

  psd_tile u_tile_10 (
    .clk             (clk),
    .state_digit     (2'd2),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[10], scan_in[10]}),
    .scan_out        ({scan_out[10], tile_scan_link[10]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[10]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[2]),
    .pred_survivor_1 (survivor[6]),
    .pred_survivor_2 (survivor[10]),
    .pred_survivor_3 (survivor[14]),
    .pred_branch_0   (branch[2][2]),
    .pred_branch_1   (branch[6][2]),
    .pred_branch_2   (branch[10][2]),
    .pred_branch_3   (branch[14][2]),
    .survivor        (survivor[10]),
    .branch_0        (branch[10][0]),
    .branch_1        (branch[10][1]),
    .branch_2        (branch[10][2]),
    .branch_3        (branch[10][3]),
    .history_tail    (history_tail[10]),
    .corrected0      (corrected0[10]),
    .corrected1      (corrected1[10])
  );

  psd_tile u_tile_11 (
    .clk             (clk),
    .state_digit     (2'd3),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[11], scan_in[11]}),
    .scan_out        ({scan_out[11], tile_scan_link[11]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[11]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[2]),
    .pred_survivor_1 (survivor[6]),
    .pred_survivor_2 (survivor[10]),
    .pred_survivor_3 (survivor[14]),
    .pred_branch_0   (branch[2][3]),
    .pred_branch_1   (branch[6][3]),
    .pred_branch_2   (branch[10][3]),
    .pred_branch_3   (branch[14][3]),
    .survivor        (survivor[11]),
    .branch_0        (branch[11][0]),
    .branch_1        (branch[11][1]),
    .branch_2        (branch[11][2]),
    .branch_3        (branch[11][3]),
    .history_tail    (history_tail[11]),
    .corrected0      (corrected0[11]),
    .corrected1      (corrected1[11])
  );

  psd_tile u_tile_12 (
    .clk             (clk),
    .state_digit     (2'd0),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[12], scan_in[12]}),
    .scan_out        ({scan_out[12], tile_scan_link[12]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[12]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[3]),
    .pred_survivor_1 (survivor[7]),
    .pred_survivor_2 (survivor[11]),
    .pred_survivor_3 (survivor[15]),
    .pred_branch_0   (branch[3][0]),
    .pred_branch_1   (branch[7][0]),
    .pred_branch_2   (branch[11][0]),
    .pred_branch_3   (branch[15][0]),
    .survivor        (survivor[12]),
    .branch_0        (branch[12][0]),
    .branch_1        (branch[12][1]),
    .branch_2        (branch[12][2]),
    .branch_3        (branch[12][3]),
    .history_tail    (history_tail[12]),
    .corrected0      (corrected0[12]),
    .corrected1      (corrected1[12])
  );

  psd_tile u_tile_13 (
    .clk             (clk),
    .state_digit     (2'd1),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[13], scan_in[13]}),
    .scan_out        ({scan_out[13], tile_scan_link[13]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[13]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[3]),
    .pred_survivor_1 (survivor[7]),
    .pred_survivor_2 (survivor[11]),
    .pred_survivor_3 (survivor[15]),
    .pred_branch_0   (branch[3][1]),
    .pred_branch_1   (branch[7][1]),
    .pred_branch_2   (branch[11][1]),
    .pred_branch_3   (branch[15][1]),
    .survivor        (survivor[13]),
    .branch_0        (branch[13][0]),
    .branch_1        (branch[13][1]),
    .branch_2        (branch[13][2]),
    .branch_3        (branch[13][3]),
    .history_tail    (history_tail[13]),
    .corrected0      (corrected0[13]),
    .corrected1      (corrected1[13])
  );

  psd_tile u_tile_14 (
    .clk             (clk),
    .state_digit     (2'd2),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[14], scan_in[14]}),
    .scan_out        ({scan_out[14], tile_scan_link[14]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[14]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[3]),
    .pred_survivor_1 (survivor[7]),
    .pred_survivor_2 (survivor[11]),
    .pred_survivor_3 (survivor[15]),
    .pred_branch_0   (branch[3][2]),
    .pred_branch_1   (branch[7][2]),
    .pred_branch_2   (branch[11][2]),
    .pred_branch_3   (branch[15][2]),
    .survivor        (survivor[14]),
    .branch_0        (branch[14][0]),
    .branch_1        (branch[14][1]),
    .branch_2        (branch[14][2]),
    .branch_3        (branch[14][3]),
    .history_tail    (history_tail[14]),
    .corrected0      (corrected0[14]),
    .corrected1      (corrected1[14])
  );

  psd_tile u_tile_15 (
    .clk             (clk),
    .state_digit     (2'd3),
    .rst             (rst),
    .run             (tile_run),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[15], scan_in[15]}),
    .scan_out        ({scan_out[15], tile_scan_link[15]}),
    .sample0         (sample0),
    .sample1         (sample1),
    .sample_live     (sample_live),
    .sample_first    (sample_first),
    .expected        (expected[15]),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .start_gain      (start_gain),
    .loop_shift      (loop_shift),
    .pred_survivor_0 (survivor[3]),
    .pred_survivor_1 (survivor[7]),
    .pred_survivor_2 (survivor[11]),
    .pred_survivor_3 (survivor[15]),
    .pred_branch_0   (branch[3][3]),
    .pred_branch_1   (branch[7][3]),
    .pred_branch_2   (branch[11][3]),
    .pred_branch_3   (branch[15][3]),
    .survivor        (survivor[15]),
    .branch_0        (branch[15][0]),
    .branch_1        (branch[15][1]),
    .branch_2        (branch[15][2]),
    .branch_3        (branch[15][3]),
    .history_tail    (history_tail[15]),
    .corrected0      (corrected0[15]),
    .corrected1      (corrected1[15])
  );
  // --------------------------------------------------------------------------
  // Column minimum, P1
  // --------------------------------------------------------------------------

  // Columns of the tile map, south to north
  localparam logic [3:0][3:0][3:0] COLUMN_STATES = {
    {4'd5,  4'd4, 4'd1,  4'd0},
    {4'd7,  4'd3, 4'd6,  4'd2},
    {4'd13, 4'd9, 4'd12, 4'd8},
    {4'd15, 4'd14, 4'd11, 4'd10}
  };

  logic [3:0][9:0] column_metric;
  logic [3:0][3:0] column_state;
  logic [3:0][5:0] column_words;

  for (genvar k = 0; k < 4; k++) begin : g_column
    logic [3:0][9:0] metric;
    logic [3:0][5:0] words;

    // Words 15, 14 and 13 of each history, registered beside each tile (P0)
    // because a column's tiles lie up to four rows from its pick stage
    for (genvar r = 0; r < 4; r++) begin : g_row
      always_ff @(posedge clk) begin
        if (rst) begin
          metric[r] <= '0;
          words[r]  <= '0;
        end else begin
          metric[r] <= survivor[COLUMN_STATES[k][r]][9:0];
          words[r]  <= {history_tail[COLUMN_STATES[k][r]], survivor[COLUMN_STATES[k][r]][73:70]};
        end
      end
    end

    psd_pick #(
      .PAYLOAD (6)
    ) u_pick (
      .clk          (clk),
      .rst          (rst),
      .metric       (metric),
      .state        (COLUMN_STATES[k]),
      .payload      (words),
      .best_metric  (column_metric[k]),
      .best_state   (column_state[k]),
      .best_payload (column_words[k])
    );
  end

  // --------------------------------------------------------------------------
  // Final minimum and output, P2 and O
  // --------------------------------------------------------------------------

  psd_output u_output (
    .clk           (clk),
    .rst           (rst),
    .pair_valid    (pair_valid),
    .column_metric (column_metric),
    .column_state  (column_state),
    .column_words  (column_words),
    .corrected0    (corrected0),
    .corrected1    (corrected1),
    .det_bits      (det_bits),
    .det_sample0   (det_sample0),
    .det_sample1   (det_sample1),
    .det_valid     (det_valid)
  );

endmodule
