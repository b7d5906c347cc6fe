..
   ----------------------------------------------------------------------------
   capture.rst  Scan capture mode and its hold repair
   ----------------------------------------------------------------------------

==========================================
capture-1: scan capture mode and its hold
==========================================

In a capture cycle test_mode is 1 and scan_en is 0, clk_core runs at 50 ns
through the core clock pad, and the ADC and ring trees take clk_core through
their test muxes. Sign-off now times this as the mode ``capture``, with the
tester timing of the shift mode on every port and rst_n held high. The layout
was rebuilt with ``make final THREADS=4`` from commit 7bf3fbc (clock tree
65 s, route 106 s, ECO 18 s, final 222 s) and checked with ``signoff run
signoff/askim.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,crossings,structure -j 4``.
The figures before come from the same command on the earlier layout of the
frozen RTL that the build folder held, whose func, scan and bist slack equals
signoff-1 (``build/so_capture_before``). The figures after come from
``build/so_capture``.

1. Cause
========

The crossings between clk_core, adc_dclk and ring_clk are asynchronous in the
mission modes and carry no hold check there. In capture they become paths of
one clock between trees of different insertion. The ring mux takes its test
clock from the trunk in the south channel, so the ring registers are clocked
about 0.6 ns ahead of the core registers at the fast corner (0.757 ns against
1.379 ns). The inputs are timed against the edge at the pins, while the test
clock reaches the registers 3.2 to 3.5 ns after it at the slow corner.

On the earlier layout the capture mode failed hold at every corner. The report
read::

    fail hold/capture/slow_1p08V_125C: -1.7675 ns (at least 0), evt_hold to u_core.u_output_unit.u_hold_sync.meta$_DFF_PN0_/D; 111 of 12343 endpoints miss, by 97.29 ns in all
    fail hold/capture/fast_1p32V_m40C: -0.35774 ns (at least 0), u_core.u_ring_if.request_toggle$_DFFE_PN0P_/Q to u_core.u_ring_if.u_request_sync.meta$_DFF_PN0_/D; 137 of 12343 endpoints miss, by 20.48 ns in all

The misses fell into the groups of this table. The counts come from the flow's
own extraction of the same layout.

==========================================================  ==========  ==========
Start and end                                               Ends, slow  Ends, fast
==========================================================  ==========  ==========
ring frame (ring tree) to config_regs.table_wdata (core)    72          92
ring request toggle to its synchronizer in the core         1           1
evt_hold pin to its synchronizer                            1           0
adc_data pins to the rising ADC capture registers           48          48
==========================================================  ==========  ==========

The FIFO pointers and words met hold, because the ADC mux takes its test clock
from the root of the core tree. The reset synchronizers are bypassed in test
mode and rst_n is held, so no reset path is timed in capture.

2. Fix
======

The mode setup that the clock tree, route and ECO stages each carried is now
one shared flow file, which adds capture scenes at the slow and fast corners.
Hold is thus repaired in func, scan and capture together at every repair step.
The ECO stage reads the same modes and repairs hold only if its slew repair
left a miss. Without that condition it padded 95 ends that already met hold
and rebuilt the wires of 1,589 nets. The mission modes still treat the
crossings as asynchronous.

The ADC data pins stay out of the capture hold repair in the flow, while
sign-off times them. At the slow corner these paths need about 1.75 ns more
delay, and the func ADC window leaves the rising-edge inputs 0.03 ns of setup
slack in the flow's timing, so repair would spend the mission setup and still
miss. No balancing of the trees
can close them either, because the core pad, the ADC mux and the ADC tree alone
take about 1.9 ns at the slow corner against 1.4 ns of data arrival.

The hold cells of the final netlist grew from 3,463 to 3,609. In the flow's own
timing of the final layout, the worst capture hold of the former misses is
given in this table.

================================  =========  =========
Start                             Slow (ns)  Fast (ns)
================================  =========  =========
ring frame                        +0.648     +0.196
ring request toggle               +0.661     +0.244
evt_hold pin                      +0.548     +0.753
================================  =========  =========

3. Results
==========

Every capture end but the ADC data inputs now meets hold. The row added to
signoff/pending marks the three remaining items open. The report read::

    fail hold/capture/slow_1p08V_125C: -1.7489 ns (at least 0), adc_data3[5] to u_core.u_adc_capture.high_half[23]$_DFF_PN0_/D; 48 of 12343 endpoints miss, by 73.64 ns in all
    fail hold/capture/fast_1p32V_m40C: -0.21382 ns (at least 0), adc_data3[5] to u_core.u_adc_capture.high_half[23]$_DFF_PN0_/D; 48 of 12343 endpoints miss, by 6.279 ns in all

The worst slack of each mode and corner is given in this table (setup and
hold, ns).

=======  ===========  ==============  ==============  ==============  ==============
Mode     Corner       Setup before    Setup after     Hold before     Hold after
=======  ===========  ==============  ==============  ==============  ==============
func     slow         +0.383          +0.349          +0.326          +0.323
func     typical      +0.928          +0.932          +0.194          +0.194
func     fast         +1.222          +1.227          +0.096          +0.096
scan     slow         +16.768         +16.665         +0.326          +0.323
scan     typical      +16.086         +16.026         +0.194          +0.194
scan     fast         +15.693         +15.652         +0.096          +0.096
bist     slow         +0.383          +0.349          +0.326          +0.323
bist     typical      +0.928          +0.932          +0.194          +0.194
bist     fast         +1.222          +1.227          +0.096          +0.096
capture  slow         +14.756         +14.760         -1.768          -1.749
capture  typical      +14.818         +14.818         -0.785          -0.759
capture  fast         +14.836         +14.837         -0.358          -0.214
=======  ===========  ==============  ==============  ==============  ==============

