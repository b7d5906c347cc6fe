..
   ----------------------------------------------------------------------------
   signoff_5.rst  Release 1.3 sign-off of the routed chip
   ----------------------------------------------------------------------------

=============================================
signoff-5: release 1.3 sign-off of the chip
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit d032c60, release 1.3, with the locked limits beside it, from
10:42 UTC. It built the chip from synthesis to the filled GDS and the DEF with its
fill, ran ``signoff run signoff/askim.toml`` whole (64 minutes, most of them the DRC
deck with its extra and density rules), then the own checks, sign-off's timing
checks on the grounded-fill copy (``make timing_fill``), the views and their
read-back, in 87 minutes in all. The figures were recorded in
runs/signoff.csv.

The final DEF and netlist have the md5 sums of signoff-4's (d9f4ecca... and
62014a6e...), so the routing of release 1.2 is unchanged. The DEF that sign-off
read adds the 1,735,342 fill rectangles of the GDS as FILLS.

The verdict was SIGNOFF OPEN, with 28 checks passed and the routing check open on
its ``tool:`` row. Levels, faults, frozen and rebuilt had nothing to judge, and
record wrote 19 figures without a comparison. Every own check passed but the clock
report, which reads the rising ADC capture tree 3 ps over its limit and is the
second row of ``signoff/pending``.

1. Sign-off checks
==================

The checks and their results are given in this table. Sign-off's extraction passes
over the DEF's fill (fill-2), so the figures of this run are those of the layout
without fill. The figures with the fill taken as grounded metal follow in the next
table.

=====================================================  ======  ==============================================
Checks                                                 Result  Figures or items
=====================================================  ======  ==============================================
lock, design, size, goals                              pass    42,975 cells (40,955 logic), 16.627 M
                                                               events/s, 0 lost, die 7,896,100 um2
bench, coverage, mutants                               pass    lines 99.6%, branches 98.8%, mutants 29 of 30
                                                               and 18 of 20 (26 and 17 by the main bench
                                                               alone)
gatesim                                                pass    24 runs on both netlists
equiv, rtl, structure, crossings                       pass    as in signoff-4
slack, corners, clocks, constrained, exceptions, sdc   pass    setup +0.460 ns, hold +0.122 ns (fast)
electrical                                             pass    no slew, load or fanout over its limit
parasitics, placement, macros, grid, antenna           pass    utilization 43.7% of the core
power, ir                                              pass    13.92 mW (workload), drop 0.057% (0.68 mV)
drc                                                    pass    0 markers of 863 rules, density included; the
                                                               GDS holds every shape of the DEF, fill too
lvs                                                    pass    25 of 25
routing                                                open    top_layer: 75 bond pad ports on TopMetal2
=====================================================  ======  ==============================================

``make timing_fill`` ran sign-off's timing groups on the copy of the DEF whose fill
is the wiring of a ground net (``build/signoff/fill_ground``), and they passed (8
checks, SIGNOFF PARTIAL as for any ``--only`` run). Its worst slack of each mode and
corner is given in this table (ns).

=======  ============  ============  ============  ============  ============  ============
Mode     Setup slow    Setup typ     Setup fast    Hold slow     Hold typ      Hold fast
=======  ============  ============  ============  ============  ============  ============
func     +0.045        +1.098        +1.368        +0.347        +0.206        +0.128
scan     +15.959       +15.544       +15.316       +0.347        +0.206        +0.128
capture  +15.959       +15.544       +15.316       +0.336        +0.206        +0.128
bist     +0.045        +1.098        +1.368        +0.347        +0.206        +0.128
=======  ============  ============  ============  ============  ============  ============

The worst setup path is the ring frame's read-back into clk_core, whose two long
nets took most of the fill's delay. The ADC port skew, counted from the mean arrival
of all adc_dclk registers, reads 0.585 ns of its 0.6 ns. The report read::

    pass setup/func/slow_1p08V_125C: 0.04533 ns (at least 0), u_core.u_ring_if.frame[38]$_DFFE_PN0P_/Q to u_core.u_config_regs.resp_rdata[18]$_DFFE_PN0P_/D
    pass hold/func/fast_1p32V_m40C: 0.12815 ns (at least 0), u_core.u_pipeline.shape_addr_q[2]$_DFF_PN0_/Q to u_core.u_pipeline.u_shape.u_macro/A_ADDR[2]
    pass port_skew/func/slow_1p08V_125C/adc_dclk: 0.58543 ns (at most 0.6), ... 0 of 96 port registers over

