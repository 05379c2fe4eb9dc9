// ============================================================================
// start_idle.sv    Mutant start idle beside the original control slice
// ============================================================================

module start_idle (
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
  logic fabric_reset;
  logic start_req;
  logic abort_idle;
  logic running;
  logic watch_busy;
  logic busy;

  // The mutant's start idle drops the synchronized acknowledge. start_idle
  // is read only by busy and by start_launch, which needs start_send and so a
  // low busy, so where busy agrees the mutant follows the original in every
  // register. busy leaves the fabric logic during a fabric reset only as
  // STATUS.BUSY on ahb_hrdata, because no transfer is served then.
  logic start_idle_mutant;
  logic busy_mutant;

  assign start_idle_mutant = ~start_req;
  assign busy_mutant       = running | watch_busy | ~start_idle_mutant | ~abort_idle;

  always @* begin
    if (`CHECKED) begin
      assert (busy == busy_mutant);
    end
  end

endmodule
