..
   ----------------------------------------------------------------------------
   power_5e.rst  Scan inputs held by scan_en
   ----------------------------------------------------------------------------

power-5E: scan inputs held by scan_en
=====================================

The scan inputs of the 16 chains are adc_data pins. Each left its pad through a
buffer that drove a long wire to its chain head, and in functional mode these
wires toggled with the ADC data on every edge (0.1 mW in idle on power-5C, summed
with the channels whose registers they reach). power-5E replaces each buffer by an
AND with scan_en (flow/stitch.tcl, commit c5b4de4), which holds the wires at 0
outside scan shift. It also takes the two-buffer feed of the rising capture root
(commit f61e0ca) and the trunk of power-5C. The power by group is given in this
table (mW), against power-5C.

==========================  =======  =======  =======  =======  =======  =======
Group                       Full     Full     Idle     Idle     Partial  Partial
                            5C       5E       5C       5E       5C       5E
==========================  =======  =======  =======  =======  =======  =======
clk_core trunk                0.641    0.636    0.637    0.632    0.639    0.634
adc_dclk tree                 0.421    0.426    0.275    0.280    0.416    0.421
ADC capture                   1.061    1.062    0.509    0.511    1.047    1.048
FIFO                          1.183    1.165    0.313    0.282    1.146    1.129
Channels                      9.896    9.794    0.496    0.422    5.132    5.032
Pipeline                      2.604    2.555    0.037    0.004    1.313    1.270
Arbiter                       0.231    0.232    0.015    0.015    0.117    0.117
Buffers                       0.885    0.881    0.004    0.004    0.492    0.488
Output unit                   0.639    0.637    0.137    0.138    0.457    0.456
Ring and configuration        0.140    0.139    0.131    0.131    0.130    0.130
Clock control, scan, rest     0.120    0.072    0.094    0.054    0.116    0.066
Standard cells               17.821   17.598    2.648    2.473   11.005   10.791
==========================  =======  =======  =======  =======  =======  =======

The gain against release 1.0 by group is given in this table (mW).

==========================  =======  =======  =======  =======  =======  =======
Group                       Full     Full     Idle     Idle     Partial  Partial
                            1.0      5E       1.0      5E       1.0      5E
==========================  =======  =======  =======  =======  =======  =======
clk_core trunk                0.882    0.636    0.879    0.632    0.880    0.634
adc_dclk tree                 0.529    0.426    0.486    0.280    0.527    0.421
ADC capture                   0.839    1.062    0.429    0.511    0.829    1.048
FIFO                          0.973    1.165    0.538    0.282    0.952    1.129
Channels                      9.573    9.794    0.401    0.422    4.838    5.032
Pipeline                      2.646    2.555    0.026    0.004    1.335    1.270
Arbiter                       0.230    0.232    0.005    0.015    0.114    0.117
Buffers                       0.895    0.881    0.030    0.004    0.508    0.488
Output unit                   0.661    0.637    0.166    0.138    0.482    0.456
Ring and configuration        0.174    0.139    0.173    0.131    0.165    0.130
Clock control, scan, rest     0.162    0.072    0.127    0.054    0.156    0.066
Standard cells               17.564   17.598    3.259    2.473   10.787   10.791
==========================  =======  =======  =======  =======  =======  =======

On this layout idle is 14.1% and partial 61.3%. Sign-off's slack, clock and
electrical checks pass (setup +0.409 ns, hold +0.088 ns). The scan shift run passes
on all 16 chains and its capture cycle matches the RTL in 10,743 of 10,743 flops,
equivalence of the stitched netlist passes, and the floorplan check is clean.
This is the layout of the release candidate.
