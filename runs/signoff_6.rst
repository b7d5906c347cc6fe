..
   ----------------------------------------------------------------------------
   signoff_6.rst  Release 1.4 sign-off of the routed chip
   ----------------------------------------------------------------------------

=============================================
signoff-6: release 1.4 sign-off of the chip
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit cbc2e8f, release 1.4, with the locked limits beside it, from
14:30 UTC. It built the chip from synthesis to the filled GDS and the DEF with its
fill, ran ``signoff run signoff/askim.toml`` whole (71 minutes, most of them the
DRC deck with its extra and density rules), then the own checks, sign-off's timing
checks on the grounded-fill copy (``make timing_fill``), the views and their
read-back, in 97 minutes in all. The figures were recorded in runs/signoff.csv.

The final DEF has the md5 of trees-2's last trial (7244f0ac...), built there at 5
threads and in the work tree at 8, so the figures of trees-2 section 7 are this
run's. The DEF that sign-off read adds the fill rectangles of the GDS as FILLS.

The verdict was SIGNOFF OPEN, with 28 checks passed and the routing check open on
its ``tool:`` row. Levels, faults, frozen and rebuilt had nothing to judge, and
record wrote 19 figures without a comparison. Every own check passed.

1. Sign-off checks
==================

The checks and their results are given in this table. Sign-off's extraction passes
over the DEF's fill (fill-2), so the figures of this run are those of the layout
without fill. The figures with the fill taken as grounded metal follow in the next
table.

=====================================================  ======  ==============================================
Checks                                                 Result  Figures or items
=====================================================  ======  ==============================================
lock, design, size, goals                              pass    42,975 cells (40,955 logic), 16.627 M
                                                               events/s, 0 lost, die 7,896,100 um2
bench, coverage, mutants                               pass    lines 99.6%, branches 98.8%, mutants 29 of 30
                                                               and 18 of 20
gatesim                                                pass    24 runs on both netlists
equiv, rtl, structure, crossings                       pass    10,762 of 10,762 registers proved equal
slack, corners, clocks, constrained, exceptions, sdc   pass    setup +0.711 ns (slow), hold +0.125 ns (fast)
electrical                                             pass    no slew, load or fanout over its limit
parasitics, placement, macros, grid, antenna           pass    utilization 46.1% of the core, 0 antenna
                                                               nets
power, ir                                              pass    13.99 mW (workload), drop 0.055% (0.66 mV)
drc                                                    pass    0 markers of 863 rules, density included; the
                                                               GDS holds every shape of the DEF, fill too
lvs                                                    pass    25 of 25
routing                                                open    top_layer: 75 bond pad ports on TopMetal2
=====================================================  ======  ==============================================

The routing check noted that nets with a non-default rule were held to the LEF's
spacing, not to the rule's; the router routed them at the rule's double spacing.
``make timing_fill`` ran sign-off's timing groups on the copy of the DEF whose fill
is the wiring of a ground net (``build/signoff/fill_ground``), and they passed.
Its worst slack of each mode and corner is given in this table (ns), and it equals
trees-2's last trial.

=======  ============  ============  ============  ============  ============  ============
Mode     Setup slow    Setup typ     Setup fast    Hold slow     Hold typ      Hold fast
=======  ============  ============  ============  ============  ============  ============
func     +0.571        +1.161        +1.406        +0.408        +0.233        +0.138
scan     +15.802       +15.440       +15.254       +0.408        +0.230        +0.117
capture  +15.802       +15.440       +15.254       +0.363        +0.233        +0.138
bist     +0.571        +1.161        +1.406        +0.408        +0.233        +0.138
=======  ============  ============  ============  ============  ============  ============

