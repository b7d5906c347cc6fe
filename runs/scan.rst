..
   ----------------------------------------------------------------------------
   scan.rst  Scan chain stitching and the shift simulation
   ----------------------------------------------------------------------------

=====================================
Scan chains: stitching and shift test
=====================================

The askim level holds 10,955 scan flip-flops (sg13g2_sdfrbpq), swapped in after
the floorplan with SCE on scan_en and SCD tied low. The stitch stage
(``flow/stitch.tcl``, ``make stitch``) reads the placed database, joins the
flops into 16 chains by location, repairs and legalizes, and writes the
stitched database, DEF and netlist with the chain list ``scan_chains.txt``.
``make scan_shift`` then shifts a pattern through every chain of the stitched
netlist. The figures below come from a full run of the flow at TAIL_DEPTH = 1
in a separate build folder. Two runs of the stage gave identical DEF, netlist
and chain list.

1. Clock trees
==============

Each flop is traced from its clock pin back to a pad. In test mode the ADC and
ring domains take clk_core through their clock muxes, so a flop's edge is
counted along the mux's test input and its tree is named by the functional
input. The trees hold the flops given in this table.

==========  =======  ========
Tree        Rising   Falling
==========  =======  ========
adc_dclk    940      48
clk_core    9,864    0
ring_clk    103      0
==========  =======  ========

The 48 falling-edge flops are the low-half capture registers of adc_capture.

2. Chains
=========

The flops of each tree are ordered along a serpentine of horizontal bands
30 um high, starting from whichever corner lies nearest the end of the
previous group. The groups follow as the falling-edge capture registers, the
rest of adc_dclk, clk_core and ring_clk, and the sequence is cut into 16
shares of 685 flops (chains 0 to 10) and 684 flops (chains 11 to 15). The
capture registers therefore head chain 0, and only chains 1 and 15 cross from
one tree to another. The band height was chosen by the total hop length on one
placement, given in this table.

===============  =====  =====  =====  =====  =====
Band (um)        20     30     40     60     80
===============  =====  =====  =====  =====  =====
Total hops (mm)  281.9  281.6  291.9  326.6  371.3
===============  =====  =====  =====  =====  =====

No chain, and no tree segment ahead of a lockup latch, ends on the first flop
of a synchronizer (the ``meta`` register of sync_cell and reset_sync). Where a
cut falls on one, the nearest other flop of the segment is moved to its end.
This placement needed no move, and an earlier one needed one.

The chains are listed in this table. A hop is the Manhattan distance between
the centres of consecutive cells, from the scan-in buffer through every flop
to the output mux.

=====  ============  ============  =====  ========================  =======  =========  ===========
Chain  Scan in       Scan out      Flops  Trees                     Lockups  Hops (mm)  Longest (um)
=====  ============  ============  =====  ========================  =======  =========  ===========
0      adc_data0[0]  evt_data[0]   685    adc_dclk                  0        21.7       3,268
1      adc_data0[1]  evt_data[1]   685    adc_dclk 303, clk_core    1        23.7       2,841
2      adc_data0[2]  evt_data[2]   685    clk_core                  0        19.4       2,678
3      adc_data0[3]  evt_data[3]   685    clk_core                  0        15.6       1,906
4      adc_data0[4]  evt_data[4]   685    clk_core                  0        15.9       1,893
5      adc_data0[5]  evt_data[5]   685    clk_core                  0        14.5       1,350
6      adc_data1[0]  evt_data[6]   685    clk_core                  0        16.3       1,942
7      adc_data1[1]  evt_data[7]   685    clk_core                  0        16.0       1,871
8      adc_data1[2]  evt_data[8]   685    clk_core                  0        16.0       2,070
9      adc_data1[3]  evt_data[9]   685    clk_core                  0        16.2       2,235
10     adc_data1[4]  evt_data[10]  685    clk_core                  0        14.6       1,338
11     adc_data1[5]  evt_data[11]  684    clk_core                  0        17.5       1,870
12     adc_data2[0]  evt_data[12]  684    clk_core                  0        16.9       2,573
13     adc_data2[1]  evt_data[13]  684    clk_core                  0        16.2       2,009
14     adc_data2[2]  evt_data[14]  684    clk_core                  0        18.6       2,086
15     adc_data2[3]  evt_data[15]  684    clk_core 581, ring_clk    1        22.7       2,964
=====  ============  ============  =====  ========================  =======  =========  ===========

In every chain the longest hop is the wire from the scan-in buffer at the north
edge or the wire to the output mux near the west edge. Between flops the
median hop is 15 to 17 um. The longest hop between flops is 1.25 mm (chain 1,
where the ADC segment ends at the north edge and the core segment starts in
the spine).

3. Lockup latches
=================

Each lockup latch is an sg13g2_dllrq_1 with RESET_B on a tie-high cell of its
own. Its D takes the last flop of the launching tree and its GATE_N that
flop's clock net, so it is open while the launching clock is low and passes
the shifted bit half a cycle after the launching edge. The two latches are
given in this table.

=============  =====  =============================================  ==========================================
Latch          Chain  After flop (launching tree)                    Before flop (capturing tree)
=============  =====  =============================================  ==========================================
scan_lockup_0  1      303, u_core.u_adc_capture.high_half[0]         304, u_core.u_output_unit.evt_data[15]
                      (adc_dclk)                                     (clk_core)
