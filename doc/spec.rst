=======================
Askim-DPP Specification
=======================

1. Overview
===========

Askim-DPP is an eight-channel pile-up recovery pulse processor for high-count-rate
gamma cameras, built in IHP SG13G2 and clocked at 133 MHz. Two quad 12-bit ADCs
deliver 50 MS/s per channel. Each channel restores its baseline, triggers on the
sample derivative and integrates every pulse over a window. A shared event pipeline
corrects truncated windows for their length, subtracts the residual tails of
earlier pulses on the same channel and applies a per-channel gain. Every result is
a 64-bit event that is stored in its channel's buffer and sent over a 16-bit port
with a forwarded clock.

The chip is one flat level named ``askim`` (top module ``askim_chip``) with 93
pads, ten SRAM macros and about 31,000 standard cells. It is configured and tested
over a serial register ring on its own clock.

The sizing parameter is ``TAIL_DEPTH`` (K), the number of earlier events that the
pipeline keeps per channel. It is planned at 2, and 1 to 3 are supported.

2. Data Flow
============

Samples enter on the returned ADC clock, cross into the core clock through one
FIFO, and are processed at 133 MHz from then on. The units are listed below in
data-flow order, with first cell estimates at K = 2.

=================================  ===================  ==============================================  ===========
Unit (module)                      Clock                Function                                        Cells
=================================  ===================  ==============================================  ===========
``adc_capture``                    adc_dclk             DDR capture of 48 pins, sample assembly               400
``sample_fifo``                    adc_dclk, clk_core   8-deep FIFO of 96-bit words, Gray pointers          1,700
``channel`` (8)                    clk_core             baseline, trigger, pre-trigger, window, queue   8 x 1,500
``event_arbiter``                  clk_core             round robin over the channel queues                   150
``event_pipeline``                 clk_core             correction, tail subtraction, gain, history         6,500
``buffer_ctrl``                    clk_core             eight circular event buffers in SRAM                1,500
``output_unit``                    clk_core             buffer drain, serializer, evt_clk, hold               800
``ring_if``, ``config_regs``       ring_clk, clk_core   register ring, settings, tables, counters           2,000
``mbist``                          clk_core             March C- sequencer, one collar per SRAM             2,000
``reset_ctrl``, ``clock_ctrl``     all                  reset synchronizers, test muxes, unit gates           150
=================================  ===================  ==============================================  ===========

The total is about 27,000 cells before scan. SRAMs, clock gates, synchronizers and
clock muxes are instantiated through the wrappers ``sram_256x64``, ``sram_256x32``,
``clock_gate``, ``sync_cell``, ``reset_sync`` and ``clock_mux``.

3. ADC Input and Sample Transfer
================================

3.1 Sample Format
-----------------

Every channel has its own 6-bit DDR input (``adc_data<n>``) and all eight share the
returned clock ``adc_dclk`` (50 MHz). A sample is 12 bits, unsigned, in offset
binary (0 to 4095). Bits [11:6] are presented around the rising edge of adc_dclk
and bits [5:0] around the following falling edge. The rising-edge registers take
the high half, the falling-edge registers take the low half, and the 12-bit sample
of every channel is assembled on the next rising edge.

3.2 Sample FIFO
---------------

One 96-bit word per adc_dclk cycle, with channel n at bits [12n+11:12n], is written
into ``sample_fifo``. The FIFO holds 8 words and a mark bit per word. Its pointers
are Gray coded and cross through 2-flop synchronizers, and each entry is clocked
only on its own write.

The read side runs on clk_core and pops a word whenever one is available. Every pop
gives a one-cycle sample strobe with the word, its mark bit and its timestamp. The
timestamp counts the words delivered since the last datapath reset, starts at 0 and
wraps at 2^32. It therefore stops while the ADC side is in reset. Words arrive every
2.66 core cycles on average, and strobes can come in consecutive cycles after a
backlog.

The capture side writes a word only once its pipeline holds a complete sample,
which is 2 full adc_dclk cycles after its reset is released. It writes only after it
has seen the read side out of reset through its synchronizer. The mark bit is set on
the first word written after every restart of the write side (release of rst_n,
release of the ADC soft reset, or a restart that follows a reset of the read side).

4. Channel Processing
=====================

4.1 Settings
------------

