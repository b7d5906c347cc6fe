=================================
Askim-DPP Interface Specification
=================================

1. Chip Ports
=============

Askim-DPP has 75 signal pads and 18 supply pads. Inputs use sg13g2_IOPadIn and
outputs use sg13g2_IOPadOut16mA, which drives 10 pF in about 4.3 ns at the slow
corner. The signal ports are listed in this table.

=================  ===  =====  =====  ===============================================================
Port               Dir  Width  Edge   Function
=================  ===  =====  =====  ===============================================================
clk_core           in   1      south  core clock, 133 MHz (7.518 ns), at the southwest corner
rst_n              in   1      south  chip reset, active low, asynchronous assertion
adc_dclk           in   1      east   returned ADC data clock, 50 MHz, at the north end of the edge
adc_data0..3       in   6 x 4  north  DDR sample data of channels 0 to 3
adc_data4..7       in   6 x 4  east   DDR sample data of channels 4 to 7
evt_data           out  16     west   event port data, scan outputs in test mode
evt_clk            out  1      west   event port clock, clk_core / 2
evt_hold           in   1      west   event port hold request, asynchronous
ring_clk           in   1      south  register ring clock, 10 MHz
ring_din           in   1      south  register ring serial input
ring_load          in   1      south  register ring frame execute
ring_dout          out  1      south  register ring serial output
test_mode          in   1      south  1 selects test mode (scan and test clock muxes)
scan_en            in   1      south  scan shift enable
=================  ===  =====  =====  ===============================================================

The supply pads are listed in this table.

============  ==========================  =====  ==============================
Pad           Cell                        Count  Edges
============  ==========================  =====  ==============================
VDD           sg13g2_IOPadVdd             5      north, east, west, 2 south
VSS           sg13g2_IOPadVss             5      north, east, west, 2 south
IOVDD         sg13g2_IOPadIOVdd           4      3 west, 1 south
IOVSS         sg13g2_IOPadIOVss           4      3 west, 1 south
============  ==========================  =====  ==============================

test_mode and scan_en are held at 0 in functional operation and in BIST. test_mode
is static and may change only while rst_n is asserted. The pad order and the pad
instance names are given in the Askim-DPP Specification, section 12.1.

2. ADC Interface
================

Channel n uses adc_data<n>[5:0], and all channels share adc_dclk. The sample
format and the order of its two halves are given in the Askim-DPP Specification,
section 3.1. The timing at the pads is given in this table.

==========================================  ========  ==========
Parameter                                   Value     Unit
==========================================  ========  ==========
adc_dclk period                             20.0      ns
adc_data valid before each adc_dclk edge    2.0       ns
adc_data valid after each adc_dclk edge     2.0       ns
==========================================  ========  ==========

The chip captures one sample per channel and adc_dclk period. adc_dclk must also
run during rst_n and the soft resets, because the ADC domain leaves reset through a
synchronizer on its own clock (section 4). It must run while any channel is active
(ENABLE and RUN both 1) and during the frame that makes a channel active, because
the pins of a channel that is not active are blocked and are reopened on adc_dclk
(Askim-DPP Specification, section 3.3).

3. Event Port
=============

3.1 Framing
-----------

An event is sent as four 16-bit words on evt_data, bits [63:48] first and bits
[15:0] last, one word per evt_clk period. The idle word is 0x0000. The event format
is given in the Askim-DPP Specification, section 6.1. Bit 63 is always 1, so the
first word of an event is never 0. After four consecutive idle words the next
non-zero word is the first word of an event.

No idle word is sent between events while any buffer holds an event. The buffers
are drained in round robin, starting after the channel last served, with channel 0
first after rst_n and after a datapath reset.

3.2 Timing
----------

evt_clk is clk_core divided by two. evt_data changes only on the clk_core edges at
which evt_clk falls, and the board samples it on the rising edge of evt_clk. The
timing at the pads is given in this table.

