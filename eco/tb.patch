--- a/tb/askim_tb.sv
+++ b/tb/askim_tb.sv
@@ -41,8 +41,9 @@
   localparam int REG_BASE_PRESET = 9;
   localparam int REG_BASELINE    = 10;
   localparam int REG_LOST_COUNT  = 11;
+  localparam int REG_REJECT      = 12;
 
-  localparam bit [31:0] ID_BASE  = 32'h4153_0100;
+  localparam bit [31:0] ID_BASE  = MODEL_ID_BASE;
 
   localparam int STATUS_STALE     = 0;
   localparam int STATUS_BUSY      = 1;
@@ -100,6 +101,7 @@
   typedef struct {
     bit [63:0] word;
     int        era;
+    bit        either;
   } expected_t;
 
   // Static members and methods keep one copy of the checking code, because
@@ -132,6 +134,13 @@
     static int          block_era;
     static int          block_trigger [CHANNELS];
 
+    // Pile-up rejection. An unresolved event collected while its channel is
+    // uncertain may be stored or rejected.
+    static bit          rejecting [CHANNELS];
+    static bit          uncertain [CHANNELS];
+    static int          either_stored [CHANNELS];
+    static int          either_rejected [CHANNELS];
+
     // pulse generator and model feed
     static real         pulse_shape [PULSE_SPAN];
     static int          future [CHANNELS][FUTURE_SIZE];
@@ -141,6 +150,7 @@
     static int          amplitude_high [CHANNELS];
     static bit [11:0]   sample [CHANNELS];
     static int          adc_index;
+    static real         sample_time;
     static longint      pulses_sent;
     static bit          feeding;
     static bit          mark_next;
@@ -200,6 +210,7 @@
       flag_count      = '{0, 0, 0, 0};
       block_era       = -1;
       adc_index       = 0;
+      sample_time     = 0.0;
       pulses_sent     = 0;
       feeding         = 1'b0;
       mark_next       = 1'b0;
@@ -214,6 +225,10 @@
         skipped[ch]         = 0;
         lost_flags[ch]      = 0;
         block_trigger[ch]   = -1;
+        rejecting[ch]       = 1'b0;
+        uncertain[ch]       = 1'b0;
+        either_stored[ch]   = 0;
+        either_rejected[ch] = 0;
         received[ch]        = 0;
         pulse_rate[ch]      = 0.0;
         amplitude_low[ch]   = 250;
@@ -261,8 +276,9 @@
       expected_t item;
       for (int ch = 0; ch < CHANNELS; ch++)
         while (model.pending(ch) > 0) begin
-          item.word = model.pop(ch);
-          item.era  = era;
+          item.word   = model.pop(ch);
+          item.era    = era;
+          item.either = uncertain[ch] && item.word[56];
           expected[ch].push_back(item);
         end
     endfunction
@@ -312,6 +328,7 @@
 
     static function void check_event(bit [63:0] got);
       int ch;
+      bit carried;
 
       ch = int'(got[62:60]);
       events_received++;
@@ -320,12 +337,33 @@
         flag_count[i] += got[56 + i];
       if (got[57])
         lost_flags[ch]++;
+      if (got[56] && rejecting[ch])
+        fail($sformatf("unresolved event of a rejecting channel %s", describe(got)));
       collect_model();
 
+      // events allowed either way that did not come out were rejected
+      carried = 1'b0;
+      while (expected[ch].size() > 0 && expected[ch][0].either) begin
+        if (event_matches(got, expected[ch][0], carried)) begin
+          either_stored[ch]++;
+          void'(expected[ch].pop_front());
+          return;
+        end
+        either_rejected[ch]++;
+        carried |= expected[ch].pop_front().word[57];
+      end
+
       if (expected[ch].size() == 0) begin
         fail($sformatf("unexpected event %s", describe(got)));
         return;
       end
