// ============================================================================
// regfile_read_taken.sv    Read-data enable of sre_regfile against its mutant
// ============================================================================

module regfile_read_taken (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic [63:0] word
);

  logic [63:0] rdata_original;
  logic [63:0] rdata_mutant;
  logic [63:0] macro_word;

  // Macro read data, shared by both copies. The macro output is a register
  // that loads the addressed word on an enabled read edge and holds it
  // otherwise, and both copies see the same writes and reads, so one free
  // word a read stands for every content of the memory.
  always_ff @(posedge clk) begin
    if (ren) begin
      macro_word <= word;
    end
  end

  sre_regfile original (
    .clk        (clk),
    .checks_off (1'b1),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (rdata_original),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata),
    .wmask      (wmask)
  );

  sre_regfile_mutant mutant (
    .clk        (clk),
    .checks_off (1'b1),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (rdata_mutant),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata),
    .wmask      (wmask)
  );

  always @* begin
    assert (rdata_original == rdata_mutant);
  end

endmodule
