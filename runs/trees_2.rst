..
   ----------------------------------------------------------------------------
   trees_2.rst  Clock trees with sign-off's parasitics, and setup with margin
   ----------------------------------------------------------------------------

===================================================================
trees-2: clock trees and setup measured with sign-off's parasitics
===================================================================

Release 1.3 timed its clock trees with the nominal parasitics of the layout tool's
extraction at every corner, while sign-off times the slow corner with max RC (the
nominal capacitance times 1.12) and the fast corner with min RC (times 0.88). trees-2
reads the trees as sign-off times them, finds where the core clock's insertion and
skew and the ADC capture branch come from, and rebuilds the trees, the ADC capture
roots and the route stage's repair for margin. The RTL is unchanged.

The trials were made on work trees of commit be3a857, each with ``make final``
at 4 or 5 threads, ``make timing_fill`` (sign-off's timing checks on the grounded-fill
copy), ``make clock_report`` and, where named, ``make power``. Trials marked
"tree stage" were judged on the tree stage's database alone, with wires estimated
from placement. All figures are at slow with max RC unless a corner is named, with
the fill taken as grounded metal.

1. Measurement
==============

``make clock_report`` now reads the SPEF files that sign-off's own timing run on
the grounded-fill copy writes, one for each corner (max RC at slow, min RC at fast),
so the figures are those of sign-off's parasitics and no second extraction has to
be matched to them. ``make timing_fill`` keeps that run with its exit status and
runs it again only when its inputs change. The report fails when a net of the clock
network has no parasitics in the file. On a copy of the slow SPEF without the trunk
net ``clk_trunk_215114`` it read::

    clock parasitics func slow 3139 clock nets, 1 without parasitics in slow_1p08V_125C.spef
    MISS func slow: 1 clock nets without parasitics, such as clk_trunk_215114

and the trunk read 0.041 ns shorter. ``scripts/tree_sinks.tcl`` traces every clock
pin of a clock back to its pad and splits its insertion into the trunk (pad to the
root net), the gate levels (root net to the output of the last clock gate above the
pin) and the leaves, and into cell and wire delay.

2. Release 1.3 read this way
============================

The final layout of release 1.3 (signoff-5's, commit d032c60) read as follows with
sign-off's parasitics of its grounded-fill copy. Insertion counts from the clock
pad's own pin, and for the capture registers from the adc_dclk pad's core pin.

==================  ======  ======  ===============  ==========
Clock               Mode    Corner  Insertion (ns)   Skew (ns)
==================  ======  ======  ===============  ==========
clk_core            func    slow    2.848-3.485      0.637
clk_core            func    fast    1.210-1.491      0.281
clk_core            scan    slow    2.063-4.608      2.545
clk_core            scan    fast    0.860-1.874      1.014
adc_dclk            func    slow    1.441-2.211      0.769
adc_dclk            func    fast    0.605-0.922      0.317
ring_clk            func    slow    1.107-1.116      0.009
adc capture, rise   func    slow    1.320-1.483      0.163
adc capture, rise   func    fast    0.558-0.657      0.099
adc capture, fall   func    slow    1.077-1.194      0.117
adc capture, fall   func    fast    0.439-0.531      0.092
==================  ======  ======  ===============  ==========

The bist mode reads as func. With sign-off's parasitics the release 1.3 layout
misses the specification's 0.6 ns of core skew and 1.45 ns of capture tree, where
the nominal parasitics had read 0.57 and 1.453 ns. Sign-off's port skew of adc_dclk
was 0.585 ns, setup +0.045 ns and hold +0.128 ns (fill-2).

3. Where the core clock's insertion and skew come from
======================================================

``scripts/tree_sinks.tcl`` on the same layout and parasitics gave these figures.

* Every core pin lies 17 to 21 cells below the pad. The mean insertion of 3.047 ns
  is 1.397 ns of trunk, 1.200 ns of gate levels and 0.450 ns of leaves, or 2.898 ns
  of cells and 0.149 ns of wire. The trunk is the builder's sg13g2_buf_4 behind the
  pad and eight sg13g2_buf_8 300 um apart, at 0.12 to 0.15 ns a stage.
* The 20 earliest pins are the pipeline's energy registers (2.848 to 2.851 ns at
  (1534-1569, 608-666) um, depth 19, gate u_gate_energy). The 20 latest are the BIST
  collar registers of the buffer control (3.345 to 3.368 ns), the SRAM clock pins of
  u_buffer[0] and u_buffer[1] (3.356 and 3.410 ns) and the read registers
  sram_read[0..2] (3.405 to 3.485 ns), all at depth 19 below the unit gate
  u_buffer_gate or the collar gate.
