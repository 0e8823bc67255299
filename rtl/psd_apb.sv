// ============================================================================
// psd_apb.sv
// APB registers, sector gate and copy acknowledge on pclk
// ============================================================================

module psd_apb (
  input  logic            pclk,
  input  logic            presetn,
  input  logic            apb_sel,
  input  logic            apb_enable,
  input  logic            apb_write,
  input  logic [11:2]     apb_addr,
  input  logic [31:0]     apb_wdata,
  output logic [31:0]     apb_rdata,
  output logic            apb_ready,
  output logic            apb_slverr,
  input  logic            sector_gate,
  input  logic            detector_active,
  input  logic            copy_request,
  output logic            gate,
  output logic            pending,
  output logic            copy_hold,
  output logic            pclk_tick,
  output logic [11:0]     loop_shift,
  output logic [12:0]     start_phase,
  output logic [11:0]     start_freq,
  output logic [8:0]      start_gain,
  output logic [9:0][7:0] equalizer_taps,
  output logic [4:0][7:0] target_taps
);

  // --------------------------------------------------------------------------
  // Reset and crossings into pclk
  // --------------------------------------------------------------------------

  logic presetn_sync;
  logic rst;

  psd_sync u_reset_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (presetn_sync)
  );

  assign rst = ~presetn_sync;

  logic request_sync;
  logic active_sync;

  psd_sync u_request_sync (
    .clk      (pclk),
    .async_in (copy_request),
    .sync_out (request_sync)
  );

  psd_sync u_active_sync (
    .clk      (pclk),
    .async_in (detector_active),
    .sync_out (active_sync)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_LOOP        = 10'h004;
  localparam logic [9:0] WORD_START_PHASE = 10'h005;
  localparam logic [9:0] WORD_START_FREQ  = 10'h006;
  localparam logic [9:0] WORD_START_GAIN  = 10'h007;
  localparam logic [9:0] WORD_EQ0         = 10'h008;
  localparam logic [9:0] WORD_EQ1         = 10'h009;
  localparam logic [9:0] WORD_EQ2         = 10'h00a;
  localparam logic [9:0] WORD_TARGET0     = 10'h00c;
  localparam logic [9:0] WORD_TARGET1     = 10'h00d;

  localparam logic [23:0] ID_PART  = 24'h505344;
  localparam logic [3:0]  ID_LOGIC = 4'h1;
  localparam logic [3:0]  ID_METAL = 4'h0;

  logic [9:0] word;
  logic       read_only;
  logic       configuration;

  assign word = apb_addr[11:2];

  always_comb begin
    read_only     = 1'b0;
    configuration = 1'b0;
    case (word)
      WORD_ID, WORD_STATUS: begin
        read_only = 1'b1;
      end
      WORD_LOOP, WORD_START_PHASE, WORD_START_FREQ, WORD_START_GAIN,
      WORD_EQ0, WORD_EQ1, WORD_EQ2, WORD_TARGET0, WORD_TARGET1: begin
        configuration = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Transfer response
  // --------------------------------------------------------------------------

  logic access;
  logic error;
  logic stall;
  logic write_strobe;

  assign access       = apb_sel & apb_enable;
  assign error        = ~(read_only | configuration) | (apb_write & read_only);
  assign stall        = apb_write & configuration & copy_hold;
  assign apb_ready    = access & ~rst & ~stall;
  assign apb_slverr   = apb_ready & error;
  assign write_strobe = apb_ready & apb_write & configuration;

  // --------------------------------------------------------------------------
  // Identification
  // --------------------------------------------------------------------------

  logic [3:0]  metal_revision;
  logic [31:0] id_value;

  psd_revision #(
    .VALUE (ID_METAL)
  ) u_revision (
    .revision (metal_revision)
  );

  assign id_value = {ID_PART, ID_LOGIC, metal_revision};

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID:          read_value = id_value;
      WORD_STATUS:      read_value = {30'd0, pending, active_sync};
      WORD_LOOP:        read_value = {20'd0, loop_shift};
      WORD_START_PHASE: read_value = {19'd0, start_phase};
      WORD_START_FREQ:  read_value = {20'd0, start_freq};
      WORD_START_GAIN:  read_value = {23'd0, start_gain};
      WORD_EQ0:         read_value = equalizer_taps[3:0];
      WORD_EQ1:         read_value = equalizer_taps[7:4];
      WORD_EQ2:         read_value = {16'd0, equalizer_taps[9:8]};
      WORD_TARGET0:     read_value = target_taps[3:0];
      WORD_TARGET1:     read_value = {24'd0, target_taps[4]};
      default:          read_value = '0;
    endcase
  end

  assign apb_rdata = (apb_ready & ~apb_write) ? read_value : '0;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (rst) begin
      loop_shift     <= 12'h403;
      start_phase    <= '0;
      start_freq     <= '0;
      start_gain     <= 9'h080;
      equalizer_taps <= {72'd0, 8'h10};
      target_taps    <= {32'd0, 8'h20};
    end else if (write_strobe) begin
      case (word)
        WORD_LOOP:        loop_shift          <= apb_wdata[11:0];
        WORD_START_PHASE: start_phase         <= apb_wdata[12:0];
        WORD_START_FREQ:  start_freq          <= apb_wdata[11:0];
        WORD_START_GAIN:  start_gain          <= apb_wdata[8:0];
        WORD_EQ0:         equalizer_taps[3:0] <= apb_wdata;
        WORD_EQ1:         equalizer_taps[7:4] <= apb_wdata;
        WORD_EQ2:         equalizer_taps[9:8] <= apb_wdata[15:0];
        WORD_TARGET0:     target_taps[3:0]    <= apb_wdata;
        WORD_TARGET1:     target_taps[4]      <= apb_wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Copy handshake and pending flag
  // --------------------------------------------------------------------------

  // The hold acknowledge follows the synchronized request one edge later, in
  // reset too, so that a pclk reset never cuts a handshake: each rise of the
  // request is taken once and answered by one hold. A take clears pending
  // only outside the reset; the reset marks the configuration as changed, so
  // the reset values are copied before the next sector. A write that
  // completes on the edge that raises the hold is inside the copy, so the
  // clear wins.
  logic take;

  assign take = request_sync & ~copy_hold;

  always_ff @(posedge pclk) begin
    copy_hold <= request_sync;
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      pending <= 1'b1;
    end else if (take) begin
      pending <= 1'b0;
    end else if (write_strobe) begin
      pending <= 1'b1;
    end
  end

  // pclk_tick changes at every pclk edge outside the reset, so that the clk
  // domain can count pclk edges after a clk reset.
  always_ff @(posedge pclk) begin
    if (rst) begin
      pclk_tick <= 1'b0;
    end else begin
      pclk_tick <= ~pclk_tick;
    end
  end

  // --------------------------------------------------------------------------
  // Sector gate register
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (rst) begin
      gate <= 1'b0;
    end else begin
      gate <= sector_gate;
    end
  end

endmodule
