..
   ----------------------------------------------------------------------------
   power_partial.rst  Clock gates inside the pipeline and buffer units
   ----------------------------------------------------------------------------

======================================================
power-3: gating the pipeline and buffer register banks
======================================================

At power-2 the partial load (channels 4 to 7 disabled, 0 to 3 at full rate)
took 67.5% of full load, against a target of 55%. The pipeline took 2.30 mW
in the partial run against 2.45 mW at full load, and buffer_ctrl 1.42 mW
against 2.03 mW, although the partial run has half the events. Neither unit
had a gate inside its unit clock, and that clock runs for most of both
workloads, so every register of both units was clocked in nearly every cycle.
The 512 read capture flops of the buffers took the macro outputs on every
buffer clock.

This change gives the register banks of both units their own clock gates,
opened by the condition that loads them. It was measured with the power check
of flow/checks.mk on a stitched netlist built from the changed RTL on top of
commit 350c36c (TAIL_DEPTH 1, wires estimated from placement, no clock tree),
which is the same kind of netlist as power-2.

1. Changes
==========

Every gate is a ``clock_gate`` with its test enable on scan_en. A register
behind a gate loads on every pulse of its gate, so most of these flops lost
their enable mux. The banks and the conditions that open their gates are
given in this table (h is the hop number, II = 2 x TAIL_DEPTH).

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

A macro output changes only at a clock edge with its memory and read enables
high (or their BIST counterparts while A_BIST_EN is high), so a capture
register that loads only in the cycle after such a read holds the same data
at every use as before. The capture enable is a register (men and ren of the
cycle before, or the collar's BIST enables), and the path from the macro pins
to the capture flops stays free of logic. After reset a capture register
now holds zero until its first read instead of following the macro output,
which nothing reads without a read of its own.

The BIST broadcast of mbist holds still outside a run, since the enables are
cleared and the address, data and expect registers keep their last value. The
collars are therefore clocked only during a run, for the cycle of the clear
and until their last compare. These 210 flops were not part of the first
plan for this change.

Every enable comes from registers through at most a 3-bit compare and an OR.
The stage valid chain, the SRAM enable registers, retire, out_valid, the BIST
counters and the read response registers of buffer_ctrl load in most cycles
and stay on the unit clock.

Ports were added as this table gives. The behaviour at the chip ports is
unchanged.

==============  ==============  ============================================
Module          Port            Use
==============  ==============  ============================================
event_pipeline  scan_en (in)    test enable of its gates, from askim_core
buffer_ctrl     scan_en (in)    test enable of its gates, from askim_core
==============  ==============  ============================================

2. Results
==========

The three workloads gave the figures in this table (stitched netlists,
typical corner, estimated wires).

==========  ==================  ==================
Workload    power-2 (mW)        This change (mW)
==========  ==================  ==================
Full load   16.29               12.79
Idle        2.17 (13.3%)        2.17 (16.9%)
Partial     11.00 (67.5%)       7.62 (59.6%)
==========  ==================  ==================

The groups of the changed netlist are given in this table.

==========  ================  ==================  ===========
Workload    Sequential (mW)   Combinational (mW)  Clock (mW)
==========  ================  ==================  ===========
Full load   8.64              2.72                1.42
Idle        1.29              0.48                0.39
Partial     5.17              1.49                0.97
==========  ================  ==================  ===========

Per-instance power of the two units (their registers and gates, since the
combinational cells of the flat netlist carry no unit name) is given in this
table.

===============  ===========  ===========  ===========  ===========
Unit             power-2      power-2      This change  This change
                 full (mW)    partial      full (mW)    partial
===============  ===========  ===========  ===========  ===========
event_pipeline   2.45         2.30         1.52         0.74
buffer_ctrl      2.03         1.42         0.27         0.15
===============  ===========  ===========  ===========  ===========

The largest banks left in the pipeline are the forwarded event fields, which
take 0.39 mW at full load (info 0.23, integral 0.09, gain 0.07 mW). At
TAIL_DEPTH 1 each event's info fields are copied seven times on their way to
the output stage.

Synthesis and placement gave the figures in this table. WNS is the
synthesized netlist before repair at the slow corner, and the placed slack is
the clk_core group of the placement report, with ideal clocks.

===================  ===============  ===============
Figure               power-2          This change
===================  ===============  ===============
Logic cells          41,161           39,055
All cells            43,042           40,565
Registers            10,732           10,743
Clock gates          253              316
Synthesis WNS        -1.53 ns         -1.56 ns
Placed clk_core      +0.171 ns        +0.252 ns
===================  ===============  ===============

The synthesized worst path is still the channel baseline gate enable
(g_channel[5] from in_sample into u_gate_base), and the placed worst path
still runs from a channel queue pointer into issue_event. The worst
pipeline endpoint before repair is out_event at -1.28 ns, and no gate enable
of the two units is among the failing endpoints.

3. Checks
=========

The checks gave the results in this table.

=============================  ==============================================  =======
Check                          Result                                          Verdict
=============================  ==============================================  =======
Testbench (design, bench)      14 of 14 design items, 12 of 12 runs            pass
Mutants                        26 of 30 over all modules, 16 of 20 in control  pass
Equivalence, stitched netlist  equivalent, test_mode and scan_en held at 0     pass
=============================  ==============================================  =======

Of the mutants that survive, two are in the buffer collars (clear of collar 5
stuck at 0, BIST write enable of buffer 4 stuck at 1). Both need an SRAM fault
to be seen, as at bench-1.

4. What remains
===============

The partial ratio still misses by 4.6 points. In the partial run the
channels take 3.04 mW, the FIFO 0.83 mW, the ADC capture 0.71 mW and the
pipeline 0.74 mW (registers and gates). The idle ratio now misses its 15%
target on the stitched netlist, because full load fell by 3.5 mW while idle
did not change. A slot per event in flight, written once at issue and read at
each stage, would remove most of the forwarded-field power.

The asynchronous group of the placement report shows -0.072 ns on the release
of the core reset into a buffer capture register, through a chain of 34
buffers that placement repair built on the reset net. The reset net itself
was not changed, and the path was not checked with a clock tree.

BIST failure detection was not checked, because no SRAM fault can be injected
from the ports. The collar gate rests on the mbist sequence described above.
Power was measured at TAIL_DEPTH 1 only.

5. Decision
===========

The change was not taken into the RTL. It came after the freeze at c437334,
and on the same kind of netlist it traded one miss for another: partial fell
from 67.5% to 59.6%, still over 55%, while idle rose from 13.3% to 16.9%, over
15%. Both ratios stay listed in signoff/pending with the figures of the frozen
RTL. A later power change has to lower the share that does not scale with
events (channel front ends, FIFO and ADC capture, 4.6 mW of the 7.62 mW
partial figure) as well as the pipeline's forwarded fields.
