// ============================================================================
// sre_seq.sv    Estimate sequencer, unit enables and result port
// ============================================================================

module sre_seq (
  input  logic         clk,
  input  logic         core_reset,

  // Requests and configuration
  input  logic         start_event,
  input  logic         abort_event,
  input  logic [3:0]   snapshots,
  input  logic [23:0]  trial_delays,
  input  logic         readback_request,
  input  logic [1:0]   readback_trial,
  input  logic [8:0]   readback_bin,
  output logic         readback_ready,
  output logic [31:0]  readback_value,
  output logic         core_busy,

  // Done report
  input  logic         done_idle,
  output logic         done_send,
  output logic         done_aborted,
  output logic [63:0]  done_result,
  output logic [15:0]  done_frame_cycles,
  output logic [15:0]  done_snapshot_cycles,

  // Unit resets and clock enables
  output logic         unit_reset,
  output logic         enable_capture,
  output logic         enable_front,
  output logic         enable_fft,
  output logic         enable_accum,
  output logic         enable_peak,

  // Capture, window and transform
  output logic         snap_go,
  input  logic         snap_done,
  output logic         frame_pending,
  output logic [1:0]   frame_trial,
  output logic         frame_index,
  output logic [5:0]   frame_delay,
  output logic         frame_first,
  output logic         frame_last,
  input  logic         load_go,
  input  logic         read_done,
  input  logic         load_start,
  input  logic         unload_end,
  input  logic         fft_idle,

  // Spectrum probe and peak search
  input  logic         accum_busy,
  output logic         probe_rd,
  output logic [1:0]   probe_trial,
  output logic [6:0]   probe_word,
  input  logic [127:0] probe_data,
  output logic         peak_go,
  input  logic         peak_done,
  input  logic [55:0]  peak_result,
  input  logic         peak_probe_rd,
  input  logic [1:0]   peak_probe_trial,
  input  logic [6:0]   peak_probe_word,

  // Result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data
);

  // --------------------------------------------------------------------------
  // Estimate state
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    PEAK,
    FINISH,
    FLUSH,
    REPORT_ABORT
  } state_t;

  // 16 flush cycles cover the 12-cycle transform loop, the deepest pipeline
  localparam logic [3:0] FLUSH_LAST = 4'd15;

  state_t     state;
  state_t     state_next;
  logic [3:0] flush_count;
  logic [3:0] completions;
  logic       result_free;
  logic       run_over;
  logic       result_held;
  logic       report_pending;

  assign result_free = ~result_held & done_idle;
  assign run_over    = completions == snapshots & ~accum_busy & fft_idle;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:         if (start_event) state_next = RUN;
      RUN:          if (abort_event) state_next = FLUSH;
                    else if (run_over) state_next = PEAK;
      PEAK:         if (abort_event) state_next = FLUSH;
                    else if (peak_done) state_next = FINISH;
      FINISH:       if (abort_event) state_next = FLUSH;
                    else if (result_free) state_next = IDLE;
      FLUSH:        if (flush_count == FLUSH_LAST) state_next = REPORT_ABORT;
      REPORT_ABORT: if (done_idle) state_next = IDLE;
      default:      state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FLUSH) begin
      flush_count <= flush_count + 4'd1;
    end else begin
      flush_count <= 4'd0;
    end
  end

  assign unit_reset = core_reset | state == FLUSH;
  assign core_busy  = state != IDLE | ~done_idle | report_pending;

  // --------------------------------------------------------------------------
  // Unit clock enables
  // --------------------------------------------------------------------------

  // Each gate opens in the same cycle as the state that needs it, because the
  // enables come from the next state. Gates stay open through reset and flush
  // so that the synchronous unit resets get their edges, and the peak gate
  // gives one more edge after peak_done to clear the unit's outputs.
  logic [1:0] readback_step;
  logic [1:0] readback_step_next;
  logic       hold_open;
  logic       run_next;
  logic       peak_next;

  assign hold_open = core_reset | state_next == FLUSH;
  assign run_next  = state_next == RUN;
  assign peak_next = state_next == PEAK | state == PEAK;

  always_ff @(posedge clk) begin
    enable_capture <= hold_open | run_next;
    enable_front   <= hold_open | run_next;
    enable_fft     <= hold_open | run_next;
    enable_accum   <= hold_open | run_next | state_next == PEAK | readback_step_next != 2'd0;
    enable_peak    <= hold_open | peak_next;
  end

  // --------------------------------------------------------------------------
  // Snapshots and frame descriptor
  // --------------------------------------------------------------------------

  logic       begin_run;
  logic       frame_take;
  logic [3:0] captures;
  logic [2:0] offer;
  logic [2:0] offer_next;
  logic [3:0] offer_snapshot;
  logic [3:0] offer_snapshot_next;
  logic [2:0] reads;
  logic       capture_next;

  assign begin_run           = state == IDLE & start_event;
  assign frame_take          = state == RUN & frame_pending & load_go;
  assign offer_next          = begin_run ? 3'd0 : offer + 3'd1;
  assign offer_snapshot_next = begin_run ? 4'd0 : offer_snapshot + {3'd0, offer == 3'd7};
  assign capture_next        = state == RUN & read_done & reads == 3'd7 & captures != snapshots;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snap_go <= 1'b0;
    end else begin
      snap_go <= begin_run | capture_next;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_run) begin
      captures <= 4'd1;
      reads    <= 3'd0;
    end else if (state == RUN & read_done) begin
      reads    <= reads + 3'd1;
      captures <= captures + {3'd0, capture_next};
    end
  end

  // The descriptor of frame 0 of a snapshot is offered when its capture ends,
  // and the rest follow on each load_go
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_pending <= 1'b0;
    end else if (state != RUN) begin
      frame_pending <= 1'b0;
    end else if (snap_done) begin
      frame_pending <= 1'b1;
    end else if (frame_take & offer == 3'd7) begin
      frame_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_run | frame_take) begin
      offer          <= offer_next;
      offer_snapshot <= offer_snapshot_next;
      frame_delay    <= trial_delays[6 * offer_next[2:1] +: 6];
      frame_first    <= offer_snapshot_next == 4'd0 & ~offer_next[0];
      frame_last     <= offer_snapshot_next == snapshots - 4'd1 & offer_next == 3'd7;
    end
  end

  assign frame_trial = offer[2:1];
  assign frame_index = offer[0];

  // --------------------------------------------------------------------------
  // Frame and snapshot periods
  // --------------------------------------------------------------------------

  logic [2:0]  loads;
  logic [2:0]  unloads;
  logic        snapshot_end;
  logic [15:0] frame_timer;
  logic [15:0] frame_longest;
  logic [15:0] snapshot_timer;
  logic [15:0] snapshot_longest;

  assign snapshot_end = state == RUN & unload_end & unloads == 3'd7;

  always_ff @(posedge clk) begin
    if (begin_run) begin
      loads         <= 3'd0;
      frame_timer   <= 16'd0;
      frame_longest <= 16'd0;
    end else if (state == RUN & load_start) begin
      loads       <= loads + 3'd1;
      frame_timer <= 16'd1;
      if (loads != 3'd0 & frame_timer > frame_longest) begin
        frame_longest <= frame_timer;
      end
    end else if (state == RUN & frame_timer != 16'hFFFF) begin
      frame_timer <= frame_timer + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_run) begin
      unloads <= 3'd0;
    end else if (state == RUN & unload_end) begin
      unloads <= unloads + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_run) begin
      completions      <= 4'd0;
      snapshot_timer   <= 16'd0;
      snapshot_longest <= 16'd0;
    end else if (snapshot_end) begin
      completions    <= completions + 4'd1;
      snapshot_timer <= 16'd1;
      if (completions != 4'd0 & snapshot_timer > snapshot_longest) begin
        snapshot_longest <= snapshot_timer;
      end
    end else if (state == RUN & snapshot_timer != 16'hFFFF) begin
      snapshot_timer <= snapshot_timer + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  logic [55:0] result_hold;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      peak_go <= 1'b0;
    end else begin
      peak_go <= state == RUN & state_next == PEAK;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PEAK & peak_done) begin
      result_hold <= peak_result;
    end
  end

  // --------------------------------------------------------------------------
  // Spectrum probe
  // --------------------------------------------------------------------------

  // Read-back runs only between estimates. Step 1 issues the probe read and
  // step 3 takes probe_data, two cycles later.
  always_comb begin
    readback_step_next = readback_step;
    case (readback_step)
      2'd0:    if (state == IDLE & readback_request) readback_step_next = 2'd1;
      default: readback_step_next = readback_step + 2'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      readback_step <= 2'd0;
    end else begin
      readback_step <= readback_step_next;
    end
  end

  assign readback_ready = readback_step == 2'd3;
  assign readback_value = probe_data[32 * readback_bin[1:0] +: 32];

  assign probe_rd    = state == PEAK ? peak_probe_rd : readback_step == 2'd1;
  assign probe_trial = state == PEAK ? peak_probe_trial : readback_trial;
  assign probe_word  = state == PEAK ? peak_probe_word : readback_bin[8:2];

  // --------------------------------------------------------------------------
  // Result port and done report
  // --------------------------------------------------------------------------

  // A result that finds res_valid still set waits in FINISH, so the estimate
  // stays busy and its report is sent only once the result is loaded.
  //
  // The port shows res_valid only while the core is out of reset, so no
  // result is taken from the edge on which core_reset rises. The done report
  // leaves one cycle after the load, and only if the core is still out of
  // reset then, so that DONE follows only a result that res_valid presented.
  // report_pending keeps the core busy in that cycle.
  logic [7:0] sequence_count;
  logic       result_load;

  assign result_load = state == FINISH & ~abort_event & result_free;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_held    <= 1'b0;
      res_data       <= 64'd0;
      sequence_count <= 8'd0;
    end else if (result_load) begin
      result_held    <= 1'b1;
      res_data       <= {sequence_count + 8'd1, result_hold};
      sequence_count <= sequence_count + 8'd1;
    end else if (res_ready) begin
      result_held    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      report_pending <= 1'b0;
    end else begin
      report_pending <= result_load;
    end
  end

  assign res_valid = result_held & ~core_reset;

  assign done_send            = (report_pending & ~core_reset) | (state == REPORT_ABORT & done_idle);
  assign done_aborted         = state == REPORT_ABORT;
  assign done_result          = res_data;
  assign done_frame_cycles    = frame_longest;
  assign done_snapshot_cycles = snapshot_longest;

endmodule
