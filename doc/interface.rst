..
   ============================================================================
   interface.rst    tonopah_sre ports, registers and behaviour at the ports
   ============================================================================

=====================================
tonopah_sre interface specification
=====================================

1 Overview
==========

tonopah_sre has four interfaces: the front-end tap and the result port on the
core clock clk, the AHB-Lite subordinate with its interrupt on the fabric
clock hclk, and the scan ports. This document gives what is seen at them,
fully enough to verify the block from. The arithmetic of the result is in the
block specification (sections 3 and 7).

2 Ports
=======

The ports are listed in the next table. Input and output delays are the
budgets that the block is timed to, counted from the mean clock arrival at
the registers of the port's clock (macros aside). The registers on port
paths are clocked within 5% of the period of that mean.

=============  ===  =====  =====  ============  =============  ==============================
Port           Dir  Width  Clock  Input delay   Output delay   Description
=============  ===  =====  =====  ============  =============  ==============================
clk            in   1      -      -             -              core clock, 940 ps
rst_n          in   1      async  -             -              core reset, active low
tap_valid      in   1      clk    0 to 375 ps   -              tap word valid
tap_data       in   512    clk    0 to 375 ps   -              16 samples of 32 bits
res_valid      out  1      clk    -             0 to 425 ps    result valid
res_ready      in   1      clk    0 to 425 ps   -              result taken
res_data       out  64     clk    -             0 to 425 ps    result word
hclk           in   1      -      -             -              fabric clock, 2.5 ns
hresetn        in   1      async  -             -              fabric reset, active low
ahb_hsel       in   1      hclk   0 to 1.25 ns  -              subordinate select
ahb_haddr      in   12     hclk   0 to 1.25 ns  -              byte address
ahb_htrans     in   2      hclk   0 to 1.25 ns  -              IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite     in   1      hclk   0 to 1.25 ns  -              1 for a write
ahb_hsize      in   3      hclk   0 to 1.25 ns  -              0 byte, 1 halfword, 2 word
ahb_hburst     in   3      hclk   0 to 1.25 ns  -              not used
ahb_hprot      in   4      hclk   0 to 1.25 ns  -              not used
ahb_hmastlock  in   1      hclk   0 to 1.25 ns  -              not used
ahb_hready     in   1      hclk   0 to 1.25 ns  -              previous transfer complete
ahb_hwdata     in   32     hclk   0 to 1.25 ns  -              write data
ahb_hrdata     out  32     hclk   -             0 to 1.1 ns    read data
ahb_hreadyout  out  1      hclk   -             0 to 1.1 ns    transfer done
ahb_hresp      out  1      hclk   -             0 to 1.1 ns    0 OKAY, 1 ERROR
irq            out  1      hclk   -             0 to 1.1 ns    interrupt, level
scan_en        in   1      -      static        -              scan shift enable
scan_mode      in   1      -      static        -              scan test mode
scan_in        in   16     shift  0.3 x period  -              chain inputs
scan_out       out  16     shift  -             0.3 x period   chain outputs
=============  ===  =====  =====  ============  =============  ==============================

Every port is timed with a BUFx4_ASAP7_75t_R driver and a 10 fF load. In
scan shift both clocks run at 10 ns and every functional port has 30% of the
period as its input or output delay. In functional operation scan_en and
scan_mode must be 0.

Either clock can run slower than its rated period, at any ratio to the other.

3 Tap
=====

A tap word carries 16 samples. Sample s is tap_data[32s+31:32s] with the
fields {XI, XQ, YI, YQ}, each a signed 8-bit value, and sample 0 is the
earliest. A word is taken on a rising edge of clk where tap_valid is 1.

The block counts the valid words from the end of the core reset, starting
at 0. The first word counted is the one taken on the third clk edge after
rst_n rises. A snapshot always starts at a word whose count is a multiple
of 64 and holds that word and the next 63 valid words. Words outside a
snapshot, and all words while no estimate runs, are ignored. There is no
back-pressure on the tap.

The first snapshot of an estimate starts at the first word whose count is a
multiple of 64 and that is taken on or after the fifth clk edge after the
hclk edge that ends the START write, or the sixth where the start request
crosses one clk edge late. A boundary word on the fourth edge or earlier is
skipped. The block specification (section 5.2) gives when later snapshots
are armed.

