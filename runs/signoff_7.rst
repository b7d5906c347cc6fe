..
   ----------------------------------------------------------------------------
   signoff_7.rst  Release 1.5 sign-off of revisions A and B
   ----------------------------------------------------------------------------

=====================================================
signoff-7: release 1.5 sign-off of revisions A and B
=====================================================

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit 46ebeea, release 1.5, with the locked limits beside it, from
00:14 UTC. It built revision A from synthesis to the filled GDS and ran
``signoff run signoff/askim.toml`` whole with the own checks. Beside it, revision B
was built from its sources: the patched RTL's synthesis and netlist patch, the ECO
stage on revision A's routed database, sign-off's timing of the grounded-fill copy,
the repair on its parasitics, the finished GDS, then ``signoff run
signoff/askim_b.toml`` whole and revision B's own checks. The whole run took 154
minutes. Revision A's sign-off took 86 minutes and revision B's 92, most of them
the DRC deck, the two running side by side. The figures of both levels were
recorded in runs/signoff.csv, where revision A's are unchanged and revision B's
19 are new.

Revision A's final DEF has release 1.4's md5 (7244f0ac), so its figures are
signoff-6's. Revision B's final DEF (md5 0b4255b9) equals eco-b-12's, built in
the work tree, so the figures of ``runs/eco_b.rst`` section 3 are this run's.

