..
   ----------------------------------------------------------------------------
   bench_ext.rst  Release and threshold bench for the mutant survivors
   ----------------------------------------------------------------------------

===============================================
bench-2: release and threshold bench, mutants
===============================================

The mutant run of release 1.0 (signoff-2) left five survivors that the main
bench does not catch. Two of them are caught by a second bench of the same
top, ``askim_ext_tb`` (``tb/askim_ext_tb.sv``), which drives and observes only
the chip ports. The other three change no output while scan_en is 0, and
their proofs stand beside the bench's ``[[extra_bench]]`` entry in
``signoff/askim.toml`` and in section 3. Sign-off ran on commit 4090578 with
the RTL of release 1.0, which is unchanged.

1. Tests
========

The bench has two runs, listed in this table with the survivor that each
catches.

==============  ==============================================================  ===========================
Run             Content                                                         Survivor caught
==============  ==============================================================  ===========================
test=release    rst_n released 1 ns after a clk_core edge, three times, with    18, ``u_datapath_sync.meta``
                an ADC rising edge between core edges 3 and 4, 4 and 5, and 5   stuck at 1
                and 6. A pulse follows 700 samples after the first ADC edge
                past core edge 5, and its trigger timestamp less 700 must be
                equal in all three.
test=threshold  A different THRESHOLD written to every channel with bits 31 to  97, ``REG_THRESHOLD`` write
                13 set, and read back. Channels 0 and 1 at 300 and 299 (with    decode stuck at 0
                BASE_SHIFT 15) then see pulses of 298, 299 and 300 codes, and
                must give one and two events at the expected timestamps.
==============  ==============================================================  ===========================

The datapath reset rises at core edge 5 after rst_n (two edges in the core
synchronizer, one in the merge flop and two in the datapath synchronizer), and
the FIFO write side starts from the first ADC edge after it. The main bench
learns each timestamp origin from its first event, so a release one cycle
early went unseen (all-18 of bench-1). With the ADC edge between core edges 4
and 5, a release at edge 4 starts the FIFO one word early, and every timestamp
of that trial grows by one. In the other two trials no ADC edge falls
between core edges 4 and 5, so a release at either edge starts the FIFO on
the same word. The three offsets therefore agree on the RTL (-1 each) and
differ in one trial on the mutant.

The main bench moves a threshold on channel 7 alone (test=pileup) and reads
none back, so a lost THRESHOLD write on any other channel passes it. The
read-back catches a lost write on every channel, and the trigger check shows
that the written value is the one that the compare uses, to the code.

2. Hand Injection
=================

