.. 
   ----------------------------------------------------------------------------
   dpreset_walk.rst  The bench's datapath reset walk at any core period
   ----------------------------------------------------------------------------

=======================================
walk-1: the datapath reset walk of 1.6
=======================================

The bench's dpreset run puts ten datapath resets (CTRL.DP_RESET) on a stream of
events and checks that each event in progress is finished whole, that every
event matches the model and that every channel delivers at least 20 events. It
must place a reset on each word of an event and between events. Release 1.5's
run did this at 7.518 ns only: at the 150 MHz grade's 6.666 ns it counted no
reset on word 0 for any seed, and the grade's bench, coverage, mutant and gate
runs stopped on it (grade-3c, runs/grade_150.rst). This record gives the cause,
the corrected run and its checks. Only ``test_dpreset`` changed in the bench;
rtl/, the model and the other benches are unchanged.

1. Cause
========

Release 1.5's run took the reset's place in the event as the time from the
start of the last event on the port to the execute edge plus 45 ns, in words of
two core periods. The 45 ns is the reset's latency at 7.518 ns (six clk_core
cycles); at 6.666 ns it is 40 ns, so the count was late by about 0.4 of a word.

``scripts/dpreset_probe.sv`` prints, from inside the output unit, the word on
which each reset really arrives (section 3). Bound into release 1.5's bench at
6.666 ns (release 1.5's bench of commit 46ebeea, RTL unchanged since, the
simulator), it gave these counts over the walk's ten resets, against the
bench's own::

   seed  probe: word 0  word 1  word 2  word 3  between   bench: word 0  word 1  word 2  word 3  between
      9             2       4       1       3        0            0       2       4       1        3
     13             2       4       1       3        0            0       2       4       1        3
     14             1       5       1       3        0            0       2       4       1        3
     15             2       3       3       2        0            0       2       4       2        2
     16             1       5       2       2        0            0       2       4       2        2
     17             2       4       2       2        0            0       3       3       2        2
     18             2       4       1       3        0            0       2       4       1        3
     19             2       4       2       2        0            0       2       5       1        2
     20             1       5       2       2        0            0       2       4       2        2
     21             2       4       2       2        0            0       3       3       2        2
     22             1       5       1       3        0            0       2       4       1        3
     23             2       4       2       2        0            0       2       5       1        2

Every seed put one or two resets on word 0, and none between events. The old
run counted the word-0 resets one word late and some word-3 resets as between
events, so its miss was in the count, not in the stimulus. It still placed
nothing between events, and its 45 ns fitted one period only.

2. The corrected run
====================

- **Latency in cycles.** The CTRL write takes effect at the fourth clk_core
  edge after the execute edge, the first being the edge at which the
  synchronizer takes the request toggle (Askim-DPP Specification, section 3.3),
  and the datapath reset's merge register follows at the fifth and asserts the
  reset at once (section 8.1). The output unit sees the reset in the cycle
  after the fifth rising clk_core edge after the execute edge. The run counts
  these edges from the execute edge it sees at the ring pins.
- **Word read at the port.** In the middle of that cycle the run takes the time
  of the last falling edge of evt_clk, where the word now on evt_data was put
  there. Once the write has finished, the place is the number of words from
  the start of the last event that the port sent to that time: 0 to 3 on an
  event, 4 or more between events. An event that starts after that time is an
  error (the reset drops the event fetched ahead).
- **Steps.** Resets 0 to 7 release evt_hold four events before the execute
  edge, one clk_core cycle earlier each time. The first event after the release
  starts within 8 evt_clk periods (Askim-DPP Interface Specification, section
  3.3) and the backlog then runs without a gap, so each step moves the reset
  one cycle later in the event. Events start only where evt_clk falls: a
  release one cycle off that phase starts its stream at the next word
  boundary. Steps 1, 3, 5 and 7 therefore fall on four different words
  whatever the phase, and every word gets at least one reset at any period.
- **Between events.** Reset 8 keeps the hold on over the reset, with an event
  fetched ahead, which the reset must drop. Reset 9 lets the port run empty
  first. The run now also fails when no reset falls between events.
