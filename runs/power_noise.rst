..
   ----------------------------------------------------------------------------
   power_noise.rst  Workload power with noise on the ADC codes
   ----------------------------------------------------------------------------

==================================================
power-noise-1: workload power with ADC code noise
==================================================

The ADC capture loads a channel lane only when its sample differs from the one
held, and a channel with a steady input stops its unit gate one sample later.
The testbench drives every channel with a constant baseline between pulses
(160 + 37 n codes on channel n), so in the idle run the lanes, the channel
trees and their banks stand still. A running ADC toggles its low bits with
noise, which opens these gates on most samples. power-noise-1 measures the
three workloads on the release 1.0 layout (final netlist of signoff-2 with its
extracted SPEF) with noise added to every code that reaches the chip.

1. Method
=========

``make power_noise THREADS=4`` runs full load, idle and partial on the final
netlist with ``tb/adc_noise.sv`` compiled beside the testbench. The file is
bound into the testbench, draws a uniform offset of -2 to +2 codes for every
sample and channel (seed 1), clamps the sum to 0 to 4095 and forces the two
halves onto adc_data0..7 with the testbench's DDR timing. Only the chip's pins
are forced, so the testbench, its model and its checker keep the noiseless
codes. The activity dump, the power read and the report are those of ``make
power``, with the same windows, and the report gives each ratio against full
load with noise and against full load without it.

The amplitude follows from the trigger rule. A channel triggers when
d[n] = y[n] - y[n-2] reaches THRESHOLD, which is 100 in all three workloads,
so a uniform offset of A codes moves d by at most 2A, and A must stay under
half the threshold. With A = 2 (1.4 codes rms) the noise moves d by at most 4,
which is 4% of the threshold. The idle run gave no event, and the baseline
filter (shift 8) averaged the noise to within 0.2 codes of the level.

2. Results
==========

Standard-cell power at the typical corner is given in this table, with the
ratio to full load in parentheses. The noisy ratios are given against full
load with noise and against the noiseless full load.

==========  ==============  ==============  ===============  ===============
Workload    Without noise   With noise      Ratio, noisy     Ratio, noiseless
            (mW)            (mW)            full load        full load
==========  ==============  ==============  ===============  ===============
Full load   17.56           18.97           100%             108.0%
Idle        3.26 (18.6%)    11.00           58.0%            62.6%
Partial     10.79 (61.4%)   11.63           61.3%            66.2%
==========  ==============  ==============  ===============  ===============

The report of power-noise-1 printed these lines.

.. code-block:: text

   workload      window     cells    SRAMs     pads annotated   ratio noiseless  target  bench               verdict
   workload      56.6us  18.974mW  0.440mW 30.174mW    100.0%  100.0%    108.0%          FAIL (694 errors)   PASS
   idle          37.4us  10.996mW  0.002mW  9.549mW    100.0%   58.0%     62.6%     15%  FAIL (8 errors)     PASS
   partial       25.0us  11.626mW  0.141mW 23.068mW    100.0%   61.3%     66.2%     55%  FAIL (253 errors)   PASS

The groups of the idle run are given in this table.

===============  ==========  =============  ==========  ======  =======
Idle run         Sequential  Combinational  Clock tree  Gates   Cells
                 (mW)        (mW)           (mW)        (mW)    (mW)
===============  ==========  =============  ==========  ======  =======
Without noise    0.99        0.52           1.68        0.07    3.26
With noise       4.94        2.25           3.28        0.53    11.00
===============  ==========  =============  ==========  ======  =======

With -2 to +2 codes, four of five samples differ from the one before, and
every such sample opens the lane, the channel's unit gate and its input,
history and pre-trigger banks. Idle power rises by 7.7 mW to 3.4 times its
noiseless figure.
Full load rises by only 1.4 mW, because pulses at 2 Mcps already keep the
channel front ends busy, and the partial run rises by 0.8 mW. The partial
ratio is therefore almost unchanged, while the idle ratio moves from 18.6% to
58%. With -1 to +1 codes (67% of codes changed, ``NOISE_LSB=1``) idle took
9.05 mW, 48.3% of full load with noise and 51.5% of the noiseless one.

3. Testbench verdicts
=====================

The testbench checks the chip against noiseless codes, so every noisy run
ended with BENCH FAIL. Each run completed, gave the same load window as its
noiseless run and the same number of events. The verdicts are given in this
table.

==========  ==================  ====================================================
Run         Verdict             Errors
==========  ==================  ====================================================
Full load   FAIL (694 errors)   event mismatches. The 40 printed differ in energy
                                only, by 1 to 35 codes. 749 events, as without noise
Idle        FAIL (8 errors)     BASELINE read-back of all eight channels 0.02 to
                                0.20 codes under the level. No event came out
Partial     FAIL (253 errors)   event mismatches. Of the 40 printed, 39 differ in
                                energy (1 to 28 codes) and one in window length by
                                one sample. 577 events, as without noise
==========  ==================  ====================================================

4. Checks of the noisy runs
===========================

