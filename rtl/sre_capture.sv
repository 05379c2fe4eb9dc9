// ============================================================================
// sre_capture.sv    Tap count, tap register and snapshot memories
// ============================================================================

module sre_capture (
  input  logic         clk_free,
  input  logic         clk,
  input  logic         reset,
  input  logic         checks_off,
  input  logic         core_reset,
  input  logic         tap_valid,
  input  logic [511:0] tap_data,
  input  logic         snap_go,
  output logic         snap_done,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [511:0] rd_data
);

  // --------------------------------------------------------------------------
  // Tap word count
  // --------------------------------------------------------------------------

  logic       tap_valid_q;
  logic [5:0] tap_count;

  // The count restarts only with the core reset, not with a flush, so that
  // the snapshot boundaries stay where the tap source expects them.
  always_ff @(posedge clk_free) begin
    if (core_reset) begin
      tap_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= tap_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    if (core_reset) begin
      tap_count <= 6'd0;
    end else if (tap_valid_q) begin
      tap_count <= tap_count + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot control
  // --------------------------------------------------------------------------

  logic       armed;
  logic       taking;
  logic [5:0] row;
  logic       row_write;
  logic       last_write;

  assign row_write  = tap_valid_q & (taking | (armed & tap_count == 6'd0));
  assign last_write = row_write & row == 6'd63;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (snap_go) begin
      armed <= 1'b1;
    end else if (row_write) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taking <= 1'b0;
    end else if (row_write) begin
      taking <= ~last_write;
    end
  end

  // row wraps to 0 after row 63, so it is 0 whenever the capture is armed
  always_ff @(posedge clk) begin
    if (reset) begin
      row <= 6'd0;
    end else if (row_write) begin
      row <= row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snap_done <= 1'b0;
    end else begin
      snap_done <= last_write;
    end
  end

  // --------------------------------------------------------------------------
  // Tap register
  // --------------------------------------------------------------------------

  // The tap comes in 375 ps late, so it goes straight into this register,
  // which loads only from the start of a snapshot to its end. It loads on
  // snap_go as well, because the boundary word can arrive on that edge.
  logic [511:0] tap_word;

  always_ff @(posedge clk) begin
    if (snap_go | armed | taking) begin
      tap_word <= tap_data;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot memories
  // --------------------------------------------------------------------------

  logic       ram_ce;
  logic [5:0] ram_addr;

  assign ram_ce   = row_write | rd_en;
  assign ram_addr = row_write ? row : rd_addr;

  sre_snap_ram u_snap0 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (row_write),
    .addr  (ram_addr),
    .wdata (tap_word[255:0]),
    .rdata (rd_data[255:0])
  );

  sre_snap_ram u_snap1 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (row_write),
    .addr  (ram_addr),
    .wdata (tap_word[511:256]),
    .rdata (rd_data[511:256])
  );

  // seq starts a capture only after the last read of the snapshot in memory
  always_ff @(posedge clk) begin
    assert (checks_off || !(row_write && rd_en));
  end

  always_ff @(posedge clk) begin
    assert (checks_off || !(snap_go && (armed || taking)));
  end

endmodule
