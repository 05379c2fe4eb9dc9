// ============================================================================
// trial_delays_copy.sv    Mutant trial delay copy beside the original slice
// ============================================================================

module trial_delays_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  input  logic         res_ready,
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

  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        res_valid;
  logic [63:0] res_data;

  control_slice slice (.*);

  // Nets of the slice, connected by the script
  logic        start_request_event;
  logic [23:0] shadow_trial_delays;
  logic [23:0] trial_delays;
  logic        begin_run;
  logic        frame_take;

  // The mutant's copy of the trial delays, loaded in every cycle but that of
  // the start request. trial_delays is read only by the frame descriptor
  // of sre_seq, at begin_run and frame_take, so where the two agree in those
  // cycles the mutant follows the original in every other register and
  // output.
  logic [23:0] trial_delays_mutant;

  always_ff @(posedge clk) begin
    if (~start_request_event) begin
      trial_delays_mutant <= shadow_trial_delays;
    end
  end

  always @* begin
    if (`CHECKED) begin
      assert (trial_delays == trial_delays_mutant);
    end
  end

endmodule
