..
   ----------------------------------------------------------------------------
   trees.rst  Clock gates at their sinks and the reset trees
   ----------------------------------------------------------------------------

===========================================
trees-1: clock gates and reset distribution
===========================================

The layout trees-1 (runs/adc_tree.rst) also carries two changes to the tree
stage, flow/cts.tcl. Every clock gate is placed at the centroid of the pins
that it clocks, and every synchronized reset gets a buffer tree of its own.
The figures come from ``make tree_report`` and ``make clock_report`` on the
final layout at slow, and from the signoff-1 layout read the same way.

1. Clock gates
==============

The tree builder hangs each gate's subtree below the gate and treats the gate
as a sink of the tree above it. Before this run the five unit gates started
in a row above the root, and the gates inside the units stayed where global
placement had left them, some of them several hundred microns from their
registers. The gates are now placed bottom-up, the pre-trigger gates first,
then the channel gates and last the unit gates, each at the mean position of
its loads. A buffer counts as above the gates when any gate lies below it,
and it then runs whenever its own gates do. The core tree is compared in this
table.

=====================================  ============  ============
Core tree at slow                      signoff-1     trees-1
=====================================  ============  ============
gates in the tree                      245           245
tree buffers above a gate              155           114
tree buffers below the gates only      2,012         2,092
tree buffers with no gate              11            16
farthest gate from its registers (um)  488           589
insertion (ns)                         2.54-2.88     2.50-2.97
skew (ns)                              0.35          0.46
=====================================  ============  ============

The signoff-1 insertion is read with the pad nets as sign-off sees them
(runs/adc_tree.rst). The tree builder still moves and copies some gates after
they are placed, and a channel history gate, whose loads are its sixteen
pre-trigger gates and 51 registers some 500 um apart, ends up beside its
gates, up to 600 um from the mean of its registers. The skew stays within the
specification's 0.6 ns.

The project's power check on the final netlist of trees-1 (``make power``)
gives the figures in this table, at the typical corner.

==========  ==============================  ==============================
Workload    signoff-1 (mW, share)           trees-1 (mW, share)
==========  ==============================  ==============================
Full load   29.14                           28.96
Idle        4.54 (15.6%)                    4.48 (15.5%)
Partial     19.22 (66.0%)                   19.07 (65.9%)
==========  ==============================  ==============================

The gates at their sinks take 0.06 mW off idle and 0.15 mW off partial, far
short of the two targets (15% and 55%), which stay open.

2. Reset trees
==============

On the signoff-1 layout every synchronized reset reached its flops through
buffers that placement repair had strung as it fixed fanout and slew, and
that later repairs had extended against crosstalk. The tree stage now takes
those buffers out, clusters the reset pins by repeated halving into groups of
at most 8, and builds levels of sg13g2_buf_4, buf_8 and buf_16 up to one
root. Repeaters of sg13g2_buf_16 every 400 um carry the release from the
synchronizer in the south region to the root. The trees are held from repair,
which would otherwise string its buffers into them again. Each tree is
compared in this table, with arrivals counted from the synchronizer's output
pin.

==================  ======  ==============================  ==============================
Synchronizer        Sinks   signoff-1: buffers, depth,      trees-1: buffers, depth,
                            arrival (ns), skew (ns)         arrival (ns), skew (ns)
==================  ======  ==============================  ==============================
u_core_sync         2,035   533, 35, 0.20-5.43, 5.22        294, 5, 1.03-1.54, 0.52
u_datapath_sync     8,366   1,539, 27, 0.14-5.00, 4.86      1,495, 5, 1.01-1.49, 0.48
u_adc_sync          196     84, 31, 0.44-4.99, 4.55         40, 6, 1.01-1.16, 0.15
u_ring_sync         101     25, 10, 0.59-1.69, 1.10         20, 4, 0.63-0.69, 0.05
==================  ======  ==============================  ==============================

The two FIFO reset synchronizers drive one gate each and need no tree.
Sign-off's worst recovery slack at slow rose from 0.54 ns to 2.03 ns and
the worst removal slack at fast from 0.22 ns to 0.37 ns (``build/so_adc_before``
and ``build/so_adc2``). Neither figure now lies on a tree: the worst recovery
path starts at the rst_n pad and the worst removal path ends inside the
datapath synchronizer.

3. Checks
=========

Sign-off's groups slack, electrical and clocks (``build/so_adc2``), equiv
(``build/so_trees_equiv``) and structure, crossings and antenna
(``build/so_trees_struct``) passed on trees-1, and the workload, idle and
partial runs of the testbench passed on its final netlist. The tree report
has no limits and fails only when it cannot read a tree.

The reset trees are held from repair, so a later change that loads them more
heavily is not buffered by the flow and shows first in sign-off's electrical
check. The scan shift, LVS, DRC and the remaining sign-off groups were not run
on trees-1.
