// ============================================================================
// tone_lane_range.sv    Rounded tone product never reaches -2,048
// ============================================================================

module tone_lane_range (
  input logic        clk,
  input logic [31:0] cur,
  input logic [31:0] del
);

  logic [23:0] point;
  logic [1:0]  filled = 2'd0;

  sre_tone_lane lane (
    .clk   (clk),
    .cur   (cur),
    .del   (del),
    .point (point)
  );

  always_ff @(posedge clk) begin
    if (filled != 2'd3) begin
      filled <= filled + 2'd1;
    end
  end

  // The lane is three registers deep, so the first points are left out. A
  // rounded part below -2,048 would leave the lane as -2,048, under the floor.
  always_comb begin
    if (filled == 2'd3) begin
      assert ($signed(point[23:12]) >= `RE_FLOOR);
      assert ($signed(point[11:0]) >= `IM_FLOOR);
    end
  end

endmodule
