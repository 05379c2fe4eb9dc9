// ============================================================================
// fft_reset_read.sv    Mutant bank reads of sre_fft beside the original
// ============================================================================

module fft_reset_read (
  input  logic        clk,
  input  logic        reset,
  input  logic        frame_pending,
  input  logic [1:0]  frame_trial,
  input  logic        frame_index,
  input  logic        frame_first,
  input  logic        frame_last,
  input  logic        load_valid,
  input  logic [95:0] load_data,
  input  logic [63:0] word0,
  input  logic [63:0] word1,
  input  logic [63:0] word2,
  input  logic [63:0] word3,
  input  logic [63:0] other0,
  input  logic [63:0] other1,
  input  logic [63:0] other2,
  input  logic [63:0] other3
);

  logic        load_go;
  logic        unl_valid;
  logic [6:0]  unl_group;
  logic [95:0] unl_data;
  logic [1:0]  unl_trial;
  logic        unl_first;
  logic        load_start;
  logic        unload_end;
  logic        fft_idle;

  sre_fft original (
    .clk           (clk),
    .reset         (reset),
    .checks_off    (1'b1),
    .frame_pending (frame_pending),
    .frame_trial   (frame_trial),
    .frame_index   (frame_index),
    .frame_first   (frame_first),
    .frame_last    (frame_last),
    .load_go       (load_go),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .unl_valid     (unl_valid),
    .unl_group     (unl_group),
    .unl_data      (unl_data),
    .unl_trial     (unl_trial),
    .unl_first     (unl_first),
    .load_start    (load_start),
    .unload_end    (unload_end),
    .fft_idle      (fft_idle)
  );

  // Nets of the original, connected by the script
  logic        butterfly_read;
  logic        unload_read;
  logic        ren_original;
  logic [2:0]  read_unload;
  logic [8:0]  stage_valid;
  logic [63:0] rdata_original0;
  logic [63:0] rdata_original1;
  logic [63:0] rdata_original2;
  logic [63:0] rdata_original3;

  // Read enable of the mutant, whose reset loads 1
  logic ren_mutant;

  always_ff @(posedge clk) begin
    if (reset) begin
      ren_mutant <= 1'b1;
    end else begin
      ren_mutant <= `MUTANT_READ;
    end
  end

  // Bank wrappers of the mutant
  logic [63:0] rdata_mutant0;
  logic [63:0] rdata_mutant1;
  logic [63:0] rdata_mutant2;
  logic [63:0] rdata_mutant3;

  sre_regfile mutant_bank0 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant), .raddr(7'd0), .rdata(rdata_mutant0),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));
  sre_regfile mutant_bank1 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant), .raddr(7'd0), .rdata(rdata_mutant1),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));
  sre_regfile mutant_bank2 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant), .raddr(7'd0), .rdata(rdata_mutant2),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));
  sre_regfile mutant_bank3 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant), .raddr(7'd0), .rdata(rdata_mutant3),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));

  // Macro read data. Both sides read the address of the original, so a
  // read that both make returns one word, and a read of the mutant alone
  // returns any word.
  logic [63:0] out_original0;
  logic [63:0] out_original1;
  logic [63:0] out_original2;
  logic [63:0] out_original3;
  logic [63:0] out_mutant0;
  logic [63:0] out_mutant1;
  logic [63:0] out_mutant2;
  logic [63:0] out_mutant3;

  always_ff @(posedge clk) begin
    if (ren_original) begin
      out_original0 <= word0;
      out_original1 <= word1;
      out_original2 <= word2;
      out_original3 <= word3;
    end
    if (ren_mutant) begin
      out_mutant0 <= ren_original ? word0 : other0;
      out_mutant1 <= ren_original ? word1 : other1;
      out_mutant2 <= ren_original ? word2 : other2;
      out_mutant3 <= ren_original ? word3 : other3;
    end
  end

  // Bank read data must agree where the FFT takes it into its points. From
  // the points register on, the data path is a pipeline without enables that
  // both share, so agreement there gives the same unload data and writes.
  always @* begin
    if (read_unload[2] || stage_valid[2]) begin
      assert (rdata_original0 == rdata_mutant0);
      assert (rdata_original1 == rdata_mutant1);
      assert (rdata_original2 == rdata_mutant2);
      assert (rdata_original3 == rdata_mutant3);
    end
  end

endmodule
