..
   ============================================================================
   r12_eco_round.rst    Run r12, the ECO's repair and routing round
   ============================================================================

=============================================
r12 the ECO's repair and routing round
=============================================

1 Round
=======

The ECO (flow/eco.tcl) first swaps flavours, which keeps every wire, and
then, when ECO_REROUTE is 1 and a check is still under its margin, runs a
round of repair on the routed database: fill removed, incremental global
route, repair_design and repair_timing at the ECO margins, the new cells
legalized with every unchanged cell locked, the wires of nets whose pins
changed destroyed, global route ended, detailed route, fill and
extraction. The round reports the cells it added and resized, the nets it
touched, the router's markers and the margins after.

2 First attempt: incremental detailed route
===========================================

On r10's filled database with a hold margin of 10 ps, the round added
three hold buffers and one slew buffer and moved four cells (5.8 um in
all). The detailed route then worked over the whole block, since pin
access is computed again for every instance, and after 25 minutes stopped
on a pin of a net that the round had not touched:

::

   [ERROR DRT-1231] Pin u_fft\/wpoint\[59\]_reg/SE does not have access point

The retry, with that net's wires destroyed too, started the whole route
again. The attempt was stopped, and the round now destroys every signal
wire and routes the block again on its guides (commit 0f2faec).

3 Second attempt: the block routed again
========================================

The round ran as a scripted stage on r13's filled database (the database
that r13's ECO read), at eight threads for detailed routing:

::

   make script SCRIPT=flow/eco.tcl FLOW_DIR=build/eco_demo \
     ECO_REROUTE=1 ECO_HOLD_MARGIN_PS=10 ROUTE_THREADS=8 THREADS=8

Its report:

::

   hold: 9 swaps kept, 4 undone
   under the margins: hold at fast 6.3 ps
   cells added: 13, resized: 0, moved: 0
   nets with changed pins: 25
   router markers: 0
   under the margins after: hold at fast 9.8 ps
   round time: 51 min

The next table compares the flow's figures on extracted wires before and
after the round.

====================  ==================  ==================
Figure (ps)           before the round    after the round
====================  ==================  ==================
Setup WNS, SS         15.5                6.3
Hold WNS, FF          6.3                 9.8
Hold WNS, SS          26.7                26.5
Router markers        0                   0
Detailed route        -                   48 min, peak 23.7 GB
====================  ==================  ==================

The round works: it added six slew and seven hold buffers, routed clean
and lifted FF hold by 3.5 ps. Routing every net again cost 9.2 ps of
setup, which is where the block's margin is thinnest, and 51 minutes, as
long as the first route. The round therefore stays off in the flow
(`ECO_REROUTE = 0`) while the swaps leave every check above its margin,
and is turned on only for misses that swaps cannot mend.

4 Not run
=========

Sign-off was not run on the round's database. The round ran on r13's
database, whose clock-tree fault (run record r13) it does not touch.
