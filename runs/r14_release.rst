..
   ============================================================================
   r14_release.rst    Run r14, release 1.0 from a clean checkout
   ============================================================================

================================================================
r14 release 1.0: whole flow, sign-off, hand-off (e99b0ac)
================================================================

1 What changed
==============

Against r10, commit e99b0ac holds the capture unit's fix (the tap register
loads on snap_go), the bench checks for the survivors and unreached
branches, the tree of r10 with the port-register trace sourced from
flow/ports.tcl, the ECO's faster flavour for the buffers of clock pins over
60 ps at SS (run record r13), timing models without output loads, and the
hand-off and read-back targets. The run is `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone beside the working checkout, so
that the locked limits are compared, with an empty build folder, at four
threads (eight for detailed routing). It took 2 h 36 min. Stage times in
seconds:

::

   1_synth 24, 2_floorplan 31, 3_scan 5, 4_place 217, 5_repair 96,
   6_cts 214, 7_grt 1,594, 8_route 5,240, 9_fill 55, 10_eco 57,
   11_views 66, 11_model_ss 27, 11_model_ff 27, 11_gds 9

Global route met half its hold margin in one round:

::

   round 0: slow max 18.6, slow min 32.8, fast max 336.8, fast min 10.0

Detailed routing took 35 iterations. From the 13th to the 34th one short
on M6 stayed, between net435 and net17061, the data pin wdata_in[39] of
spectrum bank 4 and a buffer chain beside it:

::

   violation type: Short
           srcs: net:net435 net:net17061
           bbox = (129.0770, 101.3120) - (129.1550, 101.3440) on Layer M6

The router cleared it in iteration 35 and ended with no marker. On its
wires the flow read setup +7.7 ps at SS and hold -1.0 ps at FF. The ECO
then swapped two cells on the hold paths to slower flavours (FF hold
+4.6 ps on the flow's extraction), six clock buffers to faster flavours
(twelve clock pins stayed over 60 ps at SS, behind buffers without a faster
flavour) and two clock buffers of late port registers.

2 Sign-off
==========

The recording run's verdict, as printed, and its figures from
flow/run_summary.py:

::

   SIGNOFF PASS tonopah_sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   func      SS            7.7        0.0       32.2        0.0
   func      TT          281.3        0.0       16.3        0.0
   func      FF          326.8        0.0        6.1        0.0
   shift     SS         6172.8        0.0       32.2        0.0
   shift     FF         6569.3        0.0        6.1        0.0

==================================  ===================================
Figure                              Value
==================================  ===================================
Overflow, router markers, DRC       0, 0, none beyond the stock block
LVS                                 pass
Cells, cell area, utilization       62,498, 8,344.1 um2, 58.76%
Hold buffers                        9,988
Port registers from the mean (SS)   +36.3 ps on clk, +13.1 ps on hclk
Clock-pin slew at TT                47.9 ps
IR drop                             1.63% (11.4 mV on VSS)
Power, full-load window at TT       141.6 mW, 122.3 mW in the macros
Coverage                            100% of lines and of branches
Mutants                             26 of 30, 18 of 20 in control
==================================  ===================================

The own checks all passed: scan shift (16 chains of 479, 480 and 289
flops), four-state reset, idle-to-full standard-cell power 14.33% (2.774
of 19.358 mW), approved-list audit (4.44% SLVT) and the floorplan and scan
targets.

3 Hand-off and release
======================

`runs/signoff.csv` from this run was committed as cb58aff. In the same
clone, after a pull of that commit (documents and the record only), `make
handoff` built the set in 76 s and `make readback` passed in 54 s:

::

   lef      pass      2s  220.158 x 122.310 um, 712 signal and 2 supply pins
   netlist  pass      3s  62512 cells, 712 ports, SS kit and macro Liberty
   sdc      pass      2s  func, shift in a plain sta session
   model    pass     45s  SS 1372 arcs, worst +3.6 ps (scan_out[2] max); FF 1372 arcs, worst +3.4 ps (scan_out[2] max)

`signoff run signoff/tonopah_sre.toml --release` then judged the same
build, comparing the record:

::

   SIGNOFF PASS tonopah_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4 Not run
=========

No flat timing of two copies, no chip-level IR drop and no power at SS or
FF were run. The ECO's repair round was off (run record r12).
