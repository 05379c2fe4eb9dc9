..
   ============================================================================
   r11_hold_buffers.rst    Run r11, hold buffers by class and macro clocks
   ============================================================================

=====================================================
r11 hold buffers by endpoint class and macro clocks
=====================================================

1 Count
=======

The routed block of r10 holds 9,812 hold buffers (9,804 BUFx2 and eight
BUFx3, all named hold*), 15.7% of its 62,365 cells. The tree stage inserted
4,418 of them and global route the other 5,394; the repair's own summary
line counts insertion points, not buffers (1,134 at global route). The
script flow/hold_classes.tcl puts each buffer in the class of the endpoint
that its chain serves, on r10's final database with its extraction at FF
and the flow's constraints, where scan_en is free so that the shift paths
are timed:

::

   make script SCRIPT=flow/hold_classes.tcl FLOW_DIR=build/holdclass \
     HOLD_DB=build/final/tonopah_sre.odb HOLD_PARASITICS=build/final/tonopah_sre_ff.spef

2 Classes
=========

The next table gives the classes. Skew is the capture clock arrival minus
the launch clock arrival at FF (early, derated), slack is the endpoint's
hold slack now, and the last column is that slack less the cell delay of
the chain's hold buffers, an estimate of the slack without them.

=================================  =======  =========  ==============  ============  =============
Class                              Buffers  Endpoints  Skew mean (ps)  Slack mean    Without, mean
=================================  =======  =========  ==============  ============  =============
Scan shift, same unit gate         4,912    4,391      0.6             29.3          11.7
Scan shift, across unit gates      991      330        4.8             29.5          -12.6
Scan shift, from scan_in           54       15         -               26.0          -24.7
Tap inputs (minimum delay 0)       1,463    513        -               32.6          -10.5
AHB-Lite and res_ready inputs      55       30         -               35.4          6.9
Register to register, clk          1,199    1,372      8.0 to 23.5     41.2 to 57.5  21.4 to 23.6
Register to register, hclk         31       61         2.6             47.4          31.0
Macro bank data, address, control  827      888        -8.9 to 3.5     45.6 to 93.1  3.0 to 54.9
Macro bank mask                    4        320        -9.9            128.8         107.4
Capture macro data and address     276      303        -25.3           31.3          8.9
Crossings                          0        0          -               -             -
=================================  =======  =========  ==============  ============  =============

The scan shift class holds 5,957 buffers (61%). Its skew is about zero:
the QN-to-SI connection of neighbouring flops is simply shorter than the
scan flop's hold time plus the 8 ps uncertainty and the derate. At the
tree stage it held 1,743 buffers; global route, whose hold margin is
20 ps against the tree stage's 10 ps, added 3,900 more to the same-gate
chains, whose endpoints end with 29 ps of slack on average. The margin of
global route exists because detailed routing has taken up to 9 ps of FF
hold from the global route's figure (r08, r09). The macro inputs hold
1,107 buffers (11%) and do not dominate: the banks are clocked within
about 17 ps of their registers and the capture macros 25 ps before them.
Their buffers cover the macros' 55 ps input hold (50 ps derated by 10%),
which exceeds a register's clock-to-output plus the wire.

3 Macro clocks ahead of their registers
=======================================

The tree stage now moves each macro clock pin (clk, rclk and wclk) up its
own tree, behind one BUFx4, to the latest net that clocks it 60 ps before
the mean FF arrival of the registers that drive its inputs, as far as the
SS setup slack of those inputs allows less 20 ps. The stage writes the
moves to reports/macro_clocks.txt. The trial repeated the tree stage and
global route from r10's placement database (5_repair.odb), with the flow
of commit 63d3f42, and compared the counts with r10's stages:

======================================  ===========  ===========
Figure                                  r10          r11 trial
======================================  ===========  ===========
Macro clock pins moved                  0            26 of 26
Hold endpoints under margin, tree       2,596        2,023
Hold buffers after the tree             4,418        3,762
Hold buffers after global route         9,812        9,056
Cells after global route                62,365       61,607
Setup WNS at SS, global route (ps)      18.5         19.0
Hold WNS at FF, global route (ps)       13.2         15.1
Global route time                       28 min       23 min
======================================  ===========  ===========

The pins moved 24 to 102 ps earlier at FF. Six of the 26 (the clocks of
accumulator banks 0 and 1, the read clocks of banks 6 and 7 and FFT banks
0 and 2) stopped 5 to 24 ps short of their target, at the limit of their
inputs' setup slack or of their tree. The change removed 756 buffers (8%) and left setup and hold at global
route no worse, so it went into the whole run r13 (commit e3cbb10). There
it failed after routing: the accumulator's macro buffers hung on the delay
chain and root net that the unit's register tree shares (delaynet_18_clk
carried four of them, clk_accum six), and two accumulator port registers
then arrived 64.7 and 69.8 ps after the mean at SS, against 47 ps, even
after the ECO's clock-buffer swaps, behind leaf buffers already at BUFx16f
in SLVT:

::

   LATE    69.8    24.0 u_accum/u_bank0/rdata[4]_reg/CLK     clkbuf_4_0__f__06769_ BUFx16f_ASAP7_75t_SL
   LATE    64.7    23.4 u_accum/beat_data[88]_reg/CLK        clkbuf_3_1_0__06775_ BUFx16f_ASAP7_75t_SL

The global route's estimate had not shown it. The moves were withdrawn
(commit 917b8ba), and the tree is again that of r10. A move that stays
inside the part of a tree that clocks macros alone would avoid the shared
nets, but it was not tried in this pass.

4 Scan shift margin
===================

The scan shift class would fall by most of its 3,900 global-route buffers
with a margin of 10 ps for the SI pins at global route. It was not
adopted: the routed SI paths would then end near the margin's loss in
detailed routing (up to 9 ps), below the 6.0 ps that r10 signed off with,
and the buffers that the ECO would then need cannot be routed without
routing the block again (r12). The count stays as a known weakness.

5 Not run
=========

The classes were read with the flow's constraints at FF only.
