..
   ============================================================================
   integration.rst    Notes for placing tonopah_sre in the chip
   ============================================================================

=================================
tonopah_sre integration notes
=================================

1 Block
=======

tonopah_sre is the symbol-rate estimator of one optical carrier, delivered as
a hard block of 220.158 x 122.310 um in ASAP7. The dual-carrier DSP places two
copies, which are independent of each other (section 2.4).

Every figure in these notes comes from run r26 at commit ae1ea2b, the release
run of release 1.2, whose sign-off passed. It ran every stage in an empty
build folder, from synthesis through routing, extraction and the ECO to the
final views and sign-off. The hand-off set was then collected at commit
9e084dd, which adds only tests, documents and the run's recorded figures and
pictures, so it holds the views of run r26's final database. The port arcs were read from the run's
SS and FF timing models, and the clock arrivals, port slacks and hold slacks
were measured with OpenSTA on its final database and SPEF under the
functional constraints, one corner a session. Power, IR drop and the
shift-mode slacks are those of its sign-off report. No timing, IR or DRC
analysis of two copies or of the chip has been run.

2 Placement
===========

2.1 Orientation
---------------

The views are valid in R0, MX, MY and R180, but only R0 and MY keep the pin
sides that the chip expects, with the tap on the south edge facing the front
end and the result port and AHB-Lite subordinate on the north edge. MX and
R180 put the tap on the north edge.

MY mirrors the block about its vertical centre line, so the chip sees the
whole tap bus of a mirrored copy in the opposite order. tap_data[511] is then
westmost and tap_data[0] eastmost, and sample 0 lies at the east end. The
front end's lanes must be routed to match, or the front end mirrored with its
copy. In MY the result port also moves to the east half of the north edge and
the AHB-Lite port to the west half, and scan_in and scan_out change edges.
The power straps stay where they are (section 5.1).

2.2 Pins
--------

The pins lie on the edges given in the next table, with positions in um from
the block's origin in R0. Every pin is a rectangle 0.24 um deep at its edge.

=====  ===========================================  ======  ===================
Edge   Ports                                        Layers  Position (um)
=====  ===========================================  ======  ===================
south  tap_data[0] to tap_data[511], west to east   M5, M7  x 35.532 to 184.572
south  tap_valid, clk, rst_n                        M5, M7  x 109.788 to 110.364
north  res_valid, res_ready, res_data[63:0]         M5, M7  x 2.988 to 109.264
north  hclk, hresetn, ahb_*, irq                    M5, M7  x 110.652 to 217.452
west   scan_in[15:0], scan_en, scan_mode            M4, M6  y 5.868 to 116.432
east   scan_out[15:0]                               M4, M6  y 5.868 to 116.432
=====  ===========================================  ======  ===================

scan_in[i] and scan_out[i] lie at the same height on opposite edges.

2.3 Keep-outs
-------------

The abstract obstructs M1 to M9, and the threshold-voltage implant layers,
over the whole outline. The chip can therefore route nothing over the block
on any metal up to M9, and it reaches the block only at its pins. M1 to M7
over the block hold the block's own signals, and M8 and M9 hold its power
grid. The Pad layer is not obstructed, and the chip's top grid can cross the
block on it (section 5.1). The block keeps its standard cells 2.16 um inside
its edges.

2.4 Two copies
--------------

The two copies are placed side by side at the same height, both with the tap
to the south. Their facing edges then carry only scan pins, 16 on each edge
on M4 and M6, and the chip routes these in the channel between the copies
because it cannot cross either block.

The recommended channel is 9.842 um wide, which puts the origins 230.000 um
apart. The M9 straps repeat every 10 um (section 5.1), so an origin pitch of
23 x 10 um puts the straps of both copies on one grid, with VSS at
5.079 + 10 n um and VDD at 10.079 + 10 n um from the west copy's origin. One
chip grid at that pitch then meets both copies alike. The channel holds one
VSS strap of that grid 4.121 um from each edge, close to the 4.279 um at
which each block keeps its outermost strap, and the grid's VDD positions on
the two edges are left out. The 32 scan wires need only about 1.6 um of
vertical M5 tracks at the 0.048 um pitch, so routing does not set the width.
This spacing is a recommendation. The block sets no minimum, and a narrower
channel that holds the scan wires can be used where the chip's grid need not
continue through it.