===========================================================  ========  ====
Parameter                                                    Value     Unit
===========================================================  ========  ====
evt_clk period                                               15.036    ns
evt_data setup before the rising edge of evt_clk (board)     3.0       ns
evt_data hold after the rising edge of evt_clk (board)       1.0       ns
load on every evt_data and evt_clk pad                       10        pF
===========================================================  ========  ====

At the pads evt_data changes around the falling edge of evt_clk, within the arcs of
the timing models, so the board must take it on the rising edge only, where it
keeps the setup and hold of the table above. evt_clk is held low while rst_n is
asserted and toggles in every other state, including the datapath reset.

3.3 Hold
--------

evt_hold is asynchronous and passes a 2-flop synchronizer on clk_core, so a pulse
must last at least two clk_core periods (15.04 ns) to be seen. After evt_hold rises
at its pad, the port starts no event later than 2 clk_core cycles after the rise,
and it finishes the event in progress. It sends idle words from at most 10 clk_core
cycles after the rise until evt_hold falls. The output unit fetches the next event
while the port is held, and that event is the first one sent after evt_hold falls.
It starts within 8 evt_clk periods after the fall.

An event once started is always sent whole, except at rst_n. A datapath reset takes
effect on the port at the end of the event in progress. A datapath reset that ends
before the event does is kept pending until the event ends. The event fetched ahead
before the reset is then dropped. While the output unit is in reset the port sends
0x0000.

4. Resets at the Ports
======================

The effect of each reset on the ports is given in this table. The minimum lengths,
the start-up timing and the full effect of each reset are given in the Askim-DPP
Specification, section 8.

================  ========================================================================
Reset             Effect at the ports
================  ========================================================================
rst_n             ring_load is ignored, ring_dout is 0, evt_data is 0x0000, evt_clk is low,
                  ADC data is not captured
DP_RESET          evt_data is 0x0000 after the event in progress, evt_clk toggles,
                  ring frames are accepted, ADC data is captured but no word is written
ADC_RESET         ADC data is not captured, ring frames are accepted, the event port
                  drains the buffers as usual
================  ========================================================================

A soft reset is set by one ring frame and cleared by a later one. Neither soft
reset has an effect in test mode.

5. Register Ring
================

5.1 Frame
---------

The ring is a 48-bit shift register per chip. Several chips can be chained from
ring_dout to ring_din, and then they share ring_clk and ring_load. The frame is
given in this table.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
47       write       1 for a write, 0 for a read
46:32    address     15-bit word address
31:0     data        write data, or don't care for a read
=======  ==========  ===================================================

5.2 Frame Sequence
------------------

On each rising edge of ring_clk with ring_load = 0 the register shifts left and
takes ring_din into bit 0 (sr = {sr[46:0], ring_din}). ring_dout is sr[47], driven
from the register through its pad. The host shifts the 48 bits MSB first and then
holds ring_load = 1 for at least 8 rising edges, so a frame takes 56 ring_clk
periods (5.6 us).

The first rising edge with ring_load = 1 after one with ring_load = 0 executes the
frame. A ring_load that is high when the ring domain leaves reset therefore executes
nothing until it has been seen low at a rising edge. The frame is copied into a
holding register and a toggle request crosses to clk_core. The core performs the
access and returns a toggle acknowledge with the read data held stable. On a later
rising edge with ring_load still 1 and the acknowledge seen, sr[31:0] is loaded with
the read data, or with the written data for a write. This load is done within the 8
rising edges with ring_load = 1, table accesses included. During the next frame
ring_dout shifts out the previous frame's 48 bits, MSB first, so the read data comes
out as its last 32 bits.

If ring_load falls before the acknowledge has been seen, the access still completes
in the core but sr[31:0] is not loaded, and the next frame shifts out the executed
frame unchanged.

A frame that makes a channel active (a write of ENABLE = 1 or RUN = 1) must be
executed after at least two shift edges following the later of the previous execute
edge and the release of rst_n, with ring_clk no faster than its period in section
5.3. Every frame of 48 bits meets this. The shift edges open the ADC lanes of every
channel ahead of the write (Askim-DPP Specification, section 3.3). Between frames
ring_load should be held at 1, or ring_clk stopped, because every shift edge keeps
the lanes of all channels open.