4 Result port
=============

The result port follows the usual valid/ready rules. A result is taken on a
rising edge of clk where res_valid and res_ready are both 1. While res_valid
is 1 and the result has not been taken, res_valid stays 1 and res_data stays
constant. res_valid is 0 after a core reset. The result word has the fields
of the next table.

=======  ==========  ===========================================================
Bits     Field       Description
=======  ==========  ===========================================================
19:0     POSITION    tone position in bins, unsigned, 9 integer and 11 fraction bits
43:20    RATIO       peak-to-floor ratio, unsigned, 16 integer and 8 fraction bits
45:44    TRIAL       best trial
46       NOFIT       bin k is not a strict local maximum, offset is 0
47       ZERO_FLOOR  floor is zero or empty, ratio saturated
48       SATURATED   a saturated bin among k-1, k, k+1
55:49    -           0
63:56    SEQUENCE    count of results since the core reset, 1 for the first, wrapping;
                     aborted estimates are not counted
=======  ==========  ===========================================================

The symbol rate is POSITION x Fs / 512. A line above bin 256 is the image of
the tone at -Rs, whose rate is (512 - POSITION) x Fs / 512. Software that must
tell them apart sets hi to 255 at most.

5 AHB-Lite subordinate
======================

5.1 Transfers
-------------

The subordinate decodes haddr[11:0] when ahb_hsel is 1, ahb_hready is 1 and
ahb_htrans is NONSEQ or SEQ. The responses are given in the next table.

====================================================  ============================
Transfer                                              Response
====================================================  ============================
IDLE or BUSY, or ahb_hsel 0                           OKAY, no wait state
read or write of a register                           OKAY, no wait state
write of a read-only register                         OKAY, ignored
read of the spectrum window, no estimate running      OKAY after wait states
read of the spectrum window while BUSY is 1           ERROR
read of the spectrum window while CORE_RESET is 1     ERROR
write of the spectrum window                          ERROR
offset not listed in section 6                        ERROR
ahb_hsize above 2 (wider than 32 bits)                ERROR
====================================================  ============================

An ERROR takes two cycles as AHB-Lite requires: ahb_hreadyout is 0 with
ahb_hresp 1 in the first cycle, and both are 1 in the second. A failed
transfer has no effect.

The subordinate is little-endian: byte a of a word is ahb_hwdata[8a+7:8a]
and ahb_hrdata[8a+7:8a]. Reads return the whole 32-bit register whatever
ahb_hsize. A byte or halfword write changes only the bytes that
ahb_haddr[1:0] and ahb_hsize select. Bursts are served beat by beat, and
ahb_hburst, ahb_hprot and ahb_hmastlock are ignored. A misaligned halfword
or word address is treated as aligned by dropping the low address bits of
the size.

5.2 Spectrum read-back
----------------------

A read at offset 0x800 + 4b returns the 32-bit value of bin b (0 to 511) of
trial READBACK_TRIAL from the last estimate. The read sends a request to the
core, and ahb_hreadyout stays 0 until the value has returned. At the rated
clocks that takes 7 wait states, or 7 to 8 for a read that follows another
at once, and never more than 7 hclk plus 12 clk cycles. A read while BUSY is 1
or CORE_RESET is 1 ends at once with ERROR and sends nothing. After a core
reset or an ABORT the spectra are undefined until the next estimate ends.

6 Registers
===========

The register map is given in the next table. Offsets are byte offsets of
32-bit registers. Reset values are those after a fabric reset, and hold also
at power-up once hresetn has been applied.

======  ===============  ====  ============  =================================================
Offset  Name             Type  Reset         Fields
======  ===============  ====  ============  =================================================
0x000   ID               RO    0x5352_4501   block identifier and version
0x004   INFO             RO    0x0000_0044   [3:0] LANES, [7:4] trials
0x008   CTRL             WO    0             [0] START, [1] ABORT (write 1 to act), reads 0
0x00C   STATUS           RO    0             [0] BUSY, [1] DONE, [2] REFUSED, [3] ABORTED,
                                             [4] CORE_RESET
0x010   STATUS_CLEAR     WO    0             write 1 to [3:1] to clear DONE, REFUSED, ABORTED,
                                             reads 0