The copies share nothing but VDD and VSS. The chip may also drive both hclk
pins from one fabric clock and share scan_en and scan_mode. Each copy has a
clk pin that is balanced as a separate sink (section 3.2), and its own
resets, tap, result port, AHB-Lite subordinate (with ahb_hsel and irq) and
16 scan chains.

3 Clocks and resets
===================

3.1 Insertion delay
-------------------

clk runs at 940 ps and hclk at 2.5 ns. They are asynchronous to each other,
and both run at 10 ns in scan shift. The insertion delay of each clock from
its pin to the register clock pins is given in the next table, in ps. Each
register's arrival is taken midway between its early and late arrival, as
sign-off takes it, and the macro clock pins are left out. The port registers
are the 607 registers on clk and 216 on hclk that a port reaches through
combinational logic.

=====  ======  =====  =====  ===============  ==========  ===============
Clock  Corner  Drive  Mean   Range            Port mean   Port range
=====  ======  =====  =====  ===============  ==========  ===============
clk    SS      none   445.6  351.7 to 500.7   432.5       412.0 to 480.9
clk    FF      none   266.7  209.1 to 300.4   260.2       246.5 to 289.8
hclk   SS      none   133.1  129.5 to 138.2   133.1       129.5 to 138.2
hclk   FF      none    80.4   75.3 to  86.0    80.8        75.3 to  86.0
clk    SS      BUFx4  501.0  407.1 to 556.0   488.1       467.4 to 536.2
clk    FF      BUFx4  288.4  230.8 to 322.1   282.0       268.1 to 313.0
hclk   SS      BUFx4  178.3  174.6 to 183.4   178.3       174.6 to 183.4
hclk   FF      BUFx4   99.0   93.8 to 104.6    99.4        93.8 to 104.6
=====  ======  =====  =====  ===============  ==========  ===============

The rows without a driver start from an edge with no transition at the pin,
as the timing models do. The BUFx4 rows use the sign-off constraints, which
drive every port with BUFx4_ASAP7_75t_R. On run r26 their four means
are exactly the clock arrivals that sign-off reported (501.0, 288.4, 178.3
and 99.0 ps). The driver's delay and slew make the difference, 55.4 ps on
clk at SS.

The timing models carry the insertion delay as clock tree path arcs on the
clock pins, which are the earliest and latest register arrival from an ideal
edge without the OCV derate. For a rising edge they span 343.2 to 507.1 ps at
SS and 204.9 to 303.7 ps at FF on clk, and 125.8 to 140.6 ps and 73.5 to
87.4 ps on hclk.

3.2 Clock arrival at the block
------------------------------

The port budgets of the interface specification (section 2) count from the
mean clock arrival at the port registers. The constraints take as reference
the register nearest the mean arrival over all registers of the clock, and
sign-off holds every port register within 5% of the period of that mean
(47 ps on clk, 125 ps on hclk). In run r26 the port registers lie -33.7 to
+35.1 ps from it on clk and -3.7 to +5.1 ps on hclk at SS.

The chip's clock tree must therefore balance each clock pin of the block as a
sink whose own insertion delay is the block's mean from the pin (the rows
without a driver, plus what the transition of the chip's last buffer adds).
The edge then reaches the pin that much ahead of the chip registers that
launch and capture the block's ports. A tree balanced at one corner leaves
the difference at the other as skew at the ports, so the ports must be timed
at both corners with the models of section 4.

3.3 Resets
----------

rst_n resets the core domain and hresetn the fabric domain. Both are
asynchronous and active low, and each is taken by a two-flop synchronizer of
its own domain, so it can be asserted and released at any time relative to
the clocks. Both clocks must run during either reset, because the minimum
lengths count edges of both. The next table repeats the minimum low times of
the interface specification (section 8).

