// ============================================================================
// control_slice.sv    Control units of tonopah_sre under the port rules
// ============================================================================

module control_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // Result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // Returns of the data path, left free
  input  logic         snap_done,
  input  logic         load_go,
  input  logic         read_done,
  input  logic         load_start,
  input  logic         unload_end,
  input  logic         fft_idle,
  input  logic         accum_busy,
  input  logic [127:0] probe_data,
  input  logic         peak_done,
  input  logic [55:0]  peak_result,
  input  logic         peak_probe_rd,
  input  logic [1:0]   peak_probe_trial,
  input  logic [6:0]   peak_probe_word
);

  // ==========================================================================
  // Clock and reset rules
  // ==========================================================================

  // The proof scripts put every flip-flop on one global clock with its
  // domain clock as the enable, so clk and hclk are 1 in a step where that
  // clock has a rising edge, and the two are otherwise free. The clocks of
  // 940 ps and 2.5 ns (interface specification, section 2) put two or three
  // clk edges into every hclk period. Each reset port stays low for its
  // minimum low time in the edges of both clocks (interface specification,
  // section 8), and both are low from the start, as at power-up.
  localparam int CORE_LOW_CLK    = 64;
  localparam int CORE_LOW_HCLK   = 8;
  localparam int FABRIC_LOW_CLK  = 8;
  localparam int FABRIC_LOW_HCLK = 16;

  logic       rst_n_previous;
  logic       hresetn_previous;
  logic       hclk_seen;
  logic [1:0] clk_rises;
  logic [$clog2(CORE_LOW_CLK + 1)-1:0]    core_low_clk;
  logic [$clog2(CORE_LOW_HCLK + 1)-1:0]   core_low_hclk;
  logic [$clog2(FABRIC_LOW_CLK + 1)-1:0]  fabric_low_clk;
  logic [$clog2(FABRIC_LOW_HCLK + 1)-1:0] fabric_low_hclk;

  // clk_rises counts the clk edges since the last hclk edge, one in the same
  // step included
  always @($global_clock) begin
    rst_n_previous   <= rst_n;
    hresetn_previous <= hresetn;

    if (hclk) begin
      hclk_seen <= 1'b1;
      clk_rises <= {1'b0, clk};
    end else if (clk) begin
      clk_rises <= clk_rises + 2'd1;
    end

    if (rst_n) begin
      core_low_clk  <= '0;
      core_low_hclk <= '0;
    end else begin
      if (clk & core_low_clk < CORE_LOW_CLK) begin
        core_low_clk <= core_low_clk + 1'b1;
      end
      if (hclk & core_low_hclk < CORE_LOW_HCLK) begin
        core_low_hclk <= core_low_hclk + 1'b1;
      end
    end

    if (hresetn) begin
      fabric_low_clk  <= '0;
      fabric_low_hclk <= '0;
    end else begin
      if (clk & fabric_low_clk < FABRIC_LOW_CLK) begin
        fabric_low_clk <= fabric_low_clk + 1'b1;
      end
      if (hclk & fabric_low_hclk < FABRIC_LOW_HCLK) begin
        fabric_low_hclk <= fabric_low_hclk + 1'b1;
      end
    end
  end

  always @* begin
    if (clk & ~hclk) begin
      assume (clk_rises != 2'd3);
    end
    if (hclk & hclk_seen) begin
      assume (clk_rises >= 2'd2);
    end
    if (rst_n & ~rst_n_previous) begin
      assume (core_low_clk == CORE_LOW_CLK & core_low_hclk == CORE_LOW_HCLK);
    end
    if (hresetn & ~hresetn_previous) begin
      assume (fabric_low_clk == FABRIC_LOW_CLK & fabric_low_hclk == FABRIC_LOW_HCLK);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic fabric_reset;

  sre_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (1'b0),
    .reset      (core_reset)
  );

  sre_reset_sync u_fabric_reset_sync (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .scan_mode  (1'b0),
    .reset      (fabric_reset)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        start_event;
  logic        abort_event;
  logic [3:0]  snapshots;
  logic [23:0] trial_delays;
  logic        readback_request;
  logic [1:0]  readback_trial;
  logic [8:0]  readback_bin;
  logic        readback_ready;
  logic [31:0] readback_value;
  logic        core_busy;
  logic        done_idle;
  logic        done_send;
  logic        done_aborted;
  logic [63:0] done_result;
  logic [15:0] done_frame_cycles;
  logic [15:0] done_snapshot_cycles;

  sre_seq u_seq (
    .clk                  (clk),
    .core_reset           (core_reset),
    .start_event          (start_event),
    .abort_event          (abort_event),
    .snapshots            (snapshots),
    .trial_delays         (trial_delays),
    .readback_request     (readback_request),
    .readback_trial       (readback_trial),
    .readback_bin         (readback_bin),
    .readback_ready       (readback_ready),
    .readback_value       (readback_value),
    .core_busy            (core_busy),
    .done_idle            (done_idle),
    .done_send            (done_send),
    .done_aborted         (done_aborted),
    .done_result          (done_result),
    .done_frame_cycles    (done_frame_cycles),
    .done_snapshot_cycles (done_snapshot_cycles),
    .unit_reset           (),
    .enable_capture       (),
    .enable_front         (),
    .enable_fft           (),
    .enable_accum         (),
    .enable_peak          (),
    .snap_go              (),
    .snap_done            (snap_done),
    .frame_pending        (),
    .frame_trial          (),
    .frame_index          (),
    .frame_delay          (),
    .frame_first          (),
    .frame_last           (),
    .load_go              (load_go),
    .read_done            (read_done),
    .load_start           (load_start),
    .unload_end           (unload_end),
    .fft_idle             (fft_idle),
    .accum_busy           (accum_busy),
    .probe_rd             (),
    .probe_trial          (),
    .probe_word           (),
    .probe_data           (probe_data),
    .peak_go              (),
    .peak_done            (peak_done),
    .peak_result          (peak_result),
    .peak_probe_rd        (peak_probe_rd),
    .peak_probe_trial     (peak_probe_trial),
    .peak_probe_word      (peak_probe_word),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_data             (res_data)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic        start_req;
  logic        start_ack;
  logic        abort_req;
  logic        abort_ack;
  logic        readback_req;
  logic        readback_ack;
  logic        done_req;
  logic        done_ack;
  logic        fabric_in_reset_level;
  logic        core_in_reset_level;
  logic        core_busy_level;
  logic [3:0]  shadow_snapshots;
  logic [8:0]  shadow_bin_lo;
  logic [8:0]  shadow_bin_hi;
  logic [2:0]  shadow_power_shift;
  logic [23:0] shadow_trial_delays;
  logic [1:0]  request_trial;
  logic [8:0]  request_bin;
  logic [31:0] readback_data;
  logic        report_aborted;
  logic [63:0] report_result;
  logic [15:0] report_frame_cycles;
  logic [15:0] report_snapshot_cycles;

  sre_cdc_core u_cdc_core (
    .clk                    (clk),
    .core_reset             (core_reset),
    .start_req              (start_req),
    .start_ack              (start_ack),
    .abort_req              (abort_req),
    .abort_ack              (abort_ack),
    .readback_req           (readback_req),
    .readback_ack           (readback_ack),
    .done_req               (done_req),
    .done_ack               (done_ack),
    .fabric_in_reset_level  (fabric_in_reset_level),
    .core_in_reset_level    (core_in_reset_level),
    .core_busy_level        (core_busy_level),
    .shadow_snapshots       (shadow_snapshots),
    .shadow_bin_lo          (shadow_bin_lo),
    .shadow_bin_hi          (shadow_bin_hi),
    .shadow_power_shift     (shadow_power_shift),
    .shadow_trial_delays    (shadow_trial_delays),
    .request_trial          (request_trial),
    .request_bin            (request_bin),
    .readback_data          (readback_data),
    .report_aborted         (report_aborted),
    .report_result          (report_result),
    .report_frame_cycles    (report_frame_cycles),
    .report_snapshot_cycles (report_snapshot_cycles),
    .start_event            (start_event),
    .abort_event            (abort_event),
    .snapshots              (snapshots),
    .bin_lo                 (),
    .bin_hi                 (),
    .power_shift            (),
    .trial_delays           (trial_delays),
    .readback_request       (readback_request),
    .readback_trial         (readback_trial),
    .readback_bin           (readback_bin),
    .readback_ready         (readback_ready),
    .readback_value         (readback_value),
    .done_send              (done_send),
    .done_aborted           (done_aborted),
    .done_result            (done_result),
    .done_frame_cycles      (done_frame_cycles),
    .done_snapshot_cycles   (done_snapshot_cycles),
    .done_idle              (done_idle),
    .core_busy              (core_busy)
  );

  logic        start_send;
  logic [3:0]  config_snapshots;
  logic [8:0]  config_bin_lo;
  logic [8:0]  config_bin_hi;
  logic [2:0]  config_power_shift;
  logic [23:0] config_trial_delays;
  logic        start_idle;
  logic        abort_send;
  logic        abort_idle;
  logic        readback_send;
  logic [1:0]  window_trial;
  logic [8:0]  window_bin;
  logic        readback_done;
  logic        readback_error;
  logic        done_event;
  logic        core_in_reset;
  logic        core_busy_seen;

  sre_cdc_fabric u_cdc_fabric (
    .hclk                  (hclk),
    .fabric_reset          (fabric_reset),
    .start_send            (start_send),
    .snapshots             (config_snapshots),
    .bin_lo                (config_bin_lo),
    .bin_hi                (config_bin_hi),
    .power_shift           (config_power_shift),
    .trial_delays          (config_trial_delays),
    .start_idle            (start_idle),
    .abort_send            (abort_send),
    .abort_idle            (abort_idle),
    .readback_send         (readback_send),
    .readback_trial        (window_trial),
    .readback_bin          (window_bin),
    .readback_done         (readback_done),
    .readback_error        (readback_error),
    .done_event            (done_event),
    .core_in_reset         (core_in_reset),
    .core_busy             (core_busy_seen),
    .start_req             (start_req),
    .start_ack             (start_ack),
    .abort_req             (abort_req),
    .abort_ack             (abort_ack),
    .readback_req          (readback_req),
    .readback_ack          (readback_ack),
    .done_req              (done_req),
    .done_ack              (done_ack),
    .fabric_in_reset_level (fabric_in_reset_level),
    .core_in_reset_level   (core_in_reset_level),
    .core_busy_level       (core_busy_level),
    .shadow_snapshots      (shadow_snapshots),
    .shadow_bin_lo         (shadow_bin_lo),
    .shadow_bin_hi         (shadow_bin_hi),
    .shadow_power_shift    (shadow_power_shift),
    .shadow_trial_delays   (shadow_trial_delays),
    .request_trial         (request_trial),
    .request_bin           (request_bin)
  );

  // ==========================================================================
  // AHB-Lite subordinate
  // ==========================================================================

  sre_ahb u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .fabric_reset         (fabric_reset),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hready           (ahb_hready),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .irq                  (irq),
    .start_send           (start_send),
    .snapshots            (config_snapshots),
    .bin_lo               (config_bin_lo),
    .bin_hi               (config_bin_hi),
    .power_shift          (config_power_shift),
    .trial_delays         (config_trial_delays),
    .start_idle           (start_idle),
    .abort_send           (abort_send),
    .abort_idle           (abort_idle),
    .readback_send        (readback_send),
    .readback_trial       (window_trial),
    .readback_bin         (window_bin),
    .readback_done        (readback_done),
    .readback_error       (readback_error),
    .readback_data        (readback_data),
    .done_event           (done_event),
    .done_aborted         (report_aborted),
    .done_result          (report_result),
    .done_frame_cycles    (report_frame_cycles),
    .done_snapshot_cycles (report_snapshot_cycles),
    .core_in_reset        (core_in_reset),
    .core_busy            (core_busy_seen)
  );

endmodule
