..
   ----------------------------------------------------------------------------
   signoff_8.rst  Release 1.6 sign-off of revisions A and B and the 150 MHz grade
   ----------------------------------------------------------------------------

=======================================================================
signoff-8: release 1.6 sign-off of revisions A, B and the 150 MHz grade
=======================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit 0bb801c, release 1.6, with the locked limits beside it, from
08:29 UTC. It built revision A from synthesis to the filled GDS and ran
``signoff run signoff/askim.toml`` whole with the own checks. Beside it,
revision B was built from its sources on revision A's routed database and
finished as in signoff-7, and the 150 MHz grade was laid out from its sources,
timed by sign-off on its grounded-fill copy, repaired on those parasitics and
finished (``make release_150``), each followed by its whole sign-off and own
checks.

**The whole sign-off runs of revisions A and B were killed.** The three levels'
whole runs went side by side, and at 09:34 and 09:37 UTC the kernel stopped revision
B's and then revision A's for want of memory (each at about 9 GB, beside the
grade's run and their DRC jobs, on a machine of 47 GB; a check run of the
continuous integration and a mutant run of the work tree ran at the same time).
The grade's run went on to its end. Revision A's and revision B's whole runs were
then started again in the same checkout on the same layouts, with the commands
that ``make signoff`` gives them (``signoff run signoff/askim.toml -j 7 --record
--out build/signoff/askim`` and ``signoff run signoff/askim_b.toml -j 7 --record
-D layout=build/askim_b --out build/signoff/askim_b``). A first restart of revision
A's run beside the grade's was stopped when free memory fell to 7 GB, and
started again once the grade's DRC was well advanced; revision B's followed while
revision A's ran. Commit bd6b6a8, after this release, makes the levels' whole runs
take turns on one lock. Every own check ran once, in ``make signoff``.

``make signoff`` ran from 08:29 to 11:29 UTC (180 minutes) and exited with status
2, for the two killed runs; every own check of the three levels passed in it, and
its ``make final_md5`` passed. The grade's whole run took 110 minutes (09:11 to
11:00), revision A's repeated run 90 minutes (10:30 to 12:00) and revision B's 87
minutes (11:01 to 12:28), the DRC deck the longest part of each. With ``--record``
the three runs wrote their figures to runs/signoff.csv: revision A's and revision
B's rows are unchanged, and the grade's 19 are new.

1. Verdicts
===========

