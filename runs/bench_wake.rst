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

2. Runs
=======

The six runs are listed in this table.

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

The simulated length and time of each run on release 1.1 are given in this
table. The simulator times are wall-clock times with 4 threads. The Verilator
times come from a build like sign-off's (``--binary --timing``) on the same
machine, which took 2.4 s for test=threshold of bench-2 at the time.

============  ===============  ===============  ===============
Run           Simulated (us)   Simulator (s)    Verilator (s)
============  ===============  ===============  ===============
enable_phase  302.8            0.6              2.7
run_enabled   268.8            0.4              2.2
resets        297.0            0.6              2.7
short_frame   162.7            0.3              1.9
ring_pause    178.2            0.4              1.8
reset_frame   197.3            0.4              2.4
============  ===============  ===============  ===============

In Verilator every run also passed from a start of all ones and from random
starts with seeds 1 and 7, and variant B failed as in the first table.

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

5. Not Checked
==============

The mutant run and the netlist runs of ``make gate_runs`` were not made with
this bench. No input moves within 1 us of an execute edge, so a lane that
closes for the few cycles between the execute edge and the arrival of the new
channel state is not seen. Only the 7.518 ns clk_core period and the 100 ns
ring_clk period are used, apart from the stretched low phases and the pauses.
Events are only counted, not compared with the model. The variants of power-5D
were run with the simulator and variant B also in Verilator, but neither with
sign-off.