* Latest 20 against earliest 20, the spread of 0.521 ns is 0.223 ns of wire (43%)
  and 0.297 ns of cells (57%). Both groups are 19 cells deep, so no share of the
  spread is due to depth: it comes from slower cells and longer wires at the same
  depth. The gate levels are 0.381 ns shorter on the late
  pins and the leaves 0.901 ns longer: the late branch below u_buffer_gate runs
  west from the root at (1573, 1432) um to the SRAM clock pins, which lie in the
  middle of each macro's bottom edge at x 762 um, through chains that end in
  sg13g2_buf_1, buf_2 and buf_4 cells, one of which (a buf_4 into 0.157 pF) took
  0.339 ns.
* By branch, u_buffer_gate (35 pins, 3.07 to 3.49 ns), the collar gate (168 pins,
  3.25 to 3.37 ns), u_gate_energy (24 pins, 2.85 ns) and u_gate_gain (58 pins, 2.90
  to 2.97 ns) set the spread. Without these four the skew would be 0.38 ns.


The 20 earliest and the 20 latest pins were these (pin, insertion in ns, position of
the cell's origin in um, depth in cells below the pad, last clock gate above it;
the SRAM's origin is its lower left corner)::

    u_pipeline.energy_q[8]/CLK                       2.848   1567.2   616.1  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[7]/CLK                       2.848   1567.7   612.4  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[6]/CLK                       2.848   1561.9   608.6  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[9]/CLK                       2.848   1568.2   619.9  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[18]/CLK                      2.848   1568.2   623.7  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[11]/CLK                      2.849   1567.7   631.3  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[17]/CLK                      2.849   1569.1   635.0  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[20]/CLK                      2.849   1551.4   623.7  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[23]/CLK                      2.850   1534.1   627.5  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[19]/CLK                      2.850   1550.9   627.5  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[1]/CLK                       2.850   1550.4   638.8  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[13]/CLK                      2.850   1556.6   661.5  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[14]/CLK                      2.850   1557.6   665.3  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[3]/CLK                       2.850   1544.2   619.9  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[4]/CLK                       2.850   1544.2   612.4  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[5]/CLK                       2.850   1544.6   608.6  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[12]/CLK                      2.850   1557.6   646.4  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[2]/CLK                       2.851   1533.6   638.8  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[21]/CLK                      2.851   1536.5   642.6  19  u_pipeline.u_gate_energy.u_cell
    u_pipeline.energy_q[0]/CLK                       2.851   1542.2   650.2  19  u_pipeline.u_gate_energy.u_cell

    u_buffer_ctrl.u_collar[1].expect_delay[1]/CLK    3.345    886.1   801.4  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[0].expect_delay[1]/CLK    3.345    879.8   786.2  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[1].read_delay[1]/CLK      3.345    885.6   808.9  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[1].read_delay[0]/CLK      3.349    868.8   808.9  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[1].expect_delay[0]/CLK    3.349    875.5   805.1  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[0].expect_delay[0]/CLK    3.349    868.8   793.8  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[0].read_delay[0]/CLK      3.349    877.0   797.6  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[0].sram_bist_din/CLK      3.350    806.9   790.0  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[1].sram_bist_din/CLK      3.351    804.5   824.0  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_buffer[0].u_macro/A_CLK          3.356    375.2   625.3  19  u_clock_ctrl.u_buffer_gate.u_cell
    u_buffer_ctrl.u_collar[2].sram_bist_addr[1]/CLK  3.367    746.9  1047.1  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[2].sram_bist_addr[7]/CLK  3.368    740.6  1043.3  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[2].sram_bist_addr[6]/CLK  3.368    737.8  1039.5  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[2].sram_bist_addr[0]/CLK  3.368    757.4  1043.3  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[2].sram_bist_men/CLK      3.368    759.8  1035.7  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.u_collar[2].sram_bist_wen/CLK      3.368    763.2  1028.2  19  u_buffer_ctrl.u_gate_collar.u_cell
    u_buffer_ctrl.sram_read[0]/CLK                   3.405    792.5   786.2  19  u_clock_ctrl.u_buffer_gate.u_cell
    u_buffer_ctrl.sram_read[1]/CLK                   3.405    792.5   812.7  19  u_clock_ctrl.u_buffer_gate.u_cell
    u_buffer_ctrl.u_buffer[1].u_macro/A_CLK          3.410    375.2   845.3  19  u_clock_ctrl.u_buffer_gate.u_cell
    u_buffer_ctrl.sram_read[2]/CLK                   3.485    793.4  1031.9  19  u_clock_ctrl.u_buffer_gate.u_cell

4. Trials
=========

Each trial adds to the one named in its row. Figures are sign-off's (slow, max RC,
grounded fill); the power columns are ``make power`` at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 8 36 14 12 12 10 10

   * - Trial
     - Change
     - clk_core (ns), skew
     - Capture rise (ns)
     - ADC port skew (ns)
     - Setup, hold fast (ns)
     - Idle, partial
   * - t1
     - trunk of sg13g2_buf_16 every 550 um (5 buffers), and every clock net above
       the leaves (1,351 nets) on a rule of double width and spacing on Metal4 and
       Metal5
     - 2.431-3.075, 0.644
     - 1.307-1.468
     - 0.592
     - +0.275, +0.047
     - --
   * - t2
     - t1 and the layout tool's own tree skew limit of 0.3 ns (tree stage)
     - tree stage 2.748-3.267, 0.519
     - --
     - --
     - --
     - --
   * - t3
     - t1 and tree cells no weaker than sg13g2_buf_4 and inv_4
     - 2.411-2.912, 0.500
     - 1.302-1.458
     - 0.550
     - +0.085, +0.100
     - --
   * - t4
     - t3 and one sg13g2_buf_4 under each capture gate
     - 2.406-2.883, 0.476
     - 1.301-1.461
     - 0.552
     - -0.247, +0.097
     - 14.6%, 54.7%
   * - t5
     - t4 and the balance pass
     - 2.411-2.837, 0.425
     - 1.298-1.443
     - 0.558
     - +0.111, +0.096
     - 14.8%, 54.8%
   * - t6
     - t5 and the FIFO's gates with one buffer level (three variants, tree stage)
     - --
     - --
     - FIFO mean 0.07 ns later
     - --
     - --
   * - t7, t8
     - t5 and the rising root split per pad edge at the mux (tree stage)
     - --
     - estimated 0.05 ns earlier at the nearest gates, no change at the far ones
     - --
     - --
     - --
   * - t9
     - t5 and a rising root for each pad edge at the centroid of its gates, fed
       by a buf_16 behind the buf_4
     - 2.417-2.856, 0.439
     - 1.345-1.382
     - 0.504
     - +0.235, +0.095
     - --
   * - t10
     - t9 without the buf_4 feed (tree stage)
     - --
     - estimated 0.12 ns earlier
     - estimated 0.70
     - --
     - --
   * - t11
     - t9 and a falling root for each pad edge behind the netlist's inverter
     - 2.408-2.866, 0.458
     - 1.342-1.375
     - 0.515
     - +0.389, +0.086
     - 15.1%, 55.0%
   * - t12
     - t11 without the capture leaves, balance pass on gated cells only, hold
       margin 0.12 ns
     - 2.415-2.908, 0.493
     - 1.343-1.402
     - 0.515
     - +0.248, +0.112
     - 14.9%, 54.9%
   * - t13
     - t12 with the wide rule on the trunk and root alone
     - 2.404-2.947, 0.542
     - 1.361-1.427
     - 0.506
     - +0.088, +0.127
     - 14.7%, 54.8%
   * - t14
     - t11 with a trunk of sg13g2_buf_8 every 550 um, hold margin 0.12 ns and the
       ECO's capacitance margin at 25%
     - 2.499-2.879, 0.380
     - 1.346-1.383
     - 0.515
     - -0.347, +0.105
     - 14.6%, 54.6%
   * - t15
     - t14 with sg13g2_buf_2 and inv_2 allowed in the trees
     - 2.601-3.130, 0.529
     - 1.349-1.431
     - 0.587
     - -0.018, +0.062
     - --

