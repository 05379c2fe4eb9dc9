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

Every figure in these notes comes from run r14 at commit e99b0ac, the
release build, whose sign-off passed. The port arcs were read from the run's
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
are the 602 registers on clk and 216 on hclk that a port reaches through
combinational logic.

=====  ======  =====  =====  ===============  ==========  ===============
Clock  Corner  Drive  Mean   Range            Port mean   Port range
=====  ======  =====  =====  ===============  ==========  ===============
clk    SS      none   408.4  338.4 to 455.7   408.8       388.6 to 444.8
clk    FF      none   244.6  201.4 to 275.9   246.2       231.2 to 269.8
hclk   SS      none   132.5  120.7 to 145.7   132.4       126.5 to 145.7
hclk   FF      none    79.9   70.6 to  83.7    80.2        73.8 to  83.7
clk    SS      BUFx4  466.7  396.6 to 513.9   467.3       446.8 to 503.0
clk    FF      BUFx4  267.3  224.1 to 298.6   269.1       253.9 to 293.1
hclk   SS      BUFx4  174.9  163.1 to 188.0   174.8       168.8 to 188.0
hclk   FF      BUFx4   97.4   88.1 to 101.2    97.7        91.3 to 101.2
=====  ======  =====  =====  ===============  ==========  ===============

The rows without a driver start from an edge with no transition at the pin,
as the timing models do. The BUFx4 rows use the sign-off constraints, which
drive every port with BUFx4_ASAP7_75t_R. On run r10 the same measurement
gave exactly the means that sign-off reported, and on run r14 it was not
compared. The driver's delay and slew make the difference, 58.3 ps on clk at
SS.

The timing models carry the insertion delay as clock tree path arcs on the
clock pins, which are the earliest and latest register arrival from an ideal
edge without the OCV derate. For a rising edge they span 330.3 to 461.4 ps at
SS and 197.4 to 279.1 ps at FF on clk, and 117.3 to 148.9 ps and 69.1 to
85.1 ps on hclk.

3.2 Clock arrival at the block
------------------------------

The port budgets of the interface specification (section 2) count from the
mean clock arrival at the port registers. The constraints take as reference
the register nearest the mean arrival over all registers of the clock, and
sign-off holds every port register within 5% of the period of that mean
(47 ps on clk, 125 ps on hclk). In r14 the port registers lie -19.9 to
+36.3 ps from it on clk and -6.1 to +13.1 ps on hclk at SS.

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
tap_data[511:0]  clk    setup            -174.0          -127.9
tap_data[511:0]  clk    hold             337.6           207.7
tap_valid        clk    setup            -225.0          -162.1
tap_valid        clk    hold             263.5           186.4
res_ready        clk    setup            -227.8          -159.0
res_ready        clk    hold             286.0           184.1
res_valid        clk    clock to output  680.5 to 685.1  393.9 to 397.9
res_data[63:0]   clk    clock to output  549.4 to 669.2  322.5 to 377.9
===============  =====  ===============  ==============  ==============

The AHB-Lite and interrupt arcs are given in the next table. The block does
not read ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_htrans[0] and 14 bits of
ahb_hwdata, so those 23 inputs have no arc and no load.

================  =======  ===============  ==============  ==============
Ports             Clock    Arc              SS              FF
================  =======  ===============  ==============  ==============
ahb_* inputs      hclk     setup            280.6           133.3
ahb_* inputs      hclk     hold             81.0            53.6
ahb_hrdata[31:0]  hclk     clock to output  676.4 to 894.9  348.7 to 463.8
ahb_hreadyout     hclk     clock to output  573.0 to 579.4  303.5 to 306.9
ahb_hreadyout     hresetn  combinational    154.8 to 159.5  82.6 to 88.8
ahb_hresp         hclk     clock to output  610.8 to 610.9  319.1 to 320.6
irq               hclk     clock to output  302.6 to 303.0  166.7 to 167.3
================  =======  ===============  ==============  ==============

The scan and reset arcs are given in the next table. They are those of the
functional mode, in which the chains are timed on the functional clocks.
scan_en and scan_mode are held at 0 in that mode and have no arc. The reset
ports have setup arcs only, which bound the path to the first synchronizer
stage, and the chip can treat them as asynchronous.

