# tonopah_sre

tonopah_sre is the symbol-rate estimator of one optical carrier in a
flexible-rate coherent DSP. It captures 1,024 dual-polarization samples from
the front-end tap, forms a tone product for four trial delays, transforms
each frame with an in-place 512-point FFT over four two-port banks,
accumulates bin power into one spectrum per trial and reports the strongest
clock tone, with a parabolic fit, on a 64-bit valid/ready port. It is one
hard block in ASAP7 at 940 ps with 14 SRAM macros, 62,498 standard cells
as routed, and a 32-bit AHB-Lite register file on a 400 MHz fabric clock.
This is release 1.0 of the block.

![routed tonopah_sre](runs/layout.png)

The picture is the routed design of the release run r14, with the 14
macros in dark grey: capture memories in the south corners, FFT banks in
two stacks in the middle band and the spectrum banks in trial pairs along
the north edge.

## Status

The block is signed off. Run r14 is `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone of commit e99b0ac beside the working checkout, with an
empty build folder: the whole flow from synthesis through the ECO to the
final views, sign-off with the locked limits compared, and the project's
own checks, in 2 h 36 min at four threads (eight for detailed routing). Its
sign-off printed `SIGNOFF PASS tonopah_sre: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`, the record being written
rather than compared, and its figures were committed as
`runs/signoff.csv` in commit cb58aff.
On the same build at that commit, `make handoff`, `make readback` and
`signoff run signoff/tonopah_sre.toml --release` followed, which compares
the record. The release verdict, as printed:

    SIGNOFF PASS tonopah_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Five checks had nothing to judge: frozen (the configuration freezes
nothing, since no change is made as an ECO of a frozen design), antenna
(the kit states no antenna rule), rebuilt (no committed view is listed to
be rebuilt; the hand-off views are built, not committed), levels (the
block contains no hardened block of its own) and faults (no project fault
is listed). `signoff/pending` is empty, and every own check passes.

The RTL was frozen at commit e38f81b. It has changed once since, in commit
e3cbb10, for a failing bench check written from the interface
specification (section 3): with START on the edge that takes a word whose
count is a multiple of 64, the tap register missed that word and row 0 of
the snapshot held a stale one. The register now also loads on snap_go. The
outline stays as fixed at RTL freeze (`DIE_SIZE_UM`), 220.158 x 122.310 um
(26,927.5 um2), derived in the block specification (section 9.1), and the
locked limits hold it as a goal on the die area.

## Targets and results

Unless a row names another, the figures come from run r14 at commit
e99b0ac. Later commits change only documents, runs/ and the recorded
figures. Timing is sign-off's, on its own extraction, at SS (0.63 V, 100 C)
for setup and at SS, TT and FF for hold, with 5% OCV, 10% on the macros and
28 ps uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame period at LANES = 4 | at most 830 cycles | 813 | r14 bench workload |
| Snapshot period, two frames and four trials | at most 6,640 cycles | 6,504 | r14 bench workload |
| Placed timing for the trial netlist | WNS of -47 ps or better | +10.4 ps | r03, de6c7af |
| Setup at SS | WNS >= 0 | +7.7 ps func, +6,172.8 ps shift, TNS 0 | r14 sign-off |
| Hold at SS, TT and FF | WNS >= 0 | +6.1 ps worst (FF), both modes, TNS 0; +16.3 ps TT, +32.2 ps SS | r14 sign-off |
| Port registers within 5% of the mean arrival | 47 ps on clk, 125 ps on hclk | up to +36.3 ps on clk, +13.1 ps on hclk (SS) | r14 sign-off |
| Clock pin slew at TT | 60 ps | 47.9 ps | r14 sign-off |
| Signal slew and capacitance | Liberty limits (320 ps) | no pin over | r14 sign-off |
| Global-route overflow, router markers | 0 | 0 and 0 | r14 |
| DRC beyond a stock block, LVS | none | none; LVS passes (metal and vias traced to the cells' pins, since the kit has no LVS deck) | r14 sign-off |
| Standard cells | about 48,000 | 47,379 synthesized, 62,498 routed (8,344 um2) | r14 sign-off |
| Static IR drop | at most 3% per rail | 1.63% (11.4 mV, VSS) | r14 sign-off |
| Power, full-load window at TT | none set | 141.6 mW, of it 122.3 mW in the macros (estimate) | r14 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 90% (18 of 20) | r14 sign-off |
| Coverage | 90% of lines and branches | 100% of 1,480 lines and 848 branches | r14 sign-off |
| Macros | 14 (6,480 um2 at least) | 14, 6,483 um2 | r14 |
| Outline | 1.8:1 at 53% starting utilization, 26,927 to 26,928 um2 | 220.158 x 122.310 um (26,927.5 um2), 1.800, 53% on the scan netlist | r14 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, with `--release` | r14 |

## Own checks

`make signoff` runs sign-off and then the project's own checks
(`flow/checks.mk`) on the final views, and fails if either fails.

| Check | Target | Result in r14 |
|---|---|---|
| Scan shift of the routed netlist (`flow/checks/scan_shift.py`) | every chain flushes | PASS, 16 chains (15 on clk of 479 or 480 flops, one on hclk of 289) |
| Four-state simulation (`flow/checks/xprop.py`) | no control output unknown after reset | PASS |
| Idle-to-full standard-cell power (`flow/checks/power_ratio.py`), from sign-off's power runs over the workload's two windows | at most 15% | PASS, 14.33% (2.774 of 19.358 mW) |
| Approved-list audit (`flow/audit_cells.py`) | no instance off the list; SLVT at most 25% | PASS, no cell off the list, 4.44% SLVT of 62,498 cells |
| Floorplan and scan targets (`flow/check_targets.py`) | 53% starting utilization on the scan netlist, 1.8:1, macros, pins, chains | PASS |
| Read-back of the hand-off set (`flow/checks/readback.py`) | every view loads and agrees with the block | PASS, after `make handoff` |

Each of these scripts has tests that feed it a bad input and see it fail
(`tests/checks`, `tests/flow`). The formal proofs in `tests/proofs`
(`make ci-proofs`) each hold a task that must fail.

## Hand-off set

`make handoff` collects the hand-off set in `build/handoff/` from the final
views and the own checks' reports, with `MANIFEST.txt` listing each file's
size and SHA-256 and the commit it was built from. `make readback` then
reads each view back as the chip would. The set of r14:

| File | Contents |
|---|---|
| `tonopah_sre.gds` | layout, the macro cells empty since the kit has no macro layout |
| `tonopah_sre.lef` | abstract: pins, obstructions, M9 supply straps |
| `tonopah_sre_ss.lib`, `tonopah_sre_ff.lib` | timing models at SS and FF, each written in a session of its own corner, without port drivers and loads |
| `tonopah_sre.v` | scan-inserted netlist without fill and taps |
| `tonopah_sre.spef` | parasitics of the routed block (one rule set serves SS and FF) |
| `tonopah_sre_func.sdc`, `tonopah_sre_shift.sdc` | constraints of each mode, standing alone |
| `tonopah_sre_audit.txt` | approved-list audit: every cell with its count, none off the list, SLVT 4.44% |
| `tonopah_sre_power.txt` | idle-to-full ratio of standard-cell power, 14.33% (2.774 of 19.358 mW), with both windows |
| `MANIFEST.txt` | size and SHA-256 of each file, and the commit of the build |

The read-back of r14's set passed: the abstract against the database, the
netlist linked with the kit and the macros (62,512 instances, 712 ports),
both constraint files in a plain OpenSTA session, and 1,372 port arcs a
corner on the models against the block's own port timing without OCV,
worst +3.6 ps at SS against a 5 ps plus 2% tolerance. The models carry no
OCV, since the model writer sets the derates aside, and one clock-to-output
table per output from the longest path, so output hold (232 arcs) is not
judged on them; the integration notes give the block's shortest
clock-to-output for it.

The integration notes (`doc/integration.rst`) give the placement of two
copies, clock and reset, port timing, the power grid, scan, the hold
margin and what rests on estimates.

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
- The block has 62,498 cells after routing against the planned 48,000, of
  them 9,988 hold buffers. 61% of r10's hold buffers sit on scan shift
  paths, most of them put in by the 20 ps hold margin of global route
  (run record r11). Clocking the macros ahead of their registers removed
  8% at global route but broke the port-register window after routing
  (r13) and was withdrawn. A separate margin for the scan paths was not
  tried.
- The ECO's repair and routing round works but routes the whole block
  again (51 minutes, 9 ps of setup lost in r12), so it stays off and the
  ECO mends only by flavour swaps.
- Margins are thin: setup +7.7 ps at SS, hold +6.1 ps at FF, port registers
  within 10.7 ps of their 47 ps window. Twelve clock pins stay over the
  ECO's 60 ps at SS, behind buffers without a faster flavour, though the
  worst at TT, where the limit of 60 ps applies, is 47.9 ps.
- The tree builder places no dummy loads with two corners loaded (CTS-0118),
  so the trees are balanced without them.
- In r14 detailed routing took 87 minutes, 35 iterations, to clear a last
  short on M6 beside a spectrum bank's data pin.

## Building and testing

The test command is `make ci`. It runs the model and flow-script tests, the
formal proofs, the unit testbenches, sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement repair, sign-off's
early check on the placed database, and the floorplan and scan target
check. It ends with a line that counts the passed and failed steps.

To reach the hand-off set from a clean checkout:

    make signoff        # whole flow, sign-off and own checks, about 2 h 36 min
    make handoff        # build/handoff/ and its manifest
    make readback       # the views read back as the chip reads them

`make repair` builds the flow through placement repair into `build/flow/`,
one database a stage. Stages are redone when the content of their inputs or
settings changes. `THREADS` (default 4) sets the thread count, and detailed
routing and the ECO use `ROUTE_THREADS` (8); results repeat at fixed
counts. `make signoff` builds on through the clock trees, routing, fill,
the ECO and the final views in `build/final/`, then runs `signoff run
signoff/tonopah_sre.toml` and the own checks; `SIGNOFF_FLAGS=--record`
also writes `runs/signoff.csv`. `flow/run_summary.py` prints a sign-off
folder's main figures, as in the run records, and `flow/hold_classes.tcl`
counts hold buffers by endpoint class.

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
