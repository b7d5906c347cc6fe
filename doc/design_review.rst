=======================
Askim-DPP Design Review
=======================

1. Review Findings
==================

The architecture was reviewed against the requirements and the locked limits before
design work began, by working concrete cases through it. Each finding below names
its failing case, its severity, the change made or the reason for none, and the
bench run (``test=NAME``) or flow run that covers it. Severity is high where an
event or a target is wrong in normal use and medium otherwise. The findings are
given in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 15 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - O1
     - Grants come every 2K cycles and samples every 2.66 cycles on average, so about
       5 grants in 8 fall in a cycle without a sample strobe. Behind the sample-gated
       channel clock the pop is lost, the same window is issued again as a
       zero-energy duplicate and real windows overflow.
     - high
     - The queue read side has its own clock gate, enabled by the grant.
     - ``test=grants``
     - passes (565c4ba)
   * - O2
     - A derivative that dips below the threshold and back within two samples splits
       one pulse into two events. A retrigger at w <= P gives a window without a pulse
       and an unbounded correction c(w).
     - high
     - Re-arm only below the threshold less a hysteresis. A trigger fewer than R
       samples after the window's trigger (R > P + 1) does not split the window and
       sets the unresolved flag in bit 56, and the energy becomes 16 bits.
     - ``test=pileup``
     - passes (565c4ba)
   * - O3
     - With the port held for 140 us at full load, buffer 3 fills after 128 us and
       about 24 events are dropped, but the next event of channel 3 shows no loss.
     - medium
     - buffer_ctrl keeps a dropped bit per channel and sets bit 57 of the next event
       that it stores for that channel.
     - ``test=overflow``
     - passes (565c4ba)
   * - M1
     - A BIST start 4.8 us after the channels were disabled, with 720 events still
       backlogged, accesses an SRAM within one cycle of an A_BIST_EN change and sends
       March patterns out as well-formed events.
     - high
     - A start is accepted only during DP_RESET. mbist owns A_BIST_EN with an idle
       cycle on each side, and STALE_TABLE refuses enables until the tables are
       reloaded.
     - ``test=bist``, also on the final netlist
     - RTL passes (565c4ba), final netlist passes (signoff-1)
   * - M2
     - At 96% port occupancy about 84% of datapath resets cut an event short. The
       board accepts the frame with zero words, and half of the cuts change evt_data
       at a rising edge of evt_clk.
     - high
     - The datapath reset reaches the output unit at the end of the event in
       progress, and evt_data changes only when evt_clk falls.
     - ``test=dpreset``
     - passes (565c4ba)
   * - M3
     - After an ADC soft reset alone, a window open at timestamp 1,030 closes 290
       samples of real time later with w = 50, and the next event subtracts a tail at
       the wrong distance without any flag.
     - high
     - The first FIFO word after a write-side restart carries a mark. Open windows
       are dropped as lost, the history is cleared and the baseline holdoff restarts.
     - ``test=adcreset``
     - passes (565c4ba)
   * - M4
     - After a window closes at its maximum length, the baseline follows the tail of
       that pulse, and the next energy reads about 24% low although the pipeline
       subtracts the tail as well.
     - medium
     - The baseline updates only when no window has started within the last H
       samples.
     - ``test=baseline``
     - passes (565c4ba)
   * - M5
     - The locked ceiling of 62,000 cells, with the sign-off ratio of 1.5, allows
       93,000 cells.
     - medium
     - Not changed. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The first synthesis chose TAIL_DEPTH = 1, the
       value nearest the plan, at 43,032 cells (41,197 logic cells). K = 2 gives
       44,658 and K = 3 gives 47,088, all within the 93,000 allowed.
     - ``synthesis``, count recorded with TAIL_DEPTH
     - recorded in synth-k1, synth-k2 and synth-k3
   * - B1
     - The input pad falls in about 0.74 ns and rises in about 0.15 ns, so the hold
       slack of a falling-edge capture register is about 1.56 - 1.05 T ns for a tree
       insertion T. It turns negative above 1.48 ns, inside the planned range of 0.8
       to 2.0 ns.
     - high
     - ADC capture tree at most 1.3 ns (1.45 ns since release 1.1, whose capture
       gates deepen the domain) from the adc_dclk pad's core pin at the slow
       corner, balanced within 0.3 ns, with delay cells on the data where needed to
       centre the window. The window is met with at least 0.3 ns of port slack on
       both edges at slow and fast. The pad nets are timed without the 1.6 pF that
       the flow's extraction had put on them, as sign-off times them.
     - ``sign-off timing``, every adc_data bit on both edges at slow and fast
     - met at signoff-3: tree 1.39 ns rising and 1.13 ns falling at slow, port
       slack at least 0.68 ns on both edges at slow and fast (1.03 ns at signoff-2,
       falling edge 0.38 ns at signoff-1)
   * - B2
     - One channel gate opens on every sample in full load and in idle, and clocks
       4,704 pre-trigger and queue registers at 50 MHz (about 5.9 mW of an estimated
       25 mW). Idle power comes near 35% of full load.
     - high
     - A second level of gates inside each channel (front end, integrator, each
       pre-trigger entry, each queue entry, queue read side) and per-entry gating in
       the FIFO, still two levels deep.
     - ``power script`` on the activity of ``test=idle``, ``test=partial`` and
       ``test=workload``
     - idle met, partial open: idle 14.1% and partial 61.3% of 17.60 mW at
       signoff-3, after the attempts power-5A to power-5G; 18.6% and 61.4% of
       17.56 mW at signoff-2, and 15.6% and 66.0% of 29.14 mW at signoff-1
   * - B3
     - The cell ceiling allows three times the estimate, as in M5.
     - medium
     - As M5.
     - ``synthesis``
     - recorded in synth-k1, synth-k2 and synth-k3
   * - B4
     - A goal of 16.0 M events/s lies below the port's drain rate of 16.6 M, so a port
       that loses one word slot in 26 passes while its backlog never clears.
     - medium
     - The locked goal is 16.6 M events/s, measured while backlogged as events less
       one over the time from the first to the last start word.
     - ``test=workload``
     - passes, 16.627 M events/s (565c4ba)
   * - B5
     - The floorplan boxes overlap u_buffer[0] and one another, and the spine lies
       inside the macro halo.
     - medium
     - The buffer column starts at y 270 with a 220 um pitch, the south region lies
       below it, and the spine and the pipeline start clear of the halo.
     - ``floorplan check``
     - clean at place-1

