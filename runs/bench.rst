..
   ----------------------------------------------------------------------------
   bench.rst  Testbench, coverage and mutant results
   ----------------------------------------------------------------------------

=====================================
bench-1: testbench, coverage, mutants
=====================================

The twelve runs of the top-level testbench were run through sign-off
(``signoff run signoff/askim.toml --only lock,design,bench,coverage,mutants``)
on a clean clone of commit e92dfdc, with TAIL_DEPTH 1. Every event that
leaves the port is compared with the reference model.

1. Results
==========

The checks gave the results in this table.

==========  ======================================================  ========
Check       Result                                                  Verdict
==========  ======================================================  ========
bench       12 of 12 runs pass, 26.7 s of simulation together       pass
coverage    at least 90% of lines and branches                      pass
mutants     26 of 30 over all modules, 18 of 20 in control logic    pass
==========  ======================================================  ========

The workload run prints the figures of the specification's throughput goals.

=====================  ==========  =========
Figure                 Measured    Goal
=====================  ==========  =========
event_rate_meps        16.627      16.6
lost_events            0           0
=====================  ==========  =========

2. Mutants that survive
=======================

The first draw caught 22 of 30. Directed checks were then added to the
pileup run (trigger block at exact timestamps after a datapath reset release,
a negative re-arm level on every channel, probes at the re-arm level, a
one-sample window) and to the resets run (ring and ADC domain on clk_core in
test mode), which caught six more. The six that survive, and why no port
test reaches them, are listed in this table.

========  ================================================  ====================================================
Mutant    Change                                            Reason it survives
========  ================================================  ====================================================
all-6     output unit loads its held event on every cycle   a buffer's read data changes only on its own reads
all-7     collar 5 fail flag never cleared                  needs an SRAM fault, which the ports cannot inject
all-17    collar 4 BIST write enable stuck high             a BIST read writes the expected value, needs a fault
all-18    datapath reset released one cycle early           needs a cycle-exact reference for the release
ctl-96    integrator clocked on restart steps               the integral is reloaded at every window start
ctl-100   BIST clear inverted at start                      needs a failing BIST first, so an SRAM fault
========  ================================================  ====================================================

3. Not checked by the bench
===========================

Scan shift and capture on the netlist, BIST failure detection, channel queue
overflow (the model has no queue timing, so the runs avoid it), the LOST_COUNT
saturation, the timestamp wrap and pad timing are not checked by these runs.
Scan shift is checked on the stitched netlist by the scan shift simulation
(stitch-1).
