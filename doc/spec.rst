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
pads, ten SRAM macros and 42,975 standard cells after synthesis of the RTL of
release 1.2, which releases 1.3 and 1.4 keep (section 13.3). It is configured and tested over a serial register ring on its own
clock.

The sizing parameter is ``TAIL_DEPTH`` (K), the number of earlier events that the
pipeline keeps per channel. The RTL supports 1 to 3. The chip is built with K = 1,
the smallest value and the one nearest the first size estimate of 31,000 cells.
That estimate is replaced by the measured size of 40,819 cells (section 2).

2. Data Flow
============

Samples enter on the returned ADC clock, cross into the core clock through one
FIFO, and are processed at 133 MHz from then on. The units are listed below in
data-flow order. Their cell counts come from ``make cells`` on the RTL of release
1.2 at K = 1, a synthesis that keeps every module but still optimises logic across
module borders. It gives 43,435 cells in all, 1.1% more than the flat build of
42,975 cells from which the chip is made.

=================================  ===================  ==============================================  ===========
Unit (module)                      Clock                Function                                        Cells
=================================  ===================  ==============================================  ===========
``adc_capture``                    adc_dclk             DDR capture of 48 pins, lane state, assembly            794
``sample_fifo``                    adc_dclk, clk_core   8-deep FIFO of 96-bit words, Gray pointers            2,308
``channel`` (8)                    clk_core             baseline, trigger, pre-trigger, window, queue     8 x 2,375
``event_arbiter``                  clk_core             round robin over the channel queues                     689
``event_pipeline``                 clk_core             correction, tail subtraction, gain, history           9,998
``buffer_ctrl``                    clk_core             eight circular event buffers in SRAM                  3,079
``output_unit``                    clk_core             buffer drain, serializer, evt_clk, hold                 805
``ring_if``, ``config_regs``       ring_clk, clk_core   register ring, settings, tables, counters             4,950
``mbist``                          clk_core             March C- sequencer                                      189
``reset_ctrl``, ``clock_ctrl``     all                  reset synchronizers, test muxes, unit gates              62
``askim_core``                     all                  logic left between the units by synthesis             1,466
``askim_chip``                     all                  75 signal pads and scan output multiplexers              95
=================================  ===================  ==============================================  ===========

The channels and the event pipeline hold 28,998 of these cells, against 18,500 in
the first estimate. Each channel has 692 registers, mostly its 16-entry
pre-trigger buffer and its 4-entry event queue, and the pipeline has 1,807.
units-1 counted 44,133 cells by unit on the frozen RTL of c437334, and the RTL of
release 1.0 gave 41,637, with 385 cells in adc_capture and 977 in sample_fifo. The
counts are repeated with ``make cells`` after any change to the RTL.

The BIST collars are counted with the units that own their SRAMs. SRAMs, clock
gates, synchronizers and clock muxes are instantiated through the wrappers
``sram_256x64``, ``sram_256x32``, ``clock_gate``, ``sync_cell``, ``reset_sync`` and
``clock_mux``.

The flat netlists at each value of K are compared in this table. All cells leave
out the SRAMs and the unconnected supply pads, and logic cells also leave out
buffers, ties and the 75 signal pads.

=====  ==========  ===========  =========  =========
K      Run         Logic cells  All cells  Registers
=====  ==========  ===========  =========  =========
1      synth-k1    41,197       43,032     10,955
2      synth-k2    42,758       44,658     11,183
3      synth-k3    44,713       47,088     11,581
=====  ==========  ===========  =========  =========

These runs precede the RTL freeze. The frozen RTL, synthesized at K = 1 for the
power-2 run, gives 41,161 logic cells, 43,042 cells in all and 10,732 registers,
with 253 clock gates against 221 before. The difference comes from the gated
register banks and the shared sample time (sections 3.2 and 11.1). The RTL of
power-4 gives 39,337 logic cells, 40,798 cells in all and 10,743 registers, with
331 clock gates, because the pipeline and buffer banks hold fewer enable
multiplexers behind their own gates (section 11.1). Release 1.0, which adds the
test-mode source of the rising-edge ADC capture registers (section 10.1), gives
39,418 logic cells, 40,819 cells in all and 10,743 registers (signoff-2). Release
1.1 gates the ADC pin registers, the FIFO lanes and the test clock inputs (section
11.1) and gives 40,667 logic cells, 42,395 cells in all and 10,743 registers, with
413 clock gates (signoff-3). The 64 lane compares of the FIFO take most of the
1,576 new cells. Release 1.2 adds the lane state of the ADC inputs, the pin gates
and the channels' read strobes and selects (section 3.3) and gives 40,955 logic
cells, 42,975 cells in all and 10,760 registers, with 414 clock gates (signoff-4).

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
are Gray coded and cross through 2-flop synchronizers. Each entry is clocked only
on its own write, and each 12-bit channel lane of it only when the written lane
differs from the one held. Entries are reset only by the read side, so that an ADC
reset never corrupts the word being delivered.

The read side runs on clk_core and pops a word whenever one is available. Every pop
gives each open channel a one-cycle sample strobe with the word and its mark bit.
Words arrive every 2.66 core cycles on average, and strobes can come in consecutive
cycles after a backlog. A channel is open while it is active (ENABLE and RUN) and in
the cycle of a ring request, which is the cycle before a write takes effect. The
strobes and the read select lines of a channel that is not open are held at 0, so
they stop with the channel, and every strobe that a channel takes comes with the
entry under the shared read index.

The depth is set by the time an entry takes to return to the write side as free,
not by the rates, because the reader is 2.66 times faster than the writer. A write
moves the write pointer at an adc_dclk edge. The read side sees it through its
synchronizer at the second clk_core edge and pops the word at the third, at most
22.6 ns later. The new read pointer then passes the two flops of the other
synchronizer on adc_dclk, and the entry can be written again at the fourth adc_dclk
edge after its own write (80 ns). The write side therefore finds at most 3 entries
in use when it writes, or 4 if a synchronizer flop takes one cycle more to
resolve. With 4 entries, the next power of two below, the second case would
refuse a word, so the depth stays 8 and keeps 4 entries in hand. A smaller depth
would save area but no switching power, because every write clocks one entry
whatever the depth.

The timestamp counts the words delivered since the last datapath reset, starts at 0
and wraps at 2^32, and the time of a sample is its value for that word. The count
therefore stops while the ADC side is in reset. The host reads it as TIMESTAMP. The
channels need a sample's time two cycles after its strobe, when the count has moved
on by one word, or by two if the next strobe followed at once. ``sample_fifo``
corrects for this and gives one shared output (``rd_step_timestamp``) that holds the
time of the word strobed two cycles earlier. Every channel takes its trigger time
from this output in its third stage (section 4.4) and keeps no copy of its own.

The first word after the release of the ADC-domain reset holds the sample whose high
half arrives at the first rising edge of adc_dclk after the release. The write side
starts one adc_dclk cycle after its own reset is released, and it writes only after
it has seen the read side out of reset through its synchronizer. The mark bit is
set on the first word written after every restart of the write side (release of
rst_n, release of the ADC soft reset, or a restart that follows a reset of the read
side). A word refused because the FIFO is full is dropped and the next word written
carries the mark. This cannot happen with a 50 MHz writer and a 133 MHz reader.

3.3 Lanes of Inactive Channels
------------------------------

A channel is active while its ENABLE and RUN are both 1. The ADC lanes of a channel
that is not active are closed: its six pins are blocked to 0 by AND cells right
behind their pads, so its pin registers, compare logic, word lane and FIFO entry
lanes load 0 once and then stop. Its read port in the FIFO (section 3.2) stops too.

Every frame opens the lanes of all channels before it can make a channel active.
A flag in the ring domain is set at every rising edge of ring_clk with ring_load =
0 and is cleared at a later edge with ring_load = 1 once the frame has been
executed and its acknowledge has been seen. The flag crosses into clk_core and from
there into adc_dclk, each time through a 2-flop synchronizer. In the ADC domain the
lanes of every channel are open while the synchronized flag or either of its two
delayed copies is 1. At the edge after the synchronized flag falls, the channel
state (RUN and ENABLE of each channel) is taken into an ADC-domain register, and the
lanes of each channel follow that register. The state changes only at a ring write,
which comes after the flag has been set and before it is cleared, so it is stable
when it is taken. The lane
state has a reset synchronizer of its own on adc_dclk, which rst_n resets and the
ADC soft reset does not, so an active channel's lanes are open at the first edge
after an ADC_RESET or DP_RESET ends. In test mode every lane is open.

The first word that a channel takes after becoming active must be fresh, that is
captured at the pins with its lanes open. The timing of this is given in this
table, with clk_core at 7.52 ns, adc_dclk at 20 ns and ring_clk at 100 ns, and with
one extra period for each synchronizer flop that resolves late. Times are from the
first shift edge s of the frame that writes ENABLE or RUN, and k is the number of
shift edges from s to the execute edge x.

=========================================================  ==========================
Event                                                      Time
=========================================================  ==========================
Flag set                                                   s
Flag seen in clk_core (2 flops, 3 edges at most)           at most s + 22.6 ns
Flag seen in adc_dclk, pins open (edge e)                  at most s + 82.6 ns
Execute edge x                                             s + 100 k ns
Write takes effect, channel active (edge a)                at least x + 20.5 ns
=========================================================  ==========================

The write takes effect at the fourth clk_core edge after the request toggle reaches
the synchronizer (synchronizer, request pulse, write). The 20.5 ns allow 2 ns for
the core clock's later insertion (2.8 to 3.3 ns against 1.0 ns for ring_clk). The
channel takes the words whose strobe follows a, and each of these was written into
the FIFO at most 30.1 ns before its pop (pointer synchronizer with one late flop,
and the pop). It was assembled in the word register one adc_dclk period before that
write (section 3.1), and its high half was captured one period earlier still, at r
>= a - 70.1 ns. A word is fresh if its high half is captured at least one adc_dclk
period after e, because the pins open just after e and the high half at e itself is
still blocked. This needs a - 70.1 >= e + 20, so a - s >= 172.7 ns. With a - s >=
100 k + 20.5 ns, k = 2 gives 220.5 ns and 47.8 ns to spare, and k = 1 gives 120.5
ns, which is not enough. A frame that makes a channel active therefore needs at
least two shift edges after the later of the previous execute edge and the release
of rst_n. Every frame of the Askim-DPP Interface Specification (section 5.2) has 48,
so the lanes of every channel are open about 4.7 us before any channel becomes
active. The clock insertion delays after e (the capture branches and the pin gates)
are below 5 ns and come out of the spare time.

A channel's lanes close only after its state has been taken. The flag falls at least
two ring_clk periods after the acknowledge left clk_core, which is after the write.
The state is taken at the edge after the synchronized flag falls, and the second
delayed copy keeps the lanes open for one edge more. The next write needs a new
frame, whose first shift edge sets the flag again at least two ring_clk periods
ahead. A channel that becomes active at the end of BIST (ENABLE written during BIST,
after STALE_TABLE has been cleared) has had its lanes open since that write, because
the lanes follow ENABLE and RUN and not the datapath reset.

adc_dclk must run while a channel is active or is being made active. If it stops
during the frame that makes a channel active, the ADC domain does not see the flag
fall, and the channel's lanes stay closed until the end of a later frame.

4. Channel Processing
=====================

4.1 Settings
------------

A channel is active while the global RUN bit and its own ENABLE bit are both 1. It
processes a sample only if it is active both in the cycle of the sample strobe and
in the cycle after it. An inactive channel ignores samples and marks, and its
baseline holds its value. The settings below are written only while the channel is
inactive (ENABLE or RUN at 0), except the gain, which can be changed at any time
and applies to events issued after the write. The outcome of a write to another
setting while the channel is active is given in the Askim-DPP Interface
Specification, section 6.2.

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
   the sample.
