// ----------------------------------------------------------------------------
// askim_tb.sv  Self-checking top-level testbench of Askim-DPP
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module askim_tb;

  import askim_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHANNELS     = 8;
  localparam int  PULSE_SPAN   = 40;
  localparam int  FUTURE_SIZE  = 2048;
  localparam int  OFFSET_RANGE = 8;
  localparam int  ERROR_PRINTS = 40;
  localparam int  ERA_LIMIT    = 1024;
  localparam real NEVER        = 1.0e18;

  localparam bit [14:0] ADDR_CTRL        = 15'h0000;
  localparam bit [14:0] ADDR_STATUS      = 15'h0001;
  localparam bit [14:0] ADDR_BIST_CTRL   = 15'h0002;
  localparam bit [14:0] ADDR_BIST_RESULT = 15'h0003;
  localparam bit [14:0] ADDR_ID          = 15'h0004;
  localparam bit [14:0] ADDR_TIMESTAMP   = 15'h0005;
  localparam bit [14:0] ADDR_CORR        = 15'h1000;
  localparam bit [14:0] ADDR_SHAPE       = 15'h1100;

  localparam int REG_CH_CTRL     = 0;
  localparam int REG_THRESHOLD   = 1;
  localparam int REG_HYSTERESIS  = 2;
  localparam int REG_BASE_SHIFT  = 3;
  localparam int REG_PRETRIG     = 4;
  localparam int REG_RETRIG      = 5;
  localparam int REG_MAX_LEN     = 6;
  localparam int REG_GAIN        = 7;
  localparam int REG_HOLDOFF     = 8;
  localparam int REG_BASE_PRESET = 9;
  localparam int REG_BASELINE    = 10;
  localparam int REG_LOST_COUNT  = 11;

  localparam bit [31:0] ID_BASE  = 32'h4153_0100;

  localparam int STATUS_STALE     = 0;
  localparam int STATUS_BUSY      = 1;
  localparam int STATUS_DONE      = 2;
  localparam int STATUS_FAIL      = 3;
  localparam int STATUS_BIST_REF  = 4;
  localparam int STATUS_EN_REF    = 5;
  localparam int STATUS_TABLE_REF = 6;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        clk_core;
  logic        rst_n;
  logic        adc_dclk;
  logic [5:0]  adc_pins [CHANNELS];
  wire  [15:0] evt_data;
  wire         evt_clk;
  logic        evt_hold;
  logic        ring_clk;
  logic        ring_din;
  logic        ring_load;
  wire         ring_dout;
  logic        test_mode;
  logic        scan_en;

  askim_chip dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .adc_dclk  (adc_dclk),
    .adc_data0 (adc_pins[0]),
    .adc_data1 (adc_pins[1]),
    .adc_data2 (adc_pins[2]),
    .adc_data3 (adc_pins[3]),
    .adc_data4 (adc_pins[4]),
    .adc_data5 (adc_pins[5]),
    .adc_data6 (adc_pins[6]),
    .adc_data7 (adc_pins[7]),
    .evt_data  (evt_data),
    .evt_clk   (evt_clk),
    .evt_hold  (evt_hold),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .ring_load (ring_load),
    .ring_dout (ring_dout),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // ==========================================================================
  // Bench state and untimed checking
  // ==========================================================================

  typedef struct {
    bit [63:0] word;
    int        era;
  } expected_t;

  // Static members and methods keep one copy of the checking code, because
  // the simulator expands module-level tasks at every call site
  class bench;

    static int          errors;
    static bit [63:0]   rng_state;
    static askim_model  model;
    static real         adc_period;

    // Expected events. An era is a stretch of delivered words with one
    // timestamp origin. The first words after a write-side restart are not
    // known to the cycle, so the origin of each era is learnt from its first
    // event.
    static expected_t   expected [CHANNELS][$];
    static int          era;
    static bit          era_known [ERA_LIMIT];
    static int          era_offset [ERA_LIMIT];
    static int          era_center [ERA_LIMIT];
    static bit          allow_drops;
    static int          skipped [CHANNELS];
    static int          lost_flags [CHANNELS];
    static int          received [CHANNELS];
    static longint      events_received;
    static int          flag_count [4];

    // First events of one era, whose trigger must fall on the first sample
    // after the trigger block
    static int          block_era;
    static int          block_trigger [CHANNELS];

    // pulse generator and model feed
    static real         pulse_shape [PULSE_SPAN];
    static int          future [CHANNELS][FUTURE_SIZE];
    static int          level [CHANNELS];
    static real         pulse_rate [CHANNELS];
    static int          amplitude_low [CHANNELS];
    static int          amplitude_high [CHANNELS];
    static bit [11:0]   sample [CHANNELS];
    static int          adc_index;
    static longint      pulses_sent;
    static bit          feeding;
    static bit          mark_next;
    static longint      fed_words;
    static int          base_last [CHANNELS];
    static int          base_changed_at [CHANNELS];

    // tables
    static bit [31:0]   corr_value [256];
    static bit [31:0]   shape_value [256];
    static bit [31:0]   corr_table [256];
    static bit [31:0]   shape_table [256];

    // ------------------------------------------------------------ messages
    static function void fail(string message);
      errors++;
      if (errors <= ERROR_PRINTS)
        $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
      else if (errors == ERROR_PRINTS + 1)
        $display("%0.3f ns: further errors are counted but not printed", $realtime);
    endfunction

    static function void note(string message);
      $display("%12.3f ns  %s", $realtime, message);
    endfunction

    static function void expect_equal(string what, longint got, longint want);
      if (got != want)
        fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
    endfunction

    // ------------------------------------------------------------ random numbers
    static function int unsigned random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32];
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function real random_unit();
      return real'(random32()) / 4294967296.0;
    endfunction

    // ------------------------------------------------------------ setup
    static function void init(int unsigned seed, real period);
      errors          = 0;
      rng_state       = {32'h9e3779b9 ^ seed, 32'h7f4a7c15 + seed};
      adc_period      = period;
      model           = new();
      era             = 0;
      allow_drops     = 1'b0;
      events_received = 0;
      flag_count      = '{0, 0, 0, 0};
      block_era       = -1;
      adc_index       = 0;
      pulses_sent     = 0;
      feeding         = 1'b0;
      mark_next       = 1'b0;
      fed_words       = 0;
      for (int i = 0; i < ERA_LIMIT; i++) begin
        era_known[i]  = 1'b0;
        era_offset[i] = 0;
        era_center[i] = 0;
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        expected[ch].delete();
        skipped[ch]         = 0;
        lost_flags[ch]      = 0;
        block_trigger[ch]   = -1;
        received[ch]        = 0;
        pulse_rate[ch]      = 0.0;
        amplitude_low[ch]   = 250;
        amplitude_high[ch]  = 1500;
        sample[ch]          = '0;
        base_last[ch]       = 0;
        base_changed_at[ch] = 0;
        for (int i = 0; i < FUTURE_SIZE; i++)
          future[ch][i] = 0;
      end
      pulse_shape[0] = 0.30;
      pulse_shape[1] = 0.85;
      for (int j = 2; j < PULSE_SPAN; j++)
        pulse_shape[j] = $exp(-real'(j - 2) / 5.0);
      set_levels(160);
      make_tables();
    endfunction

    // The model restarts with the chip's tail depth, keeping its count
    static function void set_depth(int depth);
      askim_model fresh;
      fresh       = new(depth);
      fresh.count = model.count;
      fresh.run   = model.run;
      model       = fresh;
    endfunction

    static function void set_levels(int base);
      for (int ch = 0; ch < CHANNELS; ch++)
        level[ch] = (base == 0) ? 0 : base + 37 * ch;
    endfunction

    // ------------------------------------------------------------ expected events
    // An era after an ADC reset keeps counting, so its origin is looked for
    // near the one before
    static function void new_era(bit continues);
      int center;
      center = (continues && era_known[era % ERA_LIMIT]) ? era_offset[era % ERA_LIMIT] : 0;
      era++;
      era_known[era % ERA_LIMIT]  = 1'b0;
      era_center[era % ERA_LIMIT] = center;
    endfunction

    static function void collect_model();
      expected_t item;
      for (int ch = 0; ch < CHANNELS; ch++)
        while (model.pending(ch) > 0) begin
          item.word = model.pop(ch);
          item.era  = era;
          expected[ch].push_back(item);
        end
    endfunction

    static function void flush_expected();
      collect_model();
      for (int ch = 0; ch < CHANNELS; ch++)
        expected[ch].delete();
    endfunction

    static function int backlog();
      int total = 0;
      collect_model();
      for (int ch = 0; ch < CHANNELS; ch++)
        total += expected[ch].size();
      return total;
    endfunction

    static function string describe(bit [63:0] word);
      return $sformatf("%h (ch %0d trunc %0d used %0d lost %0d unres %0d len %0d energy %0d trig %0d)",
                       word, word[62:60], word[59], word[58], word[57], word[56],
                       int'(word[55:48]) + 1, word[47:32], word[31:0]);
    endfunction

    static function bit event_matches(bit [63:0] got, expected_t item, bit force_lost);
      bit [63:0] want;
      int        slot;
      int        delta;

      want = item.word;
      slot = item.era % ERA_LIMIT;
      if (force_lost)
        want[57] = 1'b1;
      if (got[63:32] != want[63:32])
        return 1'b0;
      if (!era_known[slot]) begin
        delta = int'(got[31:0] - want[31:0]);
        if (delta < era_center[slot] - OFFSET_RANGE || delta > era_center[slot] + OFFSET_RANGE)
          return 1'b0;
        era_known[slot]  = 1'b1;
        era_offset[slot] = delta;
        note($sformatf("era %0d: chip timestamps = model + %0d", item.era, delta));
        return 1'b1;
      end
      return got[31:0] == want[31:0] + 32'(era_offset[slot]);
    endfunction

    static function void check_event(bit [63:0] got);
      int ch;

      ch = int'(got[62:60]);
      events_received++;
      received[ch]++;
      for (int i = 0; i < 4; i++)
        flag_count[i] += got[56 + i];
      if (got[57])
        lost_flags[ch]++;
      collect_model();

      if (expected[ch].size() == 0) begin
        fail($sformatf("unexpected event %s", describe(got)));
        return;
      end
      if (expected[ch][0].era == block_era && block_trigger[ch] >= 0) begin
        check_block_event(got, ch);
        return;
      end
      if (event_matches(got, expected[ch][0], 1'b0)) begin
        void'(expected[ch].pop_front());
        return;
      end

      // A full buffer drops events that the model still has
      if (allow_drops && got[57])
        for (int j = 1; j < expected[ch].size(); j++)
          if (event_matches(got, expected[ch][j], 1'b1)) begin
            skipped[ch] += j;
            expected[ch] = expected[ch][j+1:$];
            return;
          end

      fail($sformatf("event mismatch\n      got      %s\n      expected %s (era %0d)",
                     describe(got), describe(expected[ch][0].word), expected[ch][0].era));
      void'(expected[ch].pop_front());
    endfunction

    // The energy depends on where a ramp stood at the first delivered word,
    // which the model knows only to a few samples, so it is left out here.
    // The era origin is then learnt from the next event.
    static function void check_block_event(bit [63:0] got, int ch);
      bit [63:0] want;

      want = expected[ch].pop_front().word;
      if (got[31:0] != 32'(block_trigger[ch]))
        fail($sformatf("channel %0d: first trigger after the restart at timestamp %0d, the block ends at %0d",
                       ch, got[31:0], block_trigger[ch]));
      if (want[31:0] != 32'(block_trigger[ch]))
        fail($sformatf("bench: the model triggers channel %0d at %0d after the restart", ch, want[31:0]));
      if (got[63:48] != want[63:48])
        fail($sformatf("first event after the restart\n      got      %s\n      expected %s",
                       describe(got), describe(want)));
      block_trigger[ch] = -1;
    endfunction

    static function void check_drained();
      collect_model();
      for (int ch = 0; ch < CHANNELS; ch++)
        if (expected[ch].size() != 0)
          fail($sformatf("channel %0d: %0d expected events never came out, first %s",
                         ch, expected[ch].size(), describe(expected[ch][0].word)));
    endfunction

    static function void require_events(int ch, int minimum);
      if (received[ch] < minimum)
        fail($sformatf("channel %0d: only %0d events, the run needs %0d", ch, received[ch], minimum));
    endfunction

    // ------------------------------------------------------------ pulses
    static function void place_pulse(int ch, int index, int amplitude);
      for (int j = 0; j < PULSE_SPAN; j++)
        future[ch][(index + j) % FUTURE_SIZE] += int'(real'(amplitude) * pulse_shape[j]);
      pulses_sent++;
    endfunction

    // Directed input, added to samples not driven yet
    static function void add_value(int ch, int index, int value);
      if (index <= adc_index || index >= adc_index + FUTURE_SIZE - PULSE_SPAN)
        fail($sformatf("bench: sample %0d is outside the look-ahead (now %0d)", index, adc_index));
      else
        future[ch][index % FUTURE_SIZE] += value;
    endfunction

    static function void add_pulse(int ch, int index, int amplitude);
      if (index <= adc_index || index >= adc_index + FUTURE_SIZE - PULSE_SPAN)
        fail($sformatf("bench: pulse at %0d is outside the look-ahead (now %0d)", index, adc_index));
      else
        place_pulse(ch, index, amplitude);
    endfunction

    // Ramp of slope codes a sample over first to last, then a fall to rest
    static function void add_ramp(int ch, int first, int last, int slope);
      for (int i = first; i <= last; i++)
        add_value(ch, i, slope * (i - first + 1));
      for (int j = 1; j < 10; j++)
        add_value(ch, last + j, slope * (last - first + 1) * (10 - j) / 10);
    endfunction

    // Derivative steps of T, T, T, T - HYSTERESIS + step, T and T from rest,
    // then rest again. The fourth sample re-arms the channel only for a step
    // below zero, and the fifth then triggers.
    static function void add_rearm_probe(int ch, int index, int threshold, int hysteresis, int step);
      int steps [6];
      int older;
      int last;
      int value;

      steps = '{threshold, threshold, threshold, threshold - hysteresis + step, threshold, threshold};
      older = 0;
      last  = 0;
      for (int i = 0; i < 6; i++) begin
        value = older + steps[i];
        add_value(ch, index + i, value);
        older = last;
        last  = value;
      end
    endfunction

    // Index of the sample driven at a later time
    static function int index_at(real at_time);
      return adc_index + int'((at_time - $realtime) / adc_period) + 1;
    endfunction

    static function void set_traffic(int first, int last, real mcps);
      for (int ch = first; ch <= last; ch++)
        pulse_rate[ch] = mcps * adc_period * 1.0e-3;
    endfunction

    static function void next_sample();
      int slot;
      int value;

      adc_index++;
      slot = adc_index % FUTURE_SIZE;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (pulse_rate[ch] > 0.0 && random_unit() < pulse_rate[ch])
          place_pulse(ch, adc_index, random_range(amplitude_low[ch], amplitude_high[ch]));
        value = level[ch] + future[ch][slot];
        future[ch][slot] = 0;
        if (value < 0)
          value = 0;
        if (value > 4095)
          value = 4095;
        sample[ch] = 12'(value);
      end

      if (feeding) begin
        model.word(sample, mark_next);
        mark_next = 1'b0;
        fed_words++;
        collect_model();
        for (int ch = 0; ch < CHANNELS; ch++)
          if (int'(model.baseline(ch)) != base_last[ch]) begin
            base_last[ch]       = int'(model.baseline(ch));
            base_changed_at[ch] = adc_index;
          end
      end
    endfunction

    // ------------------------------------------------------------ tables
    // Shape is the cumulative share of a pulse behind a four-sample
    // pre-trigger, correction its inverse. The upper halves are noise for
    // read-back only.
    static function void make_tables();
      real cumulative [257];
      real total;
      real part;

      cumulative[0] = 0.0;
      for (int n = 1; n <= 256; n++) begin
        part = (n - 1 >= 4 && n - 1 - 4 < PULSE_SPAN) ? pulse_shape[n - 1 - 4] : 0.0;
        cumulative[n] = cumulative[n - 1] + part;
      end
      total = cumulative[256];
      for (int n = 0; n < 256; n++) begin
        shape_value[n] = {16'(random32()), 16'(int'(32768.0 * cumulative[n] / total))};
        if (cumulative[n + 1] * 16.0 < total)
          corr_value[n] = {16'(random32()), 16'hffff};
        else
          corr_value[n] = {16'(random32()), 16'(int'(4096.0 * total / cumulative[n + 1]))};
        corr_table[n]  = '0;
        shape_table[n] = '0;
      end
    endfunction

    static function void table_written(bit shape, int addr, bit [31:0] value);
      model.write_table(shape, addr, value);
      if (shape)
        shape_table[addr] = value;
      else
        corr_table[addr] = value;
    endfunction

    static function void clear_tables();
      for (int a = 0; a < 256; a++) begin
        table_written(1'b0, a, '0);
        table_written(1'b1, a, '0);
      end
    endfunction

  endclass

  function automatic void fail(string message);
    bench::fail(message);
  endfunction

  function automatic void note(string message);
    bench::note(message);
  endfunction

  function automatic int random_range(int low, int high);
    return bench::random_range(low, high);
  endfunction

  function automatic real random_unit();
    return bench::random_unit();
  endfunction

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  real         core_period;
  real         adc_period;
  real         ring_period;
  real         time_limit;
  bit          bench_ready;
  int          tail_depth;
  int          test_index;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  function automatic bit near(real value, real target);
    return value > target - 0.01 && value < target + 0.01;
  endfunction

  task automatic run_core_clock();
    #(random_unit() * core_period);
    forever
      #(core_period / 2.0) clk_core = ~clk_core;
  endtask

  task automatic run_adc_clock();
    #(random_unit() * adc_period);
    forever
      #(adc_period / 2.0) adc_dclk = ~adc_dclk;
  endtask

  task automatic run_ring_clock();
    #(random_unit() * ring_period);
    forever
      #(ring_period / 2.0) ring_clk = ~ring_clk;
  endtask

  // ==========================================================================
  // ADC driver
  // ==========================================================================

  // DDR: high half around the rising edge, low half around the falling edge
  task automatic drive_adc();
    forever begin
      @(negedge adc_dclk);
      #(adc_period / 4.0);
      bench::next_sample();
      for (int ch = 0; ch < CHANNELS; ch++)
        adc_pins[ch] = bench::sample[ch][11:6];
      @(posedge adc_dclk);
      #(adc_period / 4.0);
      for (int ch = 0; ch < CHANNELS; ch++)
        adc_pins[ch] = bench::sample[ch][5:0];
    end
  endtask

  // ==========================================================================
  // Event port monitor
  // ==========================================================================

  typedef enum int {PORT_OFF, PORT_SYNC, PORT_IDLE, PORT_EVENT} port_state_t;

  port_state_t port_state;
  bit          port_checks;
  bit          clock_check_primed;
  real         last_evt_edge;
  real         last_evt_fall;
  int          idle_run;
  int          word_index;
  bit [63:0]   frame;
  real         last_start_time;
  longint      idle_words;
  longint      starts;

  // hold and datapath reset rules
  real         hold_rise_time;
  int          starts_in_hold;
  real         no_start_after;

  // drain rate
  bit          rate_armed;
  real         rate_from;
  int          rate_target;
  int          rate_count;
  real         rate_first;
  real         rate_last;
  bit [2:0]    rate_channel;

  // evt_clk is clk_core / 2 and evt_data changes only where evt_clk falls.
  // A change may be seen before or after the falling edge in its time step.
  always @(evt_clk) begin
    if (port_checks && clock_check_primed && !near($realtime - last_evt_edge, core_period))
      fail($sformatf("evt_clk edge %0.3f ns after the one before", $realtime - last_evt_edge));
    clock_check_primed = port_checks;
    last_evt_edge      = $realtime;
    if (evt_clk === 1'b0)
      last_evt_fall = $realtime;
    else if (evt_clk === 1'b1)
      port_word(evt_data);
  end

  always @(evt_data)
    if (port_checks && !near($realtime, last_evt_fall) && !near($realtime - last_evt_fall, 2.0 * core_period))
      fail($sformatf("evt_data changed to %h away from a falling edge of evt_clk", evt_data));

  always @(posedge evt_hold) begin
    hold_rise_time = $realtime;
    starts_in_hold = 0;
  end

  function automatic void start_word(bit [15:0] word);
    real put_time;

    put_time   = last_evt_fall;
    frame      = {48'h0, word};
    word_index = 1;
    port_state = PORT_EVENT;
    starts++;
    last_start_time = put_time;

    if (evt_hold && put_time > hold_rise_time) begin
      starts_in_hold++;
      if (starts_in_hold > 1)
        fail("a second event started after evt_hold rose");
    end
    if (put_time > no_start_after)
      fail("an event started after the datapath reset took effect");

    if (rate_armed && put_time > rate_from && rate_count < rate_target) begin
      // every buffer is full early in the drain, so channels take turns
      if (rate_count > 0 && rate_count < 100 && word[14:12] != rate_channel + 3'd1)
        fail($sformatf("channel %0d followed channel %0d while every buffer was full", word[14:12], rate_channel));
      rate_channel = word[14:12];
      if (rate_count == 0)
        rate_first = put_time;
      rate_last = put_time;
      rate_count++;
    end
  endfunction

  // The board samples on the rising edge of evt_clk
  function automatic void port_word(logic [15:0] word);
    case (port_state)
      PORT_SYNC: begin
        idle_run = (word == 16'h0000) ? idle_run + 1 : 0;
        if (idle_run >= 4)
          port_state = PORT_IDLE;
      end
      PORT_IDLE: begin
        if (word == 16'h0000)
          idle_words++;
        else if (word[15])
          start_word(word);
        else begin
          fail($sformatf("word %h outside an event", word));
          port_state = PORT_SYNC;
          idle_run   = 0;
        end
      end
      PORT_EVENT: begin
        frame = {frame[47:0], word};
        word_index++;
        if (word_index == 4) begin
          port_state = PORT_IDLE;
          bench::check_event(frame);
        end
      end
      default: ;
    endcase
  endfunction

  task automatic wait_until(real at_time);
    if (at_time > $realtime)
      #(at_time - $realtime);
  endtask

  task automatic wait_port_idle(real quiet_ns, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while ($realtime < deadline &&
           (port_state == PORT_EVENT || $realtime - last_start_time < quiet_ns))
      #(100.0);
    if ($realtime >= deadline)
      fail("event port did not go idle");
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  bit [47:0] ring_last;
  bit        ring_last_valid;
  bit        ring_after_reset;
  bit [31:0] ring_data;
  real       ring_exec_time;
  real       last_ring_fall;
  int        ring_extra;
  bit [47:0] ring_request_frame;
  int        ring_requests;
  int        ring_executed;
  int        ring_finished;
  bit        ring_double_execute;
  bit        ring_glitch_bit;

  // The ring shifts on clk_core in test mode
  wire ring_timing = test_mode ? clk_core : ring_clk;

  always @(negedge ring_timing)
    last_ring_fall = $realtime;

  // One process drives the ring. Callers hand it a frame and wait for the
  // execute edge. The response of the frame before leaves ring_dout during
  // the shifting and is checked here.
  task automatic run_ring_driver();
    bit [47:0] echo;
    bit [47:0] frame_bits;
    int        total;

    forever begin
      wait (ring_requests != ring_finished);
      frame_bits = ring_request_frame;
      total      = 48 + ring_extra;
      for (int m = 0; m < total; m++) begin
        @(negedge ring_timing);
        if (m < 48)
          echo[47 - m] = ring_dout;
        ring_load = 1'b0;
        ring_din  = (m < ring_extra) ? 1'b0 : frame_bits[total - 1 - m];
      end
      ring_extra = 0;
      @(negedge ring_timing);
      ring_load = 1'b1;
      ring_din  = 1'b0;

      if (ring_after_reset) begin
        if (echo != '0)
          fail($sformatf("ring shift register not cleared by reset: %h", echo));
      end else if (ring_last_valid) begin
        if (echo[47:32] != ring_last[47:32])
          fail($sformatf("ring header echo %h, sent %h", echo[47:32], ring_last[47:32]));
        if (ring_last[47]) begin
          if (echo[31:0] != ring_last[31:0])
            fail($sformatf("ring write echo %h, sent %h", echo[31:0], ring_last[31:0]));
        end else begin
          ring_data = echo[31:0];
          if (ring_last[46:32] == ADDR_ID && tail_depth != 0 && ring_data != ID_BASE + 32'(tail_depth))
            fail($sformatf("ID read %h, expected %h", ring_data, ID_BASE + 32'(tail_depth)));
        end
      end
      ring_last        = frame_bits;
      ring_last_valid  = 1'b1;
      ring_after_reset = 1'b0;

      // ring_load stays high for eight rising edges in all. In test mode these
      // are clk_core edges, and 32 of them cover both crossings and the access.
      @(posedge ring_timing);
      ring_exec_time = $realtime;
      ring_executed++;

      // A second execute edge before the acknowledge is back, which the chip
      // must ignore. The shift register then holds no known response.
      if (ring_double_execute) begin
        @(negedge ring_timing);
        ring_load = 1'b0;
        ring_din  = ring_glitch_bit;
        @(negedge ring_timing);
        ring_load           = 1'b1;
        ring_last_valid     = 1'b0;
        ring_double_execute = 1'b0;
      end
      repeat (test_mode ? 31 : 7)
        @(posedge ring_timing);
      ring_finished++;
    end
  endtask

  // Execute edge of a frame whose shifting starts at the next falling edge
  function automatic real ring_exec_estimate();
    return last_ring_fall + real'(49 + ring_extra) * ring_period + ring_period / 2.0;
  endfunction

  // Returns right after the execute edge
  task automatic ring_shift(bit [47:0] frame_bits);
    wait (ring_finished == ring_requests);
    ring_request_frame = frame_bits;
    ring_requests++;
    wait (ring_executed == ring_requests);
  endtask

  task automatic ring_end();
    wait (ring_finished == ring_requests);
  endtask

  task automatic ring_write(bit [14:0] addr, bit [31:0] data);
    ring_shift({1'b1, addr, data});
    ring_end();
  endtask

  task automatic ring_read(bit [14:0] addr, output bit [31:0] data);
    ring_shift({1'b0, addr, 32'h0});
    ring_end();
    ring_shift({1'b0, ADDR_ID, 32'h0});
    ring_end();
    data = ring_data;
  endtask

  task automatic check_read(bit [14:0] addr, bit [31:0] want, bit [31:0] mask, string what);
    bit [31:0] data;
    ring_read(addr, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("%s (0x%04h): read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, data, want, mask));
  endtask

  // Pipelined reads, each answer leaving during the next frame
  task automatic check_reads(bit [14:0] addrs [$], bit [31:0] wants [$], string what);
    for (int i = 0; i <= addrs.size(); i++) begin
      ring_shift({1'b0, (i < addrs.size()) ? addrs[i] : ADDR_ID, 32'h0});
      if (i > 0 && ring_data != wants[i - 1])
        fail($sformatf("%s at 0x%04h: read 0x%08h, expected 0x%08h", what, addrs[i - 1], ring_data, wants[i - 1]));
      ring_end();
    end
  endtask

  function automatic bit [14:0] channel_addr(int ch, int index);
    return 15'h0100 + 15'(16 * ch + index);
  endfunction

  // ==========================================================================
  // Model actions
  // ==========================================================================

  // Register writes reach the model at the execute edge plus the core
  // latency. Inputs are kept flat around each of them, so the exact word
  // does not matter.
  typedef enum int {
    ACT_STOP_FEED, ACT_RESUME_FEED, ACT_DP_FLUSH, ACT_SET_RUN, ACT_SET_CFG
  } action_kind_t;

  typedef struct {
    int           id;
    real          at;
    action_kind_t kind;
    int           ch;
    bit           value;
    model_cfg_t   cfg;
  } action_t;

  action_t actions [$];
  int      action_count;

  function automatic void schedule(real at, action_kind_t kind, int ch, bit value, model_cfg_t cfg);
    action_t item;
    action_count++;
    item.id    = action_count;
    item.at    = at;
    item.kind  = kind;
    item.ch    = ch;
    item.value = value;
    item.cfg   = cfg;
    actions.push_back(item);
  endfunction

  task automatic run_actions();
    action_t item;
    forever begin
      wait (actions.size() != 0);
      item = actions[0];
      wait_until(item.at);

      // a reset meanwhile drops what was pending
      if (actions.size() == 0 || actions[0].id != item.id)
        continue;
      void'(actions.pop_front());
      case (item.kind)
        ACT_STOP_FEED:
          bench::feeding = 1'b0;
        ACT_RESUME_FEED: begin
          no_start_after = NEVER;
          bench::new_era(item.value);
          bench::feeding   = 1'b1;
          bench::mark_next = 1'b1;
        end
        ACT_DP_FLUSH: begin
          bench::flush_expected();
          bench::model.datapath_reset();
        end
        ACT_SET_RUN:
          bench::model.set_run(item.value);
        ACT_SET_CFG:
          bench::model.set_cfg(item.ch, item.cfg);
        default: ;
      endcase
    end
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  model_cfg_t chip_cfg [CHANNELS];
  bit         ctrl_run;
  bit         ctrl_dp;
  bit         ctrl_adc;

  task automatic ctrl_write(bit run, bit dp, bit adc);
    real        exec;
    model_cfg_t none;

    none = model_cfg_default();
    ring_shift({1'b1, ADDR_CTRL, 29'h0, adc, dp, run});
    exec = ring_exec_time;
    if ((dp && !ctrl_dp) || (adc && !ctrl_adc))
      schedule(exec + 60.0, ACT_STOP_FEED, 0, 1'b0, none);
    if (run != ctrl_run)
      schedule(exec + 100.0, ACT_SET_RUN, 0, run, none);
    if (!dp && !adc && (ctrl_dp || ctrl_adc))
      schedule(exec + 60.0, ACT_RESUME_FEED, 0, !ctrl_dp, none);
    if (dp && !ctrl_dp) begin
      no_start_after = exec + 250.0;
      schedule(exec + 1500.0, ACT_DP_FLUSH, 0, 1'b0, none);
    end
    ctrl_run = run;
    ctrl_dp  = dp;
    ctrl_adc = adc;
    ring_end();
  endtask

  task automatic set_run(bit run);
    ctrl_write(run, ctrl_dp, ctrl_adc);
  endtask

  // Settings first, the enable last
  task automatic set_channel(int ch, model_cfg_t cfg);
    int unsigned now [REG_BASE_PRESET + 1];
    int unsigned want [REG_BASE_PRESET + 1];
    model_cfg_t  settled;

    now  = '{chip_cfg[ch].enable, chip_cfg[ch].threshold, chip_cfg[ch].hysteresis,
             chip_cfg[ch].base_shift, chip_cfg[ch].pretrig, chip_cfg[ch].retrig,
             chip_cfg[ch].max_len_m1, chip_cfg[ch].gain, chip_cfg[ch].holdoff,
             chip_cfg[ch].base_preset};
    want = '{cfg.enable, cfg.threshold, cfg.hysteresis, cfg.base_shift, cfg.pretrig,
             cfg.retrig, cfg.max_len_m1, cfg.gain, cfg.holdoff, cfg.base_preset};
    for (int i = REG_THRESHOLD; i <= REG_BASE_PRESET; i++)
      if (want[i] != now[i])
        ring_write(channel_addr(ch, i), want[i]);

    settled        = cfg;
    settled.enable = chip_cfg[ch].enable;
    chip_cfg[ch]   = settled;
    bench::model.set_cfg(ch, settled);

    if (cfg.enable != settled.enable) begin
      ring_shift({1'b1, channel_addr(ch, REG_CH_CTRL), 31'h0, cfg.enable});
      chip_cfg[ch] = cfg;
      schedule(ring_exec_time + 100.0, ACT_SET_CFG, ch, 1'b0, cfg);
      ring_end();
    end
  endtask

  task automatic enable_channel(int ch, bit enable);
    model_cfg_t cfg;
    cfg        = chip_cfg[ch];
    cfg.enable = enable;
    set_channel(ch, cfg);
  endtask

  function automatic model_cfg_t config_with(int threshold, int hysteresis, int base_shift, int pretrig,
                                             int retrig, int max_len_m1, int gain, int holdoff);
    model_cfg_t cfg;
    cfg            = model_cfg_default();
    cfg.threshold  = threshold;
    cfg.hysteresis = hysteresis;
    cfg.base_shift = base_shift;
    cfg.pretrig    = pretrig;
    cfg.retrig     = retrig;
    cfg.max_len_m1 = max_len_m1;
    cfg.gain       = gain;
    cfg.holdoff    = holdoff;
    return cfg;
  endfunction

  task automatic start_channel(int ch, model_cfg_t cfg);
    cfg.base_preset = bench::level[ch];
    cfg.enable      = 1'b1;
    set_channel(ch, cfg);
  endtask

  // A pulse soon after a channel restarts lands inside the new holdoff in
  // both chip and model, whose restarts differ by a few samples, and so lines
  // up their holdoff counts before any traffic
  function automatic void sync_pulses(int first, int last);
    for (int ch = first; ch <= last; ch++)
      bench::add_pulse(ch, bench::adc_index + 40, 900);
  endfunction

  // Presets and enables, then RUN, with inputs flat at every preset
  task automatic start_channels(int first, int last, model_cfg_t cfg, bit sync = 1'b1);
    for (int ch = first; ch <= last; ch++)
      start_channel(ch, cfg);
    if (!ctrl_run)
      set_run(1'b1);
    if (sync)
      sync_pulses(first, last);
  endtask

  // ==========================================================================
  // Tables and BIST
  // ==========================================================================

  task automatic load_table_range(bit shape, int first, int last);
    for (int a = first; a <= last; a++) begin
      bit [31:0] value;
      value = shape ? bench::shape_value[a] : bench::corr_value[a];
      ring_write((shape ? ADDR_SHAPE : ADDR_CORR) + 15'(a), value);
      bench::table_written(shape, a, value);
    end
  endtask

  // STATUS is read back to back, each answer arriving with the next frame
  task automatic wait_bist_done(int polls);
    for (int i = 0; i <= polls; i++) begin
      ring_shift({1'b0, ADDR_STATUS, 32'h0});
      ring_end();
      if (i > 0 && ring_data[STATUS_DONE] && !ring_data[STATUS_BUSY]) begin
        note($sformatf("BIST done: STATUS 0x%08h", ring_data));
        return;
      end
    end
    fail($sformatf("BIST not done after %0d status reads", polls));
  endtask

  // BIST leaves every SRAM at zero, so the tables become all zero
  task automatic run_bist();
    bit run;

    run = ctrl_run;
    ctrl_write(run, 1'b1, 1'b0);
    ring_write(ADDR_BIST_CTRL, 32'h1);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      chip_cfg[ch].enable = 1'b0;
      bench::model.set_cfg(ch, chip_cfg[ch]);
    end
    wait_bist_done(12);
    ring_shift({1'b0, ADDR_BIST_RESULT, 32'h0});
    if (ring_data[STATUS_FAIL] || !ring_data[STATUS_STALE])
      fail($sformatf("STATUS after BIST %h", ring_data));
    ring_end();
    ring_shift({1'b1, ADDR_STATUS, 32'h1 << STATUS_STALE});
    bench::expect_equal("BIST_RESULT", ring_data, 0);
    ring_end();
    bench::clear_tables();
    ctrl_write(run, 1'b0, 1'b0);
    note("BIST passed, tables cleared");
  endtask

  // BIST clears both tables, then only the words that a run needs are loaded
  task automatic load_small_set();
    load_table_range(1'b0, 7, 15);
    load_table_range(1'b0, 63, 63);
    load_table_range(1'b1, 0, 15);
  endtask

  task automatic load_small_tables();
    run_bist();
    load_small_set();
  endtask

  // ==========================================================================
  // Chip reset
  // ==========================================================================

  task automatic start_port_checks();
    repeat (4)
      @(posedge clk_core);
    clock_check_primed = 1'b0;
    idle_run           = 0;
    port_state         = PORT_SYNC;
    port_checks        = 1'b1;
  endtask

  function automatic void assert_reset();
    port_checks = 1'b0;
    port_state  = PORT_OFF;
    rst_n       = 1'b0;
    actions.delete();
    bench::feeding = 1'b0;
    bench::flush_expected();
    bench::model.hard_reset();
    for (int ch = 0; ch < CHANNELS; ch++)
      chip_cfg[ch] = model_cfg_default();
    ctrl_run         = 1'b0;
    ctrl_dp          = 1'b0;
    ctrl_adc         = 1'b0;
    no_start_after   = NEVER;
    ring_after_reset = 1'b1;
  endfunction

  task automatic release_reset();
    rst_n              = 1'b1;
    schedule($realtime + 60.0, ACT_RESUME_FEED, 0, 1'b0, model_cfg_default());
    fork
      start_port_checks();
    join_none
  endtask

  // Releases at a falling ring_clk edge and returns at the first edge at which
  // a frame may shift
  task automatic chip_reset(real low_time);
    assert_reset();
    #(low_time);
    @(negedge ring_clk);
    release_reset();
    repeat (2)
      @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // From an arbitrary start a derived reset (the datapath reset, held by a
  // stale DP_RESET or BIST_BUSY) can already be low, and a flop whose reset
  // never falls keeps its start value in simulation. A first rst_n pulse
  // clears the control bits so that every derived reset rises, and the
  // second one then gives every flop an edge. The tail depth is a build
  // parameter of the chip, and the model takes it from the ID register.
  task automatic bring_up();
    bit [31:0] id;

    #(3.0 * ring_period);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(10.0 * ring_period);
    chip_reset(200.0 + random_unit() * 300.0);
    ring_read(ADDR_ID, id);
    if (id[31:8] != ID_BASE[31:8] || id[7:0] < 1 || id[7:0] > 3)
      fail($sformatf("ID read %h", id));
    else if (tail_depth == 0) begin
      tail_depth = int'(id[7:0]);
      bench::set_depth(tail_depth);
      note($sformatf("tail depth %0d", tail_depth));
    end
  endtask

  // Waits for open windows to close and the port to drain, then checks that
  // every expected event came out
  task automatic drain(real limit_ns);
    bench::set_traffic(0, CHANNELS - 1, 0.0);
    #(real'(PULSE_SPAN + 300) * adc_period);
    wait_port_idle(2000.0, limit_ns);
    bench::check_drained();
  endtask

  task automatic read_lost(int ch, output int count);
    bit [31:0] data;
    ring_read(channel_addr(ch, REG_LOST_COUNT), data);
    count = int'(data[15:0]);
  endtask

  task automatic check_lost_counts();
    bit [14:0] addrs [$];
    bit [31:0] wants [$];
    for (int ch = 0; ch < CHANNELS; ch++) begin
      addrs.push_back(channel_addr(ch, REG_LOST_COUNT));
      wants.push_back(bench::model.lost_count(ch) + bench::skipped[ch]);
    end
    check_reads(addrs, wants, "LOST_COUNT");
  endtask

  task automatic read_timestamp(output bit [31:0] value);
    ring_read(ADDR_TIMESTAMP, value);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Full load with a hold, drain rate and losses
  // --------------------------------------------------------------------------
  task automatic test_workload();
    model_cfg_t cfg;
    int         lost_total;
    int         count;
    int         missing;
    real        rate;

    time_limit = 2.0e6;
    bring_up();
    run_bist();
    load_table_range(1'b0, 7, 63);
    load_table_range(1'b1, 0, 47);
    cfg = model_cfg_default();
    start_channels(0, CHANNELS - 1, cfg);
    #(6000.0);

    $display("FIGURE load_start_ns %0d", longint'($realtime));
    bench::set_traffic(0, CHANNELS - 1, 2.0);
    #(20000.0 + random_unit() * 100.0);

    // backlog about 40 events a buffer
    evt_hold = 1'b1;
    #(20000.0 + random_unit() * 100.0);
    rate_target = bench::backlog() - 8;
    rate_from   = $realtime;
    rate_armed  = 1'b1;
    note($sformatf("hold released with %0d events waiting", rate_target + 8));
    evt_hold = 1'b0;
    while (rate_count < rate_target && $realtime - rate_from < 100000.0)
      #(500.0);
    rate_armed = 1'b0;
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    drain(200000.0);

    bench::collect_model();
    missing = 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      missing += bench::expected[ch].size();
    lost_total = missing;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_lost(ch, count);
      lost_total += (count > bench::lost_flags[ch]) ? count : bench::lost_flags[ch];
      bench::require_events(ch, 40);
    end
    rate = (rate_count > 1) ? real'(rate_count - 1) / (rate_last - rate_first) * 1000.0 : 0.0;
    note($sformatf("drain rate over %0d backlogged events: %0.3f M events/s", rate_count, rate));
    $display("FIGURE event_rate_meps %0.3f", rate);
    $display("FIGURE lost_events %0d", lost_total);
    if (rate_count < 100)
      fail("too few backlogged events for the drain rate");
    if (lost_total != 0)
      fail($sformatf("%0d events lost at full load", lost_total));
  endtask

  // --------------------------------------------------------------------------
  // Idle: armed channels, running ADCs, no pulses
  // --------------------------------------------------------------------------
  task automatic check_reset_values(int ch);
    bit [14:0] addrs [$];
    bit [31:0] wants [$];
    model_cfg_t cfg;

    cfg = model_cfg_default();
    addrs = '{channel_addr(ch, REG_CH_CTRL), channel_addr(ch, REG_THRESHOLD),
              channel_addr(ch, REG_HYSTERESIS), channel_addr(ch, REG_BASE_SHIFT),
              channel_addr(ch, REG_PRETRIG), channel_addr(ch, REG_RETRIG),
              channel_addr(ch, REG_MAX_LEN), channel_addr(ch, REG_GAIN),
              channel_addr(ch, REG_HOLDOFF), channel_addr(ch, REG_BASE_PRESET),
              channel_addr(ch, REG_BASELINE), channel_addr(ch, REG_LOST_COUNT),
              ADDR_CTRL, ADDR_STATUS, ADDR_BIST_RESULT, 15'h0006, 15'h00ff, channel_addr(ch, 12)};
    wants = '{32'h0, cfg.threshold, cfg.hysteresis, cfg.base_shift, cfg.pretrig, cfg.retrig,
              cfg.max_len_m1, cfg.gain, cfg.holdoff, cfg.base_preset, 32'h0, 32'h0,
              32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    check_reads(addrs, wants, $sformatf("channel %0d reset value", ch));
  endtask

  task automatic test_idle();
    model_cfg_t cfg;
    bit [14:0]  addrs [$];
    bit [31:0]  wants [$];
    bit [31:0]  first;
    bit [31:0]  second;

    time_limit = 1.0e6;
    bring_up();
    check_reset_values(random_range(0, CHANNELS - 1));

    // A write to an unmapped word, shifted by one bit and executed again at
    // once, would become a write of 111 to channel 0 THRESHOLD if the second
    // execute were taken
    ring_double_execute = 1'b1;
    ring_glitch_bit     = 1'b1;
    ring_write(15'h4080, 32'h8000_0037);
    check_read(channel_addr(0, REG_THRESHOLD), 100, 32'hffffffff, "THRESHOLD after an unacknowledged frame");
    cfg = model_cfg_default();
    start_channels(0, CHANNELS - 1, cfg, 1'b0);
    #(2500.0);

    $display("FIGURE load_start_ns %0d", longint'($realtime));
    read_timestamp(first);
    #(15000.0);
    read_timestamp(second);
    $display("FIGURE load_end_ns %0d", longint'($realtime));

    // the two reads execute 11.2 us plus the wait apart
    if (second - first < 1250 || second - first > 1400)
      fail($sformatf("TIMESTAMP advanced by %0d words, about 1310 expected", second - first));
    for (int ch = 0; ch < CHANNELS; ch++) begin
      addrs.push_back(channel_addr(ch, REG_BASELINE));
      wants.push_back({bench::level[ch][11:0], 8'h00});
    end
    check_reads(addrs, wants, "BASELINE at rest");
    if (bench::events_received != 0 || starts != 0)
      fail($sformatf("%0d events came out with no pulses", starts));
    if (idle_words < 1000)
      fail($sformatf("only %0d idle words seen", idle_words));
  endtask

  // --------------------------------------------------------------------------
  // Partial load: channels 4 to 7 disabled over the ring
  // --------------------------------------------------------------------------
  task automatic test_partial();
    model_cfg_t cfg;

    time_limit = 1.5e6;
    bring_up();
    load_small_tables();
    cfg = model_cfg_default();
    start_channels(0, CHANNELS - 1, cfg);
    #(2500.0);
    bench::set_traffic(0, CHANNELS - 1, 2.0);
    #(15000.0);

    // channels 4 to 7 stay quiet until they are disabled
    bench::set_traffic(4, 7, 0.0);
    #(3000.0);
    for (int ch = 4; ch < CHANNELS; ch++)
      enable_channel(ch, 1'b0);

    // gain of an enabled channel, with nothing of it in flight
    bench::set_traffic(1, 1, 0.0);
    #(3000.0);
    cfg      = chip_cfg[1];
    cfg.gain = 'h1a00;
    set_channel(1, cfg);
    #(1000.0);
    bench::set_traffic(1, 1, 2.0);
    bench::set_traffic(4, 7, 2.0);

    $display("FIGURE load_start_ns %0d", longint'($realtime));
    #(25000.0);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    drain(100000.0);
    for (int ch = 0; ch < 4; ch++)
      bench::require_events(ch, 60);
    check_lost_counts();
  endtask

  // --------------------------------------------------------------------------
  // Trigger and retrigger corner cases
  // --------------------------------------------------------------------------
  task automatic pulse_pairs(int ch, int start, int separations [$]);
    int at;
    at = start;
    foreach (separations[i]) begin
      bench::add_pulse(ch, at, random_range(700, 1400));
      bench::add_pulse(ch, at + separations[i], random_range(900, 1500));
      at += 160;
    end
  endtask

  // A ramp whose derivative sits at the threshold, with noise on top
  task automatic noisy_ramp(int ch, int start, int slope, int length);
    int value;
    value = 0;
    for (int i = 0; i < length; i++) begin
      value += slope / 2;
      bench::add_value(ch, start + i, value + random_range(-20, 20));
    end
    for (int i = 0; i < 40; i++)
      bench::add_value(ch, start + length + i, value * (40 - i) / 40);
  endtask

  // A ramp that triggers on every sample runs across the release of a
  // datapath reset. The channels restart on the first delivered word
  // (timestamp 0), so each first trigger falls at max(2, P).
  task automatic trigger_block_check(bit [CHANNELS-1:0] ramped);
    real exec;
    int  release_index;
    int  block;

    exec          = ring_exec_estimate();
    release_index = bench::index_at(exec + 60.0);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (ramped[ch]) begin
        block = (chip_cfg[ch].pretrig > 2) ? int'(chip_cfg[ch].pretrig) : 2;
        bench::add_ramp(ch, release_index - 8, release_index + block + 8, int'(chip_cfg[ch].threshold) / 2 + 20);
        bench::block_trigger[ch] = block;
      end
    bench::block_era = bench::era + 1;
    ctrl_write(ctrl_run, 1'b0, 1'b0);
    if (ring_exec_time != exec)
      fail($sformatf("bench: execute edge at %0.1f, estimated %0.1f", ring_exec_time, exec));

    #(600.0 * adc_period);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (bench::block_trigger[ch] >= 0)
        fail($sformatf("channel %0d: no event after the restart on a ramp", ch));
  endtask

  task automatic test_pileup();
    int         start;
    int         earlier [CHANNELS];
    int         hysteresis [CHANNELS];
    model_cfg_t cfg;

    time_limit = 1.5e6;
    bench::set_levels(0);
    bring_up();
    run_bist();
    load_table_range(1'b0, 0, 17);
    load_table_range(1'b0, 39, 39);
    load_table_range(1'b0, 63, 63);
    load_table_range(1'b0, 99, 99);
    load_table_range(1'b0, 255, 255);
    load_table_range(1'b1, 0, 15);

    start_channel(0, config_with(100, 8, 8, 4, 8, 63, 'h1000, 256));
    start_channel(1, config_with(100, 8, 8, 10, 12, 63, 'h1000, 256));
    start_channel(2, config_with(100, 8, 8, 4, 255, 255, 'h0c00, 256));
    start_channel(3, config_with(100, 8, 8, 0, 2, 0, 'h1000, 256));
    bench::level[4] = 400;
    bench::level[5] = 700;
    start_channel(4, config_with(100, 8, 8, 4, 8, 63, 'h1000, 0));
    start_channel(5, config_with(100, 60, 8, 4, 8, 63, 'h1000, 0));
    start_channel(6, config_with(100, 8, 8, 0, 2, 15, 'h1000, 256));
    start_channel(7, config_with(300, 8, 8, 15, 17, 39, 'h2800, 0));
    set_run(1'b1);
    #(2500.0);

    // trigger block, on the channels with a holdoff
    ctrl_write(1'b1, 1'b1, 1'b0);
    trigger_block_check(8'b0100_1111);

    for (int round = 0; round < 2; round++) begin
      start = bench::adc_index + 20;
      pulse_pairs(0, start, '{2, 7, 8, 9, 30});
      pulse_pairs(1, start, '{2, 11, 12, 13, 40});
      pulse_pairs(2, start, '{100, 300});
      pulse_pairs(3, start, '{1, 2, 3, 5, 40});
      noisy_ramp(4, start, 100, 60);
      noisy_ramp(4, start + 300, 110, 60);
      noisy_ramp(5, start, 100, 60);
      noisy_ramp(5, start + 300, 110, 60);
      pulse_pairs(6, start, '{1, 2, 3, 4, 16});
      pulse_pairs(7, start, '{16, 17, 18, 60});
      #(900.0 * adc_period);
    end
    drain(100000.0);
    for (int ch = 0; ch < CHANNELS; ch++)
      bench::require_events(ch, 4);
    if (bench::flag_count[3] < 10 || bench::flag_count[0] < 10)
      fail("bench: too few truncated or unresolved windows");
    check_lost_counts();

    // One-sample windows, P = 3 and a re-arm level below zero on every
    // channel, set in datapath reset
    note("one-sample windows and re-arm levels");
    hysteresis = '{150, 120, 180, 101, 130, 199, 160, 420};
    ctrl_write(1'b1, 1'b1, 1'b0);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cfg            = chip_cfg[ch];
      cfg.hysteresis = hysteresis[ch];
      cfg.pretrig    = 3;
      cfg.max_len_m1 = 0;
      cfg.holdoff    = 256;
      set_channel(ch, cfg);
      earlier[ch] = bench::received[ch];
    end
    trigger_block_check('1);

    start = bench::adc_index + 20;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int step = -1; step <= 1; step++)
        bench::add_rearm_probe(ch, start + 5 * ch + 30 * (step + 1), int'(chip_cfg[ch].threshold),
                               hysteresis[ch], step);
      pulse_pairs(ch, start + 120, '{3, 5, 12});
      noisy_ramp(ch, start + 620 + 3 * ch, int'(chip_cfg[ch].threshold), 20);
    end
    #(800.0 * adc_period);
    drain(100000.0);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (bench::received[ch] - earlier[ch] < 10)
        fail($sformatf("channel %0d: only %0d events with one-sample windows", ch, bench::received[ch] - earlier[ch]));
    check_lost_counts();
  endtask

  // --------------------------------------------------------------------------
  // Queue pops on grants between sample strobes
  // --------------------------------------------------------------------------
  task automatic test_grants();
    int at;

    time_limit = 1.5e6;
    bench::set_levels(0);
    bring_up();
    run_bist();
    load_table_range(1'b0, 0, 7);
    load_table_range(1'b1, 0, 23);
    start_channel(2, config_with(100, 8, 8, 4, 8, 7, 'h1000, 256));
    start_channel(5, config_with(100, 8, 8, 0, 2, 0, 'h1000, 256));
    set_run(1'b1);
    #(2500.0);

    // Spacings of 5 to 16 samples move each grant across the strobe phases
    at = bench::adc_index + 10;
    for (int burst = 0; burst < 6; burst++) begin
      for (int i = 0; i < 40; i++) begin
        bench::add_pulse(2, at, random_range(500, 1500));
        at += random_range(5, 16);
      end
      while (bench::adc_index < at - 100)
        #(1000.0);
    end

    // one-sample windows on a second channel, in pairs five samples apart
    at = bench::adc_index + 10;
    for (int i = 0; i < 60; i++) begin
      bench::add_pulse(5, at, random_range(800, 1500));
      at += (i % 2 == 0) ? 5 : random_range(10, 20);
    end
    drain(100000.0);
    bench::require_events(2, 150);
    bench::require_events(5, 40);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (bench::lost_flags[ch] != 0)
        fail($sformatf("channel %0d: %0d events carry the lost flag", ch, bench::lost_flags[ch]));
    check_lost_counts();
  endtask

  // --------------------------------------------------------------------------
  // Buffer overflow while the port is held
  // --------------------------------------------------------------------------
  task automatic test_overflow();
    int at;
    int count;
    int drops;

    time_limit = 1.5e6;
    bench::set_levels(0);
    bring_up();
    run_bist();
    load_table_range(1'b0, 0, 7);
    load_table_range(1'b1, 0, 15);
    start_channel(3, config_with(100, 8, 8, 0, 2, 1, 'h1000, 256));
    start_channel(4, config_with(100, 8, 8, 4, 8, 7, 'h1000, 256));
    set_run(1'b1);
    sync_pulses(3, 4);
    #(2500.0);

    bench::allow_drops = 1'b1;
    evt_hold           = 1'b1;
    #(1000.0);
    bench::set_traffic(4, 4, 0.5);

    // about 320 events of channel 3 against a 256-event buffer
    at = bench::adc_index + 10;
    for (int i = 0; i < 320; i++) begin
      bench::add_pulse(3, at, random_range(800, 1500));
      at += 8;
      if (i % 100 == 99)
        while (bench::adc_index < at - 200)
          #(1000.0);
    end
    while (bench::adc_index < at + 20)
      #(1000.0);
    #(2000.0);
    evt_hold = 1'b0;

    // the next stored events show the drops
    at = bench::adc_index + 10;
    for (int i = 0; i < 20; i++) begin
      bench::add_pulse(3, at, random_range(800, 1500));
      at += 30;
    end
    #(20000.0);
    drain(100000.0);

    drops = bench::skipped[3];
    note($sformatf("channel 3: %0d events dropped by the full buffer, %0d lost flags", drops, bench::lost_flags[3]));
    if (drops < 20)
      fail($sformatf("channel 3: only %0d events dropped, the buffer did not overflow", drops));
    if (bench::lost_flags[3] == 0)
      fail("channel 3: no event carries the lost flag after the overflow");
    if (bench::lost_flags[4] != 0 || bench::skipped[4] != 0)
      fail("channel 4: lost events without an overflow");
    check_lost_counts();

    // a write clears the counter
    ring_write(channel_addr(3, REG_LOST_COUNT), 32'h0);
    read_lost(3, count);
    bench::expect_equal("channel 3 LOST_COUNT after clear", count, 0);
    bench::require_events(3, 256);
  endtask

  // --------------------------------------------------------------------------
  // Baseline preset, tracking, read-back and holdoff
  // --------------------------------------------------------------------------
  int baseline_checks;

  // Read-back is compared where the model's baseline stood still from 400
  // samples before the reads to their end
  task automatic check_baselines(string when);
    int        since [CHANNELS];
    bit [31:0] value [CHANNELS];

    for (int ch = 0; ch < CHANNELS; ch++)
      since[ch] = bench::base_changed_at[ch];
    for (int ch = 0; ch <= CHANNELS; ch++) begin
      ring_shift({1'b0, (ch < CHANNELS) ? channel_addr(ch, REG_BASELINE) : ADDR_ID, 32'h0});
      if (ch > 0)
        value[ch - 1] = ring_data;
      ring_end();
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (bench::base_changed_at[ch] != since[ch] || bench::adc_index - since[ch] < 3000)
        continue;
      if (value[ch][19:0] != bench::model.baseline(ch))
        fail($sformatf("channel %0d BASELINE %s: read 0x%05h, expected 0x%05h",
                       ch, when, value[ch][19:0], bench::model.baseline(ch)));
      else
        baseline_checks++;
    end
  endtask

  task automatic test_baseline();
    int start;

    baseline_checks = 0;
    time_limit = 1.5e6;
    bring_up();
    run_bist();
    load_table_range(1'b0, 7, 15);
    load_table_range(1'b0, 63, 63);
    load_table_range(1'b1, 89, 95);
    load_table_range(1'b1, 153, 159);

    for (int ch = 0; ch < CHANNELS; ch++)
      bench::level[ch] = random_range(100, 1500);
    start_channel(0, config_with(100, 8, 4, 4, 8, 63, 'h1000, 256));
    start_channel(1, config_with(100, 8, 4, 4, 8, 63, 'h1000, 0));
    start_channel(2, config_with(100, 8, 6, 4, 8, 63, 'h1000, 64));
    start_channel(3, config_with(100, 8, 0, 4, 8, 63, 'h1000, 100));
    start_channel(4, config_with(100, 8, 15, 4, 8, 63, 'h1000, 0));
    start_channel(5, config_with(100, 8, 3, 4, 8, 63, 'h1000, 300));
    start_channel(6, config_with(100, 8, 2, 4, 8, 63, 'h1000, 10));
    start_channel(7, config_with(100, 8, 8, 4, 8, 63, 'h1000, 256));
    set_run(1'b1);
    #(3000.0);
    check_read(channel_addr(5, REG_HOLDOFF), 300, 32'hffffffff, "HOLDOFF above 256");
    check_baselines("after enable");

    // two pulses 92 samples apart, the first window closing at its maximum
    start = bench::adc_index + 20;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      bench::add_pulse(ch, start, 1200);
      bench::add_pulse(ch, start + 92, 1000);
      bench::add_pulse(ch, start + 600, 800);
      bench::add_pulse(ch, start + 692, 1400);
    end
    #(1400.0 * adc_period);
    check_baselines("after pulse pairs");

    // a level step, tracked where no holdoff is in force
    for (int ch = 0; ch < CHANNELS; ch++)
      bench::level[ch] += random_range(-40, 40);
    #(1200.0 * adc_period);
    check_baselines("after a level step");
    bench::set_traffic(0, CHANNELS - 1, 1.0);
    #(15000.0);
    drain(100000.0);
    note($sformatf("%0d BASELINE read-backs compared", baseline_checks));
    if (baseline_checks < 8)
      fail("bench: too few stable BASELINE read-backs");
    check_lost_counts();
    for (int ch = 0; ch < CHANNELS; ch++)
      bench::require_events(ch, 8);
  endtask

  // --------------------------------------------------------------------------
  // Energy and baseline under pulses on a flat input
  // --------------------------------------------------------------------------
  localparam int  FLAT_LEVEL    = 300;
  localparam real DECAY_SAMPLES = 12.0;

  bit poisson_on;
  int quiet_pulses [CHANNELS];

  // Instant rise and exponential decay, added until the tail rounds to zero.
  // Returns the codes that the pulse holds.
  function automatic int add_decay(int ch, int index, int amplitude);
    int held;
    int value;

    held = 0;
    for (int k = 0; k < 200; k++) begin
      value = int'(real'(amplitude) * $exp(-real'(k) / DECAY_SAMPLES));
      if (value == 0)
        break;
      bench::add_value(ch, index + k, value);
      held += value;
    end
    bench::pulses_sent++;
    return held;
  endfunction

  // Shape and correction of that pulse behind a four-sample pre-trigger,
  // with the upper halves kept as read-back noise
  function automatic void make_decay_tables();
    real cumulative [257];
    real total;

    cumulative[0] = 0.0;
    for (int n = 1; n <= 256; n++)
      cumulative[n] = cumulative[n - 1] + ((n >= 5) ? $exp(-real'(n - 5) / DECAY_SAMPLES) : 0.0);
    total = cumulative[256];
    for (int n = 0; n < 256; n++) begin
      bench::shape_value[n][15:0] = 16'(int'(32768.0 * cumulative[n] / total));
      if (cumulative[n + 1] * 16.0 < total)
        bench::corr_value[n][15:0] = 16'hffff;
      else
        bench::corr_value[n][15:0] = 16'(int'(4096.0 * total / cumulative[n + 1]));
    end
  endfunction

  // Poisson pulses of 800 to 2,500 codes on every channel, drawn up to 400
  // samples ahead. A pulse more than H = 256 samples after the one before
  // finds the holdoff run out.
  task automatic poisson_decays(real chance);
    int drawn;
    int last [CHANNELS];

    drawn = bench::adc_index + 1;
    for (int ch = 0; ch < CHANNELS; ch++)
      last[ch] = drawn - 1000;
    while (poisson_on) begin
      for (; drawn < bench::adc_index + 400; drawn++)
        for (int ch = 0; ch < CHANNELS; ch++)
          if (bench::random_unit() < chance) begin
            void'(add_decay(ch, drawn, random_range(800, 2500)));
            if (drawn - last[ch] > 256)
              quiet_pulses[ch]++;
            last[ch] = drawn;
          end
      #(100.0 * adc_period);
    end
  endtask

  task automatic read_baselines(output bit [31:0] value [CHANNELS]);
    for (int ch = 0; ch <= CHANNELS; ch++) begin
      ring_shift({1'b0, (ch < CHANNELS) ? channel_addr(ch, REG_BASELINE) : ADDR_ID, 32'h0});
      if (ch > 0)
        value[ch - 1] = ring_data;
      ring_end();
    end
  endtask

  // Every channel at the reset settings, BASE_PRESET at the input's level.
  // Five isolated pulses on channel 0 must each give the codes they hold,
  // and BASELINE must stay at the input's level under Poisson pulses at
  // 0.5 Mcps and under short pulses at HOLDOFF 16.
  task automatic test_baseline_pulses();
    model_cfg_t cfg;
    int         amplitudes [5];
    int         first;
    int         at;
    int         count;
    int         held;
    int         energy;
    real        deviation;
    bit [31:0]  value [CHANNELS];
    real        lift;
    real        worst [CHANNELS];
    int         misses [CHANNELS];
    int         reads;

    time_limit = 1.5e6;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      bench::level[ch] = FLAT_LEVEL;
      quiet_pulses[ch] = 0;
      worst[ch]        = 0.0;
      misses[ch]       = 0;
    end
    bring_up();
    make_decay_tables();
    load_small_tables();
    cfg = model_cfg_default();
    start_channels(0, CHANNELS - 1, cfg, 1'b0);
    #(400.0 * adc_period);

    // isolated pulses, 1,200 samples apart
    amplitudes = '{1317, 2049, 819, 1028, 1488};
    first      = bench::adc_index + 50;
    foreach (amplitudes[i]) begin
      at    = first + 1200 * i;
      count = bench::received[0];
      held  = add_decay(0, at, amplitudes[i]);
      while (bench::received[0] == count && bench::adc_index < at + 400)
        #(200.0);
      if (bench::received[0] == count) begin
        fail($sformatf("channel 0: no event for the pulse at sample %0d", at));
        continue;
      end
      energy    = int'(frame[47:32]);
      deviation = 100.0 * real'(energy - held) / real'(held);
      note($sformatf("pulse %0d of %0d codes: energy %0d, the pulse holds %0d (%0.2f%%)",
                     i, amplitudes[i], energy, held, deviation));
      if (deviation > 0.5 || deviation < -0.5)
        fail($sformatf("pulse %0d of %0d codes on channel 0: energy %0d, %0.2f%% from the %0d codes it holds",
                       i, amplitudes[i], energy, deviation, held));
    end

    // Poisson pulses on all eight channels, with BASELINE read during them
    #(300.0 * adc_period);
    poisson_on = 1'b1;
    fork
      poisson_decays(0.5 * adc_period * 1.0e-3);
    join_none
    #(20000.0);
    for (reads = 0; reads < 4; reads++) begin
      read_baselines(value);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        lift = (real'(value[ch][19:0]) - real'(FLAT_LEVEL * 256)) / 256.0;
        if ((lift < 0.0 ? -lift : lift) > (worst[ch] < 0.0 ? -worst[ch] : worst[ch]))
          worst[ch] = lift;
        if (lift > 1.0 || lift < -1.0)
          misses[ch]++;
      end
    end
    poisson_on = 1'b0;
    #(500.0 * adc_period);
    drain(100000.0);

    note($sformatf("pulses after an expired holdoff: %0d %0d %0d %0d %0d %0d %0d %0d",
                   quiet_pulses[0], quiet_pulses[1], quiet_pulses[2], quiet_pulses[3],
                   quiet_pulses[4], quiet_pulses[5], quiet_pulses[6], quiet_pulses[7]));
    note($sformatf("largest BASELINE offset, codes: %0.2f %0.2f %0.2f %0.2f %0.2f %0.2f %0.2f %0.2f",
                   worst[0], worst[1], worst[2], worst[3], worst[4], worst[5], worst[6], worst[7]));
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (misses[ch] > 0)
        fail($sformatf("channel %0d BASELINE under pulses: %0d of %0d reads more than one code from the input's %0d, largest offset %0.2f codes",
                       ch, misses[ch], reads, FLAT_LEVEL, worst[ch]));
      if (quiet_pulses[ch] < 3)
        fail($sformatf("bench: channel %0d had only %0d pulses after an expired holdoff", ch, quiet_pulses[ch]));
      bench::require_events(ch, 50);
    end

    short_holdoff_pulses();
  endtask

  // ------------------------------------------------------------ short holdoff
  localparam int SHORT_HOLDOFF = 16;
  localparam int FALL_SAMPLES  = SHORT_HOLDOFF + 1;
  localparam int FALL_SPACING  = 160;

  bit fall_train_on;

  // Instant rise and a linear fall to the input. The last sample above the
  // input is the last one that the holdoff holds, so the baseline never
  // moves while the holdoff runs its full length.
  function automatic void add_fall(int ch, int index, int amplitude);
    for (int k = 0; k < FALL_SAMPLES; k++)
      bench::add_value(ch, index + k, amplitude * (FALL_SAMPLES - k) / FALL_SAMPLES);
    bench::pulses_sent++;
  endfunction

  // Falling pulses of 1,000 to 2,500 codes every 160 samples on each
  // channel, 18 samples from one channel to the next
  task automatic fall_train();
    int next [CHANNELS];

    for (int ch = 0; ch < CHANNELS; ch++)
      next[ch] = bench::adc_index + 50 + 18 * ch;
    while (fall_train_on) begin
      for (int ch = 0; ch < CHANNELS; ch++)
        for (; next[ch] < bench::adc_index + 400; next[ch] += FALL_SPACING)
          add_fall(ch, next[ch], random_range(1000, 2500));
      #(100.0 * adc_period);
    end
  endtask

  // A holdoff that ends early lets the baseline follow the second half of
  // each fall. BASELINE then reads high, and the next events differ from
  // the model's.
  task automatic short_holdoff_pulses();
    model_cfg_t cfg;
    int         counted [CHANNELS];
    int         events;
    bit [31:0]  value [CHANNELS];
    real        offset;

    // holdoff written with RUN low, every channel restarting at the preset
    set_run(1'b0);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cfg         = chip_cfg[ch];
      cfg.holdoff = SHORT_HOLDOFF;
      set_channel(ch, cfg);
      counted[ch] = bench::received[ch];
    end
    set_run(1'b1);
    #(100.0 * adc_period);

    // BASELINE read once per channel, after four pulses
    fall_train_on = 1'b1;
    fork
      fall_train();
    join_none
    #(real'(50 + 4 * FALL_SPACING) * adc_period);
    read_baselines(value);
    fall_train_on = 1'b0;
    drain(100000.0);

    for (int ch = 0; ch < CHANNELS; ch++) begin
      events = bench::received[ch] - counted[ch];
      offset = (real'(value[ch][19:0]) - real'(FLAT_LEVEL * 256)) / 256.0;
      note($sformatf("channel %0d at HOLDOFF %0d: %0d events, BASELINE 0x%05h (%0.2f codes)",
                     ch, SHORT_HOLDOFF, events, value[ch][19:0], offset));
      if (value[ch][19:0] != 20'(FLAT_LEVEL * 256))
        fail($sformatf("channel %0d BASELINE under pulses at HOLDOFF %0d: read 0x%05h, %0.2f codes from the input's %0d",
                       ch, SHORT_HOLDOFF, value[ch][19:0], offset, FLAT_LEVEL));
      if (events < 10)
        fail($sformatf("bench: channel %0d gave only %0d events at HOLDOFF %0d", ch, events, SHORT_HOLDOFF));
    end
  endtask

  // --------------------------------------------------------------------------
  // ADC soft reset in traffic
  // --------------------------------------------------------------------------
  task automatic traffic_off_at(real at_time);
    wait_until(at_time);
    bench::set_traffic(0, CHANNELS - 1, 0.0);
  endtask

  // Poisson traffic stops 100 samples before the gap, and a pulse within the
  // holdoff on every channel freezes the baseline across it. The gap starts
  // where a window is open on channels 0 and 1 and on a pulse tail on
  // channels 2 and 3. Channels 4 and 6 see a dip just before the gap, which
  // would trigger if history crossed it. Channel 7 (P = 15) sees a pulse
  // inside its trigger block after the gap, and every channel a pulse inside
  // the new holdoff.
  task automatic adc_gap(real high_time);
    real exec;
    int  gap;

    exec = ring_exec_estimate();
    gap  = bench::index_at(exec + 60.0);
    fork
      traffic_off_at(exec + 60.0 - 100.0 * adc_period);
    join_none
    for (int ch = 4; ch < CHANNELS; ch++)
      bench::add_pulse(ch, gap - 150, random_range(600, 1500));
    bench::add_pulse(0, gap - 20, random_range(600, 1500));
    bench::add_pulse(1, gap - 30, random_range(600, 1500));
    bench::add_pulse(2, gap - 70, random_range(600, 1500));
    bench::add_pulse(3, gap - 80, random_range(600, 1500));
    for (int i = 1; i <= 12; i++) begin
      bench::add_value(4, gap - i, -300);
      bench::add_value(6, gap - i, -300);
    end
    ctrl_write(ctrl_run, ctrl_dp, 1'b1);
    if (ring_exec_time != exec)
      fail($sformatf("bench: execute edge at %0.1f, estimated %0.1f", ring_exec_time, exec));
    #(high_time);

    exec = ring_exec_estimate();
    gap  = bench::index_at(exec + 60.0);
    bench::add_pulse(7, gap + 5, 1200);
    for (int ch = 0; ch < CHANNELS; ch++)
      bench::add_pulse(ch, gap + 60, random_range(600, 1500));
    ctrl_write(ctrl_run, ctrl_dp, 1'b0);
    wait_until(exec + 110.0 * adc_period);
    bench::set_traffic(0, CHANNELS - 1, 2.0);
  endtask

  task automatic test_adcreset();
    model_cfg_t cfg;
    bit [31:0]  earlier;
    bit [31:0]  later;

    time_limit = 1.5e6;
    bring_up();
    load_small_tables();
    cfg = model_cfg_default();
    start_channels(0, 5, cfg);
    start_channel(6, config_with(100, 8, 8, 0, 2, 63, 'h1000, 256));
    start_channel(7, config_with(100, 8, 8, 15, 17, 63, 'h1000, 256));
    #(6000.0);
    bench::set_traffic(0, CHANNELS - 1, 2.0);
    #(15000.0);

    read_timestamp(earlier);
    adc_gap(0.0);
    #(10000.0);
    adc_gap(20000.0);
    read_timestamp(later);
    if (later <= earlier || later - earlier > 3000)
      fail($sformatf("TIMESTAMP went from %0d to %0d across ADC resets", earlier, later));
    #(10000.0);
    drain(100000.0);
    check_lost_counts();
    for (int ch = 0; ch < 2; ch++)
      if (bench::model.lost_count(ch) < 2)
        fail($sformatf("bench: channel %0d had no window open at the gaps", ch));
    for (int ch = 0; ch < CHANNELS; ch++)
      bench::require_events(ch, 20);
  endtask

  // --------------------------------------------------------------------------
  // Datapath soft reset at every word position of an event
  // --------------------------------------------------------------------------
  int position_hits [5];

  task automatic release_hold_at(real at_time);
    wait_until(at_time);
    evt_hold = 1'b0;
  endtask

  // The CTRL write takes effect at the fourth clk_core edge after the execute
  // edge, the first being the edge at which the synchronizer takes the request
  // toggle, and the merge register of the datapath reset follows at the fifth
  // and asserts the reset at once (Askim-DPP Specification, sections 3.3 and
  // 8.1). The output unit therefore sees the reset in the clk_core cycle after
  // the fifth rising edge after the execute edge, and the reset falls on the
  // word that is then on evt_data. Its place in the event is read at the port:
  // the words from the start of the last event that the port sends.
  task automatic test_dpreset();
    model_cfg_t cfg;
    real        exec;
    real        exec_seen;
    real        event_period;
    real        word_time;
    int         executed;
    int         edges;
    int         position;

    time_limit   = 1.5e6;
    event_period = 8.0 * core_period;
    bench::set_levels(0);
    bring_up();
    load_small_tables();
    cfg = model_cfg_default();
    start_channels(0, CHANNELS - 1, cfg);
    #(2500.0);
    foreach (position_hits[i])
      position_hits[i] = 0;

    // Iterations 0 to 7 release the hold four events before the execute edge,
    // and one clk_core cycle earlier in each. The first event after the release
    // starts within 8 evt_clk periods, two events (Askim-DPP Interface
    // Specification, section 3.3), and events then follow without a gap, so the
    // reset finds the port at least two events into the backlog, one cycle
    // later in the event at each step. Events start only where evt_clk falls,
    // which takes the start to the next word boundary where the release is one
    // cycle off it; each step of two cycles still moves the reset by one word,
    // so steps 1, 3, 5 and 7 fall on four different words whatever the phase of
    // evt_clk. Iteration 8 keeps the hold on over the reset, with an event
    // fetched ahead, and iteration 9 lets the port run empty first: both put
    // the reset between events.
    for (int iteration = 0; iteration < 10; iteration++) begin
      bench::set_traffic(0, CHANNELS - 1, 2.0);
      evt_hold = 1'b1;
      #(3000.0);
      bench::set_traffic(0, CHANNELS - 1, 0.0);
      if (iteration == 9) begin
        evt_hold = 1'b0;
        wait_port_idle(real'(PULSE_SPAN + 20) * adc_period, 100000.0);
      end
      ring_extra = iteration % 3;
      exec = ring_exec_estimate();
      if (iteration < 8)
        fork
          release_hold_at(exec - 4.0 * event_period - real'(iteration) * core_period);
        join_none
      executed = ring_executed;
      fork
        ctrl_write(1'b1, 1'b1, 1'b0);
        begin
          wait (ring_executed != executed);
          exec_seen = ring_exec_time;
          edges     = 0;
          while (edges < 5) begin
            @(posedge clk_core);
            if ($realtime > exec_seen)
              edges++;
          end
          @(negedge clk_core);
          word_time = last_evt_fall;
        end
      join
      evt_hold = 1'b0;
      position = int'((word_time - last_start_time) / (2.0 * core_period));
      if (position < 0)
        fail($sformatf("an event started %0.3f ns after the datapath reset reached the port",
                       last_start_time - word_time));
      else
        position_hits[(position > 3) ? 4 : position]++;
      note($sformatf("datapath reset %0d: execute edge %0.3f ns, %s", iteration, exec_seen,
                     (position > 3) ? "between events" :
                     (position < 0) ? "after an event start" : $sformatf("word %0d", position)));
      ctrl_write(1'b1, 1'b0, 1'b0);
      sync_pulses(0, CHANNELS - 1);
      #(1000.0);
    end
    // The resets drop the backlogs, so the run ends with traffic long enough
    // for every channel to deliver its events
    bench::set_traffic(0, CHANNELS - 1, 2.0);
    #(20000.0);
    drain(100000.0);
    note($sformatf("reset at word 0..3 of an event: %0d %0d %0d %0d, between events %0d",
                   position_hits[0], position_hits[1], position_hits[2], position_hits[3], position_hits[4]));
    for (int i = 0; i < 4; i++)
      if (position_hits[i] == 0)
        fail($sformatf("bench: no datapath reset fell on word %0d", i));
    if (position_hits[4] == 0)
      fail("bench: no datapath reset fell between events");
    for (int ch = 0; ch < CHANNELS; ch++)
      bench::require_events(ch, 20);
  endtask

  // --------------------------------------------------------------------------
  // Resets: rst_n, soft resets, minimum lengths, handshake phases
  // --------------------------------------------------------------------------
  task automatic restart_traffic();
    model_cfg_t cfg;
    bench::set_traffic(0, CHANNELS - 1, 0.0);
    #(real'(PULSE_SPAN + 20) * adc_period);
    cfg = model_cfg_default();
    start_channels(0, 3, cfg);
    #(2500.0);
    bench::set_traffic(0, 3, 2.0);
  endtask

  // A frame shifted from the third rising edge after release must be taken
  task automatic first_access_after_reset();
    check_read(channel_addr(0, REG_THRESHOLD), 100, 32'hffffffff, "THRESHOLD right after reset");
  endtask

  task automatic pulse_reset_at(real at_time);
    wait_until(at_time);
    assert_reset();
  endtask

  // test_mode changes only under rst_n. In test mode the ADC and ring domains
  // take clk_core, so the ring shifts on its rising edges and a word is
  // delivered in every cycle, 160 over two frames of 80 edges. The event
  // port carries the scan outputs and is not checked.
  task automatic test_mode_access();
    bit [31:0] first;
    bit [31:0] second;

    note("test mode");
    assert_reset();
    #(100.0);
    test_mode = 1'b1;
    #(200.0);
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk_core);

    ring_write(channel_addr(5, REG_HYSTERESIS), 32'h0000_0a5c);
    check_read(channel_addr(5, REG_HYSTERESIS), 32'h0000_0a5c, 32'hffffffff, "HYSTERESIS in test mode");
    read_timestamp(first);
    read_timestamp(second);
    note($sformatf("test mode: TIMESTAMP %0d, then %0d", first, second));
    if (second - first < 150 || second - first > 170)
      fail($sformatf("TIMESTAMP advanced by %0d words over two frames in test mode", second - first));

    assert_reset();
    #(100.0);
    test_mode = 1'b0;
    #(200.0);
    @(negedge ring_clk);
    release_reset();
    repeat (2)
      @(posedge ring_clk);
    first_access_after_reset();
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] later;
    real       exec;
    real       offset;

    time_limit = 2.0e6;
    bench::set_levels(0);
    bring_up();
    load_small_tables();
    restart_traffic();
    #(6000.0);

    // rst_n alone in traffic, minimum length
    note("rst_n in traffic");
    #(random_unit() * 1000.0);
    assert_reset();
    #(200.0);
    @(negedge ring_clk);
    release_reset();
    repeat (2)
      @(posedge ring_clk);
    first_access_after_reset();
    if (port_state == PORT_SYNC)
      fail("event port did not show four idle words after rst_n");
    restart_traffic();
    #(6000.0);

    // datapath reset alone, one frame long, then an access at once
    note("datapath reset alone");
    bench::set_traffic(0, CHANNELS - 1, 0.0);
    ctrl_write(1'b1, 1'b1, 1'b0);
    ctrl_write(1'b1, 1'b0, 1'b0);
    sync_pulses(0, 3);
    read_timestamp(value);
    if (value < 250 || value > 700)
      fail($sformatf("TIMESTAMP %0d right after the datapath reset", value));
    bench::set_traffic(0, 3, 2.0);
    #(6000.0);

    // ADC reset alone, one frame long, and the count goes on after it
    note("ADC reset alone");
    // The two reads execute four frames apart, of which one is in reset
    bench::set_traffic(0, CHANNELS - 1, 0.0);
    #(2000.0);
    read_timestamp(value);
    ctrl_write(1'b1, 1'b0, 1'b1);
    ctrl_write(1'b1, 1'b0, 1'b0);
    read_timestamp(later);
    if (later < value + 750 || later > value + 900)
      fail($sformatf("TIMESTAMP %0d after the ADC reset, %0d before it", later, value));
    #(800.0);
    bench::set_traffic(0, 3, 2.0);
    #(6000.0);

    // both soft resets together
    note("datapath and ADC reset together");
    bench::set_traffic(0, CHANNELS - 1, 0.0);
    #(2000.0);
    ctrl_write(1'b1, 1'b1, 1'b1);
    ctrl_write(1'b1, 1'b0, 1'b0);
    sync_pulses(0, 3);
    check_read(ADDR_CTRL, 32'h1, 32'hffffffff, "CTRL after the soft resets");
    bench::set_traffic(0, 3, 2.0);
    #(6000.0);

    // rst_n over both soft resets
    note("rst_n with both soft resets set");
    ctrl_write(1'b1, 1'b1, 1'b1);
    chip_reset(200.0);
    check_read(ADDR_CTRL, 32'h0, 32'hffffffff, "CTRL after rst_n");

    // rst_n in each phase of a ring handshake and of the FIFO transfer
    note("rst_n across the ring handshake");
    // Half-cycle steps over the request crossing and the core access, then
    // steps over the acknowledge crossing. The read that follows each release
    // answers during the next write.
    for (int step = 0; step <= 16; step++) begin
      offset = (step < 10) ? real'(step) * core_period / 2.0 : 50.0 * real'(step - 9);
      if (step < 16)
        ring_shift({1'b1, channel_addr(0, REG_THRESHOLD), 32'h0000_0055 + step});
      else
        ring_shift({1'b0, ADDR_ID, 32'h0});
      exec = ring_exec_time;
      if (step > 0)
        bench::expect_equal("THRESHOLD read right after rst_n", ring_data, 100);
      if (step == 16) begin
        ring_end();
        break;
      end
      fork
        pulse_reset_at(exec + offset);
      join_none
      ring_end();
      wait_until(exec + offset + 200.0);
      @(negedge ring_clk);
      release_reset();
      repeat (2)
        @(posedge ring_clk);
      ring_shift({1'b0, channel_addr(0, REG_THRESHOLD), 32'h0});
      ring_end();
    end

    // test mode, then back under rst_n
    test_mode_access();

    // traffic after the last one
    restart_traffic();
    #(20000.0);
    drain(100000.0);
    check_lost_counts();
    for (int ch = 0; ch < 4; ch++)
      bench::require_events(ch, 15);
  endtask

  // --------------------------------------------------------------------------
  // BIST control
  // --------------------------------------------------------------------------
  task automatic clear_enables();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      chip_cfg[ch].enable = 1'b0;
      bench::model.set_cfg(ch, chip_cfg[ch]);
    end
  endtask

  // STATUS and BIST_RESULT in three frames
  task automatic read_bist_state(output bit [31:0] status, output bit [31:0] result);
    ring_shift({1'b0, ADDR_STATUS, 32'h0});
    ring_end();
    ring_shift({1'b0, ADDR_BIST_RESULT, 32'h0});
    status = ring_data;
    ring_end();
    ring_shift({1'b0, ADDR_ID, 32'h0});
    result = ring_data;
    ring_end();
  endtask

  // One BIST with a stuck cell in each memory of the mask, in datapath reset
  task automatic run_faulty_bist(bit [31:0] faulty, output bit [31:0] status, output bit [31:0] result);
    int words [sram_fault_pkg::MEMORIES];
    int bit_index;
    bit value;

    // drawn one per statement, because simulators take arguments in
    // different orders
    for (int memory = 0; memory < sram_fault_pkg::MEMORIES; memory++)
      if (faulty[memory]) begin
        words[memory] = random_range(0, 255);
        bit_index     = random_range(0, (memory < 8) ? 63 : 31);
        value         = 1'(random_range(0, 1));
        sram_fault_pkg::arm(memory, words[memory], bit_index, value);
        note($sformatf("fault: memory %0d (%s), word %0d, bit %0d stuck at %0d", memory,
                       sram_fault_pkg::memory_name(memory), words[memory], bit_index, value));
      end
    ring_write(ADDR_BIST_CTRL, 32'h1);
    clear_enables();
    wait_bist_done(10);
    sram_fault_pkg::disarm();
    bench::clear_tables();
    read_bist_state(status, result);
    note($sformatf("BIST_RESULT 0x%03h, STATUS 0x%08h with faults in 0x%03h", result, status, faulty));

    // March C- reads every word five times, and a read that writes through
    // would hide the cell
    for (int memory = 0; memory < sram_fault_pkg::MEMORIES; memory++)
      if (faulty[memory] && sram_fault_pkg::reads[memory] != 5)
        fail($sformatf("memory %0d: the stuck cell at word %0d was read %0d times, not 5",
                       memory, words[memory], sram_fault_pkg::reads[memory]));
  endtask

  // A stuck cell in one memory drawn from the seed, then in all the others,
  // so that every collar fails once and is cleared by the next start. BIST
  // must report exactly the faulty memories.
  task automatic bist_fault_check();
    bit [31:0] single;
    bit [31:0] others;
    bit [31:0] status;
    bit [31:0] result;

    single = 32'h1 << random_range(0, sram_fault_pkg::MEMORIES - 1);
    others = ~single & ((32'h1 << sram_fault_pkg::MEMORIES) - 1);
    if (sram_fault_pkg::sites != '1 || sram_fault_pkg::unknown != 0)
      fail($sformatf("fault sites: found 0x%03h, %0d not known", sram_fault_pkg::sites, sram_fault_pkg::unknown));

    // one memory fails
    ctrl_write(1'b1, 1'b1, 1'b0);
    run_faulty_bist(single, status, result);
    bench::expect_equal("BIST_RESULT with one stuck cell", result, single);
    bench::expect_equal("STATUS after the failing BIST", status,
                        (32'h1 << STATUS_STALE) | (32'h1 << STATUS_DONE) | (32'h1 << STATUS_FAIL));

    // kept over a status clear, the datapath release and a refused start
    ring_write(ADDR_STATUS, 32'h7f);
    ctrl_write(1'b1, 1'b0, 1'b0);
    ring_write(ADDR_BIST_CTRL, 32'h1);
    read_bist_state(status, result);
    bench::expect_equal("BIST_RESULT after a refused start", result, single);
    bench::expect_equal("STATUS after a refused start", status,
                        (32'h1 << STATUS_DONE) | (32'h1 << STATUS_FAIL) | (32'h1 << STATUS_BIST_REF));

    // the others fail, and the start clears the first one
    ctrl_write(1'b1, 1'b1, 1'b0);
    run_faulty_bist(others, status, result);
    bench::expect_equal("BIST_RESULT with stuck cells in the other memories", result, others);
    bench::expect_equal("STATUS after the second failing BIST", status,
                        (32'h1 << STATUS_STALE) | (32'h1 << STATUS_DONE) | (32'h1 << STATUS_FAIL) |
                        (32'h1 << STATUS_BIST_REF));

    // cleared by the next accepted start, which then passes
    ring_write(ADDR_BIST_CTRL, 32'h1);
    read_bist_state(status, result);
    bench::expect_equal("BIST_RESULT while the next BIST runs", result, 0);
    bench::expect_equal("STATUS while the next BIST runs", status,
                        (32'h1 << STATUS_STALE) | (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_BIST_REF));
    wait_bist_done(10);
    status = ring_data;
    bench::expect_equal("STATUS after the next BIST", status,
                        (32'h1 << STATUS_STALE) | (32'h1 << STATUS_DONE) | (32'h1 << STATUS_BIST_REF));
    ring_read(ADDR_BIST_RESULT, result);
    note($sformatf("BIST_RESULT 0x%03h, STATUS 0x%08h with faults in 0x000", result, status));
    bench::expect_equal("BIST_RESULT after the next BIST", result, 0);
  endtask

  task automatic test_bist();
    model_cfg_t cfg;
    bit [31:0]  status;
    bit [14:0]  addrs [$];
    bit [31:0]  wants [$];

    time_limit = 1.5e6;
    bench::set_levels(0);
    bring_up();

    // The fault bench binds the stuck cells into the SRAMs and runs this
    // part alone.
    if ($test$plusargs("sram_faults")) begin
      bist_fault_check();
      return;
    end

    // accepted in datapath reset, which is cleared at once while BIST runs
    ctrl_write(1'b0, 1'b1, 1'b0);
    ring_write(ADDR_BIST_CTRL, 32'h1);
    ctrl_write(1'b0, 1'b0, 1'b0);
    ring_shift({1'b0, ADDR_TIMESTAMP, 32'h0});
    ring_end();
    ring_shift({1'b1, ADDR_CORR + 15'd9, 32'h1234_5678});
    bench::expect_equal("TIMESTAMP while BIST runs", ring_data, 0);
    ring_end();
    wait_bist_done(10);
    check_read(ADDR_STATUS, (32'h1 << STATUS_STALE) | (32'h1 << STATUS_DONE) | (32'h1 << STATUS_TABLE_REF),
               32'hffffffff, "STATUS after BIST");
    bench::clear_tables();

    // enables refused until STALE_TABLE is cleared
    ring_write(channel_addr(2, REG_CH_CTRL), 32'h1);
    check_read(channel_addr(2, REG_CH_CTRL), 32'h0, 32'hffffffff, "CH_CTRL with a stale table");
    ring_read(ADDR_STATUS, status);
    if (!status[STATUS_EN_REF])
      fail($sformatf("ENABLE_REFUSED not set: STATUS %h", status));
    ring_write(ADDR_STATUS, 32'h7f);
    check_read(ADDR_STATUS, 32'h1 << STATUS_DONE, 32'hffffffff, "STATUS after clearing");

    // The datapath left reset at the end of BIST, so a datapath reset lines
    // the model up again
    ctrl_write(1'b0, 1'b1, 1'b0);
    ctrl_write(1'b0, 1'b0, 1'b0);
    load_small_set();
    cfg = model_cfg_default();
    start_channels(0, CHANNELS - 1, cfg);
    #(2500.0);
    bench::set_traffic(0, CHANNELS - 1, 2.0);
    #(8000.0);

    // refused in traffic
    ring_write(ADDR_BIST_CTRL, 32'h1);
    ring_read(ADDR_STATUS, status);
    bench::expect_equal("STATUS after a start in traffic", status,
                        (32'h1 << STATUS_BIST_REF) | (32'h1 << STATUS_DONE));
    check_read(channel_addr(3, REG_CH_CTRL), 32'h1, 32'hffffffff, "CH_CTRL after a refused start");
    ring_write(ADDR_STATUS, 32'h1 << STATUS_BIST_REF);
    #(5000.0);

    // a second run with channels enabled: status while busy, a table read
    // and a second start
    bench::set_traffic(0, CHANNELS - 1, 0.0);
    #(2000.0);
    ctrl_write(1'b1, 1'b1, 1'b0);
    ring_write(ADDR_BIST_CTRL, 32'h1);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      chip_cfg[ch].enable = 1'b0;
      bench::model.set_cfg(ch, chip_cfg[ch]);
    end
    ring_shift({1'b0, ADDR_STATUS, 32'h0});
    ring_end();
    ring_shift({1'b0, ADDR_SHAPE + 15'd3, 32'h0});
    status = ring_data;
    ring_end();
    ring_shift({1'b1, ADDR_BIST_CTRL, 32'h1});
    bench::expect_equal("table read while BIST runs", ring_data, 0);
    ring_end();
    bench::expect_equal("STATUS while BIST runs", status,
                        (32'h1 << STATUS_STALE) | (32'h1 << STATUS_BUSY));
    wait_bist_done(10);
    bench::clear_tables();
    addrs.push_back(ADDR_STATUS);
    wants.push_back((32'h1 << STATUS_STALE) | (32'h1 << STATUS_DONE) | (32'h1 << STATUS_BIST_REF));
    for (int ch = 0; ch < CHANNELS; ch++) begin
      addrs.push_back(channel_addr(ch, REG_CH_CTRL));
      wants.push_back(32'h0);
    end
    addrs.push_back(ADDR_BIST_RESULT);
    wants.push_back(32'h0);
    addrs.push_back(ADDR_CORR + 15'd9);
    wants.push_back(32'h0);
    addrs.push_back(ADDR_SHAPE + 15'd20);
    wants.push_back(32'h0);
    check_reads(addrs, wants, "after the second BIST");
    ring_write(ADDR_STATUS, 32'h7f);

    // the datapath counts again once DP_RESET is cleared
    ctrl_write(1'b1, 1'b0, 1'b0);
    read_timestamp(status);
    if (status < 250 || status > 700)
      fail($sformatf("TIMESTAMP %0d after the second BIST", status));
    drain(100000.0);
    for (int ch = 0; ch < CHANNELS; ch++)
      bench::require_events(ch, 12);
  endtask

  // --------------------------------------------------------------------------
  // Table read-back under full load
  // --------------------------------------------------------------------------
  task automatic test_tables();
    model_cfg_t cfg;
    bit [14:0]  addrs [$];
    bit [31:0]  wants [$];
    bit [31:0]  status;

    time_limit = 1.5e6;
    bench::set_levels(0);
    bring_up();
    load_small_tables();
    cfg = model_cfg_default();
    start_channels(0, CHANNELS - 1, cfg);
    #(2500.0);
    bench::set_traffic(0, CHANNELS - 1, 2.0);
    #(5000.0);

    // a table write with channels enabled is refused
    ring_write(ADDR_CORR + 15'd10, 32'hdead_beef);
    ring_read(ADDR_STATUS, status);
    if (!status[STATUS_TABLE_REF])
      fail($sformatf("TABLE_REFUSED not set: STATUS %h", status));
    ring_write(ADDR_STATUS, 32'h1 << STATUS_TABLE_REF);
    ring_write(15'h0007, 32'hffff_ffff);

    for (int a = 7; a <= 15; a++) begin
      addrs.push_back(ADDR_CORR + 15'(a));
      wants.push_back(bench::corr_table[a]);
    end
    addrs.push_back(ADDR_CORR + 15'd63);
    wants.push_back(bench::corr_table[63]);
    for (int a = 0; a < 16; a += 2) begin
      addrs.push_back(ADDR_SHAPE + 15'(a));
      wants.push_back(bench::shape_table[a]);
    end
    for (int i = 0; i < 6; i++) begin
      int a = random_range(64, 255);
      addrs.push_back((i % 2 == 0) ? ADDR_SHAPE + 15'(a) : ADDR_CORR + 15'(a));
      wants.push_back(32'h0);
    end
    addrs.push_back(15'h0007);
    wants.push_back(32'h0);
    addrs.push_back(15'h1200);
    wants.push_back(32'h0);
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    check_reads(addrs, wants, "table read-back");
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    drain(100000.0);
    for (int ch = 0; ch < CHANNELS; ch++)
      bench::require_events(ch, 100);
    check_lost_counts();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic void finish_run();
    $display("FIGURE cycles %0d", longint'($realtime / core_period));
    note($sformatf("%0d events checked, %0d pulses sent, %0d words fed to the model",
                   bench::events_received, bench::pulses_sent, bench::fed_words));
    note($sformatf("flags seen: %0d truncated, %0d corrected, %0d lost, %0d unresolved",
                   bench::flag_count[3], bench::flag_count[2], bench::flag_count[1], bench::flag_count[0]));
    if (bench::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", bench::errors);
    $finish;
  endfunction

  // Tests set their own limit once running
  task automatic watchdog();
    while ($realtime < time_limit)
      #(50000.0);
    $display("BENCH FAIL watchdog at %0.1f us in test %s", $realtime / 1000.0, test_name);
    $finish;
  endtask

  // One process for each test keeps every expanded body to its own size.
  // The baseline pulse run takes number 20, which leaves 13 to 19 free for
  // the runs of revision B.
  initial begin wait (test_index == 20); test_baseline_pulses(); finish_run(); end
  initial begin wait (test_index == 1);  test_workload(); finish_run(); end
  initial begin wait (test_index == 2);  test_idle();     finish_run(); end
  initial begin wait (test_index == 3);  test_partial();  finish_run(); end
  initial begin wait (test_index == 4);  test_resets();   finish_run(); end
  initial begin wait (test_index == 5);  test_bist();     finish_run(); end
  initial begin wait (test_index == 6);  test_pileup();   finish_run(); end
  initial begin wait (test_index == 7);  test_grants();   finish_run(); end
  initial begin wait (test_index == 8);  test_overflow(); finish_run(); end
  initial begin wait (test_index == 9);  test_dpreset();  finish_run(); end
  initial begin wait (test_index == 10); test_adcreset(); finish_run(); end
  initial begin wait (test_index == 11); test_baseline(); finish_run(); end
  initial begin wait (test_index == 12); test_tables();   finish_run(); end

  initial begin
    string known [$];
    int    selected;

    clk_core  = 1'b0;
    adc_dclk  = 1'b0;
    ring_clk  = 1'b0;
    rst_n     = 1'b1;
    evt_hold  = 1'b0;
    ring_din  = 1'b0;
    ring_load = 1'b1;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      adc_pins[ch] = '0;
      chip_cfg[ch] = model_cfg_default();
    end
    bench_ready        = 1'b0;
    test_index         = 0;
    tail_depth         = 0;
    port_state         = PORT_OFF;
    port_checks        = 1'b0;
    clock_check_primed = 1'b0;
    last_evt_edge      = 0.0;
    last_evt_fall      = 0.0;
    last_start_time    = 0.0;
    last_ring_fall     = 0.0;
    idle_run           = 0;
    word_index         = 0;
    idle_words         = 0;
    starts             = 0;
    hold_rise_time     = NEVER;
    starts_in_hold     = 0;
    no_start_after     = NEVER;
    rate_armed         = 1'b0;
    rate_count         = 0;
    rate_target        = 0;
    ring_last_valid    = 1'b0;
    ring_after_reset   = 1'b0;
    ring_extra         = 0;
    ring_data          = '0;
    ring_requests      = 0;
    ring_executed      = 0;
    ring_finished      = 0;
    ring_double_execute = 1'b0;
    ring_glitch_bit    = 1'b0;
    rate_channel       = '0;
    ctrl_run           = 1'b0;
    ctrl_dp            = 1'b0;
    ctrl_adc           = 1'b0;
    actions.delete();
    action_count = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.518;
    adc_period  = 20.0;
    ring_period = 100.0;
    time_limit  = 8.0e6;
    bench::init(seed, adc_period);
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));

    known = '{"workload", "idle", "partial", "resets", "bist", "pileup", "grants",
              "overflow", "dpreset", "adcreset", "baseline", "tables"};
    selected = 0;
    foreach (known[i])
      if (known[i] == test_name)
        selected = i + 1;
    if (test_name == "baseline_pulses")
      selected = 20;
    if (selected == 0) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end

    fork
      run_core_clock();
      run_adc_clock();
      run_ring_clock();
      drive_adc();
      run_ring_driver();
      run_actions();
      watchdog();
    join_none
    bench_ready = 1'b1;
    test_index  = selected;
  end

endmodule
