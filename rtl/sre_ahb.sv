// ============================================================================
// sre_ahb.sv    AHB-Lite subordinate and register file
// ============================================================================

module sre_ahb #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_reset,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // Crossings
  output logic        start_send,
  output logic [3:0]  snapshots,
  output logic [8:0]  bin_lo,
  output logic [8:0]  bin_hi,
  output logic [2:0]  power_shift,
  output logic [23:0] trial_delays,
  input  logic        start_idle,
  output logic        abort_send,
  input  logic        abort_idle,
  output logic        readback_send,
  output logic [1:0]  readback_trial,
  output logic [8:0]  readback_bin,
  input  logic        readback_done,
  input  logic        readback_error,
  input  logic [31:0] readback_data,
  input  logic        done_event,
  input  logic        done_aborted,
  input  logic [63:0] done_result,
  input  logic [15:0] done_frame_cycles,
  input  logic [15:0] done_snapshot_cycles,
  input  logic        core_in_reset,
  input  logic        core_busy
);

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // Not reset: a transfer taken after hresetn rises, while the synchronized
  // reset is still asserted, is held here and served when the reset ends.
  logic        phase_valid;
  logic        phase_write;
  logic [2:0]  phase_size;
  logic [11:0] phase_address;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_valid   <= ahb_hsel & (ahb_htrans == NONSEQ | ahb_htrans == SEQ);
      phase_write   <= ahb_hwrite;
      phase_size    <= ahb_hsize;
      phase_address <= ahb_haddr;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  localparam logic [4:0] ID              = 5'd0;
  localparam logic [4:0] INFO            = 5'd1;
  localparam logic [4:0] CTRL            = 5'd2;
  localparam logic [4:0] STATUS          = 5'd3;
  localparam logic [4:0] STATUS_CLEAR    = 5'd4;
  localparam logic [4:0] IRQ_ENABLE      = 5'd5;
  localparam logic [4:0] SNAPSHOTS       = 5'd6;
  localparam logic [4:0] BIN_RANGE       = 5'd7;
  localparam logic [4:0] POWER           = 5'd8;
  localparam logic [4:0] TRIAL_DELAY0    = 5'd9;
  localparam logic [4:0] TRIAL_DELAY1    = 5'd10;
  localparam logic [4:0] TRIAL_DELAY2    = 5'd11;
  localparam logic [4:0] TRIAL_DELAY3    = 5'd12;
  localparam logic [4:0] RESULT_LO       = 5'd13;
  localparam logic [4:0] RESULT_HI       = 5'd14;
  localparam logic [4:0] FRAME_CYCLES    = 5'd15;
  localparam logic [4:0] SNAPSHOT_CYCLES = 5'd16;
  localparam logic [4:0] READBACK_TRIAL  = 5'd17;

  logic [4:0]  index;
  logic        spectrum;
  logic        mapped;
  logic        size_bad;
  logic        spectrum_read;
  logic [3:0]  byte_enable;

  assign index         = phase_address[6:2];
  assign spectrum      = phase_address[11];
  assign mapped        = ~spectrum & phase_address[10:7] == 4'd0 & index <= READBACK_TRIAL;
  assign size_bad      = phase_size[2] | (phase_size[1] & phase_size[0]);
  assign spectrum_read = spectrum & ~phase_write & ~size_bad;

  always_comb begin
    case (phase_size[1:0])
      2'd0:    byte_enable = 4'b0001 << phase_address[1:0];
      2'd1:    byte_enable = phase_address[1] ? 4'b1100 : 4'b0011;
      default: byte_enable = 4'b1111;
    endcase
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  logic       busy;
  logic [1:0] readback_trial_register;
  logic       serving;
  logic       fresh;
  logic       immediate_error;
  logic       register_access;
  logic       register_write;
  logic       error_first;
  logic       error_second;
  logic       spectrum_wait;
  logic       spectrum_ready;

  assign serving         = phase_valid & ~fabric_reset;
  assign fresh           = serving & ~(spectrum_wait | spectrum_ready | error_first | error_second);
  assign immediate_error = fresh & (size_bad | (~spectrum & ~mapped) | (spectrum & phase_write) | (spectrum_read & (busy | core_in_reset)));
  assign register_access = fresh & mapped & ~size_bad;
  assign register_write  = register_access & phase_write;
  assign readback_send   = fresh & spectrum_read & ~busy & ~core_in_reset;
  assign readback_trial  = readback_trial_register;
  assign readback_bin    = phase_address[10:2];

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      error_first    <= 1'b0;
      error_second   <= 1'b0;
      spectrum_wait  <= 1'b0;
      spectrum_ready <= 1'b0;
    end else begin
      error_first    <= spectrum_wait & readback_error;
      error_second   <= immediate_error | error_first;
      spectrum_wait  <= readback_send | (spectrum_wait & ~readback_done & ~readback_error);
      spectrum_ready <= spectrum_wait & readback_done;
    end
  end

  logic [31:0] readback_value;

  always_ff @(posedge hclk) begin
    if (spectrum_wait & readback_done) begin
      readback_value <= readback_data;
    end
  end

  // hresetn reaches ahb_hreadyout through one gate, so that every transfer
  // ends at once while the manager is in reset. The path needs a bound.
  assign ahb_hreadyout = ~hresetn | ~phase_valid | (~fabric_reset & (register_access | error_second | spectrum_ready));
  assign ahb_hresp     = immediate_error | error_first | error_second;

  // --------------------------------------------------------------------------
  // Control and status
  // --------------------------------------------------------------------------

  logic        running;
  logic        watch;
  logic        watch_busy;
  logic        watch_busy_previous;
  logic        config_valid;
  logic        control_write;
  logic        start_write;
  logic        start_accept;
  logic        clear_write;
  logic [3:1]  flag_clear;
  logic        done_set;
  logic        refused_set;
  logic        aborted_set;
  logic        done_flag;
  logic        refused_flag;
  logic        aborted_flag;
  logic [3:1]  irq_enable;

  // After a fabric reset the running estimate is known only from the core
  // busy level, which is watched until it has been seen low once.
  assign watch_busy = watch & core_busy;
  assign busy       = running | watch_busy | ~start_idle | ~abort_idle;

  assign config_valid = snapshots != 4'd0 & snapshots <= 4'd8
                      & bin_lo != 9'd0 & bin_lo <= bin_hi & bin_hi <= 9'd510
                      & trial_delays[5:0] <= 6'd32 & trial_delays[11:6] <= 6'd32
                      & trial_delays[17:12] <= 6'd32 & trial_delays[23:18] <= 6'd32;

  assign control_write = register_write & index == CTRL & byte_enable[0];
  assign start_write   = control_write & ahb_hwdata[0];
  assign start_accept  = start_write & ~busy & ~core_in_reset & config_valid;
  assign start_send    = start_accept;
  assign abort_send    = control_write & ahb_hwdata[1] & busy & abort_idle;

  assign clear_write = register_write & index == STATUS_CLEAR & byte_enable[0];
  assign flag_clear  = clear_write ? ahb_hwdata[3:1] : 3'b000;

  // The busy level can fall one cycle before the reset level is seen, so the
  // previous cycle also counts for ABORTED
  assign done_set    = done_event & ~done_aborted;
  assign refused_set = start_write & ~start_accept;
  assign aborted_set = (done_event & done_aborted) | (core_in_reset & (running | watch_busy | watch_busy_previous));

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      running <= 1'b0;
    end else if (start_accept) begin
      running <= 1'b1;
    end else if (done_event | core_in_reset) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      watch <= 1'b1;
    end else if (~core_busy) begin
      watch <= 1'b0;
    end
  end

  // A flag that is set and cleared in one cycle stays set
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      watch_busy_previous <= 1'b0;
      done_flag           <= 1'b0;
      refused_flag        <= 1'b0;
      aborted_flag        <= 1'b0;
      irq                 <= 1'b0;
    end else begin
      watch_busy_previous <= watch_busy;
      done_flag           <= done_set | (done_flag & ~flag_clear[1]);
      refused_flag        <= refused_set | (refused_flag & ~flag_clear[2]);
      aborted_flag        <= aborted_set | (aborted_flag & ~flag_clear[3]);
      irq                 <= |({aborted_flag, refused_flag, done_flag} & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // Every field but BIN_RANGE lies in byte 0
  logic [8:0] bin_lo_mask;
  logic [8:0] bin_hi_mask;
  logic [8:0] bin_lo_merged;
  logic [8:0] bin_hi_merged;
  logic       unused_write_bits;

  assign bin_lo_mask       = {byte_enable[1], {8{byte_enable[0]}}};
  assign bin_hi_mask       = {byte_enable[3], {8{byte_enable[2]}}};
  assign bin_lo_merged     = (bin_lo & ~bin_lo_mask) | (ahb_hwdata[8:0] & bin_lo_mask);
  assign bin_hi_merged     = (bin_hi & ~bin_hi_mask) | (ahb_hwdata[24:16] & bin_hi_mask);
  assign unused_write_bits = ^{ahb_hwdata[31:25], ahb_hwdata[15:9]};

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      irq_enable              <= 3'd0;
      snapshots               <= 4'd1;
      power_shift             <= 3'd0;
      trial_delays            <= {6'd32, 6'd16, 6'd8, 6'd0};
      readback_trial_register <= 2'd0;
    end else if (register_write & byte_enable[0]) begin
      case (index)
        IRQ_ENABLE:     irq_enable              <= ahb_hwdata[3:1];
        SNAPSHOTS:      snapshots               <= ahb_hwdata[3:0];
        POWER:          power_shift             <= ahb_hwdata[2:0];
        TRIAL_DELAY0:   trial_delays[5:0]       <= ahb_hwdata[5:0];
        TRIAL_DELAY1:   trial_delays[11:6]      <= ahb_hwdata[5:0];
        TRIAL_DELAY2:   trial_delays[17:12]     <= ahb_hwdata[5:0];
        TRIAL_DELAY3:   trial_delays[23:18]     <= ahb_hwdata[5:0];
        READBACK_TRIAL: readback_trial_register <= ahb_hwdata[1:0];
        default:        ;
      endcase
    end
  end

  // BIN_RANGE fields cross byte boundaries, so every lane is merged
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      bin_lo <= 9'd1;
      bin_hi <= 9'd510;
    end else if (register_write & index == BIN_RANGE) begin
      bin_lo <= bin_lo_merged;
      bin_hi <= bin_hi_merged;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [63:0] result;
  logic [15:0] frame_cycles;
  logic [15:0] snapshot_cycles;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      result          <= 64'd0;
      frame_cycles    <= 16'd0;
      snapshot_cycles <= 16'd0;
    end else if (done_set) begin
      result          <= done_result;
      frame_cycles    <= done_frame_cycles;
      snapshot_cycles <= done_snapshot_cycles;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] register_value;

  always_comb begin
    case (index)
      ID:              register_value = 32'h5352_4501;
      INFO:            register_value = {24'd0, 4'd4, 4'(LANES)};
      STATUS:          register_value = {27'd0, core_in_reset, aborted_flag, refused_flag, done_flag, busy};
      IRQ_ENABLE:      register_value = {28'd0, irq_enable, 1'b0};
      SNAPSHOTS:       register_value = {28'd0, snapshots};
      BIN_RANGE:       register_value = {7'd0, bin_hi, 7'd0, bin_lo};
      POWER:           register_value = {29'd0, power_shift};
      TRIAL_DELAY0:    register_value = {26'd0, trial_delays[5:0]};
      TRIAL_DELAY1:    register_value = {26'd0, trial_delays[11:6]};
      TRIAL_DELAY2:    register_value = {26'd0, trial_delays[17:12]};
      TRIAL_DELAY3:    register_value = {26'd0, trial_delays[23:18]};
      RESULT_LO:       register_value = result[31:0];
      RESULT_HI:       register_value = result[63:32];
      FRAME_CYCLES:    register_value = {16'd0, frame_cycles};
      SNAPSHOT_CYCLES: register_value = {16'd0, snapshot_cycles};
      READBACK_TRIAL:  register_value = {30'd0, readback_trial_register};
      default:         register_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = spectrum_ready ? readback_value : register_value;

endmodule
