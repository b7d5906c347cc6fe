..
   ----------------------------------------------------------------------------
   runs.rst  Table of flow runs of the askim level
   ----------------------------------------------------------------------------

===============
Askim-DPP runs
===============

Each run of the flow that decided something is listed below with the stage it
reached and its figures at the slow corner (1.08 V, 125 C). Setup figures are
worst negative slack (WNS) and total negative slack (TNS) over all path
groups, hold is the worst hold slack, and area is the standard-cell area
without macros and pads. The record of each run is the file named in the
last column. Area is given where sign-off's placement check or the flow's
placement report measured it.

=============  ============  ==========  =========  ========  ==========  =====  ==============  ==========  ====================
Run            Stage         Commit      WNS (ns)   TNS (ns)  Hold (ns)   Ovfl   DRC             Area (mm2)  Record
=============  ============  ==========  =========  ========  ==========  =====  ==============  ==========  ====================
synth-k1..3    synthesis     f3a51a3     -1.79      n/a       n/a         n/a    n/a             n/a         cells.rst
place-1        global place  f3a51a3     -0.904     -13.60    -0.661      n/a    n/a             1.081       place_first.rst
stitch-1       scan stitch   f3a51a3     n/a        n/a       n/a         n/a    n/a             n/a         scan.rst
bench-1        RTL bench     e92dfdc     n/a        n/a       n/a         n/a    n/a             n/a         bench.rst
route-1        final GDS     see below   +0.220     0.00      +0.119      0      0 (router)      n/a         route.rst
power-1        power check   565c4ba     n/a        n/a       n/a         n/a    n/a             n/a         power.rst
power-2        power check   c437334     n/a        n/a       n/a         n/a    n/a             n/a         power_rtl.rst
power-3        power check   not taken   n/a        n/a       n/a         n/a    n/a             n/a         power_partial.rst
signoff-1      sign-off      c437334     +0.383     0.00      +0.096      0      44 (density)    1.138       signoff.rst
eco-1          ECO           0805fec     +0.383     0.00      +0.096      0      0 (router)      1.138       eco.rst
units-1        synthesis     a6bbff2     n/a        n/a       n/a         n/a    n/a             n/a         units.rst
views-1        views         d6f2129     n/a        n/a       n/a         n/a    n/a             n/a         views.rst
bist-1         BIST faults   72c9573     n/a        n/a       n/a         n/a    n/a             n/a         bist.rst
trees-1        final GDS     9c9070e     +0.714     0.00      +0.112      n/a    0 (router)      n/a         adc_tree.rst
capture-1      final GDS     7bf3fbc     +0.349     0.00      -1.749      n/a    n/a             n/a         capture.rst
power-4A       final GDS     57b5101     0.00       0.00      +0.12       n/a    n/a             n/a         power_4.rst
power-4B       final GDS     56d1829     +0.355     0.00      +0.100      n/a    n/a             n/a         power_4.rst
adc-2          final GDS     6d571c8     +0.691     0.00      +0.096      n/a    0 (router)      n/a         adc_tree.rst
fill-1         fill          fd58782     +0.383     0.00      +0.096      0      0 (deck)        1.138       fill.rst
signoff-2      sign-off      33194eb     +0.091     0.00      +0.109      0      0 (deck)        1.135       signoff_2.rst
budget-1       power split   33194eb     n/a        n/a       n/a         n/a    n/a             n/a         power_budget.rst
bench-2        RTL bench     4090578     n/a        n/a       n/a         n/a    n/a             n/a         bench_ext.rst
power-noise-1  power check   33194eb     n/a        n/a       n/a         n/a    n/a             n/a         power_noise.rst
power-5A       final GDS     6d1c412     n/a        n/a       +0.10       n/a    n/a             n/a         power_5a.rst
power-5B       final GDS     c404df1     +0.363     0.00      +0.094      n/a    n/a             n/a         power_5b.rst
power-5C       final GDS     3aa79ff     n/a        n/a       n/a         n/a    n/a             n/a         power_5c.rst
power-5D       RTL bench     8e04cca     n/a        n/a       n/a         n/a    n/a             n/a         power_5d.rst
power-5F       final GDS     3871137     +0.205     0.00      +0.102      n/a    n/a             n/a         power_5c.rst
power-5G       final GDS     370a463     n/a        n/a       n/a         n/a    n/a             n/a         power_5a.rst
power-5E       final GDS     c5b4de4     +0.409     0.00      +0.088      n/a    n/a             n/a         power_5e.rst
power-noise-2  power check   c5b4de4     n/a        n/a       n/a         n/a    n/a             n/a         power_noise.rst
signoff-3      sign-off      29252fa     +0.409     0.00      +0.088      0      0 (deck)        1.157       signoff_3.rst
bench-3        RTL bench     5a90cd1     n/a        n/a       n/a         n/a    n/a             n/a         bench_wake.rst
power-6        final GDS     bf90977     +0.460     0.00      +0.122      n/a    n/a             n/a         power_6.rst
power-noise-3  power check   bf90977     n/a        n/a       n/a         n/a    n/a             n/a         power_noise.rst
signoff-4      sign-off      6816fd5     +0.460     0.00      +0.122      0      0 (deck)        1.167       signoff_4.rst
fill-2         fill, timing  92b2a8c     +0.045     0.00      +0.128      n/a    n/a             n/a         fill_2.rst
views-2        views         69f0231     n/a        n/a       n/a         n/a    n/a             n/a         views_2.rst
power-noise-4  power check   92b2a8c     n/a        n/a       n/a         n/a    n/a             n/a         power_noise.rst
signoff-5      sign-off      d032c60     +0.045     0.00      +0.128      0      0 (deck)        1.167       signoff_5.rst
trees-2        final GDS     be3a857     +0.571     0.00      +0.117      n/a    0 (router)      n/a         trees_2.rst
signoff-6      sign-off      cbc2e8f     +0.571     0.00      +0.117      0      0 (deck)        1.188       signoff_6.rst
eco-b-1        ECO, timing   c1de681     -1.010     n/a       +0.058      n/a    0 (router)      n/a         eco_b.rst
eco-b-2        ECO, route    c1de681     n/a        n/a       n/a         n/a    1243 (router)   n/a         eco_b.rst
eco-b-3        ECO, repair   d7804d1     -4.202     n/a       -0.009      n/a    0 (router)      n/a         eco_b.rst
eco-b-4        ECO, timing   eb16dec     -1.724     n/a       +0.105      n/a    0 (router)      n/a         eco_b.rst
eco-b-5        ECO, timing   eb16dec     -0.091     -0.17     +0.109      n/a    0 (router)      n/a         eco_b.rst
eco-b-6        ECO, timing   eb16dec     -0.554     -2.03     +0.110      n/a    0 (router)      n/a         eco_b.rst
eco-b-7        ECO, repair   eb16dec     -0.395     -1.11     +0.115      n/a    0 (router)      n/a         eco_b.rst
eco-b-8        ECO, timing   5f40bf8     +0.356     0.00      -0.034      n/a    0 (router)      n/a         eco_b.rst
eco-b-9        ECO, timing   5f40bf8     +0.158     0.00      +0.053      n/a    0 (router)      n/a         eco_b.rst
eco-b-10       ECO, timing   3a157f6     +0.437     0.00      +0.049      n/a    0 (router)      n/a         eco_b.rst
eco-b-11       ECO, repair   3a157f6     +0.437     0.00      +0.117      n/a    0 (router)      n/a         eco_b.rst
eco-b-12       ECO, repair   65fa5b4     +0.533     0.00      +0.117      n/a    0 (router)      n/a         eco_b.rst
signoff-7      sign-off      46ebeea     +0.571     0.00      +0.117      0      0 (deck)        1.188       signoff_7.rst
signoff-7 B    sign-off      46ebeea     +0.533     0.00      +0.117      0      0 (deck)        1.210       signoff_7.rst
closure-1      timing        46ebeea     -0.281     n/a       n/a         n/a    n/a             n/a         grade_150.rst
grade-1        final GDS     55590c7     -0.048     -0.09     +0.029      n/a    0 (router)      n/a         grade_150.rst
grade-2        route         55590c7     n/a        n/a       n/a         n/a    n/a             n/a         grade_150.rst
grade-3        final GDS     55590c7     -0.082     -0.15     -0.012      n/a    0 (router)      n/a         grade_150.rst
grade-4        final GDS     55590c7     -0.086     -0.21     -0.041      n/a    0 (router)      n/a         grade_150.rst
grade-5        final GDS     b3dd2d2     -0.278     -0.43     +0.065      n/a    0 (router)      n/a         grade_150.rst
grade-3a       repair        a6122cf     +0.194     0.00      +0.156      n/a    0 (router)      n/a         grade_150.rst
grade-3b       repair        a6122cf     +0.135     0.00      +0.156      n/a    0 (router)      n/a         grade_150.rst
grade-3c       repair        8b3f6e7     +0.304     0.00      +0.156      n/a    0 (router)      n/a         grade_150.rst
grade-3c S     sign-off      6f81a75     +0.346     0.00      +0.144      0      0 (deck)        1.218       grade_150.rst
walk-1         RTL bench     a471d60     n/a        n/a       n/a         n/a    n/a             n/a         dpreset_walk.rst
signoff-8      sign-off      0bb801c     +0.571     0.00      +0.117      0      0 (deck)        1.188       signoff_8.rst
signoff-8 B    sign-off      0bb801c     +0.533     0.00      +0.117      0      0 (deck)        1.210       signoff_8.rst
signoff-8 G    sign-off      0bb801c     +0.304     0.00      +0.156      0      0 (deck)        1.218       signoff_8.rst
baseline-1     RTL bench     e3e9eee     n/a        n/a       n/a         n/a    n/a             n/a         baseline_mend.rst
mend-1         ECO           8d8a080     +0.489     0.00      +0.117      0      0 (router)      n/a         mend.rst
mend-1 B       ECO           8d8a080     +0.529     0.00      +0.117      0      0 (router)      n/a         mend.rst
mend-1 G       ECO           8d8a080     +0.096     0.00      +0.145      0      0 (router)      n/a         mend.rst
signoff-9      sign-off      614e1ad     +0.489     0.00      +0.117      0      0 (deck)        1.198       signoff_9.rst
signoff-9 B    sign-off      9cced33     +0.529     0.00      +0.117      0      0 (deck)        1.220       signoff_9.rst
signoff-9 G    sign-off      9cced33     +0.096     0.00      +0.145      0      0 (deck)        1.228       signoff_9.rst
=============  ============  ==========  =========  ========  ==========  =====  ==============  ==========  ====================