===============  =====  ===============  ==============  ==============
Ports            Clock  Arc              SS              FF
===============  =====  ===============  ==============  ==============
scan_in[14:0]    clk    setup            -240.2          -161.4
scan_in[14:0]    clk    hold             339.4           212.2
scan_in[15]      hclk   setup            -6.0            -10.1
scan_in[15]      hclk   hold             64.9            33.8
scan_out[14:0]   clk    clock to output  528.7 to 657.2  303.9 to 374.1
scan_out[15]     hclk   clock to output  284.9 to 288.5  160.3 to 160.5
rst_n            clk    setup            -335.0          -208.5
hresetn          hclk   setup            -78.3           -54.3
===============  =====  ===============  ==============  ==============

Each output has one clock-to-output table, built from its longest path, so
a hold analysis on the model takes the longest path as well and is
optimistic at the outputs. The chip must time hold at the outputs with the
block's shortest clock-to-output, given in the next table in ps (with OCV,
from the model read-back of run r14's views), or flat.

===================  =====  =====  =====
Outputs              Clock  SS     FF
===================  =====  =====  =====
ahb_hrdata[31:0]     hclk   300.7  165.5
ahb_hreadyout        hclk   290.3  161.0
ahb_hresp            hclk   316.1  177.9
irq                  hclk   278.9  154.5
res_data[63:0]       clk    509.5  300.7
res_valid            clk    630.4  365.8
scan_out[14:0]       clk    491.7  284.7
scan_out[15]         hclk   264.5  149.3
===================  =====  =====  =====

make readback reads the hand-off set back as the chip would: the abstract
against the database (size, pins, sides, lane order, layers), the netlist
linked with the kit's Liberty and the macros, both constraint files in a
plain OpenSTA session, and each port's setup, hold and clock-to-output on
the models against the block's own at SS and FF, both without OCV, within
5 ps plus 2%. Output hold is listed there as not judged, for the reason
above.

In the SS model the other input pins load their drivers with 0.7 to 5.0 fF,
scan_en with 1.1 fF, scan_mode with 34.4 fF, clk with 12.7 fF and hclk with
4.4 fF. Output transitions at 10 fF are at most 66 ps at SS and 31 ps at FF.

5 Power
=======

5.1 Straps
----------

The supply pins are the block's M9 straps, listed in the next table as they
stand in the final database of run r14, which has them where run r10 had them.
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

Sign-off of run r14 found a worst static drop of 1.63% of the 0.7 V supply (11.4 mV) on VSS and 1.61%
(11.3 mV) on VDD, both at spectrum banks near the north edge, at the
full-load power of section 5.3. The sign-off configuration names no
supply sources, so sign-off fed each net over its pins on M9. All 21 VDD and
22 VSS straps were thus held at the ideal rail along their whole length. The
figures are estimates, because they rest on the macro power of section 5.3.

The block's drop and the drop of the chip's grid add, and the 3% limit of the
specification holds for their sum. The chip's own grid therefore keeps 3%
less 1.63%, that is 1.37%, and should be designed to about 1.3% (9 mV),
measured as the worst departure of any point of the block's straps from the
ideal rail. The block's figure holds only with every strap fed along its
length, and a strap fed from one end gives more drop inside the block.

5.3 Power
---------

The power of one copy at TT in run r14 is given in the next table, in mW.
Full load is the estimate window of the testbench workload (sign-off), and
idle is its window with the clocks running and the tap toggling at line
rate but no estimate in progress (idle-ratio check).

============================================  =========  ======
Part                                          Full load  Idle
============================================  =========  ======
standard cells                                19.36      2.77
macros, typical Liberty at the workload       76.26      1.81
macros, the specification's IR figures        46.00      46.00
total                                         141.62     50.58
============================================  =========  ======