2. Further Cases
================

Six more faults were found by reading the plan after the review. Each is a rule of
the Askim-DPP Specification where it applies, and they are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 15 10

   * - ID
     - Failing case
     - Severity
     - Fix, or state
     - Covered by
     - Status
   * - F1
     - A retrigger limit counted from the pre-trigger start closes windows that hold
       no pulse. With P = 10 and R = 12, a trigger at 100 and a second one at 102
       truncate a window that holds only samples 90 and 91.
     - high
     - Fixed. R counts the samples accumulated since the window's trigger.
     - ``test=pileup``
     - passes (565c4ba)
   * - F2
     - Scan capture (test_mode = 1, scan_en = 0) is not a sign-off mode. In a capture
       cycle all three trees run on clk_core and the FIFO Gray pointers cross both
       ways on one edge, so hold between the trees is not checked.
     - medium
     - Fixed. Capture is a sign-off mode, and the layout flow repairs its hold with
       the func and scan modes, so every path between the trees meets hold. The
       rising-edge ADC capture registers take the falling-edge half in test mode,
       because hold from the adc_data pins to them cannot be met inside the func ADC
       window (capture-2). The shift simulation checks one capture cycle against the
       RTL.
     - ``sign-off timing`` (capture mode), ``make scan_shift``
     - passes (capture-2)
   * - F3
     - After an ADC reset or a disable, a channel reuses samples from before the gap.
       y[n-2] gives a false trigger across it, and pre-trigger samples come from
       before it.
     - high
     - Fixed. A restart on the mark and on becoming active drops the window and
       blocks triggers for max(2, P) new samples, so no trigger uses a sample from
       before the gap.
     - ``test=adcreset``
     - passes (565c4ba)
   * - F4
     - After BIST, channels that were already enabled run with overwritten tables,
       and the host can release the datapath reset while BIST runs.
     - high
     - Fixed. An accepted start clears every enable and holds the datapath in reset
       until BIST is done and A_BIST_EN is low.
     - ``test=bist``
     - passes (565c4ba)
   * - F5
     - At full rate the baseline takes most of a second to settle after a reset,
       because with H = 256 and 2 Mcps it rarely updates.
     - medium
     - Fixed. BASE_PRESET per channel is loaded after reset and when the channel
       becomes active, and BASELINE can be read to save the tracked value.
     - ``test=baseline``
     - passes (565c4ba)
   * - F6
     - A ring read of a table meets the pipeline on a single-ported SRAM.
     - medium
     - Fixed. The pipeline has priority, and the arbiter holds its next issue until
       the ring access is done.
     - ``test=tables``
     - passes (565c4ba)

3. Power Plan Review
====================

