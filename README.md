# tonopah_sre

tonopah_sre is the symbol-rate estimator of one optical carrier in a
flexible-rate coherent DSP. It captures 1,024 dual-polarization samples from
the front-end tap, forms a tone product for four trial delays, transforms
each frame with an in-place 512-point FFT over four two-port banks,
accumulates bin power into one spectrum per trial and reports the strongest
clock tone, with a parabolic fit, on a 64-bit valid/ready port. It is one
hard block in ASAP7 at 940 ps with 14 SRAM macros, 56,726 standard cells
as routed, and a 32-bit AHB-Lite register file on a 400 MHz fabric clock.
This is the signed-off candidate of release 1.1. Release 1.0 is commit
b1005bc.

![routed tonopah_sre](runs/layout.png)

The picture is the routed design of runs r20 and r21, with the 14
macros in dark grey: capture memories in the south corners, FFT banks in
two stacks in the middle band and the spectrum banks in trial pairs along
the north edge.

## Status

Release 1.1 passes sign-off but is not yet released. Its candidate is run
r21: `make signoff` at commit 8b99683 in the clone of run r19 beside the
working checkout. Make's content stamps found the stages through fill
unchanged since r19 (commit 517faab, from an empty build folder), and ran
the extraction, the ECO, the final views, sign-off with the locked limits
compared and the own checks. Its sign-off printed:

    SIGNOFF PASS tonopah_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the same clone, `make handoff` and `make readback` (PASS) followed. The
figures below come from r21, and the recorded figures in `runs/signoff.csv`
are those of r20 (commit 9edb342), which r21 met within their tolerances.
The route stage and the ECO have changed since commit 8b99683. The ECO's
new second reading of the constraints gave r21's figures unchanged on
r21's database, and r19's route, on which r21 stands, had converged
without the new repair rounds (run record r23).

Two release runs were made, and both failed in detailed routing. Run r22
is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
8b99683 from an empty build folder. Its stages through global route gave reports identical to
r19's, with identical routing guides and placement, but detailed routing
departed from r19's at track assignment. One short on M6 at the pin edge
of spectrum bank 4 stayed from the 20th iteration to the 57th, and the run
was stopped after 3 h 39 min of detailed routing (run record r22).
The route stage now ends the router at its 30th iteration and routes the
nets of any marker left again in up to two repair rounds (run record r23).
The second release run, r24, used them: a fresh clone of commit 5a267dd,
pulled to commit 7997a00 before its first repair round (run record r24).
Its stages through global route again matched r19's. Its first route left
four markers at the pin edge of bank 4 after 112 minutes. The first round
left three after 72 more minutes and the second two after 87 more, so the
stage stopped after 4 h 31 min of detailed routing with two shorts on M6
there. Most nets into bank 4's pins cross the bank on M6 from drivers west
of it and drop to their pins at that edge, so the cure lies in placement
(run record r24). So release 1.1 still waits for a release run whose
detailed route converges, and for `signoff run signoff/tonopah_sre.toml
--release` on it. The route's convergence at bank 4 stays open with the
other known weaknesses below.

Against release 1.0, r21 meets every target of release 1.1: 3,899 hold
buffers against 10,000, setup +13.4 ps at SS against +7.7 ps, and hold
+4.7 ps at FF against the +3 ps asked. None of the open items is a limit
of the specification, so `signoff/pending` stays empty. The RTL, the
outline and the macro placement are those of release 1.0.

The RTL was frozen at commit e38f81b. It has changed once since, in commit
e3cbb10, for a failing bench check written from the interface
specification (section 3): with START on the edge that takes a word whose
count is a multiple of 64, the tap register missed that word and row 0 of
the snapshot held a stale one. The register now also loads on snap_go. The
outline stays as fixed at RTL freeze (`DIE_SIZE_UM`), 220.158 x 122.310 um
(26,927.5 um2), derived in the block specification (section 9.1), and the
locked limits hold it as a goal on the die area.

Release 1.0 (commit b1005bc, run r14) stays buildable: check out that
commit beside the locked files and run `make signoff` from an empty build
folder, as in its run record. Release 1.1 changes no RTL, outline, macro
placement, pin or chain count against it.

## Changes against release 1.0

Release 1.1 recovers the area and power of the hold buffers on the frozen
RTL, with these changes to the flow:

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

