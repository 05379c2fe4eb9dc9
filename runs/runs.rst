..
   ============================================================================
   runs.rst    Table of implementation runs
   ============================================================================

=====================
tonopah_sre run table
=====================

1 Runs
======

Each row is a run of the flow that decided something, with the record that
explains it. Timing is setup at SS (0.63 V, 100 C) with 5% OCV, 10% on the
macros and 28 ps uncertainty, with the flow constraints. Up to r03 the wires
are placement estimates and the clocks ideal. From r04 the clocks are
propagated, hold is given at SS and FF, and the wires are placement
estimates (r04), global-route estimates (r05) or extracted (r06). From
r07 the figures are sign-off's, on its own extraction, with the worst hold
of SS, TT and FF. The commit is the one that holds the scripts and RTL of
the run. Cells exclude taps, endcaps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - r01
     - 3ebbf8f
     - 5_repair
     - -418.2
     - -444,602
     - not run
     - not routed
     - not routed
     - 7,270
     - 49,222
     - r01_scan_enable.rst
   * - r02
     - 3ebbf8f
     - 5_repair
     - about -340 (divider step)
     - not kept
     - not run
     - not routed
     - not routed
     - not kept
     - not kept
     - r02_adder_map.rst
   * - r03
     - de6c7af
     - 5_repair
     - +10.4
     - 0
     - not run
     - not routed
     - not routed
     - 7,337
     - 51,000
     - r03_placed.rst
   * - r03b
     - de6c7af
     - 5_repair, LANES = 2
     - +15.6
     - 0
     - not run
     - not routed
     - not routed
     - 6,390
     - 44,299
     - r03_placed.rst
   * - r04
     - 6492caf
     - 6_cts
     - +18.8
     - 0
     - +13.6 SS, +4.8 FF
     - not routed
     - not routed
     - 7,895
     - 56,666
     - r04_clock_tree.rst
   * - r05
     - 6492caf
     - 7_grt
     - +20.0
     - 0
     - +18.1 SS, +5.6 FF
     - 0
     - not routed
     - 7,933
     - 57,094
     - r05_global_route.rst
   * - r06
     - 6492caf
     - 8_route, 9_fill
     - +2.8
     - 0
     - +15.7 SS, +1.5 FF
     - 0
     - 0 router markers
     - 7,933
     - 57,094
     - r06_routed.rst
   * - r07
     - d12d505
     - 10_eco, views, sign-off
     - +2.8
     - 0
     - +15.7 SS, +1.2 FF
     - 0
     - 0 beyond stock rules
     - 7,933
     - 57,094
     - r06_routed.rst
   * - r08
     - f0319c8
     - whole flow and sign-off, clean checkout
     - +11.7
     - 0
     - +13.3 SS, -0.5 FF
     - 0
     - 0 beyond stock rules
     - 7,952
     - 57,178
     - r08_release.rst
   * - r09
     - 16a834d
     - whole flow and sign-off, clean checkout
     - +12.4
     - 0
     - +35.8 SS, +6.0 FF
     - 0
     - 0 beyond stock rules
     - 8,366
     - 62,365
     - r09_release.rst
   * - r10
     - eab94cf
     - ECO, views, sign-off: SIGNOFF PASS
     - +12.4
     - 0
     - +35.6 SS, +6.0 FF
     - 0
     - 0 beyond stock rules
     - 8,366
     - 62,365
     - r09_release.rst
   * - r11
     - 63d3f42
     - 6_cts, 7_grt from r10's placement, macro clocks moved
     - +19.0
     - 0
     - +20.1 SS, +15.1 FF
     - 0
     - not routed
     - not kept
     - 61,607
     - r11_hold_buffers.rst
   * - r12
     - 0f2faec
     - ECO round on r13's filled database
     - +6.3
     - 0
     - +26.5 SS, +9.8 FF
     - 0
     - 0 router markers
     - not kept
     - not kept
     - r12_eco_round.rst
   * - r13
     - e3cbb10
     - whole flow and sign-off, clean checkout: clocks failed
     - +15.5
     - 0
     - +26.7 SS, +6.3 FF
     - 0
     - 0 beyond stock rules
     - 8,294
     - 61,888
     - r13_macro_clocks.rst
   * - r14
     - e99b0ac
     - whole flow, sign-off and hand-off, clean checkout: release 1.0
     - +7.7
     - 0
     - +32.2 SS, +6.1 FF
     - 0
     - 0 beyond stock rules
     - 8,344
     - 62,498
     - r14_release.rst
   * - r15
     - 5526ea2
     - hold correlation of r14's stage databases at FF
     - not a run of the flow
     - -
     - -
     - -
     - -
     - -
     - -
     - r15_hold_correlation.rst
   * - r16
     - b1005bc
     - detailed route of r14's global route, three iterations
     - not timed
     - -
     - -
     - 0
     - 1,889 markers after three iterations, as in r14
     - 8,344
     - 62,498
     - r16_route_repeat.rst
   * - r17
     - 517faab
     - ECO round on r14's filled database, hold margin 19 ps
     - +7.6
     - 0
     - +37.2 SS, +18.2 FF
     - 0
     - 0 router markers
     - not kept
     - 62,632
     - r17_eco_incremental.rst
   * - r18
     - 5526ea2
     - 2_floorplan to 7_grt, new margins, chain order and keep-outs
     - +19.2
     - 0
     - +22.6 SS, +7.4 FF
     - 0
     - not routed
     - 7,968
     - 56,726
     - r18_margins_trial.rst
   * - r19
     - 517faab
     - whole flow, clean checkout: ECO round stopped (DRT-1231)
     - +5.5 (routed)
     - 0
     - -3.1 SS, +1.0 FF (routed)
     - 0
     - 0 router markers
     - 7,968
     - 56,726
     - r19_release.rst
   * - r20
     - a3a550b
     - fill, ECO, views, sign-off on r19's stages: SIGNOFF PASS
     - +5.5
     - 0
     - +4.0 SS, +2.9 FF
     - 0
     - 0 beyond stock rules
     - 7,968
     - 56,726
     - r19_release.rst
   * - r21
     - 8b99683
     - ECO, views, sign-off on r19's stages: margins 10 and 4 ps, clock-leaf swaps: SIGNOFF PASS
     - +13.4
     - 0
     - +2.1 SS, +4.7 FF
     - 0
     - 0 beyond stock rules
     - 7,968
     - 56,726
     - r21_eco_clock_leaves.rst
   * - r22
     - 8b99683
     - whole flow, clean checkout: detailed route stuck on one M6 short at bank 4
     - not routed
     - not reached
     - not reached
     - 0
     - 1 router marker
     - not reached
     - not reached
     - r22_release.rst
   * - r23
     - 4b011a7
     - route repair round on r19's route at r22's marker, scratch: DRT-1231 on an SI pin, then clean with its net (41 min); ECO constraints read again
     - not timed
     - not timed
     - +4.1 SS, +4.7 FF (ECO)
     - 0
     - 0 router markers
     - 7,968
     - 56,726
     - r23_route_repair.rst
   * - r24
     - 7997a00
     - whole flow, clean checkout of 5a267dd pulled to 7997a00 before its first repair round: route and two repair rounds left 4, 3 and 2 markers at bank 4 (4 h 31 min)
     - not routed
     - not reached
     - not reached
     - 0
     - 2 router markers
     - not reached
     - not reached
     - r24_release.rst
   * - r25
     - 114f22f
     - whole flow from an empty folder, release run of release 1.1: pin buffers at the macro input pins whose drivers lie behind the pin edge; routed clean at iteration 26 (89 min); release bars passed
     - +10.6
     - 0
     - +4.6 FF, +13.2 TT, +19.0 SS
     - 0
     - 0 router markers
     - 7,979.5
     - 56,998
     - r25_release.rst
   * - r26
     - ae1ea2b
     - whole flow from an empty folder, release run of release 1.2: res_valid masked with the synchronized core reset and the done report one cycle after the load; routed clean at iteration 9 (73 min); release bars passed
     - +13.6
     - 0
     - +1.9 FF, +14.1 TT, +19.2 SS
     - 0
     - 0 router markers
     - 7,929.8
     - 56,786
     - r26_release.rst
