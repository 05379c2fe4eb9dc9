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

Every figure in these notes comes from run r21 at commit 8b99683, the
candidate for release 1.1, whose sign-off passed. It reused the stages of run
r19 through fill (commit 517faab) and made the extraction, the ECO, the final
views and sign-off. The port arcs were read from the run's SS and FF timing
models, and the clock arrivals, port slacks and hold slacks were measured
with OpenSTA on its final database and SPEF under the functional
constraints, one corner a session. Power, IR drop and the shift-mode slacks
are those of its sign-off report. No timing, IR or DRC analysis of two
copies or of the chip has been run.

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
clk    SS      none   432.1  360.5 to 475.0   428.9       412.1 to 460.6
clk    FF      none   259.6  214.7 to 288.2   259.2       248.3 to 285.0
hclk   SS      none   133.1  123.8 to 145.0   132.0       125.6 to 145.0
hclk   FF      none    80.2   72.0 to  86.0    80.2        73.6 to  86.0
clk    SS      BUFx4  489.9  418.3 to 532.8   487.0       469.8 to 521.2
clk    FF      BUFx4  282.0  237.0 to 310.6   281.7       270.6 to 309.0
hclk   SS      BUFx4  175.6  166.2 to 187.5   174.4       168.1 to 187.5
hclk   FF      BUFx4   97.7   89.5 to 103.5    97.7        91.1 to 103.5
=====  ======  =====  =====  ===============  ==========  ===============

The rows without a driver start from an edge with no transition at the pin,
as the timing models do. The BUFx4 rows use the sign-off constraints, which
drive every port with BUFx4_ASAP7_75t_R. On run r21 their four means
are exactly the clock arrivals that sign-off reported (489.9, 281.9, 175.6
and 97.7 ps). The driver's delay and slew make the difference, 57.8 ps on
clk at SS.

The timing models carry the insertion delay as clock tree path arcs on the
clock pins, which are the earliest and latest register arrival from an ideal
edge without the OCV derate. For a rising edge they span 351.7 to 481.3 ps at
SS and 210.5 to 291.5 ps at FF on clk, and 120.3 to 148.6 ps and 70.4 to
87.7 ps on hclk.

3.2 Clock arrival at the block
------------------------------

The port budgets of the interface specification (section 2) count from the
mean clock arrival at the port registers. The constraints take as reference
the register nearest the mean arrival over all registers of the clock, and
sign-off holds every port register within 5% of the period of that mean
(47 ps on clk, 125 ps on hclk). In run r21 the port registers lie -20.1 to
+31.3 ps from it on clk and -7.5 to +11.9 ps on hclk at SS.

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
tap_data[511:0]  clk    setup            -246.4          -168.2
tap_data[511:0]  clk    hold             366.2           224.9
tap_valid        clk    setup            -281.2          -189.6
tap_valid        clk    hold             324.8           213.2
res_ready        clk    setup            -267.8          -186.9
res_ready        clk    hold             314.7           213.1
res_valid        clk    clock to output  686.9 to 689.6  402.9 to 404.9
res_data[63:0]   clk    clock to output  577.2 to 713.1  340.1 to 410.3
===============  =====  ===============  ==============  ==============

The AHB-Lite and interrupt arcs are given in the next table. The block does
not read ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_htrans[0] and 14 bits of
ahb_hwdata, so those 23 inputs have no arc and no load.

================  =======  ===============  ==============  ==============
Ports             Clock    Arc              SS              FF
================  =======  ===============  ==============  ==============
ahb_* inputs      hclk     setup            269.9           127.8
ahb_* inputs      hclk     hold             94.4            62.6
ahb_hrdata[31:0]  hclk     clock to output  704.7 to 874.6  369.6 to 462.9
ahb_hreadyout     hclk     clock to output  574.8 to 587.0  309.8 to 310.9
ahb_hreadyout     hresetn  combinational    157.9 to 162.9  86.2 to 92.7
ahb_hresp         hclk     clock to output  620.1 to 627.3  322.0 to 326.6
irq               hclk     clock to output  313.8 to 314.2  173.0 to 173.7
================  =======  ===============  ==============  ==============

The scan and reset arcs are given in the next table. They are those of the
functional mode, in which the chains are timed on the functional clocks.
scan_en and scan_mode are held at 0 in that mode and have no arc. The reset
ports have setup arcs only, which bound the path to the first synchronizer
stage, and the chip can treat them as asynchronous.

===============  =====  ===============  ==============  ==============
Ports            Clock  Arc              SS              FF
===============  =====  ===============  ==============  ==============
scan_in[14:0]    clk    setup            -259.1          -146.4
scan_in[14:0]    clk    hold             390.1           226.9
scan_in[15]      hclk   setup            0.2             -6.5
scan_in[15]      hclk   hold             59.8            30.6
scan_out[14:0]   clk    clock to output  575.3 to 765.4  331.8 to 444.4
scan_out[15]     hclk   clock to output  341.1 to 341.2  188.8 to 189.4
rst_n            clk    setup            -353.8          -224.9
hresetn          hclk   setup            -79.6           -55.5
===============  =====  ===============  ==============  ==============

Each output has one clock-to-output table, built from its longest path, so
a hold analysis on the model takes the longest path as well and is
optimistic at the outputs. The chip must time hold at the outputs with the
block's shortest clock-to-output, given in the next table in ps (with OCV
and without a port driver, on run r21's final views), or flat.

===================  =====  =====  =====
Outputs              Clock  SS     FF
===================  =====  =====  =====
ahb_hrdata[31:0]     hclk   300.3  164.2
ahb_hreadyout        hclk   318.8  182.4
ahb_hresp            hclk   323.6  179.4
irq                  hclk   289.6  160.2
res_data[63:0]       clk    536.0  316.9
res_valid            clk    636.3  373.7
scan_out[14:0]       clk    528.6  307.0
scan_out[15]         hclk   315.1  175.4
===================  =====  =====  =====

