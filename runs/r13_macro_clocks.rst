..
   ============================================================================
   r13_macro_clocks.rst    Run r13, the whole flow with macro clocks moved
   ============================================================================

=====================================================================
r13 whole flow and sign-off with the macro clocks moved (e3cbb10)
=====================================================================

1 What changed
==============

Against r10, commit e3cbb10 loads the tap register on snap_go as well (a
failing bench check, section 3 of the interface specification), moves each
macro clock pin up its tree ahead of its registers (run record r11) and
sources the port-register trace from flow/ports.tcl in the tree stage. The
run is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone beside the
working checkout, with an empty build folder, at four threads (eight for
detailed routing). Stage times in seconds:

::

   1_synth 21, 2_floorplan 29, 3_scan 4, 4_place 184, 5_repair 91,
   6_cts 217, 7_grt 1,307, 8_route 2,934, 9_fill 57, 10_eco 56,
   11_views 67, 11_model_ss 31, 11_model_ff 34, 11_gds 10

Global route needed three rounds to bring FF hold over half its margin:

::

   round 0: slow max 19.7, slow min 20.3, fast max 328.3, fast min 12.3
   round 1: slow max 20.0, slow min 20.3, fast max 328.3, fast min 17.4
   round 2: slow max 20.0, slow min 20.3, fast max 328.3, fast min 19.5

2 Sign-off
==========

Sign-off failed on the clocks check alone (flow/run_summary.py on the
run's folder):

::

   Verdict: FAIL
   func      SS           15.5        0.0       26.7        0.0
   func      FF          333.6        0.0        6.3        0.0
   shift     FF         6549.9        0.0        6.3        0.0

   - clocks: port_skew/func/SS/clk 0.06984 ns (at most 0.047),
     u_accum/u_bank0/rdata[4]_reg/CLK at 0.5634, mean 0.4936; 2 of 602 port registers over
   - clocks: slew/func/TT 60.088 ps (at most 60), u_peak/below_in_range_reg/CLK; 1 of 7492 pins over

Every other check passed: overflow 0, no router marker, DRC and LVS clean,
IR drop 1.63%, 61,888 cells (8,294 um2), utilization 58.6%, power 141.7 mW.

3 Causes and fixes
==================

The port-register offsets come from the macro clock moves: the buffers of
the accumulator's macro clock pins joined nets that its register tree
shares, and two accumulator port registers ended 64.7 and 69.8 ps after the
mean at SS (run record r11, section 3). The moves were withdrawn in commit
917b8ba.

The clock-pin slew is that of u_peak/below_in_range_reg at the end of
clknet_3_1_0__26071_, a leaf of seven registers 69 um wide behind a BUFx12.
The tree stage splits leaves over 50 ps of estimated slew at SS, and this
one was under that estimate. It is the same leaf in r10's tree, so the fix
is in the ECO (commit e99b0ac): the buffer that drives a clock pin over
60 ps at SS takes a faster flavour, which keeps its wires. Replayed on r13's
filled database, the ECO swapped 15 such buffers, left one pin over 60 ps at
SS whose driver had no faster flavour or was no buffer, and left no timing
violation. Both
fixes went into r14.

4 Not run
=========

The project's own checks were stopped when the run was superseded, so r13
has none.
