..
   ----------------------------------------------------------------------------
   fill_2.rst  Metal fill in the database, timing and power with it
   ----------------------------------------------------------------------------

==========================================================
fill-2: metal fill in the database, timed and measured
==========================================================

Until release 1.2 the metal fill existed only in the GDS, so no extraction saw it
and every slack, tree and power figure was of the layout without fill. fill-2 puts
the fill into the DEF that sign-off reads, finds out whether sign-off's extraction
sees it, times and measures the chip with it, and changes the fill rule near the
clock nets where the fill broke a limit. The routing is that of release 1.2. The
final DEF that the flow rebuilds from the committed files at 8 threads has the
md5 of release 1.2's (d9f4ecca...), so placement, trees and wires are unchanged.

The runs were made on the work tree between commits 542d712 and 92b2a8c, with
``make final``, ``make fill_compare``, ``make clock_report``, ``make power`` and
``signoff run signoff/askim.toml --only timing -j 4`` or ``-j 8``, each with its
own ``--out`` under ``build/``.

1. Fill in the database
=======================

``scripts/fill_def.py`` reads the filled GDS and writes the fill of Metal1 to
Metal5 and the kit's TopMetal1 and TopMetal2 fill into a copy of the final DEF as
its FILLS, each square a RECT. The GDS stays the one source of the shapes. The
Activ and GatPoly fill stays in the GDS alone, since the DEF's layers end at the
metals. ``signoff/askim.toml`` names that DEF (``askim_final_fill.def``) as the
layout.

``make fill_compare`` reads the DEF back into the database in the layout tool,
writes every fill object out, and compares the count and an XOR of each layer
with the fill of the GDS. On the final layout it read::

    layer            GDS  database  XOR (um2)
    Metal1        311583    311583      0.000
    Metal2        416054    416054      0.000
    ...
    TopMetal2      29696     29696      0.000
    fill_compare: PASS (1735342 rectangles)

On a copy of the DEF whose fill was shifted by 10 nm the check failed, with every
layer marked (Metal1 12,736.558 um2 of XOR, TopMetal2 5,939.200 um2) and
``fill_compare: FAIL``. The run times and sizes are given in this table.

=========================================  ==========  ==========================
Step or file                               Time (s)    Size (MB)
=========================================  ==========  ==========================
fill of the sealed GDS, 8 threads          88 to 91    GDS 132.1 (131.7 before)
fill into the DEF                          10          DEF 168.9 (83.2 without)
ground-net copy of the DEF                 10          184.7
extraction of that copy (layout tool)      4 to 6      SPEF 95.2 (90.5 before)
read-back and compare                      27          database 140.7, no fill
=========================================  ==========  ==========================

2. Does sign-off's extraction see the fill?
===========================================

Sign-off's timing groups ran on the release 1.2 layout with the plain DEF
(``build/so_timing_askim_final``) and with the DEF with FILLS
(``build/so_timing_askim_final_fill``). The SPEF that its extraction wrote is the
same file in both runs apart from its date line, and every slack agrees to the
picosecond. Sign-off's extraction therefore passes over FILLS. The layout tool's
own extraction does see them, adding a median of 5% to the signal nets.

The route that sign-off is seen to see is a timing copy of the DEF in which every
fill square is the wiring of a ground net without pins (``fill_ground``), made by
the same script from the same GDS. With the fill of release 1.2 its extraction counted
2.29 million wires against 0.48 million without fill and added a median of 11%
(0.6 fF) to the signal nets. A grounded square holds at least the capacitance that the same square
left floating would add in series with its own ground path, and on every one of
the 52,523 nets of the final layout the grounded copy reads at least as much as
the layout tool's extraction of the FILLS (a median of 9% against 5% more than
without fill). The figures taken from it are therefore a bound, named as
such, and every timing and power figure of release 1.3 comes from it. The same
copy gives the hand-off SPEF and timing models (views-2).

The extracted capacitance of named nets is given in this table, from sign-off's
typical SPEF (pF). "Release 1.2 rule" is the fill as signed off in signoff-4,
grounded. "Final rule" is the fill of section 3, grounded.

=======================  ===================================  ======  ======  =================  ==========
Net                      Role                                 Plain   FILLS   Release 1.2 rule   Final rule
=======================  ===================================  ======  ======  =================  ==========
clk_trunk_415116         clk_core trunk                       0.0278  0.0278  0.0411             0.0316
adc_capture_net_016973   rising ADC capture branch            0.4181  0.4181  0.5222             0.4233
_01164_                  adc_data3[3] pad to its first cell   0.0086  0.0086  0.0144             0.0137
_25743_                  worst setup path, a22oi_1 output     0.1071  0.1071  0.1190             0.1176
_25745_                  worst setup path, nand3_1 output     0.0794  0.0794  0.0888             0.0867
_01204_                  evt_data[0] register to its pad      0.0056  0.0056  0.0070             0.0070
=======================  ===================================  ======  ======  =================  ==========

