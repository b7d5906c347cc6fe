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
clocks were run on it with ``--out build/so_adc2``. The seeded layout of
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