=============  ===================================
Reset          Minimum low time
=============  ===================================
rst_n alone    64 clk cycles and 8 hclk cycles
hresetn alone  16 hclk cycles and 8 clk cycles
both           the longer of the two
=============  ===================================

The interface specification sets no order between the two resets. At
power-up both must be applied, and they can be released in either order.

A core reset alone aborts a running estimate, drops res_valid from the second
clk edge after rst_n falls and restarts the result sequence and tap count,
while the register file is kept and keeps serving the bus. A fabric reset
alone returns the registers to their reset values, while a running estimate
finishes and delivers its result on the result port. The interface
specification (sections 7.2 and 8) gives the full behaviour.

res_valid is the result register gated by the output of the core reset
synchronizer, so that it falls on the second clk edge. Its clock-to-output
therefore runs from either flop (section 4), and the synchronizer's second
flop counts as a port register (section 3.2).

4 Port timing
=============

The timing models tonopah_sre_ss.lib and tonopah_sre_ff.lib were written by
OpenSTA from the final database and its parasitics, under the functional
constraints less the port drivers and output loads. The loads are left out
because the model would otherwise count each output load twice, in the arrival
and again on the table's load axis. Their arcs count from the rising edge at
the block's clock pin and include the block's insertion delay. They carry no
OCV derate and no clock uncertainty, so the chip applies its own to the block
as to a cell. With propagated clocks OpenSTA uses the arcs as they stand. With
ideal clocks it takes the clock tree path arcs off them (the minimum from
setup, the maximum from hold and clock-to-output), which places the block's
registers at the ideal edge. The shift mode has no model.

The tables below give, in ps, the worst setup and hold requirement over the
pins and both edges of each group, and clock-to-output at a 10 fF load.

The tap and result port arcs are given in the next table.

===============  =====  ===============  ==============  ==============
Ports            Clock  Arc              SS              FF
===============  =====  ===============  ==============  ==============
tap_data[511:0]  clk    setup            -252.3          -166.8
tap_data[511:0]  clk    hold             368.6           225.8
tap_valid        clk    setup            -285.5          -191.9
tap_valid        clk    hold             323.7           214.6
res_ready        clk    setup            -274.9          -173.5
res_ready        clk    hold             319.3           194.7
res_valid        clk    clock to output  746.4 to 788.7  424.4 to 439.1
res_data[63:0]   clk    clock to output  610.3 to 737.2  358.2 to 420.8
===============  =====  ===============  ==============  ==============

The AHB-Lite and interrupt arcs are given in the next table. The block does
not read ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_htrans[0] and 14 bits of
ahb_hwdata, so those 23 inputs have no arc and no load.

================  =======  ===============  ==============  ==============
Ports             Clock    Arc              SS              FF
================  =======  ===============  ==============  ==============
ahb_* inputs      hclk     setup            283.7           133.2
ahb_* inputs      hclk     hold             96.5            61.8
ahb_hrdata[31:0]  hclk     clock to output  669.9 to 894.2  353.4 to 466.8
ahb_hreadyout     hclk     clock to output  588.3 to 598.1  310.1 to 312.9
ahb_hreadyout     hresetn  combinational    179.0 to 182.1  93.7 to 100.7
ahb_hresp         hclk     clock to output  632.5 to 633.9  329.1 to 331.1
irq               hclk     clock to output  329.4 to 333.4  181.4 to 182.0
================  =======  ===============  ==============  ==============

The scan and reset arcs are given in the next table. They are those of the
functional mode, in which the chains are timed on the functional clocks.
scan_en and scan_mode are held at 0 in that mode and have no arc. The reset
ports have setup arcs only, which bound the path to the first synchronizer
stage, and the chip can treat them as asynchronous.

