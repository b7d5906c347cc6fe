..
   ----------------------------------------------------------------------------
   route.rst  Clock tree, routing and finishing runs
   ----------------------------------------------------------------------------

==============================================
route-1: clock tree, routing and final layout
==============================================

The stitched placement (43,032 cells, 10,955 scan flops, ten SRAMs, 93 pads)
was taken through the clock tree, global and detailed routing, fill cells and
the GDS with ``make final`` on a checkout whose flow includes flow/route.mk,
with 8 threads. Timing is read with extracted parasitics and 5% derates. Two
runs from the same stitched database gave byte-identical routed and final DEF
files.

1. Stages
=========

Each stage saves its database and DEF in its own folder. Its run time on 8
threads is given in this table.

=========  ================================================  ==========
Stage      Work                                              Time (s)
=========  ================================================  ==========
cts        trunk, trees, repair on placement                 75
route      global route, repair, antennas, detailed route,   109
           repair on extracted routes, second detailed
           route
final      fill cells, checks, views, extraction, GDS merge  300-400
           with seal ring and metal fill
=========  ================================================  ==========

The final stage spends most of its time in the kit's metal fill, whose time
varied with the load of the machine.

The flow's own session times the mission mode and shift at both corners,
with the exceptions of sections 4.5 and 4.6, on placement estimates up to the
tree's repair, global routes next and extracted routes at the end. Its worst
figures after each step are given in this table. The worst hold is the event
port at fast throughout.

=================================  ==========  ==========  ==========
Step                               WNS (ns)    TNS (ns)    Hold (ns)
=================================  ==========  ==========  ==========
tree built, before repair          -0.14       -0.16       -3.81
tree, after repair                 0.00        0.00        -0.81
global routes, before repair       -0.01       -0.01       -0.86
global routes, after repair        -0.11       -0.11       -0.46
extracted, before repair           -0.38       -5.54       -0.40
extracted, after repair            -0.03       -0.03       -0.43
=================================  ==========  ==========  ==========

2. Clock tree
=============

The core clock runs from the southwest pad through eight sg13g2_buf_16 trunk
buffers, 300 um apart, east through the south channel and north up the spine
to a root at (1596, 1481), the centroid of its 9,885 register and SRAM clock
pins. The five unit clock gates start in a row just above the root, and the
tree builder moves each towards its own sinks (section 4.8). Leaf clusters
hold 8 sinks at most. The ADC and ring test muxes stand right inside
the core in front of their clock pads and are the roots of those domains.

The clock figures below were measured by scripts/clock_report.tcl on the
final layout, without on-chip variation, from the clock pad's own pin to each
register and SRAM clock pin at its active edge.

==================  ======  =================  ===========  ==========
Clock               Mode    Corner             Insertion    Skew (ns)
                                               (ns)
==================  ======  =================  ===========  ==========
clk_core            func    slow               2.51-2.84    0.33
clk_core            func    fast               1.07-1.25    0.18
clk_core            scan    slow               1.64-4.84    3.20
clk_core            scan    fast               0.71-2.11    1.40
adc capture, rise   func    slow               1.49-1.63    0.14
adc capture, rise   func    fast               0.65-0.70    0.05
adc capture, fall   func    slow               3.49-3.58    0.09
adc capture, fall   func    fast               1.48-1.53    0.05
ring_clk            func    slow               1.10-1.12    0.01
ring_clk            func    fast               0.48-0.49    0.01
==================  ======  =================  ===========  ==========

The bist mode gives the func figures. In scan mode the core clock reaches the
ADC and ring domains through their muxes, so its skew spans three trees, which
the lockup latches of the chains cover. The worst slew at any pin of the clock
network is 0.245 ns at slow and 0.110 ns at fast. The constraints set no
clock-path slew limit, so no slew limit is checked.

The core clock meets its insertion (3.5 ns) and skew (0.6 ns) limits. The ADC
capture registers stay within 0.08 ns of their mean on each edge, but miss
the 1.3 ns insertion limit on both edges (section 4.4).

3. Routing and final layout
===========================

The routing and layout results of the final run are given in this table.

===========================================  ============================
Item                                         Result
===========================================  ============================
Global route, edges over adjusted capacity   1,723 (all within the real
                                             capacity)
Detailed route, first pass                   2,232 violations to 0 in ten
                                             iterations
Detailed route after extracted repair        642 to 0
Router check on the final layout             0 violations
Antenna check                                0 violations (5 diodes, 164
                                             metal jumpers)