- **Ending.** The resets drop the backlogs, so the closing traffic lasts 20 us
  in place of 10 us, and every channel still delivers 20 events.

The whole change against release 1.5's bench (``git diff 46ebeea 7fdf2d1 --
tb/askim_tb.sv``)::

   diff --git a/tb/askim_tb.sv b/tb/askim_tb.sv
   index 60d509a..fec706d 100644
   --- a/tb/askim_tb.sv
   +++ b/tb/askim_tb.sv
   @@ -1797,10 +1797,22 @@ module askim_tb;
        evt_hold = 1'b0;
      endtask

   +  // The CTRL write takes effect at the fourth clk_core edge after the execute
   +  // edge, the first being the edge at which the synchronizer takes the request
   +  // toggle, and the merge register of the datapath reset follows at the fifth
   +  // and asserts the reset at once (Askim-DPP Specification, sections 3.3 and
   +  // 8.1). The output unit therefore sees the reset in the clk_core cycle after
   +  // the fifth rising edge after the execute edge, and the reset falls on the
   +  // word that is then on evt_data. Its place in the event is read at the port:
   +  // the words from the start of the last event that the port sends.
      task automatic test_dpreset();
        model_cfg_t cfg;
        real        exec;
   +    real        exec_seen;
        real        event_period;
   +    real        word_time;
   +    int         executed;
   +    int         edges;
        int         position;

        time_limit   = 1.5e6;
   @@ -1814,34 +1826,75 @@ module askim_tb;
        foreach (position_hits[i])
          position_hits[i] = 0;

   -    // The hold is released a whole number of events before the execute
   -    // edge, less a step of half a word per iteration, so the reset walks
   -    // across the event
   +    // Iterations 0 to 7 release the hold four events before the execute edge,
   +    // and one clk_core cycle earlier in each. The first event after the release
   +    // starts within 8 evt_clk periods, two events (Askim-DPP Interface
   +    // Specification, section 3.3), and events then follow without a gap, so the
   +    // reset finds the port at least two events into the backlog, one cycle
   +    // later in the event at each step. Events start only where evt_clk falls,
   +    // which takes the start to the next word boundary where the release is one
   +    // cycle off it; each step of two cycles still moves the reset by one word,
   +    // so steps 1, 3, 5 and 7 fall on four different words whatever the phase of
   +    // evt_clk. Iteration 8 keeps the hold on over the reset, with an event
   +    // fetched ahead, and iteration 9 lets the port run empty first: both put
   +    // the reset between events.
        for (int iteration = 0; iteration < 10; iteration++) begin
          bench::set_traffic(0, CHANNELS - 1, 2.0);
          evt_hold = 1'b1;
          #(3000.0);
          bench::set_traffic(0, CHANNELS - 1, 0.0);
   +      if (iteration == 9) begin
   +        evt_hold = 1'b0;
   +        wait_port_idle(real'(PULSE_SPAN + 20) * adc_period, 100000.0);
   +      end
          ring_extra = iteration % 3;
          exec = ring_exec_estimate();
   +      if (iteration < 8)
   +        fork
   +          release_hold_at(exec - 4.0 * event_period - real'(iteration) * core_period);
   +        join_none
   +      executed = ring_executed;
          fork
   -        release_hold_at(exec - 20.0 * event_period - real'(iteration % 8) * core_period);
   -      join_none
   -      ctrl_write(1'b1, 1'b1, 1'b0);
   -      position = int'((exec + 45.0 - last_start_time) / (2.0 * core_period) - 0.5);
   -      position_hits[(position > 3 || position < 0) ? 4 : position]++;
   +        ctrl_write(1'b1, 1'b1, 1'b0);
   +        begin
   +          wait (ring_executed != executed);
   +          exec_seen = ring_exec_time;
   +          edges     = 0;
   +          while (edges < 5) begin
   +            @(posedge clk_core);
   +            if ($realtime > exec_seen)
   +              edges++;
   +          end
   +          @(negedge clk_core);
   +          word_time = last_evt_fall;
   +        end
   +      join
   +      evt_hold = 1'b0;
   +      position = int'((word_time - last_start_time) / (2.0 * core_period));
   +      if (position < 0)
   +        fail($sformatf("an event started %0.3f ns after the datapath reset reached the port",
   +                       last_start_time - word_time));
   +      else
   +        position_hits[(position > 3) ? 4 : position]++;
   +      note($sformatf("datapath reset %0d: execute edge %0.3f ns, %s", iteration, exec_seen,
   +                     (position > 3) ? "between events" :
   +                     (position < 0) ? "after an event start" : $sformatf("word %0d", position)));
          ctrl_write(1'b1, 1'b0, 1'b0);
          sync_pulses(0, CHANNELS - 1);
          #(1000.0);
        end
   +    // The resets drop the backlogs, so the run ends with traffic long enough
   +    // for every channel to deliver its events
        bench::set_traffic(0, CHANNELS - 1, 2.0);
   -    #(10000.0);
   +    #(20000.0);
        drain(100000.0);
        note($sformatf("reset at word 0..3 of an event: %0d %0d %0d %0d, between events %0d",
                       position_hits[0], position_hits[1], position_hits[2], position_hits[3], position_hits[4]));
        for (int i = 0; i < 4; i++)
          if (position_hits[i] == 0)
            fail($sformatf("bench: no datapath reset fell on word %0d", i));
   +    if (position_hits[4] == 0)
   +      fail("bench: no datapath reset fell between events");
        for (int ch = 0; ch < CHANNELS; ch++)
          bench::require_events(ch, 20);
      endtask

3. Runs
=======

3.1 Both periods, twelve seeds
------------------------------

``make dpreset_walk`` (commit a471d60, the simulator on RTL) runs the dpreset
run at 7.518 ns (design.json) and 6.666 ns (design_150.json) for seed 9 and
seeds 13 to 23, with the probe bound in. ``scripts/dpreset_walk.py`` checks
that each run passes, that its totals agree with its ten resets, that every
word and the place between events has a reset, and that each reset's word
equals the probe's. All 24 runs passed and all 240 resets agreed with the
probe (walk-1)::

   clk_core (ns)  seed  word 0  word 1  word 2  word 3  between  verdict  errors
           7.518     9       3       2       1       2        2     PASS       0
           7.518    13       2       3       1       2        2     PASS       0
           7.518    14       2       3       1       2        2     PASS       0
           7.518    15       2       3       1       2        2     PASS       0
           7.518    16       3       2       1       2        2     PASS       0
           7.518    17       2       3       1       2        2     PASS       0
           7.518    18       3       2       1       2        2     PASS       0
           7.518    19       2       3       1       2        2     PASS       0
           7.518    20       3       2       1       2        2     PASS       0
           7.518    21       2       3       1       2        2     PASS       0
           7.518    22       1       3       1       3        2     PASS       0
           7.518    23       1       3       1       3        2     PASS       0
           6.666     9       2       2       1       3        2     PASS       0
           6.666    13       2       2       1       3        2     PASS       0
           6.666    14       1       3       1       3        2     PASS       0
           6.666    15       1       2       3       2        2     PASS       0
           6.666    16       1       3       2       2        2     PASS       0
           6.666    17       1       3       2       2        2     PASS       0
           6.666    18       2       2       1       3        2     PASS       0
           6.666    19       1       3       2       2        2     PASS       0
           6.666    20       1       3       2       2        2     PASS       0
           6.666    21       1       3       2       2        2     PASS       0
           6.666    22       1       3       1       3        2     PASS       0
           6.666    23       1       3       2       2        2     PASS       0

The check was seen to fail on bad input: on a copy of the seed 9 log at
6.666 ns with the probe's word 0 changed to word 2 it reported the two resets
that then differ, and on the logs of the fault runs below it reported that
neither run passed.

3.2 A fault on word 0
---------------------

``scripts/dpreset_word0.patch`` makes a copy of the RTL outside rtl/ in which
the output unit stops sending an event when a reset arrives while its first
word is out::

   assign sending = words_left != '0 && !(reset_request && words_left == 2'd3);

A reset on words 1 to 3 or between events sees the unit as before, so only a
reset on word 0 shows the fault. ``make dpreset_fault`` runs seed 9 at both
periods on the copy. It passes only if each run fails, each of its event
mismatches comes with a reset that the bench placed on word 0, and every reset
on word 0 brought one. Both runs failed that way (walk-1)::

   clk_core (ns)  seed  word 0  word 1  word 2  word 3  between  verdict  errors
           7.518     9       3       2       1       2        2     FAIL       6
           6.666     9       2       2       1       3        2     FAIL       4

The same copy passed the other eleven runs of the bench at 7.518 ns (workload,
idle, partial, resets, bist, pileup, grants, overflow, adcreset, baseline,
tables; seeds 1 to 12): no other run puts a datapath reset on word 0. The
fault check was seen to fail on bad input: on the logs of the clean RTL it
reported that the faulty RTL passed and that no mismatch came with a reset.

Both checks are part of ``make check``, which the CI runs.

3.3 Sign-off's runs
-------------------

``signoff run`` with ``--only lock,design,bench,coverage,mutants`` ran on the
work tree with the corrected bench (commit 7fdf2d1), one run per level at ``-j
4``, the three side by side (walk-1). Sign-off builds the bench with Verilator,
which gave the same ten places as the simulator at each period. Coverage and
mutants are given with all benches (from each run's report) and, in brackets,
by the main bench alone.

==========  ==========  ===================================  ====================================
Level       bench       coverage, lines and branches         mutants caught, all and control
==========  ==========  ===================================  ====================================
askim       17 of 17    1,003 of 1,007 (99.6%), 404 of 409   29 of 30, 18 of 20 (86.7%, 85.0%)
                        (98.8%); main bench 99.4%, 98.5%
askim-150   17 of 18    1,003 of 1,007 (99.6%), 404 of 409   29 of 30, 18 of 20 (86.7%, 85.0%)
                        (98.8%); main bench 99.4%, 98.5%
askim-b     17 of 17    1,052 of 1,058 (99.4%), 427 of 433   29 of 30, 18 of 20 (83.3%, 75.0%)
                        (98.6%); main bench 98.9%, 97.9%
==========  ==========  ===================================  ====================================

At askim-150 each of bench, coverage and mutants failed one item, and only
that one: nothing failed any more under its pending row; the four dpreset rows then left
``signoff/pending`` (commit a2db640). The survivors are those of signoff-7 (channel
0's in_mark never reset; step_extend of channel 6 and the table request's
condition stuck at 1), and the figures equal signoff-7's. The main runs took 49 to 52
s together on the loaded machine, against the 40 s aimed at (release 1.5: 44
s); the dpreset run is 10 us of simulated time longer than before.

Revision B's main bench alone catches 25 of the 30 mutants drawn over all
modules (83.3%) and 15 of the 20 in control logic (75.0%). Release 1.5's bench
gives the same: ``--only mutants`` of askim-b on a clean checkout of commit
0078a53, whose bench is release 1.5's, read 83.3% and 75.0% with the same three
survivors. Sign-off's ``--release`` counts the main bench alone, and 25 of 30
is one under its bar of 26; the release runs of this project do not use
``--release``, since routing stays open on its ``tool:`` row, and with the
extra benches revision B catches 29 of 30. This is listed as a weakness of
revision B's main bench, not of the corrected walk.

4. Not Checked
==============

- The probe needs the RTL's names, so the port reading is compared with it on
  RTL only. On the netlists the same run gives the same words in sign-off's
  gate runs, which have no delays.
- With clock insertion and pad delays, as on silicon, the execute edge can
  move by one clk_core cycle against the core clock. The count would then be
  off by half a word; the odd steps still put a reset on each word.
- Metastability is not simulated: a late synchronizer flop adds one cycle, as
  in the previous item.
