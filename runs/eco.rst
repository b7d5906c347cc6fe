..
   ----------------------------------------------------------------------------
   eco.rst  Slew and load repair on the routed layout
   ----------------------------------------------------------------------------

==============================================
eco-1: slew and load repair on the routed chip
==============================================

The routed askim_chip (43,032 cells, ten SRAMs, 93 pads) of commit c437334
failed sign-off's electrical check at the slow corner in every mode. The
stage ``eco`` (flow/eco.tcl) now sits between ``route`` and ``final``. It
reads the routed database, resizes the cells that break or come near a slew
or capacitance limit, legalizes them with every other cell locked, routes the
touched nets again and saves the database from which the final stage
continues.

1. Violations
=============

Sign-off's electrical check reported these lines, the same in the func, scan
and bist modes::

    u_core.u_reset_ctrl.u_adc_sync.meta$_DFF_PN0_/SCE    2.507400    2.791483   -0.284083 (VIOLATED)
    u_core.u_ring_if.shift[37]$_DFFE_PN0P_/SCE    2.507400    2.741603   -0.234203 (VIOLATED)
    rebuffer1213/X                          2.507400    2.741426   -0.234026 (VIOLATED)
    hold17709/X                           300.000000  303.157959   -3.157956 (VIOLATED)

Nine pins broke the slew limit. All of them lie on net1213, the last level of
the scan_en tree, which rebuffer1213 (sg13g2_buf_1) drives at (2044, 1310).
Seven of its eight SCE loads are ring interface flops close by, and the
eighth is the first flop of the ADC reset synchronizer at (1121, 2300), so
the net carries 0.36 pF of wire. The hold buffer hold17709, also a
sg13g2_buf_1, drives three inverters (one sg13g2_inv_16) over 0.23 pF of
wire, just above the cell's 300 fF limit.

2. Cause
========

The flow's repairs did not see these nets for two reasons. Every mode holds
scan_en and test_mode constant, and the flow's timer then gives their trees
no slew at all, while sign-off checks slew and load on them regardless. The
flow's extraction also grounds the couplings and reads less than sign-off's
extraction does. The same routed database, timed with the controls free, gave
the figures in this table.

==================================================  =============  =============
Pin at slow                                         Flow's         Sign-off's
                                                    extraction     extraction
==================================================  =============  =============
u_adc_sync.meta/SCE slew (ns)                       2.499          2.806
rebuffer1213/X load (fF)                            397            440
hold17709/X load (fF)                               287            310
==================================================  =============  =============

The ECO therefore frees the two controls for its repair and its electrical
reports, and holds them at 0 again for its closing timing report. Repair
keeps 15% of each slew and capacitance limit in hand (ECO_SLEW_MARGIN and
ECO_CAP_MARGIN in flow/route.mk), which covers the 10 to 12% between the two
extractions.

3. Change
=========

The repair resized three cells and added none. The third, fanout14734, feeds
the scan_en tree as well, and its 315 fF load at sign-off was hidden by the
constant there. The changes are given in this table.

================  ==============  ==============  ============================
Cell              Before          After           Net
================  ==============  ==============  ============================
rebuffer1213      sg13g2_buf_1    sg13g2_buf_2    net1213, scan_en to SCE pins
fanout14734       sg13g2_buf_1    sg13g2_buf_2    net14734, scan_en tree
hold17709         sg13g2_buf_1    sg13g2_buf_2    net17544, hold path
================  ==============  ==============  ============================

Legalization moved no cell. The incremental global route took the wires of
six nets off, and detailed routing went from one Metal2 short to none in two
iterations. The router's check of the final layout and its antenna check
found no violation, and the total wire length grew from 4,273,016 to
4,273,020 um.

4. Results
==========

``make final`` ran on a clean checkout with the routed database of c437334
and 8 threads. Its stage times are given in this table.

=========  ==========
Stage      Time (s)
=========  ==========
eco        9 to 12
final      405
=========  ==========

Sign-off was then run on the new final DEF for the groups electrical,
routing, slack and antenna (368 s with -j 8). The slews below come from the
flow's timer on sign-off's own parasitics with the controls free, which read
2.806 and 2.756 ns where sign-off read 2.791 and 2.742 ns before the change.

==================================================  ============  ============
Figure at slow                                      Before        After
==================================================  ============  ============
u_adc_sync.meta/SCE slew (ns, limit 2.507)          2.791         1.488
u_ring_if.shift[37]/SCE slew (ns, limit 2.507)      2.742         1.388
hold17709/X load (fF)                               303.2 of 300  310 of 600
electrical check                                    fail          28 of 28
worst setup slack, all modes (ns)                   +0.383        +0.383
worst hold slack, all modes (ns)                    +0.096        +0.096
antenna                                             pass          pass
routing                                             top layer     top layer
==================================================  ============  ============

The slack figures are unchanged to the picosecond in every mode and corner.
The routing group fails only on its top_layer item, the 75 port pins on
TopMetal2 at the bond pads, which come from the floorplan. DRC, LVS and the
remaining sign-off groups were not run for this record.
