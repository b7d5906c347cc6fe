..
   ----------------------------------------------------------------------------
   eco_b.rst  Revision B by functional ECO on the release 1.4 database
   ----------------------------------------------------------------------------

=======================================================
eco-b: revision B by functional ECO on release 1.4
=======================================================

Revision B adds pile-up rejection with a reject count per channel (Askim-DPP
Specification, section 14) to the routed database of release 1.4 (commit cbc2e8f,
signoff-6). The RTL, model and testbench changes are the patches of ``eco/``, which
``make eco_b_src`` applies to a copy in ``build/askim_b/src``. Revision A's files
are unchanged, and ``signoff lock`` passes. The base rebuilds exactly: a clean
checkout of commit c1de681 built release 1.4's final DEF again with the same md5
(7244f0ac) in 6 minutes at 8 threads.

The ECO has three stages, each a make target on the stage before it:

=================  ==============================================================
Target             Content
=================  ==============================================================
eco_b_netlist      synthesis of the patched RTL with release 1.4's settings, and
                   the netlist patch against the routed netlist
eco_b              the patch on the routed database with every start cell fixed:
                   the reject unit placed in its region, the unit's clock gate at
                   the root and its tree, the strobes in their bands, reset and
                   scan-enable buffers, scan, a repair on the placement,
                   incremental routing, then the views (no timing repair)
eco_b_repair       repair of the changed paths on sign-off's parasitics of the
                   grounded-fill copy, with the Liberty that sign-off reads
=================  ==============================================================

``make final_b`` then finishes the database as revision A's final stage does
(sealed GDS, fill, fill in the DEF, grounded-fill copy), and ``make signoff_b``
and ``make own_checks_b`` run sign-off at level askim-b and every own check on it.

1. The Change and its Cones
===========================

The netlist patch compares the next-state function of every endpoint (register
inputs, clock gate enables, SRAM inputs and ports) of the revision B synthesis
with the routed netlist's, by random simulation and then an exact check of every
endpoint that the change can reach. An endpoint whose function differs gets its
cone copied from the revision B netlist, or a last-stage term where one is proved
equal, and the gates that drive nothing afterwards are swept. Equivalence of the
patched netlist with the revision B RTL (``make eco_b_equiv``) is the proof, and it
fails on a bad patch: with one endpoint connection dropped it stopped with
"candidate-undriven-net ... has no source and is compared" (exit 3), and with one
connection swapped it ended undecided after 12.5 minutes, which fails too.

The endpoints of the final patch (RTL of commit 5f40bf8) are listed in this
table.

=====================================================  =========  ==========================
Endpoints                                              Count      Patch
=====================================================  =========  ==========================
buffer bank pointers, address, flags, SRAM enables     264        cone, 31 by last stage
buffer read arbitration (read_waiting, read_issued)    2          cone
buffer unit clock gate enable                          1          cone
ring interface response register, bits 15:0            16         cone
new unit u_reject_regs (158 flops)                     158        new
reject strobes u_buffer_ctrl.reject (8 flops)          8          new
reject unit clock gate u_reject_gate                   1          new
=====================================================  =========  ==========================

The patch adds 2,002 cells (1,835 gates and ties, 166 flops and the clock gate),
sweeps 905 and touches 3,378 nets of the database.

2. First Two Plans
==================

Seven layouts of four patches were made with the first two plans. Their figures are in this table, and none
of them meets setup yet. Sign-off's setup and hold are those of ``make timing_fill_b``, with max RC
at slow and min RC at fast and the fill taken as grounded metal.

==========  ===========================  ==========  ========  =============  ============
Run         Patch                        Added       Removed   Setup (ns)     Hold (ns)
==========  ===========================  ==========  ========  =============  ============
eco-b-1     cones of a touched set       2,979       2,251     -1.010         +0.058
eco-b-2     functional endpoints         2,777       1,557     not reached    not reached
eco-b-3     registered ring fields       2,002       912       -4.202 (flow)  -0.009 (flow)
eco-b-4     reject out of the carry      2,990       895       -1.724         +0.105
eco-b-5     repair kept in its band      n/a         895       -0.091         +0.109
eco-b-6     far new loads behind taps    n/a         895       -0.554         +0.110
eco-b-7     eco-b-6 and eco_b_repair     14 more     895       -0.395         +0.115
==========  ===========================  ==========  ========  =============  ============

