..
   ============================================================================
   specification.rst    tonopah_sre block specification
   ============================================================================

========================================
tonopah_sre symbol-rate estimator
========================================

1 Overview
==========

tonopah_sre is the symbol-rate estimator of one optical carrier in a
flexible-rate coherent DSP. It captures a snapshot of 1,024
dual-polarization samples from the front-end tap, forms a tone-product
signal for each of four trial delays, transforms each 512-sample frame with a
512-point complex FFT, accumulates bin power into one spectrum per trial and
reports the strongest clock tone on a valid/ready result port. Software
controls it over a 32-bit AHB-Lite subordinate on the fabric clock.

The block is one hard macro in ASAP7, clocked at 940 ps, with 14 SRAM macros
and about 48,000 standard cells. The dual-carrier DSP places two copies, so
every view is delivered for one instance that can be placed in R0, MX, MY or
R180.

The units below are passed in order by the data, from the tap on the south
edge to the result port on the north edge.

=========  =============================================================  ==========================
Unit       Function                                                       Resources
=========  =============================================================  ==========================
capture    takes 64 valid tap words into the snapshot memories            tap register, SNAP0, SNAP1
window     presents sample n and sample n-d of the current trial          three row registers
tone       LANES lanes forming the tone product, rounded to 12 bits       8 signed 8x8 products a lane
fft        in-place 512-point FFT, one radix-4 butterfly, 4 points/cycle  FFT0..FFT3, 3 complex multipliers
accum      bin power added into the trial's spectrum                      ACC0..ACC7
peak       strongest bin, floor, parabolic fit, best trial                one sequential divider
seq        snapshot and trial loop, unit clock enables, result port       core domain
ahb        AHB-Lite subordinate, register file, crossings                 fabric domain
=========  =============================================================  ==========================

LANES is 4. The RTL also supports 2, which halves the tone lanes and doubles
the load time. The choice and the cell counts that decided it are recorded
in the run records.

2 Interfaces
=============

The ports, the register map, the result word and everything that is seen
at them, including the reset effects and the outcome where requests meet,
are given in the tonopah_sre interface specification. The ports are placed
on the edges of section 9. A tap sample holds {XI, XQ, YI, YQ}, each a
signed 8-bit value, and sample 0 of a word is the earliest in time.

3 Data path
===========

3.1 Capture
-----------

The block counts valid tap words from the end of the core reset. The count
starts at 0 with the first word that has tap_valid high. A snapshot always
starts at a word whose count is a multiple of 64 and holds that word and the
next 63 valid words, so that software and the testbench know which words
were taken. Invalid cycles are skipped. Row r of the snapshot (0 to 63) is
the r-th word taken. Samples 0 to 7 of row r are written to SNAP0 and
samples 8 to 15 to SNAP1, each at address r.

The snapshot sample index is n = 16r + s for sample s of row r, so a
snapshot holds samples 0 to 1,023. Frame 0 is samples 0 to 511 and frame 1
is samples 512 to 1,023.

While a snapshot is waiting for its 64-word boundary, for its words or for
the memories to be free, the transform pipeline waits. With the tap at line
rate the wait is hidden behind the last transform of the previous snapshot.

3.2 Tone product
----------------

For trial delay d (0 to 32) and sample n of the snapshot, with
x[n] = XI[n] + j XQ[n] and y[n] = YI[n] + j YQ[n], the tone product is

   p[n] = x[n] conj(x[n-d]) + y[n] conj(y[n-d])

The delayed operand is 0 where n - d < 0. Frame 1 takes its delayed operands
from frame 0 of the same snapshot. The exact integer parts are

   re = XI[n] XI[n-d] + XQ[n] XQ[n-d] + YI[n] YI[n-d] + YQ[n] YQ[n-d]

   im = XQ[n] XI[n-d] - XI[n] XQ[n-d] + YQ[n] YI[n-d] - YI[n] YQ[n-d]

Each part is rounded to 12 bits as sat12((v + 16) >> 5), where >> is an
arithmetic shift and sat12 limits to -2,048 .. 2,047. Only re = 65,536 (all
four products at -128 x -128) saturates. A delay of zero gives the power
signal, whose im part is 0.

