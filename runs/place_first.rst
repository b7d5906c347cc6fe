..
   ----------------------------------------------------------------------------
   place_first.rst  First global placement at the real clock
   ----------------------------------------------------------------------------

==========================================
place-1: first global placement, TAIL_DEPTH 1
==========================================

The full chip (43,032 cells at TAIL_DEPTH 1, 10,955 scan flops, ten SRAMs and
93 pads) was taken from synthesis through floorplan, scan flop replacement,
power grid and timing-driven global placement on commit f3a51a3 with
``make place``. Timing is at the slow corner with ideal clocks, 5% derates
early and late, and the constraints' 225 ps setup uncertainty.

1. Result
=========

The placed design meets the core clock. The worst path group figures are
given in this table.

==================  ==========  ================================================================
Path group          Slack (ns)  Worst path
==================  ==========  ================================================================
clk_core            +0.220      channel 1 queue read pointer to arbiter issue register
adc_dclk            +0.334      adc_data0[4] pad to its capture register, both edges
crossings           +0.030      ring frame holding register to configuration read data
ring_clk            +5.657      shift register to ring_dout
evt_clk             -0.904      output unit evt_data[6] register to its pad
hold (clk_core)     -0.661      BIST collar data register to the buffer SRAM input
==================  ==========  ================================================================

The paths that the specification names were measured separately.

================================================  ==========
Path                                              Slack (ns)
================================================  ==========
Retrigger decision into the window-open flag      +1.29
Retrigger decision into the window length         +1.82
Accumulator add and restart mux                   +1.56
Buffer SRAM output to its read capture register   +0.37
================================================  ==========

2. Event port
=============

All 16 evt_data outputs miss by 0.84 to 0.90 ns (TNS -13.60 ns), and they are
the only setup misses. Before the clock tree the generated clock evt_clk has
no insertion, so its edge is taken at the clk_core edge itself, while the data
carries its register and its output pad (4.47 ns into 10 pF). The clock leaves
through the same register type and pad type, so with propagated clocks both
sides carry the same delay and the check becomes the board's 3.0 ns setup
against half an evt_clk period. This figure is therefore left to the first
timing after the clock tree, and no change was made for it.

3. ADC capture (B1)
===================

The 96 capture registers were placed in small regions in front of their pads.
With ideal clocks both edges have +0.334 ns of setup slack and +2.538 ns of
hold slack, so the adc_dclk insertion, pad included, may be at most 2.42 ns.
The pad adds 0.10 ns on a rising edge and 0.74 ns on a falling one, which
leaves 2.31 ns and 1.68 ns of tree. The plan's limit of 1.3 ns lies inside
both, so the budget holds at placement (estimate).

4. Not checked
==============

Hold was not repaired, clock trees were not built and nothing was routed, so
every figure here is an estimate from placement parasitics.
