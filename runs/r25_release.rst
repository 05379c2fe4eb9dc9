..
   ============================================================================
   r25_release.rst    Run r25, release run of release 1.1
   ============================================================================

================================
r25 release run of release 1.1
================================

1 Run
=====

Run r25 is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
commit 114f22f beside the working checkout, from an empty build folder, at
four threads (eight for detailed routing), with the locked files copied
in. It ran every stage from synthesis, took 2 h 36 min, and its sign-off
printed:

::

   SIGNOFF PASS tonopah_sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed (5 passed, 0 failed). The recorded figures and the
pictures were committed as b2b7074, the clone was pulled to it, and
`make handoff`, `make readback` and `signoff run signoff/tonopah_sre.toml
--release` followed there (section 5). Commit b2b7074 changes no input of
any stage, so the views are those of r25's final database.

2 Pin buffers
=============

Record r24 found the cause of the route markers that stayed at spectrum
bank 4's pin edge since r14. 48 of the 64 nets into its wdata_in pins came
from drivers west of the bank, crossed it on M6 and dropped through M5 to
their M4 pins at the edge, at a pin pitch of 0.144 um. Commit 114f22f gives
each macro input pin whose driver lies behind the pin edge a buffer of its
own (BUFx2_ASAP7_75t_R, named pinbuf_*), set 2.7 um in front of the pin
before the repair stage's first command and kept from resizing and removal
until global route is done. Clock pins, constants and port-driven pins keep
their nets. The crossing nets now end on a buffer input in the channel,
and each pin's own net is a short one from the buffer beside it.

The repair stage's report gives the buffers by macro:

======================  ========  ============  =====  ========
Macros                  Buffered  Driver ahead  Clock  Constant
======================  ========  ============  =====  ========
Spectrum banks 0, 2, 7         0           144      2         0
Spectrum bank 1               79            65      2         0
Spectrum bank 3               78            66      2         0
Spectrum bank 4              109            35      2         0
Spectrum bank 5               64            80      2         0
Spectrum bank 6               79            65      2         0
Capture memories               0           264      1         0
FFT banks 0 and 1              0           128      2        16
FFT bank 2                     2           126      2        16
FFT bank 3                    19           109      2        16
======================  ========  ============  =====  ========

The figures for the spectrum banks 0, 2 and 7, the capture memories and
FFT banks 0 and 1 are for each macro. In all 430 buffers were added. After
the repair stage's legalization bank 4's buffers stood at x = 131.33 to
132.84 um, 2.3 to 3.8 um in front of its edge.

Global route judged the change before routing. The next table counts, by
layer, the route guides that overlap the strip x = 128.0 to 129.6 um,
y = 95.5 to 105.5 um along bank 4's data pins (`flow/pin_edge_guides.tcl`
on each run's 7_grt.odb).

=====  ===========  ===========
Layer  r24 guides   r25 guides
=====  ===========  ===========
M2              12           26
M3              23           24
M4             117           82
M5             104           14
M6             161          115
M7              20            1
=====  ===========  ===========

The vertical drops on M5 at the edge fell from 104 guides of 77 nets to 14
of 8. Global route needed one repair round instead of three, and ended
with no overflow in 596 s. After it, setup was +19.2 ps at SS and hold
+6.2 ps at FF on global-route wires. The placement holds 56,998 cells,
272 more than r19's, so besides the 430 pin buffers the repairs added 158
cells fewer.

A scratch build of the repair, clock tree and global route stages at the
same code, started from r24's placement, gave stage reports identical to
r25's.

3 Detailed routing
==================

The router's markers by reported iteration were:

::

   14893 1873 1383 63 39 38 38 22 22 20 20 13 13 10 10 10 9 29 1 1 1 1 1 1 1 1 0

No marker of the tenth iteration lay at bank 4. Nineteen lay at the pin
edge of FFT bank 0 (x = 89.96 um, y = 17 to 23.2 um), between nets into its
wdata_in pins and u_window nets that cross the bank on M6 to cells west of
it (net6324 runs from its driver at x = 120.0 um to a load at 78.8 um, for
instance). The other was an end-of-line keep-out on M4 between the nets of
rdata_out[31] and rdata_out[33] of FFT bank 2 at its pin edge
(x = 130.03 um), and it was the only marker of the 20th iteration. One
marker was left from the 18th iteration to the 25th. The router reached
no marker at its 26th iteration, after 89 minutes at a peak of 20.7 GB,
and no repair round ran:

::

   round 0: 0 markers after iteration 30 at most, 90 min

4 ECO and sign-off
==================

The ECO changed flavours only, and kept every wire. It made 1 setup swap,
3 hold swaps at FF and 2 at SS, one clock-leaf swap (clkbuf_3_5_0__06775_
from BUFx12_ASAP7_75t_L to SL, FF hold +3.5 to +4.6 ps) and 6 swaps for
clock-pin slew. The next table compares sign-off of r25 with that of r21,
the previous candidate, which stood on r19's route.

======================================  ===================  =====================
Figure                                  r21                  r25
======================================  ===================  =====================
Setup WNS at SS, func                   +13.4 ps             +10.6 ps
Hold WNS at FF, both modes              +4.7 ps              +4.6 ps
Hold WNS at TT and SS                   +8.0 and +2.1 ps     +13.2 and +19.0 ps
Hold buffers (`flow/hold_classes.tcl`)  3,899                3,851
Standard cells as routed                56,726               56,998
Standard-cell area, utilization         7,967.7 um2, 57.29%  7,979.5 um2, 57.33%
Clock-pin slew at TT                    41.7 ps              51.2 ps
Static IR drop, power at full load      1.63%, 141.2 mW      1.63%, 141.1 mW
Wire length                             435,172 um           419,314 um
Detailed route                          25 iterations (r19)  26 iterations, 89 min
======================================  ===================  =====================

The SS hold, which was the closest figure of r21 (+2.1 ps at the input
port scan_in[4]), is +19.0 ps at the same endpoint in r25. The clock-pin
slew at TT grew by 9.5 ps and stays under its 60 ps limit.

5 Hand-off and release
======================

In the clone at commit b2b7074, `make handoff` built the set and its
manifest (commit b2b7074, tree clean), and `make readback` passed:

::

   lef      pass      3s  220.158 x 122.310 um, 712 signal and 2 supply pins
   netlist  pass      3s  57012 cells, 712 ports, SS kit and macro Liberty
   sdc      pass      3s  func, shift in a plain sta session
   model    pass     47s  SS 1372 arcs, worst +3.7 ps (scan_out[2] max); FF 1372 arcs, worst +3.2 ps (scan_out[2] max)

The approved-list audit found no cell off the list and 6.40% SLVT, and the
idle-to-full ratio of standard-cell power was 13.80% (2.603 of
18.855 mW). Then the release bars:

::

   signoff run signoff/tonopah_sre.toml --release
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tonopah_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So release 1.1 is run r25, built from commit 114f22f.

6 Not checked and open
======================

The buffer selection in `flow/repair.tcl` has no test of its own. Its
effect is shown by the stage report and by the guide counts above. FFT
bank 0's pin edge now took the most markers at the tenth iteration, from
u_window nets that cross the bank over its data pins. None was left at
the 20th iteration in this run, but the router's convergence there has been
seen once. Detailed routing was not repeated at this commit, so whether
another run of the router's threads also reaches zero is not known.
