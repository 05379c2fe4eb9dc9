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

Every figure in these notes comes from run r25 at commit 114f22f, the release
run of release 1.1, whose sign-off passed. It ran every stage in an empty
build folder, from synthesis through routing, extraction and the ECO to the
final views and sign-off. The hand-off set was then collected at commit
b2b7074, which adds only the run's recorded figures and pictures, so it holds
the views of run r25's final database. The port arcs were read from the run's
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
are the 606 registers on clk and 216 on hclk that a port reaches through
combinational logic.

=====  ======  =====  =====  ===============  ==========  ===============
Clock  Corner  Drive  Mean   Range            Port mean   Port range
=====  ======  =====  =====  ===============  ==========  ===============
clk    SS      none   428.6  357.7 to 468.9   420.4       400.6 to 453.2
clk    FF      none   257.3  213.0 to 284.4   253.0       240.0 to 278.4
hclk   SS      none   132.4  123.3 to 139.8   131.7       125.1 to 137.5
hclk   FF      none    79.7   71.7 to  84.0    79.9        73.3 to  84.0
clk    SS      BUFx4  485.6  414.7 to 525.9   477.6       457.6 to 512.9
clk    FF      BUFx4  279.5  235.1 to 306.5   275.3       262.1 to 302.2
hclk   SS      BUFx4  174.7  165.6 to 182.0   174.0       167.4 to 179.8
hclk   FF      BUFx4   97.2   89.1 to 101.5    97.4        90.7 to 101.5
=====  ======  =====  =====  ===============  ==========  ===============

The rows without a driver start from an edge with no transition at the pin,
as the timing models do. The BUFx4 rows use the sign-off constraints, which
drive every port with BUFx4_ASAP7_75t_R. On run r25 their four means
are exactly the clock arrivals that sign-off reported (485.6, 279.5, 174.7
and 97.2 ps). The driver's delay and slew make the difference, 57.0 ps on
clk at SS.

The timing models carry the insertion delay as clock tree path arcs on the
clock pins, which are the earliest and latest register arrival from an ideal
edge without the OCV derate. For a rising edge they span 348.8 to 475.3 ps at
SS and 208.7 to 287.6 ps at FF on clk, and 119.9 to 143.6 ps and 70.1 to
85.3 ps on hclk.

3.2 Clock arrival at the block
------------------------------

The port budgets of the interface specification (section 2) count from the
mean clock arrival at the port registers. The constraints take as reference
the register nearest the mean arrival over all registers of the clock, and
sign-off holds every port register within 5% of the period of that mean
(47 ps on clk, 125 ps on hclk). In run r25 the port registers lie -28.0 to
+27.3 ps from it on clk and -7.3 to +5.1 ps on hclk at SS.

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
tap_data[511:0]  clk    setup            -234.4          -161.9
tap_data[511:0]  clk    hold             359.2           220.7
tap_valid        clk    setup            -280.8          -190.5
tap_valid        clk    hold             324.5           214.3
res_ready        clk    setup            -253.5          -180.7
res_ready        clk    hold             304.8           206.6
res_valid        clk    clock to output  665.1 to 665.2  387.4 to 389.2
res_data[63:0]   clk    clock to output  569.8 to 710.8  334.1 to 406.0
===============  =====  ===============  ==============  ==============

The AHB-Lite and interrupt arcs are given in the next table. The block does
not read ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_htrans[0] and 14 bits of
ahb_hwdata, so those 23 inputs have no arc and no load.

================  =======  ===============  ==============  ==============
Ports             Clock    Arc              SS              FF
================  =======  ===============  ==============  ==============
ahb_* inputs      hclk     setup            277.2           131.7
ahb_* inputs      hclk     hold             101.9           65.1
ahb_hrdata[31:0]  hclk     clock to output  689.2 to 892.5  358.8 to 466.7
ahb_hreadyout     hclk     clock to output  568.6 to 578.0  301.1 to 303.0
ahb_hreadyout     hresetn  combinational    162.9 to 166.8  86.5 to 92.5
ahb_hresp         hclk     clock to output  613.2 to 619.5  319.7 to 323.7
irq               hclk     clock to output  312.7 to 312.8  172.4 to 173.1
================  =======  ===============  ==============  ==============