The next table compares release 1.0's run r14 with r19, r20 and r21, the
runs of the release 1.1 candidate (r19 routed it, r20 and r21 ran the ECO
and sign-off on r19's route).

| Figure | r14, release 1.0 | r20 | r21, release 1.1 candidate |
|---|---|---|---|
| Hold buffers (`flow/hold_classes.tcl`) | 10,000 | 3,899 | 3,899 |
| Standard cells as routed | 62,498 | 56,726 | 56,726 |
| Standard-cell area, utilization | 8,344.1 um2, 58.76% | 7,967.7 um2, 57.29% | 7,967.7 um2, 57.29% |
| Setup WNS at SS, func | +7.7 ps | +5.5 ps | +13.4 ps |
| Hold WNS at FF, both modes | +6.1 ps | +2.9 ps | +4.7 ps |
| Hold WNS at TT and SS | +16.3 ps and +32.2 ps | +6.4 ps and +4.0 ps | +8.0 ps and +2.1 ps |
| Port registers from the mean, SS | +36.3 ps on clk, +13.1 ps on hclk | +31.3 ps on clk, +11.9 ps on hclk | +31.3 ps on clk, +11.9 ps on hclk |
| Clock-pin slew at TT | 47.9 ps | 41.7 ps | 41.7 ps |
| SLVT share | 4.44% | 6.56% | 6.57% |
| Static IR drop, power at full load | 1.63%, 141.6 mW | 1.63%, 141.2 mW | 1.63%, 141.2 mW |
| Standard-cell power at TT, full load and idle | 19.358 and 2.774 mW, ratio 14.33% | 18.918 and 2.622 mW, ratio 13.86% | 18.921 and 2.625 mW, ratio 13.87% |
| Global route | 1,594 s, one repair round | 755 s, three repair rounds (r19) | same |
| Detailed route | 35 iterations, 87 min | 25 iterations, 95 min on a loaded machine (r19) | same |

The idle-to-full ratio fell although the removed buffers lay mostly on
functional and scan paths. Full-load standard-cell power fell by 0.44 mW
(2.3%) and idle power by 0.15 mW (5.5%): 464 of the removed buffers sat on
the tap inputs, which toggle at line rate in both windows and so weigh
more in the small idle figure, and the scan-path buffers toggle with their
launching flops, which are mostly quiet in the idle window.

## Targets and results

Unless a row names another, the figures come from run r21 (commit 8b99683
on r19's stages through fill, commit 517faab). Timing is
sign-off's, on its own extraction, at SS (0.63 V, 100 C) for setup and at
SS, TT and FF for hold, with 5% OCV, 10% on the macros and 28 ps
uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame period at LANES = 4 | at most 830 cycles | 813 | r21 bench workload |
| Snapshot period, two frames and four trials | at most 6,640 cycles | 6,504 | r21 bench workload |
| Placed timing for the trial netlist | WNS of -47 ps or better | +10.4 ps | r03, de6c7af |
| Setup at SS | WNS >= 0 | +13.4 ps func, +6,194.7 ps shift, TNS 0 | r21 sign-off |
| Hold at SS, TT and FF | WNS >= 0 | +2.1 ps worst (SS), both modes, TNS 0; +8.0 ps TT, +4.7 ps FF | r21 sign-off |
| Port registers within 5% of the mean arrival | 47 ps on clk, 125 ps on hclk | up to +31.3 ps on clk, +11.9 ps on hclk (SS) | r21 sign-off |
| Clock pin slew at TT | 60 ps | 41.7 ps | r21 sign-off |
| Signal slew and capacitance | Liberty limits (320 ps) | no pin over | r21 sign-off |
| Global-route overflow, router markers | 0 | 0 and 0 | r19 |
| DRC beyond a stock block, LVS | none | none; LVS passes (metal and vias traced to the cells' pins, since the kit has no LVS deck) | r21 sign-off |
| Standard cells | about 48,000 | 47,379 synthesized, 56,726 routed (7,967.7 um2) | r21 sign-off |
| Static IR drop | at most 3% per rail | 1.63% (11.4 mV, VSS) | r21 sign-off |
| Power, full-load window at TT | none set | 141.2 mW, of it 122.3 mW in the macros (estimate) | r21 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 90% (18 of 20) | r21 sign-off |
| Coverage | 90% of lines and branches | 100% of 1,480 lines and 848 branches | r21 sign-off |
| Macros | 14 (6,480 um2 at least) | 14, 6,483 um2 | r21 |
| Outline | 1.8:1 at 53% starting utilization, 26,927 to 26,928 um2 | 220.158 x 122.310 um (26,927.5 um2), 1.800, 53% on the scan netlist | r21 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (the release runs r22 and r24 failed in detailed routing) | r21 |

## Own checks

`make signoff` runs sign-off and then the project's own checks
(`flow/checks.mk`) on the final views, and fails if either fails.

| Check | Target | Result in r21 |
|---|---|---|
| Scan shift of the routed netlist (`flow/checks/scan_shift.py`) | every chain flushes | PASS, 16 chains (15 on clk of 479 or 480 flops, one on hclk of 289) |
| Four-state simulation (`flow/checks/xprop.py`) | no control output unknown after reset | PASS |
| Idle-to-full standard-cell power (`flow/checks/power_ratio.py`), from sign-off's power runs over the workload's two windows | at most 15% | PASS, 13.87% (2.625 of 18.921 mW) |
| Approved-list audit (`flow/audit_cells.py`) | no instance off the list; SLVT at most 25% | PASS, no cell off the list, 6.57% SLVT of 56,726 cells |
| Floorplan and scan targets (`flow/check_targets.py`) | 53% starting utilization on the scan netlist, 1.8:1, macros, pins, chains | PASS |
| Read-back of the hand-off set (`flow/checks/readback.py`) | every view loads and agrees with the block | PASS, after `make handoff` |

Each of these scripts has tests that feed it a bad input and see it fail
(`tests/checks`, `tests/flow`). The formal proofs in `tests/proofs`
(`make ci-proofs`) each hold a task that must fail.

## Hand-off set

`make handoff` collects the hand-off set in `build/handoff/` from the final
views and the own checks' reports, with `MANIFEST.txt` listing each file's
size and SHA-256 and the commit it was built from. `make readback` then
reads each view back as the chip would. The set of r21:

| File | Contents |
|---|---|
| `tonopah_sre.gds` | layout, the macro cells empty since the kit has no macro layout |
| `tonopah_sre.lef` | abstract: pins, obstructions, M9 supply straps |
| `tonopah_sre_ss.lib`, `tonopah_sre_ff.lib` | timing models at SS and FF, each written in a session of its own corner, without port drivers and loads |
| `tonopah_sre.v` | scan-inserted netlist without fill and taps |
| `tonopah_sre.spef` | parasitics of the routed block (one rule set serves SS and FF) |
| `tonopah_sre_func.sdc`, `tonopah_sre_shift.sdc` | constraints of each mode, standing alone |
| `tonopah_sre_audit.txt` | approved-list audit: every cell with its count, none off the list, SLVT 6.57% |
| `tonopah_sre_power.txt` | idle-to-full ratio of standard-cell power, 13.87% (2.625 of 18.921 mW), with both windows |
| `MANIFEST.txt` | size and SHA-256 of each file, and the commit of the build |

The read-back of r21's set passed: the abstract against the database, the
netlist linked with the kit and the macros (56,740 instances, 712 ports),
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
placements), and a
rebuild of release 1.0 on another machine of the same kind gave
global-route figures identical to r14's.

Detailed routing does not repeat, even on one machine. r22 and r19 read
the same guides and found the same pin access, and the first pass of track
assignment placed the same number of wires. The second pass, which runs on
several threads, placed 24,933 vertical and 50,706 horizontal wires in r22
against 24,944 and 50,808 in r19 (r24: 25,039 and 50,961), and from
there the routes differ: r19 cleared its markers after 25 iterations,
while r22 kept one short from the 20th iteration to the 57th and was
stopped, and r24 kept four at its 30th. An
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

- Six mutants of sign-off's draw survive the bench (the mutant check
  passes at 86.7% of 30 and 90% of 20 in control logic). Proofs in
  `tests/proofs` show that four of them (14, 15, 28, 93) and 92 change no
  value that the design reads, and that 6 changes only STATUS.BUSY as read
  during a fabric reset, when no transfer is served. Sign-off's check does
  not read these proofs, so it still counts the six.
- The negative saturation branches of sre_tone_lane are unreachable with
  8-bit operands (proved in `tests/proofs`) and are excluded from coverage,
  as are the state machines' default arms. The REPORT_ABORT branch with the
  done bundle busy is reached only with hclk slowed to 40 MHz for one phase
  of a bench run. The interface specification leaves open what an ABORT
  does between the load of a result and DONE, and the bench avoids that
  case.
- The four-state check reads the FFT and tone units through Yosys, since
  Icarus Verilog cannot compile them.
- The macros have only typical Liberty views, derated by 10%, so every
  path through a macro, and the power and IR figures, are estimates.
- The timing models carry no OCV and take the longest path for each
  output, so the chip applies its own derate and times output hold from the
  integration notes or flat. No flat timing of two copies has been run.
- Release 1.1 keeps 3,899 hold buffers (56,726 cells against the planned
  48,000). 1,366 sit on the tap inputs, whose minimum input delay is 0, and
  816 on register-to-register paths across unit gates, whose mean skew at
  FF rose from 22 to 43 ps on the new tree (run record r18); the gated
  branches are balanced only coarsely, and that cause was not pursued.
- The ECO's repair round keeps every wire it need not change (run record
  r17), but its detailed route still sweeps every tile of the die in its
  first two iterations, so it takes as long as the first route, and in
  r19 it stopped on DRT-1231 at u_accum/read_select[1]_reg/SI after 20
  minutes. A repair round of the route stage on r19's route stopped on the
  same pin with no cell added, moved or changed (run record r23), so a new
  cell is not the cause; the cause is not known. The ECO's round is off,
  so the ECO mends only by flavour swaps, of data cells and of clock
  leaves (run record r21). The route stage's rounds route that pin's net
  again and try once more, which routed clean in r23.
