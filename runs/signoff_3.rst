..
   ----------------------------------------------------------------------------
   signoff_3.rst  Release 1.1 sign-off of the routed chip
   ----------------------------------------------------------------------------

=============================================
signoff-3: release 1.1 sign-off of the chip
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit 29252fa, release 1.1, with the locked limits beside it. It
built the chip from synthesis to the filled GDS in about 7 minutes, ran
``signoff run signoff/askim.toml`` whole (66 minutes, most of them the DRC deck
with its extra and density rules), the own checks and the views, in 80 minutes
in all. The figures were recorded in runs/signoff.csv. The layout is the same
as that of power-5E, and every power and timing figure of that run repeats.

The verdict was SIGNOFF OPEN, with 28 checks passed and the routing check open
on its ``tool:`` row. Levels, faults, frozen and rebuilt had nothing to judge,
and record wrote 19 figures without a comparison. The own power check failed
on the partial ratio, which stands in signoff/pending, so ``make signoff`` ended
with an error.

1. Sign-off checks
==================

The checks and their results are given in this table.

=====================================================  ======  ==============================================
Checks                                                 Result  Figures or items
=====================================================  ======  ==============================================
lock, design, size, goals                              pass    42,395 cells, 16.627 M events/s, 0 lost,
                                                               die 7,896,100 um2
bench, coverage, mutants                               pass    lines 99.6%, branches 98.8%, mutants 28 of 30
                                                               and 18 of 20 (25 and 17 by the main bench
                                                               alone)
gatesim                                                pass    24 runs on both netlists
equiv, rtl, structure, crossings                       pass    rtl rests 192 of 34,813 points on random runs
slack, corners, clocks, constrained, exceptions, sdc   pass    setup +0.409 ns, hold +0.088 ns (scan, fast)
electrical                                             pass    no slew, load or fanout over its limit
parasitics, placement, macros, grid, antenna           pass    utilization 45.4% with the SRAMs
power, ir                                              pass    13.91 mW (workload), drop 0.056% (0.67 mV)
drc                                                    pass    0 markers of 863 rules, density included
lvs                                                    pass    25 of 25
routing                                                open    top_layer: 75 bond pad ports on TopMetal2
=====================================================  ======  ==============================================

The worst slack of each mode and corner is given in this table (ns).

=======  ============  ============  ============  ============  ============  ============
Mode     Setup slow    Setup typ     Setup fast    Hold slow     Hold typ      Hold fast
=======  ============  ============  ============  ============  ============  ============
func     +0.409        +1.122        +1.388        +0.326        +0.203        +0.117
scan     +16.197       +15.677       +15.385       +0.326        +0.192        +0.088
capture  +16.175       +15.651       +15.359       +0.326        +0.203        +0.117
bist     +0.409        +1.122        +1.388        +0.326        +0.203        +0.117
=======  ============  ============  ============  ============  ============  ============

The worst setup path now runs within the ring's clock-domain side, and the
path into event buffer 7 that bound release 1.0 (+0.091 ns) has slack to
spare. The report read::

    pass setup/func/slow_1p08V_125C: 0.40896 ns (at least 0), u_core.u_ring_if.frame[38]$_DFFE_PN0P_/Q to u_core.u_config_regs.resp_rdata[3]$_DFFE_PN0P_/D
    pass drop/VDD: 0.055667 % (at most 1.6), 0.668 mV at adc_capture_016437 (2408.4, 2408.37)
    fail top_layer: 75 nets above Metal5: adc_data0[0] on TopMetal2 at 362.000 2705.000 um, ...

The ADC window kept the port slack of this table, the worst of the 48 bits on
each edge in func mode (bist gives the same), to the capture registers and the
gate enables, read from ``timing/func/CORNER/sta.tsv``.

==============  =============  ============  ============
Edge            Corner         Setup (ns)    Hold (ns)
==============  =============  ============  ============
rising          slow           +0.683        +0.985
falling         slow           +1.104        +0.954
rising          fast           +1.388        +1.528
falling         fast           +1.537        +1.546
==============  =============  ============  ============

