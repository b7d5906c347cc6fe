..
   ----------------------------------------------------------------------------
   adc_tree.rst  ADC capture tree and the pad net capacitance
   ----------------------------------------------------------------------------

=============================================
trees-1: ADC capture tree and pad port nets
=============================================

The clock report of signoff-1 put the ADC capture registers at 1.55 ns on
the rising edge and 3.53 ns on the falling edge at slow, against the 1.3 ns
limit of the Askim-DPP Specification, section 12.4. The layout trees-1 was
built from the stitched placement of the frozen RTL with ``make final
THREADS=4`` on commit 9c9070e, and the sign-off groups slack, electrical and
clocks were run on it with ``--out build/so_adc2``. The earlier layout of
signoff-1 was run through the same groups into ``build/so_adc_before``.

1. Cause
========

Every pad port net joins the port, the bond pad and the pad's own ``pad`` pin
by abutment and carries no wire. The flow's extraction nonetheless gave each
of the 75 pad nets about 1.62 pF, lumped at the pad pin::

    *D_NET *30848 1.6209
    *P adc_dclk I
    4 *90819:pad 1.51897

This is neither the pad's pin capacitance nor metal. The pad's Liberty gives
its ``pad`` pin 0.22 pF, which the timer adds on its own, and the pin shapes
in the LEF are a 70 x 3 um strip on Metal2 to TopMetal2 beside a 70 um square
bond pad. The same pad, bond pad and port in a block of their own extracted to
0.023 pF without Liberty loaded and to 1.62 pF with it. Sign-off's extraction
writes no parasitics for these nets, so sign-off times the pad with its pin
capacitance alone.

The board model of the specification (sg13g2_buf_4 at every input, the
locked limit) was kept. Into 1.8 pF it gave the pad a 2.3 ns edge, and the
pad's falling delay grew from 0.74 ns to 2.16 ns. Into the pad's own 0.22 pF
it gives a 0.26 ns edge at slow, sharper than a 3.3 V CMOS output on a board
trace. The pad's falling delay grows with the edge, while its rising delay
hardly moves, so a slower board edge costs hold at the falling edge and setup
at the rising edge. With the slack of section 3 the window keeps 0.3 ns at
slow for board edges up to about 1.5 ns at the pads, and the model was not
changed. The falling-edge capture
registers inherit the clock pad's falling delay, which explains the 3.53 ns.
Route repair then saw the falling clock edge 1.4 ns later than sign-off does
and padded the ADC data with about 2 ns of hold cells, which left the
falling-edge window only 0.38 ns from its setup edge in sign-off.

2. Fix
======

After each extraction the flow, the clock report and the tree report read the
pad nets again from a small SPEF without capacitance (``pad_net_parasitics``
in flow/setup.tcl), so that repair and the reports see the pads as sign-off
does. The clock report now counts the capture tree from the adc_dclk pad's
core pin, because the pad's own rise and fall delays belong to the port
timing, as they do on the data pads. It prints them on a line of their own.

The tree builder put a sg13g2_buf_1 root buffer between the adc_dclk pad and
its test mux, which stands right at the pad. It is taken out after the tree is
built (0.14 ns at slow). The builder also balanced the capture registers
against the FIFO write side with sg13g2_buf_1 and buf_2 stages, which are
raised to sg13g2_buf_4 ahead of the gates.

3. Results
==========

The clock report gives the capture tree in this table, without on-chip
variation, from the pad's core pin (the signoff-1 layout read with the
pad nets as sign-off sees them).

==================  ======  ======================  ======================
Capture registers   Corner  signoff-1 (ns)          trees-1 (ns)
==================  ======  ======================  ======================
rising edge         slow    1.30-1.41               1.21-1.29
rising edge         fast    not read                0.52-0.57
falling edge        slow    1.29-1.35               1.21-1.27
falling edge        fast    not read                0.51-0.57
==================  ======  ======================  ======================

