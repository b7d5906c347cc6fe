..
   ----------------------------------------------------------------------------
   bench_wake.rst  Fresh sample bench against the lane stop attempts
   ----------------------------------------------------------------------------

=============================================
bench-3: fresh sample bench for the lane stop
=============================================

The next release stops the pin capture, word lane and FIFO lanes of every
channel that is not active. The lanes of all channels reopen at any rising
edge of ring_clk with ring_load = 0, and stay open until the frame has
executed and been acknowledged and the new channel state has reached the ADC
domain. Every word that a channel takes once it is active must still be the
sample at its pins. power-5D keyed the lanes to the synchronized ENABLE bit
instead, and a channel enabled while RUN was set took four or five stale
words.

A third bench of the top, ``askim_wake_tb`` (``tb/askim_wake_tb.sv``), checks
this at the chip ports. It was run at commit 86bb37c on the RTL of release 1.1
(as at commit 9870014, unchanged since signoff-3) and on both variants of
power-5D.

Four runs were added at commit 5a90cd1 for the frame rules of the Askim-DPP
Interface Specification, section 5.2, which ask for at least two shift edges
between the previous execute edge and the execute edge of a frame that makes
a channel active. They were run on release 1.1, on the lane stop at commit
1699b21, on the lane stop at commit 2b2eef5 (shared FIFO read index, lane
state taken at the end of each frame, RTL unchanged at 7af1472), and on both
variants of power-5D.

1. Method
=========

