..
   ----------------------------------------------------------------------------
   power.rst  First workload power and netlist checks
   ----------------------------------------------------------------------------

=============================================================
power-1: workload power, unknown outputs, SRAM idle and BIST
=============================================================

The project's own checks were run with ``make -f Makefile -f flow/checks.mk
own_checks`` on commit 565c4ba (RTL, testbench and model), against the latest
netlist, which is the final netlist of route-1 with its extracted SPEF. Every
testbench run used the simulator of tools/ in four states, starting from
unknown values, with the kit's Liberty functions for the cells and the kit's
behavioral SRAM models (FUNCTIONAL). Power is read at the typical corner
(1.20 V, 25 C) with the functional constraints and their 10 pF output loads.

1. Method
=========

Each workload runs twice with seed 1. The first run gives the testbench's
verdict and its load window (FIGURE load_start_ns and load_end_ns). The second
run repeats it, dumps every net and pin of the chip over that window only, and
ends there. The dump is read into OpenROAD with the layout and its
parasitics, and standard-cell power is the sum of the sequential,
combinational and clock groups, so SRAMs and pads are left out of the ratios.
The check fails when fewer than 95% of the pins take their activity from the
dump, when the simulated core clock is more than 1% off its constraint, when
the two runs disagree on the window, or when a ratio misses its target.

2. Results
==========

The three workloads gave the figures in this table (route-1, extracted
parasitics).

==========  ==========  ===========  ========  ========  =========  =======  ======
Workload    Window      Cells (mW)   SRAMs     Pads      Annotated  Ratio    Target
==========  ==========  ===========  ========  ========  =========  =======  ======
Full load   56.6 us     32.61        0.44      30.05     100.0%     100%
Idle        37.4 us     12.66        0.002     9.54      100.0%     38.8%    15%
Partial     25.0 us     22.74        0.14      23.18     100.0%     69.7%    55%
==========  ==========  ===========  ========  ========  =========  =======  ======

Both ratios miss. The same check on the stitched netlist, with wires estimated
from placement and no clock tree, gave the figures in this table.

==========  ==================  ================
Workload    Stitched (mW)       route-1 (mW)
==========  ==================  ================
Full load   18.43               32.61
Idle        8.40 (45.6%)        12.66 (38.8%)
Partial     13.22 (71.8%)       22.74 (69.7%)
==========  ==================  ================

The clock tree and the extracted wires add 14 mW at full load and 4 mW in
idle, which lowers the idle ratio but leaves it at two and a half times its
target. The groups of route-1 are given in this table.

==========  ================  ==================  ===========
Workload    Sequential (mW)   Combinational (mW)  Clock (mW)
==========  ================  ==================  ===========
Full load   19.45             3.44                9.71
Idle        6.49              1.05                5.13
Partial     13.22             1.98                7.54
==========  ================  ==================  ===========

3. Cause of the idle figure
===========================

Idle power is mostly the clock pins of flip-flops that are clocked although
they hold their value. The clock toggles per flop in the idle dump show two
groups:

- About 260 enable flops run on the free-running core clock at 133 MHz:
  issue_event in the arbiter (70), held_event, remaining and evt_data in the
  output unit (128), delivered in the sample FIFO (32) and read_data in the
  ring interface (32). They are synthesized as enable flops (DFFE), not behind
  a clock gate.
- Every channel clocks about 150 front-end flops on each of the 50 M samples
  per second, among them in_time (32), base (20), past_rearm and past_trigger
  (15 each), restored_last and step_delayed (13 each), in_sample (12) and
  holdoff_count (9), besides its 16 pre-trigger gates. With no pulses, base
  and holdoff_count do not change and in_time only repeats the FIFO's
  timestamp.

Gating the free-running banks and holding the channel registers that cannot
change in idle are the first candidates. No change was made here, because the
RTL is outside this record. Partial load is high for the same reason, since
four disabled channels still clock their front ends.

4. Other checks
===============

The other checks gave the results in this table.

==================  ======================================  ==========================================
Check               RTL                                     route-1 netlist
==================  ======================================  ==========================================
Unknown outputs     pass, 0 unknown samples, 58 words       pass, 0 unknown samples, 58 words
SRAM idle           pass, no enable in the whole run        pass, no enable in the whole run
BIST run            BENCH PASS, 629 events                  BENCH PASS, 629 events
==================  ======================================  ==========================================

The unknown-value check samples evt_data, evt_clk and ring_dout at the pads and
A_CLK, A_MEN, A_WEN, A_REN, A_BIST_EN and A_BIST_MEN of every SRAM at each
falling core clock edge from reset release on, through an ID read, BIST of all
ten SRAMs and 15 us of events on two channels. The SRAM idle check judges the
idle run from the start of its load window and found no enable in the run at
all.

5. Seeded failures
==================

Every check was seen to fail on a bad input, as this table gives.

=============  =================================================  =====================================================
Check          Bad input                                          Result
=============  =================================================  =====================================================
Unknown        ``XCHECK_INJECT=1``: data of one ring frame        FAIL: RTL 426 unknown pad samples (ring_dout),
outputs        unknown                                            netlist 3,536 at the pads and 35,458 at SRAM pins
SRAM idle      ``SRAM_FORCE_NS=250000``: A_MEN of buffer 0        FAIL: 1 enable interval after configuration,
               forced on for 100 ns                               250000 to 250100 ns
Power          idle read from the full-load dump                  FAIL: idle ratio 100%
Power          idle dump read under a wrong scope                 FAIL: 0 of 213,164 pins annotated
BIST netlist   log cut 30 lines before its end                    FAIL: no BENCH line
=============  =================================================  =====================================================

6. Run time
===========

The whole own_checks target took between 3 min 19 s and 4 min 14 s on 4
threads in three runs. Reading the layout for power takes most of it, as this
table of the slowest run gives.

==================================  ==========
Step                                Time (s)
==================================  ==========
Unknown outputs, RTL and netlist    6
Full load, both runs                33
Idle, both runs                     15
Partial, both runs                  27
BIST run                            11
Power reads (three)                 158
==================================  ==========

The dumps take 368 MB (full load), 89 MB (idle) and 116 MB (partial).

7. Findings and what was not checked
====================================

The scan stage names 494 tie cells exactly like the nets that they drive
(scan_tie_N). Verilog forbids this, and Verilator refuses the netlist. The
simulator of tools/ accepts it, and the SPEF reader gives over 1,000 warnings on
the nodes of those nets, which are static and carry no power. With the cells
renamed, the idle run of the stitched netlist passed in Verilator as well.

The simulation has no delays, so glitches are not counted. SRAM power rests on
the typical Liberty views of the kit and is an estimate. Only seed 1 was run.
