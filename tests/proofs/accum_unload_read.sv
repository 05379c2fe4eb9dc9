// ============================================================================
// accum_unload_read.sv    Mutant bank reads of sre_accum beside the original
// ============================================================================

module accum_unload_read (
  input  logic        clk,
  input  logic        reset,
  input  logic        unl_valid,
  input  logic [6:0]  unl_group,
  input  logic [95:0] unl_data,
  input  logic [1:0]  unl_trial,
  input  logic        unl_first,
  input  logic [2:0]  shift,
  input  logic        probe_rd,
  input  logic [1:0]  probe_trial,
  input  logic [6:0]  probe_word,
  input  logic [7:0][63:0] word,
  input  logic [7:0][63:0] other
);

  logic [127:0] probe_data;
  logic         accum_busy;

  sre_accum original (
    .clk         (clk),
    .reset       (reset),
    .checks_off  (1'b1),
    .unl_valid   (unl_valid),
    .unl_group   (unl_group),
    .unl_data    (unl_data),
    .unl_trial   (unl_trial),
    .unl_first   (unl_first),
    .shift       (shift),
    .probe_rd    (probe_rd),
    .probe_trial (probe_trial),
    .probe_word  (probe_word),
    .probe_data  (probe_data),
    .accum_busy  (accum_busy)
  );

  // Nets of the original, connected by the script
  logic       magnitude_valid;
  logic       magnitude_first;
  logic [7:0] data_select;
  logic       ren_original0;
  logic       ren_original1;
  logic       ren_original2;
  logic       ren_original3;
  logic       ren_original4;
  logic       ren_original5;
  logic       ren_original6;
  logic       ren_original7;
  logic [63:0] rdata_original0;
  logic [63:0] rdata_original1;
  logic [63:0] rdata_original2;
  logic [63:0] rdata_original3;
  logic [63:0] rdata_original4;
  logic [63:0] rdata_original5;
  logic [63:0] rdata_original6;
  logic [63:0] rdata_original7;

  // Unload read flags of the mutant, 'unl_valid & ~unl_first' stuck at 1
  logic [3:0] beat_read_mutant;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_read_mutant <= 4'b0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        beat_read_mutant[t] <= `MUTANT_READ;
      end
    end
  end

  // The probe term of each bank enable is the original's, so the mutant
  // reads a bank wherever the original does and on its own unload flags.
  logic        ren_mutant0;
  logic        ren_mutant1;
  logic        ren_mutant2;
  logic        ren_mutant3;
  logic        ren_mutant4;
  logic        ren_mutant5;
  logic        ren_mutant6;
  logic        ren_mutant7;
  logic [63:0] rdata_mutant0;
  logic [63:0] rdata_mutant1;
  logic [63:0] rdata_mutant2;
  logic [63:0] rdata_mutant3;
  logic [63:0] rdata_mutant4;
  logic [63:0] rdata_mutant5;
  logic [63:0] rdata_mutant6;
  logic [63:0] rdata_mutant7;

  assign ren_mutant0 = (ren_original0 & `ORIGINAL_READS) | beat_read_mutant[0];
  assign ren_mutant1 = (ren_original1 & `ORIGINAL_READS) | beat_read_mutant[0];
  assign ren_mutant2 = (ren_original2 & `ORIGINAL_READS) | beat_read_mutant[1];
  assign ren_mutant3 = (ren_original3 & `ORIGINAL_READS) | beat_read_mutant[1];
  assign ren_mutant4 = (ren_original4 & `ORIGINAL_READS) | beat_read_mutant[2];
  assign ren_mutant5 = (ren_original5 & `ORIGINAL_READS) | beat_read_mutant[2];
  assign ren_mutant6 = (ren_original6 & `ORIGINAL_READS) | beat_read_mutant[3];
  assign ren_mutant7 = (ren_original7 & `ORIGINAL_READS) | beat_read_mutant[3];

  // Bank wrappers of the mutant
  sre_regfile mutant_bank0 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant0), .raddr(7'd0), .rdata(rdata_mutant0),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));
  sre_regfile mutant_bank1 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant1), .raddr(7'd0), .rdata(rdata_mutant1),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));
  sre_regfile mutant_bank2 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant2), .raddr(7'd0), .rdata(rdata_mutant2),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));
  sre_regfile mutant_bank3 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant3), .raddr(7'd0), .rdata(rdata_mutant3),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));
  sre_regfile mutant_bank4 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant4), .raddr(7'd0), .rdata(rdata_mutant4),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));
  sre_regfile mutant_bank5 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant5), .raddr(7'd0), .rdata(rdata_mutant5),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));
  sre_regfile mutant_bank6 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant6), .raddr(7'd0), .rdata(rdata_mutant6),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));
  sre_regfile mutant_bank7 (.clk(clk), .checks_off(1'b1), .ren(ren_mutant7), .raddr(7'd0), .rdata(rdata_mutant7),
                            .wen(1'b0), .waddr(7'd0), .wdata(64'd0), .wmask(64'd0));

  // Macro read data. Both sides read the address of the original, so a
  // read that both make returns one word, and a read of the mutant alone
  // returns any word.
  logic [63:0] out_original0;
  logic [63:0] out_original1;
  logic [63:0] out_original2;
  logic [63:0] out_original3;
  logic [63:0] out_original4;
  logic [63:0] out_original5;
  logic [63:0] out_original6;
  logic [63:0] out_original7;
  logic [63:0] out_mutant0;
  logic [63:0] out_mutant1;
  logic [63:0] out_mutant2;
  logic [63:0] out_mutant3;
  logic [63:0] out_mutant4;
  logic [63:0] out_mutant5;
  logic [63:0] out_mutant6;
  logic [63:0] out_mutant7;

  always_ff @(posedge clk) begin
    if (ren_original0) begin
      out_original0 <= word[0];
    end
    if (ren_original1) begin
      out_original1 <= word[1];
    end
    if (ren_original2) begin
      out_original2 <= word[2];
    end
    if (ren_original3) begin
      out_original3 <= word[3];
    end
    if (ren_original4) begin
      out_original4 <= word[4];
    end
    if (ren_original5) begin
      out_original5 <= word[5];
    end
    if (ren_original6) begin
      out_original6 <= word[6];
    end
    if (ren_original7) begin
      out_original7 <= word[7];
    end
    if (ren_mutant0) begin
      out_mutant0 <= ren_original0 ? word[0] : other[0];
    end
    if (ren_mutant1) begin
      out_mutant1 <= ren_original1 ? word[1] : other[1];
    end
    if (ren_mutant2) begin
      out_mutant2 <= ren_original2 ? word[2] : other[2];
    end
    if (ren_mutant3) begin
      out_mutant3 <= ren_original3 ? word[3] : other[3];
    end
    if (ren_mutant4) begin
      out_mutant4 <= ren_original4 ? word[4] : other[4];
    end
    if (ren_mutant5) begin
      out_mutant5 <= ren_original5 ? word[5] : other[5];
    end
    if (ren_mutant6) begin
      out_mutant6 <= ren_original6 ? word[6] : other[6];
    end
    if (ren_mutant7) begin
      out_mutant7 <= ren_original7 ? word[7] : other[7];
    end
  end

  // Bank read data must agree where it is taken: into the read-modify-write
  // sum of a frame that is not the first, and by the read-back and the peak
  // search two cycles after their probe read. The probe waits for the unload
  // to drain, as sre_accum asserts.
  logic [1:0] probe_history;

  always_ff @(posedge clk) begin
    probe_history <= {probe_history[0], probe_rd};
  end

  always @* begin
    assume (!(probe_rd && (unl_valid || accum_busy)));
    if ((magnitude_valid && !magnitude_first) || probe_history[1]) begin
      assert (!data_select[0] || rdata_original0 == rdata_mutant0);
      assert (!data_select[1] || rdata_original1 == rdata_mutant1);
      assert (!data_select[2] || rdata_original2 == rdata_mutant2);
      assert (!data_select[3] || rdata_original3 == rdata_mutant3);
      assert (!data_select[4] || rdata_original4 == rdata_mutant4);
      assert (!data_select[5] || rdata_original5 == rdata_mutant5);
      assert (!data_select[6] || rdata_original6 == rdata_mutant6);
      assert (!data_select[7] || rdata_original7 == rdata_mutant7);
    end
  end

endmodule
