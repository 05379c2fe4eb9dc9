..
   ============================================================================
   r23_route_repair.rst    Run r23, repair rounds of the route stage on r19's route
   ============================================================================

===========================================================
r23 repair rounds of the route stage, tried on r19's route
===========================================================

1 Why
=====

In the release run r22 one short on M6 at the pin edge of spectrum bank 4
stayed from the router's 20th iteration to its 57th, and the run was
stopped after 3 h 39 min of detailed routing (run record r22). The route
stage (`flow/route.tcl`, `flow/route_repair.tcl`, commits 5a267dd, 4125939
and 4b011a7) now ends the router at iteration 30 (`ROUTE_END_ITER`) and,
while markers remain, runs up to two repair rounds
(`ROUTE_REPAIR_ROUNDS`). A round destroys the wires of the nets that a
marker names and of the signal nets whose route guide on the marker's
layer lies within 1 um (`ROUTE_REPAIR_HALO_UM`, times the round) of it,
and routes them again on the routed database, where every other wire is
kept. Clock nets are taken only when a marker names them.

Run r23 is the set of scratch sessions that tried these rounds on r19's
routed database (`8_route.odb` of r19, commit 517faab), at eight threads,
with the marker that r22's router reported at its 50th iteration:

::

   violation type: Short
     srcs: net:_26259_ net:net14837
     bbox = (128.9650, 97.0240) - (129.1550, 97.0560) on Layer M6

r19's route has no marker there, so the trials show what a round costs and
whether it routes its nets clean at that spot, not that it clears a marker
that the router could not.

2 A round in the session of the first route
===========================================

The first form of the stage called the router again in the session of the
first route. The router keeps its own copy of the design from its first
call in a session: in OpenROAD's source as read (TritonRoute::initDesign),
it reads the database only when it holds no design yet, so a second call
would not see the wires destroyed after the first. Whether the installed
router still does so was not tried. Each router call now runs in an
OpenROAD session of its own, which writes its database
(`8_route_round<N>.odb`), its marker report and its log; `route.tcl` only
starts them and times the last database. This was checked twice with a
stub in place of the router on r19's global-route database: the stage
read the stub's marker, took 42 nets for the round, and went on to the
router check.

3 DRT-1231 in a repair round
============================

The first trial took 47 nets (the clock nets within the halo among them,
before clock nets were left out) and destroyed their wires. The router
left 610 markers after its first iteration (10 minutes) and 453 after the
second, and stopped at 20% of the third:

::

   [ERROR DRT-1231] Pin u_accum\/read_select\[1\]_reg/SI does not have access point

This is the pin on which the ECO's repair round stopped in r19 (run record
r19), on the same database, although no cell had been added, moved or
given another flavour. So the router's repeat on a routed database can
lose the access of this SI pin, and the cause of r19's stop was not a new
cell. The pin's cell (SDFHx1, at 116.262, 102.600 um) lies 4.4 um west of
bank 4. Why its access is lost was not found.

A repair round that stops with DRT-1231 is now run again, at most twice,
with the named pin's net among the nets routed again (the signoff help
gives the same remedy for an ECO's route). The stub checked this path: the
round found the pin's net `_01413_` and routed 43 nets.

4 The round with the pin's net
==============================

The second trial ran the round as the stage runs it, in a session of its
own, with the pin's net given as after a DRT-1231 (43 nets, 43 wires
destroyed). Its report:

::

     marker: Short M6 128.9650 97.0240 129.1550 97.0560 {net:_26259_ net:net14837}
   round 1: route again the net of u_accum\/read_select\[1\]_reg/SI (_01413_) after DRT-1231
   round 1: 43 nets within 1.0 um of a marker, 43 wires destroyed
   round 1: 0 markers after iteration 30 at most, 41 min

The markers by iteration were 599 457 442 11 11 3 3 1 1 1 0, and no
DRT-1231 came. The router took 39.5 minutes at a peak of 21.6 GB, while
the release run's first route ran beside it on the same machine. As in the
ECO's round (run record r17), the first iterations sweep every tile of the
die whatever the number of nets, so a round costs about as long as these
40 minutes, and 25 more when it must be tried again after a DRT-1231.

5 The ECO's port reference
==========================

Run record r21 explained why the ECO read hold at SS as +4.1 ps where
sign-off read +2.1 ps (scan_in[4] into u_window/row_back1[106]_reg): the
clock-leaf swaps moved the register nearest the mean clock arrival, from
which the port budgets count, and the ECO had read the constraints before
its swaps. The ECO now reads them again after the swaps and runs its hold
swaps once more (commit 5a267dd). On r21's filled database, in a scratch
session of the ECO, the report read:

::

   constraints read again: hold at fast 4.7 ps, hold at slow 4.1 ps
   hold flavour swaps after: 0
   hold flavour swaps at SS after: 0
   after swaps: setup at slow 13.4 ps, hold at fast 4.7 ps, hold at slow 4.1 ps

So the flow's timing is the same with the new reference, and the
explanation of r21 does not hold. Sign-off times on its own extraction,
and the flow on OpenROAD's; that difference is the likelier cause of the
2 ps, but it was not measured. The re-read stays in the ECO, since it
changes nothing where the reference holds and times the ports against
the moved reference where it does not.

6 Not checked
=============

- A round was not tried on a route with a marker that the router itself
  had kept, since r22 wrote no database. The release run is the first.
- The timing of r19's route after the round was not measured; 43 of 58,604
  nets were routed again.
- The cause of DRT-1231 on u_accum/read_select[1]_reg/SI was not found.