0x014   IRQ_ENABLE       RW    0             [3:1] enables for DONE, REFUSED, ABORTED
0x018   SNAPSHOTS        RW    0x0000_0001   [3:0] snapshot count, 1 to 8
0x01C   BIN_RANGE        RW    0x01FE_0001   [8:0] lo, [24:16] hi
0x020   POWER            RW    0             [2:0] SHIFT
0x024   TRIAL_DELAY0     RW    0x0000_0000   [5:0] delay of trial 0, 0 to 32
0x028   TRIAL_DELAY1     RW    0x0000_0008   [5:0] delay of trial 1
0x02C   TRIAL_DELAY2     RW    0x0000_0010   [5:0] delay of trial 2
0x030   TRIAL_DELAY3     RW    0x0000_0020   [5:0] delay of trial 3
0x034   RESULT_LO        RO    0             result word [31:0] of the last estimate
0x038   RESULT_HI        RO    0             result word [63:32] of the last estimate
0x03C   FRAME_CYCLES     RO    0             [15:0] longest frame period of the last estimate
0x040   SNAPSHOT_CYCLES  RO    0             [15:0] longest snapshot period of the last estimate
0x044   READBACK_TRIAL   RW    0             [1:0] trial shown in the spectrum window
0x800   SPECTRUM         RO    -             0x800 + 4b: bin b of READBACK_TRIAL, b = 0 to 511
======  ===============  ====  ============  =================================================

Bits not listed read 0 and ignore writes. STATUS reads CORE_RESET = 1 while
the core is in reset, so its value right after a fabric reset alone follows
the core. irq is registered from the OR of STATUS[3:1] AND IRQ_ENABLE[3:1].

FRAME_CYCLES is the longest interval in clk cycles between the first load
writes of consecutive frames of one snapshot. SNAPSHOT_CYCLES is the longest
interval in clk cycles between the ends of consecutive snapshots of one
estimate, and 0 for an estimate of one snapshot. Both saturate at 0xFFFF and
are copied with the result at the end of an estimate. An aborted estimate
leaves RESULT_LO, RESULT_HI, FRAME_CYCLES and SNAPSHOT_CYCLES unchanged.

BUSY also stays 1 while a START or ABORT handshake is returning to idle, so
it can fall a few hclk cycles after DONE or ABORTED is set. Software waits
for BUSY to be 0 before the next START.

7 Estimate control
==================

7.1 Normal operation
--------------------

Software writes SNAPSHOTS, BIN_RANGE, POWER and the trial delays, and then
CTRL.START. An accepted START sets BUSY. The block captures SNAPSHOTS
snapshots, accumulates the spectra of four trials and searches the peak.
When the result is loaded on res_data with res_valid 1, the fabric side
copies it into RESULT_LO and RESULT_HI with FRAME_CYCLES and
SNAPSHOT_CYCLES, sets DONE and clears BUSY.

The latencies in the next table bound an estimate for a testbench that must
call a hang. N = hi - lo + 1 is the number of bins searched, and the last
word is the one that the clk edge takes as word 64 of the last snapshot.
res_valid rises that late only if the result port is free.

==========================================  ====================  ====================
Interval, at most                           LANES = 4             LANES = 2
==========================================  ====================  ====================
last word to res_valid 1, one snapshot      6,857 + 4N clk        8,009 + 4N clk
last word to res_valid 1, two or more       7,475 + 4N clk        8,631 + 4N clk
res_valid 1 to DONE                         1 clk + 4 hclk        1 clk + 4 hclk
res_valid 1 to BUSY 0                       1 clk + 4 hclk, or    1 clk + 4 hclk, or
                                            7 clk + 8 hclk where  7 clk + 8 hclk where
                                            a fabric reset came   a fabric reset came
                                            during the estimate   during the estimate
res_valid 1 to irq 1, DONE enabled          1 clk + 5 hclk        1 clk + 5 hclk
==========================================  ====================  ====================

At N = 510 the first two rows give 8,897 and 9,515 clk cycles at LANES = 4,
and 10,049 and 10,671 at LANES = 2.

START is accepted only if all of the following hold: BUSY is 0, CORE_RESET is
0, 1 <= SNAPSHOTS <= 8, 1 <= lo <= hi <= 510 and every trial delay is at most
32. Otherwise it is refused: REFUSED is set and nothing else changes.

