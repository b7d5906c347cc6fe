..
   ----------------------------------------------------------------------------
   power_5c.rst  Trunk and tree buffer cells
   ----------------------------------------------------------------------------

power-5C: trunk and tree cells
==============================

On power-5B the clk_core trunk and the tree levels above the gates took 0.71 mW
in idle, mostly in sg13g2_buf_16 cells. power-5C builds the eight-buffer trunk
from the southwest pad to the root of sg13g2_buf_8 instead (commit 3aa79ff). The
power by group is given in this table (mW), against power-5B.

==========================  =======  =======  =======  =======  =======  =======
Group                       Full     Full     Idle     Idle     Partial  Partial
                            5B       5C       5B       5C       5B       5C
==========================  =======  =======  =======  =======  =======  =======
clk_core trunk                0.714    0.641    0.710    0.637    0.712    0.639
adc_dclk tree                 0.419    0.421    0.274    0.275    0.415    0.416
ADC capture                   1.060    1.061    0.506    0.509    1.045    1.047
FIFO                          1.222    1.183    0.351    0.313    1.185    1.146
Channels                      9.907    9.896    0.507    0.496    5.150    5.132
Pipeline                      2.619    2.604    0.034    0.037    1.322    1.313
Arbiter                       0.220    0.231    0.004    0.015    0.106    0.117
Buffers                       0.884    0.885    0.004    0.004    0.491    0.492
Output unit                   0.680    0.639    0.176    0.137    0.498    0.457
Ring and configuration        0.152    0.140    0.142    0.131    0.141    0.130
Clock control, scan, rest     0.154    0.120    0.125    0.094    0.149    0.116
Standard cells               18.031   17.821    2.832    2.648   11.214   11.005
==========================  =======  =======  =======  =======  =======  =======

The trunk saved 0.07 mW in every workload and the idle ratio went to 14.9%. The
core clock's insertion stays within 3.5 ns (section 7 of the specification).

power-5F (commit 3871137) also builds every tree without sg13g2_buf_16. The power
by group is given in this table (mW), against power-5C.

==========================  =======  =======  =======  =======  =======  =======
Group                       Full     Full     Idle     Idle     Partial  Partial
                            5C       5F       5C       5F       5C       5F
==========================  =======  =======  =======  =======  =======  =======
clk_core trunk                0.641    0.578    0.637    0.576    0.639    0.577
adc_dclk tree                 0.421    0.480    0.275    0.275    0.416    0.474
ADC capture                   1.061    1.081    0.509    0.520    1.047    1.068
FIFO                          1.183    1.189    0.313    0.316    1.146    1.152
Channels                      9.896    9.957    0.496    0.524    5.132    5.179
Pipeline                      2.604    2.623    0.037    0.044    1.313    1.324
Arbiter                       0.231    0.247    0.015    0.024    0.117    0.129
Buffers                       0.885    0.892    0.004    0.008    0.492    0.497
Output unit                   0.639    0.623    0.137    0.113    0.457    0.437
Ring and configuration        0.140    0.136    0.131    0.132    0.130    0.127
Clock control, scan, rest     0.120    0.118    0.094    0.087    0.116    0.112
Standard cells               17.821   17.925    2.648    2.618   11.005   11.074
==========================  =======  =======  =======  =======  =======  =======

Idle fell by only 0.03 mW and full load rose, and on the same trees with the
rising capture feed of two buffers sign-off's clock check failed. The deeper
adc_dclk tree moved the domain's mean arrival to 2.367 ns at slow, and 48 of the
96 port registers lay up to 0.764 ns from it, over the 0.6 ns limit. power-5F is
not taken.