make readback reads the hand-off set back as the chip would: the abstract
against the database (size, pins, sides, lane order, layers), the netlist
linked with the kit's Liberty and the macros, both constraint files in a
plain OpenSTA session, and each port's setup, hold and clock-to-output on
the models against the block's own at SS and FF, both without OCV, within
5 ps plus 2%. Output hold is listed there as not judged, for the reason
above.

In the SS model the other input pins load their drivers with 0.7 to 5.1 fF,
scan_en with 10.0 fF, scan_mode with 30.0 fF, clk with 13.0 fF and hclk with
4.4 fF. Output transitions at 10 fF are at most 66 ps at SS and 31 ps at FF.

5 Power
=======

5.1 Straps
----------

The supply pins are the block's M9 straps, listed in the next table as they
stand in the final database of run r21, which has them where run r14 had them.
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

Sign-off of run r21 found a worst static drop of 1.63% of the 0.7 V supply
(11.4 mV) on VSS and 1.62% (11.3 mV) on VDD, both at spectrum banks near the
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

The power of one copy at TT in run r21 is given in the next table, in mW.
Full load is the estimate window of the testbench workload (sign-off), and
idle is its window with the clocks running and the tap toggling at line
rate but no estimate in progress (idle-ratio check).

============================================  =========  ======
Part                                          Full load  Idle
============================================  =========  ======
standard cells                                18.92      2.62
macros, typical Liberty at the workload       76.27      1.80
macros, the specification's IR figures        46.00      46.00
total                                         141.19     50.43
============================================  =========  ======

The macro rows are estimates. Sign-off adds the specification's figures for
IR analysis (5 mW per 64x256 macro, 3 mW per 128x64 macro) to each macro's
Liberty power, so its power and IR figures took a 64x256 macro at 8.0 mW and
a 128x64 macro at 8.86 mW, more than the specification's figures alone. The
added 46 mW also stands in the idle column. Two copies draw 282.4 mW at full
load and 100.9 mW idle. No power was computed at SS or FF.

6 Scan
======

The block has 16 scan chains, given in the next table as they were traced
through the final database of run r21. The scan-shift check of run r21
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

In functional operation scan_en and scan_mode must be 0. In run r21 sign-off
the shift mode had +6,194.7 ps of setup slack at SS and +4.7 ps of hold slack
at FF.

7 Hold margin
=============

The worst hold slack between registers in run r21 is +4.7 ps at FF in the
functional mode, from u_capture/snap_done_reg to u_seq/frame_pending_reg,
and no other path at FF has less. TT gives +8.0 ps and SS +2.1 ps, and
between registers +14.8 ps at TT and +23.4 ps at SS. The worst hold path at
SS runs from the input port scan_in[4] into u_window/row_back1[106]_reg, and
so does the worst at TT. The slacks were measured with OpenSTA on the final
database and SPEF under the functional constraints, and sign-off of run r21
gives the same +4.7 ps at FF, +8.0 ps at TT and +2.1 ps at SS.

Detailed routing does not repeat exactly, even on one machine with the same
global route. A rebuild of release 1.0 on another machine of the same kind
gave FF hold +4.0 ps against the +6.1 ps of run r14, that is 2.1 ps less. The chip should
therefore rely on no more hold margin inside the block than the +4.7 ps of
run r21 less 2.1 ps, that is 2.6 ps.

No flat timing of two copies has been run for this block. On this kit, flat
timing with both copies has been seen 4 to 6 ps worse than the block alone,
which is more than those 2.6 ps and can exceed the block's whole +4.7 ps.
The chip must therefore either time the two copies flat, with the netlist
and SPEF of the hand-off set and its own clock tree at the clock pins, or add
hold margin of its own.

The port slacks under the budgets of the interface specification are given
in the next table, in ps. They were measured on the run r21 database with the
SPEF of the final views and the functional sign-off constraints. On run r10
the same sessions agreed with sign-off where it reports the same path
(output setup at SS, output hold at FF), and on run r21 they were not
compared with sign-off.

==========================  ========  =======  =======
Ports                       Setup SS  Hold SS  Hold FF
==========================  ========  =======  =======
tap_data[511:0]             241.2     25.2     7.5
tap_valid                   282.5     60.4     14.2
res_ready                   217.1     69.6     13.6
res_valid, res_data[63:0]   197.2     129.4    67.5
ahb_* inputs                757.4     40.1     11.9
ahb_* outputs               594.7     168.1    81.3
irq                         1183.4    157.5    77.3
scan_in[14:0]               358.0     2.1      4.9
scan_in[15]                 1529.7    69.0     40.8
scan_out[14:0]              288.6     119.3    55.9
scan_out[15]                1504.8    182.9    92.5
==========================  ========  =======  =======

scan_in[14:0] has the least hold slack at the ports, 2.1 ps at SS and
4.9 ps at FF, and the tap follows with 7.5 ps at FF. Both have a minimum
input delay of 0, so tap data and scan_in must not change before the block's
mean arrival of clk. The 2.1 ps of scan_in at SS is no more than the spread
between machines, so the chip should hold scan_in[14:0] until some time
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
not checked again on run r21. The insertion delays leave the macro clock
pins out, and the port figures of sections 3, 4 and 7 are expected to rest
on the standard cells alone. The kit has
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
make handoff. The figures of run r21 were measured on its final views and
its hand-off set, with the functional constraints of the constraints folder.
The rows without a driver and the output hold table used those constraints
less the port drivers.
