..
   ----------------------------------------------------------------------------
   power_5a.rst  Unit clock gates at the core clock root
   ----------------------------------------------------------------------------

power-5A: unit gates at the root
================================

In release 1.0 every unit gate stood at the centroid of its sinks, so the
clk_core tree carried the clock to each gate in every workload. power-5A places
the unit gates at the root of the core tree, each 60 um from the root towards its
sinks, so that the branch to a unit or channel lies below its gate. It was built
on the release 1.0 RTL with the unit-gate placement that commit 6d1c412 adds to
flow/cts.tcl, and measured on its final layout with extracted parasitics by
``make power`` (typical corner, seed 1). The power by group is given in this table
(mW), against release 1.0 (signoff-2).

==========================  =======  =======  =======  =======  =======  =======
Group                       Full     Full     Idle     Idle     Partial  Partial
                            1.0      5A       1.0      5A       1.0      5A
==========================  =======  =======  =======  =======  =======  =======
clk_core trunk                0.882    0.888    0.879    0.885    0.880    0.886
adc_dclk tree                 0.529    0.527    0.486    0.483    0.527    0.525
ADC capture                   0.839    0.843    0.429    0.432    0.829    0.833
FIFO                          0.973    0.981    0.538    0.545    0.952    0.960
Channels                      9.573    9.575    0.401    0.411    4.838    4.831
Pipeline                      2.646    2.600    0.026    0.036    1.335    1.307
Arbiter                       0.230    0.236    0.005    0.011    0.114    0.120
Buffers                       0.895    0.886    0.030    0.029    0.508    0.504
Output unit                   0.661    0.607    0.166    0.115    0.482    0.428
Ring and configuration        0.174    0.175    0.173    0.176    0.165    0.168
Clock control, scan, rest     0.162    0.138    0.127    0.101    0.156    0.132
Standard cells               17.564   17.456    3.259    3.224   10.787   10.692
==========================  =======  =======  =======  =======  =======  =======

The gain is small. The trunk group kept its size, because the tree builder pads
the short paths to the gates at the root with buffers to balance them against the
free-running registers of the FIFO read side, the output unit and the ring, and
those buffers stand above the gates. The free-running branch of the output unit
shrank instead. The clock tree stage met setup and hold after repair (worst hold
slack +0.10 ns), and sign-off timing was not run on this layout.

The same comparison on the RTL and flow of the later attempts is power-5G (gates
left at their sinks, commit 370a463) against power-5F (gates at the root, commit
3871137), given in this table.

==========================  =======  =======  =======  =======  =======  =======
Group                       Full     Full     Idle     Idle     Partial  Partial
                            5G       5F       5G       5F       5G       5F
==========================  =======  =======  =======  =======  =======  =======
clk_core trunk                0.644    0.578    0.641    0.576    0.642    0.577
adc_dclk tree                 0.517    0.480    0.321    0.275    0.510    0.474
ADC capture                   1.065    1.081    0.508    0.520    1.051    1.068
FIFO                          1.197    1.189    0.328    0.316    1.160    1.152
Channels                     10.145    9.957    0.531    0.524    5.300    5.179
Pipeline                      2.665    2.623    0.035    0.044    1.347    1.324
Arbiter                       0.269    0.247    0.037    0.024    0.146    0.129
Buffers                       0.898    0.892    0.004    0.008    0.500    0.497
Output unit                   0.591    0.623    0.088    0.113    0.408    0.437
Ring and configuration        0.143    0.136    0.128    0.132    0.129    0.127
Clock control, scan, rest     0.125    0.118    0.095    0.087    0.120    0.112
Standard cells               18.259   17.925    2.716    2.618   11.314   11.074
==========================  =======  =======  =======  =======  =======  =======

With the gated ADC side the gates at the root take 0.10 mW off idle and 0.33 mW
off full load, and they are kept. Neither layout was timed by sign-off, and the
ratios move by 0.3 points between them.