Structure, crossings, electrical, clocks, constrained, exceptions and sdc
passed in every mode. The earlier layout had failed electrical, because it
predates the ECO stage. The crossings check found one crossing in capture,
evt_hold into its synchronizer, which its existing entry covers.

Setup at the slow corner lost 34 ps in func and bist. The worst func path is
now the recovery of ``u_output_unit.evt_data[15]`` from the core reset
synchronizer through the reset buffer tree (+0.349 ns, +0.538 ns before), and
the ADC low-half inputs follow at +0.391 ns (+0.383 ns before). The reset tree
is constant in capture and holds no capture hold cell. Its buffers stand where
they stood, but the repair after the clock tree chose smaller sizes for several
of them (rebuffer9887 sg13g2_buf_2 instead of buf_4, load_slew14341 buf_2
instead of buf_8). A run that also left capture setup out of the repair did
worse (func setup +0.217 ns at slow, hold +0.060 ns at fast) and was not kept.

4. Capture simulation
=====================

``make scan_shift`` now adds one capture cycle to the shift test of the
stitched netlist. The testbench loads every chain with a random pattern, sets
scan_en to 0 with random values on the data inputs, pulses clk_core once and
unloads the chains. The RTL, with the same cell models for its clock gates,
muxes and SRAMs, is forced to the loaded state and takes the same clock. Every
unloaded bit is compared with its RTL register. Two facts of the netlist had to
be followed. A register that resets to 1 is held inverted in the scan flop,
which has a clear only, and the pipeline's stage valid vector is numbered from
1, not 0. The results are given in this table.

====================================  ==================  ====================  ===========
Run                                   Flops matching      Changed by capture    Exit status
====================================  ==================  ====================  ===========
Stitched netlist                      10,732 of 10,732    1,167                 0
One expected bit inverted             10,731 of 10,732    1,168                 1
Final routed netlist                  10,732 of 10,732    1,167                 0
====================================  ==================  ====================  ===========

The routed netlist was run directly with the same script and chain list, and
its 16 chains also shifted correctly.

The seeded failure inverted the expected capture of
``u_core.u_ring_if.u_request_sync.meta`` (``CAPTURE_FLIP`` in the make call),
and its report read::

    FAIL capture chain 12   670 flops  misses 1, first u_core.u_ring_if.u_request_sync.meta$_DFF_PN0_ 1 not 0
    scan capture: 10731 of 10732 flops match the RTL, 1168 changed by the capture clock

5. Open items
=============

* Hold from the 48 adc_data pins to the rising ADC capture registers fails in
  capture (-1.749 ns at slow, -0.214 ns at fast) and stands in the pending
  list. It needs a tester rule that holds adc_data for 3.0 ns after a capture
  edge, or a change to the capture clock of those registers.
* Func and bist setup at the slow corner is 34 ps below signoff-1, though met,
  and func hold at the slow corner 3 ps below. The loss lies in the reset
  buffer tree, whose buffers the route stage's repair sized down.
* The capture simulation runs without delays, so it shows the logic of one
  capture and not its timing. ``make scan_shift`` runs it on the stitched
  netlist only. The SRAM outputs are held low in both views, and the lockup
  latches are not compared.
* Only one random state and one capture clock are simulated.
* The other sign-off checks (DRC, LVS, equivalence, power) and the own checks
  on the final netlist were not run on this layout.

5. capture-2: the ADC inputs
============================

The rising-edge ADC capture registers now take the falling-edge half while
test_mode is 1 (commit b24869d), so no capture path starts at an adc_data pin
on the rising edge, and the flow's capture repair no longer leaves the ADC pins
out. The falling-edge half captures 25 ns after the pins may change. The mission
modes are unchanged, and the bench passed 12 of 12 runs. The chip was rebuilt
from synthesis with ``make final THREADS=6`` at commit a3d2802, together with
the clock and reset tree work of trees-1, and checked with the same sign-off
groups (``--out`` in the build's ``so_t1``). Every group passed, and the row in
signoff/pending had nothing left under it. The report read::

    pass setup/capture/slow_1p08V_125C: 15.273 ns (at least 0), adc_data1[1] to u_core.u_adc_capture.low_half[7]$_DFF_NN0_/D
    pass hold/capture/slow_1p08V_125C: 0.37126 ns (at least 0), u_core.u_pipeline.u_correction_collar.sram_bist_din$_DFF_PN0_/Q to u_core.u_pipeline.u_correction.u_macro/A_BIST_DIN[15]
    pass hold/capture/fast_1p32V_m40C: 0.12524 ns (at least 0), u_core.u_pipeline.u_correction_collar.sram_bist_din$_DFF_PN0_/Q to u_core.u_pipeline.u_correction.u_macro/A_BIST_DIN[15]

The worst slack of each mode at the slow and fast corners is given in this
table (ns).

=======  ===========  ==========  ==========
Mode     Corner       Setup       Hold
=======  ===========  ==========  ==========
func     slow         +0.491      +0.371
func     fast         +1.462      +0.125
scan     slow         +16.881     +0.371
scan     fast         +15.761     +0.113
bist     slow         +0.491      +0.371
bist     fast         +1.462      +0.125
capture  slow         +15.273     +0.371
capture  fast         +15.090     +0.125
=======  ===========  ==========  ==========

The scan shift simulation of this netlist matched 10,732 of 10,732 flops after
the capture cycle, 1,324 of them changed by it. Not checked here: DRC, LVS,
equivalence and power, which the closing sign-off runs.