5.3 Timing
----------

The ring is system-synchronous on ring_clk. The timing at the pads is given in this
table.

=======================================================  ========  ====
Parameter                                                Value     Unit
=======================================================  ========  ====
ring_clk period                                          100.0     ns
ring_din, ring_load change after the rising edge (min)   2.0       ns
ring_din, ring_load change after the rising edge (max)   12.0      ns
ring_dout changes after the rising edge (min)            2.0       ns
ring_dout changes after the rising edge (max)            12.0      ns
ring_load high after the 48 shift edges                  8         edges
=======================================================  ========  ====

6. Registers
============

6.1 Address Map
---------------

Addresses are 15-bit word addresses. Reads of unmapped addresses return 0, writes to
them are ignored, and bits outside the listed fields read as 0. The global registers
are listed in this table.

=======  ===========  ======  ===========  =====================================================
Address  Name         Access  Reset        Content
=======  ===========  ======  ===========  =====================================================
0x0000   CTRL         RW      0x00000000   [0] RUN, [1] DP_RESET, [2] ADC_RESET
0x0001   STATUS       R, W1C  0x00000000   flags, see the next table
0x0002   BIST_CTRL    W       0x00000000   [0] START, a write of 0 has no effect, reads 0
0x0003   BIST_RESULT  R       0x00000000   [7:0] buffers 0 to 7, [8] correction, [9] shape
0x0004   ID           R       0x41530101   0x4153_0100 + TAIL_DEPTH, K = 1
0x0005   TIMESTAMP    R       0x00000000   words delivered since the last datapath reset
=======  ===========  ======  ===========  =====================================================

The CTRL bits act as follows. RUN is the global enable, and a channel is active
while RUN and its ENABLE are both 1. DP_RESET holds the datapath in reset while it
is 1, and ADC_RESET holds the ADC capture and the FIFO write side in reset while it
is 1. Both soft resets are levels and are released by writing 0.

The STATUS bits are listed in this table. A write of 1 clears a W1C bit, and a write
of 0 leaves it unchanged.

===  ==============  ======  ==========================================================
Bit  Name            Access  Meaning
===  ==============  ======  ==========================================================
0    STALE_TABLE     R, W1C  set by an accepted BIST start, tables must be reloaded
1    BIST_BUSY       R       BIST is running
2    BIST_DONE       R       BIST has finished, cleared by the next accepted start
3    BIST_FAIL       R       OR of the BIST_RESULT bits
4    BIST_REFUSED    R, W1C  a BIST start was refused
5    ENABLE_REFUSED  R, W1C  a channel enable was refused because STALE_TABLE was 1
6    TABLE_REFUSED   R, W1C  a table write was refused
===  ==============  ======  ==========================================================

Each channel ch (0 to 7) has 16 addresses starting at 0x0100 + 16 x ch. Offsets 12
to 15 are unmapped. The channel registers are listed in this table with their offset
i, and their function is given in the Askim-DPP Specification, section 4.

==  ===========  ============  ==========  ================================================
i   Name         Access        Reset       Content
==  ===========  ============  ==========  ================================================
0   CH_CTRL      RW            0x0         [0] ENABLE
1   THRESHOLD    RW            100         [12:0] trigger threshold
2   HYSTERESIS   RW            8           [11:0] re-arm hysteresis
3   BASE_SHIFT   RW            8           [3:0] baseline filter shift s
4   PRETRIG      RW            4           [3:0] pre-trigger length P
5   RETRIG       RW            8           [7:0] retrigger limit R
6   MAX_LEN      RW            63          [7:0] maximum window length minus one
7   GAIN         RW            0x1000      [15:0] gain, unsigned Q4.12
8   HOLDOFF      RW            256         [8:0] baseline holdoff H, above 256 acts as 256
9   BASE_PRESET  RW            0           [11:0] baseline preset, integer codes
10  BASELINE     R             0           [19:0] tracked baseline, 12.8 unsigned
11  LOST_COUNT   R, W clears   0           [15:0] lost windows and events, saturating
==  ===========  ============  ==========  ================================================

