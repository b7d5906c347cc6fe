..
   ----------------------------------------------------------------------------
   baseline_mend.rst  Bench run of the baseline mend, before and after
   ----------------------------------------------------------------------------

====================================================
baseline-1: pulse energies and BASELINE under pulses
====================================================

Each channel restores its baseline before it integrates, and the holdoff
freezes the baseline for H samples after a window opens. The triggering sample
itself still updated the baseline when the holdoff count was 0, because the
holdoff is reloaded after the update. The RTL and the reference model both
did this. Every event therefore agreed with the model, and no run of the
bench saw it. The bench's new run, test=baseline_pulses, checks the events and BASELINE
against the input instead. This record gives the cause, the run, and its
figures on the sources of the routed databases and on the mended copies.

1. Cause and Mend
=================

At the triggering sample n of an isolated pulse, y = A and d = A, which is at
least THRESHOLD. With the holdoff count at 0 the baseline moves by A/256 codes
(BASE_SHIFT 8) before the holdoff loads, and the rest of the 64-sample window
is restored against the raised level. For A = 1317 the baseline's integer part
becomes 305 in place of 300, and the 59 samples after the trigger lose 5 codes
each. Under pulses the raised level is frozen again by each new holdoff and
falls back only where the holdoff has run out on a flat input, so the lifts
add up.

The mend leaves a triggering sample out of the update. It is a pair of patches
that ``make mend_src`` applies to copies in build/mend_a/src and
build/mend_b/src. ``eco/baseline_rtl.patch`` adds the trigger to the update
enable of ``rtl/channel.sv``::

   assign base_update = base_load | (accept & holdoff_clear & base_moves & ~trigger);

