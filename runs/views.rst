..
   ----------------------------------------------------------------------------
   views.rst  Hand-off views, pad table and pictures
   ----------------------------------------------------------------------------

=====================================
views-1: hand-off views and pictures
=====================================

The board and test teams need the chip as views rather than as a database, and
the documents needed a pad list and pictures of the finished layout. views-1
ran ``make views``, ``make pad_table`` and ``make pictures`` at commit d6f2129
with 4 threads, on the final layout of the routed database of c437334. That
layout was first brought up to the current flow with ``make final``, which ran
the ECO stage (11 s) and the finishing stage (307 s), as in eco-1.

1. Views
========

``make views`` wrote every view in 37 s (34 s in an earlier run). The target
listed these files, among others, in build/views/views.txt:

.. code-block:: text

   askim.gds                 106181584
   askim.lef                     22351
   askim_fast.lib               325548
   askim_slow.lib               323821
   askim_typ.lib                325145
   askim_func.sdc              1196403
   views: written in 37 s

The clock-to-output delay of evt_data[0] reads 2.88 ns in the fast model and
6.93 ns in the slow one for the smallest load and slew, so each model carries
its own corner. All three models load in OpenSTA as one cell of 84 pins, and
the LEF loads in OpenROAD as one block. The func and bist constraints differ
only in the case analysis on the SRAMs' BIST enables.

The checks of the target were seen to fail on bad input, in this table.

==========================================  ===========================================
Input                                       Result
==========================================  ===========================================
``VIEW_MODES="func capture"`` (no file)     stops at the stamp, the file is missing
mode file with an unknown command           session failed, SDC view missing, exit 2
mode file that prints an ``[ERROR`` line    error line reported, exit 2
==========================================  ===========================================

2. Pad Table
============

The pad table has 93 pads, 26 north, 27 east, 14 south and 26 west, as the
specification orders them. It places each pad by its bond pad, and so found four
supply pads whose instance names name another edge:

.. code-block:: text

   pad_table: u_pad_e13_vdd stands at n12
   pad_table: u_pad_e14_vss stands at n13
   pad_table: u_pad_n12_vdd stands at e13
   pad_table: u_pad_n13_vss stands at e14

The floorplan assigns supply pads of one kind in the order of their names, and
pads of one kind are interchangeable, so the supplies on each edge are as the
specification lists them. Only the names differ. They were left as they are,
because a change of the floorplan would rebuild the whole layout.

3. Pictures
===========

The picture script coloured 55,446 cells by unit and left 4,749 grey, and found
2,424 nets, 2,423 buffers and gates and 9,664 sinks in the clk_core tree. Each
picture was looked at, and a second run gave the same files byte for byte. The cells by unit show ``ring_if`` and ``config_regs``
inside the channel array rather than in the south strip of the plan.

4. Not Checked
==============

The timing models were not read into a board or top-level timer against the
flat timing of the chip, and the LEF was not used in a package or board flow. The
three SPEF files carry the same parasitics, because the extraction rules hold one
process corner. The GDS is the flow's own and still lacks Activ and GatPoly fill.
No capture-mode SDC was written, since its constraints do not exist yet.