===============  =====  ===============  ==============  ==============
Ports            Clock  Arc              SS              FF
===============  =====  ===============  ==============  ==============
scan_in[14:0]    clk    setup            -291.7          -184.6
scan_in[14:0]    clk    hold             389.0           233.6
scan_in[15]      hclk   setup            -23.9           -20.1
scan_in[15]      hclk   hold             80.3            43.3
scan_out[14:0]   clk    clock to output  551.5 to 762.1  317.2 to 440.1
scan_out[15]     hclk   clock to output  331.9 to 333.3  181.2 to 181.9
rst_n            clk    setup            -347.3          -209.3
hresetn          hclk   setup            -78.1           -56.5
===============  =====  ===============  ==============  ==============

Each output has one clock-to-output table, built from its longest path, so
a hold analysis on the model takes the longest path as well and is
optimistic at the outputs. The chip must time hold at the outputs with the
block's shortest clock-to-output, given in the next table in ps (with OCV
and without a port driver, on run r26's final views), or flat.

===================  =====  =====  =====
Outputs              Clock  SS     FF
===================  =====  =====  =====
ahb_hrdata[31:0]     hclk   295.3  162.4
ahb_hreadyout        hclk   293.7  164.7
ahb_hresp            hclk   330.1  182.6
irq                  hclk   304.8  168.3
res_data[63:0]       clk    565.1  332.9
res_valid            clk    649.7  376.9
scan_out[14:0]       clk    514.0  297.2
scan_out[15]         hclk   303.4  167.0
===================  =====  =====  =====

make readback reads the hand-off set back as the chip would: the abstract
against the database (size, pins, sides, lane order, layers), the netlist
linked with the kit's Liberty and the macros, both constraint files in a
plain OpenSTA session, and each port's setup, hold and clock-to-output on
the models against the block's own at SS and FF, both without OCV, within
5 ps plus 2%. Output hold is listed there as not judged, for the reason
above.

In the SS model the other input pins load their drivers with 0.7 to 5.9 fF,
scan_en with 0.7 fF, scan_mode with 27.9 fF, clk with 11.3 fF and hclk with
5.6 fF. Output transitions at 10 fF are at most 66 ps at SS and 31 ps at FF.

5 Power
=======

5.1 Straps
----------

The supply pins are the block's M9 straps, listed in the next table as they
stand in the final database of run r26, which has them where run r14 had them.
They run north to south, 1.6 um wide, from y = 2.151 um to y = 120.159 um, and
VDD and VSS alternate every 5 um.

====  ======  ==========================  ======  ======
Net   Straps  Left edges (um)             Pitch   Width
====  ======  ==========================  ======  ======
VDD   21      9.279, 19.279 to 209.279    10 um   1.6 um
VSS   22      4.279, 14.279 to 214.279    10 um   1.6 um
====  ======  ==========================  ======  ======

The set is symmetric about both centre lines of the block. A VDD strap is
centred on x = 110.079 um, and the straps end 2.151 um from the north and
south edges, so every orientation puts them at the same positions. The
block's M8 straps (10.8 um pitch) and M5 and M6 straps lie below and are not
pins. The chip connects to every strap, either from a grid on the Pad layer
with V9 vias onto the straps, or with M9 straps in line with them at the
north and south edges.

5.2 IR drop
-----------

Sign-off of run r26 found a worst static drop of 1.79% of the 0.7 V supply
(12.5 mV) on VDD and 1.65% (11.5 mV) on VSS, both at the clock buffer
clkbuf_4_1_0_clk_regs between the spectrum banks near the north edge, at the
full-load power of section 5.3. The sign-off configuration
names no supply sources, so sign-off fed each net over its pins on M9. All 21
VDD and 22 VSS straps were thus held at the ideal rail along their whole
length. The figures are estimates, because they rest on the macro power of
section 5.3.

The block's drop and the drop of the chip's grid add, and the 3% limit of the
specification holds for their sum. The chip's own grid therefore keeps 3%
less 1.79%, that is 1.21%, and should be designed to about 1.2% (8 mV),
measured as the worst departure of any point of the block's straps from the
ideal rail. The block's figure holds only with every strap fed along its
length, and a strap fed from one end gives more drop inside the block.

5.3 Power
---------

The power of one copy at TT in run r26 is given in the next table, in mW.
Full load is the estimate window of the testbench workload (sign-off), and
idle is its window with the clocks running and the tap toggling at line
rate but no estimate in progress (idle-ratio check).