The power budget and levers of section 11.3 of the Askim-DPP Specification were
read by a reviewer who had only the specification. Its findings are listed in this
table with the run or test that answers each. Severity is as the reviewer gave it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 15 10

   * - ID
     - Finding
     - Severity
     - Answer
     - Covered by
     - Status
   * - P1
     - In the partial run the disabled channels' pins still carry pulses, so the ADC
       side runs at full load. The first five levers remove far less of the partial
       excess than the budget claims, and only a disabled channel that stops on the
       ADC side can meet 55%.
     - high
     - Agreed. The partial target stays open unless that lever is exact, and it is
       not (P7). Release 1.2 closes the lanes exactly by opening them with every
       ring frame, and meets 55% (section 4 of this review).
     - power-5A to power-5E, power-6
     - met in release 1.2
   * - P2
     - The idle margin of the plan is about 0.1 mW, less than the gap seen before
       between a stitched netlist and a layout, and every figure comes from one seed.
     - high
     - Each lever was judged on the final layout with extracted parasitics. The
       release figure is the sign-off run's, from seed 1 only.
     - power-5A to power-5E, release run
     - seed spread not measured
   * - P3
     - Activity without cell delays misses the glitches of the new compare logic,
       whose inputs swap halves every 10 ns.
     - medium
     - Not measured. Section 11.2 states that glitch power is left out.
     - none
     - open
   * - P4
     - A gate enable taken from the pins would bring back the capture-mode hold path
       from the adc_data pins that release 1.0 removed.
     - high
     - The rising-edge gates compare the register's own source, which is the
       falling-edge half in test mode, so no pin reaches them in capture.
     - sign-off timing, capture mode
     - passes (power-5B)
   * - P5
     - The pin compare must fit the ADC window and adds a gate to the capture
       branch, whose registers must stay within 0.6 ns of the domain's mean arrival.
     - high
     - The rising root gets two feed buffers, since the FIFO lane gates deepen the
       rest of the domain.
     - sign-off clocks and slack
     - passes (power-5B)
   * - P6
     - A FIFO lane gate must compare with the entry's own lane, not with the last
       word, and must sit below the entry gate, or 64 gates would run on every edge.
     - medium
     - Done as described. Each lane gate is clocked by its entry's gate.
     - the twelve bench runs, sign-off crossings
     - passes
   * - P7
     - A disabled channel's lanes cannot restart before the first words that it
       takes after the enable were captured, so stale samples reach it.
     - high
     - Confirmed. Both variants fail test=adcreset with a false trigger on stale
       samples, and the lever is not taken. Release 1.2 opens the lanes with every
       ring frame instead, at least 4.7 us before any channel becomes active.
     - power-5D, fresh sample bench, power-6
     - answered in release 1.2
   * - P8
     - Stopping a disabled channel's lanes adds a crossing from clk_core into the
       ADC domain and new flops in the chains.
     - medium
     - Not taken in release 1.1 (P7). Release 1.2 adds a ring to clk_core and a
       clk_core to ADC crossing and 17 flops in the chains, listed in sign-off's
       crossings and stitched like every other flop.
     - signoff-4 crossings and scan checks
     - passes
   * - P9
     - A unit gate at the root is clocked early, so its enable loses most of the
       tree's insertion, and a slgcp_1 then drives a long branch.
     - high
     - Timing repair after the tree meets every enable. The router's slew and
       sign-off's electrical check hold the branches.
     - sign-off slack and electrical
     - passes (power-5A, release run)
   * - P10
     - Branches that split at the root lose common path, and the separate routes
       can raise full-load power, insertion and skew.
     - medium
     - Full-load power fell with the gates at the root (power-5A). Insertion and
       skew are held by sign-off's clock check and the own clock report.
     - sign-off clocks, power-5A
     - passes
   * - P11
     - A test clock gate saves power only where its branch leaves the core tree,
       and it adds a gate delay in scan.
     - low
     - The ring gate stands at the trunk buffer that feeds it and the ADC gate at
       the root. Scan and capture timing pass.
     - sign-off slack, scan and capture
     - passes (power-5B)
   * - P12
     - The trunk's power is mostly wire, so smaller buffers may save little and
       slow the clock.
     - low
     - The sg13g2_buf_8 trunk saved 0.07 mW in every workload, and insertion stays
       within 3.5 ns.
     - power-5C, own clock report
     - passes
   * - P13
     - A gate enable stuck at 1 is invisible to the functional benches.
     - medium
     - Sign-off's mutant run replaces a mutant that only adds loads nothing uses
       with a proof. No power assertion was written.
     - sign-off mutants
     - open for power
   * - P14
     - The workloads are noiseless, so the idle figure does not hold for a real
       ADC.
     - high
     - Measured with a noise stimulus of its own (power-noise-1). Idle rises more
       than threefold with two codes of noise.
     - ``make power_noise``
     - stated in section 11.2
   * - P15
     - The levers interact, so the figure must come from one layout with all kept
       levers, and the plan lacks an area budget and a fallback.
     - low
     - The release run measures the combined layout, and the cell count is
       checked against the ceiling.
     - release run, ``make cells``
     - passes


4. Lane Wake-up Review
======================