eco-b-1 copied the cones of every endpoint in the units that the change touches,
including the whole configuration read multiplexer (775 a22oi cells), because the
RTL joined the new read data there. The new flops were spread over 22 leaves of
the buffer unit's tree, up to 1.77 mm from their logic. Sign-off's worst path ran
from the ring's frame register near the ring pads to a reject counter::

    setup/func/slow_1p08V_125C: -0.73621 ns, u_core.u_ring_if.frame[36]$_DFFE_PN0P_/Q
    to u_core.u_reject_regs.reject_count[15]$_DFFE_PN0P_/D; 31 of 12670 endpoints miss

(this line is from a whole sign-off run of eco-b-1 before its repair round). The
scan insertion broke chains 8, 10 and 11 and added a 17th chain head, so the shift
simulation failed from about cycle 670. Sign-off's other checks passed on that
layout, DRC (3 of 3, 87 minutes), LVS (25 of 25), equivalence, antennas, the grid,
IR drop, crossings, the clock checks, gate simulation (24 of 24) and coverage
(99.1% of lines, 97.6% of branches) among them.

eco-b-2 chose the endpoints by function and kept the configuration read
multiplexer's upper half and the write data register, but its first repair round
left 1,243 routing violations. New and repair cells now keep one free site on each
side, and the routing of the edit stage fell from about 700 violations to 44, and
to none with the later patches.

eco-b-3 answers the read-back and ring paths in the RTL (section 14.4 of the
specification): the unit takes ring writes into registers and applies them one
cycle later, and registers its read data at the core access, which joins the
configuration block's response in front of the ring interface's response register.
The configuration block is then unchanged. The worst path moved to the reject
itself, which came from the pipeline's output register and rippled through the
16-bit increment of a counter (-4.202 ns after the first repair, by the flow's
extraction)::

    u_core.u_pipeline.out_event[62]$_DFF_PN0_/CLK ... eco_b_3345/Y (sg13g2_xnor2_1)
    ... u_core.u_reject_regs.reject_count[63]$_DFFE_PN0P_/D   slack -4.202

eco-b-4 takes the increment from the count alone and lets the reject select it,
which leaves the reject two gates from the counter's flops. Its cells are placed
by a relaxation in which each new gate moves to the centroid of the cells that it
connects, with the new flops at their clock leaves and every start cell as fixed
anchors, and each counter's 16 flops and its PILEUP_REJECT bit sit on adjacent
leaves of one band between two buffer SRAMs. The edit stage added 2,021 cells
(1,817 gates, 158 flops, 26 reset and 20 scan-enable buffers) and removed 895, and
the first repair added 969 more and resized 136. No start cell moved, and no clock
cell was added. Routing took 59 s with no violation, where eco-b-1 took 905 s,
because the scattered flops of the earlier runs had pulled their logic across the
SRAM column. Sign-off read -1.72 ns inside one counter::

    u_core.u_reject_regs.reject_count[49] to reject_count[54]: about 8.1 ns of
    logic, 12 inverter pairs of the repair among it

The repair's legalization had held every cell placed before it, so resized carry
gates were pushed about 200 um into the next band, across an SRAM. In eco-b-5 it
holds only the start cells. New flop loads more than 300 um from the rest of their
net get a buffer beside the flop (58 nets). The counters then met timing (the
worst counter path +0.20 ns), and three endpoints of a revision A path missed::

    setup/func/slow_1p08V_125C: -0.09063 ns, u_core.u_ring_if.frame[36]$_DFFE_PN0P_/Q
    to u_core.u_config_regs.resp_rdata[3]$_DFFE_PN0P_/D; 3 of 12692 endpoints miss

