..
   ----------------------------------------------------------------------------
   power_4.rst  Channel unit gates and gated pipeline banks
   ----------------------------------------------------------------------------

=====================================================
power-4: channel unit gates and gated pipeline banks
=====================================================

At signoff-1 the final layout took 4.54 mW in idle and 19.22 mW in the partial
run, 15.6% and 66.0% of the 29.14 mW full load. Per-instance power of that
layout showed where the idle figure came from. The clock tree buffers took
2.20 mW, of which 0.77 mW was the channel array tree below its unit gate,
0.80 mW the clk_core root and trunk and 0.45 mW the adc_dclk tree. The ADC capture
registers took 0.54 mW and the FIFO 0.40 mW. The channel array gate opened on
every sample strobe and on the cycle after it, because in_valid was a register
on the array clock, so the array tree ran in about three of every four core
cycles with nothing to load. In the partial run the pipeline registers took
5.36 mW and buffer_ctrl 1.42 mW.

Two candidates were built from synthesis to the final GDS with ``make final
THREADS=4`` and measured with the power check of flow/checks.mk, first on the
clock tree stage with ``make power_cts`` (the DEF of the cts stage, a netlist
written from its database, wires estimated from placement) and then on the
final layout with ``make power`` and its extracted SPEF. Candidate A is commit
57b5101 and candidate B is commit 56d1829. The figures of A at the clock tree
stage came from the same steps run directly, before the target existed.

1. Changes
==========

Both candidates make these changes to the RTL:

- The pipeline and buffer_ctrl banks are gated as in power-3.
- The channel array gate is replaced by one unit gate per channel, opened only
  when a gate of that channel can open (a new sample, a settings write, a
  taken sample while recheck is set, an enable change, the mode flags, a lost
  pulse or a grant).
- in_valid is no longer a register. It is the FIFO strobe of the cycle before
  (``rd_step_valid``) with the delayed enable, which gives the same value.
- Each 12-bit lane of the ADC word loads only when its sample differs.

Candidate A also left the FIFO entry gates shut once eight equal unmarked words
had been written. Its count of equal writes changes no output, so a stuck bit
of it survives every test, and the mutant run of A caught 25 of 30 (the limit
is 26). Candidate B takes that skip out and keeps everything else. The ports
added are given in this table. The chip ports are unchanged.

==============  ==============================  ==========================================
Module          Port                            Use
==============  ==============================  ==========================================
channel         sample_taken (in)               FIFO strobe of the cycle before
channel         settings_write (in)             any write over the ring, sets recheck
sample_fifo     rd_step_valid (out)             drives sample_taken
adc_capture     scan_en (in)                    test enable of the lane gates
clock_ctrl      chan_wake, clk_chan (8 bits)    one gate per channel
event_pipeline  scan_en (in)                    test enable of its gates
buffer_ctrl     scan_en (in)                    test enable of its gates
==============  ==============================  ==========================================

2. Results
==========

The three workloads gave the standard-cell figures in this table (typical
corner, ratio to full load in parentheses).

==========  ==============  ==============  ==============  ==============  ==============
Workload    signoff-1       A, cts (mW)     A, final (mW)   B, cts (mW)     B, final (mW)
            final (mW)
==========  ==============  ==============  ==============  ==============  ==============
Full load   29.14           15.33           17.33           15.68           17.61
Idle        4.54 (15.6%)    2.18 (14.2%)    2.98 (17.2%)    2.52 (16.1%)    3.32 (18.8%)
Partial     19.22 (66.0%)   9.18 (59.9%)    10.59 (61.1%)   9.48 (60.5%)    10.85 (61.6%)
==========  ==============  ==============  ==============  ==============  ==============

The power check of B's final layout printed these lines.

.. code-block:: text

   workload      56.6us  17.614mW  0.440mW 30.043mW    100.0%  100.0%          PASS
   idle          37.4us   3.317mW  0.002mW  9.542mW    100.0%   18.8%     15%  FAIL
   partial       25.0us  10.848mW  0.143mW 23.176mW    100.0%   61.6%     55%  FAIL

The groups of the final layouts are given in this table, with SRAMs and pads
apart. The clock group is split into the tree (buffers, inverters and clock
muxes) and the clock gates, and register clock pins are counted with the
sequential group. The gates of signoff-1 at full load were not split out.

==========  ==========  ==========  =============  ==========  ==========  ========  ========
Layout      Workload    Sequential  Combinational  Clock tree  Gates       SRAMs     Pads
                        (mW)        (mW)           (mW)        (mW)        (mW)      (mW)