``eco/baseline_model.patch`` (commit df15579) moves the model's update after
the trigger decision, with the restored sample still taken before it::

   if (holdoff_count == 0 && !trigger) begin
     difference = (int'(x) << 8) - int'(base);
     base = int'(base) + (difference >>> cfg.base_shift);
   end

2. The Run
==========

test=baseline_pulses (commit e3e9eee) sets every channel to the reset values
with BASE_PRESET 300 on a flat input of 300 codes. Its pulses rise at once and
decay with a time constant of 12 samples (x = 300 + round(A e^(-k/12)) at
sample n + k), and after BIST the CORR (7 to 15 and 63) and SHAPE (0 to 15)
tables are loaded for that pulse behind the four-sample pre-trigger. Every
event is compared with the model, as in every run. The run has two parts.

- **Isolated pulses.** Five pulses on channel 0 of 1,317, 2,049, 819, 1,028
  and 1,488 codes, 1,200 samples apart, the first about 450 samples after
  the channels became active, when the activation's holdoff has run out. Each
  event's energy must lie within 0.5% of the codes that its pulse holds.
- **Poisson pulses.** Pulses of 800 to 2,500 codes on all eight channels,
  with a chance of 0.01 in each sample (0.5 Mcps). After 20 us, BASELINE of
  every channel is read over the ring four times in pipelined passes of about
  51 us, and each read must lie within one code (256) of 300 x 256. Each
  channel must deliver 50 events and have at least three pulses that came
  more than 256 samples after the one before, which found the holdoff run
  out.

The run takes number 20 in the bench, which leaves revision B's runs 13 to 18
as they are, and eco/tb.patch still applies. Sign-off allows twelve runs in a
design list's bench, so the run is an extra bench of the main bench's top,
with seed 13, in the configurations of all three levels.

3. Results
==========

3.1 Before and After the Mend
-----------------------------

The run was made with +seed=13 and the simulator's seed 1, on the sources of
the routed databases (design.json) and on revision A's mended copy
(eco/design_mend_a.json). Both took 661 us of simulated time. The isolated
pulses gave the energies in this table.

=============  ==========  ==============  ==========  =============  ==========
Pulse (codes)  Codes held  Energy, before  Before (%)  Energy, after  After (%)
=============  ==========  ==============  ==========  =============  ==========
1,317          16,468      16,175          -1.78       16,472         +0.02
2,049          25,624      25,153          -1.84       25,628         +0.02
819            10,241      10,067          -1.70       10,246         +0.05
1,028          12,855      12,622          -1.81       12,859         +0.03
1,488          18,605      18,314          -1.56       18,611         +0.03
=============  ==========  ==============  ==========  =============  ==========

Under the Poisson pulses BASELINE gave the largest offsets from the input in
this table, in codes. Before the mend every one of the four reads of each
channel was more than one code above the input. After it every read was
0x12C00, the input exactly, because no sample that updates the baseline then
carries any part of a pulse.

=======  ==================================  ==============  =============
Channel  Pulses after an expired holdoff     Before          After
=======  ==================================  ==============  =============
0        9                                   +22.14          0.00
1        9                                   +25.28          0.00
2        9                                   +17.44          0.00
3        12                                  +16.77          0.00
4        9                                   +14.79          0.00
5        6                                   +17.87          0.00
6        10                                  +30.94          0.00
7        9                                   +17.16          0.00
=======  ==================================  ==============  =============

Both runs checked 884 events against the model, and only the run's own checks
failed before the mend::

   BENCH ERROR 320733.413 ns: pulse 0 of 1317 codes on channel 0: energy 16175, -1.78% from the 16468 codes it holds
   BENCH ERROR 661133.413 ns: channel 6 BASELINE under pulses: 4 of 4 reads more than one code from the input's 300, largest offset 30.94 codes
   BENCH FAIL (13 errors)

3.2 The Check Before the Mend
-----------------------------

``make baseline_unmended`` (flow/mend_checks.mk) runs the mended list's
baseline_pulses run with the simulator on both sources. It passes only if the
run before the mend ends in BENCH FAIL with at least one energy miss and one
BASELINE miss and no other error, and the run after it ends in BENCH PASS with
no error. It passed in about 10 s::

   run      list                      verdict     energy  BASELINE  other  status
   before   design.json               BENCH FAIL       5         8      0       0
   after    eco/design_mend_a.json    BENCH PASS       0         0      0       0
   PASS baseline_unmended: the run fails on its own misses before the mend and passes after it

The check was seen to fail on bad input: with the mended list given as the
unmended one (BASELINE_BEFORE), with a copy of design.json that lists the run
given as the mended one (BASELINE_AFTER), on the log before the mend with an
event mismatch added, on the same log cut at a watchdog stop, and with no
simulator (SIM), where both logs ended in exit status 127.

3.3 The Whole Bench on the Mended Copies
----------------------------------------

The thirteen runs of each mended list passed with the simulator, each in 1.0
to 3.5 s: eco/design_mend_a.json at 7.518 ns, eco/design_mend_150.json at
6.666 ns and eco/design_mend_b.json. Revision B's five rejection runs and its
saturation run (seeds 13 to 18) also passed on build/mend_b/src. On the
unmended sources the twelve runs of design.json passed and baseline_pulses
failed as above.

3.4 Verilator
-------------

Sign-off builds the bench with Verilator. The same sources built with
``verilator --binary --timing`` gave the same energies and offsets as the
simulator, before and after the mend. baseline_pulses took 13.3 s on
revision A's mended copy and 13.7 s on the unmended sources, with a load of
about 7 on the machine. In the same build test=baseline took 11.5 s,
test=workload 19.7 s and test=tables 9.3 s. Revision B's mended copy at
7.518 ns and revision A's at 6.666 ns took 17.5 and 17.2 s with a load of
about 10.

4. Holdoff Compare Mutant
=========================

Sign-off's mutant run of revision A's mended RTL drew a mutant that every run
of the bench survived::

   survivor 22 (all): build/mend_a/src/rtl/channel.sv:103: u_core.g_channel[3].u_channel.holdoff_now[3] stuck at 0 in 'holdoff_now == 9'd0', in the logic of u_core.g_channel[3].u_channel.holdoff_clear

In channel 3, holdoff_clear then becomes ((holdoff_now & ~9'h008) == 0). A
count of 8 reads as clear, the baseline updates 8 samples early and the count
drops to 0. At H = 256 the tail of every pulse of the bench has decayed long
before that, so no run could see the change.

4.1 The Short Holdoff Part
--------------------------

A third part of test=baseline_pulses (commit 16a61ff) follows the Poisson
pulses. RUN is cleared, HOLDOFF is written as 16 on every channel and RUN is
set again, so that each channel restarts with its baseline at the preset.
The pulses rise at once to A and fall linearly to the input over 17 samples
(x = 300 + floor(A (17 - k) / 17) at sample n + k, for k = 0 to 16). A is
drawn from 1,000 to 2,500 codes, each channel takes a pulse every 160
samples, and each channel starts 18 samples after the one before. The
triggering sample n is left out of the update and samples n + 1 to n + 16
are held, so the baseline of a mended channel never moves. After four
pulses on each channel, BASELINE of every channel is read once in a
pipelined pass of about 51 us while the pulses go on. Each read must be
0x12C00 exactly, each channel must give at least 10 events, and every event
is compared with the model as in the rest of the run.

With the mutant the holdoff holds samples n + 1 to n + 8 only. The baseline
then takes samples n + 9 to n + 16, which still stand 8/17 to 1/17 of A
above the input, and rises by about 2.1 A / 256 codes (8 to 21 codes) with
each pulse. The rest of the window is restored against the raised level, so
the channel's events differ from the model's from the first pulse on.

The part adds 133 us of simulated time and 178 events. The whole run took
the times in this table on revision A's mended copy with seed 13, before and
after the part was added, with a load of 12 to 16 on the machine.

=====================  ==============  ==========  =============
Build                  Simulated time  Before (s)  After (s)
=====================  ==============  ==========  =============
The simulator          661 to 794 us   2.4         2.4 to 3.1
Verilator (sign-off)   661 to 794 us   12.9, 13.8  13.6, 15.6
=====================  ==============  ==========  =============

4.2 Results of the Run
----------------------

The run was made with +seed=13 and the simulator's seed 1 in a clean
checkout of commit 64eb7ea, where ``make mend_src eco_b_src`` wrote the
mended copies and eco/tb.patch applied. It ran on the mended copies, on a
copy of revision A's mended sources with the mutant in every channel (the
RTL is one module), and on the sources of the routed databases. The results
are given in this table, with BASELINE at H = 16 in codes above the input.

=====================================  ========  ==========  ======  ======================
Sources                                clk_core  Verdict     Errors  BASELINE at H = 16
=====================================  ========  ==========  ======  ======================
Revision A, mended                     7.518 ns  BENCH PASS  0       0.00 on every channel
150 MHz grade, mended                  6.666 ns  BENCH PASS  0       0.00 on every channel
Revision B, mended                     7.518 ns  BENCH PASS  0       0.00 on every channel
Revision A, mended, with the mutant    7.518 ns  BENCH FAIL  186     +19.89 to +30.23
Before the mend                        7.518 ns  BENCH FAIL  21      +9.63 to +16.80
=====================================  ========  ==========  ======  ======================

On the mutated copy the isolated and Poisson parts passed, and the first
error comes in the short holdoff part::

   BENCH ERROR 721699.540 ns: event mismatch
         got      803f51ee00007f3b (ch 0 trunc 0 used 0 lost 0 unres 0 len 64 energy 20974 trig 32571)
         expected 803f553d00007f3b (ch 0 trunc 0 used 0 lost 0 unres 0 len 64 energy 21821 trig 32571) (era 2)
     794433.413 ns  channel 3 at HOLDOFF 16: 22 events, BASELINE 0x14047 (20.28 codes)
   BENCH FAIL (186 errors)

Each channel's BASELINE at H = 16 is given in this table, in codes above the
input.

=======  ======  ===========  ===============
Channel  Mended  With mutant  Before the mend
=======  ======  ===========  ===============
0        0.00    +24.67       +12.00
1        0.00    +29.74       +14.55
2        0.00    +24.05       +11.71
3        0.00    +20.28       +9.88
4        0.00    +26.58       +16.80
5        0.00    +21.11       +10.28
6        0.00    +30.23       +14.73
7        0.00    +19.89       +9.63
=======  ======  ===========  ===============

Seeds 1, 2 and 3 also passed on revision A's mended copy and failed on the
mutated copy. Verilator gave the same events and reads as the simulator on
revision A's mended copy with seed 13.

Before the mend every trigger still lifts the baseline by A / 256 codes, and
the short holdoff part adds one BASELINE miss on each channel with no other
error::

   BENCH ERROR 794433.413 ns: channel 3 BASELINE under pulses at HOLDOFF 16: read 0x135e2, 9.88 codes from the input's 300

``make baseline_unmended`` now counts these with the BASELINE misses of the
Poisson part. Without that, the eight new misses would count as other errors
and fail the check. It passed in 10 s::

   run      list                      verdict     energy  BASELINE  other  status
   before   design.json               BENCH FAIL       5        16      0       0
   after    eco/design_mend_a.json    BENCH PASS       0         0      0       0
   PASS baseline_unmended: the run fails on its own misses before the mend and passes after it

The twelve runs of eco/design_mend_a.json also passed with the simulator on
the same mended copy, each in 1.4 to 2.7 s.

4.3 The Mutant Check
--------------------

``make baseline_holdoff_mutant`` (flow/mend_checks.mk) copies revision A's
mended sources to build/mend_checks/holdoff, applies
``scripts/holdoff_bit3.patch`` to channel.sv and runs baseline_pulses with
the simulator on the copy and on build/mend_a/src. It passes only if the run
on the copy ends in BENCH FAIL with its error count and with channel 3's
BASELINE at the short holdoff away from the mended run's, and the run on the
mended copy ends in BENCH PASS with no error. Its results with the bench
before and after the short holdoff part are given in this table.

=================  ======================  ======================  =====  ====
Bench of commit    Mutated copy            Mended copy             Check  Time
=================  ======================  ======================  =====  ====
f351323            BENCH PASS, 0 errors    BENCH PASS, 0 errors    FAIL   11 s
16a61ff            BENCH FAIL, 186 errors  BENCH PASS, 0 errors    PASS   10 s
=================  ======================  ======================  =====  ====

With the short holdoff part it printed::

   run      copy                                              verdict     errors  channel 3 BASELINE  status
   mutated  build/mend_checks/holdoff/root/build/mend_a/src   BENCH FAIL     186  0x14047                  0
   mended   build/mend_a/src                                  BENCH PASS       0  0x12c00                  0
   PASS baseline_holdoff_mutant: the run fails on the mutated holdoff compare and passes on the mended copy

The check was also seen to fail with no simulator (SIM=false), where both
runs ended without a verdict in exit status 1, with a mutation patch that
does not apply, and with a mutation patch that changes only a comment,
where the copy passed as the mended one did.

5. Not Checked
==============

- Sign-off's lock, design and bench checks were not run on the mended lists.
  Its configurations name design.json itself, with no variable that ``-D``
  could set, so they cannot yet be pointed at eco/design_mend_a.json.
- Sign-off's design check allows a bench twelve runs at most, and the mended
  lists now hold thirteen. That check will fail once a configuration names
  them, unless the run moves to an extra bench.
- Sign-off's bench runs already took 49 to 52 s together at walk-1, against
  the 40 s aimed at, and this run adds about as much as test=baseline.
- Coverage, mutants, the extra benches and the gate-level runs were not run on
  the mended copies.
- Only seed 13 was run. The Poisson part lasts about 225 us, shorter than the
  400 to 800 us after which BASELINE was seen 33 to 39 codes high.
- Sign-off's mutant run was not repeated with the short holdoff part, so
  survivor 22 is not yet counted as killed there. The mutated copy was run
  with the simulator only, not with Verilator.
- The mutant was made in every channel at once, because the RTL is one
  module. A copy in which channel 3 alone differs was not built.
- The short holdoff part was run with seeds 13 and 1 to 3 only. Of revision
  B's and the grade's mended lists only baseline_pulses was run again.
