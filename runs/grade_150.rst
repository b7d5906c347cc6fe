..
   ----------------------------------------------------------------------------
   grade_150.rst  The 150 MHz grade laid out from revision A's RTL
   ----------------------------------------------------------------------------

=========================================================
grade-150: the 150 MHz grade from revision A's RTL
=========================================================

The 150 MHz grade (level ``askim-150``, Askim-DPP Specification, section 15) is
revision A's RTL synthesized and laid out afresh for a 6.666 ns core clock, with
revision A's floorplan, pinout, grid and clock trees, spare cell clusters, and
its own route margins. ``make grade_150`` builds it in ``build/askim_150`` with
revision A's rules, repairs the routed layout on sign-off's parasitics of its
grounded-fill copy, and finishes the repaired layout in ``build/askim_150_eco``.
Every run below was made at 8 threads, and every slack is sign-off's timing of
the grounded-fill copy (``make timing_fill``) at the slow corner for setup and the
fast corner for hold.

1. Closure List
===============

closure-1 timed revision A's release layout (signoff-6, read again in signoff-7)
with the grade's constraints. Every core path lost 0.852 ns and every bounded
crossing 0.9 ns, and 185 endpoints of func and bist had less than 1.0 ns of setup
slack at 7.518 ns. They fall into nine classes, which section 15.5 of the
specification lists with the planned fix of each. The hardest are the write data
to the buffer SRAMs (-0.281 ns at the grade), buffer 0's SRAM read behind a
repeater (-0.273 ns) and the channel sample compare (-0.254 ns).

2. Layouts
==========

The layouts of the grade are given in this table. grade-1 took revision A's
settings and no spares. The later runs carry the spares (75 clusters on a
150 um grid, 750 cells).

========  ==========================================================  =========  ==========  ===========  ==========
Run       Settings                                                    Setup      Ends under  Hold (ns)    Ends under
                                                                      (ns)       +0.15 ns                 +0.10 ns
========  ==========================================================  =========  ==========  ===========  ==========
grade-1   release 1.4's, no spares                                    -0.048     28          +0.029       17
grade-2   hold margin 0.2, SRAM hold 0.2, setup kept 0.55, setup      n/a        n/a         n/a          n/a
          repair 0.25
grade-5   release 1.4's                                               -0.278     13          +0.065       18
grade-4   SRAM hold 0.16, hold margin 0.17, setup kept 0.55, setup    -0.086     6           -0.041       2
          repair 0.2
grade-3   SRAM hold 0.2, setup kept 0.55, setup repair 0.25           -0.082     5           -0.012       20
grade-3c  grade-3 repaired on sign-off's parasitics                   +0.304     0           +0.156       0
========  ==========================================================  =========  ==========  ===========  ==========

The counts are those of the func mode. grade-2 stopped in routing (section 2).

grade-1 missed setup on the ring read-back, whose worst path (frame[38] to
resp_rdata[3]) carried a hold delay cell of 0.744 ns that the route stage's hold
repair had put on a net that the read-back shares with ring-domain registers,
and a buf_2 driving 245 fF. The route stage read that path 0.39 ns better than
sign-off, so the 0.3 ns of setup that hold repair keeps in hand did not protect
it. Its hold missed the aim at the SRAM pins of buffers 0 and 3 (A_ADDR,
A_BIST_ADDR, A_MEN, A_WEN) and at flops of the buffer unit beside them.

grade-2 raised the hold margin of all ends to 0.2 ns and stopped in routing:
9,896 ends lay below that margin, mostly scan shift paths, and the hold repair
reached its limit of buffers after 5,529. The later runs keep release 1.4's hold margin (0.14 ns) and
raise only the SRAM pins' extra uncertainty.