The scheme of section 3.3 of the Askim-DPP Specification, which closes the ADC lanes
of a channel that is not active and opens them with every ring frame, was read as a
plan by a reviewer who had only the specification and the plan. Its findings are
listed in this table with the change or run that answers each. Severity is as the
reviewer gave it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 15 10

   * - ID
     - Finding
     - Severity
     - Answer
     - Covered by
     - Status
   * - W1
     - The planned per-channel copies of the FIFO read index load only at a pop while
       the channel is open, so a channel could read its first word from a stale
       index.
     - error
     - Each copy did load at the pop of every word that the channel takes, but the
       copies cost 0.2 mW in idle and were dropped before layout. Each channel's
       select lines are now the shared read index ANDed with its open signal, which
       is high in every cycle in which the channel takes a strobe.
     - main bench, fresh sample bench, ``make gate_runs``
     - closed
   * - W2
     - The state is taken only when the frame flag falls in the ADC domain, so a
       frame made while adc_dclk is stopped leaves an active channel's lanes shut.
     - error
     - A load at every edge without a frame was built and dropped, because its gate
       enable takes RUN and ENABLE across the domains unqualified. The interface now
       requires adc_dclk to run while a channel is being made active, and section 3.3
       states what happens otherwise.
     - Askim-DPP Interface Specification, section 2
     - limit stated
   * - W3
     - Nothing keeps a host from shifting between frames, which holds every lane
       open, and frames inside the partial window would open them too.
     - risk
     - The partial workload runs no frame in its window and holds ring_load at 1
       between frames. The interface asks for ring_load at 1, or ring_clk stopped,
       between frames.
     - power-6
     - measured
   * - W4
     - A channel's strobe is masked with its open signal of the current cycle, which
       could drop the strobe in the cycle of a disable.
     - risk
     - The channel's enable is RUN and ENABLE themselves, the same signals as its
       open term, and a strobe reaches registers only through an accept that
       requires them. A masked strobe is one that the channel would not accept.
     - main bench, fresh sample bench
     - closed
   * - W5
     - The flag could be cleared at the execute edge of a back-to-back frame, before
       its write.
     - risk
     - The clear needs ring_load to have been 1 at the edge before, so it never falls
       at an execute edge, and an accepted frame's request keeps it set until its
       acknowledge is seen.
     - test=short_frame, test=two_edge
     - closed
   * - W6
     - The arithmetic assumes three core cycles from the execute edge to the write,
       ignores clock insertion, and takes 100 ns as the fastest ring_clk although the
       interface gives it as a plain value.
     - error
     - The write takes effect at the fourth clk_core edge after the toggle reaches
       the synchronizer. Section 3.3 allows 2 ns for the insertion difference and
       keeps 47.8 ns to spare at two shift edges. The interface states the limit with
       ring_clk no faster than its period.
     - section 3.3, test=two_edge
     - closed
   * - W7
     - The budget has no margin, and the new logic runs in every workload, where it
       raises idle too.
     - risk
     - Measured by group on the final layout. The first layout put the new ADC-side
       registers far apart, which deepened the adc_dclk tree, and they are now placed
       beside the FIFO write pointer, and the unit gates are held at the root.
       Idle is 14.6% and the partial run 54.6%, each with under 0.1 mW to spare.
     - power-6, signoff-4
     - met, small margin
   * - W8
     - The tests use 48-edge frames and steady inputs only, simulate no
       metastability and leave out chained chips, BIST and a two-edge frame.
     - risk
     - Runs two_edge, enable_ramp, bist_enable and chained were added. The
       synchronizers have a fixed latency in simulation, so a late flop is covered by
       the arithmetic of section 3.3 only.
     - fresh sample bench, 25 runs on the final netlist
     - metastability not simulated
   * - W9
     - The AND cell on each pin path adds delay to the ADC window, and the lane state
       reaches the pins through new single-clock paths.
     - risk
     - Both are timed by sign-off in every mode and corner. The ADC window keeps
       0.72 ns of setup at slow and at least 0.37 ns of hold at fast.
     - signoff-4
     - passes
   * - W10
     - A channel enabled during BIST becomes active at the datapath release, not at a
       ring write.
     - note
     - Its lanes follow RUN and ENABLE, which were written in a frame, so they are
       open long before the release. Section 3.3 says so.
     - test=bist_enable
     - closed
   * - W11
     - test_mode opens every lane, so scan does not test the lane state, and mutants
       of it only cost power.
     - risk
     - Agreed. The lane state and its AND inputs are not covered by scan patterns,
       and a mutant that keeps lanes open changes no output.
     - sign-off mutants
     - open
   * - W12
     - The channel state crosses as a combinational AND of configuration registers,
       and a direct ring to adc_dclk synchronizer would be simpler.
     - note
     - The flag passes through clk_core, so that the qualifier of RUN and ENABLE comes
       from their own domain, which sign-off's qualified scheme requires. Both
       crossings are listed and pass.
     - sign-off crossings
     - closed
   * - W13
     - The two-edge rule needs a reference after rst_n.
     - note
     - The interface counts from the later of the previous execute edge and the
       release of rst_n.
     - Askim-DPP Interface Specification, section 5.2
     - closed
   * - W14
     - The plan gave the wrong reason for the last delayed flag.
     - note
     - It keeps the lanes of a channel just made active open for one edge past the
       load of its state, as section 3.3 now says.
     - section 3.3
     - closed
   * - W15
     - Judging should include port timing, scan, equivalence, mutants and the cell
       count, and several sections need the new figures.
     - note
     - The release run judged all of them, and the sections named were brought up to
       date.
     - signoff-4
     - passes

5. Clock Tree Review
====================

