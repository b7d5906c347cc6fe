..
   ----------------------------------------------------------------------------
   signoff_4.rst  Release 1.2 sign-off of the routed chip
   ----------------------------------------------------------------------------

=============================================
signoff-4: release 1.2 sign-off of the chip
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit 6816fd5, release 1.2, with the locked limits beside it. It built
the chip from synthesis to the filled GDS, ran ``signoff run signoff/askim.toml``
whole (74 minutes, most of them the DRC deck with its extra and density rules), the
own checks and the views, in 88 minutes in all. The figures were recorded in runs/signoff.csv. The final
DEF and netlist are the same files as those of power-6, whose power and timing
figures repeat.

The verdict was SIGNOFF OPEN, with 28 checks passed and the routing check open on
its ``tool:`` row. Levels, faults, frozen and rebuilt had nothing to judge, and
record wrote 19 figures without a comparison. Every own check passed, the power
check included.

1. Sign-off checks
==================

The checks and their results are given in this table.

=====================================================  ======  ==============================================
Checks                                                 Result  Figures or items
=====================================================  ======  ==============================================
lock, design, size, goals                              pass    42,975 cells (40,955 logic), 16.627 M
                                                               events/s, 0 lost, die 7,896,100 um2
bench, coverage, mutants                               pass    lines 99.6%, branches 98.8%, mutants 29 of 30
                                                               and 18 of 20 (26 and 17 by the main bench
                                                               alone)
gatesim                                                pass    24 runs on both netlists
equiv, rtl, structure, crossings                       pass    rtl rests 189 of 34,864 points on random runs
slack, corners, clocks, constrained, exceptions, sdc   pass    setup +0.460 ns, hold +0.122 ns (fast)
electrical                                             pass    no slew, load or fanout over its limit
parasitics, placement, macros, grid, antenna           pass    utilization 45.7% with the SRAMs
power, ir                                              pass    13.92 mW (workload), drop 0.057% (0.68 mV)
drc                                                    pass    0 markers of 863 rules, density included
lvs                                                    pass    25 of 25
routing                                                open    top_layer: 75 bond pad ports on TopMetal2
=====================================================  ======  ==============================================

The worst slack of each mode and corner is given in this table (ns).

=======  ============  ============  ============  ============  ============  ============
Mode     Setup slow    Setup typ     Setup fast    Hold slow     Hold typ      Hold fast
=======  ============  ============  ============  ============  ============  ============
func     +0.460        +1.142        +1.381        +0.333        +0.198        +0.122
scan     +15.883       +15.497       +15.279       +0.333        +0.198        +0.122
capture  +15.883       +15.497       +15.279       +0.333        +0.198        +0.122
bist     +0.460        +1.142        +1.381        +0.333        +0.198        +0.122
=======  ============  ============  ============  ============  ============  ============

The worst setup path still runs within the ring's clock-domain side, and the worst
hold path is the address of the shape table SRAM. The report read::

    pass setup/func/slow_1p08V_125C: 0.46041 ns (at least 0), u_core.u_ring_if.frame[38]$_DFFE_PN0P_/Q to u_core.u_config_regs.resp_rdata[18]$_DFFE_PN0P_/D
    pass drop/VDD: 0.0565 % (at most 1.6), 0.678 mV at clkbuf_0__01113_ (2408.4, 2400.81)
    fail top_layer: 75 nets above Metal5: adc_data0[0] on TopMetal2 at 362.000 2705.000 um, ...

The ADC window kept the port slack of this table, the worst of the 48 bits on each
edge in func mode (bist gives the same), to the capture registers and the gate
enables, read from ``timing/func/CORNER/sta.tsv``. That file keeps the worst path of
each endpoint only. At the fast corner the worst hold path into the rising-edge
registers and gates starts at those registers (+0.366 ns), so no port path is listed
there and the port slack is at least that figure.

==============  =============  ============  ============
Edge            Corner         Setup (ns)    Hold (ns)
==============  =============  ============  ============
rising          slow           +0.723        +0.972
falling         slow           +0.950        +0.923
rising          fast           +1.381        > +0.366
falling         fast           +1.502        +1.481
==============  =============  ============  ============

