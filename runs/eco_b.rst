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
eco_b              the patch on the routed database, placement of the new cells
                   with every start cell locked, clock leaves, scan, reset and
                   scan-enable buffers, incremental routing, a first repair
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

The endpoints of the final patch are listed in this table.

=====================================================  =========  ==========================
Endpoints                                              Count      Patch
=====================================================  =========  ==========================
buffer bank pointers, address, flags, SRAM enables     255        cone, 31 by last stage
buffer read arbitration (read_waiting, read_issued)    2          cone
buffer unit clock gate enable                          1          cone
ring interface response register, bits 15:0            16         cone
new unit u_reject_regs (158 flops)                     158        new
=====================================================  =========  ==========================

2. Development Runs
===================

Seven layouts of four patches were made. Their figures are in this table, and none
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

3. Result
=========

Revision B is not released. The patches, the netlist patch and its proof, the
bench and the saturation run are complete, and the ECO stage builds a routed
layout with no DRC, no start cell moved and no clock cell added in about 2.5
minutes. Setup is not met: the best layout, eco-b-5, reads -0.091 ns at slow with
sign-off's parasitics of its grounded-fill copy, and the latest, eco-b-7, -0.395
ns, with hold +0.115 ns and no electrical miss. Its cause is the placement of the new logic in the bands between the buffer
SRAMs, where every leaf of the buffer unit's clock lies, and a first repair that
times with the flow's extraction, which reads about 0.75 ns better than sign-off
on these paths. The release run (signoff-7) has not been made. The figures of the
README remain release 1.4's.

4. What Failed or Went Unchecked
================================

* Setup at slow in func and bist (section 2), so sign-off of level askim-b has
  not been run on a current layout. The one whole run (eco-b-1, before its repair
  round) failed on setup, on mutants (a bench file of an earlier patch), on
  frozen (an older exception list) and on the goals, and passed DRC, LVS,
  equivalence and the rest.
* The repair on sign-off's parasitics (``eco_b_repair``) matches sign-off within
  5 ps on release 1.4 and within 1 ps on eco-b-6 before it acts, but it only
  resizes and buffers, and it stopped at -0.370 ns by its own timing on eco-b-7.
* The bounds of cells_added and nets_rerouted are 1.5 times the patch (2,963
  cells, 5,024 nets); eco-b-4 added 2,990 cells, so the factor has to be derived
  from the repair's share before the release.
* The floorplan check's trace depth of six cells (eco-b-6).
* Power was measured on eco-b-1 only: full load 19.535 mW, idle 13.9%, partial
  54.7%, with rejection off.
* The saturation run is not run on the ECO netlist, because the netlist runs take
  only the bench's and extra benches' runs, and sign-off's mutants do not see it.
* test=reject_switch cannot tell a one-cycle shift of the sampling point apart;
  test=reject_clear can.
