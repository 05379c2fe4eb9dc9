// ============================================================================
// control_tb.sv    Control plane testbench with stand-in datapath
// ============================================================================

`timescale 1ps / 1ps

module control_tb;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  localparam int CLK_HALF  = 470;
  localparam int HCLK_HALF = 1250;

  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] INFO            = 12'h004;
  localparam logic [11:0] CTRL            = 12'h008;
  localparam logic [11:0] STATUS          = 12'h00C;
  localparam logic [11:0] STATUS_CLEAR    = 12'h010;
  localparam logic [11:0] IRQ_ENABLE      = 12'h014;
  localparam logic [11:0] SNAPSHOTS       = 12'h018;
  localparam logic [11:0] BIN_RANGE       = 12'h01C;
  localparam logic [11:0] POWER           = 12'h020;
  localparam logic [11:0] TRIAL_DELAY0    = 12'h024;
  localparam logic [11:0] RESULT_LO       = 12'h034;
  localparam logic [11:0] RESULT_HI       = 12'h038;
  localparam logic [11:0] FRAME_CYCLES    = 12'h03C;
  localparam logic [11:0] SNAPSHOT_CYCLES = 12'h040;
  localparam logic [11:0] READBACK_TRIAL  = 12'h044;
  localparam logic [11:0] SPECTRUM        = 12'h800;

  localparam logic [31:0] BUSY       = 32'h01;
  localparam logic [31:0] DONE       = 32'h02;
  localparam logic [31:0] REFUSED    = 32'h04;
  localparam logic [31:0] ABORTED    = 32'h08;
  localparam logic [31:0] CORE_RESET = 32'h10;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         tap_valid = 1'b0;
  logic [511:0] tap_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [15:0]  scan_out;
  logic         other_ready = 1'b0;
  logic         other_drives = 1'b0;

  // The interconnect returns this subordinate's hreadyout unless a test
  // lets another subordinate end the previous data phase
  assign ahb_hready = other_drives ? other_ready : ahb_hreadyout;

  int hclk_phase;

  initial begin
    hclk_phase = $urandom_range(1, 2 * HCLK_HALF - 1);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #(hclk_phase);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  tonopah_sre #(
    .LANES (4)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  string test_name = "power-up";

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t [%s] %s", $time, test_name, what);
    end
  endfunction

  task automatic begin_test(input string name);
    test_name = name;
    $display("TEST %s", name);
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite manager
  // --------------------------------------------------------------------------

  localparam int QUEUE = 16;

  bit          q_write [QUEUE];
  logic [11:0] q_address [QUEUE];
  logic [2:0]  q_size [QUEUE];
  logic [1:0]  q_trans [QUEUE];
  logic [31:0] q_wdata [QUEUE];
  logic [31:0] q_rdata [QUEUE];
  bit          q_error [QUEUE];
  int          q_waits [QUEUE];
  int          q_count = 0;

  function automatic void queue_clear();
    q_count = 0;
  endfunction

  function automatic void queue_add(input bit write, input logic [11:0] address, input logic [2:0] size,
                                    input logic [31:0] wdata, input logic [1:0] trans = 2'b10);
    q_write[q_count]   = write;
    q_address[q_count] = address;
    q_size[q_count]    = size;
    q_trans[q_count]   = trans;
    q_wdata[q_count]   = wdata;
    q_count++;
  endfunction

  // Runs the queue as a pipelined manager: a new address is driven in every
  // cycle after an edge with hready high, and write data follows one phase later.
  // Every data phase is checked for the AHB-Lite response shape.
  task automatic queue_run();
    int  next = 0;
    int  presented = -1;
    int  data = -1;
    bit  accept = 1'b1;
    bit  error_first = 1'b0;
    int  timeout = 0;
    while (next < q_count || presented >= 0 || data >= 0) begin
      @(negedge hclk);
      if (accept) begin
        if (next < q_count) begin
          ahb_hsel   = 1'b1;
          ahb_htrans = q_trans[next];
          ahb_haddr  = q_address[next];
          ahb_hwrite = q_write[next];
          ahb_hsize  = q_size[next];
          presented  = next;
          next++;
        end else begin
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
          presented  = -1;
        end
        if (data >= 0 && q_write[data]) begin
          ahb_hwdata = q_wdata[data];
        end
      end
      if (data >= 0) begin
        if (!ahb_hreadyout) begin
          q_waits[data]++;
          check(!error_first, "ERROR response not completed in its second cycle");
          error_first = ahb_hresp;
        end else begin
          check(ahb_hresp == error_first, "ERROR response without its first cycle");
          q_error[data] = ahb_hresp;
          q_rdata[data] = ahb_hrdata;
          error_first   = 1'b0;
        end
      end
      accept = ahb_hready;
      if (accept) begin
        data      = presented;
        presented = -1;
        if (data >= 0) begin
          q_waits[data] = 0;
        end
      end
      timeout++;
      if (timeout > 2000) begin
        check(0, "AHB transfer hangs");
        break;
      end
    end
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output bit error, output int waits);
    queue_clear();
    queue_add(write, address, size, wdata);
    queue_run();
    rdata = q_rdata[0];
    error = q_error[0];
    waits = q_waits[0];
  endtask

  task automatic write32(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    access(1'b1, address, 3'd2, value, rdata, error, waits);
    check(!error && waits == 0, $sformatf("write 0x%03h not OKAY with no wait", address));
  endtask

  task automatic read32(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    access(1'b0, address, 3'd2, 32'd0, value, error, waits);
    check(!error && waits == 0, $sformatf("read 0x%03h not OKAY with no wait", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read32(address, value);
    check(value == expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    access(write, address, size, 32'hFFFF_FFFF, rdata, error, waits);
    check(error && waits == 1, $sformatf("%s: no two-cycle ERROR", what));
  endtask

  task automatic read_status(output logic [31:0] value);
    read32(STATUS, value);
  endtask

  // Both end just after the edge, once the design has updated
  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Result consumer
  // --------------------------------------------------------------------------

  bit          consume = 1'b1;
  bit          force_take = 1'b0;
  bit          started_up = 1'b0;
  logic [63:0] taken [$];
  logic        res_valid_last = 1'b0;
  logic [63:0] res_data_last;
  logic        res_ready_last = 1'b0;

  always @(negedge clk) begin
    res_ready <= force_take || (consume && ($urandom_range(0, 3) != 0));
  end

  always @(posedge clk) begin
    if (started_up && dut.core_reset == 1'b0) begin
      if (res_valid_last && !res_ready_last) begin
        check(res_valid && res_data == res_data_last, "result changed before it was taken");
      end
    end
    if (res_valid && res_ready) begin
      taken.push_back(res_data);
    end
    res_valid_last <= res_valid;
    res_data_last  <= res_data;
    res_ready_last <= res_ready;
  end

  // --------------------------------------------------------------------------
  // Result port across a core reset
  // --------------------------------------------------------------------------

  // Rising clk edges are counted from the fall of rst_n, edge 1 being the
  // first edge after it. A result may still be shown at edge 2, but from
  // edge 3 on the port must stay empty while rst_n is low.
  bit          fall_watch = 1'b0;
  longint      fall_time = 0;
  longint      fall_base = 0;
  int          fall_edges = 0;
  longint      clk_edges = 0;
  longint      peak_edge = 0;
  bit          peak_seen = 1'b0;
  bit          result_shown = 1'b0;
  longint      shown_edge = 0;
  logic [63:0] shown_data;

  always @(posedge clk) begin
    clk_edges++;
    if (dut.peak_go) begin
      peak_edge = clk_edges;
      peak_seen = 1'b1;
    end
    if (fall_watch && !rst_n && $time > fall_time) begin
      fall_edges++;
      if (fall_edges >= 3) begin
        check(!res_valid, $sformatf("res_valid 1 at edge %0d after rst_n fell", fall_edges));
        check(!(res_valid && res_ready), $sformatf("result taken at edge %0d after rst_n fell", fall_edges));
      end
    end
    if (fall_watch && res_valid && !result_shown && fall_edges <= 2) begin
      result_shown = 1'b1;
      shown_edge   = clk_edges;
      shown_data   = res_data;
    end
  end

  // --------------------------------------------------------------------------
  // Datapath monitor
  // --------------------------------------------------------------------------

  // Expected descriptor order, capture rule and the two period figures, from
  // the stand-in units' own pulses
  int          run_snapshots;
  logic [23:0] run_delays;
  int          snap_gos;
  int          snap_dones;
  int          frames_taken;
  int          reads_done;
  int          loads;
  int          unloads;
  longint      cycle = 0;
  longint      last_load;
  longint      last_snapshot_end;
  int          frame_max;
  int          snapshot_max;
  int          estimates_started = 0;

  always @(posedge clk) begin
    cycle++;
    if (dut.core_reset || !started_up) begin
      snap_gos = 0;
    end else begin
      if (dut.u_seq.begin_run) begin
        estimates_started++;
        run_snapshots = int'(dut.snapshots);
        run_delays    = dut.trial_delays;
        snap_gos      = 0;
        snap_dones    = 0;
        frames_taken  = 0;
        reads_done    = 0;
        loads         = 0;
        unloads       = 0;
        frame_max     = 0;
        snapshot_max  = 0;
      end
      if (dut.snap_go) begin
        check(reads_done == 8 * snap_gos, "capture started before the last read of the snapshot");
        snap_gos++;
        check(snap_gos <= run_snapshots, "more captures than snapshots");
      end
      if (dut.snap_done) begin
        snap_dones++;
      end
      if (dut.load_go && dut.frame_pending) begin
        int snapshot;
        int offer;
        snapshot = frames_taken / 8;
        offer    = frames_taken % 8;
        check(snapshot < snap_dones, "frame offered before its capture ended");
        check(dut.frame_trial == 2'(offer / 2) && dut.frame_index == 1'(offer % 2), "frame order not trial-major");
        check(dut.frame_delay == run_delays[6 * (offer / 2) +: 6], "frame delay not the trial's");
        check(dut.frame_first == (snapshot == 0 && offer % 2 == 0), "frame_first wrong");
        check(dut.frame_last == (snapshot == run_snapshots - 1 && offer == 7), "frame_last wrong");
        frames_taken++;
      end
      if (dut.read_done) begin
        reads_done++;
      end
      if (dut.load_start) begin
        if (loads % 8 != 0 && int'(cycle - last_load) > frame_max) begin
          frame_max = int'(cycle - last_load);
        end
        last_load = cycle;
        loads++;
      end
      if (dut.unload_end) begin
        unloads++;
        if (unloads % 8 == 0) begin
          if (unloads > 8 && int'(cycle - last_snapshot_end) > snapshot_max) begin
            snapshot_max = int'(cycle - last_snapshot_end);
          end
          last_snapshot_end = cycle;
        end
      end
      if (dut.peak_go) begin
        check(unloads == 8 * run_snapshots, "peak search before the last unload");
      end
    end
  end

  // Every unit must get clock edges while its reset is asserted, and none
  // while idle
  int flush_edges [5];
  int idle_edges;
  bit count_idle = 1'b0;

  always @(posedge dut.clk_capture) if (dut.u_seq.state == 3'd4) flush_edges[0]++;
  always @(posedge dut.clk_front)   if (dut.u_seq.state == 3'd4) flush_edges[1]++;
  always @(posedge dut.clk_fft)     if (dut.u_seq.state == 3'd4) flush_edges[2]++;
  always @(posedge dut.clk_accum)   if (dut.u_seq.state == 3'd4) flush_edges[3]++;
  always @(posedge dut.clk_peak)    if (dut.u_seq.state == 3'd4) flush_edges[4]++;

  always @(posedge clk) begin
    if (count_idle) begin
      idle_edges += int'(dut.clk_capture) + int'(dut.clk_front) + int'(dut.clk_fft)
                  + int'(dut.clk_accum) + int'(dut.clk_peak);
    end
  end

  // --------------------------------------------------------------------------
  // Estimate helpers
  // --------------------------------------------------------------------------

  int sequence_expected = 0;

  function automatic logic [55:0] peak_expected(input logic [8:0] lo, input logic [8:0] hi);
    logic [31:0] folded;
    folded = 32'd0;
    for (int t = 0; t < 4; t++) begin
      folded ^= dut.u_accum.spectrum[t][lo];
    end
    return {hi, lo, 6'd0, folded};
  endfunction

  task automatic configure(input int snapshots, input logic [8:0] lo, input logic [8:0] hi,
                           input logic [2:0] power, input logic [23:0] delays);
    write32(SNAPSHOTS, 32'(snapshots));
    write32(BIN_RANGE, {7'd0, hi, 7'd0, lo});
    write32(POWER, {29'd0, power});
    for (int t = 0; t < 4; t++) begin
      write32(TRIAL_DELAY0 + 12'(4 * t), {26'd0, delays[6 * t +: 6]});
    end
  endtask

  task automatic start();
    write32(CTRL, 32'h1);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, output bit reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if ((status & mask) == value) begin
        reached = 1'b1;
        break;
      end
      hclk_cycles(20);
    end
  endtask

  // Runs one estimate to its end and checks the result everywhere it appears
  task automatic run_estimate(input int snapshots, input logic [8:0] lo, input logic [8:0] hi);
    logic [23:0] delays;
    logic [31:0] status;
    logic [31:0] value;
    logic [55:0] expected;
    bit          reached;
    int          taken_before;
    delays = {6'($urandom_range(0, 32)), 6'($urandom_range(0, 32)), 6'($urandom_range(0, 32)), 6'($urandom_range(0, 32))};
    configure(snapshots, lo, hi, 3'($urandom_range(0, 7)), delays);
    write32(STATUS_CLEAR, 32'hE);
    taken_before = taken.size();
    start();
    read_status(status);
    check((status & (BUSY | REFUSED)) == BUSY, "START not accepted");
    wait_status(DONE, DONE, 400, reached);
    check(reached, "estimate did not finish");
    read_status(status);
    check((status & BUSY) == 0, "BUSY still set with DONE");
    sequence_expected++;
    expected = peak_expected(lo, hi);
    read32(RESULT_LO, value);
    check(value == expected[31:0], "RESULT_LO wrong");
    read32(RESULT_HI, value);
    check(value == {8'(sequence_expected), expected[55:32]}, $sformatf("RESULT_HI 0x%08h wrong", value));
    read32(FRAME_CYCLES, value);
    check(value == 32'(frame_max), $sformatf("FRAME_CYCLES %0d, measured %0d", value, frame_max));
    read32(SNAPSHOT_CYCLES, value);
    check(value == 32'(snapshot_max), $sformatf("SNAPSHOT_CYCLES %0d, measured %0d", value, snapshot_max));
    check(snap_gos == snapshots, "capture count differs from SNAPSHOTS");
    for (int i = 0; i < 200 && taken.size() == taken_before; i++) begin
      clk_cycles(1);
    end
    check(taken.size() == taken_before + 1 && taken[$] == {8'(sequence_expected), expected},
          "result port word differs");
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    #($urandom_range(0, 2 * CLK_HALF - 1));
    rst_n = 1'b0;
    clk_cycles(cycles);
    #($urandom_range(1, 2 * CLK_HALF - 2));
    rst_n = 1'b1;
    sequence_expected = 0;
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    @(negedge hclk);
    #($urandom_range(0, 2 * HCLK_HALF - 1));
    hresetn = 1'b0;
    hclk_cycles(cycles);
    #($urandom_range(1, 2 * HCLK_HALF - 2));
    hresetn = 1'b1;
  endtask

  task automatic settle();
    clk_cycles(12);
    hclk_cycles(8);
  endtask

  // Drops rst_n after the given delay and holds it for the given number of
  // clk cycles. A ready_edge of 2 or 3 holds res_ready at 1 from that edge on.
  task automatic watched_core_reset(input int delay, input int cycles, input int ready_edge);
    #(delay);
    fall_edges = 0;
    fall_time  = $time;
    fall_base  = clk_edges;
    rst_n      = 1'b0;
    @(posedge clk);
    #1;
    if (ready_edge == 2) begin
      force_take = 1'b1;
    end
    @(posedge clk);
    #1;
    check(!res_valid, "res_valid 1 just after edge 2");
    if (ready_edge == 3) begin
      force_take = 1'b1;
    end
    clk_cycles(cycles - 2);
    #($urandom_range(1, 2 * CLK_HALF - 2));
    rst_n             = 1'b1;
    force_take        = 1'b0;
    sequence_expected = 0;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Minimum lengths of the specification, and the shortest that the control
  // plane itself needs
  localparam int RST_MIN_CLK     = 64;
  localparam int HRST_MIN_HCLK   = 16;
  localparam int RST_SHORT_CLK   = 13;
  localparam int HRST_SHORT_HCLK = 3;

  logic [31:0] value;
  logic [31:0] status;
  bit          error;
  bit          reached;
  int          waits;
  int          started;

  initial begin
    hclk_cycles(4);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    #(20ns);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(100ns);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    started_up = 1'b1;
    settle();

    // ------------------------------------------------------------------------
    begin_test("register reset values");
    expect_read(ID,               32'h5352_4501, "ID");
    expect_read(INFO,             32'h0000_0044, "INFO");
    expect_read(CTRL,             32'h0,         "CTRL");
    expect_read(STATUS,           32'h0,         "STATUS");
    expect_read(STATUS_CLEAR,     32'h0,         "STATUS_CLEAR");
    expect_read(IRQ_ENABLE,       32'h0,         "IRQ_ENABLE");
    expect_read(SNAPSHOTS,        32'h1,         "SNAPSHOTS");
    expect_read(BIN_RANGE,        32'h01FE_0001, "BIN_RANGE");
    expect_read(POWER,            32'h0,         "POWER");
    expect_read(TRIAL_DELAY0,     32'd0,         "TRIAL_DELAY0");
    expect_read(TRIAL_DELAY0 + 4, 32'd8,         "TRIAL_DELAY1");
    expect_read(TRIAL_DELAY0 + 8, 32'd16,        "TRIAL_DELAY2");
    expect_read(TRIAL_DELAY0 + 12, 32'd32,       "TRIAL_DELAY3");
    expect_read(RESULT_LO,        32'h0,         "RESULT_LO");
    expect_read(RESULT_HI,        32'h0,         "RESULT_HI");
    expect_read(FRAME_CYCLES,     32'h0,         "FRAME_CYCLES");
    expect_read(SNAPSHOT_CYCLES,  32'h0,         "SNAPSHOT_CYCLES");
    expect_read(READBACK_TRIAL,   32'h0,         "READBACK_TRIAL");
    check(!irq, "irq set after reset");

    // ------------------------------------------------------------------------
    begin_test("register fields, sizes and errors");
    write32(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'h0000_000E, "IRQ_ENABLE field");
    write32(SNAPSHOTS, 32'hFFFF_FFFF);
    expect_read(SNAPSHOTS, 32'h0000_000F, "SNAPSHOTS field");
    write32(BIN_RANGE, 32'hFFFF_FFFF);
    expect_read(BIN_RANGE, 32'h01FF_01FF, "BIN_RANGE fields");
    write32(POWER, 32'hFFFF_FFFF);
    expect_read(POWER, 32'h7, "POWER field");
    write32(TRIAL_DELAY0 + 8, 32'hFFFF_FFFF);
    expect_read(TRIAL_DELAY0 + 8, 32'h3F, "TRIAL_DELAY2 field");
    write32(READBACK_TRIAL, 32'hFFFF_FFFF);
    expect_read(READBACK_TRIAL, 32'h3, "READBACK_TRIAL field");
    write32(BIN_RANGE, 32'h0000_0000);
    access(1'b1, BIN_RANGE + 12'd1, 3'd0, 32'h0000_0100, value, error, waits);
    expect_read(BIN_RANGE, 32'h0000_0100, "byte 1 write");
    access(1'b1, BIN_RANGE + 12'd3, 3'd0, 32'h0100_0000, value, error, waits);
    expect_read(BIN_RANGE, 32'h0100_0100, "byte 3 write");
    access(1'b1, BIN_RANGE + 12'd2, 3'd1, 32'h00AB_0000, value, error, waits);
    expect_read(BIN_RANGE, 32'h00AB_0100, "upper halfword write");
    access(1'b1, BIN_RANGE + 12'd1, 3'd1, 32'h0000_0055, value, error, waits);
    expect_read(BIN_RANGE, 32'h00AB_0055, "misaligned halfword taken as aligned");
    access(1'b1, BIN_RANGE + 12'd0, 3'd0, 32'h0000_0033, value, error, waits);
    expect_read(BIN_RANGE, 32'h00AB_0033, "byte 0 write");
    access(1'b1, SNAPSHOTS + 12'd1, 3'd0, 32'h0000_0200, value, error, waits);
    expect_read(SNAPSHOTS, 32'h0000_000F, "byte outside the field ignored");
    access(1'b0, BIN_RANGE + 12'd2, 3'd0, 32'h0, value, error, waits);
    check(value == 32'h00AB_0033 && !error, "byte read returns the whole word");
    write32(ID, 32'h0);
    write32(RESULT_LO, 32'hFFFF_FFFF);
    write32(STATUS, 32'hFFFF_FFFF);
    expect_read(ID, 32'h5352_4501, "ID after write");
    expect_read(RESULT_LO, 32'h0, "RESULT_LO after write");
    expect_read(STATUS, 32'h0, "STATUS after write");
    expect_error(1'b0, 12'h048, 3'd2, "read of 0x048");
    expect_error(1'b1, 12'h048, 3'd2, "write of 0x048");
    expect_error(1'b0, 12'h07C, 3'd2, "read of 0x07C");
    expect_error(1'b0, 12'h400, 3'd2, "read of 0x400");
    expect_error(1'b1, 12'h7FC, 3'd2, "write of 0x7FC");
    expect_error(1'b1, SPECTRUM, 3'd2, "write of the spectrum window");
    expect_error(1'b1, SPECTRUM + 12'h3FC, 3'd0, "byte write of the spectrum window");
    expect_error(1'b1, POWER, 3'd3, "64-bit write");
    expect_error(1'b0, POWER, 3'd4, "128-bit read");
    expect_read(POWER, 32'h7, "POWER after failed writes");
    queue_clear();
    queue_add(1'b0, ID, 3'd2, 32'h0, 2'b00);
    queue_add(1'b1, POWER, 3'd2, 32'h1, 2'b01);
    queue_run();
    check(!q_error[0] && q_waits[0] == 0 && !q_error[1] && q_waits[1] == 0, "IDLE and BUSY not zero-wait OKAY");
    expect_read(POWER, 32'h7, "BUSY transfer ignored");

    // ------------------------------------------------------------------------
    begin_test("pipelined transfers");
    queue_clear();
    queue_add(1'b1, POWER, 3'd2, 32'h2);
    queue_add(1'b0, POWER, 3'd2, 32'h0);
    queue_add(1'b1, 12'h100, 3'd2, 32'h0);
    queue_add(1'b1, SNAPSHOTS, 3'd2, 32'h3);
    queue_add(1'b0, 12'h200, 3'd2, 32'h0);
    queue_add(1'b0, SNAPSHOTS, 3'd2, 32'h0);
    queue_add(1'b1, READBACK_TRIAL, 3'd0, 32'h2);
    queue_add(1'b0, READBACK_TRIAL, 3'd2, 32'h0);
    queue_run();
    check(!q_error[0] && !q_error[1] && q_rdata[1] == 32'h2, "read after write in the next phase");
    check(q_error[2] && q_waits[2] == 1, "pipelined unmapped write not ERROR");
    check(!q_error[3] && !q_error[5] && q_rdata[5] == 32'h3, "write after ERROR lost");
    check(q_error[4] && q_waits[4] == 1, "pipelined unmapped read not ERROR");
    check(!q_error[7] && q_rdata[7] == 32'h2, "byte write then read");

    // ------------------------------------------------------------------------
    begin_test("estimate and result");
    write32(IRQ_ENABLE, 32'h2);
    run_estimate(2, 9'd5, 9'd400);
    check(irq, "irq not set with DONE enabled");
    write32(STATUS_CLEAR, 32'h2);
    hclk_cycles(2);
    check(!irq, "irq not cleared");
    run_estimate(1, 9'd1, 9'd510);
    run_estimate(3, 9'd510, 9'd510);
    expect_read(SNAPSHOT_CYCLES, 32'(snapshot_max), "SNAPSHOT_CYCLES");

    // ------------------------------------------------------------------------
    begin_test("idle gating");
    idle_edges = 0;
    count_idle = 1'b1;
    hclk_cycles(100);
    count_idle = 1'b0;
    check(idle_edges == 0, $sformatf("%0d unit clock edges while idle", idle_edges));

    // ------------------------------------------------------------------------
    begin_test("configuration written after START");
    configure(2, 9'd7, 9'd300, 3'd1, {6'd3, 6'd2, 6'd1, 6'd0});
    start();
    configure(5, 9'd9, 9'd200, 3'd4, {6'd30, 6'd31, 6'd32, 6'd29});
    hclk_cycles(2);
    configure(6, 9'd11, 9'd100, 3'd5, {6'd20, 6'd21, 6'd22, 6'd23});
    wait_status(DONE | BUSY, DONE, 400, reached);
    check(reached, "estimate did not finish");
    check(snap_gos == 2 && dut.power_shift == 3'd1, "estimate took a later configuration");
    sequence_expected++;
    expect_read(RESULT_LO, 32'(peak_expected(9'd7, 9'd300)), "RESULT_LO with the old range");
    write32(STATUS_CLEAR, 32'hE);

    // ------------------------------------------------------------------------
    begin_test("START refused");
    configure(0, 9'd1, 9'd510, 3'd0, 24'd0);
    started = estimates_started;
    start();
    read_status(status);
    check(status == REFUSED, "SNAPSHOTS 0 accepted");
    write32(STATUS_CLEAR, 32'h4);
    expect_read(STATUS, 32'h0, "REFUSED not cleared");
    configure(9, 9'd1, 9'd510, 3'd0, 24'd0);
    start();
    expect_read(STATUS, REFUSED, "SNAPSHOTS 9");
    configure(1, 9'd0, 9'd510, 3'd0, 24'd0);
    start();
    configure(1, 9'd100, 9'd99, 3'd0, 24'd0);
    start();
    configure(1, 9'd1, 9'd511, 3'd0, 24'd0);
    start();
    configure(1, 9'd1, 9'd510, 3'd0, {6'd0, 6'd33, 6'd0, 6'd0});
    start();
    hclk_cycles(20);
    check(estimates_started == started, "refused START started an estimate");
    write32(IRQ_ENABLE, 32'h4);
    hclk_cycles(2);
    check(irq, "irq not set by REFUSED");
    write32(IRQ_ENABLE, 32'h0);
    hclk_cycles(2);
    check(!irq, "irq not masked");
    write32(STATUS_CLEAR, 32'hE);
    configure(2, 9'd1, 9'd510, 3'd0, 24'd0);
    start();
    start();
    read_status(status);
    check(status == (BUSY | REFUSED), "START while BUSY not refused");
    wait_status(DONE | BUSY, DONE, 400, reached);
    check(reached, "estimate after refused START did not finish");
    sequence_expected++;
    write32(STATUS_CLEAR, 32'hE);

    // ------------------------------------------------------------------------
    begin_test("ABORT");
    write32(CTRL, 32'h2);
    expect_read(STATUS, 32'h0, "ABORT while idle");
    for (int k = 0; k < 6; k++) begin
      int taken_before;
      taken_before = taken.size();
      flush_edges = '{default: 0};
      start();
      clk_cycles(k == 0 ? 1 : $urandom_range(10, 3000));
      write32(CTRL, 32'h2);
      wait_status(BUSY | ABORTED, ABORTED, 50, reached);
      check(reached, "ABORT did not end the estimate");
      check(taken.size() == taken_before && !res_valid, "aborted estimate sent a result");
      for (int u = 0; u < 5; u++) begin
        check(flush_edges[u] >= 15, $sformatf("unit %0d got %0d edges in the flush", u, flush_edges[u]));
      end
      write32(STATUS_CLEAR, 32'h8);
    end
    started = estimates_started;
    write32(CTRL, 32'h3);
    read_status(status);
    check(status == BUSY && estimates_started >= started, "START with ABORT while idle");
    clk_cycles(200);
    write32(CTRL, 32'h3);
    read_status(status);
    check((status & REFUSED) != 0, "START with ABORT while busy not refused");
    wait_status(BUSY, 0, 50, reached);
    read_status(status);
    check(reached && (status & ABORTED) != 0, "START with ABORT did not abort");
    write32(STATUS_CLEAR, 32'hE);
    run_estimate(1, 9'd3, 9'd30);

    // ------------------------------------------------------------------------
    begin_test("spectrum read-back");
    for (int t = 0; t < 4; t++) begin
      write32(READBACK_TRIAL, 32'(t));
      for (int i = 0; i < 6; i++) begin
        int bin;
        bin = (i == 0) ? 0 : (i == 1) ? 511 : $urandom_range(0, 511);
        access(1'b0, SPECTRUM + 12'(4 * bin), 3'd2, 32'h0, value, error, waits);
        check(!error && waits > 0 && value == dut.u_accum.spectrum[t][bin],
              $sformatf("trial %0d bin %0d reads 0x%08h, spectrum 0x%08h", t, bin, value, dut.u_accum.spectrum[t][bin]));
      end
    end
    queue_clear();
    for (int i = 0; i < 4; i++) begin
      queue_add(1'b0, SPECTRUM + 12'(4 * (100 + i)), i[1:0] == 2'd0 ? 3'd0 : 3'd2, 32'h0);
    end
    queue_add(1'b0, ID, 3'd2, 32'h0);
    queue_run();
    for (int i = 0; i < 4; i++) begin
      check(!q_error[i] && q_rdata[i] == dut.u_accum.spectrum[3][100 + i], "back-to-back read-back");
    end
    check(q_rdata[4] == 32'h5352_4501 && q_waits[4] == 0, "register read after read-back");
    start();
    access(1'b0, SPECTRUM + 12'h10, 3'd2, 32'h0, value, error, waits);
    check(error && waits == 1, "read-back while BUSY not an immediate ERROR");
    wait_status(DONE | BUSY, DONE, 400, reached);
    check(reached, "estimate did not go on after a refused read-back");
    sequence_expected++;
    write32(STATUS_CLEAR, 32'hE);

    // ------------------------------------------------------------------------
    begin_test("second result waits");
    begin
      logic [63:0] first_result;
      consume = 1'b0;
      configure(1, 9'd2, 9'd20, 3'd0, 24'd0);
      start();
      wait_status(DONE | BUSY, DONE, 400, reached);
      sequence_expected++;
      first_result = res_data;
      check(res_valid && first_result[63:56] == 8'(sequence_expected), "first result not on the port");
      write32(STATUS_CLEAR, 32'h2);
      start();
      wait_status(DONE, DONE, 60, reached);
      check(!reached, "second DONE while the first result is not taken");
      read_status(status);
      check(status == BUSY, "BUSY not held while the second result waits");
      check(dut.u_seq.state == 3'd3, "second estimate not waiting in FINISH");
      check(res_valid && res_data == first_result, "waiting result disturbed the port");
      @(posedge clk);
      force_take = 1'b1;
      @(posedge clk);
      force_take = 1'b0;
      @(negedge clk);
      check(!res_valid, "res_valid not low in the cycle after the take");
      @(negedge clk);
      check(res_valid && res_data[63:56] == 8'(sequence_expected + 1), "second result not loaded the cycle after");
      sequence_expected++;
      wait_status(DONE | BUSY, DONE, 50, reached);
      check(reached, "second DONE missing");
      expect_read(RESULT_HI, res_data[63:32], "second RESULT_HI");
      consume = 1'b1;
      clk_cycles(20);
      write32(STATUS_CLEAR, 32'hE);
    end

    // ------------------------------------------------------------------------
    begin_test("core reset alone");
    for (int k = 0; k < 4; k++) begin
      configure(2, 9'd4, 9'd44, 3'd2, {6'd4, 6'd3, 6'd2, 6'd1});
      start();
      clk_cycles($urandom_range(5, 3000));
      if (k == 0) begin
        core_reset_pulse(RST_SHORT_CLK);
        started = estimates_started;
      end else begin
        fork
          core_reset_pulse(RST_MIN_CLK);
          begin
            hclk_cycles(4);
            read_status(status);
            check((status & (CORE_RESET | ABORTED | BUSY)) == (CORE_RESET | ABORTED),
                  $sformatf("STATUS 0x%02h during a core reset", status));
            started = estimates_started;
            start();
            access(1'b0, SPECTRUM, 3'd2, 32'h0, value, error, waits);
            check(error && waits == 1, "read-back during a core reset not ERROR");
            expect_read(SNAPSHOTS, 32'h2, "register file kept in a core reset");
            expect_read(BIN_RANGE, 32'h002C_0004, "register file kept in a core reset");
          end
        join
      end
      check(!res_valid, "res_valid after a core reset");
      settle();
      read_status(status);
      if (k == 0) begin
        check((status & ~DONE) == ABORTED, $sformatf("STATUS 0x%02h after a short core reset", status));
      end else begin
        check((status & ~DONE) == (ABORTED | REFUSED), $sformatf("STATUS 0x%02h after a core reset", status));
        check(estimates_started == started, "estimate started during a core reset");
      end
      write32(STATUS_CLEAR, 32'hE);
      run_estimate(1, 9'd6, 9'd60);
    end

    // ------------------------------------------------------------------------
    begin_test("fabric reset alone");
    for (int k = 0; k < 3; k++) begin
      logic [63:0] port_result;
      configure(2, 9'd8, 9'd88, 3'd0, 24'd0);
      start();
      clk_cycles($urandom_range(5, 2000));
      fabric_reset_pulse(k == 0 ? HRST_SHORT_HCLK : HRST_MIN_HCLK);
      access(1'b0, STATUS, 3'd2, 32'h0, status, error, waits);
      check(!error && status == BUSY, $sformatf("STATUS 0x%02h right after a fabric reset", status));
      expect_read(SNAPSHOTS, 32'h1, "SNAPSHOTS not reset");
      start();
      read_status(status);
      check(status == (BUSY | REFUSED), "START not refused while the core runs");
      access(1'b0, SPECTRUM, 3'd2, 32'h0, value, error, waits);
      check(error && waits == 1, "read-back after a fabric reset while the core runs");
      write32(STATUS_CLEAR, 32'h4);
      wait_status(DONE | BUSY, DONE, 400, reached);
      check(reached, "estimate did not finish after a fabric reset");
      sequence_expected++;
      expect_read(RESULT_HI, {8'(sequence_expected), peak_expected(9'd8, 9'd88)[55:32]}, "result after fabric reset");
      write32(STATUS_CLEAR, 32'hE);
      write32(BIN_RANGE, 32'h01FE_0001);
    end
    begin
      int taken_before;
      taken_before = taken.size();
      configure(1, 9'd8, 9'd88, 3'd0, 24'd0);
      start();
      while (dut.u_seq.state != 3'd2) clk_cycles(1);
      fabric_reset_pulse(60);
      settle();
      read_status(status);
      check(status == 0, "estimate ending during a fabric reset left STATUS set");
      check(taken.size() == taken_before + 1, "result not on the port after a fabric reset");
      sequence_expected++;
      run_estimate(1, 9'd1, 9'd510);
    end

    // ------------------------------------------------------------------------
    begin_test("fabric reset, then core reset");
    configure(2, 9'd8, 9'd88, 3'd0, 24'd0);
    start();
    clk_cycles(400);
    fabric_reset_pulse(HRST_MIN_HCLK);
    settle();
    expect_read(STATUS, BUSY, "core-only estimate not BUSY");
    clk_cycles($urandom_range(10, 800));
    core_reset_pulse(RST_MIN_CLK);
    settle();
    expect_read(STATUS, ABORTED, "core reset of a core-only estimate");
    write32(STATUS_CLEAR, 32'hE);
    run_estimate(1, 9'd1, 9'd510);

    // ------------------------------------------------------------------------
    begin_test("both resets");
    configure(3, 9'd8, 9'd88, 3'd0, 24'd0);
    write32(IRQ_ENABLE, 32'hE);
    start();
    clk_cycles(1000);
    fork
      core_reset_pulse(RST_MIN_CLK);
      fabric_reset_pulse(HRST_MIN_HCLK);
    join
    settle();
    expect_read(STATUS, 32'h0, "STATUS after both resets");
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    check(!res_valid && !irq, "outputs after both resets");
    run_estimate(1, 9'd1, 9'd510);

    // ------------------------------------------------------------------------
    begin_test("transfer in the first cycle after hresetn rises");
    for (int k = 0; k < 2; k++) begin
      logic [31:0] observed;
      // Ignored while hresetn is low, with hreadyout high
      @(negedge hclk);
      hresetn    = 1'b0;
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = SNAPSHOTS;
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'd2;
      repeat (HRST_MIN_HCLK) begin
        @(negedge hclk);
        ahb_hwdata = 32'h5;
        check(ahb_hreadyout && !ahb_hresp, "hreadyout low or ERROR while hresetn is low");
      end
      other_drives = 1'b1;
      other_ready  = 1'b1;
      @(negedge hclk);
      hresetn    = 1'b1;
      // Address phase at the first edge with hresetn high, accepted because
      // another subordinate ends its data phase
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = (k == 0) ? SNAPSHOTS : ID;
      ahb_hwrite = (k == 0);
      @(negedge hclk);
      other_drives = 1'b0;
      ahb_hsel     = 1'b0;
      ahb_htrans   = 2'b00;
      ahb_hwdata   = 32'h7;
      check(dut.fabric_reset, "fabric logic already out of reset");
      waits = 0;
      while (!ahb_hreadyout && waits < 20) begin
        waits++;
        @(negedge hclk);
      end
      observed = ahb_hrdata;
      check(waits > 0 && waits < 20 && !ahb_hresp, $sformatf("held transfer not served, %0d waits", waits));
      if (k == 0) begin
        expect_read(SNAPSHOTS, 32'h7, "write right after hresetn");
      end else begin
        check(observed == 32'h5352_4501, "read right after hresetn");
      end
    end

    // ------------------------------------------------------------------------
    begin_test("core reset in every cycle of a START");
    // The reset starts from eight hclk cycles before the START edge to one
    // after it, in steps of half a clk cycle. Whatever the order, the core
    // must run an estimate exactly when the fabric side shows BUSY.
    for (int k = 0; k < 48; k++) begin
      int length;
      length = (k % 2) ? RST_SHORT_CLK : RST_MIN_CLK;
      configure(1, 9'd1, 9'd510, 3'd0, 24'd0);
      write32(STATUS_CLEAR, 32'hE);
      started = estimates_started;
      fork
        begin
          hclk_cycles(8);
          start();
        end
        begin
          #(k * CLK_HALF);
          core_reset_pulse(length);
        end
      join
      settle();
      clk_cycles(100);
      read_status(status);
      check(((status & BUSY) != 0) == (dut.u_seq.state != 3'd0),
            $sformatf("BUSY %0d with the core %s, offset %0d", status & BUSY, dut.u_seq.state == 3'd0 ? "idle" : "running", k));
      if ((status & BUSY) != 0) begin
        wait_status(BUSY, 0, 400, reached);
        check(reached, "estimate after a reset during START did not end");
      end
      sequence_expected = (estimates_started > started) ? 1 : 0;
      write32(STATUS_CLEAR, 32'hE);
      if (k % 8 == 7) begin
        run_estimate(1, 9'd1, 9'd510);
      end
    end

    // ------------------------------------------------------------------------
    begin_test("fabric reset in every cycle of a done report");
    for (int k = 0; k < 14; k++) begin
      configure(1, 9'd1, 9'd510, 3'd0, 24'd0);
      start();
      while (dut.u_seq.state != 3'd3) clk_cycles(1);
      #(k * 2 * CLK_HALF / 2);
      fabric_reset_pulse((k % 2) ? HRST_SHORT_HCLK : HRST_MIN_HCLK);
      settle();
      sequence_expected++;
      read_status(status);
      check((status & ~DONE) == 0, $sformatf("STATUS 0x%02h after a fabric reset in a done report", status));
      write32(STATUS_CLEAR, 32'hE);
      hclk_cycles(40);
      read_status(status);
      check(status == 0, "late DONE after a fabric reset");
      run_estimate(1, 9'd1, 9'd510);
    end

    // ------------------------------------------------------------------------
    begin_test("resets in every cycle of a read-back");
    for (int k = 0; k < 16; k++) begin
      bit core_side;
      core_side = k < 10;
      fork
        access(1'b0, SPECTRUM + 12'h20, 3'd2, 32'h0, value, error, waits);
        begin
          hclk_cycles(1);
          #(k * 2 * CLK_HALF);
          if (core_side) begin
            core_reset_pulse((k % 2) ? RST_SHORT_CLK : RST_MIN_CLK);
          end
        end
      join
      if (core_side) begin
        check(error || value == dut.u_accum.spectrum[0][8], "read-back during a core reset neither ERROR nor data");
      end
      settle();
      write32(STATUS_CLEAR, 32'hE);
      access(1'b0, SPECTRUM + 12'h20, 3'd2, 32'h0, value, error, waits);
      check(!error && value == dut.u_accum.spectrum[0][8], "read-back after a reset");
    end
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          queue_clear();
          queue_add(1'b0, SPECTRUM + 12'h24, 3'd2, 32'h0);
          queue_run();
        end
        begin
          hclk_cycles(2 + k);
          fabric_reset_pulse((k % 2) ? HRST_SHORT_HCLK : HRST_MIN_HCLK);
        end
      join
      settle();
      access(1'b0, SPECTRUM + 12'h24, 3'd2, 32'h0, value, error, waits);
      check(!error && value == dut.u_accum.spectrum[0][9], "read-back after a fabric reset mid-read");
    end
    run_estimate(2, 9'd20, 9'd30);

    // ------------------------------------------------------------------------
    begin_test("core reset with a result on the port");
    begin
      int phases [10];
      phases     = '{0, 1, 2, CLK_HALF, 2 * CLK_HALF - 2, 2 * CLK_HALF - 1, 0, 0, 1, 2 * CLK_HALF - 1};
      phases[6]  = $urandom_range(3, 2 * CLK_HALF - 3);
      consume    = 1'b0;
      fall_watch = 1'b1;
      configure(1, 9'd12, 9'd120, 3'd0, 24'd0);
      for (int k = 0; k < 10; k++) begin
        write32(STATUS_CLEAR, 32'hE);
        start();
        wait_status(DONE | BUSY, DONE, 400, reached);
        check(reached && res_valid, "result not held on the port");
        clk_cycles($urandom_range(1, 20));
        @(posedge clk);
        watched_core_reset(phases[k], RST_MIN_CLK, (k < 7) ? 3 : 2);
        settle();
        check(!res_valid, "res_valid after a core reset");
        read_status(status);
        check((status & (BUSY | CORE_RESET | DONE)) == DONE, $sformatf("STATUS 0x%02h after a core reset", status));
        write32(STATUS_CLEAR, 32'hE);
      end
      fall_watch = 1'b0;
      consume    = 1'b1;
      run_estimate(1, 9'd1, 9'd510);
    end

    // ------------------------------------------------------------------------
    begin_test("core reset in every cycle around a result load");
    // rst_n falls in the cycle before edge R + offset, R being the first edge
    // that would show res_valid. The result is then shown by edge 2 exactly
    // for offsets from -1 on. A shown result may end with DONE or ABORTED.
    begin
      int          rise_delay;
      int          offset;
      int          delay;
      int          shown_count;
      int          hidden_count;
      int          shown_done_count;
      longint      search_end;
      longint      target;
      logic [31:0] result_lo;
      logic [31:0] result_hi;

      // The stand-in search draws its length at peak_go, so the load edge is
      // predicted from that count and the distance measured here
      configure(1, 9'd14, 9'd140, 3'd0, 24'd0);
      write32(STATUS_CLEAR, 32'hE);
      fall_edges   = 0;
      result_shown = 1'b0;
      peak_seen    = 1'b0;
      fall_watch   = 1'b1;
      start();
      wait (peak_seen);
      #1;
      search_end = peak_edge + longint'(dut.u_peak.last_step);
      wait (result_shown);
      rise_delay = int'(shown_edge - search_end);
      $display("res_valid rises %0d clk edges after the search count ends", rise_delay);
      wait_status(DONE | BUSY, DONE, 400, reached);
      check(reached, "estimate before the sweep did not finish");
      sequence_expected++;
      write32(STATUS_CLEAR, 32'hE);

      // Offsets -8 to 4, then -2 seven more times and -1 three more times
      shown_count      = 0;
      hidden_count     = 0;
      shown_done_count = 0;
      for (int k = 0; k < 23; k++) begin
        offset       = (k < 13) ? k - 8 : (k < 20) ? -2 : -1;
        fall_edges   = 0;
        result_shown = 1'b0;
        peak_seen    = 1'b0;
        start();
        wait (peak_seen);
        #1;
        target = peak_edge + longint'(dut.u_peak.last_step) + longint'(rise_delay) - 1 + longint'(offset);
        check(target > clk_edges, $sformatf("offset %0d already passed", offset));
        wait (clk_edges >= target);
        delay = $urandom_range(1, 2 * CLK_HALF - 1);
        watched_core_reset(delay, RST_MIN_CLK, 0);
        settle();
        read_status(status);
        $display("offset %0d, fall %0d ps after the edge: %s, STATUS 0x%02h", offset, delay,
                 result_shown ? $sformatf("res_valid at edge %0d", shown_edge - fall_base) : "no result shown", status);

        check(result_shown == (offset >= -1),
              $sformatf("offset %0d: result %0s by edge 2, load edge mispredicted", offset, result_shown ? "shown" : "not shown"));
        check(((status & DONE) != 0) != ((status & ABORTED) != 0), "not exactly one of DONE and ABORTED");
        check((status & DONE) == 0 || result_shown, "DONE for a result that res_valid never showed");
        check((status & (BUSY | CORE_RESET)) == 0, $sformatf("STATUS 0x%02h after a core reset", status));
        if ((status & DONE) != 0 && result_shown) begin
          read32(RESULT_LO, result_lo);
          read32(RESULT_HI, result_hi);
          check({result_hi, result_lo} == shown_data,
                $sformatf("RESULT 0x%08h_%08h, port showed 0x%016h", result_hi, result_lo, shown_data));
        end

        if (result_shown) begin
          shown_count++;
          shown_done_count += int'((status & DONE) != 0);
        end else begin
          hidden_count++;
        end
        write32(STATUS_CLEAR, 32'hE);
      end
      $display("%0d resets with the result shown by edge 2 (%0d of them with DONE), %0d without", shown_count,
               shown_done_count, hidden_count);
      check(shown_count > 0 && hidden_count > 0, "sweep missed the load");
      fall_watch = 1'b0;
      run_estimate(1, 9'd1, 9'd510);
    end

    // ------------------------------------------------------------------------
    begin_test("summary");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "control test FAILED");
    end
    $display("control test PASSED");
    $finish;
  end

  initial begin
    #(20ms);
    $fatal(1, "control test timed out");
  end

endmodule