scan_lockup_1  15     581, u_core.u_pipeline.gain_high_q[9]          582, u_core.u_reset_ctrl.u_ring_sync.meta
                      (clk_core)                                     (ring_clk)
=============  =====  =============================================  ==========================================

4. Scan ports and scan enable
=============================

Each chain head takes the core net of its adc_data pad through a buffer of its
own (scan_in_buffer_0 to 15), placed at the core edge in front of the pad, so
the long wire to the chain stays off the ADC capture timing.

The RTL drives the evt_data pads with ``test_mode ? scan_out : evt_data_core``
and ties scan_out low, so synthesis reduces each mux to an sg13g2_and2 of the
output unit's bit and the inverted test_mode, two inverters ahead of the pad.
The stage finds that gate behind each pad, checks that its other input comes
from test_mode through an odd number of inverters, and replaces it with an
sg13g2_mux2_1 (scan_out_mux_0 to 15: A0 the functional bit, A1 the chain end,
S the core net of test_mode). Four test_mode inverters left without loads were
removed, and 62 tie-low cells that had served only scan data.

The scan_en tree, built by the repair after placement, has 1,971 buffers and
inverters in 20 levels and reaches 11,176 pins (10,955 flops and 221 clock
gates). The repair after stitching inserted 223 buffers on 214 nets and
resized 50 cells.

5. Shift simulation
===================

``scripts/scan_shift.py`` writes a model of every cell in the netlist from the
typical Liberty views (logic functions, flops and latches with their
asynchronous clear and preset) and a clock gate model from the pins marked in
the Liberty clock-gating group (enable latched while CLK is low, GCLK = CLK
and the latched enable). Flops and latches update with non-blocking
assignments, so no bit races through a clock tree. The SRAM outputs are held
low. The simulator runs the testbench with these settings:

* test_mode and scan_en at 1, rst_n low for 100 ns and then high, every other
  input low;
* clk_core at 50 ns, the scan inputs changing at the start of each cycle and
  the clock rising a quarter period later;
* a separate xorshift pattern for each chain, 1,370 cycles (twice the longest
  chain).

After the rising edge of cycle j, the output of a chain of L flops must show
the bit applied in cycle j - L + 1, or 0 (the reset value) before that. Every
flop thus carries the whole pattern, and the reset value of every flop is read
out. A falling-edge flop at the head of a chain keeps this latency, while one
behind a rising flop would shorten it by one. The check prints one line per
chain and exits 1 on a miss, a missing line or a failed simulation.

All 16 chains passed. The model build, simulation and check took 8 s, and the
stitch stage 4 s. The end of the report reads:

.. code-block:: text

   PASS chain 14  adc_data2[2]  evt_data[14]   684 flops 0 lockup  cycles 1370
   PASS chain 15  adc_data2[3]  evt_data[15]   684 flops 1 lockup  cycles 1370
   scan shift: 16 of 16 chains pass

6. Seeded failure
=================

To show that the test sees a broken chain, a copy of the stitched netlist was
made under the build folder in which the SCD of flop 300 of chain 7
(``u_core.g_channel[0].u_channel.g_queue[2].value[9]``) takes the Q of flop 298
instead of flop 299. Chain 7 then has 684 stages, so from cycle 684 on its
output runs one bit ahead of the expected pattern. The report read:

.. code-block:: text

   FAIL chain  7  adc_data1[1]  evt_data[7]    685 flops 0 lockup  misses 356 of 1370, first at cycle 684
   scan shift: 15 of 16 chains pass
   FAIL simulation ended with status 1

The two runs are compared in this table.

==================  ==============  ========================================  ===========
Netlist             Chains passing  Chain 7                                   Exit status
==================  ==============  ========================================  ===========
Stitched            16 of 16        PASS                                      0
Seeded (SCD moved)  15 of 16        FAIL, 356 misses from cycle 684           1
==================  ==============  ========================================  ===========

7. Shift timing at placement
============================

The stitched database was timed with the scan shift constraints (50 ns,
tester delays of 10 ns), ideal clocks and placement parasitics. The results
are given in this table.

=====================================================  ========  ==========
Path                                                   Corner    Slack (ns)
=====================================================  ========  ==========
Setup, adc_data0[0] to low_half[0] (falling edge)      slow      13.149
Setup, chain ends to evt_data                          slow      31.783
Setup through a lockup latch                           slow      23.253
Hold, worst SCD                                        fast      0.169
Hold through a lockup latch                            fast      25.187
=====================================================  ========  ==========

8. Open items
=============

* Shift hold with propagated clocks is unchecked. The hops from Q to SCD have
  0.17 ns with ideal clocks, so hold in scan mode must be repaired after the
  clock tree.
* The stitched netlist equals the RTL only with test_mode held at 0, because
  evt_data now carries the chains in test mode.
* The floorplan check counts 18 chain heads on the stitched DEF. Its trace of
  scan sources stops at the lockup latches, which have three inputs, so the
  two flops behind them are taken for heads.
* Sign-off must allow the two lockup latches.
* The hops to the scan outputs (up to 3.3 mm) follow the fixed pairing of
  chain k with evt_data[k]. One capture cycle is now simulated and compared
  with the RTL (capture-1).