- Detailed routing does not repeat, even on one machine, and its figures
  spread between runs of one commit by about 4 ps of setup and 2 ps of
  hold (see Repeatability).
- Detailed routing spends most of its iterations on M6 at the pin edge of
  spectrum bank 4 (r14: 35 iterations, r19: 25). In the release run r22
  one short there outlasted 57 iterations, and in r24 four markers there
  outlasted 30, and the repair rounds cut them to three and then two
  in 2 h 39 min. The pin-edge keep-outs did not reach the cause. Bank 4 is
  mirrored, so its pins face east, and 47 of the 64 nets into its
  wdata_in pins are shared with bank 2 and driven from the accumulator's
  logic west of bank 4 (run record r24). They cross the bank on M6, the
  only horizontal layer over the bank row, and drop to their M4 pins at
  the pins' own rows next to the edge. On r19's route, 113 nets run on M6
  within 1.1 um of that edge between y = 96 and 104 um (run record r22).
  The bank orientations are fixed with the floorplan. A driver for each
  bank in the bank's own pin channel would let the crossings land anywhere
  in the channel instead of on the pin rows, and it was not tried, since
  it changes placement and needs a whole run. Until then a release run
  converges or not by the luck of the router's threads.
- The route stage's repair rounds take 40 to 90 minutes each, since the
  router sweeps every tile of the die in its first iterations however few
  nets it routes (run records r23 and r24), so a run whose first route
  keeps markers takes up to three hours more.