The scan and reset arcs are given in the next table. They are those of the
functional mode, in which the chains are timed on the functional clocks.
scan_en and scan_mode are held at 0 in that mode and have no arc. The reset
ports have setup arcs only, which bound the path to the first synchronizer
stage, and the chip can treat them as asynchronous.

===============  =====  ===============  ==============  ==============
Ports            Clock  Arc              SS              FF
===============  =====  ===============  ==============  ==============
scan_in[14:0]    clk    setup            -265.7          -157.7
scan_in[14:0]    clk    hold             374.7           220.1
scan_in[15]      hclk   setup            0.2             -4.6
scan_in[15]      hclk   hold             59.5            29.5
scan_out[14:0]   clk    clock to output  566.1 to 747.4  325.0 to 430.0
scan_out[15]     hclk   clock to output  335.7 to 336.5  184.2 to 184.8
rst_n            clk    setup            -354.8          -225.8
hresetn          hclk   setup            -78.3           -55.5
===============  =====  ===============  ==============  ==============

Each output has one clock-to-output table, built from its longest path, so
a hold analysis on the model takes the longest path as well and is
optimistic at the outputs. The chip must time hold at the outputs with the
block's shortest clock-to-output, given in the next table in ps (with OCV
and without a port driver, on run r25's final views), or flat.

===================  =====  =====  =====
Outputs              Clock  SS     FF
===================  =====  =====  =====
ahb_hrdata[31:0]     hclk   297.1  162.6
ahb_hreadyout        hclk   308.4  174.0
ahb_hresp            hclk   316.9  176.5
irq                  hclk   288.3  159.6
res_data[63:0]       clk    529.3  311.7
res_valid            clk    615.4  359.6
scan_out[14:0]       clk    526.3  304.5
scan_out[15]         hclk   309.2  170.9
===================  =====  =====  =====

make readback reads the hand-off set back as the chip would: the abstract
against the database (size, pins, sides, lane order, layers), the netlist
linked with the kit's Liberty and the macros, both constraint files in a
plain OpenSTA session, and each port's setup, hold and clock-to-output on
the models against the block's own at SS and FF, both without OCV, within
5 ps plus 2%. Output hold is listed there as not judged, for the reason
above.

In the SS model the other input pins load their drivers with 0.7 to 4.9 fF,
scan_en with 9.8 fF, scan_mode with 30.6 fF, clk with 12.4 fF and hclk with
4.3 fF. Output transitions at 10 fF are at most 66 ps at SS and 31 ps at FF.

5 Power
=======

5.1 Straps
----------

The supply pins are the block's M9 straps, listed in the next table as they
stand in the final database of run r25, which has them where run r14 had them.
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

Sign-off of run r25 found a worst static drop of 1.63% of the 0.7 V supply
(11.4 mV) on VSS and 1.61% (11.3 mV) on VDD, both at spectrum banks near the
north edge, at the full-load power of section 5.3. The sign-off configuration
names no supply sources, so sign-off fed each net over its pins on M9. All 21
VDD and 22 VSS straps were thus held at the ideal rail along their whole
length. The figures are estimates, because they rest on the macro power of
section 5.3.

The block's drop and the drop of the chip's grid add, and the 3% limit of the
specification holds for their sum. The chip's own grid therefore keeps 3%
less 1.63%, that is 1.37%, and should be designed to about 1.3% (9 mV),
measured as the worst departure of any point of the block's straps from the
ideal rail. The block's figure holds only with every strap fed along its
length, and a strap fed from one end gives more drop inside the block.

5.3 Power
---------

The power of one copy at TT in run r25 is given in the next table, in mW.
Full load is the estimate window of the testbench workload (sign-off), and
idle is its window with the clocks running and the tap toggling at line
rate but no estimate in progress (idle-ratio check).

============================================  =========  ======
Part                                          Full load  Idle
============================================  =========  ======
standard cells                                18.86      2.60
macros, typical Liberty at the workload       76.27      1.80
macros, the specification's IR figures        46.00      46.00
total                                         141.12     50.41
============================================  =========  ======

The macro rows are estimates. Sign-off adds the specification's figures for
IR analysis (5 mW per 64x256 macro, 3 mW per 128x64 macro) to each macro's
Liberty power, so its power and IR figures took a 64x256 macro at 8.0 mW and
a 128x64 macro at 8.86 mW, more than the specification's figures alone. The
added 46 mW also stands in the idle column. Two copies draw 282.2 mW at full
load and 100.8 mW idle. No power was computed at SS or FF.