Both verdicts were SIGNOFF OPEN, with only the routing check open on its
``tool:`` row (the bond pads' TopMetal2 ports). Revision A passed 28 checks,
revision B 29, frozen and goals among them. Every own check of both revisions
passed.

1. Sign-off checks
==================

The checks and their results are given in this table. Sign-off's extraction passes
over the DEF's fill (fill-2), so the figures of this table are those of the layouts
without fill; the figures with the fill taken as grounded metal follow.

=====================================================  ======  ==========================  ==========================
Checks                                                 Result  Revision A                  Revision B
=====================================================  ======  ==========================  ==========================
lock, design, size, goals                              pass    42,975 cells, 16.627 M      44,003 cells, 16.627 M
                                                               events/s, 0 lost            events/s, 0 lost
bench, coverage, mutants                               pass    lines 99.6%, branches       lines 99.4%, branches
                                                               98.8%; mutants 29 of 30     98.6%; mutants 29 of 30
                                                               and 18 of 20                and 18 of 20
gatesim                                                pass    24 runs                     24 runs
equiv, rtl, structure, crossings                       pass    10,762 registers            10,928 registers
frozen                                                 pass    nothing frozen (n/a)        7 of 7 items
slack, corners, clocks, constrained, exceptions, sdc   pass    setup +0.711 ns (slow),     setup +0.717 ns (slow),
                                                               hold +0.125 ns (fast)       hold +0.109 ns (fast)
electrical                                             pass    37 of 37 items              37 of 37 items
parasitics, placement, macros, grid, antenna           pass    utilization 46.1%           utilization 46.6%
power, ir                                              pass    13.99 mW, drop 0.055%       14.00 mW, drop 0.055%
drc                                                    pass    0 markers of 863 rules      0 markers of 863 rules
lvs                                                    pass    25 of 25                    25 of 25
routing                                                open    top_layer: 75 bond pad      top_layer: the same 75
                                                               ports on TopMetal2          ports
=====================================================  ======  ==========================  ==========================

Revision B's goals measured 2,337 cells added (at most 2,739), 905 removed, none
resized or moved (at most 0 moved), and 4,232 nets rerouted (at most 4,938).
``make timing_fill`` and ``make timing_fill_b`` ran sign-off's timing groups on the
grounded-fill copies, and they passed. Their worst slack of each mode and corner
is given in this table (ns).

=======  ========  ======  ======  ======  ======  ======  ======
Mode     Revision  Setup   Setup   Setup   Hold    Hold    Hold
                   slow    typ     fast    slow    typ     fast
=======  ========  ======  ======  ======  ======  ======  ======
func     A         +0.571  +1.161  +1.406  +0.408  +0.233  +0.138
func     B         +0.533  +1.161  +1.406  +0.385  +0.236  +0.137
scan     A         +15.80  +15.44  +15.25  +0.408  +0.230  +0.117
scan     B         +15.80  +15.44  +15.25  +0.385  +0.229  +0.117
capture  A         +15.80  +15.44  +15.25  +0.363  +0.233  +0.138
capture  B         +15.80  +15.44  +15.25  +0.361  +0.236  +0.137
bist     A         +0.571  +1.161  +1.406  +0.408  +0.233  +0.138
bist     B         +0.533  +1.161  +1.406  +0.385  +0.236  +0.137
=======  ========  ======  ======  ======  ======  ======  ======

The worst setup path of both revisions is the buffer control's write data into an
event buffer (``write_data[31]`` to ``u_buffer[7]``'s A_DIN[31]), +0.571 ns in
revision A and +0.533 ns in revision B. The ADC port skew at slow is 0.510 and
0.512 ns.

2. Own checks
=============

The project's own checks on the final netlists of this run gave the results in
this table. Every one passed in both revisions.

===================  =================================  =================================
Check                Revision A                         Revision B
===================  =================================  =================================
Scan shift           16 chains of 672 or 673 flops      16 chains of 672 to 685 flops
Scan capture         10,760 of 10,760 flops equal to    10,926 of 10,926 flops equal to
                     the RTL                            the RTL
Floorplan            chains, layers, regions            chains, layers, regions
Timing with fill     8 timing checks on the grounded    8 timing checks on the grounded
                     copy                               copy
Clock report, slow   clk_core 2.495 to 2.880 ns, skew   clk_core 2.495 to 2.907 ns, skew
                     0.385 ns; ADC capture 1.379 and    0.411 ns; ADC capture 1.379 and
                     1.265 ns at most                   1.265 ns at most
ADC window           least 0.450 ns (falling hold,      least 0.450 ns (falling hold,
                     slow)                              slow)
TopMetal2 spacing    0 violations in 29,966 shapes      0 violations in 29,966 shapes
Fill compare         1,719,040 rectangles, XOR 0        1,700,057 rectangles, XOR 0
Fill by tile         n/a                                56 tiles redrawn, the rest equal
Unknown outputs      none on RTL and netlist            none on RTL and netlist
Power                full 18.983 mW, idle 14.3%,        full 19.079 mW, idle 14.2%,
                     partial 54.6%                      partial 54.6%
SRAM idle            no enable in the idle run          no enable in the idle run
BIST on netlist      as expected                        as expected
Gate runs            25 of 25                           30 of 30
Views, read-back     14 views, least 0.611 ns           14 views, least 0.611 ns
Saturation           n/a                                holds at 65,535 on the RTL
                                                        (16 s) and the netlist (178 s)
Power, rejection on  n/a                                19.058 mW at full load, for
                                                        information
===================  =================================  =================================

Revision B's power lines were::

    workload      56.6us  19.079mW  0.440mW 30.207mW    100.0%  100.0%          PASS
    idle          37.4us   2.716mW  0.002mW  9.604mW    100.0%   14.2%     15%  PASS
    partial       25.0us  10.413mW  0.143mW 23.306mW    100.0%   54.6%     55%  PASS

Revision B adds 0.096 mW at full load with rejection off, 0.008 mW to idle and
0.044 mW to the partial run, and keeps 0.146 mW and 0.080 mW to spare against
the 15% and 55% limits. With PILEUP_REJECT set in every channel, full load takes
19.058 mW, 0.021 mW less than with rejection off; the rejected events are neither
stored nor read out.

3. Not checked
==============

These were not run: floating fill in any extraction that sign-off runs, so the
figures with fill are the grounded bound; sign-off's own power and drop with the
fill; the noisy power runs for revision B; glitch power and other seeds;
metastability; a scan test of the lane state; any timing model reader other than
OpenSTA; the scan and bist modes as timing models; the bond pad's own metal in the
SPEF or the models; the rejection runs at tail depths other than K = 1; and the
flow's timing with the standard-cell views that sign-off reads.