The patch hung three loads of the new unit's address decode 590 to 880 um away on
the frame register's output, 224 fF with a slew of 1.41 ns. Hold read +0.109 ns
at fast, and one capacitance miss remained (303 fF against 300 fF on
u_core.u_buffer_ctrl.g_capture[2].value[25], a net of start cells only). The
repair round on sign-off's parasitics (``eco_b_repair``) had made setup worse in
eco-b-4 (-3.85 ns), because an upsized buffer was legalized away from its driver
while every earlier cell was held.

eco-b-6 puts the new loads of a start flop that lie more than 300 um away behind
one sg13g2_buf_4 beside the flop (34 nets, frame[36] among them). The frame path
then read +0.59 ns and the capacitance miss was gone (37 of 37 electrical items
pass), but two counters sharing a band between two SRAMs missed again, and two
release 1.4 paths into an event buffer's data pins moved just below zero::

    reject_count[64] to reject_count[68]   -0.554 ns   (func and bist, slow)
    reject_count[49] to reject_count[54]   -0.450 ns
    write_data[31] to u_buffer[7] A_DIN[31]  -0.079 ns
    12 endpoints miss, by 2.025 ns in all; hold +0.110 ns at fast

The taps took free sites in that band, and the legalizer moved 17 cells more than
12 rows. The shift simulation passes on all 16 chains with 10,918 flops, and the
capture matches on every flop, but the floorplan check finds a 17th chain head:
the scan input of g_channel[7].pretrig_write[1] comes from req_valid through six
buffers and inverters, four of them added by the first repair, and the check
follows at most six cells.

eco-b-7 is eco-b-6 after the repair round on sign-off's parasitics, whose
legalization now holds only the start cells, as the first repair's does. It added
14 cells (11 load and slew buffers, 3 hold buffers), resized 18 and rerouted 28
nets in 56 s, with no start cell moved. Before the round its timing of the changed
paths matched sign-off's within 1 ps. Sign-off then read::

    setup func and bist, slow   -0.395 ns, 7 of 12692 endpoints, 1.106 ns in all
    worst paths                 reject_count[49] to [54] -0.395 (stage -0.370),
                                reject_count[64] to [68] -0.321 (stage -0.187),
                                write_data[31] to u_buffer[7] A_DIN[31] -0.081
    hold                        +0.121 ns fast (func), +0.115 ns fast (scan)
    electrical                  37 of 37 items

The round only resizes and buffers, so it cannot shorten the carry chains of the
two counters in the crowded band, and on the rerouted nets its own extraction
reads up to 0.13 ns better than sign-off's. The shift and capture simulation pass
on the result (16 chains, 10,918 flops).

3. Third Plan
=============

The earlier plans held every new flop to a free load of an existing leaf of the
buffer unit's gated clock, and those leaves lie only in the bands between the
buffer SRAMs. The third plan (specification, sections 14.4 and 14.5) gives the
reject unit a clock gate of its own at the root, registers each buffer's reject
decision in a strobe flop in its band, and places the unit's 158 flops and the 773
gates that feed only them as one group in a region of free rows east of the
correction SRAM (x 2,060 to 2,380 um, y 640 to 880 um), next to the ring
interface. The ECO stage is a sequence of tool commands: every start cell fixed,
the region and its group, global placement, the gate put back beside its peer at
the root and held, each strobe and its decision gate at the centroid of its
buffer's start cells, detailed placement, the tree builder on the gate's net
alone, reset and scan enable fed by one buffer each at the unit, scan links,
repair of slew, fanout and setup on the placement with only new cells and changed
nets free, and incremental routing. It takes about 30 s. The first round after it
times with the flow's extraction and repairs only slew and capacitance; the only
timing repair reads sign-off's parasitics.

The plan was reviewed before these layouts were judged (design review, section
7). Five layouts were made. Timing is sign-off's, from ``make timing_fill_b``,
with max RC at slow and min RC at fast on the grounded-fill copy.

