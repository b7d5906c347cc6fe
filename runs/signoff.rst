..
   ----------------------------------------------------------------------------
   signoff.rst  First whole sign-off of the routed chip
   ----------------------------------------------------------------------------

============================================
signoff-1: whole sign-off of the routed chip
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean checkout of commit
c437334, the frozen RTL, with the locked limits beside it. It built the chip
from synthesis to the merged GDS (floorplan 1 min, cts 45 s, route 74 s,
final 338 s), ran ``signoff run signoff/askim.toml`` whole (81 minutes, most
of it the DRC deck with its extra rules), and then the own checks. The
verdict was SIGNOFF FAIL, with 22 checks passed and 8 failed.

1. Sign-off checks
==================

The checks and their results are given in this table.

=====================================================  ======  ==============================================
Checks                                                 Result  Figures or items
=====================================================  ======  ==============================================
lock, design, size, bench, coverage, mutants, goals    pass    16.627 M events/s, 0 lost, lines 99.4%,
                                                               branches 98.5%, mutants 86.7% and 80.0%
gatesim                                                pass    24 runs on both netlists
slack, corners, clocks, constrained, exceptions, sdc   pass    setup +0.383 ns, hold +0.096 ns (fast)
parasitics, placement, macros, grid, antenna           pass    utilization 45.6% with the SRAMs
power, ir                                              pass    16.42 mW (workload), drop 0.07% (0.85 mV)
lvs                                                    pass    25 of 25
structure                                              fail    the two lockup latches were not listed
crossings                                              fail    17,374 crossings had no entry
equiv, rtl                                             fail    scan was not held off in the comparison
electrical                                             fail    9 scan_en pins over the slew limit, worst
                                                               2.791 ns against 2.507; one load 303 fF
routing                                                fail    top_layer: 75 bond pad ports on TopMetal2
drc                                                    fail    44 markers, all density rules
record                                                 error   runs/signoff.csv has no row yet
=====================================================  ======  ==============================================

The report's lines for the failing DRC rules were::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
    fail rule/M2Fil.h: 10 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
         ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

2. What followed
================

Configuration only, with the same layout read again (``--only
crossings,structure,equiv,rtl``): the crossings got their schemes and
reasons, the lockup latches an allow entry, and scan an inserted entry that
holds scan_en and test_mode at 0 for the comparison. All four checks then
passed (commit 3f492d0); rtl rests 198 of 34,780 points on 20,000 random
cycles. The electrical misses were mended by the scripted ECO stage (eco-1,
commit 0805fec), which resized three buffers. The routing item is a fault of
the check for a chip whose ports are bond pads and stands as a ``tool:`` row.
Density needs Activ and GatPoly fill and denser metal fill, which the next
run of the finishing stage must add. The rows of signoff/pending give the
figures.

3. Own checks
=============

The project's own checks on the final netlist of this run gave the results
in this table.

===================  ==================================================  ======
Check                Result                                              Status
===================  ==================================================  ======
Scan shift           16 chains of 670 or 671 flops pass                  pass
Clock report         clk_core 2.92 ns insertion, 0.35 ns skew (slow),     fail
                     ADC capture 1.55 ns rising and 3.53 ns falling
TopMetal2 spacing    0 violations in 29,966 shapes                       pass
Unknown outputs      0 unknown samples on RTL and netlist                pass
SRAM idle            no enable in the idle run                           pass
BIST on netlist      BENCH PASS                                          pass
Power                full 29.14 mW, idle 4.54 mW (15.6%), partial        fail
                     19.22 mW (66.0%)
===================  ==================================================  ======

The own power check counts standard cells at the typical corner with the
full-load window of the workload run, so its full-load figure differs from
sign-off's 16.42 mW, which averages the whole workload run, configuration
phases included, and counts the pads.

4. Not checked
==============

The DRC extra rules ran, but Activ and GatPoly fill do not exist yet, so the
density figures will change once they do. Scan capture was not timed.