Fill cells                                   180,854, sg13g2_fill_1 to 8
GDS merge                                    kit cells, pads, bond pads
                                             and both SRAMs, seal ring,
                                             metal and top-metal fill
TopMetal2 spacing (scripts/tm2_spacing.py)   0 violations, 220 wide parts
Utilization after repair                     45.5%
===========================================  ============================

The GDS carries no Activ or poly fill, since the kit's fill for those layers
does not finish on a die of this size. Density was not checked.

4. Runs that decided something
==============================

4.1 Tree from the pad, ADC domain balanced to the core clock
-------------------------------------------------------------

The first tree was built by the tree builder alone from the three clock
ports. It balanced the whole chip as one tree, because the test inputs of the
ADC and ring muxes sit on the core clock. The CTS report read::

    Clock net "clk_core" has 10976 sinks.
    Latency 2302.0 - 3253.3 ps, skew 951.3 ps

The ADC capture registers then waited for the core clock's 2.0 to 2.65 ns at
slow. The test inputs are now taken off the core clock while the trees are
built and put back afterwards, the ADC mux on the root and the ring mux on the
trunk buffer nearest to it. Without a trunk the builder placed its root at
the pad, and its skew was as above. The hand-placed trunk and the root at the
sink centroid gave a tree with 0.11 ns of skew in the builder's own estimate.

The figures below are the tree builder's own estimates and the latency
report on placement, at slow, before the chains were stitched.

=================================  ==============  ==============
Figure at slow                     Before          After
=================================  ==============  ==============
clk_core latency (builder)         2.30-3.25 ns    2.93-3.04 ns
clk_core skew (builder)            0.95 ns         0.11 ns
ADC domain latency, rising edge    2.01-2.65 ns    1.82-2.25 ns
=================================  ==============  ==============

Both include the board driver's delay into the pad, which the clock report
leaves out.

4.2 Separate builds per net, and other ADC trees
-------------------------------------------------

Three ways to shorten the ADC tree were tried at placement and dropped. Trees
built net by net (``-clk_nets``) were not balanced against each other and left
nets behind gates unbuffered (6.2 ns slew at a register). Ignoring the delay
behind gates cut the ADC capture insertion from 1.8 to 1.5 ns but raised the
core skew to 1.85 ns. Moving the word register and FIFO write side behind a
buffer of their own, with a second build for them, left the FIFO entry gates
with 97 unbuffered loads (4.4 ns slew). The tree builder's own ADC tree was
kept.

4.3 Extraction of the pad nets
------------------------------

The first routed layout met setup and hold on global routes, but with
extracted parasitics the ADC capture window failed at slow (hold -0.299 ns on
low_half, setup -0.053 ns on high_half). Extraction gives every pad's port net
about 1.6 pF of pad and bond pad metal, which placement and global routes do
not see::

    Net adc_dclk  Wire capacitance: 1.6209  Total capacitance: 1.8156-1.8649

The board driver (sg13g2_buf_4) then gives the pad a 2.3 ns edge, and the
input pad's falling delay grows from 0.74 to 2.16 ns. A second repair on the
extracted routes, followed by routing of the touched nets alone, fixed both.

=========================  ==========  ==========
Func mode                  Before      After
=========================  ==========  ==========
ADC hold at slow (ns)      -0.299      +0.28
ADC setup at slow (ns)     -0.053      met
=========================  ==========  ==========

4.4 ADC capture insertion
-------------------------

The capture registers are spread along the whole north and east edges, up to
2 mm from the adc_dclk pad, and their tree is balanced with the FIFO write
side behind its eight entry gates. The rising-edge registers reach 1.63 ns at
slow against the 1.3 ns limit. The falling-edge registers carry the pad's
falling delay, 2.16 ns at slow with the extracted pad net, so their limit
cannot be met by any tree. The capture window itself is met at both corners.

4.5 Scan data pins in mission mode
----------------------------------

From the stitched placement on, repair in func mode chased the paths from the
scan inputs (adc_data pads, 8 ns input delay) to the chain heads' SCD pins,
which cannot be met (-5.5 ns). With these paths setting the worst slack, hold
repair took setup slack from the event port, since the worst setup slack did
not get worse.

=========================  ==========  ==========
Func, extracted, slow      Before      After
=========================  ==========  ==========
evt_data setup (ns)        -2.07       -0.03
evt_data hold at fast (ns) +0.01       -0.43
=========================  ==========  ==========

