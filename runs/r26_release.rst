..
   ============================================================================
   r26_release.rst    Run r26, release run of release 1.2
   ============================================================================

================================
r26 release run of release 1.2
================================

1 Run
=====

Run r26 is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
commit ae1ea2b beside the working checkout, from an empty build folder, at
four threads (eight for detailed routing), with the locked files copied
in. It ran every stage from synthesis, took 2 h 44 min, and its sign-off
printed:

::

   SIGNOFF PASS tonopah_sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed (5 passed, 0 failed). The recorded figures and the
pictures were committed as 9e084dd, the clone was pulled to it, and
`make handoff`, `make readback` and `signoff run signoff/tonopah_sre.toml
--release` followed there (section 5). The commits between ae1ea2b and
9e084dd change tests, documents and the record only, so no stage ran again
and the views are those of r26's final database.

2 RTL change
============

The interface specification (section 8) has res_valid at 0 from the second
clk edge after rst_n falls. In release 1.1 res_valid was a register that the
synchronized core reset cleared on its first edge, which is the third clk
edge after the fall, so a result could still be taken on that edge with the
core already in reset. Commit ae1ea2b changes sre_seq in three ways:

- The result register is now result_held, and the port shows
  result_held AND NOT core_reset, so res_valid falls with the second edge.
- A result loaded on that second edge is never shown, so the done report
  now leaves one cycle after the load, and only if core_reset is still 0.
  DONE thus follows only a result that res_valid presented, and the report
  carries res_data.
- report_pending holds core_busy in the cycle between the load and the
  report, so BUSY reads as before.

The control unit testbench gained two tests (commit 66e090a). On the
release 1.1 RTL seeds 1 to 3 fail with 44, 50 and 46 errors: res_valid 1
after edge 2, a result taken on edge 3, and DONE for a result never
presented. With the mask alone and the report still sent on the load, they
fail with 2 to 4 errors, all of the last kind. With the change, seeds 1 to
40 pass.

The change adds one flop and a few gates. Synthesis gave 47,272 cells against
47,379 for r25, and placement moved enough that the pin-buffer rule of the
repair stage buffered 308 macro input pins instead of 430, 50 of them at
spectrum bank 4 (109 in r25). The reset synchronizer's second flop now
lies on the path of res_valid, so it is a port register too: 823 in all.

3 Global route and detailed routing
===================================

Global route took two repair rounds instead of one and 1,001 s, and ended
with no overflow, setup +20.0 ps at SS and hold +7.7 ps at FF on
global-route wires:

::

   round 0: slow max 20.0, slow min 15.3, fast max 310.8, fast min 2.6
   round 1: slow max 20.0, slow min 15.3, fast max 310.8, fast min 7.7

The router's markers by reported iteration were:

::

   14414 1825 1237 65 14 14 3 3 0

It reached no marker at its ninth iteration, after 73 minutes at a peak of
20.6 GB, and no repair round ran. Where the last markers of this run lay
was not read.

4 ECO and sign-off
==================

The ECO changed flavours only, and kept every wire. It made 9 setup swaps
(setup at SS -6.1 to +13.6 ps on its extraction), 5 swaps for clock-pin
slew and one clock-leaf swap, clkbuf_4_9_0_clk_regs from
BUFx12_ASAP7_75t_L to SL, which took FF hold from -0.0 to +1.9 ps. The
worst hold path has only RVT data cells, which have no slower flavour, and
the one hold swap that the ECO tried was undone. The next table compares
sign-off of r26 with that of r25.

======================================  ===================  ===================
Figure                                  r25                  r26
======================================  ===================  ===================
Setup WNS at SS, func                   +10.6 ps             +13.6 ps
Hold WNS at FF, both modes              +4.6 ps              +1.9 ps
Hold WNS at TT and SS                   +13.2 and +19.0 ps   +14.1 and +19.2 ps
Hold buffers (`flow/hold_classes.tcl`)  3,851                4,042
Standard cells as routed                56,998               56,786
Standard-cell area, utilization         7,979.5 um2, 57.33%  7,929.8 um2, 57.14%
Port registers from the mean, SS        28.0 and 7.3 ps      35.1 and 5.1 ps
Clock-pin slew at TT                    51.2 ps              44.5 ps
SLVT share                              6.40%                5.22%
Static IR drop, power at full load      1.63%, 141.1 mW      1.79%, 141.4 mW
Idle-to-full standard-cell power        13.80%               13.64%
Wire length                             419,314 um           416,431 um
Detailed route                          26 iterations        9 iterations
Mutants caught, all and control         26 of 30, 18 of 20   26 of 30, 17 of 20
======================================  ===================  ===================

The worst FF hold is +1.9 ps from u_fft/unload_end_reg into
u_seq/unloads[0]_reg, a path from the FFT's gated tree to the ungated
one. The capture flop sits at the end of a 12 ps leaf wire. Setup is
limited by u_window/pair_group[0]_reg into u_window/win_del[37]_reg, and SS
hold by scan_in[3] into u_window/row_back1[55]_reg.

The new control survivor, 98, lets u_cdc_core load report_result on every
edge. Since the report now carries res_data, which holds while a report is
in flight, it differs only where a core reset clears res_data under a
report that the fabric side still takes. sign-off's top-level bench never
resets the core there, and the control unit testbench's sweep of core
resets around a result load catches it on every seed tried (1 to 6).

5 Hand-off and release
======================

In the clone at commit 9e084dd, `make handoff` built the set and its
manifest (commit 9e084dd, tree clean), and `make readback` passed:

::

   lef      pass      3s  220.158 x 122.310 um, 712 signal and 2 supply pins
   netlist  pass      4s  56800 cells, 712 ports, SS kit and macro Liberty
   sdc      pass      3s  func, shift in a plain sta session
   model    pass     69s  SS 1372 arcs, worst +3.7 ps (scan_out[2] max); FF 1372 arcs, worst +3.4 ps (scan_out[2] max)

The approved-list audit found no cell off the list and 5.22% SLVT, and the
idle-to-full ratio of standard-cell power was 13.64% (2.611 of
19.144 mW). Then the release bars:

::

   signoff run signoff/tonopah_sre.toml --release
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tonopah_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So release 1.2 is run r26, built from commit ae1ea2b.

6 Not checked and open
======================

The FF hold margin is +1.9 ps, below the +3 ps that release 1.1 asked and
met, and the ECO has no slower cell left on that path. Detailed routing
ran once at this commit. Where its last markers lay was not read. The
buffer selection in `flow/repair.tcl` still has no test of its own.
