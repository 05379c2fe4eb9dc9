..
   ============================================================================
   r22_release.rst    Run r22, release run of release 1.1
   ============================================================================

=======================================
r22 release run of release 1.1
=======================================

1 Run
=====

Run r22 is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
commit 8b99683 beside the working checkout, from an empty build folder, at
four threads (eight for detailed routing), with the locked files copied
in. It was to be the release run of release 1.1.

The stage reports of the floorplan, scan, placement, repair, the clock
trees and global route were identical to r19's, and global route took
913 s (r19: 755 s, on a machine loaded by other work). A dump of every
net's routing guides and every instance's master, location and orientation
from the two global-route databases gave identical files (58,604 nets).

2 Detailed routing
==================

Pin access found the same access points as in r19, and the first pass of
track assignment placed the same wires. The second pass departed:

::

   r19  [INFO DRT-0186] Done with 24944 vertical wires in 8 frboxes and 50808 horizontal wires in 5 frboxes.
   r22  [INFO DRT-0186] Done with 24933 vertical wires in 8 frboxes and 50706 horizontal wires in 5 frboxes.

With identical inputs, the departure is the router's threads. The markers
by iteration were:

::

   r19  15536 2483 1896 190 80 52 52 6 6 6 6 6 6 6 6 6 6 5 1 1 1 1 1 1 0
   r22  15239 2473 1959 181 114 79 78 78 21 21 21 14 7 6 6 6 4 4 4 1,
        then 1 at every iteration through the 57th

From the 20th iteration to the 57th one marker stayed. The 58th iteration
had run for 40 minutes without ending when the run was stopped, 3 h 39 min
into detailed routing and 4 h 7 min after the start, because a release
run that needs about an hour more after routing could no longer end in
the session's time. The router's database was not written, so the
marker's nets could not be routed again on it.

The last marker is a short on M6 at the pin edge of spectrum bank 4, the
place of r14's and r19's last markers:

::

   violation type: Short
     srcs: net:net172 net:net14837
     bbox = (129.0130, 98.0480) - (129.1550, 98.0800) on Layer M6

3 The pin edge of bank 4
========================

Bank 4 (u_accum/u_bank4, x = 120.69 to 129.05 um) is mirrored, so its pins
face east into the channel it shares with bank 5, whose pins face west.
The macros block M1 to M4, M5 runs north and south, and M7 is the top
signal layer, so M6 is the only horizontal layer across the bank row. On
r19's routed database (its DEF), the strip from x = 128.5 to 129.6 um and
y = 96 to 104 um holds wires of these nets:

=====  ====
Layer  Nets
=====  ====
M2     10
M3     40
M4     89
M5     73
M6     113
M7     12
=====  ====

Of the 113 nets on M6, 20 join banks 2 and 4 and 12 join banks 3 and 5,
all of them data that two banks share, 7 more end on bank 4 alone and 3 on
bank 3 alone. The other 71 pass over the bank. The nets that join bank 4 descend there
through via stacks to its M4 pins, among the M6 wires that cross the
macro.

4 Not done
==========

The run did not reach the fill, the ECO, the views or sign-off, so no
record was written, and `make handoff`, `make readback` and `signoff run
--release` were not run on it.