The flow now leaves paths into SCD out of the mission mode in its own
session, with the reason in the script. The committed constraints still time
them, so sign-off reports them (section 5).

4.6 Shift mode in repair
------------------------

Repair was first run in func mode only, which left 14 shift paths from the
scan inputs to the chain heads up to -1.68 ns short of hold at slow. Adding
the scan constraints as a second mode, at both corners, added 907 hold cells
on functional data pins, because the scan constraints also time the D pins
and the reset against the tester's inputs, and the extracted setup fell to
-2.62 ns in func mode. In the flow's shift mode the D pins of the scan flops
and rst_n are now left out, since shift uses only the scan pins with rst_n
held high. All SCD shift paths then met hold at both corners, and the func
figures returned to those of 4.5.

4.7 Copies of the test muxes
----------------------------

The tree builder copied the ADC mux six times while its test input was off
the core clock, so 863 registers had no clock in scan mode, which the clock
report flagged as unread clock pins. The test muxes are now held from
copying during the build, and the flow stops if any clock mux is left without
its test input.

4.8 Unit gates held at the root
-------------------------------

A run with the five unit gates held in place above the root, instead of
letting the tree builder move them towards their sinks, gave much the same
tree but left the extracted repair short on two interfaces. The figures are
from single-corner timing at slow with the committed constraints.

==================================  ==============  ==============
Figure at slow                      Gates moved     Gates held
==================================  ==============  ==============
clk_core insertion                  2.51-2.84 ns    2.39-2.76 ns
clk_core skew                       0.33 ns         0.38 ns
ADC capture setup, worst            met             -0.292 ns
evt_data setup, worst               -0.026 ns       -0.231 ns
==================================  ==============  ==============

The gates are left to the tree builder.

4.9 TopMetal2 check on a bad input
-----------------------------------

The TopMetal2 check was first written as a separation check from the wide
parts to all TopMetal2. It passed a test layout with two 10 um lines 4 um
apart over 100 um, because the wide parts overlap the shapes that they are
measured against. It now takes every space under 5 um with a parallel run over
50 um and keeps those that touch a wide part. The test layouts gave these
results.

====================================================  ==========  ==========
Test layout                                           Violations  Exit
====================================================  ==========  ==========
two 10 um lines, 4 um apart, 100 um run               1           1
U shape of 10 um lines, 4 um notch, 95 um run         1           1
two 10 um lines, 5 um apart, 100 um run               0           0
two 10 um lines, 4 um apart, 40 um run                0           0
two 4 um lines, 3 um apart, 100 um run                0           0
====================================================  ==========  ==========

5. Sign-off groups and open items
=================================

The sign-off command was run on the final DEF for the groups slack,
electrical, clocks, antenna and routing, each in a folder of its own. Its
results are given in this table.

==============================  ======  ======================================
Item                            Result  Figure and place
==============================  ======  ======================================
clocks                          pass    27 of 27 items
antenna                         pass    0 violations
routing, router check           pass    0 markers, no opens or shorts
routing, top layer              fail    75 port pins on TopMetal2 at the bond
                                        pads, from the floorplan
electrical, fanout              pass    8 at most, clock nets included
electrical, slew and load       fail    18 output pads at the 10 pF board
                                        load, in every mode and corner
setup, func and bist            fail    -5.91 ns at slow, 15 endpoints, all
                                        scan inputs into SCD pins
hold, func and bist             fail    -0.045 ns at slow, one chain head
                                        SCD pin
output hold, func and bist      fail    -0.359 ns at fast, evt_data, 16 of 17
removal, scan                   fail    -0.265 ns at slow, rst_n, 4 endpoints
hold, scan                      fail    -1.69 ns at slow (90 endpoints) to
                                        -0.25 ns at fast (142), all D pins
==============================  ======  ======================================

Apart from the event port, the output pads and the port pins, every miss
comes from paths that the flow leaves out of one mode (sections 4.5 and 4.6)
and that the committed constraints still time: scan data pins with scan_en held at 0, and functional data pins
and the reset in shift mode. The event port's hold check against the
coincident evt_clk edge needs about 1.1 ns of delay at fast, which costs
about 2.4 ns at slow, where setup has none to spare. The ADC capture
insertion misses its 1.3 ns limit on both edges (section 4.4).

The hold margin of 0.1 ns applies to every end, so 1,391 of the 2,960 hold
cells drive shift paths into SCD pins, where far less would do. DRC
and LVS of the GDS, density, IR drop and power were not run for this record.