A channel is active while the global RUN bit and its own ENABLE bit are both 1. It
processes a sample only on a sample strobe while it is active. An inactive channel
ignores samples and marks, and its baseline holds its value. The settings below
are changed only while the channel is disabled, except the gain, which can be
changed at any time and applies to events issued after the write.

==================  ====  ===================================================  ===========
Setting             Bits  Meaning                                              Reset value
==================  ====  ===================================================  ===========
ENABLE              1     channel enabled                                      0
THRESHOLD           13    trigger threshold, unsigned                          100
HYSTERESIS          12    re-arm hysteresis, unsigned                          8
BASE_SHIFT (s)      4     baseline filter shift, 0 to 15                       8
PRETRIG (P)         4     pre-trigger length, 0 to 15                          4
RETRIG (R)          8     retrigger limit, 0 to 255                            8
MAX_LEN             8     maximum window L minus one (L = 1 to 256)            63
GAIN (G)            16    gain, unsigned Q4.12                                 0x1000
HOLDOFF (H)         9     baseline holdoff, 0 to 256 (above 256 acts as 256)   256
BASE_PRESET         12    baseline preset in integer codes                     0
==================  ====  ===================================================  ===========

4.2 Processing of One Sample
----------------------------

Each active channel handles a sample x in the order below.

1. If the word carries the mark, the channel restarts (section 4.5) before it uses
   the sample. The marked sample is the first sample after that restart.
2. The restored sample is y = x - base[19:8], a signed 13-bit value (-4095 to
   4095). It uses the baseline from before this sample's update.
3. If the holdoff counter is 0, the baseline is updated (section 4.3).
4. The derivative d[n] = y[n] - y[n-2] (signed 14 bit) is evaluated against the
   trigger rule (section 4.4).
5. The pre-trigger buffer delays y by P samples: yd[n] = y[n - P], and yd[n] = y[n]
   for P = 0.
6. The window rules (section 4.4) are applied with yd[n].
7. The holdoff counter is loaded with H if this sample's trigger opened or
   restarted a window. Otherwise it is decremented by one if it is not 0.

4.3 Baseline
------------

The baseline ``base`` is an unsigned 20-bit register with 12 integer and 8 fraction
bits. It is updated as shown below, where ``>>>`` is an arithmetic shift that rounds
toward minus infinity and diff is a signed 21-bit value.