The macro rows are estimates. Sign-off adds the specification's figures for
IR analysis (5 mW per 64x256 macro, 3 mW per 128x64 macro) to each macro's
Liberty power, so its power and IR figures took a 64x256 macro at 8.0 mW and
a 128x64 macro at 8.85 mW, more than the specification's figures alone. The
added 46 mW also stands in the idle column. Two copies draw 283.2 mW at full
load and 101.2 mW idle. No power was computed at SS or FF.

6 Scan
======

The block has 16 scan chains, given in the next table as they were traced
through the final database of run r14. The scan-shift check of run r14
flushed every chain of the routed netlist with these lengths. Chain i runs from scan_in[i] to scan_out[i] and stays in one clock
domain. The four reset synchronizer flops are not scan flops and are on no
chain.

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

In functional operation scan_en and scan_mode must be 0. In r14 sign-off the
shift mode had +6,172.8 ps of setup slack at SS and +6.1 ps of hold slack at
FF.

7 Hold margin
=============

The worst hold slack of the block in run r14 is +6.1 ps at FF in the
functional mode, from scan_in[10] to u_accum/beat_data[88]_reg. Between
registers it is +8.4 ps at FF, from u_tone/g_lane[3].u_lane/xi_xi[13]_reg to
u_fft/u_butterfly/g_multiply[2].u_cmul/imag_pair[23]_reg. TT gives +16.3 ps
and SS +32.2 ps. They were measured with OpenSTA on the final database and
SPEF under the functional constraints, and sign-off of r14 gives the same
+6.1 ps at FF, +16.3 ps at TT and +32.2 ps at SS.

No flat timing of two copies has been run for this block. On this kit, flat
timing with both copies has been seen 4 to 6 ps worse than the block alone,
which would take most of the block's 6.1 ps. The chip must therefore either
time the two copies flat, with the netlist and SPEF of the hand-off set and
its own clock tree at the clock pins, or add hold margin of its own. It should
rely on no more margin inside the block than the 6.1 ps.

The port slacks under the budgets of the interface specification are given
in the next table, in ps. They were measured on the r14 database with the
SPEF of the final views and the functional sign-off constraints. On run r10
the same sessions agreed with sign-off where it reports the same path
(output setup at SS, output hold at FF), and on run r14 they were not
compared with sign-off.

==========================  ========  =======  =======
Ports                       Setup SS  Hold SS  Hold FF
==========================  ========  =======  =======
tap_data[511:0]             192.5     35.6     10.9
tap_valid                   252.0     101.2    27.2
res_ready                   210.8     78.8     28.7
res_valid, res_data[63:0]   200.1     122.7    64.9
ahb_* inputs                747.5     50.2     19.6
ahb_* outputs               572.8     158.8    78.4
irq                         1194.4    147.5    71.9
scan_in[14:0]               357.7     33.3     6.1
scan_in[15]                 1536.6    63.3     37.3
scan_out[14:0]              374.9     102.7    47.4
scan_out[15]                1559.4    133.1    66.7
==========================  ========  =======  =======

scan_in[14:0] has the least hold slack at the ports, 6.1 ps at FF, and the
tap follows with 10.9 ps. Both have a minimum input delay of 0, so tap data
and scan_in must not change before the block's mean arrival of clk.

8 Estimates
===========

The kit's SRAM macros (fakeram7_64x256 and fakeregfile_128x64) have only a
typical Liberty view. Every run read it at SS and FF alike and derated it by
10% (0.90 early, 1.10 late) instead of the 5% of the standard cells. The
timing of every path into or out of a macro and the minimum period at the
macro clock pins rest on that view, as do the macro power and total power of
section 5.3 and the IR drop of section 5.2, so all of these are estimates.

No port arc of the timing models passes through a macro, because on the r14
netlist no port reaches a macro pin through combinational cells, and the
insertion delays leave the macro clock pins out. The port figures of
sections 3, 4 and 7 therefore rest on the standard cells alone. The kit has
no layout for the macros either, so their cells are empty in the GDS.
Sign-off's DRC and LVS took them as their LEF pins, and the chip's checks
will see them the same way.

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
make handoff. The figures of run r14 were taken from the final views of make
views and the constraints folder, before its hand-off set was built. The
output hold table used functional constraints written from those views by
the hand-off constraint script, as make handoff writes them.
