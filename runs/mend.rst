..
   ----------------------------------------------------------------------------
   mend.rst  Baseline mend by ECO on the routed database of every level
   ----------------------------------------------------------------------------

=================================================================
mend-1: baseline mend by ECO on the routed database of each level
=================================================================

The baseline mend leaves a triggering sample out of the baseline update
(Askim-DPP Specification, sections 4.2 and 13.4; the bench's run is
baseline-1). It was laid out by a functional ECO on the routed and filled
database of each level, which was first rebuilt from its own sources with the
md5 that ``runs/final_md5.txt`` records: release 1.4's for revision A
(7244f0ac), release 1.5's for revision B (0b4255b9) and grade-3c's for the 150
MHz grade (826dc017). The layouts were built from commit 8d8a080 with
``make mend_a``, ``mend_b`` and ``mend_150`` at ``THREADS=8``, each followed by
sign-off's timing checks on its grounded-fill copy (``make timing_fill_mend_a``
and the same for the others).

1. Netlist Patch
================

The patch compares every endpoint of the mended synthesis with the routed
netlist. At every level only the eight baseline clock gate enables differ, and
the exact check could hold none of them, so each took the given clear term
(trigger AND NOT base_load, from the second synthesis that keeps those nets by
name). The random screen alone had found no state in which the enables differ:
with the term left to it, an earlier try of the patch added no cell at all, and
with the whole cone of each enable copied it added 3,615. The figures of the
patch and of the layout are given in this table.

==========================================  ============  ============  ============
Figure                                      Revision A    Revision B    150 MHz grade
==========================================  ============  ============  ============
endpoints patched                           8             8             8
database nets used in place of copies       129           137           165
patch cells (the term's cones and gates)    1,041         1,065         876
cells added by the repair on the placement  -15           15            154
cells added against the start               1,026         1,080         1,030
cells removed                               0             0             0
nets touched                                1,527         1,587         1,541
nets rerouted                               1,856         1,932         1,898
antenna violations after routing            0             0             0
==========================================  ============  ============  ============

The term's cone is mostly a copy of the trigger decision (the three-input
adder of the derivative and its compare, the trigger block and the arming), so
each channel gains about 130 cells beside the start's own trigger logic.

2. Timing
=========

The figures of sign-off's timing checks on the grounded-fill copies, against
those of signoff-8 on the starts, are given in this table (worst over every
mode and corner).

=================  ==================  ==================  ==================
Level              Setup at slow (ns)  Hold (ns)           Worst changed path
=================  ==================  ==================  ==================
A, start           +0.571              +0.117              n/a
A, mended          +0.489              +0.117              baseline gate enable
B, start           +0.533              +0.117              n/a
B, mended          +0.529              +0.117              baseline gate enable
grade, start       +0.304              +0.156              n/a
grade, mended      +0.096              +0.145              baseline gate enable
=================  ==================  ==================  ==================

At 6.666 ns the grade's worst path runs from channel 0's base[15] through the
start's enable cone and the new gate into the baseline clock gate. The new
gate adds 0.145 ns to it, and the cone's new loads on the RUN register and the
baseline bits slow two other paths of the start (RUN to channel 0's unit gate,
+0.124 ns, and base[15] to recheck, +0.157 ns). The grade therefore meets the
setup limit but misses its aim of +0.15 ns by 0.054 ns. A repair of the changed
paths on these parasitics, as revision B's ECO has one, was tried: it added 57
cells and resized 32, and sign-off then read +0.068 ns, so it was left out and
the layout above is the one without it.

3. Not Done
===========

- The clear term is not proved by the patch's own exact check. Sign-off's equiv
  check proves each final netlist equal to the new synthesis, and its rtl check
  compares it with the mended RTL, where 190 to 192 of about 35,000 points rest
  on random cycles (signoff-9).
- The copied trigger cones are not shared with the start's trigger logic, which
  a functional match of the database's nets could find.
- The grade's setup aim is missed, as above.
