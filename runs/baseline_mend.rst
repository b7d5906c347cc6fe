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

4. Not Checked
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