2. The restored sample is y = x - base[19:8], a signed 13-bit value (-4095 to
   4095). It uses the baseline from before this sample's update.
3. If the holdoff counter is 0 and the sample does not trigger (step 4), the
   baseline is updated (section 4.3).
4. The derivative d[n] = y[n] - y[n-2] (signed 14 bit) is evaluated against the
   trigger rule (section 4.4).
5. The pre-trigger buffer delays y by P samples: yd[n] = y[n - P], and yd[n] = y[n]
   for P = 0.
6. The window rules (section 4.4) are applied with yd[n].
7. The holdoff counter is loaded with H if this sample's trigger opened or
   restarted a window. Otherwise it is decremented by one if it is not 0.

A triggering sample, including one that only marks unresolved pile-up, never
updates the baseline, whatever the holdoff count.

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
marks unresolved pile-up does not load it. At a restart the counter is loaded
before the first sample, so that sample and the next H - 1 are held. With H = 0 the
baseline follows every sample except those that trigger.

``base`` is loaded with {BASE_PRESET, 8'b0} in the first clk_core cycle after the
datapath reset ends (rst_n included) and in the cycle in which the channel becomes
active, so BASELINE reads the preset at once. Together with the holdoff, which also
starts at a restart, the preset lets a channel start at full rate from a known
baseline. At 2 Mcps and H = 256 the filter would otherwise update so rarely that it
takes most of a second to settle. The host can read the tracked value (BASELINE)
before a reset and write it back as the preset.

4.4 Trigger and Window
----------------------

The channel is armed after a restart. While armed, a sample with d[n] >= THRESHOLD
is a trigger and disarms the channel. While disarmed, the channel re-arms on the
first sample with d[n] < THRESHOLD - HYSTERESIS. Both compares are signed, with the
threshold zero-extended and the re-arm level allowed to go negative. A sample that
re-arms the channel cannot trigger, so two triggers are at least two samples apart.

For the first max(2, P) samples after a restart, triggers are blocked and the armed
state does not change. The blocked samples start with the marked sample, or with
the first sample after the channel becomes active. They still fill the derivative
history and the pre-trigger buffer and still update the baseline. The block ensures
that a trigger never uses y[n-2] or y[n-P] from before the restart.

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

The window start is t0 = trigger time - P (mod 2^32). The channel accepts a sample
in every clk_core cycle, because strobes can come in consecutive cycles. The trigger
and window decision is registered at the second clk_core edge after the strobe
cycle. The accumulator, the trigger time and the queue push follow at the third, and
the trigger time is loaded from the shared sample time of section 3.2. The retrigger
decision with the window state, and the accumulator add with its restart
multiplexer, each complete within one clk_core cycle.

4.5 Restart
-----------

A restart happens on a word with the mark bit and when the channel becomes active
(ENABLE or RUN rising). It takes effect before the marked sample, or before the
first sample that the channel processes after becoming active. A channel that is
active when the datapath reset ends behaves as one that has just become active. On
a restart the channel does the following.

* It drops its open window. At a mark, the window counts as lost.
* It clears the trigger block count and arms.
* It loads the holdoff counter with H.
* It sets the restart flag of its next stored event, which makes the pipeline
  discard that channel's tail history before using it.
* On becoming active, it also loads the baseline from BASE_PRESET.

The derivative history is not cleared. Triggers are blocked for at least two
samples after a restart, and these refill it before any trigger can use it.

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
pre              4      P when the window closes
trig             32     timestamp of the trigger sample
integral         22     acc, signed
===============  =====  ====================================================

The lost counter of a channel is 16 bits and saturates. It counts windows dropped
by a full queue, windows dropped at a mark and events dropped by a full buffer, one
per dropped item. A window dropped by the channel and an event dropped by the
buffer in the same cycle add 2. The counter keeps its value over the datapath reset
and is cleared by rst_n and by a ring write.

5. Event Pipeline
=================

5.1 Arbitration and Throughput
------------------------------

The arbiter issues at most one event every II = 2K core cycles. It grants in round
robin over the channels that have a queued event and none in flight, where in flight
means issued with the history not yet written back. The round robin starts at
channel 0 after rst_n and after the datapath reset. The history of a channel is
therefore read and written by one event at a time, and no bypass exists. The pop of
the granted queue is clocked by its own gate, enabled by the grant, because most
grants fall in cycles without a sample strobe.

An event reaches the buffers 13 + 2K cycles after it is issued, and one channel can
be issued again 14 + 2K cycles after its previous issue. At K = 1 these are 15 and
16 cycles, which gives one channel up to 8.3 M events/s against its own offer of
2 Mcps.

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

The output port drains 16.6 M events/s (section 6.3), so the port and not the
pipeline limits a sustained backlog.

5.2 Arithmetic
--------------

For an event with integral A, window length w = len_m1 + 1 and start
t0 = trig - pre, the pipeline uses the channel's gain G, the correction table CORR,
the cumulative shape table SHAPE and the channel's valid history entries k, each
with a start s_k and an energy E_k. The gain is sampled when the event is issued.
The steps and their formats are listed in this table. Shape words are unsigned
Q1.15 (32768 = 1.0), and the rounding (v + 2^(n-1)) >>> n gives the nearest value
with ties toward plus infinity.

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
(bit 58) is set if at least one valid entry had d0 < 256, even if its dS or t_k
is 0.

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
access is done. The access is done 4 core cycles after it gets its SRAM cycle.
Without the hold, a ring read could wait indefinitely on a single-ported SRAM that
the pipeline keeps busy. Table writes are accepted only while every channel is
disabled. The ring rules and their outcomes are given in the Askim-DPP Interface
Specification, section 6.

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

Each channel has a circular buffer of 256 events in a 256 x 64 SRAM. An event
fetched by the output unit has left its buffer and freed its slot, so a held port
keeps 256 events in each buffer and one more fetched in the output unit. A full
buffer drops the event, counts it in the channel's lost counter and sets bit 57 of the next
event that it stores for that channel. The outcomes where a write and a read meet on
one buffer are given in the Askim-DPP Interface Specification, section 6.2. A_MEN is
low in every cycle without an access, A_DLY is 1 and the bit masks are all ones.
SRAM read data (5.15 ns from the clock at the slow corner) is loaded into a read
capture register at the macro pins in every cycle of the buffer clock, with no logic
in between.

6.3 Output Port
---------------

The output unit drains the non-empty buffers in round robin and sends each event as
four 16-bit words, one per evt_clk period (clk_core / 2). It fetches the next event
while the current one is sent, so no idle word is sent between events while any
buffer holds one. The port then drains one event every 8 clk_core cycles, which is
16.627 M events/s (measured in the output unit's testbench), above the full-load
offer of 16 M events/s. An evt_hold input pauses the port between events, and an
event once started is always sent whole, except at rst_n. The framing, the timing,
the hold and the behaviour at reset are given in the Askim-DPP Interface
Specification, section 3.

7. Clocks and Modes
===================

The clocks are mutually asynchronous except evt_clk, which is generated from
clk_core. Their periods by mode are listed in this table.

============  =============================  ===============  ==============
Clock         Source                         Period (ns)      Modes
============  =============================  ===============  ==============
clk_core      pad, southwest corner          7.518            func, bist
clk_core      same pad                       50.0             scan (shift), capture
adc_dclk      pad, east edge                 20.0             func, bist
ring_clk      pad, south edge                100.0            func, bist
evt_clk       output port, clk_core / 2      15.036           func, bist
============  =============================  ===============  ==============

The clock uncertainty is 225 ps for setup and 50 ps for hold on every clock. Setup
is met at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and fast
corners. The core clock has an insertion delay of at most 3.5 ns from its pad and
a skew of at most 0.6 ns.

The evt_data registers run on every clk_core edge, although they change only where
evt_clk falls. The timer therefore also checks their hold against the rising edge
of evt_clk that coincides with a clk_core edge. A hold multicycle of one clk_core
period moves that check to the real launch edge, because the registers load only
at the falling edges of evt_clk. The constraints set it as
``set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to [get_ports evt_data*]``.

In test mode (test_mode = 1) the adc_dclk and ring_clk domains take clk_core
through a clock gate and ``clock_mux``, every clock gate is open while scan_en is
1, and the reset synchronizers pass rst_n directly. DP_RESET and ADC_RESET have no
effect in test mode. The sign-off modes are ``func``, ``scan``, ``capture`` and
``bist``, set by case analysis on test_mode, scan_en and the BIST enable. The clock
gates are described in section 11.1.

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
     - 3 clk_core cycles after the bit clears
     - FIFO read side, channels, arbiter, pipeline, history, buffer pointers,
       timestamp, and the output unit at the end of the event in progress
     - one ring frame (5.6 us)
   * - ADC_RESET (CTRL bit 2)
     - synchronizer on adc_dclk
     - adc_capture and the FIFO write side
     - one ring frame (5.6 us)
   * - BIST in progress
     - 3 clk_core cycles after BIST has finished with A_BIST_EN low
     - as DP_RESET
     - set by BIST

DP_RESET and BIST busy are merged in one clk_core register ahead of a 2-flop
synchronizer, which gives the release of 3 cycles. The ADC domain has a second
synchronizer of rst_n alone for the lane state of section 3.3, which the ADC soft
reset does not reset.

rst_n must stay asserted for at least 200 ns (two ring_clk periods) with all three
clocks running. A domain whose clock is stopped enters reset at once and leaves it
on the second rising edge of its clock after the release. After the release a ring
frame is accepted from the third rising edge of ring_clk.

A soft reset is a register level that is set by one ring frame and cleared by a
later one, so it lasts at least one frame of 56 ring_clk periods (5.6 us). The
flip-flops behind it are cleared at once by the asynchronous assertion. What takes
time is the crossing of the FIFO reset to the other side (two periods of the slower
clock, 40 ns) and the event in progress on the port (four evt_clk periods, 60 ns),
and one frame exceeds both. The datapath reset keeps the settings, the tables and
the lost counters.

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

The reset from the other FIFO side clears the pointers asynchronously. If it
arrives within a few picoseconds of a clock edge, one stray or missed sample strobe
can result in that cycle. The marked word after the release restarts every active
channel in either case.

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

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq) with SCE on scan_en. Clock
gates are sg13g2_slgcp_1 with SCE on scan_en. Scan shifts at 20 MHz through the
clk_core pad, with the scan inputs on 16 of the adc_data pads and the scan outputs
on evt_data. The chain pins and lengths are given in the Askim-DPP Interface
Specification, section 7.1.

The flops are stitched by location after global placement into 16 chains, with 673
flops in chains 0 to 7 and 672 in chains 8 to 15. Each clock tree is ordered along
a serpentine of 30 um bands, and the trees follow one another in the order of this
table before the sequence is cut into chains.

===================================  =====  ====================================
Group                                Flops  Chains
===================================  =====  ====================================
adc_dclk, falling-edge capture       48     head of chain 0
adc_dclk, rising edge                954    rest of chain 0, first 329 of chain 1
clk_core                             9,654  rest of chain 1, chains 2 to 14,
                                            first 568 of chain 15
ring_clk                             104    end of chain 15
===================================  =====  ====================================

The chain lengths and group sizes above come from the stitch of release 1.2, which
holds 10,760 flops (signoff-4), 17 more than release 1.1 for the lane state of
section 3.3. Each scan
input reaches its chain through an AND with scan_en, so that the ADC data on those
pins does not toggle the chain heads' wires in functional mode.

Only chains 1 and 15 cross from one tree to another, and each crossing has a lockup
latch (sg13g2_dllrq_1) clocked by the launching flop's clock. These are
``scan_lockup_0`` in chain 1, from the ADC tree into the core tree after flop 316,
and ``scan_lockup_1`` in chain 15, from the core tree into the ring tree after flop
581. No chain, and no segment ahead of a lockup latch, ends on the first flop of a
synchronizer. Each chain head takes its adc_data pad through a buffer of its own
(``scan_in_buffer_0`` to ``scan_in_buffer_15``) at the core edge. Each evt_data pad
is driven through a 2:1 multiplexer (``scan_out_mux_0`` to ``scan_out_mux_15``,
sg13g2_mux2_1) that selects the chain end while test_mode is 1.

A capture cycle (test_mode = 1, scan_en = 0) takes one clk_core pulse at the shift
rate, and the tester holds rst_n high from the first shift cycle to the last unload
cycle. All three trees then run on clk_core, so the FIFO pointers and words and the
ring toggles, frame and read data become single-clock paths between trees of
different insertion. The ``capture`` sign-off mode times these paths with the
tester timing of the shift mode on every port (inputs 1.0 to 10.0 ns and outputs
-1.0 to 10.0 ns after the clk_core edge at the pins). The reset synchronizers are
bypassed and the soft resets are masked, so no reset path is timed in capture. The
layout flow repairs hold in this mode together with the func and scan modes at both
corners. The trees are not balanced for capture, and no test control clocks one
domain at a time.

The tester may change an adc_data pin 1.0 ns after the edge at the pins, while the
capture clock reaches the ADC capture registers about 3.4 ns after it at the slow
corner, through the core trunk, the ADC test mux and the ADC tree. The falling-edge
half captures half a period later and keeps 25 ns of hold. The rising-edge half
(``high_half``) is therefore loaded from the falling-edge half while test_mode is 1,
so no capture path starts at a pin on the rising edge. The pins reach the
rising-edge half only in the func and bist modes, and a capture cycle tests them
through the falling-edge half.

The scan shift simulation also loads a random state, takes one capture clock with
scan_en at 0 and unloads the chains. Every unloaded bit must equal the RTL forced to
the same state and taken through the same clock.

10.2 Memory BIST
----------------

``mbist`` runs March C- on all ten SRAMs in parallel at 133 MHz:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-zero and
all-one data. BIST_DONE is set 2,568 core cycles (19.3 us) after the accepted
start, which covers 2,560 operations and 8 cycles for the idle cycles and the last
compare. mbist owns A_BIST_EN and keeps A_MEN and A_BIST_MEN low for exactly one
cycle before and one cycle after each change of it. One collar per SRAM registers
the broadcast controls next to its SRAM and compares every bit of each BIST read in
the read capture register with the expected data. Its fail flag is sticky until the next
start clears it.

A failing SRAM does not stop BIST. Every SRAM runs the whole sequence, and BIST_DONE
is set in the same cycle whether or not a compare has failed. A collar sets its flag
at the first failing compare, so a bit of BIST_RESULT can read 1 while BIST_BUSY is
still 1. The result is complete only once BIST_DONE is 1.

A start is accepted only while DP_RESET is 1 and BIST is not busy, and is refused
otherwise. An accepted start clears every channel's ENABLE, sets STALE_TABLE and
holds the datapath in reset until BIST has finished and A_BIST_EN is low again, even
if DP_RESET is cleared meanwhile. BIST overwrites both tables, so channel enables
are refused until the host reloads the tables and clears STALE_TABLE. Without these
rules, channels left enabled would run on overwritten tables, and the host could
release the datapath in the middle of BIST. BIST is also simulated on the final
netlist, both passing and with stuck cells in the SRAMs.

11. Power
=========

11.1 Clock Gating
-----------------

Every register bank that can hold its value for many cycles is behind a
``clock_gate``, which is opened by the condition that loads the bank and is open
while scan_en is 1. The enable of a unit gate is computed only from the unit's held
registers or from the free-running clk_core domain, so that it is valid while the
gate is off.

The gates are placed at up to three levels below the root of each tree. The first
level contains the unit gates and the gates of the units that run on the
free-running clk_core or on adc_dclk. These are listed in this table.

============================  ==================================  ================================================
Unit                          Bank (registers)                    Gate opens on
============================  ==================================  ================================================
channel n (unit gate, 8)      channel n                           a wake-up of channel n (below)
event_pipeline (unit gate)    pipeline and tail history           an issue, an event in flight, a table access
                                                                  or BIST
buffer_ctrl (unit gate)       buffers, collars, read capture      an event to store or read, or BIST
mbist (unit gate)             sequencer                           BIST running or a start
config_regs (unit gate)       settings, tables, counters          a ring request, a loss, or its own activity
clock_ctrl (2)                test inputs of the ADC and ring     test mode
                              clock muxes
adc_capture                   rising-edge pins of each channel    pins that differ from the value held (in test
                              (6)                                 mode, the falling-edge half)
adc_capture                   falling-edge pins of each channel   pins that differ from the value held
                              (6), on the inverted adc_dclk
adc_capture                   each channel lane of the word (12)  a sample that differs from the one held
adc_capture                   channel state of the lanes (8)      the end of a ring frame (section 3.3)
sample_fifo                   mark bit of each entry (1)          its write
sample_fifo                   each channel lane of an entry (12)  its write, with a lane that differs from the
                                                                  one held
sample_fifo                   timestamp, low 4 bits               a strobe
sample_fifo                   timestamp, high 28 bits             a strobe that carries into bit 4
event_arbiter                 issue registers (76)                an issue
event_arbiter                 grant and spacing control (18)      an issue, a grant, a spacing count or a retire
output_unit                   held event (64)                     read data from the buffers
output_unit                   word registers (66)                 a word boundary that sends a word or ends an
                                                                  event
output_unit                   fetch state (11)                    a non-empty buffer, a read, a reset or a start
ring_if                       read data (32)                      a response from the core
============================  ==================================  ================================================

Each channel has its own unit gate at the root of its tree, so a disabled or
settled channel stops there. The gate opens on any of these conditions:

- a strobe whose sample or mark differs from the one held (the input gate below),
- a settings write over the ring, to any register,
- a sample taken in the cycle after its strobe while recheck is set,
- an enable change, and the fresh, restart, window and step flags,
- a lost pulse, or a grant of the arbiter.

The recheck register sits on the channel clock. A load of the input, baseline,
history, decision or mode bank and any settings write set it, and a taken sample
that loads none of them clears it. A taken sample that finds recheck clear meets
the same registers, settings and sample as the last one, so it cannot load these
banks either, and the other banks load only on the flags, lost pulses and grants
that open the unit gate themselves. in_valid is no register of its own. It is the
FIFO strobe of the cycle before (``rd_step_valid``) with the channel enable of the
cycle before (enabled_q), which is the value the register had.

The second level contains the gates inside each channel, below its unit gate.
They are listed in this table.

============================  ==================================  ================================================
Stage                         Bank (registers)                    Gate opens on
============================  ==================================  ================================================
input                         sample and mark (13)                a strobe whose sample or mark differs from the
                                                                  one held
baseline                      base (20)                           a preset, or an update that changes it
history                       last restored sample, derivative    a sample that differs, a blocked sample, or
                              levels, write pointer, repeat       fewer than 16 equal samples in a row
                              count (51)
decision                      armed, counters, window state,      a blocked or disarmed channel, a sample above
                              step registers (51)                 the threshold, an open window or a running
                                                                  holdoff
mode                          enable, restart and window          any of these flags set, an enable change, or a
                              flags (5)                           decision load
integrator                    accumulator (22)                    a step that opens or extends a window
trigger time                  time of the window's trigger (32)   a step that opens a window
queue                         each entry (70)                     its push
queue write side              write pointer, loss and restart     a step, or a lost pulse
                              flags (6)
queue read side               read pointer (3)                    a grant
============================  ==================================  ================================================

The third level holds the 16 pre-trigger entries of each channel (13 bits each).
Their gates are clocked from the history gate and opened by the entry's write, so
their clock pins stop whenever the history is held.

After 16 equal samples every pre-trigger entry holds the same value. A further equal
sample then leaves the entries, the write pointer and the derivative history
unchanged, and the write pointer resumes from where it stopped. An armed channel
without pulses and with a steady input therefore stops its unit gate one sample
after the input settles, and clocks nothing until the input moves or a setting is
written. A sample that differs from the one before clocks the input (13), the
history (51) and one pre-trigger entry (13), and the baseline (20) if its update
changes it, so at most 98 registers. A disabled channel clocks nothing but the
recheck register in the cycle of a settings write.

The ADC side follows the same rule. Each 6-bit half of a channel at the pins, each
lane of the word and each lane of a FIFO entry loads only when its new value
differs from the one held. The lane gates of a FIFO entry are clocked from the gate
of that entry. With steady inputs an adc_dclk cycle therefore clocks only the mark
bit of the entry written and the 26 registers on the ungated clock: the FIFO write
pointer and its two start flags, the read pointer synchronizer, the three reset
synchronizers of the domain, the two start registers of the word, and the frame
flag's synchronizer and its two delayed copies (section 3.3).

A channel that is not active has its pins blocked to 0 by an AND cell behind each
pad (section 3.3), so its pin gates, word lane gate and FIFO lane gates stay shut
whatever its pins carry. The channel state register of the lanes has a gate of its
own, which opens at the edge after the frame flag falls in the ADC domain.

The pin gates take their enables from the pins through the AND cells, and the gate
latch closes at the edge. An enable therefore has only the time for which the pins
are valid before the edge (section 12.4), plus the clock insertion of its gate, to
settle, and each is kept to the AND cell and a 6-bit XOR and OR. A pin gate, its
AND cells and its registers count as capture registers for the tree budget of
section 12.4.

The core clock reaches the test inputs of the ADC and ring clock muxes through a
gate of its own, which test_mode opens, so it does not toggle them in the func and
bist modes.

The pipeline and buffer_ctrl have gates inside their unit clocks, which are listed
in this table (h is the hop number, II = 2 x TAIL_DEPTH).

==============  ===================================================  ===============================================
Unit            Bank                                                 Gate opens on
==============  ===================================================  ===============================================
event_pipeline  start_q, restart_q, hop 0 of the event fields        issue_valid
event_pipeline  hop h of info, integral and gain                     stage h x II
event_pipeline  distance registers, hop h of used                    stage 1 + h x II
event_pipeline  hop h of the correction word                         stage 3 + h x II
event_pipeline  lane, first shape, delta, products, round, sum       their tail step
event_pipeline  difference, scaled products, energy, gain products,  their stage
                out_event
event_pipeline  history of each channel                              the shift or energy write of that channel
event_pipeline  table write, select, address and data                a new table request
event_pipeline  table_rdata                                          a table read being answered
event_pipeline  shape_addr_q, corr_addr_q                            an access to that table
event_pipeline  shape and correction read capture (32 each)          a read at the macro in the cycle before
event_pipeline  both BIST collars                                    bist_en, bist_clear and four cycles after
buffer_ctrl     pointers, flags and access registers, per buffer     a write or read request to that buffer, or an
                (33)                                                 access or drop pulse to end
buffer_ctrl     write_data (64)                                      wr_valid
buffer_ctrl     read capture, per buffer (64)                        a functional or BIST read of that buffer at
                                                                     the macro in the cycle before
buffer_ctrl     eight BIST collars                                   bist_en, bist_clear, a collar BIST enable and
                                                                     the three cycles to the last compare
==============  ===================================================  ===============================================

A macro output changes only at a clock edge with its memory and read enables high
(or their BIST counterparts while A_BIST_EN is high), so a read capture register
that loads only in the cycle after such a read holds the same data at every use.
After reset a capture register holds zero until its first read. The stage valid
chain, the SRAM enable registers, retire, out_valid, the BIST counters and the read
response registers of buffer_ctrl stay on the unit clock. A_MEN is low in every
cycle without an access.

11.2 Workloads and Results
--------------------------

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

The measured power at the typical corner is given in this table, with the ratio to
full load in parentheses. power-1 measured the route-1 layout with extracted
parasitics, and the stitched netlist of the same RTL with wires estimated from
placement. power-2 measured a stitched netlist of the frozen RTL in the same way.

==========  ==========================  ==========================  ==========================
Workload    power-1, route-1 (mW)       power-1, stitched (mW)      power-2, stitched (mW)
==========  ==========================  ==========================  ==========================
Full load   32.61                       18.43                       16.29
Idle        12.66 (38.8%)               8.40 (45.6%)                2.17 (13.3%)
Partial     22.74 (69.7%)               13.22 (71.8%)               11.00 (67.5%)
==========  ==========================  ==========================  ==========================

The idle ratio of the frozen RTL met its target on the stitched netlist, but not
on the final layout of signoff-1, which gave 4.54 of 29.14 mW (15.6%) in idle and
19.22 mW (66.0%) in the partial run.

The power of each release is measured on the final netlist of its sign-off run with
the extracted parasitics (SPEF). Each workload is a testbench run (test=workload,
idle and partial, seed 1) simulated on the final netlist without cell delays, and
its activity is dumped as VCD over the window of that run in which the stated load
is applied (56.6 us for full load, 37.4 us for idle and 25.0 us for partial). Power
is computed at the typical corner (1.20 V, 25 C) by the project's power script, and
standard-cell power is the sum of the sequential, combinational and clock groups.
The clock group holds the clock tree buffers and the clock gates, while register
clock pins count as sequential. SRAMs and pads are shown apart and are not part of
the ratios. The parasitics are those of the layout whose metal fill is taken as
grounded metal (section 12.6). The results of release 1.4 (signoff-6) are given in
this table.

==========  ==========  =============  ==========  ======  ========  ======  =====  =======  ======
Workload    Sequential  Combinational  Clock tree  Gates   Cells     SRAMs   Pads   Ratio    Target
            (mW)        (mW)           (mW)        (mW)    (mW)      (mW)    (mW)
==========  ==========  =============  ==========  ======  ========  ======  =====  =======  ======
Full load   8.50        3.59           5.98        0.92    18.98     0.44    30.21  100%
Idle        0.64        0.68           1.24        0.15    2.71      0.002   9.60   14.3%    15%
Partial     4.38        1.77           3.70        0.52    10.37     0.14    23.31  54.6%    55%
==========  ==========  =============  ==========  ======  ========  ======  =====  =======  ======

Both targets are met, idle with 0.139 mW and partial with 0.072 mW to spare. The
clock trees of release 1.4 (section 12.4) take 0.9 mW more at full load than those
of release 1.3, which gave 18.10 mW at full load, 2.65 mW in idle (14.7%) and
9.89 mW in the partial run (54.6%) with the same fill rule (signoff-5). Most of the
rise lies in branches that run in the partial workload too, so the partial ratio
stays where it was (trees-2, section 7). Release 1.2 without fill gave 17.72, 2.58
(14.6%) and 9.67 mW (54.6%, signoff-4), release 1.1 (signoff-3) 17.60 mW, 2.47 mW
(14.1%) and 10.79 mW (61.3%), and release 1.0 (signoff-2) 17.56 mW, 3.26 mW
(18.6%) and 10.79 mW (61.4%). Section 11.4 gives the power by group and what each
workload still needs.

The workloads drive noiseless ADC codes, a constant baseline between pulses. The
gates of the ADC pin registers, the ADC word lanes and the FIFO lanes, and the
channels' input gates, open only when a sample differs from the one held, so they
save power in idle that a running ADC would not, because its low bits toggle with
noise. With a uniform noise of -2 to +2 codes on every sample (power-noise-5 on the
release 1.4 layout with its fill), idle took 11.66 mW, which is 56.7% of full load
with the same noise (20.54 mW) and 61.4% of the noiseless full load. The partial run
took 11.20 mW (54.5% and 59.0%), because the pins of the disabled channels are
blocked. The release 1.3 layout gave 11.20 mW and 10.70 mW (power-noise-4), the
release 1.2 layout without fill 10.97 mW and 10.47 mW (power-noise-3), and the
release 1.1 layout 10.82 mW in idle and 11.75 mW in the partial run (power-noise-2).

No SRAM enable was asserted in the idle run (10 SRAMs, 0 enable intervals, own SRAM
idle check of signoff-6). Sign-off's own power check gave 13.99 mW for the whole
workload run at the typical corner, averaged over configuration as well as load,
with the pads (10.04 mW) and SRAMs (0.22 mW) counted apart. Its extraction passes
over the fill, so that figure and the drop below are of the layout without fill.

The static IR drop of signoff-6 is given in this table. Sign-off feeds each rail
from its five pads with ideal supplies and judges the drop at the workload's power
against 1.6%, which is 2% at 1.25 times full load. The pads' own current is left out.

======  ============  ==========  =============================
Rail    Drop (%)      Drop (mV)   Limit
======  ============  ==========  =============================
VDD     0.049         0.59        1.6% (2% at 1.25 x full load)
VSS     0.055         0.66        1.6% (2% at 1.25 x full load)
======  ============  ==========  =============================

11.3 Power Budget
-----------------

Release 1.0 misses both ratios, so its power is split by group before any change.
The split comes from the per-instance power of the signoff-2 layout (run budget-1),
read with the same activity and parasitics as section 11.2. Each register, gate
and SRAM belongs to its unit by name. A clock buffer belongs to the unit whose
registers or gates it alone drives, and to the trunk when it drives more than one
unit. An unnamed logic cell belongs to the unit whose registers its outputs reach
first. The groups are given in this table (mW).

========================  =========  ======  ========  ===================
Group                     Full load  Idle    Partial   Partial - 0.55 full
========================  =========  ======  ========  ===================
clk_core trunk            0.882      0.879   0.880     +0.395
adc_dclk tree             0.529      0.486   0.527     +0.236
ADC capture               0.839      0.429   0.829     +0.367
FIFO                      0.972      0.538   0.952     +0.417
Channels 0 to 3           4.758      0.210   4.679     +2.062
Channels 4 to 7           4.814      0.191   0.160     -2.488
Pipeline and arbiter      2.876      0.031   1.449     -0.132
Buffers                   0.895      0.030   0.508     +0.016
Output unit               0.661      0.166   0.482     +0.118
Ring and configuration    0.175      0.173   0.165     +0.069
Clock control, scan       0.162      0.127   0.156     +0.067
Total                     17.564     3.258   10.787    +1.127
========================  =========  ======  ========  ===================

The clk_core trunk holds the eight buffers from the southwest pad to the root
(0.27 mW) and the tree levels above the unit gates, which stand at the centroid of
their sinks, so the clock runs to every gate in every workload. In the ADC capture,
the 96 pin registers take every edge (0.33 mW in idle). Every FIFO write clocks a
whole 97-bit entry (0.22 mW in idle), and the pointers, synchronizers and
timestamp run with every word. A disabled channel draws 0.04 mW in the core, but
its ADC lane, word lane, FIFO lane and adc_dclk branch run on as before.

With release 1.0's figures, E = 14.30 mW scales with events and the idle floor
F = 3.26 mW does not. Idle at 15% of full load needs F <= 0.176 E, so F must fall by
0.74 mW to about 2.5 mW. For the partial run, the floor is split into a global part
G that runs whatever is enabled and a part c per channel that stops with its
channel, and L is what the four disabled channels still draw. With half the events,
55% then needs 0.45 G - 0.4 c + L <= 0.715 mW. In release 1.0 the ADC side counts
in G, since it runs for a disabled channel too. The last column of the table
shows the same need: the partial run is 1.13 mW over 55% of full load, and a cut
of d in G removes only 0.45 d of it, whereas a cut that stops with a disabled
channel removes all of it.

The plan for release 1.1 takes these levers, each as an attempt with its own run
record. They are given in this table with the idle floor that each aims to
remove.

=================================  ==========================================================  ==========
Lever                              Change                                                      Idle (mW)
=================================  ==========================================================  ==========
ADC pin capture                    each channel's six registers of each edge behind a gate     0.30
                                   that opens when the pins differ from the held value
FIFO entries                       each channel lane of an entry behind a gate that opens      0.18
                                   when the written lane differs from the lane held
Test clock muxes                   clk_core reaches the test inputs of the ADC and ring        0.05
                                   muxes only through a gate open in test mode
Gates near the root                unit gates placed at the root of the core tree, so that     0.20
                                   the branches to the channels and units stop with them
Trunk buffers                      pad-to-root trunk sized to its load                         0.10
Disabled channel on the ADC side   ADC lane, word lane and FIFO lane stop with the channel     0 (partial:
                                                                                                0.8)
=================================  ==========================================================  ==========

The first five remove about 0.8 mW of F, which meets the idle target with little
margin, and about 0.35 mW of the partial run's excess. The partial target is met
only if a disabled channel stops on the ADC side as well, and that lever must keep
the words that the channel takes after it is enabled again. The lane has to be
running before the first of those words is captured at the pins, which is about
100 ns before the enable is written, so the lever is tried against the testbench
and kept only if every run passes.

Release 1.1 misses only the partial ratio, with 10.79 of 17.60 mW (61.3%). At an
unchanged full load, 55% is 9.68 mW, so the partial run must lose 1.11 mW. Release
1.2 closes the lanes of every channel that is not active and opens them with each
ring frame (section 3.3). What each part of the release 1.1 groups (section 11.4)
gives is derived in this table.

===================================  ===============================================  ==========
Part                                 Derivation                                       Gain (mW)
===================================  ===============================================  ==========
Pulses of channels 4 to 7 on the     ADC side (adc_dclk tree, capture, FIFO) 2.65 at  0.79
ADC side                             full load and 1.07 in idle, so 0.20 a channel
Pins of channels 4 to 7              the DDR halves toggle the pins, compare logic    up to 0.25
                                     and delay cells in every workload, about half
                                     of the capture floor of 0.51
Read select and strobe nets of       channels in the partial run 5.03 against half    0.13
channels 4 to 7                      of full load 4.90
New logic                            48 AND cells on the pins, 6 ungated ADC          -0.07
                                     registers and the frame flag, about 0.15 in
                                     every workload, of which 0.45 counts
Total                                                                                 1.10
===================================  ===============================================  ==========

The parts give about 1.10 mW against the 1.11 mW needed, which leaves no margin.
A cut d of a part that runs in both workloads gains only 0.45 d, so the further
cuts that would close a gap come from the global floor: the clk_core trunk and root
tree (0.63 mW in every workload), the FIFO's pointers and read side (0.28 mW) and
the output unit's free-running branch (0.14 mW). The new logic also adds about
0.15 mW to idle, which leaves idle with about 0.02 mW of margin on the release 1.1
figures.


11.4 Recovery Results
---------------------

The levers of section 11.3 were each built to a final layout and measured with
``make power``, and their records are power-5A to power-5G and power-6. The levers
taken, and what each gave on its own layout, are listed in this table.

===========  ================================================  ================  =====
Run          Lever                                             Idle (mW)         Taken
===========  ================================================  ================  =====
power-5A     unit gates at the root                            3.259 to 3.224    yes
power-5B     gated ADC pin registers, FIFO lanes, test inputs  3.224 to 2.832    yes
power-5C     pad-to-root trunk of sg13g2_buf_8                 2.832 to 2.648    yes
power-5D     disabled channel stopped on the ADC side          not measured      no
power-5E     scan inputs held by scan_en                       2.648 to 2.473    yes
power-5F     trees without sg13g2_buf_16                       2.648 to 2.618    no
power-6      lanes of inactive channels closed, woken by ring  2.473 to 2.578    yes
             frames, unit gates held at the root
===========  ================================================  ================  =====

power-5D fails test=adcreset, because a channel enabled while RUN is set takes words
that its lanes captured before they reopened. power-5F fails sign-off's port skew
on the adc_dclk tree. power-6 opens the lanes with every ring frame (section 3.3)
and takes the partial run from 10.79 to 9.67 mW. It also found that the tree
builder had moved the unit gates of power-5A away from the root in every layout
since, and holds them there while the trees are built. The power of release 1.2 by
group is given in this table (mW), against release 1.1.

==========================  =======  =======  =======  =======  =======  =======
Group                       Full     Full     Idle     Idle     Partial  Partial
                            1.1      1.2      1.1      1.2      1.1      1.2
==========================  =======  =======  =======  =======  =======  =======
clk_core trunk                0.636    0.474    0.632    0.470    0.634    0.472
adc_dclk tree                 0.426    0.462    0.280    0.314    0.421    0.388
ADC capture                   1.062    1.076    0.511    0.578    1.048    0.554
FIFO                          1.165    1.218    0.282    0.343    1.129    0.760
Channels 0 to 3               4.947    4.914    0.195    0.233    4.855    4.832
Channels 4 to 7               4.847    4.974    0.227    0.229    0.178    0.079
Pipeline                      2.555    2.562    0.004    0.015    1.270    1.274
Arbiter                       0.232    0.226    0.015    0.012    0.117    0.114
Buffers                       0.881    0.839    0.004    0.004    0.488    0.458
Output unit                   0.637    0.676    0.138    0.120    0.456    0.465
Ring and configuration        0.139    0.160    0.131    0.154    0.130    0.150
Clock control, scan, rest     0.072    0.137    0.054    0.107    0.066    0.125
Standard cells               17.598   17.718    2.473    2.578   10.791    9.672
==========================  =======  =======  =======  =======  =======  =======

The groups that take more than 0.05 mW in idle on release 1.2 are listed in this
table with the reason that the idle workload needs them.

==========================  =========  ==============================================================
Group                       Idle (mW)  Reason
==========================  =========  ==============================================================
ADC capture                 0.578      pin inputs, AND cells, compare logic and hold delay cells toggle
                                       with the DDR halves on every edge, 16 gates run
clk_core trunk              0.470      pad-to-root trunk and the always-running tree above the unit
                                       gates and the free-running registers
FIFO                        0.343      pointers, synchronizers, read side and the read multiplexer's
                                       select lines run on every word
adc_dclk tree               0.314      roots of the capture branches, the FIFO write side and the lane
                                       state synchronizers run on every edge
Ring and configuration      0.154      ring synchronizers, the frame flag's synchronizer and the
                                       free-running part of the ring side
Output unit                 0.120      evt_clk and the event port registers run on every clk_core edge
Clock control, scan, rest   0.107      reset synchronizers and the clock branches of the test and
                                       reset logic
==========================  =========  ==============================================================

Each channel takes 0.03 to 0.08 mW in idle, mostly in the FIFO's read select and
strobe nets that reach it. In idle every channel is active, so its lanes and read
port run. The ADC side cannot stop while the ADCs run, since every word must reach
the active channels, and the FIFO's read side must follow the writer.

The partial run meets 55% with 0.07 mW to spare and idle meets 15% with 0.08 mW.
The tree builder's results moved by up to 0.3 mW with small changes of placement
during power-6, several times either margin, so each release measures both ratios
on its own layout.

12. Floorplan
=============

12.1 Pad Ring
-------------

The pads keep the pinout of the previous board. Pad instances are named
``u_pad_<edge><nn>_<signal>``, where the edge is n, e, s or w and nn counts from the
west end on the north and south edges and from the north end on the east and west
edges. A bus bit is appended to the signal name (``u_pad_n00_adc_data0_0``,
``u_pad_w02_evt_data15``), and supply pads carry their kind (``u_pad_s01_vdd``).
The order on each edge is given in this table.

.. list-table::
   :header-rows: 1
   :widths: 10 78 12

   * - Edge
     - Pads in order of index
     - Count
   * - North
     - n00 to n05 adc_data0[0] to [5], n06 to n11 adc_data1[0] to [5], n12 VDD,
       n13 VSS, n14 to n19 adc_data2[0] to [5], n20 to n25 adc_data3[0] to [5]
     - 26
   * - East
     - e00 adc_dclk, e01 to e06 adc_data4[0] to [5], e07 to e12 adc_data5[0] to [5],
       e13 VDD, e14 VSS, e15 to e20 adc_data6[0] to [5], e21 to e26 adc_data7[0]
       to [5]
     - 27
   * - West
     - w00 IOVDD, w01 IOVSS, w02 to w07 evt_data[15] to [10], w08 IOVDD, w09 IOVSS,
       w10 to w14 evt_data[9] to [5], w15 VDD, w16 VSS, w17 to w21 evt_data[4] to
       [0], w22 IOVDD, w23 IOVSS, w24 evt_clk, w25 evt_hold
     - 26
   * - South
     - s00 clk_core, s01 VDD, s02 VSS, s03 rst_n, s04 ring_clk, s05 ring_din,
       s06 ring_load, s07 ring_dout, s08 IOVDD, s09 IOVSS, s10 test_mode,
       s11 scan_en, s12 VDD, s13 VSS
     - 14

Where two supply pads would abut, one 10 um I/O filler is placed between them. The
rest of each edge is spread evenly over the gaps between pads.

12.2 Die and Core
-----------------

The die is square. Its side is the larger of two sizes: the side that the pad ring
needs, and the side of a core at 53% starting utilization with the core margin, the
pads and the bond pad and seal ring allowance added on each side. Pads are 80 um
wide and 180 um deep, and corner cells are 180 um square. The east edge holds the
most pads, and the side of the pad ring is computed from it in this table.

====================================================  ============
Item                                                  Length (um)
====================================================  ============
27 pads of 80 um                                      2,160
two corner cells of 180 um                            360
bond pad and seal ring allowance, 2 x 140 um          280
one I/O filler between VDD (e13) and VSS (e14)        10
die side set by the pad ring                          2,810
====================================================  ============

The core-limited side is computed in this table, with the standard-cell area
measured at the first placement (place-1).

==================================================================  ============
Item                                                                Value
==================================================================  ============
standard cells at place-1                                           1.081 mm2
SRAM macros (8 of 784.48 x 118.78 um, 2 of 416.64 x 118.78 um)      0.844 mm2
core at 53% utilization, (1.081 + 0.844) / 0.53                     3.63 mm2
core side                                                           1,906 um
core margin, pad and allowance, 2 x (35 + 180 + 140) um             710 um
die side set by the core                                            2,616 um
==================================================================  ============

The pad ring therefore sets the outline at 2,810 um. The core is placed 355 um from
each die edge, which leaves a 35 um margin inside the pad ring for the core power
ring, and is 2,100 um square before it is fitted to whole sites (0.48 um) and rows
(3.78 um). The core box is then 2,099.52 um wide and 2,097.90 um high, with its
lower left corner at (355.20, 355.32) on the die. The SRAMs and cells fill 43.7% of
its 4.40 mm2 at place-1.

12.3 Regions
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

Only the ADC capture registers are held in regions, and the spine strip is kept
free of cells. The other units are placed by the timing-driven placer, so the table
gives the plan. The placed cells of the final layout of release 1.2 (commit 6816fd5)
are shown below, coloured by unit. Registers, clock gates and macros are coloured by their instance
path, and every other cell takes the unit of most of its neighbours.

.. image:: ../runs/layout_units.png
   :width: 560
   :alt: Placed cells of the final layout coloured by unit

The picture is generated by ``make pictures`` (``scripts/layout_picture.tcl``) from
the final DEF. Its colours are given in this table.

============  =================================================================
Colour        Units
============  =================================================================
green         ``channel`` (8)
yellow        ``event_pipeline`` with the correction and shape SRAMs
cyan          ``buffer_ctrl`` with the eight event buffer SRAMs
magenta       ``ring_if``, ``config_regs``, ``reset_ctrl``, ``clock_ctrl``, ``mbist``
red           ``sample_fifo``, ``event_arbiter``
dark green    ``output_unit``
dark magenta  ``adc_capture``
grey          clock tree buffers and cells with no coloured neighbour
============  =================================================================

The pipeline, the buffer column and the capture bands lie roughly where the table
puts them. The channels spread over the north and middle of the logic area, from
the spine to the east band. ``ring_if`` and ``config_regs`` were placed inside the
channel array, next to the channels whose settings they hold, so the south strip
holds little more than the clock trunk. ``sample_fifo`` and the arbiter lie along
the east band, and part of ``output_unit`` sits in the channels of the buffer
column.

12.4 Clock Trees
----------------

The core clock enters at the southwest pad. A trunk of sg13g2_buf_8 buffers, at most
550 um apart (five on the release layout), runs east along the south channel and
north up the spine to the root, which is placed at the centroid of the register and
SRAM clock pins of the core clock. Every clock gate below a unit gate is placed at
the mean position of the pins that it clocks, the deepest gates first, and the tree
builder builds each gate's subtree below it from sg13g2_buf_4, buf_8 and buf_16 and
inv_4, inv_8 and inv_16 only, since weaker cells on long nets set the latest branches
of release 1.3 (trees-2). Leaf clusters hold at most 8 sinks. Every clock net that
drives no register or SRAM clock pin (the trunk, the root, the nets into gates and
muxes and the upper levels of each tree, about 1,350 nets) is routed at double width
and double spacing on Metal4 and Metal5; the leaf nets keep the default rule. The
ADC and ring test muxes are placed just inside the core in front of their clock
pads, are driven by the pad directly and are the roots of those trees.

After the build, a balance pass resizes tree cells in rounds, with wires estimated
from the placement at slow: the drivers of the pins within 0.06 ns of the latest
and the two tree cells above each are raised one size, and the driver of the pins
within 0.03 ns of the earliest is lowered one, never below sg13g2_buf_4. Gates, muxes
and held cells are kept, and a round that does not lower the estimated skew is
taken back and ends the pass. On the release 1.4 layout the first round raised
the estimated skew from 0.198 to 0.287 ns and was taken back, so no cell was
resized (trees-2).

A tree buffer above a gate runs whenever any gate below it is open. The unit gates
and the other gates on the free-running core clock therefore stand at the root, each
60 um from it towards its sinks, so that the whole branch to a unit or channel lies
below its gate (power-5A). The tree builder moves clock gates towards their sinks,
so the unit gates are held in place while the trees are built. clk_core reaches
each test mux through a gate that is open in test mode only. The ring mux's gate
stands at the trunk buffer that feeds it and the ADC mux's gate at the root, so
that in functional mode no wire beyond them toggles.

The clk_core tree of the final layout is shown below. Nets that feed further
buffers or gates are red, and the leaf nets are cyan.

.. image:: ../runs/layout_clock.png
   :width: 560
   :alt: clk_core clock tree of the final layout

The picture is generated by ``make pictures`` (``scripts/layout_picture.tcl``) from
the final DEF.

The adc_dclk tree serves only the capture bands and the FIFO write side. The 96
capture registers of u_adc_capture load behind 16 gates, one for each channel and
edge, and the gates are taken off the tree that the builder makes for the domain,
because the builder balances them against the FIFO write side and they would
inherit its depth. They lie along the north and east pad edges with the test mux in
the corner between them. Each clock edge has a feed next to the mux and one root
for the four gates of each pad edge, an sg13g2_buf_16 at their centroid on that
edge, so that no gate is more than about 0.8 mm of wire from its root. The feed of
the rising edge is an sg13g2_buf_4 and an sg13g2_buf_16, and that of the falling
edge the netlist's clock inverter, sized to sg13g2_inv_16. Each gate drives its six
registers through one sg13g2_buf_4 at their centroid. Every register on a port path
must lie within 0.6 ns of the mean clock arrival of all adc_dclk sinks at each
corner, and the pad rises about 0.64 ns faster than it falls at slow. The FIFO's
lane gates put most of the domain one gate deeper, so the rising edge keeps its
two feed stages. The branch is held from repair.

A single root at the mux, as in release 1.3, drove 3.6 mm of wire (0.47 pF); its
farthest gates came 0.1 ns after the nearest, and on global-route estimates the
falling root read 0.87 ns to its farthest gate against 0.35 ns once extracted, so
that hold repair padded the falling-edge data with delay cells that sign-off did
not need (trees-2, section 5).

The board presents each adc_data bit valid from 2.0 ns before to 2.0 ns after
every adc_dclk edge at the pins, and sign-off times each bit against the adc_dclk
pin on both edges. The clock and data pads are the same cell with the same board
driver, so their own delays cancel except for the difference between rise and
fall. The window at a sg13g2_sdfrbpq_1 capture register is derived in this table for the
slow corner, from the clock report and the Liberty views of trees-1.

==========================================================  ============
Item at slow                                                Value
==========================================================  ============
window at the pins (ns)                                     4.0
board driver into the pad, clock and data (ns)              0.28, 0.23
setup time and setup uncertainty (ns)                       0.35 + 0.225
hold time and hold uncertainty (ns)                         -0.25 + 0.05
input pad delay, rise and fall (ns)                         0.12, 0.76
on-chip variation                                           5%
capture tree T from the clock pad's core pin (ns)           at most 1.45
==========================================================  ============

Without delay cells a rising-edge register keeps a hold slack of about
2.24 - 1.05 (0.12 + T) ns, which is 0.59 ns at T = 1.45 ns, and every nanosecond of
tree moves 1.05 ns of slack from hold to setup. A falling-edge register is clocked
through the pad's falling delay, while its earliest data passes the pad rising, so
it needs delay cells of about the pad's fall-rise difference (0.64 ns) on its data
to keep the same window. The capture tree is therefore held to 1.45 ns from the
pad's core pin on each edge, which leaves a hold slack of about 0.59 ns and lets the
rising edge reach the domain's mean arrival within 0.6 ns. It is balanced within
0.3 ns of its mean, and delay cells are added on the data inputs where needed. The
gate enables compare the pins with the held value, so they meet the same window at
a gate that is clocked about 0.3 ns before its registers. The window is met when sign-off's port
timing of every adc_data bit keeps at least 0.3 ns of slack on both edges at the
slow and fast corners.

The insertion and skew of each tree are given in this table. They are measured by
``make clock_report`` with sign-off's own parasitics of the layout whose fill is
taken as grounded metal (section 12.6), max RC at slow and min RC at fast, from the
clock pad's own pin to every register and SRAM clock pin at its active edge, and
for the capture registers from the adc_dclk pad's core pin, without on-chip
variation. The bist mode gives the func figures. The design aims, tighter than the
limits, are 0.50 ns of core skew, 3.35 ns of core insertion and 1.40 ns for each
capture branch.

=================  ====  ======  ==============  =========  =========
Clock              Mode  Corner  Insertion (ns)  Skew (ns)  Limit
=================  ====  ======  ==============  =========  =========
clk_core           func  slow    2.495-2.880     0.385      3.5, 0.6
clk_core           func  fast    1.037-1.245     0.208      3.5, 0.6
clk_core           scan  slow    1.924-4.172     2.248      --
clk_core           scan  fast    0.797-1.740     0.943      --
adc_dclk           func  slow    1.471-2.167     0.696      --
adc_dclk           func  fast    0.638-0.950     0.312      --
ring_clk           func  slow    1.066-1.076     0.009      --
ring_clk           func  fast    0.466-0.474     0.008      --
adc capture, rise  func  slow    1.352-1.379     0.015      1.45, 0.3
adc capture, rise  func  fast    0.591-0.607     0.008      --, 0.3
adc capture, fall  func  slow    1.224-1.265     0.021      1.45, 0.3
adc capture, fall  func  fast    0.525-0.547     0.012      --, 0.3
=================  ====  ======  ==============  =========  =========

The capture figures' skew column is the spread about the branch's mean, whose limit
is 0.3 ns. Release 1.3, read the same way, had clk_core at 2.848-3.485 ns with
0.637 ns of skew and a rising capture branch of 1.320-1.483 ns, both over their
limits, where the nominal parasitics that its report used had read 0.57 and
1.453 ns (trees-2).

Of the mean core insertion of 2.641 ns at slow, 1.076 ns are the trunk, 1.128 ns the
gate levels and 0.437 ns the leaves (``scripts/tree_sinks.tcl``). The latest pins are
the event clock register by the west pads, the SRAM clock pins and the buffer
control's read registers, and the earliest lie below channel gates near the root.
In func mode the core clock is within its insertion and skew limits and aims (section
7). In scan mode the core clock reaches the ADC and ring domains through their muxes
and test gates, so its skew spans three trees, and the lockup latches cover it;
sign-off's scan port skew reads 1.316 ns against its 1.5 ns. The worst slew at a pin
of the clock network is 0.365 ns at slow and 0.167 ns at fast. Sign-off's port
skew of adc_dclk reads 0.510 ns at slow, 0.321 ns at typical and 0.211 ns at
fast against its 0.6 ns, and of clk_core (the event port registers) 0.120 ns against
its 0.5 ns.

The port timing of the adc_data bits is given in this table, as the worst slack over
the 48 bits of each edge in func mode, to the capture registers and their gate
enables, timed with sign-off's parasitics of the grounded-fill copy.

============  ======  ==========  =========
Capture edge  Corner  Setup (ns)  Hold (ns)
============  ======  ==========  =========
rising        slow    0.65        1.00
rising        fast    1.37        1.51
falling       slow    0.99        0.45
falling       fast    1.53        1.30
============  ======  ==========  =========

Every edge keeps at least 0.45 ns at both corners with the fill taken as grounded
metal. The rising-edge setup is set by the gate enables, which compare the pins at
a gate clocked ahead of its registers. The figures are each endpoint's worst path
from an adc_data port in a session of the timer on the final database with
sign-off's SPEF files (``make adc_window`` on signoff-6); sign-off's own report keeps only each endpoint's
worst path over all its startpoints.

The pad port nets join the port, the bond pad and the pad by abutment and have no
wire. Once Liberty is loaded, the flow's extraction prices the shapes of a load pin
without capacitance as wire, and the bond pad, which has no Liberty view, then puts
about 1.6 pF of its six 70 um squares on each of them. Sign-off's extraction, which
reads no Liberty, does not. Route repair once padded the ADC data against a falling
clock edge that came 1.4 ns late, so the flow reads the pad nets again without
capacitance after every extraction, and the hand-off SPEF is extracted with a bond
pad view whose pin carries 1e-12 pF (views-2).

Each synchronized reset reaches its flops through a buffer tree of its own, built
in the clock tree stage and held from repair. Its pins are grouped by repeated
halving into clusters of at most 8, with levels of sg13g2_buf_4, buf_8 and buf_16
up to one root, and sg13g2_buf_16 repeaters every 400 um from the synchronizer to
the root. The trees of the release 1.4 layout (``make tree_report`` on the work
tree's build of signoff-6's layout, with sign-off's slow parasitics of the
grounded-fill copy) are given in this table (arrivals from the synchronizer's
output pin).

==================  ======  =======  =====  ===============  ==========
Synchronizer        Sinks   Buffers  Depth  Arrival (ns)     Skew (ns)
==================  ======  =======  =====  ===============  ==========
u_core_sync         2,048   297      5      1.09-2.24        1.14
u_datapath_sync     8,366   1,495    6      1.29-2.18        0.88
u_adc_sync          196     39       5      1.12-1.24        0.12
u_adc_chip_sync     12      3        2      0.31-0.31        0.00
u_ring_sync         102     19       3      0.51-0.53        0.02
==================  ======  =======  =====  ===============  ==========

The release 1.2 layout read 0.69 and 0.58 ns of skew on the first two with nominal
parasitics. The trees have no skew limit of their own: recovery and removal are
timed by sign-off, and keep at least 2.78 ns (slow) and 0.38 ns (fast) in
signoff-6.

The trees-1 layout is built from the frozen RTL, so the third gate level and the
gated event port registers are timed with a clock tree. The event port registers
are clocked through a gate of the output unit, which delays their clock against
evt_clk by one gate delay, and the event port meets its budget in sign-off on
trees-1.

12.5 Power Grid and Routing
---------------------------

The grid has a TopMetal1 and TopMetal2 core ring fed by the supply pads, TopMetal1
stripes and TopMetal2 straps over the core, Metal1 rails, and Metal5 straps across
every SRAM to its Metal4 supply pins. TopMetal2 lines wider than 5 um keep 5 um from
a neighbour that runs beside them for more than 50 um (rule TM2.bR), in straps and
rings as well. Signals and clocks route on Metal1 to Metal5.

12.6 Metal Fill
---------------

The fill is drawn on the sealed GDS in 250 um tiles: Activ squares under GatPoly
squares where no cell stands, and on Metal1 to Metal5 2 um squares at a 3.2 um
pitch with leftover pieces of 1 to 5 um, 0.42 um from drawn metal. TopMetal1 and
TopMetal2 take the kit's own fill. The fill keeps the wider spaces of this table
from the clock nets, on the net's own layer and on the layers above and below,
because the trees were balanced without fill. The kit's TopMetal1 squares give way
to the capture tree only.

=================================================  ==========  ============
Nets                                               Own layer   Layers beside
=================================================  ==========  ============
other metal                                        0.42 um     none
clock nets                                         1.0 um      1.0 um
ADC clock tree below the clock mux                 3.0 um      2.0 um
ADC capture tree, up from the capture registers    5.0 um      5.0 um
=================================================  ==========  ============

Every 800 um window of Metal1 to Metal5 keeps at least 27.0% and every layer at
least 37.7% over the die on the release 1.4 layout, against the kit's 25% and 35%
(the fill script's count on the final GDS of trees-2; 27.3% on release 1.3, fill-2). The metal fill of
the GDS is also the FILLS section of the DEF that sign-off reads, written from the
GDS and compared with it by count and XOR. Sign-off's extraction passes over FILLS,
so the chip is timed and its power measured on a copy of the DEF in which the fill
is the wiring of a ground net. Grounded fill adds at least the capacitance of
floating fill, so these figures are a bound.

13. Implementation and Sign-off
===============================

13.1 Flow
---------

The flow is flat, because 40,819 cells and ten macros fit one level. Synthesis,
scan insertion, floorplan, power grid, placement, clock tree, routing and ECO are
stages of the project's Tcl flow driven by make, and each stage saves a database.
The sign-off configuration includes the locked limits. Insertion delay, skew,
utilization, the power ratios, the TopMetal2 spacing rule, clock-path slew and the
scan shift run are measured by the project's own scripts.

13.2 Verification
-----------------

The reference model (package ``askim_model_pkg``) is bit-exact for channel
processing, pipeline arithmetic and event framing, and models no timing. It
computes an event's energy when its window closes, with the gain and tables in
force then, whereas the chip reads them when the event is issued. The two agree as
long as a gain or a table is written only while its channel has no event queued or
in the pipeline. The testbench feeds the model the samples that the chip delivers
and compares each channel's events in order. Its runs are listed in this table.

====================  ====================================================================================
Run                   Content
====================  ====================================================================================
test=workload         full load with pile-up, event rate after a hold, lost events, power activity
test=idle             ADCs running, channels armed, no pulses, no SRAM enable
test=partial          channels 4 to 7 disabled over the ring
test=resets           every reset alone and together at minimum length, from a random state
test=bist             BIST refused in traffic, run in DP_RESET, STALE_TABLE and enable refusal
test=pileup           pulse pairs at 2, R - 1 and R samples, noisy derivative, P = 10 and R = 12
test=grants           grants between sample strobes, event by event against the model
test=overflow         port held until a buffer overflows, lost flag and counter
test=dpreset          DP_RESET on each word of an event and between events, at any period
test=adcreset         ADC_RESET alone in mid-traffic, events before and after the gap
test=baseline         preset, holdoff and BASELINE read-back, pulses 92 samples apart with L = 64
test=tables           table reads in traffic, writes refused while a channel is enabled
test=baseline_pulses  pulses within 0.5%, BASELINE within a code at 0.5 Mcps, exact at H = 16, mended only
====================  ====================================================================================

The main testbench never reaches inside the chip. BIST failures are therefore
checked by a second bench of the same top, which binds a stuck-at cell into every
SRAM macro at its pins and runs test=bist with +sram_faults. The stuck cell of one
SRAM, drawn from the seed, is armed for one BIST run, then those of the other nine
for the next, and a third run passes. BIST_RESULT must name exactly the armed SRAMs
each time. Sign-off counts this bench for coverage and mutants.

13.3 RTL Freeze
---------------

The RTL is frozen at commit c437334, which gated the idle register banks and gave
the channels a shared sample time (sections 3.2 and 11.1). A later change to the RTL
needs a reason from a run report, a review or a failing test, and its commit names
that reason.

Two changes followed the freeze, each with its reason in its commit. The gating of
power-4 (one unit gate per channel, gated pipeline and buffer banks, ADC word lanes)
answers the power ratios of section 11.2, and the test-mode source of the
rising-edge ADC capture registers answers the capture-mode hold of section 10.1.
Neither changes an event, and the twelve testbench runs, the fault bench,
equivalence and the mutant run pass on the RTL of release 1.0 (signoff-2). The die
outline stays at 2,810 um, set by the pad ring (section 12.2).

Release 1.1 adds three changes for the power ratios of section 11.2, each with that
reason in its commit: the gated ADC pin registers, the gated FIFO entry lanes and
the gates on the test inputs of the clock muxes (section 11.1). None changes what a
register holds after a clock edge, and the twelve testbench runs, the fault bench,
equivalence and the mutant run pass on its RTL (signoff-3). The disabled-channel
lanes of power-5D change the samples that a channel takes after it is enabled
again and are not part of the RTL.

Release 1.2 adds the lanes of inactive channels (section 3.3) for the partial
ratio of section 11.2, with that reason in each of its commits: the frame flag and
its synchronizers, the lane state and the pin gates, the channels' read strobes and
selects, and the test-mode muxes as instantiated cells. The lanes open with every
ring frame, before any channel can become active, so every word that a channel
takes is the one that release 1.1 would give it. The twelve testbench runs, the
fault bench, the release and threshold bench, the ten runs of the fresh sample
bench, equivalence and the mutant run pass on its RTL (signoff-4).

Release 1.3 changes no RTL and keeps the placement, trees and routing of release
1.2. It puts the metal fill into the DEF that sign-off reads, times and measures
the chip with the fill taken as grounded metal, and keeps the fill further from
the clock nets (section 12.6).

Release 1.4 changes no RTL and keeps the placement of release 1.3. It rebuilds the
clock trees and the ADC capture branches (section 12.4) and the route stage's
repair (slew on global routes, hold on extracted routes only), measured with
sign-off's own parasitics of the layout whose fill is taken as grounded metal
(trees-2).

Release 1.7 keeps the RTL and the model of release 1.4 frozen and mends the
baseline update (section 4.2) by a patch to each, which make applies to copies
of the sources of revision A and of revision B. Every level takes the mend by a
functional ECO on its routed database (section 13.4).

13.4 Baseline Mend by ECO
-------------------------

The mend changes one function in each channel: the enable of the baseline clock
gate gains the term ~trigger, outside the preset load. The routed, filled
database of each level is the frozen start: release 1.4's for revision A,
release 1.5's for revision B and grade-3c's for the 150 MHz grade. Each start is
rebuilt from its own sources bit for bit before the mend.

The mended sources are synthesized with the start's settings twice, once as the
level's netlist, which the equivalence checks take, and once with the nets
trigger and base_load kept by name. The netlist patch compares every endpoint
of the new netlist with the routed one, and only the eight enables differ. Each
keeps its routed cone, and a new gate clears it where trigger is 1 and base_load
is 0 (new enable = enable AND NOT (trigger AND NOT base_load)). The term's cone
is copied from the second synthesis, and nets of the database whose cones have
the same structure are used in place of copies. The patch's exact check cannot
hold the enable's cones, which take in the 20-bit baseline filter and the
trigger's three-input adder, and its random screen never reaches a holdoff
count of 0, so the term is given by its nets. Sign-off's equiv check proves the
final netlist equal to the new synthesis, and its rtl check compares it with
the mended RTL, where about 190 of 35,000 points rest on random cycles.
The trigger decision and the clock gate enable stay within one core cycle,
since the term's cone runs beside the old one into the same gate.

No register is added, so the scan chains and the clock trees stay as they are.
Every start cell is held while each new gate is placed at the centroid of the
placed cells on its nets, in rounds for gates that feed one another, and then
legalized with one free site on each side. A repair on the placement, with
every start cell and every unchanged net held, fixes slew, capacitance and
fanout and then setup with 0.5 ns in hand. Only the nets whose pins changed
are rerouted, incrementally. The first round of revision B's repair then fixes
slew and load on the changed nets, with the start cells held, and the result is
finished, filled and checked as a given final database. The sign-off
configuration of each level names the start and the cells that the patch may
sweep, and bounds the cells added and the nets rerouted.

14. Revision B
==============

Revision B adds optional pile-up rejection to release 1.4 (revision A). It is made
as a functional ECO on the routed database of release 1.4, so the placement, the
clock trees and the routing of revision A stay in place and only the new logic is
added. In functional mode, with PILEUP_REJECT = 0 in every channel since rst_n,
revision B behaves exactly as revision A at every port, except for the ID register
and reads of the new bits. The scan chains hold the new flops (section 14.5), so
their lengths and contents differ in test mode.

14.1 Pile-up Rejection
----------------------

Each channel has a setting PILEUP_REJECT (CH_CTRL bit 1, reset 0). An event of a
channel whose PILEUP_REJECT is 1 and whose unresolved flag (bit 56) is 1 is
rejected: it is not written to the channel's buffer. The setting is sampled in the
core cycle in which the event reaches the buffers, 13 + 2K cycles after its issue
(section 5.1). A ring write to CH_CTRL sets PILEUP_REJECT at the end of the core
cycle after its core access, one cycle after ENABLE. An event that reaches the
buffers in that cycle or earlier is judged with the old value, and every later
event with the new value. The core access
follows the ring frame by a synchronizer, and the issue of an event depends on the
queue and the round robin, so the host that needs a defined outcome for every
event changes PILEUP_REJECT while the channel has no event queued or in the
pipeline, as for the gain (section 13.2).

A rejected event is processed by the pipeline like any other. It enters the
channel's tail history (section 5.3), so the energies of later events are the same
as in revision A. A rejected event is neither stored nor dropped, so a read of the
same buffer in that cycle is not delayed.

A rejection is never counted as a loss. It adds nothing to LOST_COUNT, even when
the buffer is full. A rejected event may carry the channel's lost flag (its own bit
57). That flag then sets the buffer's dropped flag (section 6.2), which stays
pending and sets bit 57 of the channel's next stored event. A pending dropped flag
is kept over rejected events. Bit 57 of a stored event is therefore the OR of its
own lost flag and the buffer's dropped flag, which holds every loss of that channel
since its last stored event, rejected events included. Like every dropped flag, it
is cleared by rst_n and by the datapath reset, and it is not reported while every
later event of the channel is rejected.

14.2 Reject Counter
-------------------

Each channel counts its rejected events in REJECT_COUNT (channel offset 12), a
16-bit counter that saturates at 65,535. A rejected event is counted at the end of
the core cycle after the one in which it reaches the buffers, because its reject
strobe is registered next to the buffer (section 14.4). A ring write to
REJECT_COUNT clears it at the end of the core cycle after its core access. An
event rejected in the cycle of that core access is counted in the same cycle as
the clear and leaves 1, because the clear goes first. Every event rejected earlier
is cleared. A read returns the count at the time of its core access, which holds
the events rejected up to two cycles before it. An event rejected in the cycle just
before the core access, or later, is not in the value read. The counter is cleared
by rst_n and keeps its value over the datapath reset and ADC_RESET. An event in the
pipeline when the datapath reset is asserted never reaches the buffers, so it is
neither stored nor counted. A reject strobe already registered is counted, since
the strobe is cleared only by rst_n. PILEUP_REJECT is also cleared only by rst_n.
Every CH_CTRL write sets it, also one whose ENABLE is refused while STALE_TABLE is
1, and a BIST start leaves it unchanged.

14.3 Identification
-------------------

The ID register holds the revision in bits 15:8: 0x01 for revision A and 0x02 for
revision B. Revision B therefore reads 0x415302KK, which is 0x41530201 at K = 1.

14.4 Registers and Clocking
---------------------------

The new registers are 8 PILEUP_REJECT bits and 8 counters of 16 bits, 136 flops,
in a new unit, u_reject_regs. A ring write is first taken into 6 flops (the write
strobes, the channel and the bit) and applied in the next cycle, and the read data
is taken into 16 flops at the core access, so the unit holds 158 flops. These
registers cut the paths from the ring's frame register to the unit. The buffer
control registers each buffer's reject decision in a strobe flop next to that
buffer, 8 flops in all, so that a counter far from the buffers has a whole cycle of
wire from its strobe. The pending lost flag of a rejected event is the existing
dropped flag of each buffer, so it adds no flop. Revision B therefore adds 166
flops.

The unit is clocked by a clock gate of its own, u_reject_gate, which stands at the
root beside the other unit gates (section 11.1). Its enable is the OR of the ring
request, a pending write of the unit and the eight reject strobes, so it is off in
idle and open in every cycle in which a register of the unit can load. The gate's
test enable is scan_en, as for every unit gate, so scan shifts through it. The
strobes are clocked by the buffer unit's gated clock, and they keep that clock
running for the cycle that clears them, so a strobe is held while that clock is off
and the unit gate's enable is valid then, as section 11.1 requires. Revision B
therefore adds one row to the unit gates of section 11.1 (the reject unit, its 158
flops, opened by a ring request, a pending write or a reject strobe), and the buffer
unit's gate also opens for a strobe to clear. Each setting or counter bit loads only
on its write or count enable, as the settings and counters of the configuration
block do.

The reject decision is made in the write cycle from the write request, bit 56 and
PILEUP_REJECT. It removes the event from the buffer's write and drop conditions,
while the buffer's clock enable sees the write request as before.
The read data of the new registers is selected next to the counters and joins
the configuration block's response by an XOR in front of the ring interface's
response register. The configuration block reads 0 in every new bit, so the XOR
acts as an OR there, and for an ID read the unit returns 0x0300, which turns the
revision field from 0x01 into 0x02. The configuration block is therefore unchanged.

14.5 Implementation by ECO
--------------------------

The revision B RTL is revision A with a patch applied to a copy. It is synthesized
with the settings of release 1.4, and the fan-in cones of the changed and new
registers are copied from that netlist into the routed database of release 1.4. The
changed endpoints are those whose function differs between the two RTLs: registers,
clock gate enables, SRAM inputs and ports. They include the write and drop
conditions of the eight buffers (pointers, flags, dropped flag and SRAM enables),
the buffer unit's wake-up and the ring interface's response register. Equivalence of
the ECO netlist with the revision B RTL compares every one of these points. Gates of
revision A that no longer drive anything are removed. The flops keep their RTL
names.

Every cell of release 1.4 is held in place while the new cells are placed. The
unit's 158 flops and the 773 gates that feed only them form one group, which is
placed in a region of free rows east of the correction SRAM, x 2,060 to 2,380 um
and y 640 to 880 um in die coordinates (about 44,000 um2 of rows for about
17,000 um2 of cells). The box is chosen from the unit's connections, which are
given in this table as Manhattan distances from the box's centre (2,220, 760) to
the centroid of the cells at the other end, against the free rows of the south
strip (centre 1,400, 470).

=====================================================  ====  ===========  ============
Connection                                             Nets  East box     South strip
=====================================================  ====  ===========  ============
ring request fields (frame register, 1,992, 1,070)     18    0.54 mm      1.19 mm
ring interface response register (1,951, 1,062)        16    0.57 mm      1.14 mm
reject strobes in, PILEUP_REJECT out, per buffer band  2     1.53 to      1.00 to
                                                             2.72 mm      2.19 mm
unit clock from the root (1,580, 1,440)                1     1.32 mm      1.15 mm
total of all nets                                            54.2 mm      66.6 mm
=====================================================  ====  ===========  ============

The ring side has twice as many nets as the bands and carries the unit's only paths
with logic on both ends (the read select from the request address, and the read data
into the response register), so the unit stands next to the ring interface. The
strobe nets run up to 2.7 mm from a register to the counters' enables. PILEUP_REJECT
runs as far into the band's reject decision, and from there through the buffer's
write and drop conditions into its pointers, flags and SRAM enables, so its path to
the band's registers is the longest of the change.

The other new gates are placed by the global placer with the start cells fixed.
Each reject strobe and the gate that makes its decision are placed at the centroid
of the start cells of their buffer, and the strobe joins the nearest leaf of the
buffer unit's tree that has a load to spare. The unit's gate stands at the root
beside the other unit gates, on a root net of theirs with a load to spare, and the
tree builder builds its tree below it only (20 leaves of at most 8 sinks and 13
upper and repeater cells on the 1.3 mm from the root). The
new flops' resets and scan enables are fed by one new buffer each at the unit,
from the nearest net of the start's trees, and split by fanout in the repair that
follows. That repair runs on the placement, with every start cell and every
unchanged net held, and fixes slew, capacitance and fanout and then setup with
0.5 ns in hand. Each new flop is replaced by its scan twin and inserted into a
chain on the core clock, spread over the 16 chains so that no chain grows by more
than about 12 flops, and the chain lengths are recorded.

Only the nets whose pins changed are rerouted, incrementally. The routed result is
finished as release 1.4's final stage does it, and timed by sign-off with its own
parasitics of the grounded-fill copy. One repair round then works on the changed
paths only, timed with those parasitics and with the standard-cell Liberty that
sign-off reads, and it first prints its timing of the five worst changed paths
beside sign-off's. The paths that the change touches are the ring requests into
the new unit, its read data to the ring interface's response register, the buffer
write decision from the pipeline's output register to the buffer flags and SRAM
enables, the reject strobes and PILEUP_REJECT between the bands and the unit, the
count, the wake-up of the unit's gate, and the reset and scan enable of the new
flops. The fill is redrawn where the ECO changed wiring, and the GDS and the views
of revision B are written from the result. The whole sign-off then times every
path of revision B in every mode and corner with the final parasitics.

The baseline mend follows as a second ECO on this layout, release 1.5's
(section 13.4), and the frozen start of revision B stays release 1.4's
database, so that its configuration names the cells of both ECOs.

15. 150 MHz Grade
=================

The 150 MHz grade is revision A's RTL, function and cycle behaviour at TAIL_DEPTH 1,
with the same pads, pinout and die outline, laid out afresh for a core clock of
6.666 ns. Its sign-off level is ``askim-150``. Every requirement of revision A holds
except the core clock period. Revisions A and B are not changed by the grade. Like
them, the grade takes the baseline mend by ECO on its routed layout (section 13.4).

15.1 Clocks and Crossings
-------------------------

The clocks of the grade are given in this table. Uncertainty, the tree limits
(insertion at most 3.5 ns, skew at most 0.6 ns), the port budgets, IR drop and the
power ratios are those of section 7 and section 11.2.

============  =============================  ===============  ==============
Clock         Source                         Period (ns)      Modes
============  =============================  ===============  ==============
clk_core      pad, southwest corner          6.666            func, bist
clk_core      same pad                       50.0             scan (shift), capture
adc_dclk      pad, east edge                 20.0             func, bist
ring_clk      pad, south edge                100.0            func, bist
evt_clk       output port, clk_core / 2      13.332           func, bist
============  =============================  ===============  ==============

Crossings between clock domains and the asynchronous inputs (rst_n, evt_hold) stay
bounded to one core period, 6.6 ns. The grade's constraints set the core period
and this bound and then read revision A's constraints, so every other constraint
is the same.

15.2 Event Port and Event Rate
------------------------------

The event port runs at 75 MHz (evt_clk = clk_core / 2) with the board timing of
revision A: evt_data is valid 3.0 ns before and 1.0 ns after each evt_clk edge at
the board. The port drains one event in eight core cycles, 18.75 M events/s, which
serves up to about 2.34 Mcps per channel against 16.6 M events/s and 2.08 Mcps at
133 MHz. Sign-off's goal is at least 18.7 M events/s and no lost event in the
sustained full-load run. The testbench runs at the grade's clock through its
``+period_ns=6.666`` argument in every run.

15.3 Power
----------

The three workloads of section 11.2 are run at 150 MHz on the grade's final
netlist, with the same aims: idle at most 15% and partial at most 55% of full load,
and no SRAM enable in idle. The spare cells of section 15.4 are part of the netlist,
so their leakage is counted in every figure. Static IR drop is at most 1.6% at full
load.

15.4 Spare Cells
----------------

The grade carries spare cells for metal-only changes. They are placed before
global placement as clusters on alternate points of a 150 um grid over the core, so
that no point of the standard-cell area lies further than 150 um (x plus y) from a
cluster. A point that falls in an SRAM halo, a blockage or an ADC capture region
moves to the nearest legal place within a third of the pitch, or stays empty. Each
cluster is ten cells in two rows: the gates that a metal fix usually needs, one scan
flip-flop with reset and three tie cells. The cells of a cluster are given in this
table.

============================  ==============================================
Cell                          Use
============================  ==============================================
sg13g2_nand2_1                two-input logic
sg13g2_nor2_1                 two-input logic
sg13g2_inv_1                  inversion
sg13g2_a21oi_1                and-or-invert
sg13g2_mux2_1                 selection
sg13g2_buf_2                  buffering
sg13g2_sdfrbpq_1              state, with scan and reset
sg13g2_tielo (2), tiehi (1)   input ties, at most six loads each
============================  ==============================================

Their inputs are tied through tie cells, their outputs are left open, and the
flip-flop is held in reset, so every spare output is a known constant. The spares
are fixed, are kept out of the scan chains and the clock tree, and no repair may
size, buffer or remove them. The hand-off views include a list of every spare with
its cell and location. Sign-off's structure check finds no constant output on the
spares, since their outputs drive no net, so its configuration names none of them.

15.5 Closure Plan
-----------------

Every core path has 0.852 ns less period than in revision A, and every bounded
crossing 0.9 ns less. The closure list holds every endpoint with less than 1.0 ns
of setup slack at the slow corner in revision A's release layout, from sign-off's
timing with the fill taken as grounded metal (signoff-6, read again in closure-1).
Its endpoints are the same in func and bist, and scan and capture have none. The
classes and their planned fixes are given in this table, with slack in ns at the
slow corner (closure-1 times revision A's layout again with the grade's
constraints).

==========================================  =====  =======  =======  ==========================================
Class                                       Ends   7.518    6.666    Planned fix
==========================================  =====  =======  =======  ==========================================
Write data to the buffer SRAMs (A_DIN)      2      +0.571   -0.281   hold delay on the near branches only,
                                                                     buffering, write data mid-column
Buffer SRAM read to the capture register    64     +0.579   -0.273   capture register at the macro's pins,
                                                                     useful skew as fallback
Channel sample compare to its clock gates   17     +0.598   -0.254   sizing of the last stages, placement
Channel clock gate enables                  9      +0.719   -0.133   useful skew on run, enable and req_valid,
                                                                     sizing
Channel queue to the arbiter                53     +0.721   -0.131   buffering of the select net, placement
                                                                     of issue_event
Ring read-back (bound 6.6 ns)               9      +0.769   -0.131   sizing of the read mux, no hold delay on
                                                                     the bounded path
ADC capture gates                           8      +0.735   +0.735   none, adc_dclk is unchanged
Pipeline arithmetic                         22     +0.857   +0.005   sizing of the carry chains
Output read mux                             1      +0.962   +0.110   sizing and buffering
==========================================  =====  =======  =======  ==========================================

The table SRAM reads keep +0.253 ns at 6.666 ns and are not on the list. Four
endpoints just above the cut also end below +0.15 ns and are carried with their
classes (resp_rdata[8], issue_event[62] and [65], and the sample FIFO's
count_high[27]).

The buffer SRAM read is the hardest class. Its budget at the slow corner is given in
this table, from the SRAM's Liberty and the clocks of revision A's buffer 0. The late
derate of 5% scales the macro's read arc as well.

=================================================  =======  ========
Term                                               ns       Left
=================================================  =======  ========
Core period                                        6.666    6.666
Setup uncertainty                                  -0.225   6.441
A_CLK late less capture CLK early, less CRPR       -0.270   6.171
A_DOUT into 34 fF of direct load (5.257 x 1.05)    -5.519   0.652
Capture register setup, sharp D                    -0.326   0.326
Aim                                                -0.150   0.176
=================================================  =======  ========

About 0.18 ns is therefore left for wire and logic at +0.15 ns, so the capture
register must sit at the macro's pins and load A_DOUT directly (17 to 36 fF), as
seven of the eight buffers do in revision A. Behind a repeater, as buffer 0's
register was, A_DOUT drives 6.5 fF (5.456 ns) but the repeater and its wire cost
0.51 ns. A capture clock up to 0.42 ns later is the fallback,
since the paths launched from those registers keep +1.73 ns and their hold keeps
+1.94 ns at fast.

15.6 Aims
---------

The aims of the grade are given in this table. Every figure uses sign-off's
parasitics with the fill taken as grounded metal, as for revision A.

============================================  ==========================================
Item                                          Aim
============================================  ==========================================
Setup, every mode, slow                       at least +0.15 ns
Hold, slow and fast                           at least +0.10 ns
clk_core tree, slow                           insertion at most 3.35 ns, skew at most 0.50 ns
ADC capture                                   branch at most 1.40 ns, port skew at most 0.55 ns,
                                              window at least 0.3 ns
Power at 150 MHz                              idle at most 15% and partial at most 55% of
                                              full load, no SRAM enable in idle
Event rate                                    at least 18.7 M events/s, no event lost
Static IR drop                                at most 1.6% at full load
BIST on the final netlist                     at 150 MHz
============================================  ==========================================
