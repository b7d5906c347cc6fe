..
   ----------------------------------------------------------------------------
   fill.rst  Activ, GatPoly and metal fill of the chip
   ----------------------------------------------------------------------------

==================================================
fill-1: Activ, GatPoly and metal fill of the chip
==================================================

The finished askim_chip (2,810 um die, seal ring, 93 pads, ten SRAMs) failed
only the density rules of the DRC deck in signoff-1. The kit's fill script
had run with its Activ and GatPoly step switched off, because that step does
not finish on a die of this size, and its metal squares (3.5 um on a 5 um
pitch, 1 um squares in what is left) find little room between the routed
wires of the core. A fill step of the project now follows the final stage and
fills Activ, GatPoly and Metal1 to Metal5 from the kit's filler rules. The
final stage keeps only the kit's TopMetal1 and TopMetal2 fill.

1. Fill step
============

``scripts/fill.py`` reads ``top_metal_fill.gds`` of the final stage and
writes ``askim_final.gds``. It works in the top cell and places every shape
on the filler datatype (22) of its layer. The fill area of each layer is the
inside of the seal ring, 4.9 um in from its edge (Seal.b), less the keep-outs
given in this table.

================  ================================================  =======
Layer             Keep-out                                          Margin
================  ================================================  =======
Activ, GatPoly    outline of every cell, pad, bond pad and SRAM     1.5 um
Metal1 to 5       drawn metal, pins and slits of the same layer     0.42 um
Metal1 to 5       TRANS                                             1.0 um
Metal1 to 5       pad ring corner cells (45 degree metal)            0.42 um
Metal1 to 4       SRAM outlines (37 to 47% of their own metal)      0.42 um
================  ================================================  =======

The 1.5 um around each outline covers AFil.c to AFil.i and GFil.d to GFil.f,
because no Activ or GatPoly of a cell lies further outside its outline than
its NWell. The fill cells of the rows (sg13g2_fill_*) draw 37% Activ and 36%
GatPoly of their own, so the core needs no front-end fill, and the new
Activ goes to the margins around the core, the pad ring and the SRAMs.

The patterns are given in this table. Each is placed on a fixed grid from the
die origin, so that every vertex stays on the 5 nm drawing grid.

===============  =========================================  =======  ========
Pattern          Shape                                      Pitch    Coverage
===============  =========================================  =======  ========
Activ, large     4.0 um square, GatPoly 4.4 um over it      5.2 um   59%, 72%
Activ, small     1.2 um square, GatPoly 1.6 um over it      2.4 um   in gaps
Metal, squares   2.0 um square                              3.2 um   39%
Metal, leftover  the rest, in boxes of 1 to 5 um            5.42 um  in gaps
===============  =========================================  =======  ========

The GatPoly square overlaps its Activ square by 0.2 um on every side (GFil.j
asks for 0.18 um), and the kit's LVS deck takes GatPoly fill out of its
transistor derivation. The leftover metal pass works on the fill area less
the placed squares grown by their gap. It removes every part narrower than
1 um (MFil.a1) and cuts the rest on a 5.42 um grid of 0.42 um lanes (MFil.a2,
MFil.b). A piece that is not a box gives up its largest box, because a step
shape breaks the corner-to-corner width check. The boxes are then taken
largest first, and one that comes within 0.42 um of a box already taken is
dropped. The script stops if its patterns break a rule that it names (seen
with a 0.1 um GatPoly overlap and a 2.3 um metal pitch, which gave ``the
patterns break GFil.j, MFil.b`` and exit 1).

Two defects of the first builds were found by a width, space and grid count
of the fill shapes before sign-off. The remaining area that ``fill_region``
hands back still held some of its squares, so leftover pieces overlapped
them and formed step shapes with widths of 0.42 to 0.97 um on Metal2 to
Metal5 (1,158 markers). A grouping of close boxes also joined boxes exactly
0.42 um apart across a cut lane, which took 40% of the Metal1 fill away and
left four layers at 24.4% in their worst window. Commits 1a6e67e and fd58782
mend both. On the GDS that was signed off, the count finds no fill shape off
the 5 nm grid, narrower than the rule, closer than the rule to another fill
shape or to drawn metal of its layer, or larger than 5 um.

2. Density
==========

Density before and after fill is given in this table. The global figures
come from the kit's density deck (``run_drc.py --density_only``) on the GDS of
the earlier build, which held the kit's metal fill (``build/density_before``,
735 s with 4 threads), and on the GDS of this run (``build/density_after``,
744 s with 1 thread). The worst window is the least coverage of any 800 um
window at a 400 um step. The deck gives a figure only for a window that
fails, so the worst window comes from its markers for the metals before fill,
and otherwise from the fill script's own window count (``--report``). That
count reads the same global figures as the deck to within 0.1%.