The changed plan for section 12.4 of the Askim-DPP Specification (trunk of five
buffers 550 um apart, a rule of double width and spacing for clock nets above the
leaves, no tree cell weaker than sg13g2_buf_4, a balance pass, new ADC capture
leaves, and the repair of the ring read-back path) was read by a reviewer who had
only the specification and the plan, before the release layout was built. The
findings are listed in this table with the change or run that answers each. The
trials and their figures are in trees-2; the release figures are signoff-6's.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 15 10

   * - ID
     - Finding
     - Severity
     - Answer
     - Covered by
     - Status
   * - R1
     - The trunk removes no skew, so the whole drop from 0.637 ns must come from the
       other changes, and the first trial met the 0.50 ns aim with no margin. The
       current figures and section 12.4's table stood on different parasitics.
     - risk
     - Every limit, aim and table now uses sign-off's parasitics (max RC at slow,
       min RC at fast) with the fill taken as grounded metal. Without weak tree cells
       the skew fell to 0.500 ns (t3), and with the ADC roots and the trunk of
       sg13g2_buf_8 the builder's tree read 0.385 ns; the balance pass kept no round
       on that layout. ``make clock_report``
       prints each corner and mode, and ``scripts/tree_sinks.tcl`` splits the 20
       earliest and latest pins into trunk, gate levels and leaves.
     - trees-2 (t14, t16), signoff-6
     - measured
   * - R2
     - The SRAM clock pins lie in the middle of each macro's bottom edge, so a leaf
       that joins two channels runs about 1 mm round the macro, which no estimate
       of placement sees.
     - risk
     - The latest SRAM clock pin now reads 2.875 ns against 2.880 ns for the latest
       pin of the clock, within the skew aim. No buffer per SRAM was built.
     - trees-2 (t16), ``scripts/tree_sinks.tcl``
     - measured
   * - R3
     - The balance pass judges on estimated wires, with bands smaller than the
       estimate's error, works at slow only, and has no lever on the early side.
     - risk
     - The pass keeps a round only if the estimated skew falls, and its effect was
       judged on the routed layout with sign-off's parasitics at slow and fast
       (0.476 to 0.425 ns in t5, fast skew 0.207 ns). On the release layout its
       first round raised the estimated skew and was taken back, so it resized no
       cell there. The pass on global-route parasitics was not tried.
     - trees-2 (t5, t12, t14)
     - measured
   * - R4
     - The wide rule blocks three tracks per net on Metal4 and Metal5; the count
       fits the channels between the SRAM strips, but the pin edges and the space
       over the macros are tight.
     - risk
     - The routed layout has 0 router violations and sign-off's DRC is clean. The
       rule was not restricted to long nets. Without it (t13) the skew rose by
       0.05 ns.
     - trees-2 (t13), signoff-6 DRC
     - closed
   * - R5
     - Fill density beside wide clock nets, most of all near the northeast corner
       and the spine, may fall below 25% in an 800 um window.
     - risk
     - Sign-off's DRC with the density rules on the filled GDS passes, and the fill
       script's count of 800 um windows reads at least 27.0% on Metal1 to Metal5
       (section 12.6 of the specification).
     - signoff-6 DRC
     - closed
   * - R6
     - Wide wires halve the wire allowed into a gate before an antenna violation,
       and diodes come after the balancing.
     - risk
     - The route stage repairs antennas before detailed routing, and the final
       check of the layout tool and sign-off's antenna check pass. The trees are
       timed after that repair.
     - signoff-6 antenna
     - closed
   * - R7
     - The plan did not say which trunk buffer feeds the ring test gate, and gave
       no scan port skew.
     - note
     - The ring test gate stands at the trunk buffer nearest the ring mux, as
       before; sign-off's scan port skew reads 1.31 ns against its 1.5 ns, and the
       lockup latches are unchanged.
     - signoff-6 clocks
     - passes
   * - R8
     - Moving the BIST collars earlier against their SRAM takes hold from about 140
       BIST inputs per macro.
     - risk
     - The route stage repairs hold at the SRAM clock pins with 0.08 ns more
       uncertainty; sign-off's hold passes at slow and fast in func and bist.
     - signoff-6 slack
     - passes
   * - R9
     - The binding pair is capture branch at most 1.40 ns and ADC port skew at most
       0.55 ns; a feed buffer less would fail the port skew.
     - risk
     - One root per pad edge at the centroid of its gates, fed by an sg13g2_buf_4
       and an sg13g2_buf_16, gives 1.352-1.379 ns and a port skew of 0.510 ns. No
       feed buffer was removed (t10 estimated 0.70 ns).
     - trees-2 (t9 to t11, t16), signoff-6
     - measured
   * - R10
     - Bigger cells in the free-running tree can use up the 0.065 mW left under the
       idle target.
     - risk
     - ``make power`` was run on each candidate layout. The trunk of sg13g2_buf_8
       and the repair changes brought idle from 15.1% (t11) to 14.3%.
     - trees-2 (t4, t5, t11 to t16), signoff-6
     - measured
   * - R11
     - The ring read-back needs a named fix, and its slack may depend on the core
       clock's insertion.
     - risk
     - The path is a maximum delay from register to register; the fix buffers its
       weak drivers in repair, and it reads +0.769 ns. A placement region near the
       ring pads made it worse and was not taken.
     - trees-2 section 6, signoff-6
     - closed
   * - R12
     - Hold sat on its aim before the trees moved, and the event port's offset
       could shift.
     - risk
     - Hold repair on extracted routes aims at 0.14 ns; sign-off's hold and the
       event port checks pass in every mode.
     - signoff-6 slack and clocks
     - passes
   * - R13
     - Slew, load and fanout of the clock nets; nothing may be added to the ADC
       roots.
     - note
     - Sign-off's electrical checks pass; each ADC capture root drives four gates.
     - signoff-6 electrical
     - passes

6. Revision B Plan Review
=========================

