..
   ----------------------------------------------------------------------------
   signoff_2.rst  Release 1.0 sign-off of the routed chip
   ----------------------------------------------------------------------------

=============================================
signoff-2: release 1.0 sign-off of the chip
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit 33194eb, release 1.0, with the locked limits beside it. It
built the chip from synthesis to the filled GDS in about 6 minutes, ran
``signoff run signoff/askim.toml`` whole (56 minutes, 55 of them the DRC deck
with its extra and density rules), the own checks and the views, in 63.6
minutes in all. The figures were recorded in runs/signoff.csv.

The verdict was SIGNOFF OPEN, with 28 checks passed and the routing check open
on its ``tool:`` row. Levels, faults, frozen and rebuilt had nothing to judge,
and record wrote 19 figures without a comparison. The own power check failed
on the two ratios that stand in signoff/pending, so ``make signoff`` ended
with an error.

1. Sign-off checks
==================

The checks and their results are given in this table.

=====================================================  ======  ==============================================
Checks                                                 Result  Figures or items
=====================================================  ======  ==============================================
lock, design, size, goals                              pass    40,819 cells, 16.627 M events/s, 0 lost,
                                                               die 7,896,100 um2
bench, coverage, mutants                               pass    lines 99.6%, branches 98.8%, mutants 28 of 30
                                                               and 17 of 20 (86.7% and 80.0% by the main
                                                               bench alone)
gatesim                                                pass    24 runs on both netlists
equiv, rtl, structure, crossings                       pass    rtl rests 190 of 34,813 points on random runs
slack, corners, clocks, constrained, exceptions, sdc   pass    setup +0.091 ns, hold +0.109 ns (fast)
electrical                                             pass    no slew, load or fanout over its limit
parasitics, placement, macros, grid, antenna           pass    utilization 44.9% with the SRAMs
power, ir                                              pass    14.60 mW (workload), drop 0.068% (0.82 mV)
drc                                                    pass    0 markers of 863 rules, density included
lvs                                                    pass    25 of 25
routing                                                open    top_layer: 75 bond pad ports on TopMetal2
=====================================================  ======  ==============================================

The worst slack of each mode and corner is given in this table (ns).

=======  ============  ============  ============  ============  ============  ============
Mode     Setup slow    Setup typ     Setup fast    Hold slow     Hold typ      Hold fast
=======  ============  ============  ============  ============  ============  ============
func     +0.091        +1.353        +1.521        +0.331        +0.201        +0.109
scan     +16.445       +15.890       +15.570       +0.331        +0.201        +0.109
capture  +15.459       +15.273       +15.156       +0.331        +0.201        +0.109
bist     +0.091        +1.353        +1.521        +0.331        +0.201        +0.109
=======  ============  ============  ============  ============  ============  ============

The worst setup path runs from ``u_buffer_ctrl.write_data[34]`` to the data input
of event buffer 7, the farthest SRAM of the west column. The report read::

    pass setup/func/slow_1p08V_125C: 0.09133 ns (at least 0), u_core.u_buffer_ctrl.write_data[34]$_DFF_PN0_/Q to u_core.u_buffer_ctrl.u_buffer[7].u_macro/A_DIN[34]
    pass drop/VSS: 0.068167 % (at most 1.6), 0.818 mV at _31982_ (1755.89, 1565.25)
    fail top_layer: 75 nets above Metal5: adc_data0[0] on TopMetal2 at 362.000 2705.000 um, ...

The ADC window kept the port slack of this table, the worst of the 48 bits
on each edge, in func mode (bist gives the same), read from
``timing/func/CORNER/sta.tsv``.

==============  =============  ============  ============
Edge            Corner         Setup (ns)    Hold (ns)
==============  =============  ============  ============
rising          slow           +1.431        +1.050
falling         slow           +1.050        +1.027
rising          fast           +1.653        +1.525
falling         fast           +1.521        +1.521
==============  =============  ============  ============

2. Own checks
=============

The project's own checks on the final netlist of this run gave the results in
this table.

===================  ==================================================  ======
Check                Result                                              Status
===================  ==================================================  ======
Scan shift           16 chains of 671 or 672 flops                       pass
Scan capture         10,743 of 10,743 flops equal to the RTL             pass
Floorplan            utilization 43.1%, chains, layers, regions          pass
Clock report         clk_core 3.02 ns insertion, 0.48 ns skew (slow);    pass
                     ADC capture 1.10 ns rising, 0.96 ns falling
TopMetal2 spacing    0 violations in 29,966 shapes                       pass
Unknown outputs      0 unknown samples on RTL and netlist                pass
Power                full 17.56 mW, idle 3.26 mW (18.6%), partial        fail
                     10.79 mW (61.4%)
SRAM idle            no enable in the idle run                           pass
BIST on netlist      passing run and stuck-cell runs as expected         pass
Views                14 views written in 17 s                            pass
===================  ==================================================  ======

The own power check counts standard cells at the typical corner over the
full-load window of the workload run, while sign-off's 14.60 mW averages the
whole workload run, configuration included, and counts the pads and SRAMs
apart. Its lines were::

    workload      56.6us  17.564mW  0.440mW 30.048mW    100.0%  100.0%          PASS
    idle          37.4us   3.259mW  0.002mW  9.547mW    100.0%   18.6%     15%  FAIL
    partial       25.0us  10.787mW  0.143mW 23.181mW    100.0%   61.4%     55%  FAIL

3. Before and after
===================

The main figures of signoff-1 and signoff-2 are compared in this table.

==============================  ==============  ==============
Figure                          signoff-1       signoff-2
==============================  ==============  ==============
Verdict                         FAIL            OPEN
Failed or open checks           8               1 (tool)
Cells after synthesis           43,042          40,819
Setup and hold (ns)             +0.383, +0.096  +0.091, +0.109
DRC markers                     44 (density)    0
Capture mode                    not timed       met
ADC capture tree, slow (ns)     1.55 and 3.53   1.10 and 0.96
Full-load cell power (mW)       29.14           17.56
Idle and partial ratio          15.6%, 66.0%    18.6%, 61.4%
==============================  ==============  ==============

4. Not checked
==============

The fill is not in the DEF, so no extraction sees its coupling. The timing
models of the views leave out the evt_data hold multicycle, and their SPEF
keeps the extractor's lumped capacitance on the pad nets. The power figures
rest on one seed per workload and on activity without cell delays, so glitch
power is left out. The SRAMs' timing views are the kit's, with the fast corner
taken at -55 C.
