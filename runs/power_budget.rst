..
   ----------------------------------------------------------------------------
   power_budget.rst  Release 1.0 power split by unit and clock branch
   ----------------------------------------------------------------------------

========================
budget-1: power by group
========================

budget-1 splits the power of release 1.0 (commit 33194eb, the signoff-2 layout)
by unit and clock branch. It reads the same activity files, extracted parasitics
and typical corner as the power check of signoff-2, and its three totals equal
that check's standard-cell figures (17.564, 3.259 and 10.787 mW). The power
script writes each instance's power with the pins that its outputs drive, and
scripts/power_groups.py sums them (``make power`` writes power_groups.txt beside
power.txt).

Registers, gates and SRAMs belong to their unit by name. A clock buffer belongs to
the branch of the unit whose registers or gates it alone drives, and to the trunk
when it drives more than one unit. Unnamed logic, repair and hold buffers belong to
the unit whose named cells their outputs reach first. The groups are given in
section 11.3 of the specification, with the budget derived from them.

The largest idle groups are given in this table (mW).

==========================  ======  ==========================================================
Group                       Idle    Largest parts
==========================  ======  ==========================================================
clk_core trunk              0.879   buf_16 trunk and upper levels 0.526, buf_8 levels 0.348
FIFO                        0.538   entries 0.216, pointers and synchronizers 0.09, read side
adc_dclk tree               0.486   238 cells to 96 pin registers, 8 lane gates, 8 entry gates
ADC capture                 0.429   low_half 0.164, high_half 0.163, hold delay cells 0.05
Ring and configuration      0.173   ring synchronizers and request, clock branch 0.061
Output unit                 0.166   free-running clock branch 0.113
Channels (8)                0.401   0.04 to 0.06 each, mostly hold and repair buffers
==========================  ======  ==========================================================

Three of the trunk's buffers drive only the eight channel gates (0.155 mW), and
two buffers carry clk_core to the test inputs of the ADC and ring muxes, which
functional mode never selects (0.035 mW and part of the last trunk buffer).
The pin registers of the ADC capture load on every edge of adc_dclk with steady
inputs, whereas the lane registers behind them are already gated.

Nothing here was changed, so no check applies. The grouping of unnamed logic by
the first named cells reached is an estimate, and the trunk's share depends on
where the tree builder put its levels.