The revision B sections of the Askim-DPP Specification (section 14: pile-up
rejection, the reject counter, the ID field, the registers and their clock, and the
ECO plan) and the new rows of the interface's access rules were read by a reviewer
who had only those sections and the sections that they cite, before the RTL patch
was written. The findings are listed in this table with the change that answers
each and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 15 10

   * - ID
     - Finding
     - Severity
     - Answer
     - Covered by
     - Status
   * - B1
     - A rejected event that carries the channel's lost flag, followed by a stored
       event: the plan had no pending flag and did not list the bit-57 logic, so
       the loss would go unreported. A hand-made list of changed endpoints can miss
       such logic.
     - high
     - The pending flag is the buffer's existing dropped flag, which a rejected
       event with bit 57 now sets (section 14.1). The changed endpoints are those
       whose cones differ between the synthesized revisions, and equivalence of
       the ECO netlist with the revision B RTL compares every register, clock gate
       enable, SRAM input and port.
     - bench run test=reject on the RTL, equivalence of the ECO netlist
     - passes
   * - B2
     - Resynthesizing the configuration read multiplexer and launching the new
       bits from leaves far from it can cost more than the read-back path's
       +0.769 ns.
     - high
     - The new unit selects its 16 read bits next to the counters and registers
       them at the core access. They join the configuration block's response in
       front of the ring interface's response register, so the read multiplexer
       and the configuration block stay as in release 1.4 (section 14.4). Ring
       writes into the unit are registered too, since the first layout read -1.01
       ns from the ring's frame register to a counter.
     - ECO record, sign-off slack of revision B
     - closed: the ring read-back keeps +0.583 ns (signoff-7)
   * - B3
     - The added loads shift the arrival of the other sinks of the chosen leaves,
       and the plan did not time the final layout with its new fill.
     - high
     - Sign-off of revision B times every path in every mode and corner with the
       parasitics of its final layout and grounded fill, and the clock report runs
       on it (section 14.5).
     - sign-off of revision B, clock report
     - closed: every path met with grounded fill, core skew 0.411 ns
       (signoff-7)
   * - B4
     - The wake-up of the buffer unit's clock by a ring request, the reset and scan
       enable of the new flops, and the bank clock enables were missing from the
       timing list.
     - medium
     - They are listed in section 14.5; with the third layout plan the ring
       request wakes the unit's own gate instead of the buffer unit's. Sign-off's
       gating, recovery and removal checks cover them.
     - sign-off of revision B
     - closed: slack passes in every mode and corner (signoff-7)
   * - B5
     - A rejected event with its lost flag, then a datapath reset: the text did not
       say whether the pending flag survives, and two sentences contradicted each
       other.
     - medium
     - The pending flag is the dropped flag, cleared by rst_n and the datapath
       reset, and section 14.1 states the case where the loss is not reported.
     - bench run test=reject_resets on the RTL
     - passes
   * - B6
     - Inserting each new flop next to the nearest flop of its clock puts all of
       them into two or three chains, one of 817 flops.
     - medium
     - The new flops are spread over the 16 chains (section 14.5), and the chain
       lengths are recorded. Shift hold is timed by sign-off in scan mode.
     - scan shift run on the eco-b-4 layout, sign-off scan mode
     - shift passes
   * - B7
     - Writing PILEUP_REJECT on an active channel fell under the rule that a setting
       written while active is not specified.
     - medium
     - A CH_CTRL write that keeps ENABLE at 1 changes only PILEUP_REJECT, and it
       has its own row.
     - bench run test=reject_switch on the RTL
     - passes
   * - B8
     - No rows for CH_CTRL while STALE_TABLE is 1, the datapath reset in a reject
       cycle, a REJECT_COUNT read in a reject cycle, and a reject against a read of
       the same buffer.
     - medium
     - Each has a row in section 6.2 of the interface specification.
     - bench runs test=reject_clear and test=reject_full on the RTL
     - passes
   * - B9
     - The sampling cycle cannot be seen at the ports, because the core access and
       the arrival at the buffers move by several cycles.
     - medium
     - The rule is kept, and section 14.1 tells the host to change PILEUP_REJECT
       with no event of the channel queued or in flight for a defined outcome. The
       bench accepts either outcome only for events within the stated uncertainty.
     - bench run test=reject_switch on the RTL, which fails on a copy that
       samples PILEUP_REJECT one cycle earlier or later
     - passes
   * - B10
     - A pending lost flag from a reject can reach a later event after
       PILEUP_REJECT is set back to 0, and the scan ports differ, so revision B is
       not identical to revision A whenever PILEUP_REJECT is 0.
     - low
     - The claim is limited to functional mode with PILEUP_REJECT = 0 since rst_n.
     - the twelve revision A runs on the revision B RTL
     - passes
   * - B11
     - The new flops have no clock gate of their own, and leakage and the wake-up
       by ring requests add a little power. The partial ratio is not threatened.
     - low
     - The third layout plan gives the unit a gate of its own, off in idle
       (section 14.4). The power check runs the three workloads on the ECO
       netlist.
     - power on the ECO layout
     - closed: idle 14.2%, partial 54.6%, +0.096 mW at full load (signoff-7)

7. Revision B Layout Plan Review
================================