3.3 FFT
-------

The FFT is an in-place decimation-in-frequency transform of 512 points with
four radix-4 passes and one radix-2 pass. A point index is written
n = 128a + 32b + 8c + 2d + e with a, b, c, d in 0..3 and e in 0..1. Pass 1
works on digit a (stride 128), pass 2 on b (stride 32), pass 3 on c
(stride 8), pass 4 on d (stride 2) and pass 5 on e (stride 1). All values
are 12-bit signed {re, im}.

In radix-4 pass p with stride s, group size G = 4s and twiddle step
q = 512 / G, each butterfly takes the points n0 + ks (k = 0..3), where n0 has
a zero digit p, and r = n0 mod s. It computes

   t0 = x0 + x2,  t1 = x0 - x2,  t2 = x1 + x3,  t3 = x1 - x3

   y0 = t0 + t2,  y2 = t0 - t2,  y1 = t1 - j t3,  y3 = t1 + j t3

so that y1 = (t1.re + t3.im) + j (t1.im - t3.re) and
y3 = (t1.re - t3.im) + j (t1.im + t3.re). Each part of each y is scaled to
z = sat12((y + 2) >> 2). The results written back are X[n0] = z0 and
X[n0 + ms] = tw(zm, m r q) for m = 1, 2, 3.

The twiddle ROM holds W[k] = (C[k], S[k]) with
C[k] = sat12(round(2048 cos(2 pi k / 512))) and
S[k] = sat12(round(-2048 sin(2 pi k / 512))), rounding half away from zero
(no entry is a tie). The largest index used is 381. The twiddle multiply is

   tw(z, k).re = sat12((z.re C[k] - z.im S[k] + 1024) >> 11)

   tw(z, k).im = sat12((z.re S[k] + z.im C[k] + 1024) >> 11)

and is applied also where k = 0, with C[0] = 2,047.

The radix-2 pass takes each pair n, n+1 with n even and writes
X[n] = sat12((X[n] + X[n+1] + 1) >> 1) and
X[n+1] = sat12((X[n] - X[n+1] + 1) >> 1), part by part.

The transform is scaled by 1/512 overall. After pass 5, position n holds
bin k = a + 4b + 16c + 64d + 256e.

3.4 Power and accumulation
--------------------------

The power of bin k is P = (re^2 + im^2) << POWER.SHIFT, which is at most
2^30. The spectrum of each trial holds 512 bins of 32 bits. The first frame
of each trial in the first snapshot of an estimate writes S = P. Every other
frame writes S = min(S + P, 2^32 - 1).

3.5 Peak search
---------------

After the last snapshot the peak unit treats each trial t in turn, with the
range [lo, hi] from BIN_RANGE and N = hi - lo + 1.

1. k is the bin of the largest S in the range. The lowest bin wins a tie.
2. The floor sum F is the sum of S over the range, less S[j] for each j of
   k-1, k, k+1 that lies in the range. M is N less the count of those j.
3. The peak energy is E = S[k] + ((S[k-1] + S[k+1]) >> 1). Half of each
   neighboring bin is counted with the tone bin, as in the linear detection
   of the acoustic telemetry receiver thesis (Section IV.E). Bins k-1 and
   k+1 always exist, because 1 <= lo and hi <= 510.
4. The fit is made only where S[k] > S[k-1] and S[k] > S[k+1], which also
   gives a negative curvature. With A = S[k] - S[k-1] and B = S[k] - S[k+1],
   the offset in 1/2,048 bin is
   delta = sign(A - B) floor(2048 abs(A - B) / (2 (A + B))), truncated toward
   zero. Its magnitude is below 1,024 by construction, so the half-bin clamp
   of the plan needs no logic. Otherwise delta = 0 and NOFIT is set.
5. The position is 2048 k + delta, in bins with 11 fraction bits.
6. If M = 0 or F = 0, the ratio is 2^24 - 1 and ZERO_FLOOR is set. Otherwise
   the ratio is min(floor(256 E M / F), 2^24 - 1), the peak-to-floor ratio
   with 8 fraction bits.