Counted as before, from the pad's input pin and with the extractor's pad
capacitance, signoff-1 had read 1.44-1.55 ns rising and 3.47-3.53 ns falling
at slow. The trees-1 report lines at slow were::

    clock adc_dclk pad func slow rise  0.116 ns  fall  0.759 ns
    clock adc_capture_rise func slow sinks  48  insertion  1.208 to  1.288 ns  mean  1.241  spread  0.047 ns
    clock adc_capture_fall func slow sinks  48  insertion  1.208 to  1.273 ns  mean  1.230  spread  0.043 ns

The first build of this run, before the weak ADC tree buffers were raised
(sign-off groups in ``build/so_adc``), read 1.323 ns on the rising edge, and
the clock report failed on it.

Sign-off's port timing of the 48 adc_data pins against the adc_dclk pin is
given in this table. Each figure is the worst slack over the 48 paths into
the capture registers of that edge, in the func mode (bist gives the same),
read from ``timing/func/CORNER/sta.tsv`` of each output folder.

==================  ======  ==================  ==================
Capture edge        Corner  Setup (ns)          Hold (ns)
                            before, after       before, after
==================  ======  ==================  ==================
rising              slow    1.506, 1.187        0.772, 0.946
rising              fast    1.704, 1.580        1.453, 1.499
falling             slow    0.383, 0.983        1.484, 0.942
falling             fast    1.222, 1.494        1.759, 1.502
==================  ======  ==================  ==================

Every edge now keeps at least 0.94 ns at both corners, and the falling-edge
window, which lay 0.38 ns from its setup edge, is centred within 0.05 ns. The
window therefore needs no further delay cells or tree work, and the pending
item is closed. Sign-off's worst setup slack over all paths rose from 0.383 ns
to 0.714 ns, since the ADC capture paths had set it.

4. Not checked
==============

Neither extraction holds the bond pad's own metal. It is a 70 um square on
Metal2 to TopMetal2 over Metal1, of the order of 0.1 pF, which would slow both
the clock and the data pads alike. The typical corner and the scan mode were
not read for the window, since the port budgets bind only in func and bist.

=========================================
adc-2: capture branch off the ADC mux
=========================================

The layout adc-2 was rebuilt from the stitched placement of the frozen RTL of commit
a3d2802 with the capture branch of commits edf8aee and 6d571c8 (``make final
THREADS=4``),
checked with ``make clock_report THREADS=4``, and run through the sign-off
groups slack, electrical and clocks with ``--out build/so_adc``.

5. Cause
========

On the earlier layout the capture registers met the 1.3 ns limit of the
Askim-DPP Specification, section 12.4, by 1 ps at slow::

    clock adc_capture_rise func slow sinks  48  insertion  1.169 to  1.299 ns  mean  1.231  spread  0.069 ns
    clock adc_capture_fall func slow sinks  48  insertion  1.194 to  1.263 ns  mean  1.229  spread  0.034 ns

The tree builder balances all 988 sinks of the adc_dclk domain, most of them
on the FIFO write side. The capture registers therefore sat six or seven
buffers below the mux, on branches that ran from the mux in the northeast
corner into the core and back out to the pad edges. Any change that deepens
the FIFO side of the tree would push them over the limit.

6. Fix
======

After the tree is built, the registers matching ``*u_adc_capture.high_half*``
and ``*u_adc_capture.low_half*`` are taken off their leaf nets. Each edge gets
a branch of its own on the mux output: a root next to the mux that drives
eight sg13g2_buf_8 leaves, each placed at the centroid of at most 8 registers.
The rising-edge root is a new sg13g2_buf_16. The falling-edge root is the
clock inverter of the netlist, sized to sg13g2_inv_16, and the copies of it
that the builder made are removed with every tree buffer left without loads.
The branch is held with dont_touch, as the reset trees are.

The shapes that were tried are given in this table, read on the tree stage's
database with estimated parasitics (func, slow). The last one was kept.

====================================================  ===============
Capture branch                                        Insertion (ns)
====================================================  ===============
root at the centroid of its leaves                    1.34-1.54
root at the mux, sg13g2_buf_16 over 4 leaves          1.04-1.17
root at the mux driving the 8 leaves                  0.87-1.10
the same, with a feed buffer on the rising edge       0.85-1.21
====================================================  ===============

