# tonopah_sre

tonopah_sre is the symbol-rate estimator of one optical carrier in a
flexible-rate coherent DSP. It captures 1,024 dual-polarization samples from
the front-end tap, forms a tone product for four trial delays, transforms
each frame with an in-place 512-point FFT over four two-port banks,
accumulates bin power into one spectrum per trial and reports the strongest
clock tone, with a parabolic fit, on a 64-bit valid/ready port. It is one
hard block in ASAP7 at 940 ps with 14 SRAM macros, about 51,000 standard
cells, and a 32-bit AHB-Lite register file on a 400 MHz fabric clock.

![routed tonopah_sre](runs/layout.png)

The picture is the routed design of run r10, with the 14 macros in dark
grey: capture memories in the south corners, FFT banks in two stacks in
the middle band and the spectrum banks in trial pairs along the north edge.

## Status

The design is signed off: run r10 gave SIGNOFF PASS, 27 checks passed and
none failed or stands pending (`signoff/pending` is empty). Run r09 built
the whole flow with `make signoff` from a clean checkout of commit 16a834d,
through routing, fill and the final views (GDS, LEF, SS and FF Liberty,
SPEF, netlist, SDC), and its sign-off failed on one item, a port register
49.0 ps from the clock's mean arrival against 47 ps. Run r10 is the same
checkout at commit eab94cf, whose ECO swaps the flavour of the clock
buffers of such registers (five swaps, every wire kept); `make signoff
SIGNOFF_FLAGS=--record` redid extraction, the ECO, the views, sign-off and
the own checks, and recorded `runs/signoff.csv`. The stages up to fill are
r09's.