The eco-b runs are revision B's layouts on the routed database of release 1.4.
Their WNS and hold are sign-off's timing of the grounded-fill copy, except
eco-b-3's, which is the ECO stage's own estimate, and the commit is that of the
RTL patch; the layout scripts of those runs were committed with eco-b-6's and
eco-b-7's. eco-b-8 and eco-b-9 ran the scripts that commit 3a157f6 committed in
their final form, before the changes that its message names. signoff-7 B is
revision B of release 1.5, whose layout is eco-b-12's.

closure-1 is revision A's release layout timed with the grade's constraints. The
grade runs are the 150 MHz grade's layouts, timed by sign-off on the grounded-fill
copy. grade-1 to grade-4 ran the scripts of their commit with the spare clusters
and route settings that runs/grade_150.rst gives, before those were committed,
and the grade-3 repairs ran the repair script as it stood at each round. grade-3c S
is sign-off's whole run of grade-3c, which sees no fill. signoff-8, signoff-8 B and signoff-8 G
are release 1.6's revision A, revision B and 150 MHz grade, with the timing of
their grounded-fill copies; their layouts are those of signoff-7, signoff-7 B
and grade-3c, bit for bit.

The mend-1 runs are the baseline mend's ECO layouts on the routed databases of
revision A (release 1.4's), revision B (release 1.5's) and the grade (grade-3c's),
with the timing of their grounded-fill copies. signoff-9, signoff-9 B and
signoff-9 G are release 1.7's sign-off of those layouts, with the same timing; the
whole runs, which see no fill, read +0.554, +0.587 and +0.211 ns of setup.

The synthesis WNS is the netlist timed without wires and before buffering.
place-1 has a standard-cell area of 1.081 mm2 (43.7% utilization with the
SRAMs). Its WNS comes from the event port, which is timed against an ideal
evt_clk before the clock tree exists, and its hold figure is an SRAM input
that waits for hold repair after the clock tree (place_first.rst).

route-1's figures are sign-off's own timing of the final layout (slack,
extracted parasitics, every mode and corner) after the constraint fixes of
commit 8859ebe; the flow's own session read -0.03 ns setup and -0.43 ns hold
before them. Its overflow column counts edges over the real routing capacity
(1,723 edges exceed the adjusted capacity, all with free tracks), and its
DRC column is the router's own check, since the DRC deck has not run on it.
route-1 was built in a shared work tree while the RTL of power-2 was being
written, so its netlist matches no single commit; its figures show the flow
and the constraints, and signoff-1 repeats them from a clean checkout.
power-2 is a stitched netlist without a clock tree. units-1 counts the cells
of the frozen RTL by unit in a synthesis that keeps every module. views-1
writes the hand-off views, the pad list and the pictures from the final
layout of the routed database of c437334, with the ECO stage as in eco-1. trees-1
rebuilt the clock tree stage onward from the stitched placement of the frozen RTL, and its figures
come from sign-off's groups slack, electrical and clocks; its gates and reset
trees are recorded in trees.rst.

capture-1 is timed by sign-off in four modes, with the scan capture mode
added. Its hold figure is the capture mode's, from the 48 ADC data inputs that
stand in signoff/pending. Hold in func, scan and bist is +0.096 ns at the fast
corner, and the run covered no overflow or DRC count.

power-4A gives the flow's own timing of its final layout, and power-4B
sign-off's slack check of its final layout. power-4A failed the mutant run
and was not taken.

adc-2 rebuilt the clock tree stage onward from the stitched placement of the frozen RTL
of a3d2802, with a capture branch of its own for each edge of adc_dclk. Its
figures come from sign-off's groups slack, electrical and clocks in all four
modes, and its hold figure is the scan mode's at the fast corner.

fill-1 changes only the
GDS, whose fill no extraction sees, so its timing figures are those of eco-1,
and its DRC column is the kit's deck with the extra and density rules.

signoff-2 is the release 1.0 run, a ``make signoff`` from a clean checkout of
commit 33194eb with its figures recorded in runs/signoff.csv. Its overflow
column is the router's, and its DRC column the deck with the extra and
density rules on the filled GDS.

bench-2 adds a second bench of the top for the survivors of the release 1.0
mutant run. Sign-off counts it for coverage and mutants, but not at a release.

signoff-3 is the release 1.1 run, a ``make signoff`` from a clean checkout of
commit 29252fa, with its figures recorded in runs/signoff.csv. Its layout is that
of power-5E, whose figures it repeats.

bench-3 adds a third bench of the top, which checks that a channel takes only
fresh words once it is active, and runs it on the RTL of release 1.1, on both
variants of power-5D and on the RTL of power-6.

power-6 gives sign-off's slack and clock checks of the final layout of its last
step. Its earlier steps are in its record.

signoff-4 is the release 1.2 run, a ``make signoff`` from a clean checkout of
commit 6816fd5, with its figures recorded in runs/signoff.csv. Its layout is that
of power-6, whose figures it repeats.

fill-2 copies the metal fill into the DEF that sign-off reads and times the chip
with the fill taken as grounded metal, a bound, since sign-off's extraction
passes over the DEF's fill. Its slack figures are sign-off's on that copy, with
the fill rule that keeps the fill further from the clock nets. views-2 writes
the hand-off views from the same copy and reads every timing model back.

signoff-5 is the release 1.3 run, a ``make signoff`` from a clean checkout of
commit d032c60, with its figures recorded in runs/signoff.csv, which it wrote
unchanged. Its routing is that of signoff-4, and its slack figures are those of
sign-off's timing checks on the grounded-fill copy (``make timing_fill``). The
sign-off run itself, which sees no fill, repeats the +0.460 and +0.122 ns of
signoff-4.

trees-2 rebuilds the clock trees, the ADC capture branches and the route stage's
repair from the stitched placement of release 1.3. Its figures are those of its
last trial (t16), sign-off's timing checks on the grounded-fill copy, whose final
DEF is the one that signoff-6 rebuilds; the other trials are in its record.

signoff-6 is the release 1.4 run, a ``make signoff`` from a clean checkout of
commit cbc2e8f, with its figures recorded in runs/signoff.csv. Its layout is that
of trees-2's last trial, and its slack figures are those of sign-off's timing
checks on the grounded-fill copy; the sign-off run itself, which sees no fill, read
+0.711 ns of setup and +0.125 ns of hold.
