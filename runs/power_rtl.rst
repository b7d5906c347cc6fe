..
   ----------------------------------------------------------------------------
   power_rtl.rst  Clock gating of idle register banks in the RTL
   ----------------------------------------------------------------------------

====================================================
power-2: gating the free-running and idle banks
====================================================

The first power measurement (power.rst) found idle power dominated by clock
pins of registers that hold their value: about 260 enable flops on the
free-running core clock, and some 150 front-end flops per channel clocked on
every sample. This change puts those banks behind clock gates opened by the
condition that loads them. It was measured with the project's power check on a
stitched netlist built from the changed RTL on top of commit e92dfdc, with
wires estimated from placement and no clock tree, which is the same kind of
netlist as the stitched baseline of power.rst.

1. Changes
==========

Every gate is a ``clock_gate`` with its test enable on scan_en. The banks and
the conditions that open their gates are given in this table.

==============  ====================================================  ================================================
Unit            Bank                                                  Gate opens on
==============  ====================================================  ================================================
event_arbiter   issue_channel, issue_event, last (76)                 an issue
event_arbiter   grant, issue_valid, spacing, in_flight (18)           an issue, a grant, a spacing count or a retire
output_unit     held_event (64)                                       read data from the buffers
output_unit     evt_data, words_left, remaining (66)                  a boundary that sends a word or ends an event
output_unit     fetch state (11)                                      a non-empty buffer, a read, a reset or a start
sample_fifo     timestamp, low 4 and high 28 bits                     a strobe, and a strobe that carries into bit 4
ring_if         read_data (32)                                        a response
channel         in_sample, in_mark (13)                               a strobe with a new sample or mark
channel         base (20)                                             a preset, or an update that changes it
channel         restored_last, past levels, write pointer, repeats    a sample that differs, a blocked sample, or
                (51), and the 16 pre-trigger entries below it         fewer than 16 equal samples in a row
channel         armed, counters, window state, step registers (51)    blocked, disarmed, above the threshold, window
                                                                      open or holdoff running
channel         queue_write, lost, lost_pending, restart_flag (6)     step_valid or lost
channel         enabled_q, fresh, step_valid, window_open,            any of these set, an enable change, or a
                restart_pending (5)                                   decision load
==============  ====================================================  ================================================

The per-channel copy of the sample time (in_time, 32 flops in each channel) is
removed. Every channel sees every word in the same cycle and takes the time of
a sample two cycles after its strobe, so sample_fifo now gives one shared
value, the word count less one or two depending on whether a strobe followed
at once. The channel's timestamp input carries it.

After 16 equal samples every pre-trigger entry holds the same value. A further
equal sample then leaves the entries, the write pointer and the derivative
history unchanged, and the write pointer resumes from where it stopped. The
pre-trigger entry gates are clocked from the history gate, so their 128 clock
pins stop with it. This makes a third gate level for those entries only. A
threshold or hysteresis written while the channel is active, which the
specification leaves undefined, is now taken up only when the history loads,
which after 16 equal samples waits for a sample that differs.

Ports were added as this table gives. No port was removed, and the behaviour
at the chip ports is unchanged.

==============  =========================  ===========================================
Module          Port                       Use
==============  =========================  ===========================================
event_arbiter   scan_en (in)               test enable of its gates
output_unit     scan_en (in)               test enable of its gates
ring_if         scan_en (in)               test enable of its gate
sample_fifo     rd_step_timestamp (out)    time of the word strobed two cycles before
channel         timestamp (in)             now driven by rd_step_timestamp
==============  =========================  ===========================================

A disabled channel already clocked no front-end register, because its capture
required the channel to be active. Per-instance power of the partial run
of route-1 gave 0.14 mW for each disabled channel, mostly its 12 flops on
the channel clock and its gate clock pins. Now only in_valid and the
gate clock pins remain.

2. Results
==========

The three workloads gave the figures in this table (stitched netlists, typical
corner, estimated wires).

==========  ==================  ==================
Workload    power.rst (mW)      This change (mW)
==========  ==================  ==================
Full load   18.43               16.29
Idle        8.40 (45.6%)        2.17 (13.3%)
Partial     13.22 (71.8%)       11.00 (67.5%)
==========  ==================  ==================

The groups of the changed netlist are given in this table.

==========  ================  ==================  ===========
Workload    Sequential (mW)   Combinational (mW)  Clock (mW)
==========  ================  ==================  ===========
Full load   11.59             3.11                1.59
Idle        1.31              0.47                0.39
Partial     8.13              1.68                1.19
==========  ================  ==================  ===========

Synthesis and placement gave the figures in this table. WNS is the synthesized
netlist before repair at the slow corner, and the placed slack is the clk_core
group of the placement report, with ideal clocks.

===================  ===============  ===============
Figure               Before           This change
===================  ===============  ===============
Logic cells          41,197           41,161
All cells            43,032           43,042
Registers            10,955           10,732
Clock gates          221              253
Synthesis WNS        -1.79 ns         -1.53 ns
Placed clk_core      +0.220 ns        +0.171 ns
===================  ===============  ===============

Both placed worst paths run from a channel queue pointer through the queue
head and the arbiter's channel select into issue_event. The synthesis WNS of
the base loop varies by about 0.4 ns with changes elsewhere in the design. The
same channel RTL gave -1.79 ns and -2.18 ns, and with the baseline gate
enable written as a mask test on the difference the change gave -2.16 ns. The
enable is therefore the compare of base_next with base.

3. Checks
=========

The twelve testbench runs passed, and the stitched netlist is equivalent to
the RTL (test_mode and scan_en held at 0). The other checks of flow/checks.mk
passed on the same netlist, with no unknown output in 58 words, no SRAM enable
in the idle run and 629 events in the BIST run.

The power check failed to read the activity of all three runs with the
message ``Error: power_report.tcl, 47 stoll``. The activity reader takes a
variable identifier that begins with ``#`` after a vector or real value for a
time step, and the new netlist gave such identifiers to some SRAM model
variables. The dumps were copied with those identifiers renamed, and
scripts/power_report.tcl and scripts/power_report.py were then run directly
with the settings of flow/checks.mk.

4. What remains
===============

The idle ratio meets its target on the stitched netlist. Per-instance power
of the idle run gives 0.54 mW for adc_capture, 0.44 mW for the FIFO entries,
synchronizers and counter, 0.48 mW of other logic and 0.38 mW for the eight
channels. The clock tree and extracted wires, which added 4.3 mW in idle at
route-1, are not included, and the ratio was not checked on a routed netlist.

The partial ratio misses by 12 points. The pipeline takes 2.30 mW in the
partial run against 2.45 mW at full load, and buffer_ctrl 1.42 mW against
2.03 mW, although the partial run has half the events. Neither unit has
gates inside its unit clock, and the read capture registers load on every
buffer clock. The ADC capture and the FIFO take 1.5 mW in both runs.

Port timing and the timing of the third gate level were not checked with a
clock tree, because none was built. The event port registers are now behind
a gate, which delays their clock against evt_clk by one gate.