The worst setup path is the buffer control's write data into an event buffer
(``write_data[31]`` to ``u_buffer[7]``'s A_DIN[31]); the ring read-back now keeps
+0.769 ns. The report read::

    pass setup/func/slow_1p08V_125C: 0.57135 ns (at least 0), u_core.u_buffer_ctrl.write_data[31]$_DFF_PN0_/Q to u_core.u_buffer_ctrl.u_buffer[7].u_macro/A_DIN[31]
    pass hold/scan/fast_1p32V_m40C: 0.11737 ns (at least 0), u_core.g_channel[4].u_channel.g_queue[1].value[50]$_DFF_PN0_/Q to u_core.u_reset_ctrl.u_datapath_sync.held$_DFF_PN0_/SCD
    pass port_skew/func/slow_1p08V_125C/adc_dclk: 0.50992 ns (at most 0.6), ... 0 of 96 port registers over

2. Own checks
=============

The project's own checks on the final netlist of this run gave the results in this
table.

===================  ==================================================  ======
Check                Result                                              Status
===================  ==================================================  ======
Scan shift           16 chains of 672 or 673 flops                       pass
Scan capture         10,760 of 10,760 flops equal to the RTL             pass
Floorplan            utilization 43.7%, chains, layers, regions          pass
Timing with fill     sign-off's 8 timing checks on the grounded copy     pass
Clock report         clk_core 2.495 to 2.880 ns, 0.385 ns skew (slow);   pass
                     ADC capture 1.352 to 1.379 ns rising, 1.224 to
                     1.265 ns falling, sign-off's parasitics with
                     grounded fill
TopMetal2 spacing    0 violations in 29,966 shapes                       pass
Fill compare         1,719,040 rectangles, XOR 0 on every layer          pass
Unknown outputs      0 unknown samples on RTL and netlist                pass
Power                full 18.98 mW, idle 2.71 mW (14.3%), partial        pass
                     10.37 mW (54.6%), with grounded fill
SRAM idle            no enable in the idle run                           pass
BIST on netlist      passing run and stuck-cell runs as expected         pass
Gate runs            25 of 25 bench runs pass on the final netlist       pass
Views                14 views written in 37 s, pad nets 0.026 pF at      pass
                     most
View read-back       15 figures at three corners, the least 0.611 ns     pass
                     (ADC falling hold, slow)
===================  ==================================================  ======

The power lines were::

    workload      56.6us  18.983mW  0.440mW 30.207mW    100.0%  100.0%          PASS
    idle          37.4us   2.708mW  0.002mW  9.604mW    100.0%   14.3%     15%  PASS
    partial       25.0us  10.369mW  0.143mW 23.306mW    100.0%   54.6%     55%  PASS

3. Before and after
===================

The main figures of signoff-5 and signoff-6 are compared in this table, each with
the fill taken as grounded metal and, for signoff-6's trees, sign-off's parasitics;
signoff-5's clock figures are the nominal ones its report read, and in brackets
those of sign-off's parasitics (trees-2).

==============================  ====================  ====================
Figure                          signoff-5             signoff-6
==============================  ====================  ====================
Verdict                         OPEN                  OPEN
Failed or open checks           1 (tool), the clock   1 (tool)
                                report
Cells after synthesis           42,975                42,975
Cells placed                    59,851                61,380
Setup and hold (ns)             +0.045, +0.128        +0.571, +0.117
clk_core tree, slow (ns)        3.35, 0.57            2.880, 0.385
                                (3.485, 0.637)
ADC capture tree, slow (ns)     1.453 and 1.16        1.379 and 1.265
                                (1.483 and 1.194)
ADC port skew, slow (ns)        0.585                 0.510
ADC window, least (ns)          0.37 (a bound)        0.450
Static drop, VDD and VSS        0.057%, 0.054%        0.049%, 0.055%
Full-load cell power (mW)       18.10                 18.98
Idle and partial ratio          14.7%, 54.6%          14.3%, 54.6%
Mutants, all and control        29/30, 18/20          29/30, 18/20
==============================  ====================  ====================

The 1,529 more placed cells are hold buffers of the route stage's repair on
extracted wires (0.14 ns of margin) and the slew repair on global routes (379
buffers), trees-2 section 6. The static drop is of the layout without fill.

4. Not checked
==============

These were not run: floating fill in any extraction that sign-off runs, so the
figures with fill are the grounded bound; sign-off's own power and drop with the
fill, which are of the layout without it; the noisy power runs inside this run
(power-noise-5 was run on the work tree); glitch power and other seeds;
metastability; a scan test of the lane state; any timing model reader other than
OpenSTA; the scan and bist modes as timing models; the bond pad's own metal (about
0.1 pF on each pad net) in the SPEF or the models; the ADC window check (``make
adc_window``, added after the release commit, was run on the work tree's
identical layout); and the flow's timing with the standard-cell views that
sign-off reads, an earlier revision than the kit's that the flow uses.