In both runs the lock, frozen, antenna, rebuilt, levels, faults and record
checks had nothing to judge: the clone had no locked limits beside it to
compare (in the project's working folder `signoff lock` passes), the
configuration freezes nothing and lists no rebuilt view, levels or faults,
the kit has no antenna rule, and a recording run writes the record rather
than comparing with it. A later run without `--record` compares with it.

The RTL is frozen at commit e38f81b, the last RTL change, whose reason (a
lost START after a fabric reset) came from a failing testbench run. Later
RTL changes need a reason from a report, a review or a failing test. The
outline is fixed in the flow settings (`DIE_SIZE_UM`) at 220.158 x
122.310 um (26,927.5 um2), derived from the frozen netlist in the block
specification (section 9.1): 7,015.2 um2 of standard cells with flops
counted as scan flops plus 6,483.0 um2 of macros, at 53% in a core of
215.838 x 117.990 um with a 2.16 um margin, width to height 1.8.

## Targets and results

Unless a row names another, the figures come from run r10 at commit
eab94cf, whose stages up to fill were built by r09 from a clean checkout of
16a834d (eab94cf changes only the ECO stage); later commits change only
documents and runs/. Timing is sign-off's, on its own
extraction, at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with 5% OCV, 10% on the macros and 28 ps uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Frame period at LANES = 4 | at most 830 cycles | 813 | bench workload, e38f81b |
| Snapshot period, two frames and four trials | at most 6,640 cycles | 6,504 | bench workload, e38f81b |
| Placed timing for the trial netlist | WNS of -47 ps or better | +10.4 ps | r03, de6c7af |
| Setup at SS | WNS >= 0 | +12.4 ps func, +6,191 ps shift, TNS 0 | r10 sign-off |
| Hold at SS, TT and FF | WNS >= 0 | +6.0 ps worst (FF), both modes, TNS 0 | r10 sign-off |
| Port registers within 5% of the mean arrival | 47 ps on clk, 125 ps on hclk | -31.6 to +36.4 ps on clk, -7.7 to +6.1 ps on hclk | r10 sign-off |
| Clock pin slew at TT | 60 ps | 52.4 ps | r10 sign-off |
| Signal slew and capacitance | Liberty limits (320 ps) | no pin over | r10 sign-off |
| Global-route overflow, router markers | 0 | 0 and 0 | r09 |
| DRC beyond a stock block, LVS | none | none; LVS passes (metal and vias traced to the cells' pins, since the kit has no LVS deck) | r10 sign-off |
| Standard cells | about 48,000 | 47,379 synthesized, 62,365 routed (8,366 um2) | r10 sign-off |
| Static IR drop | at most 3% per rail | 1.63% (11.4 mV) | r10 sign-off |
| Power, full-load window at TT | none set | 141.5 mW, of it 122.3 mW in the macros | r10 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 90% | r10 sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | r10 |
| Macros | 14 (6,480 um2 at least) | 14, 6,483 um2 | r10 |
| Outline | 1.8:1 at 53% starting utilization | 220.158 x 122.310 um, 1.800, 53.0% on the scan netlist | r10 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | r10 sign-off |

## Own checks

`make signoff` runs sign-off and then the project's own checks
(`flow/checks.mk`) on the final views, and fails if either fails.

| Check | Target | Result in r10 |
|---|---|---|
| Scan shift of the routed netlist (`flow/checks/scan_shift.py`) | every chain flushes | PASS, 16 chains (15 on clk of 479 or 480 flops, one on hclk of 289) |
| Four-state simulation (`flow/checks/xprop.py`) | no control output unknown after reset | PASS |
| Idle-to-full standard-cell power (`flow/checks/power_ratio.py`), from sign-off's power runs over the workload's two windows | at most 15% | PASS, 14.05% (2.71 of 19.27 mW) |
| Approved-list audit (`flow/audit_cells.py`) | no instance off the list; SLVT at most 25% | PASS, 5.46% SLVT of 62,365 cells |
| Floorplan and scan targets (`flow/check_targets.py`) | 53% starting utilization on the scan netlist, 1.8:1, macros, pins, chains | PASS, 53.0% |

Each of these scripts has tests that feed it a bad input and see it fail
(`tests/checks`, `tests/flow`).

## Known weaknesses

- Six mutants survive the bench (the mutant check passes at 86.7% of 30 and
  90% of 20 in control logic): 6 (ack_sync stuck at 0 in
  sre_handshake_send), 14 (unl_valid & ~unl_first stuck at 1 in
  sre_accum), 15 (read_taken stuck at 1 in sre_regfile of FFT bank 1), 28
  (seen stuck at 0 in sre_peak), 92 (start_request_event inverted in
  sre_cdc_core) and 93 (a reset constant inverted in sre_fft). No test
  catches them yet.
- Seven lines and five branches are never reached by the bench: the
  default arms of the sre_peak and sre_seq state machines, the branch of
  sre_seq's REPORT_ABORT state taken while the done bundle is still busy,
  and the negative saturation branches of sre_tone_lane.
- The four-state check reads the FFT and tone units through Yosys, since
  Icarus Verilog cannot compile them.
- The macros have only typical Liberty views, derated by 10%, so every
  path through a macro is an estimate.
- The tree builder places no dummy loads with two corners loaded (CTS-0118),
  so the trees are balanced without them.
- The ECO round that buffers and routes again stays off
  (`ECO_REROUTE = 0`): on this block its detailed route works over the
  whole die (r06, r08). The ECO mends timing by flavour swaps only, which
  keep every wire.
- The block has 62,365 cells after routing against the planned 48,000:
  synthesis gives 47,379, and scan, the clock trees, about 5,500 hold
  buffers and the slew repair add the rest (run records r03, r04, r09).
- Hold at FF has 6.0 ps and setup at SS 12.4 ps of margin; the port
  registers' offsets come within 10.6 ps of their 47 ps window.
- The tree stage and the ECO each hold a copy of the port-register trace
  (`flow/cts.tcl`, `flow/ports.tcl`); the tree stage is to source the
  shared file at its next change, which reruns the flow from the tree.

## Building and testing

The test command is `make ci`. It runs the model and flow-script tests, the
unit testbenches, sign-off's lock, design, bench, coverage and mutant
checks, the flow through placement repair, sign-off's early check on the
placed database, and the floorplan and scan target check. It ends with a
line that counts the passed and failed steps.

`make repair` builds the flow through placement repair into `build/flow/`,
one database a stage. Stages are redone when the content of their inputs or
settings changes. `THREADS` (default 4) sets the thread count, and detailed
routing and the ECO use `ROUTE_THREADS` (8); results repeat at fixed counts.
`make signoff` builds on through the clock trees, routing, fill, the ECO and
the final views in `build/final/` (GDS, LEF, SS and FF Liberty, SPEF,
netlist, SDC), then runs `signoff run signoff/tonopah_sre.toml` and the own
checks; `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. From a
clean checkout it took 2 h 10 min on eight cores (r09).
`flow/run_summary.py` prints a sign-off folder's main figures, as in the
run records.

The project needs these tools on the path: `signoff` (the machine's
sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, and Python 3 with numpy and pytest
(`tests/requirements.txt`). The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | block specification, interface specification, microarchitecture, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two macros on their LEF pins |
| `tb/` | top-level self-checking testbench |
| `model/` | bit-exact reference model, stimulus and case generator |
| `tests/` | model tests, unit testbenches, script tests, generated cases |
| `constraints/` | sign-off and flow constraints |
| `flow/` | library restriction, synthesis and OpenROAD stages, own checks |
| `signoff/` | sign-off configuration, locked limits, pending list, approved cells |
| `runs/` | run table and run records; `signoff.csv`, the recorded sign-off figures, written by `signoff run --record`; `layout.png` and `5_repair.png`, drawn by `flow/layout_picture.py` and `flow/picture.py` |