The trials decided these points.

* **Trunk** (t1). Five sg13g2_buf_16 550 um apart took 0.41 ns off every pin. The
  trunk is common to all pins and moved no skew by itself. Five sg13g2_buf_8 (t14)
  gave back about 0.09 ns of insertion and saved 0.01 to 0.1 mW, and the tree that
  the builder made below them read 0.380 ns of skew against 0.458 ns in t11.
* **Weak tree cells** (t3). Without sg13g2_buf_1, buf_2, inv_1 and inv_2 the skew
  fell from 0.644 to 0.500 ns; allowing buf_2 and inv_2 again (t15) put it back at
  0.529 ns. The latest branch had been a chain of such cells on long nets.
* **Wide rule** (t13 against t12). Without it the skew rose by 0.05 ns and the
  rising capture branch by 0.025 ns; with it idle power rose by 0.06 mW.
* **Balance pass** (t5). One round resized 16 cells and took the skew from 0.476 to
  0.425 ns; the second round raised the estimated skew and was taken back. Held to
  cells below a gate (t12) it changed nothing, because the latest pin on estimated
  wires is a free-running register (the event clock register at (449, 1421) um).
  Below the trunk of sg13g2_buf_8 (t14, t16 and the release layout) the estimated
  skew started at 0.198 ns and the first round, 69 cells, raised it to 0.287 ns, so
  it was taken back: the release layout has no cell resized by the pass.
