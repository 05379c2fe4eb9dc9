# tonopah_sre

tonopah_sre is the symbol-rate estimator of one optical carrier in a
flexible-rate coherent DSP. It captures 1,024 dual-polarization samples from
the front-end tap, forms a tone product for four trial delays, transforms
each frame with an in-place 512-point FFT over four two-port banks,
accumulates bin power into one spectrum per trial and reports the strongest
clock tone, with a parabolic fit, on a 64-bit valid/ready port. It is one
hard block in ASAP7 at 940 ps with 14 SRAM macros, 56,786 standard cells
as routed, and a 32-bit AHB-Lite register file on a 400 MHz fabric clock.
This is release 1.2, run r26 at commit ae1ea2b. Release 1.1 is commit
114f22f (run r25) and release 1.0 commit b1005bc (run r14).

![routed tonopah_sre](runs/layout.png)

The picture is the routed design of run r26, with the 14 macros in dark
grey: capture memories in the south corners, FFT banks in two stacks in
the middle band and the spectrum banks in trial pairs along the north
edge.

## Status

Release 1.2 is signed off and released. It changes the result port so
that no result can be taken while the core is in reset, and was laid out
again from synthesis. Its release run, r26, is `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit ae1ea2b from an empty
build folder, with the locked limits compared. It ran every stage in
2 h 44 min, and its sign-off printed:

    SIGNOFF PASS tonopah_sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed. The recorded figures (`runs/signoff.csv`) and the
pictures landed as commit 9e084dd. The commits from ae1ea2b to 9e084dd
change tests, documents and the record only, no input of any stage. In
the same clone at that commit, `make handoff` and `make readback` (PASS)
followed, and then the release bars:

    signoff run signoff/tonopah_sre.toml --release
    SIGNOFF PASS tonopah_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures below come from r26 (run record r26) unless a row names
another run. The commits after 9e084dd change the CI, documents and one
comment in `rtl/sre_ahb.sv`, and no logic, so r26's figures stand for
them. Nothing is open in `signoff/pending`.

In release 1.1 res_valid was a register that the synchronized core reset
cleared on its first edge, the third clk edge after rst_n fell, so a
result could be taken on that edge with the core in reset. The port now
shows the result register only while the synchronized reset is 0, so
res_valid is 0 from the second edge, as the interface specification
(section 8) requires. A result loaded on that second edge is then never
shown, so the done report leaves one cycle after the load and only while
the core is out of reset, and DONE follows only a result that res_valid
presented. The control unit testbench sweeps rst_n across a held result and
across the load of a result, and fails on release 1.1's RTL. The timing of
res_valid at the port now includes the path from the reset synchronizer
(integration notes, section 4).

No ECO or metal change was made: r26 rebuilt every stage from the changed
RTL, so no patch or ECO script of release 1.1 remains to be applied.

Against release 1.1, r26 gains 3.0 ps of setup at SS (+13.6 ps) and loses
2.7 ps of hold at FF (+1.9 ps, below release 1.1's +3 ps target). The
router reached no marker at its ninth iteration without a repair round.
The outline, the macro placement, the pins and the chain count are those of
release 1.0.

Still open, with their reasons under Known weaknesses: the thin hold
margin at FF, the cause of the router's DRT-1231 stop at
u_accum/read_select[1]_reg/SI, so the ECO's repair round stays off and the
ECO mends by flavour swaps only, and detailed routing's spread between runs
of one commit.

The RTL was frozen at commit e38f81b. It has changed twice since. Commit
e3cbb10 fixed a failing bench check written from the interface
specification (section 3): with START on the edge that takes a word whose
count is a multiple of 64, the tap register missed that word and row 0 of
the snapshot held a stale one. The register now also loads on snap_go.
Commit ae1ea2b is the result-port change above. The outline stays as fixed
at RTL freeze (`DIE_SIZE_UM`), 220.158 x 122.310 um (26,927.5 um2), derived
in the block specification (section 9.1), and the locked limits hold it as
a goal on the die area.

Releases 1.0 (commit b1005bc, run r14) and 1.1 (commit 114f22f, run r25)
stay buildable: check out the commit beside the locked files and run `make
signoff` from an empty build folder, as in its run record.

## Changes against release 1.0

Release 1.2 changes sre_seq as given in the status. Release 1.1 recovered
the area and power of the hold buffers on the frozen RTL, with these
changes to the flow, which release 1.2 keeps:

- Hold margins by endpoint class, set from the measured correlation of
  the tree stage's and global route's estimates with the routed,
  extracted block of r14 (run record r15, `flow/hold_correlation.tcl`).
  The tree stage repairs SI pins to 5 ps and the rest to 10 ps; global
  route repairs SI pins whose two flops share a clock leaf to 6 ps and the
  rest to 10 ps, where it used 20 ps for all. The repair runs twice, the
  second time with a hold false path to the scan pins, since
  repair_timing takes one margin (`flow/hold_margins.tcl`).
- Scan chains ordered by unit clock gate and by the gate's clock net
  before they are cut into the 16 chains, which keep their domains and
  equal lengths. The chains cross unit gates 5 times instead of 351, for a
  third more chain wire (21,733 um against 16,390 um).
- The ECO's repair round keeps every wire it does not need to change
  (run record r17). A cell that a swap gave another flavour is routed on the
  master it was routed with, which removes one cause of the DRT-1231 stop
  of r12, and only the nets of added, resized or moved cells are routed
  again. The round stopped on DRT-1231 in r19 all the same, so it is off
  again (see Known weaknesses), and the hold swaps also work at SS.
- A placement keep-out of 1.08 um behind the row endcaps along each
  macro's pin edge (`MACRO_PIN_KEEPOUT`), filled like every row after
  routing.
- The ECO's swap margins are 10 ps for setup and 4 ps for hold (both were
  3 ps), and a hold miss whose data cells have no slower flavour left takes
  a flavour swap on a clock leaf: a faster buffer on the capturing
  register's leaf or a slower one on the launching register's, each undone
  unless it helps and keeps setup, the other corner's hold and the leaf's
  clock-pin slews within their floors (run record r21). Swaps keep every
  wire. After the clock-leaf swaps the ECO reads the constraints again, so
  that the port budgets count from the moved mean arrival, and runs its
  hold swaps once more (run record r23).
- The route stage ends the router at its 30th iteration
  (`ROUTE_END_ITER`). While markers remain, up to two repair rounds
  destroy the wires of the nets at each marker, and of the signal nets
  whose route guide on the marker's layer lies within 1 um of it (2 um in
  the second round), and route them again on the routed database with
  every other wire kept. Each router call runs in an OpenROAD session of
  its own, and a round whose router stops with DRT-1231 is run again with
  the named pin's net taken too, at most twice (`flow/route_repair.tcl`,
  run record r23). A round takes 40 to 90 minutes.

- Each macro input pin whose driver lies behind the pin edge takes a
  buffer of its own (`MACRO_PIN_BUFFER`, BUFx2_ASAP7_75t_R) placed 2.7 um
  in front of the pin before the repair stage, kept from resizing and
  removal until global route is done (run record r25). Nets that cross a
  macro now end on a buffer in its channel instead of dropping to the pin
  rows at its edge, where every last route marker of r14 to r24 lay. 430
  pins took one in r25, 109 of them at spectrum bank 4, and 308 in r26,
  50 of them at bank 4, since placement moved with the netlist.

The next table compares the release runs: r14 of release 1.0, r25 of
release 1.1 and r26 of release 1.2.

| Figure | r14, release 1.0 | r25, release 1.1 | r26, release 1.2 |
|---|---|---|---|
| Hold buffers (`flow/hold_classes.tcl`) | 10,000 | 3,851 | 4,042 |
| Standard cells as routed | 62,498 | 56,998 | 56,786 |
| Standard-cell area, utilization | 8,344.1 um2, 58.76% | 7,979.5 um2, 57.33% | 7,929.8 um2, 57.14% |
| Setup WNS at SS, func | +7.7 ps | +10.6 ps | +13.6 ps |
| Hold WNS at FF, both modes | +6.1 ps | +4.6 ps | +1.9 ps |
| Hold WNS at TT and SS | +16.3 ps and +32.2 ps | +13.2 ps and +19.0 ps | +14.1 ps and +19.2 ps |
| Port registers from the mean, SS | 36.3 ps on clk, 13.1 ps on hclk | 28.0 ps on clk, 7.3 ps on hclk | 35.1 ps on clk, 5.1 ps on hclk |
| Clock-pin slew at TT | 47.9 ps | 51.2 ps | 44.5 ps |
| SLVT share | 4.44% | 6.40% | 5.22% |
| Static IR drop, power at full load | 1.63%, 141.6 mW | 1.63%, 141.1 mW | 1.79%, 141.4 mW |
| Standard-cell power at TT, full load and idle | 19.358 and 2.774 mW, ratio 14.33% | 18.855 and 2.603 mW, ratio 13.80% | 19.144 and 2.611 mW, ratio 13.64% |
| Global route | 1,594 s, one repair round | 596 s, one repair round | 1,001 s, two repair rounds |
| Detailed route | 35 iterations, 87 min | 26 iterations, 89 min | 9 iterations, 73 min |

The idle-to-full ratio fell from release 1.0 to 1.1 although the removed
buffers lay mostly on functional and scan paths. From r14 to r25,
full-load standard-cell power fell by 0.50 mW (2.6%) and idle power by
0.17 mW (6.2%). In r20, 464 of
the removed buffers sat on the tap inputs, which toggle at line rate in both
windows and so weigh more in the small idle figure, and the scan-path
buffers toggle with their launching flops, which are mostly quiet in the
idle window.

## Targets and results

Unless a row names another, the figures come from run r26 (commit
ae1ea2b, every stage from an empty build folder). Timing is
sign-off's, on its own extraction, at SS (0.63 V, 100 C) for setup and at
SS, TT and FF for hold, with 5% OCV, 10% on the macros and 28 ps
uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame period at LANES = 4 | at most 830 cycles | 813 | r26 bench workload |
| Snapshot period, two frames and four trials | at most 6,640 cycles | 6,504 | r26 bench workload |
| Placed timing for the trial netlist | WNS of -47 ps or better | +10.4 ps | r03, de6c7af |
| Setup at SS | WNS >= 0 | +13.6 ps func, +6,175.8 ps shift, TNS 0 | r26 sign-off |
| Hold at SS, TT and FF | WNS >= 0 | +1.9 ps worst (FF), both modes, TNS 0; +14.1 ps TT, +19.2 ps SS | r26 sign-off |
| Port registers within 5% of the mean arrival | 47 ps on clk, 125 ps on hclk | up to 35.1 ps on clk, 5.1 ps on hclk (SS) | r26 sign-off |
| Clock pin slew at TT | 60 ps | 44.5 ps | r26 sign-off |
| Signal slew and capacitance | Liberty limits (320 ps) | no pin over (worst 319.3 ps at SS) | r26 sign-off |
| Global-route overflow, router markers | 0 | 0 and 0 | r26 |
| DRC beyond a stock block, LVS | none | none; LVS passes (metal and vias traced to the cells' pins, since the kit has no LVS deck) | r26 sign-off |
| Standard cells | about 48,000 | 47,272 synthesized, 56,786 routed (7,929.8 um2) | r26 sign-off |
| Static IR drop | at most 3% per rail | 1.79% (12.5 mV, VDD) | r26 sign-off |
| Power, full-load window at TT | none set | 141.4 mW, of it 122.3 mW in the macros (estimate) | r26 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 85% (17 of 20) | r26 sign-off |
| Coverage | 90% of lines and branches | 100% of 1,485 lines and 850 branches | r26 sign-off |
| Macros | 14 (6,480 um2 at least) | 14, 6,483 um2 | r26 |
| Outline | 1.8:1 at 53% starting utilization, 26,927 to 26,928 um2 | 220.158 x 122.310 um (26,927.5 um2), 1.800, 53% on the scan netlist | r26 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and with the release bars (`--release`) | r26 |

## Own checks

`make signoff` runs sign-off and then the project's own checks
(`flow/checks.mk`) on the final views, and fails if either fails.

| Check | Target | Result in r26 |
|---|---|---|
| Scan shift of the routed netlist (`flow/checks/scan_shift.py`) | every chain flushes | PASS, 16 chains (15 on clk of 480 flops, one on hclk of 289) |
| Four-state simulation (`flow/checks/xprop.py`) | no control output unknown after reset | PASS |
| Idle-to-full standard-cell power (`flow/checks/power_ratio.py`), from sign-off's power runs over the workload's two windows | at most 15% | PASS, 13.64% (2.611 of 19.144 mW) |
| Approved-list audit (`flow/audit_cells.py`) | no instance off the list; SLVT at most 25% | PASS, no cell off the list, 5.22% SLVT of 56,786 cells |
| Floorplan and scan targets (`flow/check_targets.py`) | 53% starting utilization on the scan netlist, 1.8:1, macros, pins, chains | PASS |
| Read-back of the hand-off set (`flow/checks/readback.py`) | every view loads and agrees with the block | PASS, after `make handoff` |

Each of these scripts has tests that feed it a bad input and see it fail
(`tests/checks`, `tests/flow`). The formal proofs in `tests/proofs`
(`make ci-proofs`) each hold a task that must fail.

## Hand-off set

`make handoff` collects the hand-off set in `build/handoff/` from the final
views and the own checks' reports, with `MANIFEST.txt` listing each file's
size and SHA-256 and the commit it was built from. `make readback` then
reads each view back as the chip would. The set of r26:

| File | Contents |
|---|---|
| `tonopah_sre.gds` | layout, the macro cells empty since the kit has no macro layout |
| `tonopah_sre.lef` | abstract: pins, obstructions, M9 supply straps |
| `tonopah_sre_ss.lib`, `tonopah_sre_ff.lib` | timing models at SS and FF, each written in a session of its own corner, without port drivers and loads |
| `tonopah_sre.v` | scan-inserted netlist without fill and taps |
| `tonopah_sre.spef` | parasitics of the routed block (one rule set serves SS and FF) |
| `tonopah_sre_func.sdc`, `tonopah_sre_shift.sdc` | constraints of each mode, standing alone |
| `tonopah_sre_audit.txt` | approved-list audit: every cell with its count, none off the list, SLVT 5.22% |
| `tonopah_sre_power.txt` | idle-to-full ratio of standard-cell power, 13.64% (2.611 of 19.144 mW), with both windows |
| `MANIFEST.txt` | size and SHA-256 of each file, and the commit of the build |

The read-back of r26's set passed: the abstract against the database, the
netlist linked with the kit and the macros (56,800 instances, 712 ports),
both constraint files in a plain OpenSTA session, and 1,372 port arcs a
corner on the models against the block's own port timing without OCV,
worst +3.7 ps at SS against a 5 ps plus 2% tolerance. The models carry no
OCV, since the model writer sets the derates aside, and one clock-to-output
table per output from the longest path, so output hold (232 arcs) is not
judged on them; the integration notes give the block's shortest
clock-to-output for it.

The integration notes (`doc/integration.rst`) give the placement of two
copies, clock and reset, port timing, the power grid, scan, the hold
margin and what rests on estimates.

## Repeatability

The flow pins its thread counts (`THREADS` 4, `ROUTE_THREADS` 8), and
each stage reads only committed files and the kit. Synthesis, placement,
the clock trees and global route repeat exactly: the release runs r22 and
r24, each from an empty folder, gave stage reports identical to r19's
through global route (r22 also with identical routing guides and instance
placements). r25's netlist and its stage reports through placement match
r24's, and a scratch build of the repair, clock tree and global route
stages at r25's commit, started from r24's placement, gave stage reports
identical to r25's. r26's RTL change moved the placement, so its stages
have no earlier run to match. A
rebuild of release 1.0 on another machine of the same kind gave
global-route figures identical to r14's.

Detailed routing does not repeat, even on one machine. r22 and r19 read
the same guides and found the same pin access, and the first pass of track
assignment placed the same number of wires. The second pass, which runs on
several threads, placed 24,933 vertical and 50,706 horizontal wires in r22
against 24,944 and 50,808 in r19 (r24: 25,039 and 50,961), and from
there the routes differ: r19 cleared its markers after 25 iterations,
while r22 kept one short from the 20th iteration to the 57th and was
stopped, and r24 kept four at its 30th. r25, with the pin buffers, cleared
its markers at its 26th iteration, and r26 at its ninth; each router ran
once. An
earlier rerun of r14's global-route database (run record r16) had matched
r14 for three iterations, which was the luck of the threads, not a
guarantee. The rebuild of release 1.0 on another machine cleared its
markers after 13 iterations instead of 35, and its sign-off then read
setup +11.7 ps at SS instead of +7.7, FF hold +4.0 ps instead of +6.1 and
TT hold +14.1 ps instead of +16.3. So every figure after global route has
a spread between runs of one commit, about 4 ps of setup and 2 ps of hold
as seen so far, and the route may need many more iterations or fail to
converge. The integration notes give the chip team the hold margin less
that spread.

## Known weaknesses

- Seven mutants of sign-off's draw survive the bench (the mutant check
  passes at 86.7% of 30 and 85% of 20 in control logic, run r26). Proofs in
  `tests/proofs` show that four of them (14, 15, 28, 93) and 92 change no
  value that the design reads, and that 6 changes only STATUS.BUSY as read
  during a fabric reset, when no transfer is served. Mutant 98 loads the
  core's copy of the result on every edge. It shows only when a core reset
  clears res_data under a done report that the fabric side still takes,
  which the top-level bench never does. The control unit testbench's sweep
  of core resets around a result load catches it on seeds 1 to 6.
  Sign-off's check reads neither the proofs nor the unit testbenches, so it
  still counts the seven.
- The negative saturation branches of sre_tone_lane are unreachable with
  8-bit operands (proved in `tests/proofs`) and are excluded from coverage,
  as are the state machines' default arms. The REPORT_ABORT branch with the
  done bundle busy is reached only with hclk slowed to 40 MHz for one phase
  of a bench run.
- The four-state check reads the FFT and tone units through Yosys, since
  Icarus Verilog cannot compile them.
- The macros have only typical Liberty views, derated by 10%, so every
  path through a macro, and the power and IR figures, are estimates.
- The timing models carry no OCV and take the longest path for each
  output, so the chip applies its own derate and times output hold from the
  integration notes or flat. No flat timing of two copies has been run.
- Release 1.2 keeps 4,042 hold buffers (56,786 cells against the planned
  48,000, run r26). 1,242 sit on the tap inputs, whose minimum input delay
  is 0, and 906 on register-to-register paths across unit gates, whose
  mean skew at FF is 35.2 ps (22 ps on release 1.0's tree, run record
  r18). The gated branches are balanced only coarsely, and
  that cause was not pursued.
- The ECO's repair round keeps every wire it need not change (run record
  r17), but its detailed route still sweeps every tile of the die in its
  first two iterations, so it takes as long as the first route, and in
  r19 it stopped on DRT-1231 at u_accum/read_select[1]_reg/SI after 20
  minutes. A repair round of the route stage on r19's route stopped on the
  same pin with no cell added, moved or changed (run record r23), so a new
  cell is not the cause; the cause is not known. One reading fits both
  stops but was not tested: the router computes pin access again in a
  session that reads a routed database, with the kept wires in place, so
  a pin whose own wire or a neighbour's covers every candidate point gets
  none, and a worker that rips up that pin's net then stops. In r23,
  routing the net again freed the pin. The ECO's round is off,
  so the ECO mends only by flavour swaps, of data cells and of clock
  leaves (run record r21). The route stage's rounds route that pin's net
  again and try once more, which routed clean in r23.
- Detailed routing does not repeat, even on one machine, and its figures
  spread between runs of one commit by about 4 ps of setup and 2 ps of
  hold (see Repeatability).
- Until r24 the router's last markers lay on M6 at the pin edge of
  spectrum bank 4, where nets from drivers behind the bank dropped to their
  pin rows. The pin buffers removed that cause in r25. In r25 the markers
  of the tenth iteration lay instead at the pin edge of FFT bank 0
  (19 of 20), between nets into its data pins and u_window nets that cross
  the bank on M6 over those pins. They were gone by the 20th iteration,
  but no cure for such crossings was tried. r26, on another placement,
  reached no marker at its ninth iteration, and where its last markers lay
  was not read.
- The selection of the macro pins that take a buffer (`flow/repair.tcl`)
  has no test of its own. Its stage report and the route guides at bank 4
  (run record r25) show its effect.
- The route stage's repair rounds take 40 to 90 minutes each, since the
  router sweeps every tile of the die in its first iterations however few
  nets it routes (run records r23 and r24), so a run whose first route
  keeps markers takes up to three hours more. r25 and r26 needed none.
- Hold at FF is +1.9 ps (run r26), below the +3 ps that release 1.1 set
  and met with +4.6 ps. The path runs from u_fft/unload_end_reg on the
  FFT's gated tree into u_seq/unloads[0]_reg on the ungated one, whose
  flop sits at the end of a 12 ps leaf wire. Routing took the global-route
  estimate of +7.7 ps down to -0.0 ps, and the ECO's clock-leaf swap
  brought it back to +1.9 ps. Its data cells are RVT, with no slower
  flavour, so the ECO, which adds no cell, has nothing left to swap. No
  further repair was tried.
- Other margins: hold +14.1 ps at TT and +19.2 ps at SS, setup +13.6 ps at
  SS, and the worst signal slew at SS 319.3 ps against the 320 ps limit
  (u_accum/_8752_/A2). In r21 the ECO read the worst SS hold, at the
  input port scan_in[4] into u_window/row_back1[106]_reg, as +4.1 ps where
  sign-off read +2.1 ps, and sign-off's own extraction, the likelier cause,
  was not measured. Nine clock pins stay over the ECO's 60 ps at SS,
  behind buffers without a faster flavour, though the worst at TT, where
  the limit of 60 ps applies, is 44.5 ps.
- The latency bounds of the interface specification (section 7.1) and
  the read-back wait states (section 5.2) were measured by RTL simulation
  of commit ae1ea2b with benches that are not in the repository, and no
  committed test checks them. The bound from res_valid to BUSY 0 after a
  fabric reset, 7 clk + 8 hclk, is the sum of the done handshake's
  crossings. In simulation at the rated clocks, at hclk 40 MHz, at clk
  3.1 ns and 12 ns, at both 10 ns and at 16 random slower pairs, it was
  never passed and never closer than 3.6 ns.
- No testbench sweeps an ABORT across the load of a result. The
  interface specification's outcome for that case (section 7.2) rests on
  the sequencer's design: an ABORT in the cycle of the load stops the load,
  and one that arrives later finds the sequencer idle.
- A result that res_valid first presents in the cycle before the second
  clk edge after rst_n falls can end with ABORTED, even where the consumer
  takes it on that edge, as the interface specification (section 8) allows.
- A comment in the locked top-level testbench still says that the done
  request rises on the clk edge that loads res_valid. Since commit ae1ea2b
  it rises one edge later. The testbench is locked, so the comment stays.
- The scan chains carry a third more wire (21,733 um against 16,390 um),
  the price of ordering them by clock gate.
- The tree builder places no dummy loads with two corners loaded (CTS-0118),
  so the trees are balanced without them.

## Building and testing

The test command is `make ci`. It runs sign-off's lock, design, bench,
coverage and mutant checks first, alone. Then the model and flow-script
tests, the formal proofs and the unit testbenches run in one lane, beside
the flow through placement repair, sign-off's early check on the placed
database and the floorplan and scan target check in another. Each lane's
log is printed when both have ended, and the last line counts the passed
and failed steps.

To reach the hand-off set from a clean checkout:

    make signoff        # whole flow, sign-off and own checks, 2 h 44 min in r26
    make handoff        # build/handoff/ and its manifest
    make readback       # the views read back as the chip reads them
    signoff run signoff/tonopah_sre.toml --release   # the release bars

`make repair` builds the flow through placement repair into `build/flow/`,
one database a stage. Stages are redone when the content of their inputs or
settings changes. `THREADS` (default 4) sets the thread count, and detailed
routing and the ECO use `ROUTE_THREADS` (8); results repeat at fixed
counts on one machine (see Repeatability). `make signoff` builds on through the clock trees, routing, fill,
the ECO and the final views in `build/final/`, then runs `signoff run
signoff/tonopah_sre.toml` and the own checks; `SIGNOFF_FLAGS=--record`
also writes `runs/signoff.csv`. `flow/run_summary.py` prints a sign-off
folder's main figures, as in the run records, `flow/hold_classes.tcl`
counts hold buffers by endpoint class, `flow/hold_correlation.tcl`
compares the stages' hold estimates with the routed block,
`flow/pin_edge_guides.tcl` counts the route guides by layer in a box such
as a macro's pin edge, and `flow/integration_figures.tcl` measures the integration notes' figures on
a finished build.

The project needs these tools on the path: `signoff` (the machine's
sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
SymbiYosys with ABC, Verilator, Icarus Verilog, and Python 3 with numpy and
pytest (`tests/requirements.txt`). The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | block specification, interface specification, microarchitecture, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two macros on their LEF pins |
| `tb/` | top-level self-checking testbench |
| `model/` | bit-exact reference model, stimulus and case generator |
| `tests/` | model tests, unit testbenches, formal proofs, script tests, generated cases |
| `constraints/` | sign-off and flow constraints |
| `flow/` | library restriction, synthesis and OpenROAD stages, hand-off, own checks |
| `signoff/` | sign-off configuration, locked limits, pending list, approved cells |
| `runs/` | run table and run records; `signoff.csv`, the recorded sign-off figures, written by `signoff run --record`; `layout.png` and `5_repair.png`, drawn by `flow/layout_picture.py` and `flow/picture.py` |