==========  ============================================  ==========  ============  ============
Run         Layout                                        Added       Setup (ns)    Hold (ns)
==========  ============================================  ==========  ============  ============
eco-b-8     gate placed before global placement           2,306       +0.356        -0.034
eco-b-9     gate held at the root                         2,315       +0.158        +0.053
eco-b-10    scan links stitched before the repair         2,333       +0.437        +0.049
eco-b-11    eco-b-10 and ``eco_b_repair``                 2,335       +0.437        +0.117
eco-b-12    strobes on leaves of flops or SRAMs only      2,337       +0.533        +0.117
==========  ============================================  ==========  ============  ============

In eco-b-8 the global placer pulled the unit's gate 380 um from the root towards
its sinks, because it was placed only afterwards. Setup met, and one scan link
from a reject strobe into a start flop missed hold in shift by 0.034 ns at fast.
eco-b-9 puts the gate beside its peer after global placement and holds it (11.3 um
away). Its tree below the gate has 33 cells, with repeaters on the 1.3 mm from the
root to the unit. Setup fell to +0.158 ns on a release 1.4 path inside channel 5::

    setup/func/slow: 0.943 ns in release 1.4, 0.158 ns in eco-b-9
    u_core.g_channel[5].u_channel.base[11]/Q (177 fF, slew 1.118 ns)
    to u_core.g_channel[5].u_channel.u_gate_base.u_cell/GATE

base[11] had been taken as the anchor of a new scan segment, and its output now
also drove 1.2 mm of wire to the first new flop in the unit. The scan links were
stitched after the repair on the placement, so that wire was never buffered.
eco-b-10 stitches them first, and the repair buffers the long hops. Setup then read
+0.437 ns, and one hold path of release 1.4 read +0.049 ns at fast::

    hold/func/fast: u_core.u_buffer_ctrl.g_buffer[2].access_enable/Q
    to u_core.u_buffer_ctrl.u_buffer[2].u_macro/A_MEN   0.193 -> 0.049 ns

The patch rebuilt access_enable's own cone and swept gates that read its output,
so the rerouted output net carries less load and the data reaches the SRAM
earlier. The net is a changed one, so ``eco_b_repair`` could pad it. Before it
acted, its timing of the five worst changed paths of each mode and corner agreed
with sign-off's within 4 ps (the worst setup path 0.600 against 0.599 ns, the worst
hold path 0.049 against 0.049 ns), and of all paths within 1 ps. It added two
hold buffers and resized one cell, with no start cell moved, and rerouted 12 nets.
eco-b-11 reads::

    setup, every mode, slow     +0.437 ns (channel 4 and 5 paths of release 1.4)
    hold, func, fast            +0.137 ns
    hold, scan, fast            +0.117 ns (a new scan link into pileup_reject[4])
    electrical                  37 of 37 items; clocks 32 of 32

Its clock report missed the core skew limit (0.717 ns against 0.6) and the aim of
0.50 ns::

    clock clk_core func slow sinks  9830  insertion  2.178 to  2.895 ns  skew  0.717 ns

The unit's 158 flops arrived at 2.51 to 2.53 ns from the clock pad's core pin,
within the other units' range, but a strobe hung on a leaf that drives the band's
clock gates came at 2.06 ns. eco-b-12 hangs each strobe only on a leaf of flops or
SRAMs with a load to spare within 200 um (the farthest is 153 um), and runs the
same repair, which again added two hold buffers and resized three cells. Its
strobes arrive at 2.59 to 2.79 ns, and it reads::

    setup, every mode, slow     +0.533 ns (write_data[31] to u_buffer[7] A_DIN[31],
                                a release 1.4 path at +0.571 ns)
    hold, func, fast            +0.137 ns
    hold, scan, fast            +0.117 ns
    clk_core, slow              2.495 to 2.907 ns, skew 0.411 ns
    clk_core, fast              1.037 to 1.251 ns, skew 0.214 ns
    ADC capture, slow           rising 1.352 to 1.379 ns, falling 1.224 to 1.265 ns
    electrical, clocks          37 of 37 and 32 of 32 items