The two tables are placed as in this table. They are SRAM contents, so they are not
reset and are undefined at power-up.

===============  =====  ======  =========================================================
Address          Name   Access  Content
===============  =====  ======  =========================================================
0x1000 + a       CORR   RW      [31:0] stored, [15:0] used, c(w) at a = w - 1 (Q4.12)
0x1100 + a       SHAPE  RW      [31:0] stored, [15:0] used, cumulative shape S(a) (Q1.15)
===============  =====  ======  =========================================================

Here a runs from 0 to 255. HOLDOFF reads back as written. BASELINE and TIMESTAMP
return their value at the time of the core access. LOST_COUNT is kept over the
datapath reset.

6.2 Access Rules
----------------

The ring performs one access at a time. The outcome wherever requests meet on one
address or resource is given in this table.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Pipeline write and output read on one event buffer in one cycle
     - The write goes first and the read follows in the next cycle.
   * - Pipeline write to a full event buffer in the cycle in which a read frees a
       slot
     - The write is dropped and counted as lost, and bit 57 of the channel's next
       stored event is set.
   * - Ring table write while any channel's ENABLE is 1
     - Refused. The table is unchanged and TABLE_REFUSED is set.
   * - Ring table write with every channel disabled
     - Accepted. It takes the next free cycle of the SRAM, and the arbiter holds its
       next issue until the write is done. An event issued before the write may read
       the old or the new word (the order is free), and every later event reads the
       new word. To avoid the race, the host waits until the buffers are empty or
       sets DP_RESET before it writes a table.
   * - Ring table read against pipeline reads
     - The pipeline goes first. The ring read takes the next free cycle of the SRAM,
       and the arbiter holds its next issue until the read is done.
   * - Ring table access during BIST
     - A write is refused and sets TABLE_REFUSED. A read returns 0.
   * - Ring frame while the ring domain or config_regs is in reset (rst_n)
     - Ignored. ring_load has no effect.
   * - Ring frame during DP_RESET or ADC_RESET
     - Accepted and performed.
   * - Frame executed while the previous request is still unacknowledged
     - Ignored, with no access. The data field shifted out in the next frame holds
       either this frame's own data bits or the previous frame's read data (the order
       is free). A frame executed within 8 rising edges of the previous execute edge
       is either performed or ignored in this way (the outcome is free).
   * - Write of CH_CTRL.ENABLE = 1 while STALE_TABLE is 1
     - ENABLE stays 0 and ENABLE_REFUSED is set.
   * - Write of CH_CTRL.ENABLE = 0 while STALE_TABLE is 1
     - Accepted. No refusal flag is set.
   * - BIST_CTRL.START while DP_RESET is 0 or BIST_BUSY is 1
     - Refused. BIST_REFUSED is set and nothing else changes.
   * - BIST_CTRL.START while DP_RESET is 1 and BIST_BUSY is 0
     - Accepted. Every channel's ENABLE is cleared, STALE_TABLE and BIST_BUSY are
       set, BIST_DONE and BIST_RESULT are cleared, and the datapath is held in reset
       until BIST has finished and A_BIST_EN is low again, even if DP_RESET is
       cleared meanwhile.
   * - Channel setting written while the channel is active
     - GAIN applies to events issued after the write. Every other setting is written
       only while the channel is inactive (ENABLE or RUN at 0). A write to one of
       them while the channel is active gives results that are not specified until
       the channel has been made inactive and active again. A THRESHOLD or
       HYSTERESIS written then is taken up only when the channel's derivative
       history next loads, which after 16 equal samples in a row waits for a sample
       that differs. The trigger block after activation reloads the history, so a
       value written while the channel is inactive is always in force from the
       first sample that can trigger.
   * - LOST_COUNT write in the same cycle as a loss on that channel
     - The clear goes first. The count afterwards holds the losses of that cycle,
       which is 1, or 2 if the channel and its buffer both drop in that cycle.
   * - Revision B: reject of an event for a full buffer
     - The event is rejected and not dropped. REJECT_COUNT counts 1 and
       LOST_COUNT is unchanged. If the event's own lost flag is set, it sets the
       buffer's dropped flag, and bit 57 of the next stored event is set.
   * - Revision B: reject and output read on one buffer in one cycle
     - The read goes ahead in that cycle, since nothing is written.
   * - Revision B: REJECT_COUNT write whose core access falls in the cycle in
       which an event of that channel is rejected at the buffers
     - The reject is counted at the end of the next cycle, the cycle of the clear.
       The clear goes first, so the count afterwards is 1. Events rejected earlier
       are cleared.
   * - Revision B: REJECT_COUNT read whose core access falls in the cycle in which
       an event of that channel is rejected, or in the cycle after it
     - The read returns the count before that reject, which is counted at the end
       of the cycle after it reaches the buffers.
   * - Revision B: reject and loss on one channel in one cycle
     - Both are counted. The window dropped by the channel adds 1 to LOST_COUNT,
       the rejected event adds 1 to REJECT_COUNT, and bit 57 of the next stored
       event is set.
   * - Revision B: PILEUP_REJECT written while an event of that channel is in the
       pipeline
     - The event is judged with the value in force in the cycle in which it
       reaches the buffers. A write applies from the second cycle after its core
       access, so one whose core access falls in the cycle before that one or later
       does not apply to it. Events that reach the buffers later are judged with
       the new value.
   * - Revision B: CH_CTRL written while the channel is active, with ENABLE = 1
     - Only PILEUP_REJECT changes, as in the previous row. The channel is not
       restarted.
   * - Revision B: CH_CTRL written with ENABLE = 1 while STALE_TABLE is 1
     - ENABLE stays 0 and ENABLE_REFUSED is set, and PILEUP_REJECT is written.
   * - Revision B: reject in the first cycle after rst_n
     - Cannot occur. PILEUP_REJECT is 0 after rst_n, and the first write of 1
       applies from the second cycle after its core access.
   * - Revision B: datapath reset while a rejected event would reach the buffers
     - The reset clears the pipeline, so the event never reaches the buffers and
       is neither stored nor counted.
   * - Revision B: reject in the first cycle after the datapath reset or BIST
     - Cannot occur, because the pipeline is empty. The first event reaches the
       buffers at least 13 + 2K cycles after its issue and is judged with the
       PILEUP_REJECT and counted in the REJECT_COUNT that were kept over the
       reset. The buffer's dropped flag is cleared by the reset.
   * - Revision B: reject in the first cycle after ADC_RESET
     - Judged and counted as at any other time. ADC_RESET does not reach the
       pipeline, the buffers or the counters.
   * - evt_hold rising during traffic
     - The event in progress is finished, and no event starts later than 2 clk_core
       cycles after the rise (section 3.3).
   * - DP_RESET set during an event on the port
     - The event is finished, then the output unit is reset (section 3.3).

