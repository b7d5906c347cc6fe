..
   ----------------------------------------------------------------------------
   views_2.rst  Hand-off views and their read-back
   ----------------------------------------------------------------------------

================================================
views-2: hand-off views and their read-back
================================================

The board and test teams take the chip as views: GDS, LEF, netlists, one
timing model and one SPEF a corner, and the constraints of each mode. views-2
wrote them from the release 1.3 layout (release 1.2 routing with the fill of
fill-2), on commit d032c60. The extractor passes over fill shapes, so the
parasitics come from the copy of the layout in which the fill is the wiring
of a ground net (``askim_final_fill_ground.def``). The views were written with
``make views THREADS=4`` and read back with ``make view_readback``. Every
layout stamp was unchanged, so no layout stage was rebuilt.

1. Views
========

``make views`` wrote every view in 32 s, and ``make view_readback`` read the
three models in 2 s. Each corner session read the grounded-fill copy::

    [INFO ODB-0127] Reading DEF file: build/askim/final/askim_final_fill_ground.def
    [INFO ODB-0130]     Created 79 pins.
    [INFO ODB-0132]     Created 80 special nets and 479116 connections.

The target listed the views in build/views/views.txt:

.. code-block:: text

   askim.gds                 132130024
   askim.lef                     22351
   askim.v                     9188112
   askim_bist.sdc              1227133
   askim_capture.sdc           1215043
   askim_fast.lib               317218
   askim_fast.spef            94249209
   askim_func.sdc              1227133
   askim_pg.v                 10990540
   askim_scan.sdc              1193523
   askim_slow.lib               315793
   askim_slow.spef            94249202
   askim_typ.lib                316835
   askim_typ.spef             94249223
   views: written in 32 s

2. Pad Port Nets
================

2.1 Cause
---------

Each of the 75 signal pad port nets joins the port, the bond pad and the pad
pin by abutment and has no wire, yet the SPEF views gave every one of them
about 1.6 pF, lumped at the pad pin. The bond pad (bondpad_70x70) has no
Liberty view. Once any Liberty is loaded, the extractor prices the shapes of
a load pin without capacitance as wire of its net, so the bond pad's 70 um
squares on six layers were counted as metal of the pad net.

This was found on a block of one pad, its bond pad and its port, extracted
with ``extract_parasitics`` and the kit's rules in an OpenROAD session. The
pad port net came out as given in this table. The last four rows keep the
bond pad's pin shapes on the named layers only.

================================================  =================
Block                                             Pad net (pF)
================================================  =================
no Liberty loaded                                 0.02345
pad Liberty                                       1.61992
standard cell Liberty only, or a dummy library    1.70186
bond pad view, pin capacitance 0                  1.61992
bond pad view, pin capacitance 1e-12 pF           0.02345
bond pad view, pin capacitance 1e-6 or 0.5 pF     0.02345
pin on Metal2 only                                0.418
pin on Metal2 and Metal3                          0.792
pin on TopMetal1 and TopMetal2                    0.062
pin on TopMetal2 only                             0.023
================================================  =================

Any pin capacitance above zero keeps the shapes a pin. The lower layers,
nearest the substrate, carry most of the false capacitance.

2.2 Fix and Check
-----------------

Each corner session writes a Liberty view of the bond pad, one input pin
``pad`` of 1e-12 pF with no area, and reads it before extraction. The other
nets and the timing models are unchanged by it. After each corner the views
target reads every pad port net of the SPEF and fails if one exceeds 0.1 pF
or if the count differs from 75. At slow it printed::

    spef_pad_nets  adc_dclk            0.02546 pF
    spef_pad_nets  evt_clk             0.02452 pF
    spef_pad_nets  adc_data0[0]        0.02413 pF
    spef_pad_nets  build/views/askim_slow.spef  pad port nets 75 of 75  largest 0.02594 pF  over 0  PASS

