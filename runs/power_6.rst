..
   ----------------------------------------------------------------------------
   power_6.rst  Lanes of inactive channels closed and woken by ring frames
   ----------------------------------------------------------------------------

=============================================
power-6: lanes of inactive channels closed
=============================================

Release 1.1 met every power target but the partial ratio, 10.79 of 17.60 mW
(61.3%). In the partial run channels 4 to 7 are disabled, but their pins carry
pulses, so their ADC lanes ran as at full load. power-6 closes the lanes of every
channel that is not active and opens those of all channels from the first shift
edge of any ring frame, which is at least 4.7 us before a frame can make a channel
active (section 3.3 of the specification). It adds these RTL changes.

- A flag in the ring domain, set by every shift edge and cleared once the frame
  has been acknowledged, crosses into clk_core and then into adc_dclk.
- In the ADC domain RUN and ENABLE are taken at the edge after the flag falls. A
  channel's pins are blocked by an AND cell behind each pad while it is not
  active and no frame is seen, so its pin registers, compare logic, word lane and
  FIFO lanes stop (d87b403, 2b2eef5).
- Each channel's read select lines and strobes are ANDed with its open signal,
  RUN and ENABLE or a ring request.
- The test-mode muxes of the rising-edge pin registers are instantiated cells.

The main bench, the fault bench, the release and threshold bench and the fresh
sample bench (bench-3, ten runs) pass on this RTL. The fresh sample bench fails on
both variants of power-5D.

1. Steps
========

Each step was built to a final layout and measured with ``make power``. The
results are given in this table (mW, ratio to full load).

====  ======================================================  ======  ==============  ==============
Step  Change                                                  Full    Idle            Partial
====  ======================================================  ======  ==============  ==============
1     lanes closed, per-channel copies of the read index      17.934  2.978 (16.6%)   9.838 (54.9%)
      (d87b403, 7e07a42)
2     shared read index with ANDed select lines, state taken  17.712  2.757 (15.6%)   9.728 (54.9%)
      whenever no frame is seen (b76d5c9 and the select
      lines of 2b2eef5)
3     test-mode muxes instantiated, state taken at the        17.972  2.768 (15.4%)   9.864 (54.9%)
      frame's end (2b2eef5, 7af1472)
4     lane state registers beside the FIFO write pointer      17.740  2.927 (16.5%)   9.841 (55.5%)
      (82d6917)
5     unit gates held at the root during the tree build       17.718  2.578 (14.6%)   9.672 (54.6%)
      (bf90977)
====  ======================================================  ======  ==============  ==============

The index copies of step 1 cost 8 clock gates and 24 registers on clk_core, which
ran at every word in idle. Step 2 replaced them with select lines that are the
shared index ANDed with the channel's open signal.

Step 2 failed sign-off's slack and crossings. With the pin gates in front,
synthesis folded the test-mode muxes into a22oi cells, which case analysis does
not cut, so capture mode timed the pins against the core clock. Hold repair strung
delay cells on the functional pin paths and adc_data5[2] still missed hold by
0.92 ns. The state load of step 2 also took RUN and ENABLE straight into a gate
enable, which sign-off listed as an unqualified crossing. Step 3 passed slack,
crossings and the electrical check.

.. code-block:: text

   fail hold/capture/slow_1p08V_125C: -0.92385 ns (at least 0), adc_data5[2] to
     u_core.u_adc_capture.g_pins[5].high_half[2]$_DFF_PN0_/D

In step 3 the new ADC-domain registers lay up to 1 mm apart, near the ring and
configuration logic that feeds them, and the tree builder added levels to reach
them (adc_dclk tree 0.44 mW in idle). Step 4 moves them beside the FIFO write
pointer after global placement, which brought the tree to 0.32 mW. The small
change in placement moved the core root by 160 um, however, and the core tree
grew by 0.27 mW in every workload.

Step 4 showed why the core tree varies so much. The flow places the unit gates at
the root, but the tree builder moves every clock gate towards its sinks. In step
4 the buffer_ctrl gate stood 1.2 mm from the root, and the always-running part of
the tree reached across the die to every gate. This was already so in release 1.1
(the same gate stood 0.8 mm away), so the unit gates of power-5A were never at the
root in a final layout. Step 5 holds them FIRM while the trees are built. The
trunk group, which holds the always-running buffers above the gates, fell from
0.90 to 0.47 mW.

2. Power by group
=================

The power of step 5 by group is given in this table (mW), against release 1.1
(signoff-3).

==========================  =======  =======  =======  =======  =======  =======
Group                       Full     Full     Idle     Idle     Partial  Partial
                            1.1      6        1.1      6        1.1      6
==========================  =======  =======  =======  =======  =======  =======
clk_core trunk                0.636    0.474    0.632    0.470    0.634    0.472
adc_dclk tree                 0.426    0.462    0.280    0.314    0.421    0.388
ADC capture                   1.062    1.076    0.511    0.578    1.048    0.554
FIFO                          1.165    1.218    0.282    0.343    1.129    0.760
Channels 0 to 3               4.947    4.914    0.195    0.233    4.855    4.832
Channels 4 to 7               4.847    4.974    0.227    0.229    0.178    0.079
Pipeline                      2.555    2.562    0.004    0.015    1.270    1.274
Arbiter                       0.232    0.226    0.015    0.012    0.117    0.114
Buffers                       0.881    0.839    0.004    0.004    0.488    0.458
Output unit                   0.637    0.676    0.138    0.120    0.456    0.465
Ring and configuration        0.139    0.160    0.131    0.154    0.130    0.150
Clock control, scan, rest     0.072    0.137    0.054    0.107    0.066    0.125
Standard cells               17.598   17.718    2.473    2.578   10.791    9.672
==========================  =======  =======  =======  =======  =======  =======

The partial run lost 1.12 mW. The closed lanes took 0.49 mW from the ADC capture,
0.37 mW from the FIFO and 0.03 mW from the adc_dclk tree, and the read select and
strobe nets of channels 4 to 7 fell by 0.10 mW. The unit gates at the root took
0.16 mW from the trunk in every workload. In idle the new logic and the changed
trees added 0.07 mW to the ADC capture (the 48 AND cells, which toggle with the
DDR halves), 0.06 mW to the FIFO, 0.05 mW to the clock control, 0.04 mW to the
channels, 0.03 mW to the adc_dclk tree and 0.02 mW to the ring side, so idle rose
by 0.11 mW net of the trunk's saving, to 14.6%. The partial run meets 55% with 0.07 mW to spare, and idle meets 15%
with 0.08 mW.

3. Not checked here
===================

The activity comes from simulations without delays, so the glitches of the
compare logic and of the AND cells are not in these figures, and the workloads
are one seed each. The tree builder's results move by up to 0.3 mW with small
changes of placement, which is several times the margin of either ratio. The
release run repeats the measurement on its own layout.