grade-5 shows the spares alone: with release 1.4's settings the ring read-back
fell to -0.278 ns. grade-3 kept 0.55 ns of setup in hand during hold repair (the
0.39 ns gap and the 0.15 ns aim), repaired setup on extracted routes to 0.25 ns,
and gave the SRAM pins 0.2 ns of extra hold uncertainty. The read-back then met
+0.15 ns, and 5 ends stayed under it: the channel clock gate enables (run to
g_chan_gate[6], -0.082 ns) and buffer 0's capture. Hold missed at one SRAM data
pin (write_data[39] to A_DIN of buffer 2, -0.012 ns), where the hold repair could
not add delay without giving up the 0.55 ns of setup. grade-4 split the
difference and was no better. grade-3's settings are the grade's defaults in
``flow/grade.mk``.

3. Repair on Sign-off's Parasitics
==================================

``flow/eco_signoff.tcl`` reads the routed database and sign-off's SPEF files of
its grounded-fill copy (slow and fast) into every scene of the flow's modes, with
sign-off's standard-cell Liberty. Its timing before the repair equalled sign-off's
(-0.082 ns of setup, -0.012 ns of hold). It repairs setup, then hold with setup
kept in hand, legalises only new and resized cells, and reroutes the nets that
they touch. Three rounds were run on grade-3, and their results are given in this
table.

=========  ===========================================  ========  ========  =========  =======  =======
Round      Setup aim, hold aim, setup kept (ns); held   Added     Resized   Rerouted   Setup    Hold
=========  ===========================================  ========  ========  =========  =======  =======
grade-3a   0.2, 0.12, 0.2; clock nets and their cells   574       175       1,333      +0.194   +0.156
grade-3b   as 3a; also the pads' core nets, and no      463       150       1,105      +0.135   +0.156
           hold repair of paths from ports
grade-3c   0.3, 0.12, 0.3; as 3b                        465       182       1,182      +0.304   +0.156
=========  ===========================================  ========  ========  =========  =======  =======

grade-3a met both slack aims, but the ADC window check failed: the repair had put
two delay cells (0.65 ns) behind adc_data1[3]'s pad, and the setup of the ADC
capture gates fell from +0.515 to +0.258 ns (window 0.182 ns against 0.3). No
hold check of any scene of the repair's own session, nor of sign-off, asked for
that delay (the least hold from adc_data1[3] was +0.78 ns in scan at fast). The
round also held the clock nets and every cell on them, which changed nothing.
grade-3b therefore holds the pads' core nets and leaves the hold of paths from
ports to the route stage, and the ADC gates came back to +0.515 ns. Its setup
aim of 0.2 ns left the output read mux (data_channel[2] to held_event[30]) at
+0.135 ns, since the rerouted nets read 0.065 ns worse in sign-off than in the
repair's estimate. grade-3c aims at 0.3 ns and met every aim of the table with
0.154 ns of setup and 0.056 ns of hold to spare.

4. Classes After the Repair
===========================

The closure list's classes in grade-3c are given in this table (setup slack at
slow, ns). None needed the placement steps, cloning or useful skew of the plan:
the route margins and the repair closed every class by sizing and buffering.

==========================================  ==========  ==========
Class                                       Plan        grade-3c
==========================================  ==========  ==========
Write data to the buffer SRAMs              -0.281      met
Buffer SRAM read to the capture register    -0.273      met
Channel sample compare to its clock gates   -0.254      met
Channel clock gate enables                  -0.133      met
Channel queue to the arbiter                -0.131      met
Ring read-back (bound 6.6 ns)               -0.131      met
ADC capture gates                           +0.735      +0.515
Pipeline arithmetic                         +0.005      met
Output read mux                             +0.110      met
==========================================  ==========  ==========

"met" is at least +0.304 ns, the worst setup of the layout.

5. Sign-off and Own Checks of grade-3c
======================================

