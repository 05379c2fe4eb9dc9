..
   ============================================================================
   design_review.rst    Faults found in the plan and what covers them
   ============================================================================

==============================
tonopah_sre design review
==============================

1 Findings
==========

The plan was read by reviewers who had no part in it, against the
requirements, with concrete cases worked through it. Each finding below was
shown on a failing case, and the plan now carries its fix. The test or run in
the last column covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At LANES = 4 the load writes FFT0 word 0 in the cycle in which an
       unload in natural order reads it, and again at cycles 63, 64 and 127.
       The read is undefined and an X enters the spectrum.
     - serious
     - The unload takes bin groups in a permuted order that has no collision
       at any lag from -15 to +15 cycles (specification section 4.2).
     - model test of the mapping and of the load and unload schedule at
       LANES = 4 and 2, with a negative test of the checker; the same-address
       assertion in sre_regfile, live in every bench run
   * - R2
     - A second estimate adds into the spectra of trials 1 to 3 of the first,
       and the first estimate after power-up adds into uninitialised banks.
     - serious
     - The first frame of each trial in the first snapshot writes power
       without reading.
     - bench run test=back_to_back (two estimates on different data, the
       first after reset, each against the model)
   * - R3
     - A unit gate whose enable flop starts at 0 passes no edge during reset,
       so res_valid and gated pipelines keep random values after reset.
     - serious
     - Unit gates are held open during reset, fine-gate enables include the
       reset, the result port is on the ungated clock.
     - bench runs test=random_start (random start states, no output moves after
       reset, first estimate correct); gate-level simulation in sign-off
   * - R4
     - A core reset after one START makes the core see a start edge at
       release; a fabric reset makes a second DONE; a read-back request is
       lost during a core reset and hangs the bus.
     - serious
     - Four-phase handshakes, in-reset levels across the crossing, receivers
       armed only after seeing the request low, ERROR for a read-back while
       the core is in reset.
     - bench runs test=resets_core and test=resets_fabric (each reset alone
       and both, at the minimum length, in each cycle of the START handshake
       and of a read-back)
   * - R5
     - A write to BIN_HI 2.5 ns after START is copied by the core in about a
       third of such starts.
     - serious
     - START loads shadow registers that change only at the next accepted
       START.
     - bench run test=config_writes (every configuration register written in
       each of the ten hclk cycles after START)
   * - R6
     - With bin_lo = 100 and bins 99, 100, 101 at 1000, 400, 100 the fit
       gives +1.5 bins on the wrong side; an all-zero tap gives 0/0.
     - serious
     - Fit only at a strict local maximum, whose offset is below half a bin
       by construction; flags for no fit, zero floor and saturated bins.
     - model tests of the peak search; bench run test=ranges (tone at
       and beside each range end, zero tap, saturating tone)
   * - R7
     - With scan_en held at 1 in the flow's shift constraints, an ICG passes
       no edge in OpenSTA and every register behind a gate is untimed in
       shift, so its hold is never repaired.
     - serious
     - The flow's SDC leaves scan_en free; the sign-off shift mode holds it.
     - flow hold repair after the clock tree in both modes; sign-off's shift
       mode
   * - R8
     - The read-back index is written in the fabric domain and needed in the
       core, and no crossing scheme carries it.
     - minor
     - Read-back through the request and acknowledge handshake, only while
       no estimate runs.
     - bench run test=back_to_back (every bin of every trial read back and
       compared, a read-back during an estimate answered with ERROR)
   * - R9
     - About 1,430 macro inputs at five BUFx2 each add 7,150 hold buffers,
       before the tree and the port buffers.
     - minor
     - Separate lines in the size estimate; macro clock pins arrive no later
       than the flops that drive them.
     - cell counts by class after placement and after the clock tree
       (run records); hold buffers by endpoint class, run record r11
       (1,107 of r10's 9,812 at macro inputs, 5,957 on scan shift paths)
   * - R10
     - 513 scan flops need 693 um of row, and 151 um lie between the capture
       macros.
     - minor
     - The tap register sits in a strip about ten rows deep along the south
       edge.
     - the first placement picture (run records)

2 Second review
===============

A second reading of the plan and the requirements gave the cases below. Each
held for the plan, and each is now settled in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a fabric reset alone the register file shows BUSY = 0 while the
       core still runs, so a second START is accepted and the first
       estimate's result is credited to it.
     - serious
     - A core-busy level crosses to the fabric side, and BUSY reads 1 until
       it is seen low. START is refused meanwhile.
     - bench run test=resets_fabric (fabric reset during an estimate,
       START refused, result still delivered)
   * - S2
     - A spectrum read during an estimate waits for the estimate to end, and
       with tap_valid held low that is never, so the bus hangs and ABORT
       cannot be written.
     - serious
     - A spectrum read while BUSY is set ends at once with ERROR.
     - bench run test=back_to_back (read-back with tap_valid held low, then
       ABORT)
   * - S3
     - A transfer in the first cycle after hresetn rises, with ahb_hready
       driven high by another subordinate, is lost while the synchronized
       reset still holds the address-phase registers.
     - serious
     - The address-phase registers are not reset. A transfer that arrives
       after hresetn has risen is held until the reset ends and is then
       served.
     - bench run test=protocol (write in the first cycle after hresetn rises
       with ahb_hready driven high)
   * - S4
     - The asynchronous assertion of the reset reaches the res_data flops
       before an edge and the res_valid flop after it, so a corrupt result
       can be taken.
     - serious
     - Plain two-flop reset synchronizers with no asynchronous clear, so
       assertion is synchronous and timed.
     - sign-off timing of the reset paths; bench run test=resets_core
   * - S5
     - hresetn falls while the core copies the configuration, and the shadow
       registers go to their defaults on the edge at which they are copied.
     - serious
     - Source registers of qualified buses are not reset and change only
       when loaded for a new transfer.
     - bench run test=resets_fabric (fabric reset swept across the START
       handshake)
   * - S6
     - A second estimate ends while the first result waits on the result
       port, and the plan gives no rule.
     - serious
     - The second result waits in the core with BUSY set until the first is
       taken, then it is loaded and DONE follows.
     - bench run test=backpressure (res_ready low across two estimates)
   * - S7
     - A START written in the first cycle after hresetn rises is held and
       then launched in the cycle in which the fabric-in-reset level falls.
       Both reach the core together, and the receiver, disarmed while its
       peer was in reset, never sees the request low, so the estimate never
       runs and BUSY stays 1. Found by the testbench, not by reading.
     - serious
     - A low request arms the receiver even while the peer is in reset; the
       event itself is still held off while the peer is in reset.
     - bench run test=resets_fabric with +held_control (START and ABORT
       held across the end of a fabric reset)
