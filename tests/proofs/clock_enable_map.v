// ============================================================================
// clock_enable_map.v    Flip-flops on one global clock, clock as enable
// ============================================================================

(* techmap_celltype = "$dff" *)
module clock_enable_map (CLK, D, Q);

  parameter WIDTH        = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire enable = CLK_POLARITY ? CLK : ~CLK;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (enable ? D : Q),
    .Q (Q)
  );

endmodule