* **The layout tool's own skew limit** (t2) balanced the core tree but put the
  ADC domain 0.4 ns later, and was not taken.
* **Capture roots** (t9, t11). With one root for each pad edge at the centroid of
  its four gates, no gate is more than about 0.8 mm of wire from its root, and the
  rising branch spread fell from 0.16 to 0.02 to 0.04 ns. The earliest capture
  register came later, so the port skew fell too. Removing a feed buffer (t10)
  would put the port skew at about 0.70 ns.
* **FIFO write side** (t6). One buffer level below each lane gate, in place of the
  builder's inverter pair, made the FIFO's clock later (the gate drives the larger
  buffer more slowly); a single sg13g2_buf_16 below each entry gate found no gate
  with at most 8 loads. The domain's mean arrival was left to the builder.

5. ADC hold padding on global routes
====================================

In t5 the ADC window's falling-edge setup had fallen from 0.857 to 0.111 ns, with
three sg13g2_dlygate4sd3_1 on each falling capture register's data. Sign-off read
2.04 ns of hold slack on those registers at fast, so the delay cells were not needed.
The route stage had put them in on global-route estimates, where the falling
capture root (one sg13g2_inv_16 driving 3.6 mm of wire to 8 gates) read 0.87 ns to
its farthest gate against 0.35 ns once extracted, and the hold of
``g_pins[7].low_half[3]`` at slow read -0.080 ns. With a root for each pad edge
(t11) the same estimate read +0.172 ns, and the falling setup came back to 0.50 ns.
The route stage now repairs hold on extracted wires only (section 6).