The third layout plan of revision B (the reject unit as one group in free rows on
a clock gate of its own, with a registered reject strobe next to each buffer) was
read by a reviewer who had only section 14 of the Askim-DPP Specification, its
section 11.1, the revision B section and rows of the interface specification, the
RTL patch and the ECO stage's script and settings, before the layouts of that plan
were judged. The findings are listed in this table with the change that answers
each and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 15 10

   * - ID
     - Finding
     - Severity
     - Answer
     - Covered by
     - Status
   * - R1
     - The unit's clock gate was put beside its peer at the root before global
       placement, which moves every cell that is not held, so it could land
       near its sinks, 1.2 mm away.
     - high
     - The gate is put beside its peer after global placement and held there,
       and the stage stops if it lies more than 20 um from the peer.
     - ECO stage log (11.3 um)
     - closed
   * - R2
     - The root net and eight leaves of the buffer unit's tree gain a pin, so the
       arrival at start sinks below them moves, and paths that start or end there
       are not all in the repair's set of changed paths.
     - high
     - Sign-off times every path in every mode and corner, and the clock report
       measures every sink's arrival against the aims. The repair's set takes in
       the data pins of every sink of a touched leaf.
     - sign-off slack, clock report
     - closed: setup +0.533 ns and hold +0.117 ns over all paths, core skew 0.411 ns (eco-b-12)
   * - R3
     - The gate's clock and scan enable nets were chosen among gates matched by a
       wildcard that also matches the test-input gates of the clock muxes.
     - high
     - The peers are named (the pipeline, buffer, BIST and configuration gates),
       and the stage stops unless the scan enable net traces back to scan_en
       through buffers of even parity.
     - ECO stage log
     - closed
   * - R4
     - The ECO stage reads release 1.4's synthesis constraints, whose exceptions
       might name configuration instances and miss the new paths.
     - medium
     - The ring crossing is constrained by clock (clk_core and ring_clk both
       ways), so the new paths are covered. The stage's constraints serve only the
       repair on the placement; sign-off and the repair on sign-off's parasitics
       read the constraints of every mode.
     - sign-off constrained, exceptions and slack
     - closed: constrained, exceptions and slack pass (eco-b-12)
   * - R5
     - Hold from the frame register into the unit and from the unit's read data
       into the response register in capture and shift, with the unit's tree
       built apart from the ring interface's.
     - medium
     - The repair on sign-off's parasitics works on hold in every mode on the
       changed paths, with 0.12 ns in hand.
     - sign-off hold in scan and capture
     - closed: hold +0.117 ns in scan and +0.137 ns in capture at fast (eco-b-12)
   * - R6
     - PILEUP_REJECT does not end at the AND of the reject decision. It runs
       through the buffer's whole write decision into its registers and SRAM
       enables, the longest path of the change.
     - medium
     - Section 14.5 says so. The path is timed by sign-off with the rest.
     - sign-off slack
     - closed: worst setup +0.533 ns, on a release 1.4 path (eco-b-12)
   * - R7
     - New scan links cross from one gated tree to another, and a hop can be more
       than a millimetre long.
     - medium
     - Shift hold on the new links is repaired in scan mode with the other
       changed paths, and the longest new hop is recorded. The shift and capture
       simulation runs on the final netlist. The project has no test pattern set
       to regenerate.
     - sign-off hold in scan, scan shift and capture simulation
     - closed: 16 chains shift and capture on 10,926 flops; longest new hop 1,280 um (eco-b-11)
   * - R8
     - A strobe could join a far leaf of the buffer unit's tree, and a full tree
       stopped the stage with a bare index error.
     - low
     - The stage stops with a message when no leaf of flops or SRAMs with room
       lies within 200 um of a strobe. Leaves of clock gates are left out, since
       they come up to 0.5 ns early.
     - ECO stage log
     - closed
   * - R9
     - Nothing checked that the unit's cells stay in their box and each strobe
       near its buffer.
     - low
     - The stage stops if a member lies outside the box or a strobe more than
       200 um from the centroid of its buffer's start cells.
     - ECO stage log
     - closed
   * - R10
     - The XOR acts as an OR only if the configuration block reads 0 in the new
       bits, a read next to a reject must not be delayed, and LOST_COUNT must not
       count rejects.
     - medium
     - The configuration block is unchanged and decodes neither bit; the bench
       reads every new bit and checks LOST_COUNT and the read port in the reject
       runs.
     - bench runs test=reject, test=reject_full, test=reject_clear
     - closed: the five rejection runs pass on the RTL and fail on revision A
   * - R11
     - The gate's enable opens in every cycle in which a unit register loads, if
       req_valid lasts one cycle for each access.
     - harmless
     - req_valid is a one-cycle pulse for each access in the ring interface.
     - bench runs of the rejection unit on the RTL and the final netlist
     - closed
   * - R12
     - The counting rules of section 14.2 and the interface's rows match the
       RTL; a reject one cycle after a clear's core access also leaves 1, which
       the text only implies.
     - harmless
     - Section 14.2 states the cycle for every reject around a clear or read.
     - bench run test=reject_clear
     - closed
   * - R13
     - The strobe to counter and strobe to enable paths cross two gated clocks.
     - harmless
     - A whole cycle for at most 2.7 mm, timed by sign-off.
     - sign-off slack
     - closed
   * - R14
     - The new gate adds a clock pin on the free-running root, the strobes toggle
       their clock pins while the buffer unit runs, and every ring request clocks
       the unit for one or two cycles.
     - low
     - The idle and partial runs on the ECO netlist give the ratios.
     - power on the ECO layout
     - closed: idle 14.2% and partial 54.6% of full load (eco-b-11)
   * - R15
     - Section 11.1 lacks the new gate, the buffer unit's gate now also opens for a
       strobe to clear, and the box centre in section 14.5 was misstated.
     - low
     - Section 14.4 adds both to section 11.1, and section 14.5 gives the box
       centre (2,220, 760) and its distances.
     - specification
     - closed

