..
   ----------------------------------------------------------------------------
   power_5b.rst  Gated ADC pin capture, FIFO lanes and test inputs
   ----------------------------------------------------------------------------

power-5B: gated ADC side
========================

budget-1 put 1.45 mW of the idle floor on the ADC side. The 96 pin registers
took every edge of adc_dclk, every FIFO write clocked a whole 97-bit entry, and
clk_core drove the test inputs of the ADC and ring clock muxes in functional mode.
power-5B adds three RTL changes (commits dde5838, 9e1d8c6 and 04aab87) to
power-5A.

- Each channel's six pin registers of each edge load behind a gate that opens
  when the source differs from the value held. The rising-edge gates compare the
  register's own source, which is the falling-edge half in test mode.
- Each channel lane of a FIFO entry loads behind a gate below the entry's gate,
  opened when the written lane differs from the lane the entry holds.
- clk_core reaches each test mux through a gate that is open in test mode only.
  The ring gate stands at the trunk buffer that feeds it and the ADC gate at the
  root.

Every change is exact, because a register that is not loaded already holds the
value it would load. The twelve bench runs, the fault bench, coverage and the
mutant run pass on this RTL. The capture branch of flow/cts.tcl now drives the 16
capture gates instead of the registers. The power by group is given in this table
(mW), against power-5A.

==========================  =======  =======  =======  =======  =======  =======
Group                       Full     Full     Idle     Idle     Partial  Partial
                            5A       5B       5A       5B       5A       5B
==========================  =======  =======  =======  =======  =======  =======
clk_core trunk                0.888    0.714    0.885    0.710    0.886    0.712
adc_dclk tree                 0.527    0.419    0.483    0.274    0.525    0.415
ADC capture                   0.843    1.060    0.432    0.506    0.833    1.045
FIFO                          0.981    1.222    0.545    0.351    0.960    1.185
Channels                      9.575    9.907    0.411    0.507    4.831    5.150
Pipeline                      2.600    2.619    0.036    0.034    1.307    1.322
Arbiter                       0.236    0.220    0.011    0.004    0.120    0.106
Buffers                       0.886    0.884    0.029    0.004    0.504    0.491
Output unit                   0.607    0.680    0.115    0.176    0.428    0.498
Ring and configuration        0.175    0.152    0.176    0.142    0.168    0.141
Clock control, scan, rest     0.138    0.154    0.101    0.125    0.132    0.149
Standard cells               17.456   18.031    3.224    2.832   10.692   11.214
==========================  =======  =======  =======  =======  =======  =======

Idle fell by 0.39 mW, but full load rose by 0.58 mW. The adc_dclk tree lost its
96 register leaves, and the FIFO entries stopped in idle. The pins carry a
different half on each edge, so the inputs of the pin registers, their compare
logic and the hold delay cells on their data still toggle every 10 ns. With the
gates, the ADC capture costs more than before in every workload. At full load the
64 lane compares of the FIFO add 0.25 mW. The idle ratio went from 18.5% to
15.7%.

Sign-off's clock check failed on this layout. The FIFO lane gates put most of the
adc_dclk domain one gate deeper, and 12 rising-edge port registers lay 0.649 ns
from the domain's mean arrival, over the 0.6 ns limit. Commit f61e0ca feeds the
rising capture root through two buffers instead of one, and sign-off's slack and
clock checks then passed (setup +0.304 ns, hold +0.114 ns). The rising capture
branch is now 1.26 to 1.39 ns from the pad's core pin, so the own clock report's
limit went from 1.3 to 1.45 ns, which the window budget of section 12.4 of the
specification allows. The worst adc_data port slack fell from 1.03 ns to 0.68 ns,
on the rising-edge gate enables at slow.

Glitches of the compare logic are not in these figures, since the activity comes
from a simulation without delays.