The worst slack of func mode is given in this table (ns). Scan, capture and bist
gave the same hold figures and the same or larger setup figures.

==============  ==========  ==========  =================  ==========
Check, corner   Plain       FILLS       Release 1.2 rule   Final rule
==============  ==========  ==========  =================  ==========
setup, slow     +0.460      +0.460      -0.034             +0.045
setup, typ      +1.142      +1.142      +1.135             +1.098
setup, fast     +1.381      +1.381      +1.383             +1.368
hold, slow      +0.333      +0.333      +0.314             +0.347
hold, typ       +0.198      +0.198      +0.200             +0.206
hold, fast      +0.122      +0.122      +0.127             +0.128
==============  ==========  ==========  =================  ==========

3. What the fill broke, and the fill rule
=========================================

With the fill of release 1.2 grounded, sign-off failed three items::

    fail setup/func/slow_1p08V_125C: -0.034206 ns (at least 0), u_core.u_ring_if.frame[38]$_DFFE_PN0P_/Q to u_core.u_config_regs.resp_rdata[18]$_DFFE_PN0P_/D
    fail port_skew/func/slow_1p08V_125C/adc_dclk: 0.66321 ns (at most 0.6), ... 18 of 96 port registers over
    fail port_skew/scan/slow_1p08V_125C/clk_core: 1.5186 ns (at most 1.5), ... 2 of 34 port registers over

The setup path is the 7.5 ns bound from the ring frame to the configuration
read-back. It crosses the die on two long nets driven by an a22oi_1 (135 fF) and a
nand3_1 (101 fF), whose delays grew with the fill beside them. The port skew of
the ADC capture registers is counted from the mean arrival of all 1,003 registers
of adc_dclk, which the fill beside the FIFO write tree moved later. The clock
report read clk_core at 2.889 to 3.495 ns with 0.606 ns of skew and the rising
capture branch at 1.514 ns.

The fill rule now keeps further from the clock nets. ``scripts/clock_wires.tcl``
lists the routed shapes of every CLOCK net of the database in three classes (the
ADC capture tree traced from its 96 registers up to the ADC clock mux, the rest of
the ADC clock tree traced down from that mux, and the other clock nets), and
``scripts/fill.py`` keeps the spacing of this table on the net's own layer and on
the layers above and below. The kit's TopMetal1 squares give way to the capture
tree alone. Every keep-out was judged with sign-off's timing groups on the grounded
copy and with the fill script's own density count of 800 um windows, and the
variants that were tried are given in this table (worst window of Metal2 to
Metal5, at least 25% by the kit's MFil.h).

======  =======================================  ==========  =========  ==========  ==========
Rule    Keep-out (um): own layer / beside it     Setup (ns)  ADC skew   Capture     Worst
                                                             (ns)       rise (ns)   window
======  =======================================  ==========  =========  ==========  ==========
--      none, release 1.2 fill                   -0.034      0.663      1.514       29.4%
A       clocks 2.0 / 0                           --          --         1.478       --
B       clocks 1.0 / 1.0                         +0.139      0.562      1.453       --
C       clocks 3.0 / 2.0                         +0.219      0.555      1.451       22.4%
V1      clocks 2.0 / 1.0                         --          --         --          25.6%
V2      clocks 1.0 / 0.5, capture 5.0 / 5.0      +0.012      0.611      1.453       28.1%
final   clocks 1.0 / 1.0, ADC tree 3.0 / 2.0,    +0.045      0.585      1.453       27.3%
        capture 5.0 / 5.0
======  =======================================  ==========  =========  ==========  ==========

A to C removed the squares near the clock nets from the release 1.2 fill, and the
other rows are fills of the script (V1 and V2 counted for density without the
capture keep-out and the TopMetal1 change). C gives the most margin but takes Metal5 and
TopMetal1 windows down to 22.4% and 17.6%. The final rule meets every sign-off
timing item and leaves every window at 27.3% or more.

The rising ADC capture branch stays at 1.453 ns against the 1.45 ns of the
Askim-DPP Specification, section 12.4. Without fill, read the same way from the
DEF, it is 1.448 ns. Two ECOs on the routed database were tried. Taking out the
first buffer of the chain that the tree builder put behind the ADC clock mux took
the branch to 1.305 ns, and making it a buf_2 to 1.418 ns, but both moved the
rising-edge capture registers more than 0.6 ns ahead of the mean ADC clock arrival,
and sign-off's port skew failed at 0.677 and 0.615 ns (0.607 ns with 5 um around
the ADC clock tree). A wider keep-out around the tree did not move that mean far
enough. The item stays open in ``signoff/pending`` with its figure, and neither
ECO is in the flow.