4. Size of the Change
=====================

The bounds of ``[[goal]]`` cells_added and nets_rerouted in
``signoff/askim_b.frozen.toml`` are written by ``scripts/frozen_config.py`` from
the netlist patch and the plan, before the third plan's layouts were judged. They
are derived in this table.

===================================================  ========  ==========================================
Item                                                 Cells     Reason
===================================================  ========  ==========================================
patch of the new synthesis                           2,002     gates, ties, 166 flops and the clock gate
unit's clock tree                                    40        two cells for each of 20 leaves of 8 sinks,
                                                               repeaters from the root included
reset and scan enable                                42        one buffer at the unit and 20 fanout
                                                               buffers for each
band nets (strobes in, PILEUP_REJECT out)            128       16 nets of 2.2 mm on average, one buffer
                                                               for each 300 um
ring nets (request fields in, read data out)         68        34 nets of about 0.5 mm, two buffers each
fanout and setup repair                              459       one buffer for every four patch gates
cells_added                                          2,739     the sum
nets_rerouted                                        4,938     the 3,378 nets that the patch touches and
                                                               one for each allowed cell, and 20% more
                                                               for nets that the router moves beside them
===================================================  ========  ==========================================

The final layout's figures are given with the result (section 6).

5. Release 1.4 Paths that Lost Slack
====================================

``scripts/slack_compare.py`` lists every endpoint whose sign-off slack fell by
more than 0.1 ns from release 1.4 (signoff-6's timing run of the grounded-fill
copy) and is left with less than 1 ns, marked kept where the patch left its cone
alone. On the final layout these are the kept endpoints, with their cause:

============================================  ==================  =============  ==============================
Endpoints (kept)                              Check, mode         Release 1.4    Cause
                                                                  to eco-b-12
============================================  ==================  =============  ==============================
config_regs.resp_rdata[0], [10], [13], [17]   setup, func, slow   +1.090 to      the frame register's outputs
from ring_if.frame[34], [37]                                      +0.583 ns      now also drive the unit's
                                                                                 request registers and read
                                                                                 select 0.5 mm away
u_buffer[0], [1], [2] A_MEN from              hold, every mode    +0.818 to      the patch rebuilt the cone of
access_enable                                                     +0.616 ns      access_enable and swept gates
                                                                  (slow)         that read its output, so the
                                                                                 rerouted output is lighter
u_buffer[7] A_ADDR[0], [1] from address       hold, slow          +0.900 to      as above, for the address
                                                                  +0.773 ns      register's output
config_regs.pretrig, dp_reset, max_len_m1     hold, capture,      +1.003 to      the frame register's outputs
from ring_if.frame[38], [44]                  slow                +0.724 ns      were rerouted and their far
                                                                                 new loads buffered, so the
                                                                                 near loads see less wire
g_buffer[1].read_position[7] SCD from         hold, scan, fast    +0.312 to      the scan link shares the
access_enable of buffer 2                                         +0.201 ns      lighter output of
                                                                                 access_enable
============================================  ==================  =============  ==============================

Every one of them keeps more than the aims (setup +0.15 ns, hold +0.10 ns), so no
fix is needed beyond the repair's two hold buffers on the A_MEN path of buffer 2,
which had fallen from +0.193 to +0.049 ns at fast before the repair. The worst
setup path of eco-b-12, write_data[31] to u_buffer[7] A_DIN[31], is a release 1.4
path that lost 0.038 ns. In eco-b-7, with the new cells packed into the bands
between the buffer SRAMs, it had fallen to -0.081 ns.

Checks added with this plan
---------------------------

* The floorplan check follows a scan input through any number of buffers,
  inverters, delay cells and lockup latches. On release 1.4's stitched layout it
  reads 16 chains and passes; with one flop's scan input disconnected
  (``u_core.u_config_regs.gain[6]``) it reads "MISS scan: 17 chains found, 16
  planned" and fails. On eco-b-12 it reads 10,926 scan flops in 16 chains.