The typical and fast SPEFs gave the same lines. Run on the layout's own
extraction of the same grounded-fill copy, which is made without the bond
pad view, the check failed::

    spef_pad_nets  build/askim/final/askim_final_fill_ground.spef  pad port nets 75 of 75  largest 1.69514 pF  over 75  FAIL

The three nets shown read as given in this table (``scripts/spef_pad_nets.py
--show adc_dclk evt_clk 'adc_data0[0]'`` on each file).

================  ===========================  ==================
Pad net           Without bond pad view (pF)   views-2 SPEF (pF)
================  ===========================  ==================
adc_dclk          1.69075                      0.02546
evt_clk           1.69236                      0.02452
adc_data0[0]      1.68741                      0.02413
================  ===========================  ==================

The layout's extraction without fill gave the same three nets 1.620 to
1.621 pF, so the grounded fill adds about 0.07 pF to the false load.

3. Event Port Arcs
==================

The model writer gives every evt_data output an arc from clk_core. The chip's
constraints time evt_data against evt_clk with a hold multicycle, and the
writer leaves that exception out of the model. A board timer, which sees
evt_clk and evt_data only at the pins, therefore read the event port hold as
-2.385 ns at slow, -2.088 ns at typical and -1.864 ns at fast with the
writer's own models (the corner sessions run again without the rewrite, in
build/views_raw).

After writing, each evt_data arc is moved to the falling edge of the evt_clk
pin, offset by the late falling delay of evt_clk at the datasheet's 10 pF.
evt_clk keeps its late arc alone, and the spread between its late and early
rising edge is added to the late data arcs. The slow session printed::

    model_arcs: build/views/askim_slow.lib: output delays derated by 0.95 and 1.05,
      32 evt_data arcs moved to the falling edge of evt_clk, offsets 9.224 and 8.188 ns at 10 pF

The arcs of the 16 evt_data pins at 10 pF, taken from the final models, are
given in this table with the board's event port slack from the read-back.

======  ==================  ==================  ================  ===========  ==========
Corner  Early arcs (ns)     Late arcs (ns)      Offsets (ns)      Setup (ns)   Hold (ns)
                                                early, late
======  ==================  ==================  ================  ===========  ==========
slow    -1.796 to -0.981    0.157 to 1.079      9.224, 8.188      3.602        4.285
typ     -1.116 to -0.430    0.112 to 0.883      5.576, 4.916      3.853        4.909
fast    -0.749 to -0.207    0.109 to 0.711      3.739, 3.274      4.002        5.299
======  ==================  ==================  ================  ===========  ==========

The early arcs are negative because they count from the late falling edge of
evt_clk. They still leave the board at least 4.28 ns of hold.

4. Output Derate
================

The model writer puts the 5% derate of the constraints into the setup and hold
checks of the inputs but leaves it out of the clock-to-output arcs. Every
output arc is therefore scaled by 0.95 (early) or 1.05 (late) after writing.
To see its weight, the ring_dout arcs of a copy of the models were divided
back by those factors (``build/views_noderate``) and read back. The figures
are given in this table.

======  ======================  ======================
Corner  ring_out setup (ns)     ring_out hold (ns)
        unscaled, scaled        unscaled, scaled
======  ======================  ======================
slow    2.684, 2.229            6.751, 6.311
typ     6.084, 5.800            3.248, 2.983
fast    7.819, 7.621            1.515, 1.337
======  ======================  ======================

Without the scaling, the models would read up to 0.455 ns more slack than
the chip has.

5. Read-Back Against Flat Timing
================================

``make view_readback`` reads the LEF and one model in a fresh OpenROAD
session per corner, places the chip on a board netlist and times the board
conditions of the Askim-DPP Integration Datasheet, section 4. It passed at
every corner.