7. SATURATED is set if any of S[k-1], S[k], S[k+1] is 2^32 - 1.

The best trial is the one with the largest ratio. The lowest trial wins a
tie. Its position, ratio and flags form the result.

4 Memories
==========

The 14 macros are listed in the next table. Each sits behind a wrapper that
registers its read data next to the macro before any logic.

==========  ===================  =========================  ==================================
Instance    Macro                Organisation               Use
==========  ===================  =========================  ==================================
SNAP0       fakeram7_64x256      single port, 64 x 256      row r, samples 0-7
SNAP1       fakeram7_64x256      single port, 64 x 256      row r, samples 8-15
FFT0..FFT3  fakeregfile_128x64   1R1W, bit mask, 128 x 64   two 32-bit frame slots a word
ACC0..ACC7  fakeregfile_128x64   1R1W, bit mask, 128 x 64   two 32-bit bins a word
==========  ===================  =========================  ==================================

The kit ships no usable simulation model for either macro, so the project
keeps its own, with the pins of the LEF. A two-port read of the address that
is being written in the same cycle returns X in the model. The design never
does it, and every two-port wrapper asserts that the read and write address
never meet in one enabled cycle.

4.1 FFT banks
-------------

Point n = 128a + 32b + 8c + 2d + e lies in bank (a + b + c + d + 2e) mod 4 at
word address n >> 2. Slot A is word bits [31:0] and slot B bits [63:32]. A
slot holds {8'b0, re[11:0], im[11:0]}. With this mapping the four points of
every radix-4 butterfly, the two radix-2 butterflies of one cycle (n = 4w to
4w+3), the four samples that one load cycle writes and the output bins 4j
to 4j+3 each lie in four different banks.

Frame k is transformed in one slot while frame k-1 is unloaded from the
other, and the slots alternate from frame to frame. Every write is masked to
its slot.

4.2 Load and unload schedule
----------------------------

At LANES = 4, load cycle t (0 to 127) writes points 4t to 4t+3, that is word
t of all four banks. Unload cycle t takes the bin group j = b + 4c + 16d + 64e
(bins 4j + a, a = 0..3) for which

   8b + 2c + (d >> 1) = (t + 16) mod 32,   d mod 2 = (t >> 5) mod 2,   e = t >> 6

so that bank words 32a + ((t + 16) mod 32) are read. A read meets the word
being written only when the load lags the unload by 16 mod 32 cycles, so the
unload starts in the same cycle as the load, and any lag from -15 to +15
cycles is free of collisions.

At LANES = 2, load cycle t (0 to 255) writes points 2t and 2t+1 into word
t >> 1 of two banks, and the unload takes group (t >> 1) of the order above
on each even cycle t, so that the same argument holds with the lag counted in
pairs of cycles. The model tests check both schedules exhaustively.

4.3 Spectrum banks
------------------

The spectrum of trial t is held in ACC(2t) and ACC(2t+1). Word j of ACC(2t)
holds bin 4j in bits [31:0] and bin 4j+1 in bits [63:32]. Word j of
ACC(2t+1) holds bins 4j+2 and 4j+3 in the same way.

5 Schedule and throughput
=========================

5.1 Frame period
----------------

A frame is 512 tone-product samples of one trial. A snapshot gives two
frames, and a snapshot with four trials is eight frames, taken in the order
trial 0 frame 0, trial 0 frame 1, trial 1 frame 0, and so on. The frame
period is budgeted in the next table at LANES = 4.

=====================================================  ======
Phase                                                  Cycles
=====================================================  ======
load of frame k+1 and unload of frame k, 4 points       128
load to first pass                                      2
four radix-4 passes and one radix-2 pass, 128 each      640
pass turnarounds, five of at most 12                    60
frame period, at most                                   830
=====================================================  ======

The in-place loop takes 9 cycles from the bank read address to the bank
write, within the ceiling of 12. A pass starts reading only after the
previous pass has written its last point, so no read can return a point that
the current pass has not yet written, and the RTL asserts this. A pass
therefore takes 137 cycles with its turnaround. Pass 1 reads in the cycle
after the last load write, so the design's frame period is
128 + 5 x 137 = 813 cycles. The window and tone lanes start 10 cycles ahead
of the load, so their latency is hidden behind the turnaround of pass 5.

A transformed frame waits in its slot until the next load carries its
unload. The last frame of an estimate is unloaded on its own, and no load
starts until that unload has issued its last read.

At LANES = 2 the load and unload take 256 cycles and the frame period is
256 + 5 x 137 = 941 cycles, within the limit of 960.

5.2 Snapshot period
-------------------

Capture of the next snapshot starts as soon as the last load of the current
one has read the snapshot memories, and overlaps the last transform. In
steady state a snapshot therefore finishes every eight frame periods, at most
6,640 cycles at LANES = 4 and 7,680 at LANES = 2. A snapshot finishes when
the unload of its last frame ends. The first snapshot of an estimate adds its
capture, and the estimate adds the last unload and the peak search.

With the tap at line rate, the capture of a later snapshot is armed the
number of clk cycles in the next table after the edge that takes the last
word of the snapshot before. The snapshot starts at the first word whose
count is a multiple of 64 taken on or after that point. From the third
snapshot on, the figure is eight frame periods less 63 cycles, less the
cycles that the snapshot before waited for its boundary word.

===================  ===============  ===============
Snapshot             LANES = 4        LANES = 2
===================  ===============  ===============
second               5,823            6,843
third and later      6,378 to 6,441   7,402 to 7,465
===================  ===============  ===============

The block measures the longest frame period and the longest snapshot period
of each estimate. The frame period is counted between the first load writes
of consecutive frames of one snapshot. Both figures are read from
FRAME_CYCLES and SNAPSHOT_CYCLES.

6 Estimate control
==================

An accepted START copies the configuration into fabric-side shadow
registers, which the core copies when the start request arrives and which
change only at the next accepted START. The core runs the snapshots, the
trial loop and the peak search, loads the result on the result port and
one cycle later, if the core is still out of reset, sends a done event with
the result, FRAME_CYCLES and SNAPSHOT_CYCLES to the fabric side. A result that ends while the previous one has not been
taken waits in the core with BUSY set. ABORT flushes every unit. A spectrum
read-back is a request and acknowledge through the crossing, served only
while no estimate runs. The rules seen by software are in the interface
specification (sections 6 and 7).

The result word holds the position, ratio, best trial and flags of section
3.5 in the layout of the interface specification (section 4). The tone
product of a nonzero delay is complex, so its line at -Rs lies at bin
512 - k and can be the stronger one.

7 Clocks, resets and crossings
==============================

7.1 Clocks
----------

The core clock clk runs at 940 ps and the fabric clock hclk at 2.5 ns. They
are asynchronous. In scan shift both run at 10 ns.

7.2 Resets
----------

Each reset port goes through a two-flop synchronizer of its own domain with
no asynchronous clear, so that both assertion and release are synchronous
and timed. Every other flop uses the synchronized reset synchronously,
because the ASAP7 scan flop has no reset pin. In scan_mode the synchronized
resets are replaced by the reset ports.

Every unit clock gate is held open while its domain is in reset, so that
synchronous resets get their clock edges. The minimum reset lengths of the
interface specification (section 8) are derived from the needs in the next
table, and each has a margin of several times the need.

=======  ==========================  ==================================================
Reset    Need                        Reason
=======  ==========================  ==================================================
rst_n    13 clk cycles (3 hclk + 5)  a START launched as the core reset begins must see
                                     the core-in-reset level before the core leaves
                                     reset, and every gated pipeline needs 12 edges
hresetn  3 hclk cycles (2 hclk + 1)  synchronizer and the fabric-in-reset level
=======  ==========================  ==================================================

The address-phase registers of the AHB subordinate are not reset, so that a
transfer that arrives after hresetn has risen, while the synchronized reset
still holds, is kept and served when the reset ends.

7.3 Crossings
-------------

Crossings between clk and hclk use the schemes of the next table and no
other.

===========================  ==========================================================
Scheme                       Carries
===========================  ==========================================================
four-phase handshake         start and abort (fabric to core), done (core to fabric),
                             spectrum read-back (both ways)
qualified, core side         configuration shadow registers, copied on the start request
qualified, fabric side       done bundle and read-back data, copied on the request or
                             acknowledge
level, two-flop              core in reset, core busy (core to fabric); fabric in reset
                             (fabric to core)
===========================  ==========================================================

A receiver arms only after it has seen its request low, so no reset release
creates an event. While the peer domain is in reset, a handshake returns to
idle without an event. The source registers of qualified buses are not
reset, and change only when loaded for a new transfer after the previous
handshake has ended in both domains.

8 Clock gating, scan and idle power
===================================

Each datapath unit has one clock gate next to the clock root, enabled from a
seq flop. The enables are in the next table.

=======  ============================================  ===========================
Gate     Units                                         Open while
=======  ============================================  ===========================
capture  tap register, SNAP0, SNAP1                    estimate running
front    window, tone lanes                            estimate running
fft      FFT control, butterfly, FFT0..FFT3            estimate running
accum    accumulate slices, ACC0..ACC7                 estimate running, read-back
peak     peak search, divider                          peak search
=======  ============================================  ===========================

Every gate is also open while its domain is in reset or being flushed. The
tap register loads only while a snapshot is taken. Synthesis adds fine gates
for register enables. Every gate is an ICG cell whose test enable is
scan_en. The macros' clock pins hang on their unit's gated clock, and their
enables are low when idle.

Scan is full. Every flop except the reset synchronizers is swapped for a scan
flop after the floorplan, and 16 chains are stitched by placement. Chains 0
to 14 are on clk and chain 15 is on hclk, in proportion to the flops of the
two domains. Each chain stays in one clock domain, the chains of one domain
are balanced, and no chain ends on the first stage of a synchronizer.
Within a domain the flops are ordered by unit clock gate and by the gate's
clock net before the chains are cut, so that a shift path rarely joins two
gated branches, whose skew would need hold buffers. The
ASAP7 scan flop has only an inverted output, so a chain may invert between
its input and its output.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle of width 1.8 times its height, sized for a
starting utilization of 53%. The utilization is the standard-cell area of
the floorplan netlist, with every flop counted as its scan flop, plus the
macro area, over the core area. The die is the core with a margin of 2.16 um
on every side. The figures of the current netlist are given in the next
table.

=============================================  ================
Item                                           Value
=============================================  ================
standard cells, flops as SDFHx1_L              7,015.2 um2
macros (2 x 33.25 x 46.8, 12 x 8.36 x 33.6)    6,483.0 um2
core area at 53%                               25,466.7 um2
core                                           215.838 x 117.990 um
die                                            220.158 x 122.310 um
die area                                       26,927.5 um2
=============================================  ================

The die of 220.158 x 122.310 um has the ratio 1.8000. The core width is a
multiple of the site width and its height a multiple of the row height, so
the core of 215.838 x 117.990 um has the ratio 1.829.

The figures are those of the netlist at RTL freeze (commit e38f81b). The
outline is fixed at that point: the flow holds the die as 220.158 x
122.310 um, places the core 2.16 um inside it, and refuses an outline whose
core is off the site grid. The floorplan stage still derives the outline of
the current netlist by the rule above and reports it beside the fixed one,
so that a later netlist that would need another outline shows.

9.2 Macros and bands
--------------------

The floorplan follows the data flow in three bands from south to north. The
macro positions are given in the next table, in um from the die origin, for
the lower-left corner as placed.

==========  ======  ======================  ==============================================
Macro       Orient  Lower left (um)         Reason
==========  ======  ======================  ==============================================
SNAP0       MY      2.160, 2.160            south-west corner, pins face the tap register
SNAP1       R0      184.734, 2.160          south-east corner, pins face the tap register
FFT0, FFT1  MY      81.702, 8.64, 45.36     west of the butterfly, pins facing east
FFT2, FFT3  R0      130.032, 8.64, 45.36    east of the butterfly, pins facing west
ACC(2t)     MY      12.744 + 54 t, 86.4     north edge, pins facing the pair's channel
ACC(2t+1)   R0      37.098 + 54 t, 86.4     north edge, pins facing the pair's channel
==========  ======  ======================  ==============================================

The FFT banks are stacked in two pairs across a 40 um channel for the
butterfly. The trial pairs of spectrum banks face each other across a 16 um
channel. Every macro keeps a halo of 1.08 um by 0.54 um for pin access only,
with a further 1.08 um placement keep-out behind the row endcaps along its
pin edge, and a 10 um placement strip beside its pin edge holds its read registers and
buffers. The 513-bit tap register sits in an 8 um strip along the south edge
between the capture macros. Macros use only R0 and MY, on the placement grid,
with their y on a multiple of 2.16 um so that the pins land on M4 tracks.

9.3 Pins
--------

The tap data pins are on the south edge in lane order with sample 0
westmost, with clk, rst_n and tap_valid at the south centre. The result port
is on the north edge in the west half, and the AHB-Lite port, irq, hclk and
hresetn in the east half. scan_in, scan_en and scan_mode are on the west
edge and scan_out on the east edge. Pins on the south and north edges are on
M5 and M7, and on the west and east edges on M4 and M6.

9.4 Power grid
--------------

The grid has M1 and M2 rails on every row, M5 and M6 straps at a 5.4 um
pitch, M8 straps at 10.8 um and M9 straps of 1.6 um at a 10 um pitch. The
block's power pins are the M9 straps, which are symmetric about the die's
centre line so that a mirrored copy meets the same chip grid. Each macro's
M4 supply pins are strapped on M5 at a 2.16 um pitch. Signals route on M1 to
M7, and M8 and M9 carry only power.

9.5 Clock trees
---------------

Each clock has one tree from its port. The five unit clock gates stand in
one row just inside the core at the clk pin, so that each gated tree starts
at the root. The trees meet three limits of the sign-off rules: a clock-pin
slew of at most 60 ps at TT, registers on port paths within 5% of the
period of their clock's mean arrival at every corner (47 ps on clk and
125 ps on hclk), and macro clock pins clocked no later than the flops that
drive them (review item R9). The tree builder works to the Liberty slew, so
the flow adds three steps after it:

1. A leaf net with a register pin over 50 ps at SS (estimated) has its
   registers split into groups of at most 8 within 30 um, and its buffer is
   copied for each group on the same input net, so that the registers keep
   their number of stages.
2. The registers on port paths are found by tracing each port through
   combinational cells; the asynchronous resets and scan_en and scan_mode
   are left out. Those clocked more than half their window before the mean
   (the tap register and the snapshot read registers near the root) move to
   a buffer of their own on their leaf.
3. The leaf buffer of a port register clocked more than half its window
   after the mean takes the next larger size, up to BUFx16f.

The port budgets then count from the register nearest the mean, and the
trees' timing is repaired at SS and FF with the constraints read again.

After routing, the ECO gives a faster flavour, which keeps the layout, to
the buffer that drives a clock pin over 60 ps at SS, and to the clock
buffer of a port register beyond 80% of its window, faster if late and
slower if early (run records r10 and r13).

10 Size
=======

The first synthesis gave the cell counts by unit in the next table, against
the planning estimate. LANES stays at 4, because it comes nearest the
planned 48,000 instances as placed (run record r03).

=====================  ========  ==========
Unit                   Estimate  Synthesized
=====================  ========  ==========
capture and window     6,000     8,973
tone, 4 lanes          6,000     10,406
fft                    13,000    13,452
accum                  3,500     7,282
peak                   3,000     4,274
seq, ahb, crossings    4,000     2,992
total                  35,500    47,379
=====================  ========  ==========

The window's delayed-sample selection, the tone lanes' 32 signed products
and the accumulator's eight squarers and 512 read registers are the main
growth over the estimate. Placement repair brings the count to 51,000
cells, with 4,735 taps and endcaps besides.