The whole sign-off of grade-3c (``signoff run signoff/askim_150.toml`` from the
work tree at commit 6f81a75, with ``-D layout`` at the layout, 88 minutes) and
every own check of revision A on it gave the results in this table. The run's
verdict was SIGNOFF FAIL, since the dpreset rows were added to the pending list
while it ran and the grade has no recorded row yet (the record check, which the
release run's ``--record`` answers).

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
lock, design, size, structure          pass (42,880 cells after synthesis)
equiv, rtl, crossings                  pass, with the 75 spare flops in the netlist
slack, corners, clocks, sdc            pass: setup +0.304 ns at slow, hold +0.156 ns at fast
electrical, placement, grid, power,    pass
ir, macros, antenna
routing                                open on the bond pads' TopMetal2 ports (``tool:``)
bench                                  16 of 17 runs: dpreset fails (below)
coverage, mutants                      not measured, since dpreset fails
gatesim                                22 of 24: dpreset on the synthesized and final netlists
drc, lvs                               pass: 0 DRC markers of 863 rules, LVS 25 of 25
goals                                  18.752 M events/s, 0 lost events
scan shift and capture                 16 of 16 chains, 10,760 flops equal to the RTL
floorplan check                        clean, 750 spare cells and 75 spare flops in no chain
clock report, ADC window               pass: clk_core 2.515 to 2.890 ns (skew 0.375 ns),
                                       window at least 0.443 ns
power, SRAM idle                       pass: idle 14.3%, partial 54.3% of 19.195 mW at 150 MHz,
                                       no SRAM enable in idle
BIST on the netlist, xcheck            pass at 150 MHz
views, read-back                       14 views and the spare list, read back at 6.666 ns
                                       (least slack 0.589 ns)
bench on the final netlist             24 of 25 runs: dpreset fails
TopMetal2 spacing, fill compare        pass
=====================================  ======================================================

The locked bench's dpreset run walks ten datapath resets across the event on the
port. It takes the word that each reset meets from a fixed 45 ns offset and steps
of the core period, values set for 7.518 ns. At 6.666 ns no reset falls on word 0
for any seed (seeds 9 and 13 to 23 were run: 0 resets on word 0, 2 to 3 on word 1,
4 to 5 on word 2, 1 to 2 on word 3), and the run ends on its own assertion "no
datapath reset fell on word 0" with no other error, so every event still matched
the model. The bench is locked, so the run stays a listed miss of the grade, with
the coverage, mutant and gate-level runs that stop on it (``signoff/pending``). No
other test places DP_RESET on word 0 at 150 MHz.

walk-1 (runs/dpreset_walk.rst) later bound a probe into the output unit and
found that this count was wrong, not the stimulus: at 6.666 ns the same walk put
one or two of its resets on word 0 for every seed, and none between events, but
its 45 ns offset counted them one word late. The corrected walk of release 1.6
reads the word at the port after a latency in clk_core cycles and passes at
both periods, so the dpreset rows left the pending list.

The release run of 1.6, signoff-8 (runs/signoff_8.rst), built the grade from a
clean checkout of commit 0bb801c to the final DEF of grade-3c, bit for bit (md5
826dc017, now in runs/final_md5.txt). Its whole sign-off read SIGNOFF OPEN with
28 checks passed and only the routing row open, and every own check passed,
with the figures of this section.

A first start of the release run, at commit bd334ec, was stopped about 80
minutes in, when the shell that ran it was restarted. Its grade layout had reached
the repair, whose timing before and after equalled grade-3c's (465 cells added, 182
resized, 1,182 nets rerouted), and revision A's sign-off had passed every check it
had reached. Its clean checkout rebuilt revision A's final DEF with release 1.4's
md5 (7244f0ac) and revision B's with release 1.5's (0b4255b9). Its other results
are not used.

6. Checks Added
===============

``make sdc_periods`` reads the grade's func constraints, then revision A's func
and bist, then the grade's bist in one Tcl interpreter and requires each level's
period and bound. It failed (revision A read at 6.666 ns) on a copy of the
mission constraints without their closing ``unset``. ``make final_md5`` compares
revisions A and B with their release DEFs. The floorplan check fails on a spare
in a chain, as it did on a copy with one spare flop stitched into chain 3, and
the spare list fails on a spare that is not fixed or drives a net.

7. Not Checked
==============

Useful skew and the placement steps of the plan were not tried, because the
layouts met the aims without them. The grade's repair holds the hold of paths
from the ports to the route stage's, and sign-off times them. grade-4 and grade-5
were not repaired.