+      if (carried) begin
+        if (!event_matches(got, expected[ch][0], 1'b1))
+          fail($sformatf("event after a rejected uncertain event\n      got      %s\n      expected %s with the lost flag",
+                         describe(got), describe(expected[ch][0].word)));
+        void'(expected[ch].pop_front());
+        return;
+      end
       if (expected[ch][0].era == block_era && block_trigger[ch] >= 0) begin
         check_block_event(got, ch);
         return;
@@ -369,10 +407,15 @@
 
     static function void check_drained();
       collect_model();
-      for (int ch = 0; ch < CHANNELS; ch++)
+      for (int ch = 0; ch < CHANNELS; ch++) begin
+        while (expected[ch].size() > 0 && expected[ch][0].either) begin
+          either_rejected[ch]++;
+          void'(expected[ch].pop_front());
+        end
         if (expected[ch].size() != 0)
           fail($sformatf("channel %0d: %0d expected events never came out, first %s",
                          ch, expected[ch].size(), describe(expected[ch][0].word)));
+      end
     endfunction
 
     static function void require_events(int ch, int minimum);
@@ -445,6 +488,7 @@
       int value;
 
       adc_index++;
+      sample_time = $realtime;
       slot = adc_index % FUTURE_SIZE;
       for (int ch = 0; ch < CHANNELS; ch++) begin
         if (pulse_rate[ch] > 0.0 && random_unit() < pulse_rate[ch])
@@ -552,10 +596,23 @@
     return value > target - 0.01 && value < target + 0.01;
   endfunction
 
+  // A stretch delays the following edges, by at most 4 ps a half period so
+  // that the port's clock checks still hold
+  real core_stretch;
+  real core_rise;
+
   task automatic run_core_clock();
+    real half;
+    real step;
     #(random_unit() * core_period);
-    forever
-      #(core_period / 2.0) clk_core = ~clk_core;
+    forever begin
+      step          = (core_stretch > 0.004) ? 0.004 : core_stretch;
+      half          = core_period / 2.0 + step;
+      core_stretch -= step;
+      #(half) clk_core = ~clk_core;
+      if (clk_core)
+        core_rise = $realtime;
+    end
   endtask
 
   task automatic run_adc_clock();
@@ -564,10 +621,17 @@
       #(adc_period / 2.0) adc_dclk = ~adc_dclk;
   endtask
 
+  // A stretch lengthens the next half period once
+  real ring_stretch;
+
   task automatic run_ring_clock();
+    real half;
     #(random_unit() * ring_period);
-    forever
-      #(ring_period / 2.0) ring_clk = ~ring_clk;
+    forever begin
+      half         = ring_period / 2.0 + ring_stretch;
+      ring_stretch = 0.0;
+      #(half) ring_clk = ~ring_clk;
+    end
   endtask
 
   // ==========================================================================
@@ -736,6 +800,7 @@
   int        ring_finished;
   bit        ring_double_execute;
   bit        ring_glitch_bit;
+  bit [31:0] id_value;
 
   // The ring shifts on clk_core in test mode
   wire ring_timing = test_mode ? clk_core : ring_clk;
@@ -778,8 +843,8 @@
             fail($sformatf("ring write echo %h, sent %h", echo[31:0], ring_last[31:0]));
         end else begin
           ring_data = echo[31:0];
-          if (ring_last[46:32] == ADDR_ID && tail_depth != 0 && ring_data != ID_BASE + 32'(tail_depth))
-            fail($sformatf("ID read %h, expected %h", ring_data, ID_BASE + 32'(tail_depth)));
+          if (ring_last[46:32] == ADDR_ID && tail_depth != 0 && ring_data != id_value)
+            fail($sformatf("ID read %h, expected %h", ring_data, id_value));
         end
       end
       ring_last        = frame_bits;
@@ -869,7 +934,7 @@
   // latency. Inputs are kept flat around each of them, so the exact word
   // does not matter.
   typedef enum int {
-    ACT_STOP_FEED, ACT_RESUME_FEED, ACT_DP_FLUSH, ACT_SET_RUN, ACT_SET_CFG
+    ACT_STOP_FEED, ACT_RESUME_FEED, ACT_DP_FLUSH, ACT_SET_RUN, ACT_SET_CFG, ACT_UNCERTAIN
   } action_kind_t;
 
   typedef struct {
@@ -924,6 +989,14 @@
           bench::model.set_run(item.value);
         ACT_SET_CFG:
           bench::model.set_cfg(item.ch, item.cfg);
+
+        // The model stores every event while either outcome is allowed
+        ACT_UNCERTAIN: begin
+          bench::uncertain[item.ch] = item.value;
+          if (item.value)
+            item.cfg.reject = 1'b0;
+          bench::model.set_cfg(item.ch, item.cfg);
+        end
         default: ;
       endcase
     end
@@ -983,11 +1056,12 @@
 
     settled        = cfg;
     settled.enable = chip_cfg[ch].enable;
+    settled.reject = chip_cfg[ch].reject;
     chip_cfg[ch]   = settled;
     bench::model.set_cfg(ch, settled);
 
-    if (cfg.enable != settled.enable) begin
-      ring_shift({1'b1, channel_addr(ch, REG_CH_CTRL), 31'h0, cfg.enable});
+    if (cfg.enable != settled.enable || cfg.reject != settled.reject) begin
+      ring_shift({1'b1, channel_addr(ch, REG_CH_CTRL), 30'h0, cfg.reject, cfg.enable});
       chip_cfg[ch] = cfg;
       schedule(ring_exec_time + 100.0, ACT_SET_CFG, ch, 1'b0, cfg);
       ring_end();
@@ -1171,12 +1245,16 @@
     #(10.0 * ring_period);
     chip_reset(200.0 + random_unit() * 300.0);
     ring_read(ADDR_ID, id);
-    if (id[31:8] != ID_BASE[31:8] || id[7:0] < 1 || id[7:0] > 3)
+    if (id[7:0] < 1 || id[7:0] > 3)
       fail($sformatf("ID read %h", id));
     else if (tail_depth == 0) begin
       tail_depth = int'(id[7:0]);
       bench::set_depth(tail_depth);
       note($sformatf("tail depth %0d", tail_depth));
+
+      // Later reads must repeat the first, which is checked once here
+      id_value = id;
+      bench::expect_equal("ID", id, bench::model.id());
     end
   endtask
 
@@ -1229,6 +1307,13 @@
     load_table_range(1'b0, 7, 63);
     load_table_range(1'b1, 0, 47);
     cfg = model_cfg_default();
+
+    // Revision B's power at full load with pile-up rejection
+    if ($test$plusargs("reject_all")) begin
+      cfg.reject = 1'b1;
+      for (int ch = 0; ch < CHANNELS; ch++)
+        bench::rejecting[ch] = 1'b1;
+    end
     start_channels(0, CHANNELS - 1, cfg);
     #(6000.0);
 
@@ -1268,6 +1353,11 @@
       fail("too few backlogged events for the drain rate");
     if (lost_total != 0)
       fail($sformatf("%0d events lost at full load", lost_total));
+    if ($test$plusargs("reject_all"))
+      note($sformatf("rejected: %0d %0d %0d %0d %0d %0d %0d %0d",
+                     bench::model.reject_count(0), bench::model.reject_count(1), bench::model.reject_count(2),
+                     bench::model.reject_count(3), bench::model.reject_count(4), bench::model.reject_count(5),
+                     bench::model.reject_count(6), bench::model.reject_count(7)));
   endtask
 
   // --------------------------------------------------------------------------
@@ -2291,6 +2381,789 @@
     check_lost_counts();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Pile-up rejection
+  // --------------------------------------------------------------------------
+  task automatic check_reject_counts();
+    bit [14:0] addrs [$];
+    bit [31:0] wants [$];
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      addrs.push_back(channel_addr(ch, REG_REJECT));
+      wants.push_back(bench::model.reject_count(ch) + bench::either_rejected[ch]);
+    end
+    check_reads(addrs, wants, "REJECT_COUNT");
+  endtask
+
+  task automatic require_rejects(int ch, int minimum);
+    if (bench::model.reject_count(ch) < minimum)
+      fail($sformatf("bench: channel %0d rejected only %0d events, the run needs %0d",
+                     ch, bench::model.reject_count(ch), minimum));
+  endtask
+
+  // Two pulses whose second trigger falls inside the first window
+  function automatic void add_pileup(int ch, int index, int spacing);
+    bench::add_pulse(ch, index, random_range(800, 1400));
+    bench::add_pulse(ch, index + spacing, random_range(1200, 1500));
+  endfunction
+
+  function automatic void pileup_burst(int first, int last, int count);
+    int start;
+    start = bench::adc_index + 60;
+    for (int i = 0; i < count; i++)
+      for (int ch = first; ch <= last; ch++)
+        add_pileup(ch, start + 70 * i + 3 * ch, random_range(4, 7));
+  endfunction
+
+  task automatic start_rejecting(int first, int last, bit [CHANNELS-1:0] reject, model_cfg_t cfg);
+    for (int ch = first; ch <= last; ch++) begin
+      cfg.reject           = reject[ch];
+      bench::rejecting[ch] = reject[ch];
+      start_channel(ch, cfg);
+    end
+    if (!ctrl_run)
+      set_run(1'b1);
+    sync_pulses(first, last);
+  endtask
+
+  // Channels 0 and 1 have a window open when the ADC reset starts, and every
+  // channel sees a pile-up as its first window after it. Pulses 150 samples
+  // ahead freeze every baseline across the gap.
+  task automatic reject_gap();
+    real exec;
+    int  gap;
+
+    exec = ring_exec_estimate();
+    gap  = bench::index_at(exec + 60.0);
+    fork
+      traffic_off_at(exec + 60.0 - 100.0 * adc_period);
+    join_none
+    for (int ch = 0; ch < CHANNELS; ch++)
+      bench::add_pulse(ch, gap - 150, random_range(600, 1500));
+    bench::add_pulse(0, gap - 20, random_range(600, 1500));
+    bench::add_pulse(1, gap - 25, random_range(600, 1500));
+    ctrl_write(ctrl_run, ctrl_dp, 1'b1);
+
+    exec = ring_exec_estimate();
+    gap  = bench::index_at(exec + 60.0);
+    for (int ch = 0; ch < CHANNELS; ch++)
+      add_pileup(ch, gap + 60, 5);
+    ctrl_write(ctrl_run, ctrl_dp, 1'b0);
+    wait_until(exec + 110.0 * adc_period);
+    bench::set_traffic(0, CHANNELS - 1, 2.0);
+  endtask
+
+  // Rejection on the even channels under full load, with pairs, an ADC
+  // reset that leaves lost flags and a clear of the counters
+  task automatic test_reject();
+    model_cfg_t cfg;
+    bit [14:0]  addrs [$];
+    bit [31:0]  wants [$];
+
+    time_limit = 1.5e6;
+    bench::set_levels(0);
+    bring_up();
+    load_small_tables();
+    cfg = model_cfg_default();
+    start_rejecting(0, CHANNELS - 1, 8'b0101_0101, cfg);
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      addrs.push_back(channel_addr(ch, REG_CH_CTRL));
+      wants.push_back({30'h0, bench::rejecting[ch], 1'b1});
+    end
+    check_reads(addrs, wants, "CH_CTRL with PILEUP_REJECT");
+    #(2500.0);
+    bench::set_traffic(0, CHANNELS - 1, 2.0);
+    #(10000.0);
+
+    pileup_burst(0, CHANNELS - 1, 12);
+    #(900.0 * adc_period);
+    reject_gap();
+    #(12000.0);
+    drain(100000.0);
+
+    note($sformatf("rejected: %0d %0d %0d %0d %0d %0d %0d %0d, %0d lost flags carried",
+                   bench::model.reject_count(0), bench::model.reject_count(1), bench::model.reject_count(2),
+                   bench::model.reject_count(3), bench::model.reject_count(4), bench::model.reject_count(5),
+                   bench::model.reject_count(6), bench::model.reject_count(7), bench::model.lost_carries));
+    for (int ch = 0; ch < CHANNELS; ch += 2)
+      require_rejects(ch, 10);
+    if (bench::model.lost_carries == 0)
+      fail("bench: no rejected event carried a lost flag");
+    if (bench::flag_count[0] < 10)
+      fail("bench: too few unresolved events on the channels that keep them");
+    check_reject_counts();
+    check_lost_counts();
+    for (int ch = 0; ch < CHANNELS; ch++)
+      bench::require_events(ch, 20);
+
+    // a write clears the counter
+    ring_write(channel_addr(2, REG_REJECT), 32'hffff_ffff);
+    bench::model.clear_reject_count(2);
+    check_reject_counts();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Rejection while the buffer is full
+  // --------------------------------------------------------------------------
+  task automatic test_reject_full();
+    model_cfg_t cfg;
+    int         at;
+    int         drops;
+
+    time_limit = 1.5e6;
+    bench::set_levels(0);
+    bring_up();
+    run_bist();
+    load_table_range(1'b0, 0, 7);
+    load_table_range(1'b1, 0, 15);
+    cfg        = config_with(100, 8, 8, 0, 8, 7, 'h1000, 256);
+    cfg.reject = 1'b1;
+    start_channel(3, cfg);
+    cfg        = config_with(100, 8, 8, 4, 8, 7, 'h1000, 256);
+    cfg.reject = 1'b1;
+    start_channel(4, cfg);
+    bench::rejecting[3] = 1'b1;
+    bench::rejecting[4] = 1'b1;
+    set_run(1'b1);
+    sync_pulses(3, 4);
+    #(2500.0);
+
+    bench::allow_drops = 1'b1;
+    evt_hold           = 1'b1;
+    #(1000.0);
+    bench::set_traffic(4, 4, 0.5);
+
+    // about 340 stored and 110 rejected events of channel 3 against a
+    // 256-event buffer
+    at = bench::adc_index + 10;
+    for (int i = 0; i < 450; i++) begin
+      if (i % 4 == 1)
+        add_pileup(3, at, 5);
+      else
+        bench::add_pulse(3, at, random_range(800, 1500));
+      at += 12;
+      if (i % 100 == 99)
+        while (bench::adc_index < at - 200)
+          #(1000.0);
+    end
+    while (bench::adc_index < at + 20)
+      #(1000.0);
+    #(2000.0);
+    evt_hold = 1'b0;
+
+    at = bench::adc_index + 10;
+    for (int i = 0; i < 20; i++) begin
+      if (i % 2 == 1)
+        add_pileup(3, at, 5);
+      else
+        bench::add_pulse(3, at, random_range(800, 1500));
+      at += 30;
+    end
+    #(20000.0);
+    drain(100000.0);
+
+    drops = bench::skipped[3];
+    note($sformatf("channel 3: %0d events dropped by the full buffer, %0d rejected, %0d lost flags",
+                   drops, bench::model.reject_count(3), bench::lost_flags[3]));
+    if (drops < 20)
+      fail($sformatf("channel 3: only %0d events dropped, the buffer did not overflow", drops));
+    if (bench::lost_flags[3] == 0)
+      fail("channel 3: no event carries the lost flag after the overflow");
+    require_rejects(3, 100);
+    check_reject_counts();
+    check_lost_counts();
+    bench::require_events(3, 256);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Rejects timed against ring requests
+  // --------------------------------------------------------------------------
+  // The frames of a trial lie whole spacings of the ring apart, plus offsets
+  // of whole core cycles. A stretch of the core clock by the excess of each
+  // spacing over whole core cycles keeps the phase of all three clocks, and
+  // the events lie the same spacings apart. The write cycle of each event,
+  // counted from its frame's core access, is then that of the first event
+  // less the frame's offset. The first frame sets PILEUP_REJECT, and the fate
+  // of its event shows on which side of the switch that cycle lies. The
+  // offsets of the reads and clears are chosen so that the model gives one
+  // outcome for every cycle on one side, so each trial is checked exactly.
+  //
+  // At one distance between closing sample and execute edge, the core clock
+  // phase decides between two adjacent write cycles. A group of four trials
+  // at one distance and four phases that gives both fates has them in the
+  // two cycles either side of the switch. The ring is stretched by 1.5 ns
+  // between groups, a fifth of a core cycle.
+  localparam int TIMED_GROUPS = 8;
+
+  // The switch lies at about 176 ns at K = 1, and each step of K moves it by
+  // two core cycles of pipeline.
+  localparam real TIMED_START = 171.0;
+
+  int  timed_spacing;
+  real timed_drift;
+  real timed_start;
+  real timed_exec;
+  real timed_shift;
+  int  timed_sample;
+  real timed_sample_at;
+  int  timed_fates [TIMED_GROUPS][2];
+  real timed_distance [TIMED_GROUPS];
+
+  // Offset in core cycles at which a read or clear changes its outcome
+  // where a PILEUP_REJECT write does
+  function automatic int matching_offset(bit clear);
+    bit same;
+    for (int offset = 0; offset < 8; offset++) begin
+      same = 1'b1;
+      for (int w = -10; w < 10; w++)
+        if ((clear ? counted_after_clear(w - offset) : !counted_before_read(w - offset)) != judged_after_write(w))
+          same = 1'b0;
+      if (same)
+        return offset;
+    end
+    fail("bench: no read or clear offset follows the PILEUP_REJECT switch");
+    return 0;
+  endfunction
+
+  // Write cycle next to the switch on the side that the event showed
+  function automatic int switch_side(bit judged_new);
+    int w;
+    w = -10;
+    while (!judged_after_write(w))
+      w++;
+    return judged_new ? w : w - 1;
+  endfunction
+
+  // Spacing closest above whole core cycles, and a first stretch of the ring
+  // that brings the closing samples to the start distance
+  task automatic timed_setup();
+    real start;
+    real phase;
+    real best;
+    real exec;
+    int  index;
+
+    best          = 1.0;
+    timed_spacing = 60;
+    for (int n = 60; n < 200; n++) begin
+      phase = real'(n) * ring_period / core_period;
+      phase = phase - $floor(phase);
+      if (phase < best) begin
+        best          = phase;
+        timed_spacing = n;
+      end
+    end
+    timed_drift = best * core_period;
+    note($sformatf("frames %0d ring periods apart, %0.3f ns over whole core cycles", timed_spacing, timed_drift));
+
+    start        = TIMED_START + 2.0 * real'(tail_depth - 1) * core_period;
+    timed_start  = start;
+    exec         = ring_exec_estimate();
+    index        = int'($floor((exec - start - bench::sample_time) / adc_period));
+    ring_stretch = start + adc_period - (exec - bench::sample_time - real'(index) * adc_period);
+    #(3.0 * ring_period);
+  endtask
+
+  // Distance and first sample of a trial, before its first frame. The
+  // trials of a group take their execute edges a quarter of a core cycle
+  // apart, each within a tenth, by a delay of up to 12 ring periods.
+  task automatic timed_begin(int trial);
+    int  group;
+    int  extra;
+    real distance;
+    real phase;
+    real error;
+    real best;
+
+    group = trial / 4;
+    if (trial % 4 == 0 && trial > 0) begin
+      ring_stretch = 1.5;
+      #(3.0 * ring_period);
+    end
+    best  = 1.0;
+    extra = 0;
+    for (int periods = 0; periods < 13; periods++) begin
+      ring_extra = periods;
+      phase      = (ring_exec_estimate() - core_rise) / core_period - (real'(trial % 4) + 0.5) / 4.0;
+      error      = phase - $floor(phase + 0.5);
+      error      = (error < 0.0) ? -error : error;
+      if (error < best) begin
+        best  = error;
+        extra = periods;
+      end
+    end
+    ring_extra      = extra;
+    timed_exec      = ring_exec_estimate();
+    timed_shift     = 0.0;
+    timed_sample    = bench::adc_index +
+                      int'((timed_exec - timed_start - 1.5 * real'(group) - bench::sample_time) / adc_period);
+    timed_sample_at = bench::sample_time + real'(timed_sample - bench::adc_index) * adc_period;
+    distance        = timed_exec - timed_sample_at;
+    if (trial == 0)
+      timed_start = distance;
+    if (trial % 4 != 0 && !near(distance, timed_distance[group]))
+      fail($sformatf("bench: trial %0d at %0.1f ns from its sample, its group at %0.1f", trial, distance,
+                     timed_distance[group]));
+    timed_distance[group] = distance;
+  endtask
+
+  // Time at which a later sample of the trial is driven
+  function automatic real timed_sample_time(int offset);
+    return timed_sample_at + real'(offset) * adc_period;
+  endfunction
+
+  // Frame at whole spacings and core cycles after the first of its trial
+  task automatic timed_frame(bit [47:0] frame_bits, int spacings, int cycles);
+    real stretch;
+    real target;
+
+    target = timed_exec + real'(spacings * timed_spacing) * ring_period + real'(cycles) * core_period;
+    if (spacings > 0) begin
+      stretch = real'(cycles) * core_period - timed_shift;
+      if (stretch < 0.0)
+        stretch += ring_period;
+      timed_shift = real'(cycles) * core_period;
+      if (stretch > 0.0) begin
+        ring_stretch = stretch;
+        #(3.0 * ring_period);
+      end
+      ring_extra = int'((target - ring_exec_estimate()) / ring_period);
+    end
+    ring_shift(frame_bits);
+    if (!near(ring_exec_time, target))
+      fail($sformatf("bench: execute edge at %0.1f, aligned at %0.1f", ring_exec_time, target));
+    core_stretch = timed_drift;
+  endtask
+
+  // The ring back on whole ring periods, so that the next trial keeps the
+  // distance of its group
+  task automatic timed_end();
+    if (timed_shift > 0.0) begin
+      ring_stretch = ring_period - timed_shift;
+      #(3.0 * ring_period);
+    end
+  endtask
+
+  function automatic string fate(bit rejected);
+    return rejected ? "rejected" : "stored";
+  endfunction
+
+  // Groups that gave both fates, and their trials on each side of the switch
+  task automatic timed_summary(string what, output int last_old, output int first_new);
+    last_old  = 0;
+    first_new = 0;
+    for (int group = 0; group < TIMED_GROUPS; group++) begin
+      note($sformatf("closing sample %0.1f ns before the switch: %0d events stored, %0d rejected",
+                     timed_distance[group], timed_fates[group][0], timed_fates[group][1]));
+      if (timed_fates[group][0] > 0 && timed_fates[group][1] > 0) begin
+        last_old  += timed_fates[group][0];
+        first_new += timed_fates[group][1];
+      end
+    end
+    note($sformatf("%s: %0d trials in the last cycle before the switch, %0d in the first after",
+                   what, last_old, first_new));
+    if (last_old == 0 || first_new == 0)
+      fail($sformatf("bench: no group of %s trials met the switch", what));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // PILEUP_REJECT written while events are in flight
+  // --------------------------------------------------------------------------
+  // Each trial switches PILEUP_REJECT on with one event and off with another
+  // at the same cycle, and reads the count between them with a reject at the
+  // offset that matches the switch. An event is stored only on one side of
+  // each switch, and the read returns exactly one more reject, so a shift of
+  // the sampling point by one cycle either way fails the trials next to it.
+  // The count is read again at the end of each trial, and an event after the
+  // second switch is stored.
+  task automatic test_reject_switch();
+    model_cfg_t cfg;
+    model_cfg_t on;
+    model_cfg_t off;
+    real        first;
+    int         read_offset;
+    int         side;
+    int         second;
+    int         last_old;
+    int         first_new;
+    int         mark_first;
+    int         mark_second;
+    bit         rejected;
+    bit         rejected_second;
+    bit [31:0]  count;
+    bit [31:0]  want;
+
+    time_limit = 2.5e6;
+    bench::set_levels(0);
+    bring_up();
+    run_bist();
+    load_table_range(1'b0, 0, 7);
+    load_table_range(1'b1, 0, 15);
+    cfg = config_with(100, 8, 8, 0, 8, 7, 'h1000, 256);
+    start_rejecting(2, 2, 8'b0000_0000, cfg);
+    #(2500.0);
+
+    read_offset = matching_offset(1'b0);
+    timed_setup();
+    count = 0;
+    for (int trial = 0; trial <= 4 * TIMED_GROUPS; trial++) begin
+
+      // The last count read of a trial answers during the first frame of the
+      // next.
+      if (trial == 4 * TIMED_GROUPS) begin
+        ring_shift({1'b0, ADDR_ID, 32'h0});
+      end else begin
+        timed_begin(trial);
+        mark_first = bench::either_stored[2];
+        second     = 10 * timed_spacing;
+        first      = timed_sample_time(0);
+        on         = chip_cfg[2];
+        on.reject  = 1'b1;
+        off        = chip_cfg[2];
+        off.reject = 1'b0;
+        add_pileup(2, timed_sample - 7, 5);
+        add_pileup(2, timed_sample - 7 + second / 2, 5);
+        add_pileup(2, timed_sample - 7 + second, 5);
+        add_pileup(2, timed_sample - 7 + second + 75, 5);
+        schedule(first - 100.0, ACT_UNCERTAIN, 2, 1'b1, off);
+        schedule(first + 100.0, ACT_UNCERTAIN, 2, 1'b0, on);
+        schedule(timed_sample_time(second) - 100.0, ACT_UNCERTAIN, 2, 1'b1, on);
+        schedule(timed_sample_time(second) + 100.0, ACT_UNCERTAIN, 2, 1'b0, off);
+        timed_frame({1'b1, channel_addr(2, REG_CH_CTRL), 30'h0, 2'b11}, 0, 0);
+        chip_cfg[2] = on;
+      end
+
+      // the trial before
+      if (trial > 0) begin
+        rejected_second = (bench::either_stored[2] == mark_second);
+        if (rejected_second != !judged_after_write(side))
+          fail($sformatf("trial %0d: the event at the second switch was %s, the first %s", trial - 1,
+                         fate(rejected_second), fate(rejected)));
+        want = count + 32'(rejected) + 32'd1 + 32'(rejected_second);
+        bench::expect_equal("REJECT_COUNT at the end of a trial", ring_data, want);
+        count = ring_data;
+      end
+      ring_end();
+      if (trial == 4 * TIMED_GROUPS)
+        break;
+
+      // the read, then the second switch at the cycle of the first
+      timed_frame({1'b0, channel_addr(2, REG_REJECT), 32'h0}, 1, read_offset);
+      ring_end();
+      timed_frame({1'b1, channel_addr(2, REG_CH_CTRL), 30'h0, 2'b01}, 2, 0);
+      chip_cfg[2] = off;
+      rejected    = (bench::either_stored[2] == mark_first);
+      side        = switch_side(rejected);
+      mark_second = bench::either_stored[2];
+      timed_fates[trial / 4][rejected]++;
+      want = count + 32'(rejected) + 32'(counted_before_read(side - read_offset));
+      if (ring_data != want)
+        fail($sformatf("REJECT_COUNT read %0d cycles after a switch with the event %s: %0d, expected %0d",
+                       read_offset, fate(rejected), ring_data, want));
+      ring_end();
+      ring_shift({1'b0, channel_addr(2, REG_REJECT), 32'h0});
+      ring_end();
+      timed_end();
+    end
+
+    timed_summary("switch", last_old, first_new);
+    drain(100000.0);
+    note($sformatf("events at a switch: %0d stored, %0d rejected",
+                   bench::either_stored[2], bench::either_rejected[2]));
+    require_rejects(2, 4 * TIMED_GROUPS);
+    bench::require_events(2, 8 * TIMED_GROUPS);
+    check_reject_counts();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // REJECT_COUNT cleared in the cycle of a reject
+  // --------------------------------------------------------------------------
+  // Each trial switches PILEUP_REJECT on with one event, then clears the
+  // count and reads it, each with a reject at the offset that matches the
+  // switch. Next to the switch the clear's reject is counted in the cycle
+  // where the clear applies, and the read's reject is written in the cycle
+  // before its access. The count is read again once the read's reject is
+  // counted, and PILEUP_REJECT is switched off.
+  task automatic test_reject_clear();
+    model_cfg_t cfg;
+    model_cfg_t on;
+    model_cfg_t off;
+    real        first;
+    int         clear_offset;
+    int         read_offset;
+    int         side;
+    int         mark;
+    int         last_old;
+    int         first_new;
+    bit         rejected;
+    bit         kept;
+    bit         seen;
+
+    time_limit = 2.5e6;
+    bench::set_levels(0);
+    bring_up();
+    run_bist();
+    load_table_range(1'b0, 0, 7);
+    load_table_range(1'b1, 0, 15);
+    cfg = config_with(100, 8, 8, 0, 8, 7, 'h1000, 256);
+    start_rejecting(6, 6, 8'b0000_0000, cfg);
+    #(2500.0);
+
+    clear_offset = matching_offset(1'b1);
+    read_offset  = matching_offset(1'b0);
+    timed_setup();
+    for (int trial = 0; trial < 4 * TIMED_GROUPS; trial++) begin
+      timed_begin(trial);
+      first      = timed_sample_time(0);
+      on         = chip_cfg[6];
+      on.reject  = 1'b1;
+      off        = chip_cfg[6];
+      off.reject = 1'b0;
+      add_pileup(6, timed_sample - 7, 5);
+      add_pileup(6, timed_sample - 7 + 5 * timed_spacing, 5);
+      add_pileup(6, timed_sample - 7 + 10 * timed_spacing, 5);
+      schedule(first - 100.0, ACT_UNCERTAIN, 6, 1'b1, off);
+      schedule(first + 100.0, ACT_UNCERTAIN, 6, 1'b0, on);
+      mark = bench::either_stored[6];
+      timed_frame({1'b1, channel_addr(6, REG_CH_CTRL), 30'h0, 2'b11}, 0, 0);
+      chip_cfg[6] = on;
+      ring_end();
+      timed_frame({1'b1, channel_addr(6, REG_REJECT), 32'h0}, 1, clear_offset);
+      ring_end();
+      timed_frame({1'b0, channel_addr(6, REG_REJECT), 32'h0}, 2, read_offset);
+      ring_end();
+
+      // the read's answer, and the count once its reject is in
+      ring_shift({1'b0, channel_addr(6, REG_REJECT), 32'h0});
+      rejected = (bench::either_stored[6] == mark);
+      side     = switch_side(rejected);
+      kept     = counted_after_clear(side - clear_offset);
+      seen     = counted_before_read(side - read_offset);
+      timed_fates[trial / 4][rejected]++;
+      if (ring_data != 32'(kept) + 32'(seen))
+        fail($sformatf("REJECT_COUNT read after a clear with the switch's event %s: %0d, expected %0d",
+                       fate(rejected), ring_data, 32'(kept) + 32'(seen)));
+      ring_end();
+      ring_shift({1'b1, channel_addr(6, REG_CH_CTRL), 30'h0, 2'b01});
+      schedule(ring_exec_time + 100.0, ACT_SET_CFG, 6, 1'b0, off);
+      chip_cfg[6] = off;
+      if (ring_data != 32'(kept) + 32'd1)
+        fail($sformatf("REJECT_COUNT after a clear with the switch's event %s: %0d, expected %0d",
+                       fate(rejected), ring_data, 32'(kept) + 32'd1));
+      ring_end();
+      timed_end();
+    end
+
+    timed_summary("clear", last_old, first_new);
+    note($sformatf("%0d clears met their reject in the cycle where they applied", first_new));
+    require_rejects(6, 8 * TIMED_GROUPS);
+    drain(100000.0);
+    ring_write(channel_addr(6, REG_REJECT), 32'h0);
+    bench::model.clear_reject_count(6);
+    bench::either_rejected[6] = 0;
+    check_reject_counts();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Every reset in traffic with rejection on
+  // --------------------------------------------------------------------------
+  // The first frame after each reset reads the new registers
+  task automatic check_after_reset(string what, bit cleared);
+    bit [14:0] addrs [$];
+    bit [31:0] wants [$];
+    for (int ch = 0; ch < 4; ch++) begin
+      addrs.push_back(channel_addr(ch, REG_REJECT));
+      wants.push_back(cleared ? 0 : bench::model.reject_count(ch));
+    end
+    for (int ch = 0; ch < 4; ch++) begin
+      addrs.push_back(channel_addr(ch, REG_CH_CTRL));
+      wants.push_back({30'h0, chip_cfg[ch].reject, chip_cfg[ch].enable});
+    end
+    addrs.push_back(ADDR_ID);
+    wants.push_back(bench::model.id());
+    check_reads(addrs, wants, what);
+  endtask
+
+  // The port is held with the buffers filling and released just before the
+  // reset. Traffic stops 2 us ahead, so that no reject is in flight.
+  task automatic busy_port_ahead();
+    evt_hold = 1'b1;
+    #(8000.0);
+    bench::set_traffic(0, CHANNELS - 1, 0.0);
+    #(2000.0);
+    fork
+      release_hold_at(ring_exec_estimate() - 1000.0);
+    join_none
+  endtask
+
+  task automatic test_reject_resets();
+    model_cfg_t cfg;
+    real        exec;
+
+    time_limit = 2.0e6;
+    bench::set_levels(0);
+    bring_up();
+    load_small_tables();
+    cfg = model_cfg_default();
+    start_rejecting(0, 3, 8'b0000_0011, cfg);
+    #(2500.0);
+    bench::set_traffic(0, 3, 2.0);
+    pileup_burst(0, 3, 8);
+    #(15000.0);
+
+    note("datapath reset with rejection on");
+    busy_port_ahead();
+    ctrl_write(1'b1, 1'b1, 1'b0);
+    ctrl_write(1'b1, 1'b0, 1'b0);
+    check_after_reset("after the datapath reset", 1'b0);
+    sync_pulses(0, 3);
+    bench::set_traffic(0, 3, 2.0);
+    pileup_burst(0, 3, 8);
+    #(15000.0);
+
+    note("ADC reset with rejection on");
+    exec = ring_exec_estimate();
+    fork
+      traffic_off_at(exec + 60.0 - 100.0 * adc_period);
+    join_none
+    ctrl_write(1'b1, 1'b0, 1'b1);
+    ctrl_write(1'b1, 1'b0, 1'b0);
+    check_after_reset("after the ADC reset", 1'b0);
+    bench::set_traffic(0, 3, 2.0);
+    pileup_burst(0, 3, 8);
+    #(15000.0);
+
+    note("BIST with rejection on");
+    busy_port_ahead();
+    ctrl_write(1'b1, 1'b1, 1'b0);
+    ring_write(ADDR_BIST_CTRL, 32'h1);
+    clear_enables();
+    wait_bist_done(12);
+    check_after_reset("after BIST", 1'b0);
+    ring_write(ADDR_STATUS, 32'h1 << STATUS_STALE);
+    bench::clear_tables();
+    load_small_set();
+    ctrl_write(1'b1, 1'b0, 1'b0);
+    start_rejecting(0, 3, 8'b0000_0011, cfg);
+    #(2500.0);
+    bench::set_traffic(0, 3, 2.0);
+    pileup_burst(0, 3, 8);
+    #(15000.0);
+
+    note("rst_n with rejection on");
+    #(random_unit() * 1000.0);
+    assert_reset();
+    #(200.0);
+    @(negedge ring_clk);
+    release_reset();
+    repeat (2)
+      @(posedge ring_clk);
+    check_after_reset("after rst_n", 1'b1);
+    for (int ch = 0; ch < 4; ch++)
+      bench::rejecting[ch] = 1'b0;
+    bench::set_traffic(0, CHANNELS - 1, 0.0);
+    #(real'(PULSE_SPAN + 20) * adc_period);
+    start_rejecting(0, 3, 8'b0000_0110, cfg);
+    #(2500.0);
+    bench::set_traffic(0, 3, 2.0);
+    pileup_burst(0, 3, 8);
+    #(15000.0);
+
+    drain(100000.0);
+    check_reject_counts();
+    check_lost_counts();
+    for (int ch = 1; ch < 3; ch++)
+      require_rejects(ch, 5);
+    for (int ch = 0; ch < 4; ch++)
+      bench::require_events(ch, 15);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Reject counter saturation
+  // --------------------------------------------------------------------------
+  // Every channel takes a comb of steps, low for two samples and high for two.
+  // With R = 8 and L = 8 each window sees a second trigger after four samples
+  // and closes after eight, so every channel rejects one event in 8 samples.
+  // The 50 M events/s of the eight channels stay below the pipeline's 66.5 at
+  // K = 1. Over 65,535 rejects take about 10.5 ms, so this run is kept out of
+  // the sign-off bench.
+  localparam int COMB_HEIGHT = 400;
+  localparam int COMB_WINDOW = 8;
+
+  // Windows of comb on every channel, starting on a multiple of 4 so that the
+  // triggers pair up
+  task automatic reject_comb(int windows);
+    int next;
+    int last;
+
+    next = bench::adc_index + 60;
+    next = next - next % 4;
+    last = next + windows * COMB_WINDOW;
+    while (next < last) begin
+      while (next < last && next < bench::adc_index + 1800) begin
+        if (next % 4 >= 2)
+          for (int ch = 0; ch < CHANNELS; ch++)
+            bench::add_value(ch, next, COMB_HEIGHT);
+        next++;
+      end
+      #(10000.0);
+    end
+    while (bench::adc_index < last + 20)
+      #(1000.0);
+    #(2000.0);
+  endtask
+
+  task automatic expect_reject_counts(bit [31:0] want, string what);
+    bit [14:0] addrs [$];
+    bit [31:0] wants [$];
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      addrs.push_back(channel_addr(ch, REG_REJECT));
+      wants.push_back(want);
+    end
+    check_reads(addrs, wants, what);
+  endtask
+
+  task automatic test_reject_saturate();
+    model_cfg_t cfg;
+
+    time_limit = 14.0e6;
+    bench::set_levels(0);
+    bring_up();
+    load_small_tables();
+    cfg = config_with(100, 8, 8, 0, 8, 7, 'h1000, 256);
+    start_rejecting(0, CHANNELS - 1, 8'hff, cfg);
+    #(2500.0);
+
+    // 16 below the top
+    reject_comb(65519);
+    note($sformatf("rejected before the top: %0d %0d %0d %0d %0d %0d %0d %0d",
+                   bench::model.reject_count(0), bench::model.reject_count(1), bench::model.reject_count(2),
+                   bench::model.reject_count(3), bench::model.reject_count(4), bench::model.reject_count(5),
+                   bench::model.reject_count(6), bench::model.reject_count(7)));
+    check_reject_counts();
+
+    // 40 more reach the top and 100 more stay there
+    reject_comb(40);
+    expect_reject_counts(32'hffff, "REJECT_COUNT at the top");
+    reject_comb(100);
+    expect_reject_counts(32'hffff, "REJECT_COUNT held at the top");
+    for (int ch = 0; ch < CHANNELS; ch++)
+      if (bench::model.reject_count(ch) != 'hffff)
+        fail($sformatf("bench: channel %0d did not saturate", ch));
+    check_reject_counts();
+
+    // cleared, then counting again from 0
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      ring_write(channel_addr(ch, REG_REJECT), 32'h0);
+      bench::model.clear_reject_count(ch);
+    end
+    expect_reject_counts(32'h0, "REJECT_COUNT after the clear");
+    reject_comb(30);
+    expect_reject_counts(32'd30, "REJECT_COUNT counting again");
+    drain(100000.0);
+    check_reject_counts();
+    check_lost_counts();
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -2329,6 +3202,12 @@
   initial begin wait (test_index == 10); test_adcreset(); finish_run(); end
   initial begin wait (test_index == 11); test_baseline(); finish_run(); end
   initial begin wait (test_index == 12); test_tables();   finish_run(); end
+  initial begin wait (test_index == 13); test_reject();        finish_run(); end
+  initial begin wait (test_index == 14); test_reject_full();   finish_run(); end
+  initial begin wait (test_index == 15); test_reject_switch(); finish_run(); end
+  initial begin wait (test_index == 16); test_reject_clear();  finish_run(); end
+  initial begin wait (test_index == 17); test_reject_resets(); finish_run(); end
+  initial begin wait (test_index == 18); test_reject_saturate(); finish_run(); end
 
   initial begin
     string known [$];
@@ -2376,6 +3255,8 @@
     ring_finished      = 0;
     ring_double_execute = 1'b0;
     ring_glitch_bit    = 1'b0;
+    ring_stretch       = 0.0;
+    core_stretch       = 0.0;
     rate_channel       = '0;
     ctrl_run           = 1'b0;
     ctrl_dp            = 1'b0;
@@ -2396,7 +3277,8 @@
     note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));
 
     known = '{"workload", "idle", "partial", "resets", "bist", "pileup", "grants",
-              "overflow", "dpreset", "adcreset", "baseline", "tables"};
+              "overflow", "dpreset", "adcreset", "baseline", "tables", "reject", "reject_full",
+              "reject_switch", "reject_clear", "reject_resets", "reject_saturate"};
     selected = 0;
     foreach (known[i])
       if (known[i] == test_name)
--- a/tb/askim_ext_tb.sv
+++ b/tb/askim_ext_tb.sv
@@ -25,7 +25,7 @@
   localparam int REG_THRESHOLD  = 1;
   localparam int REG_BASE_SHIFT = 3;
 
-  localparam bit [31:0] ID_BASE  = 32'h4153_0100;
+  localparam bit [31:0] ID_BASE  = 32'h4153_0200;
   localparam bit [31:0] GAIN_ONE = 32'h1000;
 
   // ==========================================================================
--- a/tb/askim_wake_tb.sv
+++ b/tb/askim_wake_tb.sv
@@ -35,7 +35,7 @@
   localparam bit [31:0] RUN       = 32'h1;
   localparam bit [31:0] DP_RESET  = 32'h2;
   localparam bit [31:0] ADC_RESET = 32'h4;
-  localparam bit [31:0] ID_BASE   = 32'h4153_0100;
+  localparam bit [31:0] ID_BASE   = 32'h4153_0200;
 
   localparam bit [31:0] STALE_TABLE = 32'h1;
   localparam bit [31:0] BIST_BUSY   = 32'h2;