The rising-edge setup fell from +1.431 ns in release 1.0, because the gate
enables compare the pins at gates clocked ahead of their registers. Every bit
keeps more than the 0.3 ns of the window budget.

2. Own checks
=============

The project's own checks on the final netlist of this run gave the results in
this table.

===================  ==================================================  ======
Check                Result                                              Status
===================  ==================================================  ======
Scan shift           16 chains of 671 or 672 flops                       pass
Scan capture         10,743 of 10,743 flops equal to the RTL             pass
Floorplan            utilization 43.6%, chains, layers, regions          pass
Clock report         clk_core 3.25 ns insertion, 0.44 ns skew (slow);    pass
                     ADC capture 1.39 ns rising, 1.13 ns falling
TopMetal2 spacing    0 violations in 29,966 shapes                       pass
Unknown outputs      0 unknown samples on RTL and netlist                pass
Power                full 17.60 mW, idle 2.47 mW (14.1%), partial        fail
                     10.79 mW (61.3%)
SRAM idle            no enable in the idle run                           pass
BIST on netlist      passing run and stuck-cell runs as expected         pass
Gate runs            15 of 15 bench runs pass on the final netlist       pass
Views                14 views written in 18 s                            pass
===================  ==================================================  ======

The own power check counts standard cells at the typical corner over the
full-load window of the workload run, while sign-off's 13.91 mW averages the
whole workload run, configuration included, and counts the pads (10.06 mW) and
SRAMs (0.22 mW) apart. Its lines were::

    workload      56.6us  17.598mW  0.440mW 30.066mW    100.0%  100.0%          PASS
    idle          37.4us   2.473mW  0.002mW  9.564mW    100.0%   14.1%     15%  PASS
    partial       25.0us  10.791mW  0.143mW 23.199mW    100.0%   61.3%     55%  FAIL

3. Before and after
===================

The main figures of signoff-2 and signoff-3 are compared in this table.

==============================  ==============  ==============
Figure                          signoff-2       signoff-3
==============================  ==============  ==============
Verdict                         OPEN            OPEN
Failed or open checks           1 (tool)        1 (tool)
Cells after synthesis           40,819          42,395
Setup and hold (ns)             +0.091, +0.109  +0.409, +0.088
ADC capture tree, slow (ns)     1.10 and 0.96   1.39 and 1.13
ADC window, worst (ns)          +1.027          +0.683
clk_core tree, slow (ns)        3.02, 0.48      3.25, 0.44
Static drop, VDD and VSS        0.061%, 0.068%  0.056%, 0.053%
Full-load cell power (mW)       17.56           17.60
Idle and partial ratio          18.6%, 61.4%    14.1%, 61.3%
Mutants, all and control        28/30, 17/20    28/30, 18/20
==============================  ==============  ==============

Four figures of release 1.0 got worse, each for a named reason. The cell count
grew by 1,576, mostly the FIFO's lane compares (power-5B). The hold slack fell
by 0.021 ns, in scan mode at fast, and stays positive.
The ADC capture branch grew by 0.29 ns and the window slack fell by 0.34 ns,
because the capture gates and the deeper FIFO side of the adc_dclk tree need a
longer rising branch to stay within sign-off's port skew (power-5B). The core
clock's insertion grew by 0.23 ns with the gates at the root (power-5A), within
its 3.5 ns limit.

4. Not checked
==============

The fill is not in the DEF, so no extraction sees its coupling. The timing
models of the views leave out the evt_data hold multicycle, and their SPEF
keeps the extractor's lumped capacitance on the pad nets. The power figures
rest on one seed per workload and on activity without cell delays, so glitch
power, including that of the new compare logic, is left out. The SRAMs' timing
views are the kit's, with the fast corner taken at -55 C. At a sign-off run with
``--release`` only the main bench counts for mutants, and it catches 25 of 30,
below the bar of 26.