============================================  =========  ======
Part                                          Full load  Idle
============================================  =========  ======
standard cells                                19.14      2.61
macros, typical Liberty at the workload       76.27      1.80
macros, the specification's IR figures        46.00      46.00
total                                         141.41     50.42
============================================  =========  ======

The macro rows are estimates. Sign-off adds the specification's figures for
IR analysis (5 mW per 64x256 macro, 3 mW per 128x64 macro) to each macro's
Liberty power, so its power and IR figures took a 64x256 macro at 8.0 mW and
a 128x64 macro at 8.86 mW, more than the specification's figures alone. The
added 46 mW also stands in the idle column. Two copies draw 282.8 mW at full
load and 100.8 mW idle. No power was computed at SS or FF.

6 Scan
======

The block has 16 scan chains, given in the next table as they were traced
through the final database of run r26. The scan-shift check of run r26
flushed every chain of the routed netlist with these lengths. Chain i runs
from scan_in[i] to scan_out[i] and stays in one clock domain. Within a domain
the flops are ordered by unit clock gate before the chains are cut, as the
specification describes (section 8). The four reset synchronizer flops are
not scan flops and are on no chain.

=======  =====  =====  =======
Chain    Clock  Flops  Inverts
=======  =====  =====  =======
0 to 14  clk    480    no
15       hclk   289    yes
=======  =====  =====  =======

The ASAP7 scan flop has only an inverted output, so every flop inverts the
data that it shifts, and a chain with an odd number of flops returns the
complement of what was shifted in.

Scan shift follows the shift-mode constraints (constraints/shift.sdc):

1. scan_mode and scan_en are held at 1, which opens every clock gate.
2. clk and hclk run at 10 ns (100 MHz) in any phase, since no chain crosses
   domains.
3. Every data port, scan_in and scan_out included, has 30% of the period
   (3 ns) as input or output delay from the mean arrival of its clock.
4. With scan_mode at 1 the reset synchronizers are bypassed and rst_n and
   hresetn drive the domain resets directly. They are held high during shift
   and changed only with the clocks stopped.

In functional operation scan_en and scan_mode must be 0. In run r26 sign-off
the shift mode had +6,175.8 ps of setup slack at SS and +1.9 ps of hold slack
at FF.

7 Hold margin
=============

The worst hold slack in run r26 is +1.9 ps at FF, in the functional and the
shift mode alike, from u_fft/unload_end_reg on the FFT's gated clock to
u_seq/unloads[0]_reg on the ungated one, and no other path at FF has less.
TT gives +14.1 ps and SS +19.2 ps, and between registers +14.2 ps at TT and
+25.4 ps at SS. The worst hold path at SS runs from the input port
scan_in[3] into the scan input of u_window/row_back1[55]_reg, and so does
the worst at TT. The slacks were measured with OpenSTA on the final database
and SPEF under the functional constraints, and sign-off of run r26 gives the
same +1.9 ps at FF, +14.1 ps at TT and +19.2 ps at SS. Sign-off includes a
hold uncertainty of 8 ps in each.

Detailed routing does not repeat exactly, even on one machine with the same
global route. A rebuild of release 1.0 on another machine of the same kind
gave FF hold +4.0 ps against the +6.1 ps of run r14, that is 2.1 ps less.
The +1.9 ps of run r26 is less than that spread, so the chip should rely on
no hold margin inside the block beyond the 8 ps uncertainty that sign-off
already applies.

No flat timing of two copies has been run for this block. On this kit, flat
timing with both copies has been seen 4 to 6 ps worse than the block alone,
which exceeds the block's whole +1.9 ps. The chip must therefore either time
the two copies flat, with the netlist and SPEF of the hand-off set and its
own clock tree at the clock pins, or add hold margin of its own.

The port slacks under the budgets of the interface specification are given
in the next table, in ps. They were measured on the run r26 database with the
SPEF of the final views and the functional sign-off constraints. On run r10
the same sessions agreed with sign-off where it reports the same path
(output setup at SS, output hold at FF), and on run r26 they were not
compared with sign-off.