The report lines of the three verdicts were::

    SIGNOFF OPEN askim (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN askim-b (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN askim-150 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every level is open only on the routing check's ``tool:`` row (the bond pads'
TopMetal2 ports), which sign-off 1.6d tried again in each run; no level is
signed off.

The final DEFs have the md5 sums that ``runs/final_md5.txt`` records: revision A
7244f0ac (release 1.4's), revision B 0b4255b9 (release 1.5's) and the grade
826dc017 (grade-3c's), so ``make final_md5`` passed and the grade's layout is
grade-3c's. Its repair reported the same timing before and after as grade-3c's
(func setup -0.082 to +0.301 ns at slow and hold -0.011 to +0.159 ns at fast in
its own session; 465 cells added, 182 resized, 1,182 nets routed again).

2. Sign-off Checks
==================

The checks and their results are given in this table. Sign-off's extraction
passes over the DEF's fill, so the slack of this table is that of the layouts
without fill; the figures with the fill as grounded metal follow.

====================================================  =========  ==========================  ==========================  ==========================
Checks                                                Result     Revision A                  Revision B                  150 MHz grade
====================================================  =========  ==========================  ==========================  ==========================
lock, design, size, goals                             pass       42,975 cells, 16.627 M      44,003 cells, 16.627 M      42,880 cells, 18.752 M
                                                                 events/s, 0 lost            events/s, 0 lost            events/s, 0 lost
bench, coverage, mutants                              pass       lines 99.6%, branches       lines 99.4%, branches       lines 99.6%, branches
                                                                 98.8%; mutants 29 of 30     98.6%; mutants 29 of 30     98.8%; mutants 29 of 30
                                                                 and 18 of 20                and 18 of 20                and 18 of 20
gatesim                                               pass       24 runs                     24 runs                     24 runs at 6.666 ns
equiv, rtl, structure, crossings                      pass       10,762 registers            10,928 registers            10,762 registers
frozen                                                pass, n/a  nothing frozen (n/a)        7 of 7 items                nothing frozen (n/a)
slack, corners, clocks, constrained, exceptions, sdc  pass       setup +0.711 ns (slow),     setup +0.717 ns (slow),     setup +0.346 ns (slow),
                                                                 hold +0.125 ns (fast)       hold +0.109 ns (fast)       hold +0.144 ns (fast)
electrical                                            pass       37 of 37 items              37 of 37 items              37 of 37 items
parasitics, placement, macros, grid, antenna          pass       utilization 46.1%           utilization 46.6%           utilization 46.8%
power, ir                                             pass       13.99 mW, drop 0.055%       14.00 mW, drop 0.055%       15.10 mW, drop 0.070% (150
                                                                                                                         MHz)
drc                                                   pass       0 markers of 863 rules      0 markers of 863 rules      0 markers of 863 rules
lvs                                                   pass       25 of 25                    25 of 25                    25 of 25
routing                                               open       top_layer: 75 bond pad      the same 75 ports           the same 75 ports
                                                                 ports on TopMetal2
====================================================  =========  ==========================  ==========================  ==========================

``make timing_fill``, ``make timing_fill_b`` and ``make timing_fill_150`` ran
sign-off's timing groups on the grounded-fill copies, and they passed. Their
worst slack of each mode and corner is given in this table (ns).

=======  ========  ======  ======  ======  ======  ======  ======
Mode     Level     Setup   Setup   Setup   Hold    Hold    Hold
                   slow    typ     fast    slow    typ     fast
=======  ========  ======  ======  ======  ======  ======  ======
func     A         +0.571  +1.161  +1.406  +0.408  +0.233  +0.138
func     B         +0.533  +1.161  +1.406  +0.385  +0.236  +0.137
func     grade     +0.304  +1.051  +1.352  +0.420  +0.277  +0.158
scan     A         +15.80  +15.44  +15.25  +0.408  +0.230  +0.117
scan     B         +15.80  +15.44  +15.25  +0.385  +0.229  +0.117
scan     grade     +15.30  +15.14  +15.06  +0.420  +0.275  +0.156
capture  A         +15.80  +15.44  +15.25  +0.363  +0.233  +0.138
capture  B         +15.80  +15.44  +15.25  +0.361  +0.236  +0.137
capture  grade     +15.30  +15.14  +15.06  +0.359  +0.277  +0.158
bist     A         +0.571  +1.161  +1.406  +0.408  +0.233  +0.138
bist     B         +0.533  +1.161  +1.406  +0.385  +0.236  +0.137
bist     grade     +0.304  +1.051  +1.352  +0.420  +0.277  +0.158
=======  ========  ======  ======  ======  ======  ======  ======

3. Own Checks
=============

The project's own checks of this run gave the results in this table. They read
the final netlists and layouts, but for revision A's scan shift simulation and
floorplan check, which read its stitched netlist, chain list and DEF, from
before the clock tree, routing, repair and ECO stages. Revision A's layer test
therefore saw no routed wire, and its shift simulation none of the cells that
those stages add.

===================  ===========================  ===========================  ===========================
Check                Revision A                   Revision B                   150 MHz grade
===================  ===========================  ===========================  ===========================
Scan shift           16 chains of 672 or 673      16 chains of 672 to 685      16 chains of 672 or 673
                     flops (stitched netlist)     flops                        flops
Scan capture         10,760 of 10,760 flops       10,926 of 10,926 flops       10,760 of 10,760 flops
                     equal to the RTL             equal to the RTL             equal to the RTL
                     (stitched netlist)
Floorplan            chains, layers, regions      chains, layers, regions      the same; 750 spare cells
                     (stitched DEF, no wires)
                                                                               and 75 spare flops in no
                                                                               chain
Timing with fill     8 timing checks on the       8 timing checks on the       8 timing checks on the
                     grounded copy                grounded copy                grounded copy
Clock report, slow   clk_core 2.495 to 2.880 ns,  clk_core 2.495 to 2.907 ns,  clk_core 2.515 to 2.890 ns,
                     skew 0.385 ns; ADC capture   skew 0.411 ns; ADC capture   skew 0.375 ns; ADC capture
                     1.379 and 1.265 ns at most   1.379 and 1.265 ns at most   1.306 and 1.250 ns at most
ADC window           least 0.450 ns (falling      least 0.450 ns (falling      least 0.443 ns (falling
                     hold, slow)                  hold, slow)                  hold, slow)
TopMetal2 spacing    0 violations in 29,966       0 violations in 29,966       0 violations in 29,966
                     shapes                       shapes                       shapes
Fill compare         1,719,040 rectangles, XOR 0  1,700,057 rectangles, XOR 0  1,718,717 rectangles, XOR 0
Fill by tile         n/a                          56 tiles redrawn, the rest   n/a
                                                  equal
Unknown outputs      none on RTL and netlist      none on RTL and netlist      none on RTL and netlist
Power                full 18.983 mW, idle 14.3%,  full 19.079 mW, idle 14.2%,  full 19.195 mW, idle 14.3%,
                     partial 54.6%                partial 54.6%                partial 54.3% (150 MHz)
SRAM idle            no enable in the idle run    no enable in the idle run    no enable in the idle run
BIST on netlist      as expected                  as expected                  as expected, at 150 MHz
Gate runs            25 of 25                     30 of 30                     25 of 25, at 6.666 ns
Views, read-back     14 views, least 0.611 ns     14 views, least 0.611 ns     14 views and the spare
                                                                               list, least 0.589 ns
Saturation           n/a                          holds at 65,535 on the RTL   n/a
                                                  (18 s) and the netlist
                                                  (91 s)
Power, rejection on  n/a                          19.058 mW at full load, for  n/a
                                                  information
===================  ===========================  ===========================  ===========================

Every own check passed at every level. The grade's power lines were::

    workload      55.1us  19.195mW  0.419mW 32.590mW    100.0%  100.0%          PASS
    idle          37.4us   2.743mW  0.002mW 10.812mW    100.0%   14.3%     15%  PASS
    partial       25.0us  10.421mW  0.138mW 24.772mW    100.0%   54.3%     55%  PASS

and its gate runs include the dpreset run at 6.666 ns on the final netlist, which
passed (13.4 s).

4. The Grade's Aims
===================

The 150 MHz grade's plan (Askim-DPP Specification, section 15) set these aims,
and signoff-8 measured them with sign-off's parasitics of the grounded-fill copy.

==========================================  ===================  ==========================================
Aim                                         Bound                Measured
==========================================  ===================  ==========================================
Setup, slow                                 >= +0.15 ns          +0.304 ns (without fill: +0.346 ns)
Hold, slow and fast, every mode             >= +0.10 ns          +0.359 ns at slow (capture), +0.156 ns
                                                                 at fast (scan)
clk_core insertion and skew, slow           <= 3.35, <= 0.50 ns  2.515 to 2.890 ns, skew 0.375 ns
ADC capture branch, slow                    <= 1.40 ns           rising 1.306 ns, falling 1.250 ns
ADC port skew, slow                         <= 0.55 ns           0.519 ns (typical 0.321, fast 0.207)
ADC window, both edges and corners          >= 0.3 ns            least 0.443 ns (falling-edge hold, slow)
Idle and partial power at 150 MHz           <= 15%, <= 55%       14.3% and 54.3% of 19.195 mW
SRAM enable in idle                         none                 none
Event rate                                  >= 18.7 M events/s   18.752 M events/s, 0 lost
IR drop, full load                          <= 1.6%              0.070% (VDD), 0.050% (VSS), without fill
BIST on the final netlist at 150 MHz        passes               passes; faults found in exactly the
                                                                 injected SRAMs
==========================================  ===================  ==========================================

Every aim is met, with the figures of grade-3c.

5. Pictures
===========

``make pictures_b`` drew ``runs/layout_units_b.png`` from this run's revision B
layout: the cells by unit, with the reject unit's registers and clock tree in
their region east of the correction SRAM. The pictures of revision A and the
grade are those of their layouts, which this run rebuilt bit for bit.

6. Not Checked
==============

These were not run: floating fill in any extraction that sign-off runs, so the
figures with fill are the grounded bound; sign-off's own power and drop with the
fill; the noisy power runs for revision B and the grade; glitch power and other
seeds; metastability; a scan test of the lane state; any timing model reader
other than OpenSTA; the scan and bist modes as timing models; the bond pad's own
metal in the SPEF or the models; the rejection runs at tail depths other than
K = 1; the flow's timing with the standard-cell views that sign-off reads; and
sign-off's ``--release`` bars, under which revision B's main bench alone
catches 25 of 30 mutants against 26 (runs/dpreset_walk.rst).