The W1C bits of STATUS are set only by ring accesses and by the end of BIST, and a
BIST start cannot be accepted while BIST runs. A set and a clear of one STATUS bit
therefore never meet.

7. Test Interface
=================

7.1 Scan
--------

In test mode (test_mode = 1) every clock domain runs on clk_core and scan_en = 1
shifts the 16 scan chains on the rising edge of clk_core. Chain n takes its scan
input from an adc_data pad and drives evt_data[n], which carries the chain end for
as long as test_mode is 1. The chains and their pins are given in this table.

=====  ============  ============  =====
Chain  Scan in       Scan out      Flops
=====  ============  ============  =====
0      adc_data0[0]  evt_data[0]   673
1      adc_data0[1]  evt_data[1]   673
2      adc_data0[2]  evt_data[2]   673
3      adc_data0[3]  evt_data[3]   673
4      adc_data0[4]  evt_data[4]   673
5      adc_data0[5]  evt_data[5]   673
6      adc_data1[0]  evt_data[6]   673
7      adc_data1[1]  evt_data[7]   673
8      adc_data1[2]  evt_data[8]   672
9      adc_data1[3]  evt_data[9]   672
10     adc_data1[4]  evt_data[10]  672
11     adc_data1[5]  evt_data[11]  672
12     adc_data2[0]  evt_data[12]  672
13     adc_data2[1]  evt_data[13]  672
14     adc_data2[2]  evt_data[14]  672
15     adc_data2[3]  evt_data[15]  672
=====  ============  ============  =====

