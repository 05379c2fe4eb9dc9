..
   ============================================================================
   r21_eco_clock_leaves.rst    Run r21, setup and hold swaps on r20's database
   ============================================================================

======================================================
r21 ECO margins and clock-leaf swaps on r20's database
======================================================

1 Cause
=======

Run r20 missed two targets of release 1.1: setup at SS was +5.5 ps in
func against r14's +7.7 ps, and hold at FF +2.9 ps against +3 ps. Its
ECO report showed why neither was mended:

- Setup: the ECO's setup margin was 3 ps, so +5.5 ps called for no swap.
  The worst path is r14's, from `u_window/pair_group[0]_reg` through its
  fanout buffers to `u_window/win_del[61]_reg`.
- Hold: the worst FF hold path, `u_capture/snap_done_reg` to
  `u_seq/frame_pending_reg` at +2.9 ps, runs through an INVx1, an AO21x1
  and an AND3x1 that are RVT already, the slowest flavour. Its launching
  flop's swap to RVT was undone, and no other cell on the path had a slower
  flavour left. The capturing flop's clock arrives 87 ps after the
  launching one's at FF, through a chain of delay buffers of the clock
  tree.

2 Change
========

Commit 8b99683 makes two changes to the ECO (`flow/eco.tcl`), both by
flavour swaps, which keep every wire:

- The margins are 10 ps for setup (was 3) and 4 ps for hold (was 3),
  above the targets.
- A hold miss left after the data swaps takes a swap on a clock leaf. The
  buffer that drives the capturing register's clock pin takes a faster
  flavour, or the buffer of the launching register a slower one. Leaves
  that clock a port register are left as the port swaps set them. A swap
  is undone unless it improves its own check and keeps setup at SS, hold
  at the other corner and the clock-pin slews of its leaf within their
  floors.

3 Run
=====

Run r21 is `make signoff` in the clone of r19 and r20, pulled to commit
8b99683. Make's content stamps reused r19's stages through fill, and
the run made the extraction, the ECO, the views, sign-off without a
record and the own checks. The ECO took 78 s, and its report was:

::

   setup round 0: worst 5.5 ps, 24 cells on the paths under 10 ps
   setup: 13 swaps kept, 0 undone
   hold round 0: worst 1.0 ps, 10 cells on the paths under 4 ps
   hold round 1: worst 2.9 ps, 5 cells on the paths under 4 ps
   hold: 4 swaps kept, 2 undone
   hold flavour swaps at SS: 1
   clock hold round 0 at fast: worst 2.9 ps, 2 leaves to try
     clkbuf_4_11_0_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL: 2.9 to 3.3 ps
     clkbuf_3_5_0__06775_ BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL: 3.3 to 4.7 ps
   after swaps: setup at slow 13.4 ps, hold at fast 4.7 ps, hold at slow 4.1 ps

Sign-off printed `SIGNOFF PASS tonopah_sre: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`, and every own check passed.

=======================================  ==============  ==============
Figure                                   r20             r21
=======================================  ==============  ==============
Setup WNS at SS, func                    +5.5 ps         +13.4 ps
Hold WNS at FF, both modes               +2.9 ps         +4.7 ps
Hold WNS at TT, both modes               +6.4 ps         +8.0 ps
Hold WNS at SS, both modes               +4.0 ps         +2.1 ps
Port registers from the mean, SS         +31.3 ps clk    +31.3 ps clk
Clock-pin slew at TT                     41.7 ps         41.7 ps
Cells, standard-cell area                56,726,         56,726,
                                         7,967.7 um2     7,967.7 um2
SLVT share                               6.56%           6.57%
Idle-to-full standard-cell power         13.86%          13.87%
Power, full-load window                  141.19 mW       141.19 mW
=======================================  ==============  ==============

The worst setup path is still pair_group to win_del, and the worst FF
hold path is still `u_capture/snap_done_reg` to `u_seq/frame_pending_reg`.

4 Hold at SS
============

Hold at SS fell from +4.0 ps to +2.1 ps, where the ECO read +4.1 ps. The
worst SS path is the input port scan_in[4] into
`u_window/row_back1[106]_reg`. The port budgets of the constraints count
from the register whose clock arrival lies nearest the mean (the
sign-off library's at_mean_arrival), and the leaf swaps moved which
register that is. Sign-off's effective constraints of r20 referenced
scan_in[4] to `u_fft/points[69]_reg/CLK`, and those of r21 to
`u_peak/u_divider/remainder[1]_reg/CLK`. The ECO reads the constraints
once, before its swaps, so it times the port paths against the old
reference. Reading the constraints again after the clock swaps was not
tried. Hold at SS has no target beyond sign-off's limit of 0, and that
limit is met.