6. Setup: the ring read-back path
=================================

The worst setup path of release 1.3 (+0.045 ns) is the read-back of the register
ring, a 7.5 ns maximum delay from ``u_ring_if.frame[38]`` (ring_clk) to
``u_config_regs.resp_rdata[18]`` (clk_core). Its registers and pads lie as follows
(um).

* The ring pads (s04 to s07) lie at x 990 to 1514, y 140 to 320; the core starts at
  y 355.
* ``frame`` and ``shift`` of the ring interface are centred at (1983, 1068), halfway
  between the pads and the configuration registers.
* The channel settings of the configuration registers (908 cells) lie at x 1743 to
  2164, y 1281 to 1990, among the eight channels that read them (channel medians
  y 1187 to 1898); ``resp_rdata`` lies at the south end (x 1873-1938, y 1043-1161),
  next to ``frame``.
* ``frame[38]`` is the top bit of the channel read select. The path runs 545 um north
  to the decode, through an sg13g2_a22oi_1 at (2152, 1758) that drives 135 fF back
  south to an sg13g2_nand3_1 at (1950, 1406), which drives 100 fF to
  (1944, 1092) and the register.

The route stage had timed the path at +0.850 ns, with 109 and 82 fF and slews of
1.42 and 1.25 ns. Sign-off's max RC and the fill read 135 and 100 fF and 1.75 and
1.54 ns: minimum-size gates on long wires turn about a quarter more load into
0.8 ns. Over the whole design the flow's and sign-off's setup agree within a median
of about 0; the gap reaches 0.54 to 0.77 ns only on these read-back paths.

A placement region for the ring interface and configuration registers next to the
ring pads (x 900-1590, y 356-655 um) was tried first: the path read -2.972 ns at
placement (+0.689 unchanged) and clk_core -1.632 ns (-0.189), and global routing
still read -1.13 ns after repair. Pulled away from the channels, the registers
lengthen both the read mux and the channels' settings wiring, so the region was
not taken.

The fix is in the route stage's repair (``flow/route.tcl``):

* slew on global routes is repaired to 60% of the Liberty limit
  (``ROUTE_SLEW_MARGIN``), which buffers the weak drivers of long nets (379 buffers
  on 330 nets);
* hold is repaired on extracted routes only, not on global-route estimates;
* hold repair keeps 0.3 ns of setup slack in hand (``ROUTE_SETUP_MARGIN``) for the
  max RC and fill that the flow does not see, and repairs to 0.14 ns of hold
  (``ROUTE_HOLD_MARGIN``), since sign-off's min RC reads the narrowest register hold
  ends up to 0.036 ns shorter than the flow;
* during that repair the SRAM clock pins carry 0.08 ns more hold uncertainty
  (``ROUTE_SRAM_HOLD``), because sign-off puts them up to 0.12 ns later at fast than
  the flow's extraction, and the pins take the clock's own value again after
  routing. No constraint or timing exception changed.

The hold cell that sat on ``frame[38]``'s output served only capture mode (the
channel-write decode: ``enable[4..7]``, ``pretrig``, ``max_len_m1``); it is now a
single sg13g2_buf_1. On trees of t3 with these changes sign-off read setup +0.281 ns
(the ring read-back +0.596 ns, adc_dclk +0.795 ns) and hold +0.111 ns at fast, in
every mode. The cost was 1,547 more cells (mostly hold buffers) than release 1.3.

7. The release layout
=====================