The lengths are those of the stitch of release 1.2, which holds 10,760 flops, 17
more than release 1.1 for the lane state of the ADC inputs. A scan input reaches its chain only while
scan_en is 1, so the chain heads see a constant 0 in functional mode and in the
capture cycle.

For a chain of L flops, the bit applied at the scan input in shift cycle j appears
at the scan output after the rising edge of cycle j + L - 1. The falling-edge flops
at the head of chain 0 and the lockup latches in chains 1 and 15 add no cycle. After
rst_n every flop holds 0, so the output shows 0 until the first applied bit
arrives. The scan timing at the pads is given in this table.

=====================================================  ========  ====
Parameter                                              Value     Unit
=====================================================  ========  ====
clk_core period in scan shift                          50.0      ns
scan inputs change after the rising edge (min)         1.0       ns
scan inputs change after the rising edge (max)         10.0      ns
scan outputs change after the rising edge (min)        1.0       ns
scan outputs valid after the rising edge (max)         40.0      ns
=====================================================  ========  ====

7.2 Memory BIST
---------------

BIST is started and read over the ring. The host runs it with the steps below.

1. Write CTRL with DP_RESET = 1. Any enabled channel may stay enabled, since the
   accepted start clears every ENABLE.
2. Write BIST_CTRL with START = 1 and check that BIST_REFUSED stays 0.
3. Poll STATUS until BIST_BUSY is 0 and BIST_DONE is 1. The run length is given in
   the Askim-DPP Specification, section 10.2.
4. Read BIST_RESULT. A 1 marks a failing SRAM, and BIST_FAIL is their OR.
5. Reload CORR and SHAPE, then clear STALE_TABLE by writing 1 to it.
6. Write CTRL with DP_RESET = 0 and enable the channels.

The datapath stays in reset until BIST is done even if DP_RESET is cleared early.

BIST_RESULT and BIST_DONE keep their values until the next accepted start clears
them. A datapath reset, a write to STATUS and a refused start leave them unchanged,
so the result can still be read after the datapath has been released.

8. Revision B
=============

Revision B adds pile-up rejection (Askim-DPP Specification, section 14). In
functional mode, with PILEUP_REJECT = 0 in every channel since rst_n, it behaves at
every port exactly as revision A, except for the ID register and reads of the new
bits. The scan chains hold the new flops, so their lengths differ. The registers
that differ from revision A are listed in this table. The access rules of revision
B are the rows of section 6.2 marked with it.

=======  ============  ============  ==========  =============================================
Offset   Name          Access        Reset       Content
=======  ============  ============  ==========  =============================================
0x0004   ID            R             0x41530201  [31:16] 0x4153, [15:8] revision, [7:0] K
ch + 0   CH_CTRL       RW            0x0         [0] ENABLE, [1] PILEUP_REJECT
ch + 12  REJECT_COUNT  R, W clears   0           [15:0] rejected events, saturating
=======  ============  ============  ==========  =============================================

Here ch is 0x0100 + 16 x ch, and offsets 13 to 15 stay unmapped. The revision
field of ID is 0x01 in revision A and 0x02 in revision B. PILEUP_REJECT and
REJECT_COUNT are cleared only by rst_n. A BIST start clears ENABLE but leaves
PILEUP_REJECT unchanged. An event with bit 56 set is rejected while its channel's
PILEUP_REJECT is 1, and the lost flags that it carries are set in bit 57 of the
channel's next stored event. PILEUP_REJECT may be written while the channel is
active, by a CH_CTRL write that keeps ENABLE at 1. A write to PILEUP_REJECT or
REJECT_COUNT takes effect at the end of the cycle after its core access, one cycle
after ENABLE. A rejected event is counted at the end of the cycle after the one in
which it reaches the buffers.