The flat timing of the chip was read for comparison in one OpenROAD session
per corner (build/readback_flat). Each session read the LEFs of the flow's
setup, the grounded-fill copy, the func constraints without
``set_driving_cell`` as the models are written, propagated clocks and the SPEF
view of its corner, read the pad nets again without metal as the corner
session does, and took the worst slack of the same port groups. The figures
are given in this table, where the difference is model less flat.

========  ======  ======  ==========================  ==========================
Group     Corner  Edge    Setup (ns)                  Hold (ns)
                          model, flat, difference     model, flat, difference
========  ======  ======  ==========================  ==========================
adc       slow    rise    0.706, 0.706, 0.000         1.030, 1.030, 0.000
adc       slow    fall    0.872, 0.872, 0.000         1.083, 1.083, 0.000
evt       slow    rise    3.602, 3.829, -0.227        4.285, 4.511, -0.226
ring_in   slow    rise    83.004, 83.004, 0.000       2.370, 2.370, 0.000
ring_out  slow    rise    2.229, 2.234, -0.005        6.311, 6.311, 0.000
adc       typ     rise    1.149, 1.149, 0.000         1.306, 1.306, 0.000
adc       typ     fall    1.257, 1.257, 0.000         1.359, 1.359, 0.000
evt       typ     rise    3.853, 4.002, -0.149        4.909, 5.057, -0.148
ring_in   typ     rise    84.805, 84.805, 0.000       2.192, 2.192, 0.000
ring_out  typ     rise    5.800, 5.801, -0.001        2.983, 2.983, 0.000
adc       fast    rise    1.416, 1.416, 0.000         1.483, 1.483, 0.000
adc       fast    fall    1.477, 1.477, 0.000         1.541, 1.541, 0.000
evt       fast    rise    4.002, 4.106, -0.104        5.299, 5.402, -0.103
ring_in   fast    rise    85.856, 85.856, 0.000       2.103, 2.103, 0.000
ring_out  fast    rise    7.621, 7.622, -0.001        1.337, 1.337, 0.000
========  ======  ======  ==========================  ==========================

Only the event port differs by more than 5 ps. evt_clk and the evt_data
registers share the clk_core pad, the trunk and the first buffers of their
branch, and the flat timing credits the spread of that shared part as clock
reconvergence pessimism. The worst evt_data paths at slow read::

    -0.22   16.95   clock reconvergence pessimism      (hold)
     0.22   23.61   clock reconvergence pessimism      (setup)

The credit is 0.15 ns at typical and 0.10 ns at fast, which matches the
difference at every corner. A model knows only its pins and cannot give this
credit, so it reads the event port that much short, on the safe side. With
the SPEF read as written, the pad nets keeping their 0.025 pF, the flat
figures move by at most 5 ps.

6. Failing Model
================

The read-back was run once on a model with a wrong arc. build/views was copied
to build/views_bad, and in ``askim_slow.lib`` the early arc of evt_data[3] had
its related pin set back to clk_core. ``make view_readback
VIEWS_DIR=build/views_bad`` failed with exit code 2, and the typical and fast
models passed::

    view_readback  evt      rise slow  setup    3.602  hold   -8.314  FAIL
    view_readback: FAIL

7. Not Checked
==============

Only OpenSTA in OpenROAD has read the models. No other board timer was tried,
and its reading of the evt_data arcs from an output pin may differ. The
models hold the func mode alone. The evt_data arcs are taken at 10 pF on
evt_clk and move with its load by about 0.17 ns per pF at slow (0.11 at
typical, 0.08 at fast), although the data does not. The bond pad's own metal,
about 0.1 pF on each pad net, is in neither the SPEF nor the models. Both
carry the fill as grounded metal, which adds at least the capacitance of
floating fill, so their delays are a bound rather than the chip's. The flat
comparison reads the same constraints and SPEF as the models, so it checks
the model writer and the arc rewrite but not the extraction. The three SPEF
views carry the same parasitics, because the extraction rules hold one
process corner.
