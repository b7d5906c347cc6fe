..
   ----------------------------------------------------------------------------
   power_5d.rst  Lanes of a disabled channel stopped in the ADC domain
   ----------------------------------------------------------------------------

==========================================================
power-5d: lanes of a disabled channel stopped at the pins
==========================================================

In the partial workload channels 4 to 7 are disabled over the ring, but their
inputs still carry pulses. Their pin capture halves, word lanes and FIFO entry
lanes load on every change, although no channel uses the words. power-5d stops
these three lanes of a disabled channel behind their gates. The words that a
channel takes after it is enabled again must be exactly those of release 1.0,
which the locked testbench checks against the model.

1. Scheme
=========

The ENABLE bit of each channel (CH_CTRL, clk_core domain) crosses into the ADC
domain through a ``sync_cell`` on adc_clk. The synchronized bit is ANDed into the
enables of the channel's two pin gates, its word lane gate and its eight FIFO lane
gates, so the lanes reopen as soon as the bit is seen. Two variants were built on
top of the gated ADC side of commit a14fd83. They differ only in the reset of the
synchronizer, as this table shows.

=======  ==========  =============================================================
Variant  Commit      Synchronizer reset
=======  ==========  =============================================================
A        f22a151     ADC-domain reset (adc_rst_n), so an ADC soft reset closes the
                     lanes
B        8e04cca     core reset (core_rst_n), which also clears every ENABLE bit
=======  ==========  =============================================================

2. Exactness
============

The scheme cannot be exact. A channel becomes active at the clk_core edge that
writes ENABLE (or RUN) and processes the next word that the FIFO delivers. The
synchronized enable reaches the lane gates two adc_dclk edges after the write.
The low half then loads at the next falling edge, the high half at the rising
edge after it, the word lane one edge later and the FIFO lane one more edge later,
so the first word that is fresh in every stage is written at the fifth adc_dclk
edge after the write, 80 to 100 ns after it. The four or five words that the
channel takes before it hold the value that the lanes kept while the channel was
disabled.

The lanes would have to be open before the first word that the channel takes was
captured at the pins, about 100 ns before the enable takes effect. The earliest
sign of an enable is the ring request, which reaches clk_core only a few cycles
before config_regs executes it. A scheme keyed on ENABLE can therefore only be
exact if the channel ignores its first words after becoming active, which
changes the function that the model defines.

The stale words matter when the trigger block is shorter than their count. The
block is max(2, P) samples, so with P below 5 a stale sample reaches the
derivative of an unblocked sample, and with H = 0 it also moves the baseline.

3. Results
==========

Each variant ran the twelve bench runs with ``signoff run signoff/askim.toml
--only lock,design,bench -j 4``. The results are given in this table.

==============================  ======================  ======================
Run                             A (f22a151)             B (8e04cca)
==============================  ======================  ======================
workload, idle, partial         pass                    pass
resets, bist, pileup, grants    pass                    pass
overflow, dpreset               pass                    pass
adcreset (seed 10)              fail, 5 errors          fail, 1 error
baseline, tables                pass                    pass
==============================  ======================  ======================

In both variants the adcreset run enables channel 6 while RUN is already set.
Its input sits at 382 and its lanes still hold the reset value 0, and it has
P = 0, so the block is two samples long. The stale samples give a derivative of
about 382 against a threshold of 100, and the channel opens a window that the
model does not have.

.. code-block:: text

   BENCH ERROR 311011.424 ns: unexpected event e03f000000002f08 (ch 6 trunc 0 used 0 lost 0 unres 0 len 64 energy 0 trig 12040)

Variant A also fails at both ADC soft resets of that run. Its synchronizers are
reset with the ADC domain, so the lanes stay shut for two cycles after each
release and the first words keep the reset value of the capture registers.

.. code-block:: text

   BENCH ERROR 376748.816 ns: unexpected event e839000000003ac8 (ch 6 trunc 1 used 0 lost 0 unres 0 len 58 energy 0 trig 15048)
   BENCH ERROR 378071.984 ns: event mismatch
         got      e43f206400003b02 (ch 6 trunc 0 used 1 lost 0 unres 0 len 64 energy 8292 trig 15106)
         expected e03f206400003b06 (ch 6 trunc 0 used 0 lost 0 unres 0 len 64 energy 8292 trig 15110) (era 3)

With the synchronizer input of channel 6 tied high in variant B, all twelve runs
passed, so the late enable of channel 6 is the only failing case. The other
runs do not show that the scheme is exact. The testbench mostly enables its
channels a ring frame before it sets RUN, so the lanes are open long before a
channel becomes active. Channel 7 of the adcreset run is also enabled with RUN
set, but its P = 15 blocks the stale words.

4. Not checked
==============

Coverage, mutants, synthesis and power were not run on either variant, and no
crossing entry was added to the sign-off configuration for the new
synchronizers. The scheme is not taken further.
