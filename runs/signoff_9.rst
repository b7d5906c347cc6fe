..
   ----------------------------------------------------------------------------
   signoff_9.rst  Release 1.7 sign-off of the mended levels
   ----------------------------------------------------------------------------

==================================================================
signoff-9: release 1.7 sign-off of revisions A and B and the grade
==================================================================

Release 1.7 takes the baseline mend (runs/baseline_mend.rst) by ECO on the
routed database of every level (runs/mend.rst). signoff-9 signed off the three
mended layouts of mend-1, which were built in the work tree as that record
gives, and ran every own check on them. It was not a ``make signoff`` from a
clean checkout: the starts were rebuilt from their sources with their recorded
md5 (7244f0ac, 0b4255b9, 826dc017), the mends laid out on them, and then each
level was checked with the targets that ``make signoff`` runs for it.

=============  ===================================================  ==========  ===============
Level          Whole sign-off                                       Commit      Run (UTC)
=============  ===================================================  ==========  ===============
askim          ``make signoff_mend_a SIGNOFF_FLAGS=--record``       614e1ad     20:53 to 22:43
askim-b        ``make signoff_mend_b SIGNOFF_FLAGS=--record``       9cced33     22:25 to 00:17
askim-150      ``make signoff_mend_150 SIGNOFF_FLAGS=--record``     9cced33     22:47 to 00:40
=============  ===================================================  ==========  ===============

Each ran with ``THREADS=8`` and ``SIGNOFF_JOBS=7``, the grade's with
``SIGNOFF_JOBS=5``, and the commits between them changed no file that sign-off
or the layouts read. The own checks ran beside them (``make own_checks_mend_a``
and the same for the others). Each whole run spent its last half hour or more in
one DRC deck of the kit's extra rules, which runs on one core. To finish within
the session the runs did not wait for one another's lock: revision B's started
while revision A's ran that deck alone, and the grade's ran beside revision B's
from 22:47, with fewer DRC jobs, as the two revisions' runs went side by side in
signoff-7. Free memory did not fall below 4 GB of 47.

1. Verdicts
===========