Trial t16 is t14 with the route stage's repair of section 6, and it is the layout of
release 1.4: its final DEF (md5 7244f0ac...) is the one that ``make final`` builds
from the committed files at 8 threads, in the work tree and in signoff-6's clean
checkout alike. Its figures, with sign-off's parasitics and the fill taken as
grounded metal, are given in this table against release 1.3 read the same way.

======================================  ===================  ===================  ==========
Figure                                  Release 1.3          t16, release 1.4     Aim
======================================  ===================  ===================  ==========
clk_core insertion, slow (ns)           2.848-3.485          2.495-2.880          <= 3.35
clk_core skew, slow (ns)                0.637                0.385                <= 0.50
clk_core insertion and skew, fast (ns)  1.210-1.491, 0.281   1.037-1.245, 0.208   in limits
rising capture branch, slow (ns)        1.320-1.483          1.352-1.379          <= 1.40
falling capture branch, slow (ns)       1.077-1.194          1.224-1.265          <= 1.40
ADC port skew, slow, typ, fast (ns)     0.585, 0.375, 0.248  0.510, 0.321, 0.211  <= 0.55
ADC window, least port slack (ns)       0.37 (a bound)       0.45                 >= 0.3
setup, slow, every mode (ns)            +0.045               +0.571               >= +0.15
ring read-back setup, slow (ns)         +0.045               +0.769               --
hold, slow and fast, every mode (ns)    +0.346, +0.128       +0.408, +0.117       >= +0.10
scan port skew, slow (ns)               1.405                1.316                <= 1.5
worst clock slew, slow (ns)             0.416                0.365                --
full load, idle, partial (mW)           18.100, 2.653,       18.983, 2.708,       --
                                        9.891                10.369
idle and partial ratio                  14.7%, 54.6%         14.3%, 54.6%         <= 15%, 55%
power to spare, idle and partial (mW)   0.062, 0.064         0.139, 0.072         >= 0.15
======================================  ===================  ===================  ==========

The core tree's mean insertion of 2.641 ns is 1.076 ns of trunk, 1.128 ns of gate
levels and 0.437 ns of leaves. The latest pins are the event clock register by the
west pads (2.880 ns), the SRAM clock pin of u_buffer[0] (2.875 ns) and the buffer
control's sram_read[2] (2.873 ns); the earliest lie below channel 1's gates
(2.495 ns). The ADC window's least slack is the falling-edge hold at slow
(``g_pins[4].low_half[2]``), and the most binding setup the rising-edge gate enable
of ``g_pins[0]`` (0.654 ns at slow), from ``make adc_window``.

Power is given by group against release 1.3 in this table (mW, typical corner,
standard cells, full load / idle / partial).

=====================================  ========================  ========================
Group                                  Release 1.3               Release 1.4
=====================================  ========================  ========================
clock branches of the units            4.049 / 0.329 / 2.281     4.946 / 0.358 / 2.748
clk_core trunk                         0.474 / 0.470 / 0.472     0.501 / 0.496 / 0.498
adc_dclk tree                          0.462 / 0.314 / 0.388     0.533 / 0.385 / 0.458
logic of the units                     11.833 / 1.315 / 6.021    12.080 / 1.318 / 6.146
clock gates                            0.901 / 0.150 / 0.509     0.922 / 0.151 / 0.519
all cells                              18.100 / 2.653 / 9.891    18.983 / 2.708 / 10.369
=====================================  ========================  ========================

Trees without the weak cells and with the wide rule take 0.9 mW more at full load
in the units' clock branches, mostly in branches that run in the partial workload
too (the pipeline +0.107 mW, channels 0 to 3 +0.25 mW, the buffers +0.071 mW), so
partial keeps 0.072 mW to spare against 0.15 mW aimed at. In idle, the ADC tree
(+0.071 mW: four capture roots, wide nets), the output unit's free-running branch
(+0.062 mW) and the trunk (+0.026 mW) take their share, and idle keeps 0.139 mW.