- Margins are thin: hold +2.1 ps at SS, +4.7 ps at FF and +8.0 ps at TT,
  setup +13.4 ps at SS. The worst SS hold is the input port scan_in[4]
  into u_window/row_back1[106]_reg, which the ECO read as +4.1 ps at SS
  where sign-off read +2.1 ps (run record r21). Run record r21 blamed the
  port reference, which the clock-leaf swaps had moved after the ECO read
  its constraints; reading them again after the swaps still gave +4.1 ps
  (run record r23), so that is not the cause. Sign-off's own extraction
  is the likelier one, and it was not measured. Twelve clock pins stay
  over the ECO's 60 ps at SS, behind buffers without a faster flavour,
  though the worst at TT, where the limit of 60 ps applies, is 41.7 ps.
- The scan chains carry a third more wire (21,733 um against 16,390 um),
  the price of ordering them by clock gate.
- The tree builder places no dummy loads with two corners loaded (CTS-0118),
  so the trees are balanced without them.

## Building and testing

The test command is `make ci`. It runs the model and flow-script tests, the
formal proofs, the unit testbenches, sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement repair, sign-off's
early check on the placed database, and the floorplan and scan target
check. It ends with a line that counts the passed and failed steps.

To reach the hand-off set from a clean checkout:

    make signoff        # whole flow, sign-off and own checks, 3 to 5 h
    make handoff        # build/handoff/ and its manifest
    make readback       # the views read back as the chip reads them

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
compares the stages' hold estimates with the routed block, and
`flow/integration_figures.tcl` measures the integration notes' figures on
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
