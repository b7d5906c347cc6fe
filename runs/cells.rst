..
   ----------------------------------------------------------------------------
   cells.rst  First synthesis count and the choice of TAIL_DEPTH
   ----------------------------------------------------------------------------

==========================================
First synthesis: cell count and TAIL_DEPTH
==========================================

The specification plans about 31,000 standard cells and lets the first
synthesis set ``TAIL_DEPTH`` (K, the earlier events tracked per channel)
between 1 and 3 to come nearest that figure. The full RTL was synthesized at
each value with ``make synth`` settings: slow corner (1.08 V, 125 C), the
functional constraints, registers kept by name and in the same polarity, and
the technology and cell LEFs for the wire estimate.

1. Counts
=========

The counts below are those of the sign-off size check. All cells leave out
the SRAMs and the unconnected supply pads. Logic cells also leave out buffers,
ties and the 75 signal pads. The size check on the K = 1 netlist read the same
figures (``synth_cells=43032 logic_cells=41197 registers=10955``).

=====  ===========  =========  =========  ====================  ===============
K      Logic cells  All cells  Registers  Layout estimate       Netlist WNS
=====  ===========  =========  =========  ====================  ===============
1      41,197       43,032     10,955     -0.01 ns              -1.79 ns
2      42,758       44,658     11,183     -0.01 ns              -2.18 ns
3      44,713       47,088     11,581     -0.01 ns              -2.10 ns
=====  ===========  =========  =========  ====================  ===============

The estimate is the synthesis tool's timing of the layout, with the buffers
that placement will add on the many nets of high fan-out. The netlist WNS is
the same netlist timed without wires and before any buffering, so it is the
pessimistic figure. Both are setup slack at the slow corner against the
7.518 ns core clock.

K = 1 is nearest the plan and is the default of the Makefile. It is still 33%
above 31,000 in logic cells, and every value lies within the 93,000 that the
locked ceiling allows (1.5 times 62,000). K = 1 gives a pipeline interval of
2 cycles, 4.2 times the full-load event rate. The default of the parameter in
the RTL top must be the same, because the sign-off checks elaborate the RTL at
its defaults.

2. Where the cells are
======================

A second run at K = 1 kept each unit as its own module to count it. Its total
(43,898) differs a little from the flat build, because no logic crosses a kept
border. The plan's estimates are given for comparison.

==================  ========  ==================
Unit                Cells     Plan estimate (K=2)
==================  ========  ==================
channel (x8)        19,136    12,000
event_pipeline      12,429    6,500
config_regs         4,667     2,000 (with ring_if)
buffer_ctrl         3,468     1,500
sample_fifo         1,616     1,700
event_arbiter       774       150
output_unit         611       800
ring_if             480       see config_regs
askim_chip          300
adc_capture         195       400
mbist               191       2,000
reset_ctrl          24        150 (with clock_ctrl)
clock_ctrl          7         see reset_ctrl
==================  ========  ==================

Each channel holds 720 registers, mostly the 16-entry pre-trigger buffer and
the 4-entry event queue, so the channels alone exceed the plan by 7,000 cells.
The event pipeline is twice its estimate at K = 1.

3. Worst paths
==============

The worst endpoint of each unit at K = 1, from the netlist timing, is given in
this table.

===============  ==========================================  ================================  =========
Unit             Start                                       End                               Slack
===============  ==========================================  ================================  =========
channel          ``g_channel[5].u_channel.base[9]``          ``...u_channel.base[19]``         -1.79 ns
event_pipeline   ``u_pipeline.gain_high_q[4]``               ``u_pipeline.out_event[33]``      -1.33 ns
config_regs      ``u_ring_if.req_valid``                     ``u_config_regs.lost_count[44]``  -0.83 ns
sample_fifo      ``u_sample_fifo.delivered[0]``              ``u_sample_fifo.delivered[31]``   -0.49 ns
event_arbiter    ``g_channel[5].u_channel.queue_read[0]``    ``u_arbiter.issue_event[37]``     -0.16 ns
===============  ==========================================  ================================  =========

The channel path is the baseline update: the 20-bit difference, the shift by
``base_shift`` and the add, in one cycle. The layout estimate's latest path
instead runs from an ``adc_data`` pad to a falling-edge capture register of
``adc_capture``, a half-period path that the design review (B1) already
bounds by the ADC clock tree's insertion.

4. Not checked
==============

The estimate rests on the synthesis tool's own model of wires, clock tree and
buffers, not on a layout. The event port is cut from synthesis timing, since
its forwarded clock has no pad delay before the tree is built; it is timed by
the layout and sign-off.