4. Clock trees and ports with the fill
======================================

The clock report (``make clock_report``) reads the grounded-fill parasitics of the
layout tool. Its figures are given in this table (ns, slow corner). Release 1.2 was
reported from an extraction of the database, which leaves out the router's
patches. Read from the DEF without fill the same layout gives the second column.

=========================  ====================  ====================  ====================
Figure                     Release 1.2 report    DEF, no fill          Final rule, grounded
=========================  ====================  ====================  ====================
clk_core insertion         2.656 to 3.137        2.708 to 3.237        2.780 to 3.346
clk_core skew              0.481                 0.529                 0.567
rising ADC capture         1.285 to 1.425        1.299 to 1.448        1.303 to 1.453
falling ADC capture        1.043 to 1.128        1.045 to 1.154        1.052 to 1.162
=========================  ====================  ====================  ====================

The clock report reads nominal parasitics at every corner, while sign-off times
the slow corner with 1.12 times the capacitance. Read with sign-off's slow
parasitics of the release 1.2 layout without fill, the report gave the rising
capture branch 1.478 ns and clk_core 2.759 to 3.354 ns with 0.595 ns of skew, and
with the fill of rule C (grounded) 1.482 ns and 0.600 ns. This probe was not
repeated for the final rule, and the limits are judged on the report's own
parasitics.

The port slack of the board interfaces with the final rule is given in this
table (ns, func mode, from sign-off's ``sta.tsv``), against the layout without
fill. The rising-edge hold at fast is a bound, for the reason given in signoff-4.

===============================  ===============  ===============
Port group                       Without fill     Final rule
===============================  ===============  ===============
ADC rising, setup / hold, slow   +0.723 / +0.972  +0.633 / +0.979
ADC falling, setup / hold, slow  +0.950 / +0.923  +0.857 / +0.948
ADC rising, setup / hold, fast   +1.381 / >0.366  +1.368 / >0.370
ADC falling, setup / hold, fast  +1.502 / +1.481  +1.475 / +1.492
evt_data, setup / hold, slow     +3.793 / +4.664  +3.888 / +4.477
ring inputs, hold, fast          +2.091           +2.127
ring_dout, setup, slow           +2.045           +1.904
===============================  ===============  ===============

Every edge of the ADC window keeps more than its 0.3 ns. Slew, load and fanout
(the electrical group) and the clock checks pass.

5. Power with the fill
======================

``make power`` read the grounded-fill parasitics on the same netlist and activity
as release 1.2. Its groups are given in this table (mW, typical corner, standard
cells).

==========  ================  ================  ================
Group       Full load         Idle              Partial
==========  ================  ================  ================
sequential  8.432 / 8.486     0.638 / 0.639     4.344 / 4.369
logic       3.400 / 3.580     0.677 / 0.713     1.678 / 1.778
clock tree  4.985 / 5.129     1.114 / 1.151     3.141 / 3.232
gates       0.901 / 0.904     0.150 / 0.150     0.509 / 0.511
cells       17.718 / 18.100   2.578 / 2.653     9.672 / 9.891
ratio       --                14.6% / 14.7%     54.6% / 54.6%
==========  ================  ================  ================

Each cell gives release 1.2 and then the final rule. The fill adds 0.38 mW at full
load, 0.07 mW idle and 0.22 mW partial. Both ratios stay within 15% and 55%, idle
by 0.06 mW and partial by 0.06 mW, and no SRAM enable is asserted in the idle run.

6. Density
==========

Density with the final rule is given in this table, from the fill script's count
of 800 um windows at a 400 um step on the final GDS, against the fill of release
1.2.

==========  =================  =================  ==========
Layer       Release 1.2        Final rule         Least
            global / window    global / window    allowed
==========  =================  =================  ==========
Metal1      50.2% / 43.2%      49.9% / 43.0%      35%, 25%
Metal2      38.3% / 29.4%      37.7% / 27.4%      35%, 25%
Metal3      49.1% / 31.6%      47.7% / 27.3%      35%, 25%
Metal4      50.5% / 33.8%      48.3% / 27.9%      35%, 25%
Metal5      51.0% / 37.1%      48.8% / 29.7%      35%, 25%
TopMetal1   49.6% / 38.4%      49.3% / 38.0%      --
==========  =================  =================  ==========

The kit's deck with its density rules runs on the final GDS in signoff-5.

7. Not checked
==============

Floating fill was not extracted by sign-off, whose extraction passes over it, so
every figure with fill is the grounded bound. The layout tool's extraction of the
FILLS is a second view of floating fill and was used only to show the bound. The
bond pad's own metal, about 0.1 pF on each pad net, is in neither view. The
density windows come from the fill script's count, since the kit's deck reports
only failing windows.