==========  ==========  ==========  =============  ==========  ==========  ========  ========
signoff-1   Full load   17.35       3.46           8.33 together           0.44      30.04
signoff-1   Idle        1.31        0.73           2.29        0.21        0.002     9.54
signoff-1   Partial     11.14       1.99           5.66        0.43        0.14      23.18
A           Full load   8.49        3.11           4.94        0.80        0.44      30.04
A           Idle        0.78        0.69           1.44        0.07        0.002     9.54
A           Partial     5.04        1.83           3.26        0.46        0.14      23.18
B           Full load   8.49        3.13           5.19        0.81        0.44      30.04
B           Idle        0.99        0.70           1.56        0.08        0.002     9.54
B           Partial     5.04        1.85           3.49        0.46        0.14      23.18
==========  ==========  ==========  =============  ==========  ==========  ========  ========

In B's idle run the clk_core root and trunk take 0.93 mW, the adc_dclk tree
0.37 mW, the FIFO registers 0.39 mW, the ADC pin capture 0.33 mW and the
eight channels together 0.10 mW. The channel trees are still in idle. The
FIFO entries and the adc_dclk tree account for most of the 0.34 mW between A
and B.

Synthesis gave the figures in this table. WNS is the synthesized netlist
before repair at the slow corner. The last row gives setup WNS and the worst
hold slack of the final layout, from sign-off for signoff-1 and B and from the
flow's own timing for A.

=======================  ===============  ===============  ===============
Figure                   signoff-1        A                B
=======================  ===============  ===============  ===============
Logic cells              41,161           39,313           39,337
All cells                43,042           40,747           40,798
Registers                10,732           10,748           10,743
Clock gates              253              331              331
Synthesis WNS            -1.53 ns         -1.84 ns         -2.09 ns
Final layout             +0.38, +0.10 ns  0.00, +0.12 ns   +0.36, +0.10 ns
=======================  ===============  ===============  ===============

The worst synthesized path now ends at recheck, through the baseline update
compare of the same channel, which was the worst path before. The flow's own
timing of B read -0.37 ns on the ADC pin capture (high_half[2]), which the RTL
change does not touch. Sign-off passed B's final layout in its slack and
electrical checks, every mode and corner, with setup +0.355 ns and hold
+0.100 ns.

3. Checks
=========

The checks of B gave the results in this table.

=============================  ==============================================  =======
Check                          Result                                          Verdict
=============================  ==============================================  =======
Testbench (design, bench)      14 of 14 design items, 12 of 12 runs            pass
Coverage                       lines 99.4%, branches 98.5%                     pass
Mutants                        26 of 30 over all modules, 16 of 20 in control  pass
Equivalence, stitched netlist  equivalent, test_mode and scan_en held at 0     pass
Unknown outputs                0 unknown samples in 58 words, RTL and final    pass
SRAM idle                      no enable interval in the whole idle run        pass
BIST on the final netlist      629 events, BENCH PASS                          pass
Sign-off structure, crossings  7 and 13 items, final netlist                   pass
Sign-off equiv, rtl            6 and 7 items, scan_en and test_mode at 0       pass
Sign-off gatesim               24 runs on both netlists                        pass
Sign-off slack, electrical     57 and 28 items, every mode and corner          pass
=============================  ==============================================  =======

In the rtl check 187 of 34,813 compare points (past_rearm bits of the
channels among them) rest on 20,000 random cycles instead of a proof.

A passed the testbench and coverage and failed the mutant run. Of the four
mutants over all modules that survive in B, two need an SRAM fault to be seen
(clear of collar 5 stuck at 0, BIST write enable of buffer 4 stuck at 1), one
holds the first stage of the datapath reset synchronizer at 1, and one takes
the reset from in_mark. The last changes no output, because in_mark is read
only in the cycle after a capture, when it equals the mark of the captured
word.

A third candidate, C, kept each FIFO entry gate shut for a write that would
leave the entry as it is, a compare of the new word with the entry. It passed
the testbench and coverage, but its mutant run also caught only 25 of 30,
because the compare stuck at 1 (which only writes an entry again) was neither
caught nor proved harmless. C was not committed and its power was not
measured.

The power check now fails on a summary without the new groups. Run on the
summaries of an earlier check it printed ``FAIL power:
build/askim/checks/gate/workload.power: no clock_tree_w``.

4. What remains
===============

Neither candidate meets a target on the final layout. A met the idle target
with the clock tree in place and estimated wires, and the extracted wires of
the final layout added 0.8 mW in idle and 2.0 mW at full load.

The partial target cannot be reached by these means. With full load taken as
E + F and the partial run as E/2 + F + L, where F is the idle figure and L the
rest, B gives E = 14.29 mW and L = 0.38 mW. The partial ratio reaches 55% only
when F falls below 0.74 mW, or below 1.59 mW if L is removed as well.

The capture and FIFO lanes of a disabled channel were not gated. Their clock
would have to come from the channel enable synchronized into adc_dclk, and the
first words that a channel takes after its enable would then come from a
stopped lane. That changes the baseline and the pre-trigger samples of a
channel enabled with a short holdoff, so it is a change of function.

The clk_core root and trunk, 0.93 mW in idle, belong to the clock tree
structure and are not changed here. Glitches are not counted and only seed 1
was run. The partial arithmetic above rests on this run's figures alone.