==========================  ========  =======  =======
Ports                       Setup SS  Hold SS  Hold FF
==========================  ========  =======  =======
tap_data[511:0]             234.5     37.6     11.9
tap_valid                   269.7     75.2     18.0
res_ready                   217.5     80.0     36.5
res_valid, res_data[63:0]   132.8     143.2    77.2
ahb_* inputs                741.3     34.6     12.5
ahb_* outputs               575.8     163.1    79.1
irq                         1164.8    174.4    85.1
scan_in[14:0]               372.4     19.2     7.0
scan_in[15]                 1551.9    46.7     28.5
scan_out[14:0]              306.2     90.0     40.0
scan_out[15]                1514.8    172.8    83.7
==========================  ========  =======  =======

At FF scan_in[14:0] has the least hold slack at the ports, 7.0 ps, and the
tap and the AHB-Lite inputs follow with 11.9 ps and 12.5 ps. At SS
scan_in[14:0] also has the least, 19.2 ps. All of these inputs have a
minimum input delay of 0, so they must not change before the block's mean
arrival of their clock. After the 2.1 ps spread between machines, the
7.0 ps at FF leaves 4.9 ps, which lies within the 4 to 6 ps that flat timing
has been seen to lose. The chip should therefore hold these inputs until
some time after that arrival, or time those paths flat. The res_valid setup
slack of 132.8 ps at SS is the least of the result port. Its worst path
starts at the result register, whose scan flop also drives the sequencer's
logic, and passes the gate that masks it with the synchronized core reset.

8 Estimates
===========

The kit's SRAM macros (fakeram7_64x256 and fakeregfile_128x64) have only a
typical Liberty view. Every run read it at SS and FF alike and derated it by
10% (0.90 early, 1.10 late) instead of the 5% of the standard cells. The
timing of every path into or out of a macro and the minimum period at the
macro clock pins rest on that view, as do the macro power and total power of
section 5.3 and the IR drop of section 5.2, so all of these are estimates.

On the run r14 netlist no port reached a macro pin through combinational
cells, so no port arc of the timing models passed through a macro. This was
not checked again on run r26. In run r26 each macro input pin whose driver
lies behind the pin edge is driven by a buffer of its own
(BUFx2_ASAP7_75t_R, named pinbuf_*) placed in front of the pin, 308 pins in
all. The insertion delays leave the macro clock pins out, and the port
figures of sections 3, 4 and 7 are expected to rest on the standard cells
alone. The kit has no layout for the macros either, so their cells are empty
in the GDS. Sign-off's DRC and LVS took them as their LEF pins, and the
chip's checks will see them the same way.

9 Hand-off set
==============

make handoff collects the hand-off set in build/handoff from the final views
and the project's own checks. Its files are listed in the next table.

=====================  ================================================
File                   Contents
=====================  ================================================
tonopah_sre.gds        layout with the kit's cells, macro cells empty
tonopah_sre.lef        abstract with pins, obstructions and M9 straps
tonopah_sre_ss.lib     timing model at SS (0.63 V, 100 C)
tonopah_sre_ff.lib     timing model at FF
tonopah_sre.v          scan-inserted netlist without fill and tap cells
tonopah_sre.spef       parasitics for SS and FF, which share one rule set
tonopah_sre_func.sdc   functional constraints, standing alone
tonopah_sre_shift.sdc  scan shift constraints, standing alone
tonopah_sre_audit.txt  approved-list audit of the netlist
tonopah_sre_power.txt  idle-to-full ratio of standard-cell power
MANIFEST.txt           commit of the build and the list of files
=====================  ================================================

The two constraint files name the reference register of each clock, so they
need no script from the sign-off installation.

The set is built from a clean checkout with make signoff, which builds every
stage to the final views and runs sign-off and the own checks, followed by
make handoff. The figures of run r26 were measured on its final views and
its hand-off set, with the functional constraints of the constraints folder.
The rows without a driver and the output hold table used those constraints
less the port drivers.