Each survivor was injected into a copy of the RTL outside the
repository (``build/mutant_1`` to ``build/mutant_5``). The channel and
synchronizer survivors sit in one instance only, so the copy gives that
instance a renamed module with the change. The REG_THRESHOLD decode was
removed for all eight channels. Each copy was built with Verilator as sign-off
builds it (``--binary --timing --x-initial unique --x-assign unique
-DFUNCTIONAL``, the kit's SRAM models) and run with ``+test=NAME
+period_ns=7.518``. The results are given in this table.

=======  ==============================================  ===============  ==============
Mutant   Change in the copy                              test=release     test=threshold
=======  ==============================================  ===============  ==============
none     release 1.0 RTL                                 PASS             PASS
18       ``held <= 1'b1`` in the datapath synchronizer   FAIL (1 error)   PASS
22       no reset on ``in_mark`` of channel 0            PASS             PASS
95       integrator gate enable ``step_valid`` alone,    PASS             PASS
         channel 6
97       ``REG_THRESHOLD`` case item removed             PASS             FAIL (9 errors)
102      ``resp_rdata`` reloaded from the table branch   PASS             PASS
         whenever the read branch is not taken
=======  ==============================================  ===============  ==============

Mutant 18 printed::

       34973.000 ns  ADC edge at core edge 3 to 4: trigger timestamp = sample offset -1
       50973.000 ns  ADC edge at core edge 4 to 5: trigger timestamp = sample offset 0
       66973.000 ns  ADC edge at core edge 5 to 6: trigger timestamp = sample offset -1
    BENCH ERROR 66973.000 ns: timestamp offset 0 with the ADC edge at core edge 4 to 5, -1 at edge 3 to 4

and mutant 97, after eight read-back errors::

    BENCH ERROR 114173.000 ns: THRESHOLD of channel 7 read 0x00000064, written 0x000013ca
    BENCH ERROR 179657.200 ns: 3 events on channel 0 (threshold 300) and 3 on channel 1 (299), expected 1 and 2

The bench also passed on the final netlist of signoff-2 (commit 33194eb, the
same RTL) in Verilator from three random starts (``+verilator+rand+reset+2``,
seeds 1 to 3) and from all ones, in 3.0 to 4.7 s for test=release and 7.2 to
8.9 s for test=threshold. It passed on the RTL in the project's simulator,
which runs in four states, with the same offsets.

3. Survivors That Change No Output
==================================

Mutants 22, 95 and 102 change no output while scan_en is 0, which holds in
every functional run and on the netlist, where scan_en = 1 shifts the scan
chains. Sign-off's proof leaves scan_en free, and scan_en = 1 opens every
clock gate of the RTL, so they stay survivors in its count. The proofs for
scan_en = 0 are as follows.

Mutant 22 (``in_mark`` of channel 0 never reset). in_mark is read only by
restart and by the front gate enable (input_moves). restart reaches registers
only through enables and data qualified by accept, and an accept needs a
capture one cycle earlier, because sample_taken is the FIFO strobe one flop
later under the same reset and enabled_q follows enabled by one cycle. A
capture leaves in_sample and in_mark equal to the word in both designs, so
in_mark can differ only up to the first capture after a reset, before any
accept. There the only other effect is front_load, a term of the unit gate
enable (active) and of any_load. In that cycle accept is 0 and recheck still
holds its reset value 1, and every other gate of the channel is shut or has
its enable among the terms of active. A missing or extra unit clock pulse
therefore changes no register.

Mutant 95 (``step_extend`` of channel 6 stuck at 1). step_extend is read only
by the integrator gate enable, step_valid & (step_start | step_extend). The
mutant adds integrator clocks on restart steps, the only steps with neither
start nor extend. A restarting sample is blocked and sees no open window, so
it starts and pushes nothing and clears window_open. The integral is read next
at a push of a window that opened with step_start after the restart, and that
step loads the integrator from the delayed sample alone.

Mutant 102 (``table_req && table_done`` stuck at 1 for resp_rdata). resp_valid
is unchanged, and resp_rdata differs only after clk_config edges that take
neither response branch. It is read only by ring_if.read_data, whose gate
opens only while resp_valid = 1. resp_valid is 1 only in the cycle after an
edge that took one of the two branches, which load the same value in both
designs, and read_data takes that value at the next edge, before a reload of
resp_rdata can show.

Each argument was also tried as a miter of the original against the mutated
unit, built by Yosys with clk2fflogic from a start of zeros and given to ABC
(``&scorr``, then ``dprove``). The miters lie outside the repository. The
channel miters put each channel behind its own unit gate and, for the FIFO
environment, register every input on clk and derive sample_taken from
sample_valid. The results are given in this table.

=======  ===============================================  ===============================  =======
Mutant   Miter                                            Result                           Time
=======  ===============================================  ===============================  =======
95       channel, FIFO environment, scan_en 0             equivalent                       16 s
95       channel, FIFO environment, scan_en free          output asserted in frame 9       7 s
22       channel, FIFO environment, scan_en 0             undecided, PDR to frame 11       84 s and
                                                                                           1,200 s
22       channel, sample_taken free, scan_en 0            output asserted in frame 7       19 s
102      ring_if and config_regs with the unit gate       undecided, ABC crashed           1,009 s
=======  ===============================================  ===============================  =======

Only mutant 95 is proved formally. For 22 and 102 the equal registers hang on
gated clocks that differ for a cycle, which the correspondence step cannot
carry, and the written arguments above are the proofs. The two failing miters
show that the flow finds a difference where one exists.

4. Sign-off
===========

``signoff run signoff/askim.toml --only design,bench,coverage,mutants -j 4
--out build/signoff/bench_ext`` passed in 8.2 minutes, and ``--only lock``
passed. The mutant check printed::

    PASS  mutants      2 of 2 items passed, 489 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 22 (all): rtl/channel.sv:71: u_core.g_channel[0].u_channel.in_mark is never reset
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 95 (control): rtl/channel.sv:269: u_core.g_channel[6].u_channel.step_extend stuck at 1
            note: survivor 102 (control): rtl/config_regs.sv:303: 'table_req && table_done' stuck at 1 ...

Its mutant 97 lies in channel 6, which only the read-back reaches, and gave
``THRESHOLD of channel 6 read 0x00000064, written 0x00001127``. The figures of
signoff-2 and of this run are compared in this table.

==================================  ====================  ====================
Figure                              signoff-2             bench-2
==================================  ====================  ====================
Runs                                12 and the fault run  12, the fault run and
                                                          2 of this bench
Mutants, all modules                28 of 30              29 of 30
Mutants, control logic              17 of 20              18 of 20
Mutants by the main bench alone     26 of 30, 16 of 20    26 of 30, 16 of 20
Lines covered                       99.6%                 99.6% (982 of 986)
Branches covered                    98.8%                 98.8% (396 of 401)
==================================  ====================  ====================

In the mutant run's reference pass the twelve main runs took 29.1 s, the
fault run 1.1 s and the two runs of this bench 0.2 and 1.4 s, 31.8 s in all
against the 40 s limit.

5. Not Checked
==============

Sign-off counts this bench for coverage and mutants but not at a release,
where the main bench alone binds and mutants 18 and 97 survive again. The
gate simulation of sign-off runs the main bench only, so the netlist runs of
section 2 were made by hand. Mutants 22, 95 and 102 stay survivors in
sign-off's count, and their proofs hold for scan_en = 0 only.

The release is checked after rst_n at the 7.518 ns period only, not after
DP_RESET or BIST, whose release instant the ring hides. The trigger level is
checked on channels 0 and 1, and the other channels by read-back. Other seeds
of the mutant draw were not run.