The input of a channel is moved from A to B while the channel is inactive and
ring_load has been high for 6 us, and B stays at the pins for 1 us more before
the next frame starts. The channel is then made active with P = 0, H = 0 and
BASE_PRESET = B. The trigger block is then two samples long and every sample
updates the baseline, so a stale sample gives a false trigger or moves the
baseline. No run may give an event, and BASELINE, read in a later frame, must
be {B, 8'h00}. A and B are at least 1,200 codes apart, and B lies between 762
and 3,364 codes, far above the threshold of 100.

Frames keep the timing of the Askim-DPP Interface Specification, section 5.
ring_din and ring_load change 2 to 12 ns after a rising edge of ring_clk
(100 ns), a frame has 48 shift edges and 8 load edges, and the next frame can
follow at once. Between frames the bench stretches one low phase of ring_clk
by less than one adc_dclk period. Because the ring period is five adc_dclk
periods, this places the execute edge of the next frame at a chosen phase of
adc_dclk. clk_core runs at 7.518 ns, asynchronous to both.

In two_edge the first frame is a write to an address in 0x2000 to 0x3fff,
where nothing is mapped. Its bits shifted left by two, with the two new
ring_din bits, form the CH_CTRL or CTRL write. A write frame stays in the
register after it has executed, so the second frame executes after the eight
load edges of the first and two shift edges. The input moves between the two
frames, when the lanes of the channel have shut.

In enable_ramp the input moves by 20 codes a sample in four legs of 150
samples (up, down, up, down) from 400 codes. The execute edge falls 7.5 us
after the start, half way up the second rise at 1,900 codes, which is the
preset. BASE_SHIFT is 4. A rise of 20 codes a sample gives a derivative d[n]
= y[n] - y[n-2] (Askim-DPP Specification, section 4.2) of 40 less the rise
of the baseline, and at most 80 where a fall turns into a rise, which
happens only before the enable. The threshold of 100 is never reached, so
HYSTERESIS plays no part. A stale word of 0 among the first samples gives
d[n] of about 1,900, and a word held from before the ramp about 1,500. The
input rests at 400 after the last fall. The baseline comes from above and
stops exactly at the input (section 4.3), so BASELINE must still read
{400, 8'h00}.

bist_enable follows the Askim-DPP Interface Specification, sections 6.2 and
7.2. DP_RESET is set before each start, and STALE_TABLE is cleared before
ENABLE is written. The tables are not reloaded, because no event is
expected. In the first case DP_RESET is cleared 2.5 us before BIST ends, so
that the datapath leaves reset at the end of BIST (Askim-DPP Specification,
section 8.1) with the ring quiet. TIMESTAMP, read later, counts the words
since that release. Counted from the execute edge of the start plus 2,571
clk_core cycles, it may be up to seven words lower, which covers the two
frame crossings and the restart of the write side. A release at the CTRL
write would give about 125 words more.

In chained every frame has 96 shift edges, as in a chain of two chips that
share ring_clk and ring_load. The first 48 bits, a write of ENABLE = 1 to
channel 7 of the second chip, must come out at ring_dout 48 edges later, and
channel 7 of this chip must stay disabled.

2. Runs
=======

The ten runs are listed in this table.

============  ==============================================================================
Run           Content
============  ==============================================================================
enable_phase  Channels 0 to 7 enabled one at a time with RUN set, the execute edge at
              0.3 ns plus 0 to 7 eighths of the adc_dclk period after its rising edge.
run_enabled   Channels 1, 2, 4 and 7 enabled with RUN at 0. Four times, the inputs go to A
              with a frame following and then to B in a quiet ring, and RUN is set at
              phases of 0.3 to 15.3 ns. BASELINE is read after RUN is cleared again.
resets        ADC_RESET, DP_RESET and both together, each set for one frame with RUN set.
              Channels 0 to 4 are disabled across them, have their inputs moved during
              the reset or in the quiet ring after it, and are enabled after it. Channel 5
              stays enabled across them with its input rising from 1,100 to 2,500 during
              ADC_RESET, and channel 6 with its input falling to its BASE_PRESET of 1,700
              during DP_RESET.
short_frame   Two bursts of shortest frames after a quiet ring, which enable channels 0
              to 3. The ring goes quiet after the last enable, and the input of channel 3
              then steps by 60 codes, which its baseline must follow.
ring_pause    ring_clk stopped for 4 us within the enable frames of channels 4 to 7, after
              1, 17, 47 and 48 shift edges (the last with ring_load already high), in its
              high or low phase. The input of channel 4 moves before its frame, the
              others 3 us into the pause.
reset_frame   rst_n asserted after 29 shift edges of a frame, and again 150 ns after the
              execute edge of an enable. One input moves during each reset. The chip is
              then set up again and two channels are enabled.
two_edge      Channels 0 to 7 enabled by two-edge frames at 1.6 ns plus 0 to 7 eighths
              of the adc_dclk period. Then four rounds with every channel enabled, in
              which the inputs fall while active, RUN is cleared and a two-edge frame sets
              RUN at 3.1 to 18.1 ns. CH_CTRL or CTRL is read back after each.
enable_ramp   Channels 1, 6, 3, 0, 5 and 2 enabled through the ramp at phases 3.3 ns
              apart from 0.3 ns.
bist_enable   Channel 2 enabled during BIST, with the datapath released at the end of
              BIST. Channel 5 runs until that BIST clears its ENABLE and is enabled after
              a second BIST with DP_RESET still set. STATUS, CH_CTRL and TIMESTAMP are
              read back.
chained       Channels 0 to 5 enabled by 96-edge frames at six phases 3.3 ns apart.
              CH_CTRL is read back after each enable.
============  ==============================================================================

The expected values follow the Askim-DPP Specification, sections 4.3 and 4.5.
A channel that becomes active loads its preset, and samples equal to it leave
the baseline unchanged. Channel 5 restarts at the marked word after ADC_RESET
and keeps its baseline, which then settles where the update of section 4.3
stops for a steady input. The bench iterates that update from {1100, 8'h00}
with BASE_SHIFT 3. After DP_RESET the channel starts again from its preset
and reaches the same value. Its input only rises, so its restored sample only
falls and cannot trigger. Channel 3 of short_frame has BASE_SHIFT 1, and its
step of 60 codes stays below the threshold. Its baseline is computed in the
same way.

3. Results
==========

Each run was simulated on RTL with the project's simulator through the source
lists of ``scripts/netlist_sim.py``, as ``flow/checks.mk`` builds them
(``+period_ns=7.518``, 4 threads). The two variants were taken from their
commits with ``git archive`` into a folder outside the repository. The results
are given in this table.

============  ===================  ====================  ====================
Run           release 1.1          A (f22a151)           B (8e04cca)
============  ===================  ====================  ====================
enable_phase  PASS                 FAIL (16 errors)      FAIL (16 errors)
run_enabled   PASS                 PASS                  PASS
resets        PASS                 FAIL (19 errors)      FAIL (10 errors)
short_frame   PASS                 FAIL (7 errors)       FAIL (7 errors)
ring_pause    PASS                 FAIL (8 errors)       FAIL (8 errors)
reset_frame   PASS                 FAIL (8 errors)       FAIL (8 errors)
============  ===================  ====================  ====================

Every enable with RUN set fails on both variants, at all eight phases, each
with a false event and a BASELINE off the preset. The first lines of
enable_phase on variant B were::

      160482.500 ns  channel 0 enabled, execute edge 0.30 ns after adc_dclk rises, input 1600
   BENCH ERROR 161530.771 ns: event 803f000000001edb (ch 0 trunc 0 lost 0 unres 0 len 64 trig 7899), none expected
   BENCH ERROR 178090.000 ns: BASELINE of channel 0 after enable read 0x00063511, expected 0x00064000

The first error of each failing run is given in this table. It is the same
on both variants except in resets.

============  =========  =================================================================
Run           Variant    First BENCH ERROR
============  =========  =================================================================
enable_phase  A, B       161530.771 ns: event 803f000000001edb (ch 0 ... trig 7899)
resets        A          166552.795 ns: event d03f000000001e8c (ch 5 ... trig 7820)
resets        B          184836.571 ns: event 803f00000000221e (ch 0 ... trig 8734)
short_frame   A, B       99928.279 ns: event 803f0000000012d3 (ch 0 ... trig 4819)
ring_pause    A, B       98289.355 ns: event c03f000000001281 (ch 4 ... trig 4737)
reset_frame   A, B       92417.797 ns: event 803f000000000b2a (ch 0 ... trig 2858)
============  =========  =================================================================

In resets, variant A also fails at channels 5 and 6, which stay enabled across
ADC_RESET, because its synchronizers close their lanes for two cycles after
the release. Variant B fails only where a channel is enabled after a reset.

run_enabled passes on both variants. They open the lanes on ENABLE alone,
so with ENABLE already set the lanes run whatever RUN is, and no stale word
can reach a channel when RUN rises. The run targets a lane stop that follows
RUN as well. To see each run fail once on such a fault, three further copies
were made outside the repository from the RTL of variant B. Their results
are given in this table.

=========================================================  =========================================
Copy                                                       Result
=========================================================  =========================================
C: synchronizer input ENABLE and RUN, no ring wake-up      all six runs fail, run_enabled with
                                                           8 errors
D: lanes open on synchronized ENABLE and RUN or on a       all six runs pass
ring flag set at shift edges, cleared once the frame
is answered (the scheme of the next release)
E: as D, but the lanes close 100 adc_dclk cycles (2 us)    ring_pause fails (1 error), the other
after the last shift edge                                  five pass
=========================================================  =========================================

Copy C printed::

      110082.500 ns  RUN set, execute edge 0.30 ns after adc_dclk rises
   BENCH ERROR 111130.099 ns: event 903f000000001503 (ch 1 trunc 0 lost 0 unres 0 len 64 trig 5379), none expected

Copy E fails only where ring_clk stops after the last shift edge, since any
later shift edge opens its lanes again before the execute edge::

   BENCH ERROR 174534.800 ns: BASELINE of channel 7 after a paused frame read 0x000543c1, expected 0x00053b00

The four later runs were simulated in the same way at commit 5a90cd1. The
results are given in this table. The six earlier runs also passed on 1699b21
and 2b2eef5.

============  ===========  =======  =======  ================  ================
Run           release 1.1  1699b21  2b2eef5  A (f22a151)       B (8e04cca)
============  ===========  =======  =======  ================  ================
two_edge      PASS         PASS     PASS     FAIL (16 errors)  FAIL (16 errors)
enable_ramp   PASS         PASS     PASS     FAIL (6 errors)   FAIL (6 errors)
bist_enable   PASS         PASS     PASS     FAIL (1 error)    FAIL (1 error)
chained       PASS         PASS     PASS     FAIL (12 errors)  FAIL (12 errors)
============  ===========  =======  =======  ================  ================

The first error of each failing run is the same on both variants and is
given in this table.

============  =================================================================
Run           First BENCH ERROR
============  =================================================================
two_edge      155636.659 ns: event a03f000000001db4 (ch 2 ... trig 7604)
enable_ramp   163470.415 ns: event 903f000000001f3c (ch 1 ... trig 7996)
bist_enable   53617.399 ns: event d03f0000000009c7 (ch 5 ... trig 2503)
chained       228726.655 ns: event b03f000000002bfb (ch 3 ... trig 11259)
============  =================================================================

bist_enable fails on the variants only at the first enable of channel 5,
before any BIST, which is the fault that enable_phase finds. Its BIST cases
cannot fail there, because ENABLE is written at least one frame before the
datapath is released and the variants open the lanes on ENABLE alone. For the
same reason the RUN rounds of two_edge pass on them. Copy C fails two_edge
with 56 errors, 40 of them in the RUN rounds. Further copies were made
outside the repository from the RTL of 2b2eef5, except copy I. Their results
are given in this table.

=========================================================  =========================================
Copy                                                       Result
=========================================================  =========================================
F: lanes open five adc_dclk edges (100 ns) late            two_edge fails (34 errors), the other
                                                           nine pass
F4: lanes open four adc_dclk edges late                    all ten runs pass
G: flag set only at a shift edge that follows another      all ten runs pass
H: lane state closed while the datapath is in reset        bist_enable fails (2 errors), the other
                                                           nine pass
I: commit 1699b21 with the per-channel read index loaded   enable_ramp fails (1 error), the other
only while the channel is active                           nine pass
J: BIST does not hold the datapath                         bist_enable fails (1 error), the other
                                                           nine pass
=========================================================  =========================================

Their first errors were::

   F  BENCH ERROR 209570.791 ns: event 903f00000000283d (ch 1 trunc 0 lost 0 unres 0 len 64 trig 10301), none expected
   H  BENCH ERROR 95206.975 ns: event a03f0000000000d1 (ch 2 trunc 0 lost 0 unres 0 len 64 trig 209), none expected
   I  BENCH ERROR 263865.787 ns: event d03f0000000032d8 (ch 5 trunc 0 lost 0 unres 0 len 64 trig 13016), none expected
   J  BENCH ERROR 126278.000 ns: TIMESTAMP after the release at the end of BIST read 1690, expected 1562 to 1569

Copy F fails at execute phases of 9.1 and 16.6 ns and in the last three of
the four RUN rounds. In simulation the lanes open about 40 ns after the first
shift edge and the write takes effect about 30 ns after the execute edge, so
the lanes of a two-edge frame may open up to 80 ns later without a stale
word. The worst case of the Askim-DPP Specification, section 3.3, which adds
a late flop to each synchronizer, leaves 47.8 ns. Copy G, whose flag is set
only at the second shift edge (k = 1 in that section), still passed every
run, since the worst case is not reached here.

In copy H the lane state is taken only at the end of a frame, so the release
at the end of BIST leaves the lanes of channel 2 shut until the next frame.
The channel takes words of 0 until then and triggers when the lanes open
(trig 209).

Copy I fails only with a moving input. Its first strobe after the enable
comes with the entry of an older pop, which holds a true sample of the
input, so a steady input hides it. It failed at one of the six phases
(channel 5, 13.6 ns).

The simulated length and time of each run are given in this table, the first
six on release 1.1 and the last four on 2b2eef5. The simulator times are
wall-clock times with 4 threads. The Verilator times come from a build like
sign-off's (``--binary --timing``) on the same machine, which took 2.4 s for
test=threshold of bench-2 at the time of the first six.

============  ===============  ===============  ===============
Run           Simulated (us)   Simulator (s)    Verilator (s)
============  ===============  ===============  ===============
enable_phase  302.8            0.6              2.7
run_enabled   268.8            0.4              2.2
resets        297.0            0.6              2.7
short_frame   162.7            0.3              1.9
ring_pause    178.2            0.4              1.8
reset_frame   197.3            0.4              2.4
two_edge      420.8            0.6              5.2
enable_ramp   307.0            0.6              5.0
bist_enable   210.3            0.6              2.8
chained       463.8            0.6              7.2
============  ===============  ===============  ===============

When the last four were timed, enable_phase took 4.2 s in Verilator on
2b2eef5, against 2.7 s before. In Verilator the first six runs also passed from a start of all
ones and from random starts with seeds 1 and 7, and variant B failed as in
the first table. The last four were run from the default start only.

4. Sign-off
===========

``signoff run signoff/askim.toml --only bench -j 4 --out build/so_bench``
passed with 17 of 17 items in 39 s. The bench check runs only the bench of
``design.json``, so this bench is judged by coverage and mutants, and on the
netlist by ``make gate_runs``. ``--only coverage`` built it and passed all
six runs, with these figures::

   PASS  coverage     3 of 3 items passed, 116 s
           note: lines: 99.4% by the design's own bench alone, which is what binds at a release
           note: branches: 98.5% by the design's own bench alone, which is what binds at a release

With all benches it covers 987 of 991 lines (99.6%) and 398 of 403 branches
(98.8%). The bench check noted that the twelve main runs took 44 s in all on
the loaded machine, against 40 s aimed at.

With the ten runs, ``--only coverage`` passed in 114 s on the RTL of commit
1699b21, which has no shared read index. All benches then cover 1,006 of
1,010 lines (99.6%) and 406 of 411 branches (98.8%). Its build ran each of
the four later runs in 0.8 to 2.7 s.

5. Not Checked
==============

The mutant run and the netlist runs of ``make gate_runs`` were not made with
this bench. Only the 7.518 ns clk_core period and the 100 ns ring_clk period
are used, apart from the stretched low phases and the pauses. Events are only
counted, not compared with the model. The variants of power-5D were run with
the simulator and variant B also in Verilator, but neither with sign-off. The
copies F to J were run with the simulator only.

Every synchronizer resolves at once in simulation, so the worst-case timing
of the Askim-DPP Specification, section 3.3, is not reached, and two_edge
leaves about 80 ns to spare rather than 47.8 ns. bist_enable does not reload
the tables and reads STATUS at fixed times instead of polling it. chained
models this chip alone, with no second chip behind it.