The report fails a noisy run that did not complete, whose full or activity run
carried no noise, whose window differs by more than 1 ns from the run without
noise, or that gave an event in idle. The targets are not judged. These bad
inputs were seen to fail as this table gives.

================================================  ======================================================
Bad input                                         Result
================================================  ======================================================
The noiseless runs read as noisy                  FAIL: every full and activity run carried no ADC noise
``NOISE_LSB=60``, above half the threshold        FAIL: 561 events came out in idle, and the full-load
                                                  window ended at 815,544 ns against 815,044 ns
================================================  ======================================================

``make power_noise`` took 5 min 16 s on 4 threads from an empty checks folder,
with the noiseless full-load runs and power read, and 3 min 44 s after ``make
power``. Each noisy simulation takes 6 to 7 s, and the power reads take the
rest.

5. Release 1.1
==============

power-noise-2 repeats the run on the release 1.1 layout (power-5E, commit c5b4de4)
with the same noise of -2 to +2 codes and seed 1. The results are given in this
table, against the noiseless runs of the same layout.

==========  ==============  ==============  ===============  ===============
Workload    Noiseless (mW)  Noisy (mW)      Noisy ratio      Against
                                                             noiseless full
==========  ==============  ==============  ===============  ===============
Full load   17.60           19.11           100%             108.6%
Idle        2.47 (14.1%)    10.82           56.6%            61.5%
Partial     10.79 (61.3%)   11.75           61.5%            66.8%
==========  ==============  ==============  ===============  ===============

The gated ADC side of release 1.1 saves nothing with noise, since every lane
changes on most samples, and idle with noise is 0.18 mW below release 1.0's. The
bench verdicts are those of section 3, with the same counts of errors.

6. Release 1.2
==============

power-noise-3 repeats the run on the power-6 layout (commit bf90977), which is the
release 1.2 layout, with the same noise and seeds. The results are given in this
table, against the noiseless runs of the same layout.

==========  ==============  ==============  ===============  ===============
Workload    Noiseless (mW)  Noisy (mW)      Noisy ratio      Against
                                                             noiseless full
==========  ==============  ==============  ===============  ===============
Full load   17.72           19.22           100%             108.5%
Idle        2.58 (14.6%)    10.97           57.1%            61.9%
Partial     9.67 (54.6%)    10.47           54.5%            59.1%
==========  ==============  ==============  ===============  ===============

The closed lanes of the disabled channels save as much with noise as without,
because their pins are blocked, so the partial run with noise stays at 54.5% of
noisy full load. Idle with noise rises by 0.15 mW over release 1.1, about the
new logic of power-6. The bench verdicts are those of section 3, with the same
counts of errors.

7. Release 1.3
==============

power-noise-4 repeats the run on the release 1.3 layout, the routing of release
1.2 with the fill of fill-2 taken as grounded metal, with the same noise and
seeds (``make power_noise THREADS=4`` on the work tree of commit 92b2a8c). The
results are given in this table, against the noiseless runs of the same layout
and parasitics.

==========  ==============  ==============  ===============  ===============
Workload    Noiseless (mW)  Noisy (mW)      Noisy ratio      Against
                                                             noiseless full
==========  ==============  ==============  ===============  ===============
Full load   18.10           19.63           100%             108.5%
Idle        2.65 (14.7%)    11.20           57.0%            61.9%
Partial     9.89 (54.6%)    10.70           54.5%            59.1%
==========  ==============  ==============  ===============  ===============

The fill adds about 0.2 mW to each noisy run, and every ratio stays within 0.1
points of power-noise-3. The bench verdicts are those of section 3, with the same
counts of errors.

8. Release 1.4
==============

power-noise-5 repeats the run on the release 1.4 layout (trees-2, the layout that
signoff-6 rebuilds), with the grounded fill and the same noise and seeds (``make
power_noise -j3 THREADS=3`` on the work tree of commit e21f82d). The results are
given in this table, against the noiseless runs of the same layout and parasitics.

==========  ==============  ==============  ===============  ===============
Workload    Noiseless (mW)  Noisy (mW)      Noisy ratio      Against
                                                             noiseless full
==========  ==============  ==============  ===============  ===============
Full load   18.98           20.54           100%             108.2%
Idle        2.71 (14.3%)    11.66           56.7%            61.4%
Partial     10.37 (54.6%)   11.20           54.5%            59.0%
==========  ==============  ==============  ===============  ===============

The new trees add about 0.9 mW to the noisy full load and 0.46 mW to the noisy
idle run, whose ADC word lanes and FIFO lanes then run and take the clock branches
with them. The bench verdicts are those of section 3: the noise makes the model's
events differ (694, 8 and 253 errors).

9. What was not measured
========================

Only uniform white noise with seed 1 and testbench seed 1 was run, at 1 and 2
codes. Gaussian noise, slow drift, noise shared between channels and other
seeds were not tried. The energies of the noisy runs were not checked against
a model that sees the noise. The increase in idle was not split by unit, and
the simulation has no delays, so glitches are not counted. The target is not
part of the own checks of ``make signoff``.