The ADC window, event port and ring figures of this copy are those of fill-2,
section 4. Every edge of the ADC window keeps at least 0.37 ns.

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
Clock report         clk_core 2.78 to 3.35 ns, 0.57 ns skew (slow);      fail
                     ADC capture 1.303 to 1.453 ns rising (limit 1.45),
                     1.05 to 1.16 ns falling, with grounded fill
TopMetal2 spacing    0 violations in 29,966 shapes                       pass
Fill compare         1,735,342 rectangles, XOR 0 on every layer          pass
Timing with fill     sign-off's 8 timing checks on the grounded copy     pass
Unknown outputs      0 unknown samples on RTL and netlist                pass
Power                full 18.10 mW, idle 2.65 mW (14.7%), partial        pass
                     9.89 mW (54.6%), with grounded fill
SRAM idle            no enable in the idle run                           pass
BIST on netlist      passing run and stuck-cell runs as expected         pass
Gate runs            25 of 25 bench runs pass on the final netlist       pass
Views                14 views written in 33 s, pad nets 0.026 pF at      pass
                     most
View read-back       15 figures at three corners, the least 0.706 ns     pass
                     (ADC rising setup, slow)
===================  ==================================================  ======

The clock report's miss is the open item of fill-2: without fill the branch reads
1.448 ns, and a shorter branch moves the rising-edge capture registers past
sign-off's port skew limit. The power lines were::

    workload      56.6us  18.100mW  0.440mW 30.206mW    100.0%  100.0%          PASS
    idle          37.4us   2.653mW  0.002mW  9.603mW    100.0%   14.7%     15%  PASS
    partial       25.0us   9.891mW  0.143mW 23.305mW    100.0%   54.6%     55%  PASS

3. Before and after
===================

The main figures of signoff-4 and signoff-5 are compared in this table. Those of
signoff-5 are taken with the fill as grounded metal, except the verdict, the checks
and the figures that do not depend on wires.

==============================  ==============  ==============================
Figure                          signoff-4       signoff-5
==============================  ==============  ==============================
Verdict                         OPEN            OPEN
Failed or open checks           1 (tool)        1 (tool), and the clock report
Cells after synthesis           42,975          42,975
Setup and hold (ns)             +0.460, +0.122  +0.045, +0.128
ADC capture tree, slow (ns)     1.43 and 1.13   1.453 and 1.16
ADC window, worst (ns)          +0.723          +0.633
clk_core tree, slow (ns)        3.14, 0.48      3.35, 0.57
ADC port skew, slow (ns)        0.546           0.585
Static drop, VDD and VSS        0.057%, 0.054%  0.057%, 0.054% (without fill)
Full-load cell power (mW)       17.72           18.10
Idle and partial ratio          14.6%, 54.6%    14.7%, 54.6%
Mutants, all and control        29/30, 18/20    29/30, 18/20
==============================  ==============  ==============================

Every figure that got worse did so from the fill's capacitance, which release 1.2
left out of every extraction (fill-2). The capture tree and clk_core figures of
signoff-4 were also read from an extraction of the database, which leaves out the
router's patches; read from the DEF without fill they are 1.448 ns and 3.24 ns
with 0.53 ns of skew.

4. Not checked
==============

These were not run: floating fill in any extraction that sign-off runs, so the
figures with fill are the grounded bound; sign-off's own power and drop with the
fill, which are of the layout without it; the noisy power runs inside this run
(power-noise-4 was run on the work tree); glitch power and other seeds;
metastability; a scan test of the lane state; any timing model reader other than
OpenSTA; the scan and bist modes as timing models; and the bond pad's own metal
(about 0.1 pF on each pad net) in the SPEF or the models.