6 Scan
======

The block has 16 scan chains, given in the next table as they were traced
through the final database of run r25. The scan-shift check of run r25
flushed every chain of the routed netlist with these lengths. Chain i runs
from scan_in[i] to scan_out[i] and stays in one clock domain. Within a domain
the flops are ordered by unit clock gate before the chains are cut, as the
specification describes (section 8). The four reset synchronizer flops are
not scan flops and are on no chain.

=======  =====  =====  =======
Chain    Clock  Flops  Inverts
=======  =====  =====  =======
0        clk    479    yes
1 to 14  clk    480    no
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

In functional operation scan_en and scan_mode must be 0. In run r25 sign-off
the shift mode had +6,175.0 ps of setup slack at SS and +4.6 ps of hold slack
at FF.

7 Hold margin
=============

The worst hold slack in run r25 is +4.6 ps at FF, in the functional and the
shift mode alike, from u_fft/wpoint[48]_reg to the data pin wdata_in[32] of
the macro u_fft/u_bank2/u_macro, and no other path at FF has less. Because
that path ends at a macro pin, its slack rests on the macro's typical Liberty
view and is an estimate (section 8). TT gives +13.2 ps and SS +19.0 ps, and
between registers +14.7 ps at TT and +25.3 ps at SS. The worst hold path at
SS runs from the input port scan_in[4] into the scan input of
u_window/row_back1[106]_reg, and so does the worst at TT. The slacks were
measured with OpenSTA on the final database and SPEF under the functional
constraints, and sign-off of run r25 gives the same +4.6 ps at FF, +13.2 ps
at TT and +19.0 ps at SS.

Detailed routing does not repeat exactly, even on one machine with the same
global route. A rebuild of release 1.0 on another machine of the same kind
gave FF hold +4.0 ps against the +6.1 ps of run r14, that is 2.1 ps less.
The chip should therefore rely on no more hold margin inside the block than
the +4.6 ps of run r25 less 2.1 ps, that is 2.5 ps.

No flat timing of two copies has been run for this block. On this kit, flat
timing with both copies has been seen 4 to 6 ps worse than the block alone,
which is more than those 2.5 ps and can exceed the block's whole +4.6 ps.
The chip must therefore either time the two copies flat, with the netlist
and SPEF of the hand-off set and its own clock tree at the clock pins, or add
hold margin of its own.

The port slacks under the budgets of the interface specification are given
in the next table, in ps. They were measured on the run r25 database with the
SPEF of the final views and the functional sign-off constraints. On run r10
the same sessions agreed with sign-off where it reports the same path
(output setup at SS, output hold at FF), and on run r25 they were not
compared with sign-off.

==========================  ========  =======  =======
Ports                       Setup SS  Hold SS  Hold FF
==========================  ========  =======  =======
tap_data[511:0]             238.1     31.4     8.4
tap_valid                   288.1     60.2     10.0
res_ready                   208.6     78.9     17.2
res_valid, res_data[63:0]   193.9     123.6    65.6
ahb_* inputs                751.1     30.1     7.7
ahb_* outputs               575.0     165.7    80.7
irq                         1183.9    156.9    77.7
scan_in[14:0]               370.2     19.0     8.5
scan_in[15]                 1530.5    68.4     41.0
scan_out[14:0]              301.6     118.1    56.7
scan_out[15]                1508.9    177.7    89.0
==========================  ========  =======  =======

At FF the AHB-Lite inputs have the least hold slack at the ports, 7.7 ps,
and the tap and scan_in[14:0] follow with 8.4 ps and 8.5 ps. At SS
scan_in[14:0] has the least, 19.0 ps. All of these inputs have a minimum
input delay of 0, so they must not change before the block's mean arrival of
their clock. After the 2.1 ps spread between machines, the 7.7 ps at FF
leaves 5.6 ps, which lies within the 4 to 6 ps that flat timing has been
seen to lose. The chip should therefore hold these inputs until some time
after that arrival, or time those paths flat.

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
not checked again on run r25. In run r25 each macro input pin whose driver
lies behind the pin edge is driven by a buffer of its own
(BUFx2_ASAP7_75t_R, named pinbuf_*) placed in front of the pin, 430 pins in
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
make handoff. The figures of run r25 were measured on its final views and
its hand-off set, with the functional constraints of the constraints folder.
The rows without a driver and the output hold table used those constraints
less the port drivers.