::

   diff = {x, 8'b0} - base
   base = base + (diff >>> s)

Each update moves the baseline toward the sample without passing it, so the
register cannot overflow.

The holdoff counter freezes the baseline for H samples after a window opens, so
that it never follows a tail that the pipeline will subtract. It is loaded at every
trigger that opens or restarts a window and at every restart. A trigger that only
marks unresolved pile-up does not load it. H = 0 means that the baseline is never
held.

``base`` is loaded with {BASE_PRESET, 8'b0} at rst_n, at the datapath reset and
whenever the channel becomes active. Together with the holdoff, which also starts
at a restart, the preset lets a channel start at full rate from a known baseline.
At 2 Mcps and H = 256 the filter would otherwise update so rarely that it takes most
of a second to settle. The host can read the tracked value (BASELINE) before a reset
and write it back as the preset.

4.4 Trigger and Window
----------------------

The channel is armed after a restart. While armed, a sample with d[n] >= THRESHOLD
is a trigger and disarms the channel. While disarmed, the channel re-arms on the
first sample with d[n] < THRESHOLD - HYSTERESIS. Both compares are signed, with the
threshold zero-extended and the re-arm level allowed to go negative. A sample that
re-arms the channel cannot trigger, so two triggers are at least two samples apart.

For the first max(2, P) samples after a restart, triggers are blocked and the armed
state does not change. These samples still fill the derivative history and the
pre-trigger buffer and still update the baseline. The block ensures that a
trigger never uses y[n-2] or y[n-P] from before the restart.

With no window open, a trigger at sample n opens a window with acc = yd[n]
(sign-extended to 22 bits), w = 1, trigger time n and the unresolved flag clear.
With a window open, after w samples accumulated, a sample m is handled as follows.

* A trigger with w >= R closes the window as truncated and opens a new one at m as
  above.
* A trigger with w < R sets the unresolved flag. The sample is then accumulated
  (acc = acc + yd[m], w = w + 1), as is every sample without a trigger.

After this, the window closes if w = L (L = MAX_LEN + 1, truncated clear). A window
opened with L = 1 closes on its own first sample. The accumulator cannot overflow,
because 256 x 4095 is below 2^21.

R is the number of samples accumulated since the window's trigger, not since the
pre-trigger start. Counted from the pre-trigger start, a short distance would close
windows that hold no pulse at all (with P = 10 and R = 12, a second trigger at 102
after one at 100 would truncate a window holding only samples 90 and 91). The
recommended setting is R >= P + 2, and every truncated window then contains its
trigger sample and the sample after it.

The window start is t0 = trigger time - P (mod 2^32). The retrigger decision, the
window close and the accumulator restart complete within one clk_core cycle of the
sample strobe, because strobes can come in consecutive cycles.

4.5 Restart
-----------

A restart happens on a word with the mark bit and when the channel becomes active
(ENABLE or RUN rising). A channel that is active when the datapath reset ends
behaves as one that has just become active. On a restart the channel does the
following.

* It drops its open window. At a mark, the window counts as lost.
* It clears the derivative history and the trigger block count, and arms.
* It loads the holdoff counter with H.
* It sets the restart flag of its next stored event, which makes the pipeline
  discard that channel's tail history before using it.
* On becoming active, it also loads the baseline from BASE_PRESET.

Without the restart a channel would reuse samples from before an ADC reset or a
disable, such as a false trigger from y[n-2] across the gap or pre-trigger samples
from before it. When a channel becomes inactive it drops its open window without
counting a loss, because a disable is not a loss. Its queued events stay and are
drained.

4.6 Event Queue and Loss
------------------------

A closed window enters a 4-entry queue with the fields below. If the queue is full,
the window is dropped, the lost counter counts it and the next stored event of the
channel carries the lost flag. The lost and restart flags stay pending until an
event is stored.

===============  =====  ====================================================
Field            Bits   Meaning
===============  =====  ====================================================
lost             1      windows of this channel were dropped before this one
unresolved       1      a trigger fell within R samples of the window's trigger
truncated        1      closed by a retrigger
restart          1      tail history of the channel is discarded first
len_m1           8      w - 1
pre              4      P in force when the window opened
trig             32     timestamp of the trigger sample
integral         22     acc, signed
===============  =====  ====================================================

The lost counter of a channel is 16 bits and saturates. It counts windows dropped
by a full queue, windows dropped at a mark and events dropped by a full buffer, one
per dropped item, also when two are dropped in one cycle. It keeps its value over
the datapath reset and is cleared by rst_n and by a ring write.

5. Event Pipeline
=================

5.1 Arbitration and Throughput
------------------------------

The arbiter issues at most one event every II = 2K core cycles. It grants in round
robin over the channels that have a queued event and none in flight, where in flight
means issued with the history not yet written back. The history of a channel is
therefore read and written by one event at a time, and no bypass exists. The pop of
the granted queue is clocked by its own gate, enabled by the grant, because most
grants fall in cycles without a sample strobe.

The two shape reads per earlier event use the single-ported shape SRAM once a
cycle, which sets II. The pipeline rates at 133 MHz are given in this table against
the full-load offer of 8 channels at 2 Mcps (16 M events/s).

===  ============  =======================  ==================
K    II (cycles)   Pipeline (M events/s)    Share of offer
===  ============  =======================  ==================
1    2             66.5                     4.2 x
2    4             33.3                     2.1 x
3    6             22.2                     1.4 x
===  ============  =======================  ==================

The output port drains 16.6 M events/s (section 6.3), so at every K the port and
not the pipeline limits a sustained backlog.

5.2 Arithmetic
--------------

For an event with integral A, window length w = len_m1 + 1 and start
t0 = trig - pre, the pipeline uses the channel's gain G, the correction table CORR,
the cumulative shape table SHAPE and the channel's valid history entries k, each
with a start s_k and an energy E_k. The steps and their formats are listed in this
table. Shape words are unsigned Q1.15 (32768 = 1.0), and the rounding
(v + 2^(n-1)) >>> n gives the nearest value with ties toward plus infinity.

==========================================================  ====================================
Step                                                        Format
==========================================================  ====================================
c = CORR[w - 1][15:0]                                       unsigned Q4.12
d0 = (t0 - s_k) mod 2^32, entry used if d0 < 256            32 bit unsigned
S0 = SHAPE[d0][15:0]                                        unsigned Q1.15
d1 = d0 + w, S1 = SHAPE[d1][15:0] if d1 < 256, else 32768   unsigned Q1.15
dS = S1 - S0                                                signed 17 bit
t_k = (E_k x dS + 2^14) >>> 15, and 0 if d0 >= 256          signed, exact
T = sum of t_k                                              signed, exact
D = sat24(A - T)                                            signed 24 bit, saturating
E = sat24((D x c + 2^11) >>> 12)                            signed 24 bit, saturating
EN = satu16((E x G + 2^11) >>> 12)                          unsigned 16 bit, 0 to 65535
==========================================================  ====================================

``sat24`` limits to -2^23 to 2^23 - 1, and ``satu16`` gives 0 below 0 and 65535
above it. With the restart flag set, no entry is used. The used flag of the event
(bit 58) is set if at least one entry had d0 < 256, even if its t_k is 0.

5.3 Tail History
----------------

Each channel keeps K history entries (valid, start, E), newest first. With the
restart flag set, all entries of the channel become invalid before the tails are
computed. After the arithmetic, (t0, E) replaces the oldest entry and is marked
valid. Events dropped later by a full buffer still enter the history. The history
is invalid after rst_n and after the datapath reset.

5.4 Table Access
----------------

Both table SRAMs serve the pipeline first. A ring access to a table waits for a free
SRAM cycle, and while it is pending the arbiter holds its next issue until the
access is done. Without the hold, a ring read could wait indefinitely on a
single-ported SRAM that the pipeline keeps busy. Table writes are accepted only
while every channel is disabled. The ring rules and their outcomes are given in the
Askim-DPP Interface Specification, section 6.

6. Event Buffers and Output Port
================================

6.1 Event Format
----------------

An event is 64 bits, with the fields given in this table.

=======  =========================================================================
Bits     Field
=======  =========================================================================
63       frame start, always 1
62:60    channel
59       truncated by a retrigger
58       a tail was subtracted (used)
57       events of this channel were lost before this one
56       unresolved pile-up (a second trigger within R samples)
55:48    window length minus one (len_m1)
47:32    energy EN
31:0     timestamp of the trigger sample
=======  =========================================================================

Bit 57 is the channel's lost flag ORed with the buffer's own dropped flag.

6.2 Event Buffers
-----------------

Each channel has a circular buffer of 256 events in a 256 x 64 SRAM. A full buffer
drops the event, counts it in the channel's lost counter and sets bit 57 of the next
event that it stores for that channel. When a pipeline write and an output read
meet on one buffer in one cycle, the write goes first and the read follows in the
next cycle. A_MEN is low in every cycle without an access, A_DLY is 1 and the bit
masks are all ones. SRAM read data (5.15 ns from the clock at the slow corner) is
registered at the macro pins with no logic in between.

6.3 Output Port
---------------

The output unit drains the non-empty buffers in round robin and sends each event as
four 16-bit words, one per evt_clk period (clk_core / 2). No idle word is sent
between events while any buffer holds one, so the port drains 66.5 M words/s or
16.6 M events/s, above the full-load offer of 16 M events/s. An evt_hold input
pauses the port between events, and an event once started is always sent whole,
except at rst_n. The framing, the timing, the hold and the behaviour at reset are
given in the Askim-DPP Interface Specification, section 3.

7. Clocks and Modes
===================

The clocks are mutually asynchronous except evt_clk, which is generated from
clk_core. Their periods by mode are listed in this table.

============  =============================  ===============  ==============
Clock         Source                         Period (ns)      Modes
============  =============================  ===============  ==============
clk_core      pad, southwest corner          7.518            func, bist
clk_core      same pad                       50.0             scan (shift)
adc_dclk      pad, east edge                 20.0             func, bist
ring_clk      pad, south edge                100.0            func, bist
evt_clk       output port, clk_core / 2      15.036           func, bist
============  =============================  ===============  ==============

The clock uncertainty is 225 ps for setup and 50 ps for hold on every clock. Setup
is met at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and fast
corners. The core clock has an insertion delay of at most 3.5 ns from its pad and
a skew of at most 0.6 ns.

In test mode (test_mode = 1) the adc_dclk and ring_clk domains take clk_core through
``clock_mux``, every clock gate is open while scan_en is 1, and the reset
synchronizers pass rst_n directly. The sign-off modes are ``func``, ``scan`` and
``bist``, set by case analysis on test_mode, scan_en and the BIST enable.

Clock gates are placed at two levels below the root. The unit level gates the
channel array, the pipeline with its history, buffer_ctrl with the output unit,
mbist and config_regs. Inside each channel a second level gates the front end on the
sample strobe, the integrator while a window is open or on a trigger, each
pre-trigger entry on its write, each queue entry on its push and the queue read side
on a grant. FIFO entries are gated by their write. The enable of a unit gate is
computed only from the unit's held registers or from the free-running clk_core
domain, so that it is valid while the gate is off.

8. Resets
=========

8.1 Reset Sources
-----------------

Every flip-flop has an asynchronous-assert reset. rst_n resets all three domains,
and two soft resets, written as level bits over the ring, reset parts of the
datapath. Their effect and minimum length are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 18 26 40 16

   * - Reset
     - Release
     - Clears
     - Minimum length
   * - rst_n
     - 2-flop synchronizer per domain
     - everything except the SRAM contents
     - 200 ns, with all clocks running
   * - DP_RESET (CTRL bit 1)
     - synchronizer on clk_core
     - FIFO read side, channels, arbiter, pipeline, history, buffer pointers,
       timestamp, and the output unit at the end of the event in progress
     - one ring frame (5.6 us)
   * - ADC_RESET (CTRL bit 2)
     - synchronizer on adc_dclk
     - adc_capture and the FIFO write side
     - one ring frame (5.6 us)
   * - BIST in progress
     - end of BIST with A_BIST_EN low
     - as DP_RESET
     - set by BIST

rst_n must stay asserted for at least 200 ns (two ring_clk periods) with all three
clocks running. A domain whose clock is stopped enters reset at once and leaves it
on the second rising edge of its clock after the release. After the release a ring
frame is accepted from the third rising edge of ring_clk.

A soft reset is a register level that is set by one ring frame and cleared by a
later one, so it lasts at least one frame of 56 ring_clk periods (5.6 us). The
flip-flops behind it are cleared at once by the asynchronous assertion. What takes
time is the crossing of the FIFO reset to the other side (two periods of the slower
clock, 40 ns) and the event in progress on the port (four evt_clk periods, 60 ns),
and one frame exceeds both. The datapath reset keeps the settings, the tables and the lost counters.

8.2 Reset of One Domain
-----------------------

Either FIFO side's reset clears both FIFO pointers, and each side's reset reaches
the other side through a reset synchronizer. The result of resetting one domain
alone is as follows.

* ADC_RESET alone restarts the capture and the FIFO write side. Words held in the
  FIFO are dropped, the timestamp stops and then continues, and the first word after
  the release carries the mark. Each active channel then restarts, counts its open
  window as lost and sets the restart flag of its next event. The buffers and the
  port continue.
* DP_RESET alone empties the channels, the queues, the pipeline and the buffers.
  Events that were stored but not sent are discarded. The port finishes the event in
  progress and then sends idle words. After the release the timestamp starts at 0,
  the write side restarts and the first word carries the mark.
* The ring domain and config_regs are reset only by rst_n.

No port accepts a transfer while the logic behind it is in reset. The capture side
writes no word while it or the read side is in reset, ring_load is ignored while
the ring domain or config_regs is in reset, and the event port sends 0x0000 while
the output unit is in reset.

9. Register Ring
================

The register ring is a 48-bit shift register on ring_clk, daisy-chained from
ring_din to ring_dout and shifted MSB first on each rising edge with ring_load = 0.
A frame holds the write bit [47], a 15-bit word address [46:32] and 32 bits of data
[31:0]. The host shifts 48 bits and then holds ring_load = 1 for at least 8 rising
edges, so a frame takes 56 ring_clk periods (5.6 us). The first rising edge with
ring_load = 1 executes the frame. The request crosses into clk_core as a toggle with
the frame held stable, which makes it a qualified crossing, and the acknowledge and
read data return the same way. A read returns its data in the data field of the
next frame. The frame timing, the address map and the access rules are given in the
Askim-DPP Interface Specification, sections 5 and 6.

10. Test
========

10.1 Scan
---------

Every flip-flop is a scan flip-flop (sg13g2_sdfrbp) in 16 chains of about 430
flip-flops, stitched by location after the first global placement. A chain stays
within one clock tree where it can, and a lockup latch is placed wherever it crosses
from one tree to another. The falling-edge capture registers of adc_capture head
their chains. Clock gates are sg13g2_slgcp_1 with SCE on scan_en. Scan shifts at
20 MHz through the clk_core pad, with the scan inputs on 16 of the adc_data pads and
the scan outputs on evt_data (Askim-DPP Interface Specification, section 7).

Scan capture (test_mode = 1, scan_en = 0) is not yet a sign-off mode. In a capture
cycle all three trees run on clk_core and the FIFO Gray pointers cross in both
directions on one edge, so hold between the trees is not checked. This item is
open. It is to be closed with the scan work, either by a capture mode in sign-off
timing or by test control that clocks one domain per capture.

10.2 Memory BIST
----------------

``mbist`` runs March C- on all ten SRAMs in parallel at 133 MHz:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-zero and
all-one data. It takes 10 x 256 operations plus the pipeline latency, about 2,600
core cycles (20 us). mbist owns A_BIST_EN and keeps A_MEN and A_BIST_MEN low for one
cycle before and after each change of it. One collar per SRAM registers the
broadcast controls next to its SRAM, compares the read capture register with the
expected data and keeps a sticky fail.

A start is accepted only while DP_RESET is 1 and BIST is not busy, and is refused
otherwise. An accepted start clears every channel's ENABLE, sets STALE_TABLE and
holds the datapath in reset until BIST has finished and A_BIST_EN is low again, even
if DP_RESET is cleared meanwhile. BIST overwrites both tables, so channel enables
are refused until the host reloads the tables and clears STALE_TABLE. Without these
rules, channels left enabled would run on overwritten tables, and the host could
release the datapath in the middle of BIST. BIST is also simulated on the final
netlist.

11. Power
=========

Clock gating at the unit and channel levels keeps an idle channel to about 100
registers clocked per sample, and A_MEN is low in every cycle without an access.
The three workloads and their targets are given in this table. The targets apply to
standard-cell power on the final netlist, measured by the project's power script
from the testbench's activity.

=========  ==========================================  ===============================================
Workload   Definition                                  Target
=========  ==========================================  ===============================================
Full load  all channels at 2 Mcps with pile-up         reference, and the load for IR drop
Idle       ADCs running, channels armed, no pulses     at most 15% of full load, no SRAM enable
Partial    channels 4 to 7 disabled over the ring,     at most 55% of full load
           channels 0 to 3 at full rate
=========  ==========================================  ===============================================

Static IR drop is at most 2% per core rail at 1.25 times full-load power, which is
1.6% at full load because the drop scales with current.

12. Floorplan
=============

12.1 Die Size
-------------

The die is square and set by the larger of the pad ring and a core at 53% starting
utilization. Pads are 80 um wide and 180 um deep, and corner cells are 180 um
square. The pads are assigned to the edges as in this table, which keeps the pinout
of the previous board.

=====  ==========================================================  ==========================  =====
Edge   Signal pads                                                 Supply pads                 Total
=====  ==========================================================  ==========================  =====
North  adc_data0 to adc_data3                                      VDD, VSS                    26
East   adc_dclk (north end), adc_data4 to adc_data7                VDD, VSS                    27
West   evt_data[15:0], evt_clk, evt_hold                           VDD, VSS, 3 IOVDD, 3 IOVSS  26
South  clk_core (west end), rst_n, ring_clk, ring_din, ring_load,  2 VDD, 2 VSS, IOVDD, IOVSS  14
       ring_dout, test_mode, scan_en
=====  ==========================================================  ==========================  =====

The east edge holds the most pads. Its side is computed as follows.

====================================================  ============
Item                                                  Length (um)
====================================================  ============
27 pads of 80 um                                      2,160
two corner cells of 180 um                            360
bond pad and seal ring allowance, 2 x 140 um          280
I/O fillers between abutting supply pads              about 10
die side                                              about 2,810
====================================================  ============

The core-limited size is computed below for comparison.

==================================================================  ============
Item                                                                Value
==================================================================  ============
standard cells                                                      0.65 mm2
SRAM macros (8 of 784.48 x 118.78 um, 2 of 416.64 x 118.78 um)      0.84 mm2
core at 53% utilization (1.49 / 0.53)                               2.81 mm2
core side                                                           1.68 mm
pad ring, allowance and core margin, 2 x (180 + 140 + 35) um        0.71 mm
die side                                                            about 2.4 mm
==================================================================  ============

The pad ring therefore sets the outline at about 2,810 um. The core is about
2,100 um square, with a 35 um margin inside the pad ring for the core power ring.
The SRAMs and cells then fill about 34% of the core area.

12.2 Regions
------------

The regions follow the data flow from the ADC pads on the north and east edges to
the event port on the west edge. Coordinates count from the lower left corner of
the core, as given in this table.

=================  ==============================================  ==================================
Region             Contents                                        Approximate box (um)
=================  ==============================================  ==================================
North, east bands  adc_capture next to its pads                    100 deep along each edge
Channel array      sample_fifo, channels, arbiter, timestamp       x 1,100 to 1,900, y 1,000 to 1,900
Pipeline           event_pipeline, history, both table SRAMs       x 1,100 to 1,800, y 250 to 950
Buffer column      eight 256x64 SRAMs, R0, pitch 220 um            x 20 to 805, y 270 to 1,930
Spine              buffer_ctrl, output_unit                        x 850 to 1,080, y 300 to 1,900
South              ring_if, config_regs, reset_ctrl, mbist         x 20 to 1,080, y 0 to 230
                   sequencer, clock trunk
=================  ==============================================  ==================================

Each buffer faces its pins down into the 101 um channel below it, where its write
bus, read capture register and BIST collar are placed. Horizontal signals cross the
buffer column on Metal5 over the macros and on Metal3 in the channels. The event
port leaves the spine westward through the channels.

12.3 Clock Trees
----------------

The core clock enters at the southwest pad, runs east along the south channel and
north up the spine to a root near x 1,100, y 950, and branches from there to the
unit gates. Its insertion budget at the slow corner is given in this table.

==================================  ===========
Segment                             Budget (ns)
==================================  ===========
pad                                 0.35
trunk to the root, about 2.0 mm     0.80
unit clock gate                     0.30
branch, up to 1.5 mm                0.60
channel clock gate                  0.30
leaf levels, fanout 8               0.80
total, against 3.5                  3.15
==================================  ===========

The adc_dclk tree serves only the capture bands and the FIFO write side. The data
window is centred on each edge at the pins, so every nanosecond of tree moves the
sampling point toward the hold edge, and the input pad's falling delay (about
0.74 ns at slow) exceeds its rising delay (about 0.15 ns). The capture registers
are therefore balanced to within 0.3 ns of their mean, with an insertion of at most
1.3 ns at the slow corner, and delay cells are added on the data inputs where needed
to centre the window at every corner.

12.4 Power Grid and Routing
---------------------------

The grid has a TopMetal1 and TopMetal2 core ring fed by the supply pads, TopMetal1
stripes and TopMetal2 straps over the core, Metal1 rails, and Metal5 straps across
every SRAM to its Metal4 supply pins. TopMetal2 lines wider than 5 um keep 5 um from
a neighbour that runs beside them for more than 50 um (rule TM2.bR), in straps and
rings as well. Signals and clocks route on Metal1 to Metal5.

13. Implementation and Sign-off
===============================

The flow is flat, because 31,000 cells and ten macros fit one level. Synthesis,
scan insertion, floorplan, power grid, placement, clock tree, routing and ECO are
stages of the project's Tcl flow driven by make, and each stage saves a database.
The sign-off configuration includes the locked limits. Insertion delay, skew,
utilization, the power ratios, the TopMetal2 spacing rule, clock-path slew and the
scan shift run are measured by the project's own scripts.

The reference model (package ``askim_model_pkg``) is bit-exact for channel
processing, pipeline arithmetic and event framing, and models no timing. It
computes an event's energy when its window closes, with the gain and tables in
force then. The testbench feeds it the samples that the chip delivers and compares
each channel's events in order. Its runs are listed in this table.

=================  ==========================================================================
Run                Content
=================  ==========================================================================
test=workload      full load with pile-up, event rate after a hold, lost events, power activity
test=idle          ADCs running, channels armed, no pulses, no SRAM enable
test=partial       channels 4 to 7 disabled over the ring
test=resets        every reset alone and together at minimum length, from a random state
test=bist          BIST refused in traffic, run in DP_RESET, STALE_TABLE and enable refusal
test=pileup        pulse pairs at 2, R - 1 and R samples, noisy derivative, P = 10 and R = 12
test=grants        grants between sample strobes, event by event against the model
test=overflow      port held until a buffer overflows, lost flag and counter
test=dpreset       DP_RESET at every word position of an event
test=adcreset      ADC_RESET alone in mid-traffic, events before and after the gap
test=baseline      preset, holdoff and BASELINE read-back, pulses 92 samples apart with L = 64
test=tables        table reads in traffic, writes refused while a channel is enabled
=================  ==========================================================================