* test=reject_switch fails on a copy of the RTL that applies PILEUP_REJECT one
  cycle later ("REJECT_COUNT read 3 cycles after a switch with the event stored:
  0, expected 1") and on one that applies it one cycle earlier ("... with the
  event rejected: 18, expected 17"); test=reject_clear fails on both and on the
  previous patch, which counted in the write cycle.
* ``make reject_saturation_netlist`` runs the saturation run on the final ECO
  netlist (178 s in signoff-7); it fails on a missing netlist and on its time
  limit.
* ``eco_b_repair`` prints its timing of the five worst changed paths of every
  mode and corner beside sign-off's before it acts. On eco-b-12 in signoff-7
  the worst changed setup path read 0.584 against sign-off's 0.583 ns and the
  worst hold path 0.049 against 0.049 ns. The paths of func, bist and the fast
  corner agreed within 2 ps. In scan and capture at slow, two clock gate
  enables with about 43 ns of slack read up to 0.23 ns more than sign-off,
  because the stage reports the worst path through a changed pin and sign-off
  the worst path into the endpoint.

6. Result
=========

Revision B is released as part of release 1.5 (commit 46ebeea, signoff-7) with
the layout of eco-b-12, which the release run rebuilt from a clean checkout. The
figures of this section are signoff-7's.

==========================  ======================================================
Figure                      eco-b-12 in signoff-7
==========================  ======================================================
Verdict at level askim-b    SIGNOFF OPEN, only the routing check's ``tool:`` row
Setup, every mode, slow     +0.533 ns (write_data[31] to u_buffer[7] A_DIN[31])
Hold, fast                  +0.137 ns (func), +0.117 ns (scan)
clk_core tree, slow         2.495 to 2.907 ns, skew 0.411 ns
ADC capture, slow           1.379 ns rising, 1.265 ns falling at most
ADC port skew, slow         0.512 ns
ADC window                  least 0.450 ns (falling-edge hold, slow)
Power, rejection off        full 19.079 mW (+0.096), idle 2.716 mW (14.2%),
                            partial 10.413 mW (54.6%)
Power, rejection on         19.058 mW at full load, for information
Bench and netlist runs      17 sign-off bench items, 24 gatesim runs, 30 of 30
                            gate runs, saturation on the RTL and the netlist
Coverage, mutants           99.4% of lines, 98.6% of branches; 29 of 30 and 18
                            of 20
Scan                        16 chains of 672 to 685 flops, 10,926 flops shift
                            and capture as the RTL
DRC, LVS, equivalence       0 markers, 25 of 25, 10,928 registers proved;
                            ``make eco_b_equiv`` proves the netlist equal to the
                            revision B RTL (run on the work tree's eco-b-12)
==========================  ======================================================

Against the start, the layout adds 2,337 cells and removes 905, resizes and moves
none, and reroutes 4,232 nets, within the bounds of section 4 (2,739 and 4,938).

7. What Failed or Went Unchecked
================================

* The routing check counts the bond pads' TopMetal2 port pins as signal routing,
  as it does for revision A; the item stands on its ``tool:`` row under askim-b
  in ``signoff/pending``.
* Timing with fill is the grounded bound, as for revision A.
* The saturation run on the netlist (``make reject_saturation_netlist``) has not
  been seen to fail on a netlist with a functional fault; it was seen to fail on
  a missing netlist and on a time limit of 20 s.
* The rejection runs are timed for a tail depth K = 1; other depths were not run.
* The strobes' leaves lie up to 153 um from the strobe, and the longest new scan
  hop is 1,280 um. Both are timed by sign-off, and the shift simulation passes.
* No test pattern set exists for the new chain lengths beyond the shift and
  capture simulation.
* The power figures rest on one seed per workload, and the run with rejection on
  in every channel is for information only.