The report lines of the three verdicts were::

    SIGNOFF OPEN askim (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN askim-b (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN askim-150 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Every level is open only on the routing check's ``tool:`` row (the bond pads'
TopMetal2 ports), which sign-off 1.6d tried again in each run; no level is
signed off. The frozen check now applies at every level, with the start that
its configuration names.

2. Sign-off Checks
==================

The checks and their results are given in this table. Sign-off's extraction
passes over the DEF's fill, so the slack of this table is that of the layouts
without fill; the figures with the fill as grounded metal follow.

====================================================  =========  ==========================  ==========================  ==========================
Checks                                                Result     Revision A                  Revision B                  150 MHz grade
====================================================  =========  ==========================  ==========================  ==========================
lock, design, size, goals                             pass       42,629 cells, 16.627 M      43,488 cells, 16.627 M      42,549 cells, 18.752 M    
                                                                 events/s, 0 lost            events/s, 0 lost            events/s, 0 lost          
bench, coverage, mutants                              pass       lines 99.6%, branches       lines 99.4%, branches       lines 99.6%, branches     
                                                                 98.8%; mutants 28 of 30     98.6%; mutants 28 of 30     98.8%; mutants 28 of 30   
                                                                 and 18 of 20                and 18 of 20                and 18 of 20              
gatesim                                               pass       24 runs                     24 runs                     24 runs at 6.666 ns       
equiv, rtl, structure, crossings                      pass       10,762 registers            10,928 registers            10,762 registers          
frozen                                                pass       1,026 cells added, 0        3,417 cells added (both     1,030 cells added, 0      
                                                                 moved, 1,864 nets rerouted  ECOs), 6,159 rerouted       moved, 1,910 nets rerouted
slack, corners, clocks, constrained, exceptions, sdc  pass       setup +0.554 ns (slow),     setup +0.587 ns (slow),     setup +0.211 ns (slow),   
                                                                 hold +0.118 ns (fast)       hold +0.109 ns (fast)       hold +0.144 ns (fast)     
electrical                                            pass       37 of 37 items              37 of 37 items              37 of 37 items
parasitics, placement, macros, grid, antenna          pass       utilization 46.4%           utilization 46.9%           utilization 47.0%         
power, ir                                             pass       13.97 mW, drop 0.055%       13.99 mW, drop 0.055%       15.09 mW, drop 0.070% (150
drc                                                   pass       0 markers of 863 rules      0 markers of 863 rules      0 markers of 863 rules
lvs                                                   pass       25 of 25                    25 of 25                    25 of 25
routing                                               open       top_layer: 75 bond pad      the same 75 ports           the same 75 ports
                                                                 ports on TopMetal2
====================================================  =========  ==========================  ==========================  ==========================

``make timing_fill`` ran sign-off's timing groups on each level's grounded-fill
copy inside its own checks, and they passed. Their worst slack of each mode and
corner is given in this table (ns).

=======  ========  =======  ======  ======  ======  ======  ======
Mode     Level     Setup    Setup   Setup   Hold    Hold    Hold
                   slow     typ     fast    slow    typ     fast
=======  ========  =======  ======  ======  ======  ======  ======
func     A         +0.489   +1.161  +1.406  +0.408  +0.233  +0.137
func     B         +0.529   +1.161  +1.406  +0.385  +0.236  +0.137
func     grade     +0.096   +1.051  +1.352  +0.420  +0.277  +0.158
scan     A         +15.80   +15.44  +15.25  +0.408  +0.230  +0.117
scan     B         +15.80   +15.44  +15.25  +0.385  +0.229  +0.117
scan     grade     +15.30   +15.14  +15.06  +0.420  +0.252  +0.145
capture  A         +15.80   +15.44  +15.25  +0.363  +0.233  +0.137
capture  B         +15.80   +15.44  +15.25  +0.361  +0.236  +0.137
capture  grade     +15.30   +15.14  +15.06  +0.359  +0.277  +0.158
bist     A         +0.489   +1.161  +1.406  +0.408  +0.233  +0.137
bist     B         +0.529   +1.161  +1.406  +0.385  +0.236  +0.137
bist     grade     +0.096   +1.051  +1.352  +0.420  +0.277  +0.158
=======  ========  =======  ======  ======  ======  ======  ======

3. Own Checks
=============

The project's own checks of this run read the final netlists and layouts of the
mended levels, revision A's scan shift simulation and floorplan check among
them, and gave the results in this table.

===================  ===========================  ===========================  ===========================
Check                Revision A                   Revision B                   150 MHz grade
===================  ===========================  ===========================  ===========================
Scan shift           16 chains of 672 or 673      16 chains of 672 to 685      16 chains of 672 or 673
                     flops                        flops                        flops
Scan capture         10,760 of 10,760 flops       10,926 of 10,926 flops       10,760 of 10,760 flops
                     equal to the RTL             equal to the RTL             equal to the RTL
Floorplan            chains, layers, regions on   chains, layers, regions      the same; 750 spare cells
                     the final DEF                                             and 75 spare flops in no
                                                                               chain
Timing with fill     8 timing checks on the       8 timing checks on the       8 timing checks on the
                     grounded copy                grounded copy                grounded copy
Clock report, slow   clk_core 2.499 to 2.880 ns,  clk_core 2.499 to 2.907 ns,  clk_core 2.515 to 2.890 ns,
                     skew 0.382 ns; ADC capture   skew 0.408 ns; ADC capture   skew 0.375 ns; ADC capture
                     1.379 and 1.265 ns at most   1.379 and 1.265 ns at most   1.306 and 1.250 ns at most
ADC window           least 0.450 ns (falling      least 0.450 ns (falling      least 0.443 ns (falling
                     hold, slow)                  hold, slow)                  hold, slow)
TopMetal2 spacing    0 violations in 29,966       0 violations in 29,966       0 violations in 29,966
                     shapes                       shapes                       shapes
Fill compare         1,714,753 rectangles, XOR 0  1,695,695 rectangles, XOR 0  1,714,543 rectangles, XOR 0
Fill by tile         19 tiles redrawn against     19 tiles redrawn against     18 tiles redrawn against
                     the start, the rest equal    the start, the rest equal    the start, the rest equal
Unknown outputs      none on RTL and netlist      none on RTL and netlist      none on RTL and netlist
Power                full 19.042 mW, idle 14.2%,  full 19.144 mW, idle 14.2%,  full 19.255 mW, idle 14.3%,
                     partial 54.8%                partial 54.7%                partial 54.4% (150 MHz)
SRAM idle            no enable in the idle run    no enable in the idle run    no enable in the idle run
BIST on netlist      as expected                  as expected                  as expected, at 150 MHz
Gate runs            26 of 26                     31 of 31                     26 of 26, at 6.666 ns
Views, read-back     14 views, least 0.611 ns     14 views, least 0.611 ns     14 views and the spare
                                                                               list, least 0.589 ns
Saturation           n/a                          holds at 65,535 on the RTL   n/a
                                                  (24 s) and the netlist
                                                  (81 s)
Power, rejection on  n/a                          19.123 mW at full load, for  n/a
                                                  information
===================  ===========================  ===========================  ===========================

Every own check passed at every level.

4. The Grade's Aims
===================

The 150 MHz grade's aims (Askim-DPP Specification, section 15.6) were measured
with sign-off's parasitics of the grounded-fill copy of its mended layout.

==========================================  ===================  ==========================================
Aim                                         Bound                Measured
==========================================  ===================  ==========================================
Setup, slow                                 >= +0.15 ns          +0.096 ns, missed (without fill: +0.211
                                                                 ns); the limit of 0 is met
Hold, slow and fast, every mode             >= +0.10 ns          +0.359 ns at slow (capture), +0.145 ns
                                                                 at fast (scan)
clk_core insertion and skew, slow           <= 3.35, <= 0.50 ns  2.515 to 2.890 ns, skew 0.375 ns
ADC capture branch, slow                    <= 1.40 ns           rising 1.306 ns, falling 1.250 ns
ADC port skew, slow                         <= 0.55 ns           0.519 ns (typical 0.321, fast 0.207)
ADC window, both edges and corners          >= 0.3 ns            least 0.443 ns (falling-edge hold, slow)
Idle and partial power at 150 MHz           <= 15%, <= 55%       14.3% and 54.4% of 19.255 mW
SRAM enable in idle                         none                 none
Event rate                                  >= 18.7 M events/s   18.752 M events/s, 0 lost
IR drop, full load                          <= 1.6%              0.070% (VDD), 0.050% (VSS), without fill
BIST on the final netlist at 150 MHz        passes               passes; faults found in exactly the
                                                                 injected SRAMs
==========================================  ===================  ==========================================

Every aim but setup is met. The mend's gate and the new loads of its cones take
the grade's worst path from +0.304 to +0.096 ns (runs/mend.rst).

5. Pictures
===========

``make pictures_mend_a``, ``pictures_mend_b`` and ``pictures_mend_150`` drew the
pictures of the documents (``runs/layout_*.png``) from the mended layouts of
this run.

6. Not Checked
==============

These were not run: a ``make signoff`` from a clean checkout; floating fill in
any extraction that sign-off runs, so the figures with fill are the grounded
bound; sign-off's own power and drop with the fill; the noisy power runs; glitch
power and other seeds; metastability; a scan test of the lane state; any timing
model reader other than OpenSTA; the scan and bist modes as timing models; the
bond pad's own metal in the SPEF or the models; the rejection runs at tail
depths other than K = 1; the flow's timing with the standard-cell views that
sign-off reads; sign-off's ``--release`` bars, under which the main bench alone
catches 25 of 30 mutants in revision A and the grade and 24 of 30 in revision B,
against 85%; and sign-off's mutant run with the bench's short-holdoff phase, which
came after this run and catches the holdoff compare mutant that survived here
(survivor 22 of revision A and the grade, 23 of revision B).