=========  =========  ============  =========  ============  =========
Layer      Global     Worst window  Global     Worst window  Least
           before     before        after      after         allowed
=========  =========  ============  =========  ============  =========
Activ      31.83%     28.3%         38.41%     32.2%         35%, 25%
GatPoly    14.33%     8.7%          22.43%     19.0%         15%
Metal1     37.73%     21.0%         50.24%     43.2%         35%, 25%
Metal2     35.80%     13.9%         38.34%     29.3%         35%, 25%
Metal3     41.84%     15.1%         49.12%     32.0%         35%, 25%
Metal4     42.80%     14.8%         50.49%     33.9%         35%, 25%
Metal5     42.22%     15.8%         51.13%     37.7%         35%, 25%
=========  =========  ============  =========  ============  =========

The least allowed figures are the kit's global minimum (AFil.g, GFil.g, Mn.j)
and window minimum (AFil.g2, MFil.h). The maxima are not approached. The
highest window reads 42.7% Activ (AFil.g3 allows 65%) and 58.3% metal (MFil.k
allows 75%), and the highest global metal density is 51.13% (Mn.k allows
60%). TopMetal1 and TopMetal2 keep 49.59% and 43.39%.

3. Run
======

``make final THREADS=4`` ran on the routed database of the earlier build,
first in full and then twice more for the fill step alone, since the fill
step has a stamp of its own. The step times are given in this table.

=====  ========  =========================================================
Step   Time (s)  Note
=====  ========  =========================================================
eco    12        first build
final  24        first build, TopMetal fill only
fill   140       build that was signed off, 793 MB peak, 4 threads, with
                 the machine loaded by other runs (93 s in the second build)
=====  ========  =========================================================

The fill step adds 44,571 Activ squares, each under a GatPoly square, and
315,312, 425,845, 308,996, 332,076 and 399,114 shapes on Metal1 to Metal5.
The final stage's extraction reads the DEF, which holds no fill, so its
parasitics and timing report are unchanged (``timing_final.rpt`` keeps its
checksum), and sign-off extracts from the DEF as well. Timing with fill in
place is therefore the timing of eco-1. The TopMetal2 spacing check
(``make tm2_spacing``) reads 0 violations in 29,966 shapes, as before.

4. Sign-off
===========

DRC and LVS ran as ``signoff run signoff/askim.toml --only drc,lvs -j 4 --out
build/so_drc`` on the GDS of this run (md5 96b508f2...), from 20:33 UTC.

The run took 3,600 s. LVS passed, and the DRC deck with its extra rules and
the density rules found no marker. Its only failures were the seven density
rows of ``signoff/pending``, which nothing breaks any more and which are
removed with this record::

    PASS  lvs          25 of 25 items passed, 1696 s
    FAIL  drc          3 of 10 items passed, 3597 s
            fail pending/rule/AFil.g: nothing fails under the pending row
            askim:drc:rule/AFil.g: remove the row
            ... (the same for GFil.g and M1Fil.h to M5Fil.h)
            note: not counted: 1023 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

Pad.fR reads drawn metal only, so the fill adds none of those markers.

The routing check ran again as ``signoff run signoff/askim.toml --only
routing -j 1 --out build/so_routing`` (497 s) on the DEF of this run, which
the fill does not change. It still fails on one item, for the reason in the
``tool:`` row of ``signoff/pending``::

    OPEN  routing      5 of 6 items passed, 496 s
            fail top_layer: 75 nets above Metal5: adc_data0[0] on TopMetal2
            at 362.000 2705.000 um, adc_data0[1] on TopMetal2 at 444.000
            2705.000 um, ... and 70 more

The 75 nets are the signal ports, and the shapes named are the bond pads'
TopMetal2 openings at the die edge. The locked limits set ``top_layer`` to
Metal5, and the check counts a port's pin as part of its net, so it fails for
as long as the ports are bond pads. The signal wiring stays on Metal1 to
Metal5.

5. Not checked
==============

The fill is not in the DEF, so neither the flow's extraction nor sign-off's
sees it. The coupling of the metal fill to nearby wires is therefore left out
of every timing figure. The worst windows after fill come from the fill
script's own count, not from the kit's deck, which reports only failing
windows. The TopMetal1 and TopMetal2 fill is the kit's, as in signoff-1.