Every bit keeps more than the 0.3 ns of the window budget. With the AND cells behind
the pads, the rising-edge setup is +0.723 ns against +0.683 ns in release 1.1, and
the falling-edge setup fell from +1.104 ns to +0.950 ns.

2. Own checks
=============

The project's own checks on the final netlist of this run gave the results in this
table.

===================  ==================================================  ======
Check                Result                                              Status
===================  ==================================================  ======
Scan shift           16 chains of 672 or 673 flops                       pass
Scan capture         10,760 of 10,760 flops equal to the RTL             pass
Floorplan            utilization 43.7%, chains, layers, regions          pass
Clock report         clk_core 2.66 to 3.14 ns, 0.48 ns skew (slow);      pass
                     ADC capture 1.29 to 1.43 ns rising, 1.04 to
                     1.13 ns falling
TopMetal2 spacing    0 violations in 29,966 shapes                       pass
Unknown outputs      0 unknown samples on RTL and netlist                pass
Power                full 17.72 mW, idle 2.58 mW (14.6%), partial        pass
                     9.67 mW (54.6%)
SRAM idle            no enable in the idle run                           pass
BIST on netlist      passing run and stuck-cell runs as expected         pass
Gate runs            25 of 25 bench runs pass on the final netlist       pass
Views                14 views written in 22 s                            pass
===================  ==================================================  ======

The own power check counts standard cells at the typical corner over the full-load
window of the workload run, while sign-off's 13.92 mW averages the whole workload
run, configuration included, and counts the pads (10.04 mW) and SRAMs (0.22 mW)
apart. Its lines were::

    workload      56.6us  17.718mW  0.440mW 30.044mW    100.0%  100.0%          PASS
    idle          37.4us   2.578mW  0.002mW  9.543mW    100.0%   14.6%     15%  PASS
    partial       25.0us   9.672mW  0.143mW 23.177mW    100.0%   54.6%     55%  PASS

3. Before and after
===================

The main figures of signoff-3 and signoff-4 are compared in this table.

==============================  ==============  ==============
Figure                          signoff-3       signoff-4
==============================  ==============  ==============
Verdict                         OPEN            OPEN
Failed or open checks           1 (tool)        1 (tool)
Cells after synthesis           42,395          42,975
Setup and hold (ns)             +0.409, +0.088  +0.460, +0.122
ADC capture tree, slow (ns)     1.39 and 1.13   1.43 and 1.13
ADC window, worst (ns)          +0.683          +0.723
clk_core tree, slow (ns)        3.25, 0.44      3.14, 0.48
Static drop, VDD and VSS        0.056%, 0.053%  0.057%, 0.054%
Full-load cell power (mW)       17.60           17.72
Idle and partial ratio          14.1%, 61.3%    14.6%, 54.6%
Mutants, all and control        28/30, 18/20    29/30, 18/20
Main bench alone                25/30, 17/20    26/30, 17/20
==============================  ==============  ==============

Five figures of release 1.1 got worse, each for a named reason. The cell count
grew by 580, the lane state, the pin gates and the channels' read strobes and
selects (power-6). The idle ratio rose from 14.1% to 14.6%, because the AND cells
toggle with the DDR halves and the new registers run on every edge (power-6). The
rising ADC capture branch grew by 0.04 ns to 1.43 ns, within its 1.45 ns limit, and
the core clock's skew by 0.04 ns to 0.48 ns, within 0.6 ns, with the unit gates
held at the root (power-6). The static drop rose by 0.001 points with the
full-load power.

4. Not checked
==============

The fill is not in the DEF, so no extraction sees its coupling. The timing models
of the views leave out the evt_data hold multicycle, and their SPEF keeps the
extractor's lumped capacitance on the pad nets. The power figures rest on one seed
per workload and on activity without cell delays, so glitch power, including that
of the compare logic and the AND cells, is left out. The lane state of section 3.3
of the specification is opened by test_mode, so scan does not test it. The
synchronizers have a fixed latency in simulation, so a late flop is covered by the
arithmetic of section 3.3 only. The SRAMs' timing views are the kit's, with the
fast corner taken at -55 C.