8. 150 MHz Grade Plan Review
============================

The plan of the 150 MHz grade (section 15 of the Askim-DPP Specification, the
closure list behind its section 15.5, the grade's constraints, flow settings,
spare cell script and sign-off configuration) was read by a reviewer who had not
written it, before the grade's layouts were judged. The findings are listed in
this table with the change that answers each and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 15 10

   * - ID
     - Finding
     - Severity
     - Answer
     - Covered by
     - Status
   * - G1
     - The spare flops have their clock pin on a tie net, so the clock report
       counts them as clock pins without a clock and fails on every grade
       layout.
     - high
     - The clock report leaves out the clock pins of cells named spare_* and
       prints how many. Any other register without a clock still fails it.
     - own check clock_report on grade-3c
     - closed: 75 spare pins left out, 0 unread
   * - G2
     - Sign-off's configuration names no spare, so its structure and
       equivalence checks may report them.
     - high
     - An entry for constant outputs named spare_* was added and sign-off failed
       it as matching no finding, since the spares' outputs drive no net. The
       entry was taken out. Equivalence passes with the spare flops.
     - sign-off structure, equiv, rtl and crossings on grade-3b
     - closed
   * - G3
     - core_period and crossing_bound stay set after a grade's constraints are
       read, so revision A's, read next in the same interpreter, take 6.666 ns
       and 6.6 ns.
     - high
     - The mission constraints unset both after use.
     - make sdc_periods, which failed on a copy without the unset
     - closed
   * - G4
     - The route stage repairs setup only to 0.0 ns on its own extraction, which
       reads the ring read-back 0.6 to 0.8 ns better than sign-off, and hold
       repair keeps only 0.3 ns of setup in hand.
     - high
     - The grade's route settings in flow/grade.mk repair setup to 0.25 ns on
       extracted routes, keep 0.55 ns in hand during hold repair and add 0.2 ns
       of hold uncertainty at the SRAM pins. A repair on sign-off's parasitics
       mends the rest.
     - grade-1 to grade-5 and grade-3c in runs/grade_150.rst
     - closed: setup +0.304 ns, hold +0.156 ns (grade-3c)
   * - G5
     - The useful skew of the plan would break the clock tree's skew aim, and the
       tree's balance pass would undo it.
     - high
     - No useful skew was used. The margins and the repair closed every class.
     - clock report on grade-3c
     - closed: clk_core skew 0.375 ns at slow
   * - G6
     - The placement fixes of the write data, buffer 0's capture register and the
       arbiter's issue_event have no step in the flow.
     - medium
     - They were not needed, and no step was added.
     - runs/grade_150.rst, section 4
     - closed
   * - G7
     - Cloning the write_data registers would break equivalence, the cells added
       by the layout and the scan capture comparison.
     - medium
     - Cloning is not part of the plan and was not used.
     - sign-off equiv, scan capture run
     - closed
   * - G8
     - The benches fall back to 7.518 ns without +period_ns, and the grade's
       design list and extra benches carry none.
     - medium
     - Sign-off adds the design list's core period to every run, and the own
       runs take it from the design list through the simulation sources.
     - the bench logs of the grade's sign-off (clk_core period 6.666 ns), event
       rate goal
     - closed
   * - G9
     - The grade's changes rebuild revisions A and B, and nothing compares the
       rebuilt layouts with their releases.
     - medium
     - make final_md5 compares both final DEFs with those of release 1.4 and
       release 1.5.
     - make final_md5 in the release run
     - closed
   * - G10
     - The SRAM read budget took A_DOUT at the 6.5 fF of the repeater that the
       fix removes, not the 17 to 36 fF of a direct load.
     - medium
     - Section 15.5 budgets 34 fF and leaves 0.18 ns at the aim.
     - specification
     - closed
   * - G11
     - make pictures_150 did nothing, and a plain fix would overwrite revision
       A's pictures.
     - low
     - The pictures carry the level's suffix, and pictures_150 draws the grade.
     - make pictures_150
     - closed
   * - G12
     - The models' read-back falls back to 7.518 ns when no core period is given.
     - low
     - The read-back stops without CORE_PERIOD, which the views' make passes.
     - own check view_readback
     - closed
   * - G13
     - The specification named sg13g2_sdfrbp_1 as the spare flop, and the script
       places sg13g2_sdfrbpq_1.
     - low
     - Section 15.4 names sg13g2_sdfrbpq_1, the flop of the design.
     - the views' spare list
     - closed
