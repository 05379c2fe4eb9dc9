..
   ============================================================================
   microarchitecture.rst    unit partition and internal interfaces
   ============================================================================

==========================================
tonopah_sre microarchitecture
==========================================

1 Partition
===========

The RTL has one module per file under rtl/. The top level tonopah_sre holds
the reset synchronizers, the five unit clock gates and the units. All
internal signals of the core domain are synchronous to the rising edge of
clk. Every unit takes a synchronous active-high reset, which seq drives as
the core reset OR its flush. The module files are listed in the next table.

=======================  ================================================
Module                   Contents
=======================  ================================================
tonopah_sre              top level, reset synchronizers, unit gates
sre_reset_sync           two-flop reset synchronizer with scan bypass
sre_sync                 two-flop level synchronizer
sre_clock_gate           ICG cell wrapper
sre_snap_ram             fakeram7_64x256 wrapper, registered read
sre_regfile              fakeregfile_128x64 wrapper, registered read
sre_capture              tap count, tap register, snapshot memories
sre_window               row registers, delayed-sample alignment
sre_tone                 LANES tone-product lanes
sre_tone_lane            one lane
sre_fft                  FFT control, banks, permutations
sre_fft_butterfly        radix-4 and radix-2 butterfly datapath
sre_fft_twiddle          twiddle ROM
sre_accum                power, read-modify-write, spectrum banks
sre_peak                 peak search, fit, ratio, best trial
sre_divider              sequential divider
sre_seq                  estimate sequencer, counters, result port
sre_ahb                  AHB-Lite subordinate and register file
sre_cdc_fabric           fabric side of the crossings
sre_cdc_core             core side of the crossings
=======================  ================================================

2 Memory wrappers
=================

Both wrappers register the macro's read data in a register placed next to
the macro, so a read issued in cycle c is available as a register output in
cycle c + 2. The two-port wrapper ties rclk and wclk to one clock and holds
an assertion that ren and wen are never both high with raddr equal to waddr.

The wrapper ports are given in the next table.

===============  ============================================================
Wrapper          Ports
===============  ============================================================
sre_snap_ram     clk, ce, we, addr[5:0], wdata[255:0], rdata[255:0]
sre_regfile      clk, ren, raddr[6:0], rdata[63:0], wen, waddr[6:0],
                 wdata[63:0], wmask[63:0] (1 writes the bit)
===============  ============================================================

The simulation models sim/fakeram7_64x256.sv and sim/fakeregfile_128x64.sv
have exactly the macro pins of the LEF. fakeram7_64x256 reads and writes on
the rising edge when ce_in is high, with rd_out holding the word read. The
fakeregfile_128x64 reads on rclk when ren_in is high and writes the bits of
wmask_in on wclk when wen_in is high. A read of the word written in the same
cycle returns X.

3 Frame descriptor
==================

seq offers the next frame to the transform pipeline as a descriptor that it
holds stable while frame_pending is high. sre_fft takes it with a one-cycle
load_go pulse, and sre_window and sre_fft sample the fields in that cycle.
The fields are given in the next table.

==============  =====  ========================================================
Signal          Width  Meaning
==============  =====  ========================================================
frame_pending   1      a captured frame is ready to be loaded
frame_trial     2      trial index
frame_index     1      frame 0 or 1 of the snapshot
frame_delay     6      trial delay d, 0 to 32
frame_first     1      first frame of this trial in the estimate (writes without reading)
frame_last      1      last frame of the estimate
==============  =====  ========================================================

4 Load stream
=============

Exactly 10 cycles after load_go, sre_tone presents the first load beat, and
it presents the remaining beats on the following cycles without a gap, 128
beats at LANES = 4 and 256 at LANES = 2. Beat t carries points
LANES t to LANES t + LANES - 1 as load_data[24i+23:24i] = {re, im} of point
LANES t + i. sre_fft writes the beats as they come, so the window and tone
start reading 10 cycles ahead of the free write port.

sre_window samples frame_index and frame_delay at load_go, reads the rows
that it needs from sre_capture, and emits one window beat a cycle with
win_cur (samples LANES t to LANES t + LANES - 1 of the frame) and win_del
(the same samples delayed by d, zero before the snapshot start). It pulses
read_done when it has issued its last snapshot read of the frame.

5 Unload stream
===============

sre_fft unloads frame k in the load phase of frame k+1, or on its own when
frame k is the last of the estimate. A beat carries group j of section 4.2
of the specification, with unl_data[24i+23:24i] = {re, im} of bin 4j + i.
At LANES = 4 the 128 beats are consecutive. At LANES = 2 there is a beat on
every second cycle.

==============  =====  ========================================================
Signal          Width  Meaning
==============  =====  ========================================================
unl_valid       1      beat valid
unl_group       7      group j, bins 4j to 4j+3
unl_data        96     four bins
unl_trial       2      trial of the frame
unl_first       1      write power without reading
==============  =====  ========================================================

sre_fft also gives load_start (a pulse with the first load write),
unload_end (a pulse with the last unload beat) and fft_idle (no frame loaded
and none waiting for unload).

6 Spectrum probe port
=====================

sre_accum holds ACC0..ACC7 and gives the peak search and the read-back one
probe port on their read ports. It may be used only while no unload is in
progress and accum_busy is low. A request in cycle c with probe_rd high
returns probe_data in cycle c + 2, with bin 4j + i in bits [32i+31:32i] of
word probe_word of trial probe_trial.

==============  =====  ========================================================
Signal          Width  Meaning
==============  =====  ========================================================
probe_rd        1      read request
probe_trial     2      trial
probe_word      7      word j
probe_data      128    bins 4j to 4j+3, two cycles later
accum_busy      1      a read-modify-write is still in the pipeline
==============  =====  ========================================================

7 Peak search and sequencer
===========================

seq starts the peak search with peak_go, holding peak_lo and peak_hi stable.
sre_peak drives the probe port through seq, and ends with peak_done and
peak_result[55:0], bits 55:0 of the result word. seq adds the sequence count
in bits 63:56 and loads the result port.

The port shows res_valid only while core_reset is 0, so the result register
drives res_valid through one gate with the reset synchronizer's output. A
result loaded on the edge at which the core reset begins is therefore never
shown, and to keep DONE from reporting it, the done event leaves one cycle
after the load and only while core_reset is still 0. seq stays busy in that
cycle.

seq drives the capture with snap_go, a pulse that arms the capture of one
snapshot, and sre_capture answers with snap_done after writing row 63.
sre_window reads the snapshot memories through sre_capture with rd_en and
rd_addr[5:0], and gets rd_data[511:0] two cycles later. seq starts a capture
only when no frame of the snapshot in the memories still has to be read.

8 Clock gates
=============

sre_clock_gate has the ports clk, enable, test_enable and gated_clock, and
instantiates ICGx2_ASAP7_75t_R. seq drives the five enables from flops, each
forced high while the core reset or the flush is asserted. test_enable is
scan_en.
