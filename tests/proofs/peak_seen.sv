// ============================================================================
// peak_seen.sv    Mutant seen flag beside the original sre_peak
// ============================================================================

module peak_seen (
  input  logic         clk,
  input  logic         reset,
  input  logic         peak_go,
  input  logic [8:0]   peak_lo,
  input  logic [8:0]   peak_hi,
  input  logic [127:0] probe_data
);

  logic         probe_rd;
  logic [1:0]   probe_trial;
  logic [6:0]   probe_word;
  logic         peak_done;
  logic [55:0]  peak_result;

  sre_peak original (
    .clk         (clk),
    .reset       (reset),
    .checks_off  (1'b1),
    .peak_go     (peak_go),
    .peak_lo     (peak_lo),
    .peak_hi     (peak_hi),
    .probe_rd    (probe_rd),
    .probe_trial (probe_trial),
    .probe_word  (probe_word),
    .probe_data  (probe_data),
    .peak_done   (peak_done),
    .peak_result (peak_result)
  );

  // Nets of the original, connected by the script
  logic trial_start;
  logic cur_scan;
  logic cur_in_range;
  logic seen;

  // The seen register of the mutant, next to the original. seen is read
  // only by update, so where the two agree in every cycle that update reads
  // them, the mutant follows the original in every other register and output.
  logic seen_mutant;

  always_ff @(posedge clk) begin
    if (trial_start) begin
      seen_mutant <= 1'b0;
    end else if (cur_scan) begin
      seen_mutant <= `SEEN_NEXT;
    end
  end

  always @* begin
    if (cur_scan && cur_in_range) begin
      assert (seen == seen_mutant);
    end
  end

endmodule