The centroid of the registers lies about 700 um inside the core, so the
first shape made the mux drive a long net into both roots, with a 0.62 ns edge
at their inputs.

The first full build with this branch (commit edf8aee) read 0.870-0.983 ns on
the rising edge and 0.872-0.971 ns on the falling edge at slow, but sign-off's
clocks group failed it (its output folder was later reused)::

    fail port_skew/func/slow_1p08V_125C/adc_dclk: 0.61493 ns (at most 0.6),
      u_core.u_adc_capture.high_half[26]$_DFF_PN0_/CLK at 1.254, mean 1.869;
      12 of 96 port registers over

The mean is taken over all 989 sinks of adc_dclk, which the FIFO write side
dominates, and the pad's falling delay puts the falling-edge half about 0.6 ns
after the rising-edge half. The rising-edge half therefore fell just below the
limit. Its root is now fed through one sg13g2_buf_4 next to the mux, which
adds about 0.12 ns to that edge alone (commit 6d571c8).

7. Results
==========

The clock report gives the capture tree in this table, from the adc_dclk
pad's core pin with extracted parasitics and without on-chip variation. The
bist mode gives the func figures.

==================  ======  ========================  ========================
Capture registers   Corner  Earlier layout (ns)       adc-2 (ns)
==================  ======  ========================  ========================
rising edge         slow    1.169-1.299, mean 1.231   0.980-1.087, mean 1.045
rising edge         fast    not read                  0.407-0.517, mean 0.473
falling edge        slow    1.194-1.263, mean 1.229   0.838-0.943, mean 0.899
falling edge        fast    not read                  0.341-0.446, mean 0.404
==================  ======  ========================  ========================

The adc-2 report lines at slow were::

    clock adc_dclk func slow sinks   988  insertion  1.096 to  1.702 ns  skew  0.606 ns
    clock adc_capture_rise func slow sinks  48  insertion  0.980 to  1.087 ns  mean  1.045  spread  0.065 ns
    clock adc_capture_fall func slow sinks  48  insertion  0.838 to  0.943 ns  mean  0.899  spread  0.062 ns

The rest of the adc_dclk domain reads 1.10 to 1.70 ns at slow, against 1.29 to
2.02 ns on the earlier layout. The slack, electrical and clocks groups of
sign-off pass on adc-2, with a worst setup slack of +0.691 ns (func and bist,
slow) and a worst hold slack of +0.096 ns (scan, fast). The port register
item of the clocks group now reads::

    port_skew/func/slow_1p08V_125C/adc_dclk pass 0.47966 ns (at most 0.6),
      u_core.u_adc_capture.high_half[20]$_DFF_PN0_/CLK at 1.357, mean 1.836

Sign-off's port timing of the 48 adc_data pins of each edge is given in this
table, as the worst slack in func mode (bist gives the same), read from
``timing/func/CORNER/sta.tsv`` as for trees-1.

==================  ======  ==================  ==================
Capture edge        Corner  Setup (ns)          Hold (ns)
                            trees-1, adc-2      trees-1, adc-2
==================  ======  ==================  ==================
rising              slow    1.187, 1.418        0.946, 1.077
rising              fast    1.580, 1.649        1.499, 1.539
falling             slow    0.983, 1.088        0.942, 1.038
falling             fast    1.494, 1.512        1.502, 1.552
==================  ======  ==================  ==================

The paths from the capture registers to ``word`` keep at least 7.66 ns of
setup slack and 0.48 ns of hold slack at slow, and 0.16 ns of hold slack at
fast, in func and bist.

The capture mode no longer has a path from an adc_data pin to a rising-edge
capture register, since that half loads from the falling-edge half in test
mode. The pending row for its hold no longer failed, and sign-off asked for
it to be removed.

8. Not checked
==============

The earlier layout was rebuilt before its fast corner and its sign-off port
timing were read, so the before columns come from its clock report at slow
and from trees-1. The typical corner was read only by sign-off's groups. The
capture branch was not tried against the RTL change of the ADC domain that is
still to come, and its rising-edge half keeps only 0.12 ns to the 0.6 ns
limit on the domain mean at slow. A deeper FIFO side raises that mean and
would use up this margin first.
