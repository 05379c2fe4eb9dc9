..
   ============================================================================
   r24_release.rst    Run r24, second release run of release 1.1
   ============================================================================

=======================================
r24 second release run of release 1.1
=======================================

1 Run
=====

Run r24 is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
commit 5a267dd beside the working checkout, from an empty build folder, at
four threads (eight for detailed routing), with the locked files copied
in. It was to be the release run of release 1.1, with the route stage's
repair rounds (run record r23).

The clone was pulled twice while it ran. During global route it was pulled
to commit 4b011a7, which runs each router call in a session of its own and
tries a round again after DRT-1231; the route stage had not begun, and the
stages before it have the same inputs at both commits. During the first
router session it was pulled to commit 7997a00, which mends the lookup of
the marker's nets before any round had started: the router's report names
nets as the database holds them, with escapes (u_accum\/probe_data[92] at
iteration 10), and reading them as a Tcl list lost the escape, so the
round would have stopped on a net it could not find. The first session's
own part of the script is the same at both commits. Its content stamp is
that of 4b011a7, so a later make in the clone would run the route stage
again.

The stage reports of the floorplan, scan, placement, repair, the clock
trees and global route were identical to r19's and r22's, and global
route took 668 s.

2 Detailed routing
==================

Track assignment departed from r19's and r22's as before (25,039 vertical
and 50,961 horizontal wires in its second pass). The router's markers by
reported iteration were:

::

   first route  15460 2267 1998 146 67 66 66 10 10 7 7 7 7 5 4 4 4 4 4 4 4 4 4 4 4
   round 1      835 489 493 29 25 25 6 6 6 6 5 4 4 4 4 3 3 3 3 3 3 3 3 3 3 3 3

The stage's summary:

::

   round 0: 4 markers after iteration 30 at most, 112 min
     marker: Short M6 128.6290 96.5120 129.1070 96.5440 {net:_01007_ net:net992}
     marker: Short M6 129.0130 95.7440 129.1550 95.7760 {net:clknet_1_1_0_clk_accum net:net14837}
     marker: {Metal Spacing} M4 128.9500 98.1120 129.0130 98.1360 {inst:u_accum\/u_bank4\/u_macro net:net12357}
     marker: {Metal Spacing} M4 128.9500 98.9760 129.0130 99.0000 {inst:u_accum\/u_bank4\/u_macro net:_26259_}
   round 1: 66 nets within 1.0 um of a marker, 66 wires destroyed
   round 1: 3 markers after iteration 30 at most, 72 min
     marker: Short M6 129.0130 97.7280 129.1070 97.7600 {net:net346 net:net14837}
     marker: Short M6 129.0770 99.2000 129.1550 99.2320 {net:net310 net:net14851}
     marker: Short M6 129.0130 100.8000 129.1550 100.8320 {net:net286 net:net12349}
   round 2: 114 nets within 2.0 um of a marker, 114 wires destroyed

Every marker lies at the pin edge of spectrum bank 4 (x = 129.05 um),
between y = 95.7 and 100.9 um, the spot of r14's, r19's and r22's last
markers (run record r22). The first round took no DRT-1231. It brought the
markers from four to three in 72 minutes at a peak of 21.6 GB. Each of
its last three shorts pairs a net into bank 4's wdata_in pins with an
accumulator net that runs past them on M6. By the netlist (r19's DEF,
whose nets are r24's), net14837 and net14851 reach bank 4 alone
(wdata_in[11] and [25]) and net12349 banks 2 and 4 (wdata_in[29]), while
net346, net310 and net286 are outputs of u_accum cells that feed hold and
placement buffers.

The second round took 114 nets within 2 um of its three markers. Its
markers by reported iteration were

::

   round 2      749 300 309 33 33 12 12 8 8 6 6 4 4 4 4 4 4 4 4 4 4 4 2 2 2 2 2

and at its tenth iteration all six then left lay at the same edge again,
on the same bank-4 nets:

::

   violation type: Short
     srcs: net:net493 net:net14837
     bbox = (129.0130, 96.0640) - (129.2510, 96.0960) on Layer M6
   violation type: Short
     srcs: net:net12376 net:net14851
     bbox = (128.9490, 99.3280) - (129.1070, 99.3600) on Layer M6
   violation type: Metal Spacing
     srcs: inst:u_accum\/u_bank4\/u_macro net:net12349
     bbox = (128.9500, 100.0800) - (129.0130, 100.1040) on Layer M4

The round ended with two shorts, after 87 minutes at a peak of 21.5 GB,
and the stage stopped as it must, keeping the database for inspection:

::

   round 2: 2 markers after iteration 30 at most, 87 min
   violation type: Short
     srcs: net:net969 net:net12461
     bbox = (128.8690, 97.0240) - (129.1550, 97.0560) on Layer M6
   violation type: Short
     srcs: net:clknet_leaf_10__06772_ net:net14851
     bbox = (128.9490, 99.5840) - (129.2030, 99.6160) on Layer M6
   Error: route.tcl, 52 2 router markers remain, see build/flow/reports/8_route_drc_round2.rpt

Detailed routing took 4 h 31 min in all (112, 72 and 87 minutes), and the
run ended 4 h 53 min after its start. The rounds did as they were meant
to, routing their nets again with every other wire kept and no DRT-1231,
but the spot stayed crowded: four markers became three and then two.

3 Why bank 4's pin edge
=======================

Bank 4 (u_accum/u_bank4, x = 120.69 to 129.05 um, orientation FN) has its
pins on its east edge, in the channel it shares with bank 5. Its data
inputs are shared with bank 2, whose pins face east as well, into the
channel between banks 2 and 3. On r19's routed database, whose netlist is
r24's, the 64 nets into bank 4's wdata_in pins have their drivers here.

==================================================  ====
Nets into bank 4's wdata_in, by driver              Nets
==================================================  ====
Shared with bank 2, driver west of bank 4           47
Bank 4 alone, driver west of the bank               1
Bank 4 alone, driver south of the bank              14
Bank 4 alone, driver east of the bank               2
==================================================  ====

The drivers of the shared nets are buffers in the accumulator's logic
between banks 3 and 4 (the hold buffers hold12210, hold12373 and
hold12381 at x = 117 to 119 um, for instance). So 48 of the 64 nets cross
bank 4 on M6, the only horizontal layer over the macro, and must drop
through M5 to the M4 pin at the pin's own row, next to the edge where
every marker of r24 lies, as did the last markers of r14, r19 and r22. A
driver for each bank in its own pin channel would let the crossing land on
the driver's input anywhere in the channel instead of on the pin row. It
needs a change of placement and so a whole run, and it was not tried.

4 Not done
==========

The run did not reach the fill, the ECO, the views or sign-off, so no
record was written, and `make handoff`, `make readback` and `signoff run
--release` were not run on it. A third round, or a round with a wider
halo, was not tried. The router's database with the two shorts
(`8_route_failed.odb`) is kept in the run's build folder, which is not
committed.