7.2 Requests that meet
----------------------

Where two requests meet on one address or resource, the outcome is the one
in the next table.

================================================  ===============================================
Case                                              Outcome
================================================  ===============================================
START while BUSY                                  refused, REFUSED set, the running estimate
                                                  goes on
START and ABORT in one write                      ABORT acts on a running estimate, START is
                                                  refused because BUSY is 1; with no estimate
                                                  running, START acts and ABORT is ignored
ABORT while BUSY                                  the estimate stops, no result, ABORTED set,
                                                  BUSY cleared
ABORT while not BUSY                              no effect
ABORT while a finished result waits for the       the waiting result is discarded, ABORTED set,
result port                                       the result on the port stays
ABORT that meets the load of the result           exactly one of DONE (the result on the port and
                                                  copied into RESULT_LO and RESULT_HI) and
                                                  ABORTED (no result); an ABORT that reaches the
                                                  core after the result is loaded, while BUSY is
                                                  still 1 from a handshake, has no effect
START in the hclk cycles right after DONE         refused while BUSY is still 1 from the done
                                                  handshake, taken after; either outcome is
                                                  allowed
configuration write during an estimate            stored, used by the next START only
read-back during an estimate                      ERROR at once, the estimate goes on
READBACK_TRIAL written during a read-back         the read in progress keeps the trial that it
                                                  sent
new result while res_valid is 1 and not taken     the new result waits in the core with BUSY 1;
                                                  it is loaded at most two cycles after the
                                                  earlier one is taken, and DONE follows
DONE set while another flag is being cleared      a flag set and cleared in one cycle stays set
AHB transfer while hresetn is 0                   ahb_hreadyout 1; the manager drives IDLE as
                                                  AHB-Lite requires in reset
transfer in its data phase when hresetn falls     ends on the next hclk edge with ahb_hreadyout 1;
                                                  response and read data undefined; a START
                                                  written then may or may not start an estimate,
                                                  which then runs as after a fabric reset alone
AHB transfer after hresetn rises, while the       held with ahb_hreadyout 0 and served when the
fabric logic is still in reset                    reset ends
AHB access while CORE_RESET is 1                  register file served as usual, START refused,
                                                  read-back ERROR
START or spectrum read after rst_n falls,         START accepted, then aborted (ABORTED set, no
before CORE_RESET reads 1                         result); a read ends with ERROR, or with OKAY
                                                  and the bin value
tap words during a core reset                     ignored, not counted
================================================  ===============================================

8 Resets
========

Each reset is taken synchronously by a two-flop synchronizer in its own
domain, so it acts two cycles of its clock after the port falls and ends two
cycles after it rises. The minimum low times and the effect of each reset are
given in the next table.

=============  ===================================  ================================================
Reset          Minimum low time                     Effect
=============  ===================================  ================================================
rst_n alone    64 clk cycles and 8 hclk cycles      the estimate is aborted (ABORTED set, BUSY
                                                    cleared), the core pipeline is flushed,
                                                    res_valid is 0 from the second clk edge
                                                    after rst_n falls, SEQUENCE restarts, the
                                                    tap count restarts; the register file is
                                                    kept; an estimate whose done handshake
                                                    meets the reset ends with exactly one of
                                                    DONE and ABORTED, and with DONE only for a
                                                    result that res_valid presented
hresetn alone  16 hclk cycles and 8 clk cycles      the register file returns to its reset values;
                                                    a running estimate finishes, its result is
                                                    loaded on the result port, and BUSY reads 1
                                                    until it has finished
both           the longer of the two                the state after power-up
=============  ===================================  ================================================

A result that res_valid first presents in the cycle before the second clk
edge after rst_n falls can end with ABORTED, even where it is taken on that
edge.

After a fabric reset alone, the result of an estimate that was running is
delivered on res_data, and also copied into RESULT_LO and RESULT_HI with DONE
set if the fabric side is out of reset when it ends.

9 Interrupt
===========

irq is a level from a flop on hclk. It is 1 while any of DONE, REFUSED and
ABORTED is set with its enable in IRQ_ENABLE. Software clears it through
STATUS_CLEAR.
