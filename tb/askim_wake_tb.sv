// ----------------------------------------------------------------------------
// askim_wake_tb.sv  Fresh samples after channel activation, directed testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module askim_wake_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHANNELS   = 8;
  localparam int  LOAD_EDGES = 8;
  localparam int  PHASES     = 8;
  localparam real QUIET_NS   = 6000.0;
  localparam real SETTLE_NS  = 1000.0;
  localparam real PAUSE_NS   = 4000.0;
  localparam real RESET_NS   = 300.0;
  localparam int  BIST_CYCLES = 2568;

  localparam bit [14:0] ADDR_CTRL      = 15'h0000;
  localparam bit [14:0] ADDR_STATUS    = 15'h0001;
  localparam bit [14:0] ADDR_BIST_CTRL = 15'h0002;
  localparam bit [14:0] ADDR_ID        = 15'h0004;
  localparam bit [14:0] ADDR_TIMESTAMP = 15'h0005;

  localparam int REG_CH_CTRL     = 0;
  localparam int REG_BASE_SHIFT  = 3;
  localparam int REG_PRETRIG     = 4;
  localparam int REG_HOLDOFF     = 8;
  localparam int REG_BASE_PRESET = 9;
  localparam int REG_BASELINE    = 10;

  localparam bit [31:0] RUN       = 32'h1;
  localparam bit [31:0] DP_RESET  = 32'h2;
  localparam bit [31:0] ADC_RESET = 32'h4;
  localparam bit [31:0] ID_BASE   = 32'h4153_0100;

  localparam bit [31:0] STALE_TABLE = 32'h1;
  localparam bit [31:0] BIST_BUSY   = 32'h2;
  localparam bit [31:0] BIST_DONE   = 32'h4;

  localparam int BASE_SHIFT_RESET = 8;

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
  // Run settings and messages
  // ==========================================================================

  string test_name;
  real   core_period;
  real   adc_period;
  real   ring_period;
  real   time_limit;
  int    errors;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%12.3f ns  %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real adc_rise;
  real ring_slip;
  bit  ring_paused;

  task automatic run_core_clock();
    #(0.37 * core_period);
    forever
      #(core_period / 2.0) clk_core = ~clk_core;
  endtask

  task automatic run_adc_clock();
    #(0.61 * adc_period);
    forever begin
      #(adc_period / 2.0) adc_dclk = ~adc_dclk;
      if (adc_dclk)
        adc_rise = $realtime;
    end
  endtask

  // A slip stretches the next low phase, which moves every later edge
  // against adc_dclk. A pause holds the level that ring_clk has.
  task automatic run_ring_clock();
    #(0.23 * ring_period);
    forever begin
      #(ring_period / 2.0);
      if (!ring_clk && ring_slip > 0.0) begin
        #(ring_slip);
        ring_slip = 0.0;
      end
      wait (!ring_paused);
      ring_clk = ~ring_clk;
    end
  endtask

  // Time from the last rising edge of adc_dclk to at, within one period
  function automatic real adc_phase(real at);
    real phase;
    phase = at - adc_rise;
    while (phase < 0.0)
      phase += adc_period;
    while (phase > adc_period - 0.001)
      phase -= adc_period;
    return (phase < 0.0) ? 0.0 : phase;
  endfunction

  // The ring period is five adc_dclk periods, so one slip sets the phase of
  // every later ring edge, the execute edge of the next frame included
  task automatic align_ring(real phase);
    real slip;

    @(posedge ring_clk);
    slip = phase - adc_phase($realtime);
    while (slip < 0.0)
      slip += adc_period;
    ring_slip = slip;
    @(posedge ring_clk);
  endtask

  // ==========================================================================
  // ADC driver
  // ==========================================================================

  int        level  [CHANNELS];
  bit [11:0] sample [CHANNELS];

  // DDR: high half around the rising edge, low half around the falling edge.
  // A new level takes effect from the next whole sample.
  task automatic drive_adc();
    forever begin
      @(negedge adc_dclk);
      #(adc_period / 4.0);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        sample[ch]   = 12'(level[ch]);
        adc_pins[ch] = sample[ch][11:6];
      end
      @(posedge adc_dclk);
      #(adc_period / 4.0);
      for (int ch = 0; ch < CHANNELS; ch++)
        adc_pins[ch] = sample[ch][5:0];
    end
  endtask

  // A level far from the one before, and from 0
  function automatic int far_level(int from, int step);
    return (from < 2048) ? from + 1200 + step : from - 1200 - step;
  endfunction

  // ==========================================================================
  // Event port monitor
  // ==========================================================================

  typedef enum int {PORT_OFF, PORT_SYNC, PORT_IDLE, PORT_EVENT} port_state_t;

  port_state_t port_state;
  int          idle_run;
  int          word_index;
  bit [63:0]   frame;

  // Every channel sees steady inputs with its trigger armed, so no run
  // expects an event. After four idle words the next word with bit 15 set
  // starts one.
  always @(posedge evt_clk) begin
    case (port_state)
      PORT_SYNC: begin
        idle_run = (evt_data === 16'h0000) ? idle_run + 1 : 0;
        if (idle_run >= 4)
          port_state = PORT_IDLE;
      end
      PORT_IDLE: begin
        if (evt_data[15] === 1'b1) begin
          frame      = {48'h0, evt_data};
          word_index = 1;
          port_state = PORT_EVENT;
        end else if (evt_data !== 16'h0000) begin
          fail($sformatf("word %h outside an event", evt_data));
          idle_run   = 0;
          port_state = PORT_SYNC;
        end
      end
      PORT_EVENT: begin
        frame = {frame[47:0], evt_data};
        word_index++;
        if (word_index == 4) begin
          fail($sformatf("event %s, none expected", describe(frame)));
          port_state = PORT_IDLE;
        end
      end
      default: ;
    endcase
  end

  function automatic string describe(bit [63:0] word);
    return $sformatf("%h (ch %0d trunc %0d lost %0d unres %0d len %0d trig %0d)",
                     word, word[62:60], word[59], word[57], word[56], int'(word[55:48]) + 1, word[31:0]);
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================

  bit [47:0] ring_last;
  bit        ring_after_reset;
  real       ring_drive;
  real       execute_time;
  real       execute_phase;
  int        executed;
  bit        want_valid;
  bit [31:0] want_data;
  bit [31:0] want_mask;
  bit [31:0] want_span;
  string     want_what;

  // Load edges between frames. The first frame after rst_n may start at the
  // third rising edge after the release.
  int load_run;
  bit load_reset;
  int frame_gaps [$];

  always @(posedge ring_clk) begin
    if (rst_n !== 1'b1) begin
      load_reset = 1'b1;
    end else if (ring_load === 1'b1) begin
      load_run++;
    end else begin
      if (load_run > 0) begin
        frame_gaps.push_back(load_run);
        if (load_run < LOAD_EDGES && !load_reset)
          fail($sformatf("bench: ring_load high for %0d edges between frames", load_run));
      end
      load_run   = 0;
      load_reset = 1'b0;
    end
  end

  // ring_din and ring_load change ring_drive ns after a rising edge. A frame
  // ends after the seventh load edge, so that a frame that follows at once
  // drops ring_load after the eighth.
  //
  // With chain set, the 48 bits of downstream go ahead of bits, for a second
  // chip behind this one. They come out at ring_dout 48 edges later.
  //
  // pause_at > 0 stops ring_clk for PAUSE_NS after that many shift edges, or
  // after the one that raises ring_load (the frame length), in its high phase
  // or with pause_low in its low phase.
  bit        chain;
  bit [47:0] downstream;

  task automatic ring_frame(bit [47:0] bits, int pause_at = 0, bit pause_low = 1'b0);
    bit [95:0] stream;
    bit [95:0] echo;
    int        length;
    bit        pause;

    length = chain ? 96 : 48;
    stream = {downstream, bits};
    for (int m = 0; m <= length; m++) begin
      @(posedge ring_clk);
      #(ring_drive);
      ring_load = (m == length);
      ring_din  = (m < length) ? stream[length - 1 - m] : 1'b0;
      pause = pause_at > 0 && m == pause_at;
      if (pause && !pause_low)
        hold_ring();
      if (m < length) begin
        @(negedge ring_clk);
        echo[length - 1 - m] = ring_dout;
      end
      if (pause && pause_low) begin
        if (m == length)
          @(negedge ring_clk);
        hold_ring();
      end
    end

    if (chain) begin
      check_echo(echo[95:48]);
      if (echo[47:0] != downstream)
        fail($sformatf("ring_dout passed %h to the next chip, sent %h", echo[47:0], downstream));
    end else begin
      check_echo(echo[47:0]);
    end
    ring_last = bits;
    frame_end();
  endtask

  // The register holds the last frame, with the read data in place of the
  // data field after a read
  function automatic void check_echo(bit [47:0] echo);
    if (ring_after_reset) begin
      if (echo != '0)
        fail($sformatf("ring shift register not cleared by reset: %h", echo));
    end else if (echo[47:32] != ring_last[47:32]) begin
      fail($sformatf("ring header echo %h, sent %h", echo[47:32], ring_last[47:32]));
    end else if (ring_last[47] && echo[31:0] != ring_last[31:0]) begin
      fail($sformatf("ring write echo %h, sent %h", echo[31:0], ring_last[31:0]));
    end else if (want_valid && ((echo[31:0] & want_mask) - want_data) > want_span) begin
      if (want_span == 0)
        fail($sformatf("%s read 0x%08h, expected 0x%08h", want_what, echo[31:0], want_data));
      else
        fail($sformatf("%s read %0d, expected %0d to %0d", want_what, echo[31:0], want_data, want_data + want_span));
    end
    want_valid       = 1'b0;
    ring_after_reset = 1'b0;
  endfunction

  task automatic frame_end();
    @(posedge ring_clk);
    execute_time  = $realtime;
    execute_phase = adc_phase(execute_time);
    executed++;
    repeat (LOAD_EDGES - 2)
      @(posedge ring_clk);
  endtask

  // Two shift edges after a write frame. The register then holds the written
  // frame moved left by two with the two new bits, and executes that.
  task automatic ring_tail(bit [47:0] bits);
    bit [1:0] echo;

    for (int m = 0; m <= 2; m++) begin
      @(posedge ring_clk);
      #(ring_drive);
      ring_load = (m == 2);
      ring_din  = (m < 2) ? bits[1 - m] : 1'b0;
      if (m < 2) begin
        @(negedge ring_clk);
        echo[1 - m] = ring_dout;
      end
    end

    if (!ring_last[47] || bits[47:2] != ring_last[45:0])
      fail($sformatf("bench: two-edge frame %h does not follow the write %h", bits, ring_last));
    if (echo != ring_last[47:46])
      fail($sformatf("ring echo %b after two edges, expected %b", echo, ring_last[47:46]));
    want_valid       = 1'b0;
    ring_after_reset = 1'b0;
    ring_last        = bits;
    frame_end();
  endtask

  // Write frame that leaves bits[47:2] in bits 45:0. For a write its address
  // lies in 0x2000 to 0x3fff, where nothing is mapped.
  function automatic bit [47:0] tail_lead(bit [47:0] bits);
    return {2'b10, bits[47:2]};
  endfunction

  task automatic hold_ring();
    ring_paused = 1'b1;
    #(PAUSE_NS);
    ring_paused = 1'b0;
  endtask

  // First bits of a frame, left with ring_load low
  task automatic ring_partial(bit [47:0] bits, int count);
    for (int m = 0; m < count; m++) begin
      @(posedge ring_clk);
      #(ring_drive);
      ring_load = 1'b0;
      ring_din  = bits[47 - m];
    end
  endtask

  task automatic ring_write(bit [14:0] addr, bit [31:0] data);
    ring_frame({1'b1, addr, data});
  endtask

  // The answer leaves during the next frame, whatever that frame is
  task automatic read_check(bit [14:0] addr, bit [31:0] want, string what, bit [31:0] mask = '1);
    ring_frame({1'b0, addr, 32'h0});
    want_valid = 1'b1;
    want_data  = want & mask;
    want_mask  = mask;
    want_span  = 0;
    want_what  = what;
  endtask

  // For a read whose frame has just been sent
  function automatic void expect_range(bit [31:0] low, bit [31:0] high, string what);
    want_valid = 1'b1;
    want_data  = low;
    want_mask  = '1;
    want_span  = high - low;
    want_what  = what;
  endfunction

  task automatic ring_flush();
    ring_frame({1'b0, ADDR_ID, 32'h0});
  endtask

  function automatic bit [14:0] channel_addr(int ch, int index);
    return 15'h0100 + 15'(16 * ch + index);
  endfunction

  // ==========================================================================
  // Channel settings and checks
  // ==========================================================================

  // P = 0 and H = 0, so that the trigger block covers only two samples and
  // every sample updates the baseline
  task automatic configure(int ch, int preset, int shift = BASE_SHIFT_RESET);
    ring_write(channel_addr(ch, REG_PRETRIG), 32'd0);
    ring_write(channel_addr(ch, REG_HOLDOFF), 32'd0);
    ring_write(channel_addr(ch, REG_BASE_PRESET), 32'(preset));
    if (shift != BASE_SHIFT_RESET)
      ring_write(channel_addr(ch, REG_BASE_SHIFT), 32'(shift));
  endtask

  task automatic enable_channel(int ch, bit enable);
    ring_write(channel_addr(ch, REG_CH_CTRL), 32'(enable));
    if (enable)
      note($sformatf("channel %0d enabled, execute edge %0.2f ns after adc_dclk rises, input %0d",
                     ch, execute_phase, level[ch]));
  endtask

  task automatic check_baseline(int ch, bit [19:0] base, string when);
    read_check(channel_addr(ch, REG_BASELINE), 32'(base), $sformatf("BASELINE of channel %0d %s", ch, when));
  endtask

  // Baseline left by a long run of samples equal to x, from base
  function automatic bit [19:0] settle(bit [19:0] base, int x, int shift);
    int value;
    int step;

    value = int'(base);
    do begin
      step   = ((x <<< 8) - value) >>> shift;
      value += step;
    end while (step != 0);
    return 20'(value);
  endfunction

  function automatic bit [19:0] preset_base(int x);
    return {12'(x), 8'h00};
  endfunction

  // ==========================================================================
  // Chip reset
  // ==========================================================================

  function automatic void assert_reset();
    port_state       = PORT_OFF;
    rst_n            = 1'b0;
    ring_after_reset = 1'b1;
    want_valid       = 1'b0;
  endfunction

  function automatic void release_reset();
    rst_n      = 1'b1;
    idle_run   = 0;
    port_state = PORT_SYNC;
  endfunction

  // Frames are taken from the third rising edge after the release
  task automatic first_frame_after_reset();
    repeat (3)
      @(posedge ring_clk);
    read_check(ADDR_ID, ID_BASE, "ID", 32'hffff_ff00);
  endtask

  // A first pulse clears any stale soft reset so that every derived reset
  // rises, and the second gives every flop an edge. The port is watched from
  // the second release, because the buffers may send what a random start
  // left in them until then.
  task automatic bring_up();
    #(3.0 * ring_period);
    assert_reset();
    #(RESET_NS);
    rst_n = 1'b1;
    #(10.0 * ring_period);
    assert_reset();
    #(RESET_NS);
    @(negedge ring_clk);
    release_reset();
    first_frame_after_reset();
  endtask

  // Late events of a false trigger leave the port within a few microseconds
  task automatic drain();
    ring_flush();
    #(3000.0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Channel enabled while RUN is set, at every phase of adc_dclk
  // --------------------------------------------------------------------------
  // Each channel is moved from A to B while it is disabled and the ring is
  // quiet, then enabled with BASE_PRESET = B. Its execute edge steps by one
  // eighth of the adc_dclk period from channel to channel.
  task automatic test_enable_phase();
    int target [CHANNELS];

    time_limit = 400000.0;
    bring_up();

    for (int ch = 0; ch < CHANNELS; ch++) begin
      level[ch]  = 400 + 411 * ch;
      target[ch] = far_level(level[ch], 29 * ch);
      configure(ch, target[ch]);
    end
    ring_write(ADDR_CTRL, RUN);

    for (int trial = 0; trial < PHASES; trial++) begin
      int ch;
      ch = (3 * trial) % CHANNELS;

      #(QUIET_NS);
      level[ch] = target[ch];
      #(SETTLE_NS);
      ring_drive = 2.0 + real'((3 * trial) % 11);
      align_ring(0.3 + adc_period * real'(trial) / real'(PHASES));
      enable_channel(ch, 1'b1);
      check_baseline(ch, preset_base(target[ch]), "after enable");
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // RUN set with the channels already enabled
  // --------------------------------------------------------------------------
  // The inputs go to A while RUN is 0 and a frame follows, then to B while
  // the ring is quiet. The baselines are read after RUN is cleared again,
  // since an inactive channel holds its baseline.
  task automatic test_run_enabled();
    int channels [4];
    int target   [4];

    time_limit = 350000.0;
    channels   = '{1, 2, 4, 7};
    bring_up();

    foreach (channels[i]) begin
      level[channels[i]] = 3500 - 700 * i;
      target[i]          = far_level(level[channels[i]], 53 * i);
      configure(channels[i], target[i]);
      enable_channel(channels[i], 1'b1);
    end

    for (int round = 0; round < 4; round++) begin
      #(QUIET_NS);
      foreach (channels[i])
        level[channels[i]] = target[i];
      #(SETTLE_NS);
      ring_drive = 12.0 - 3.0 * real'(round);
      align_ring(0.3 + 5.0 * real'(round));
      ring_write(ADDR_CTRL, RUN);
      note($sformatf("RUN set, execute edge %0.2f ns after adc_dclk rises", execute_phase));
      ring_write(ADDR_CTRL, 32'h0);

      foreach (channels[i])
        level[channels[i]] = far_level(target[i], 97 * round);
      foreach (channels[i])
        check_baseline(channels[i], preset_base(target[i]), $sformatf("after RUN, round %0d", round));
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Soft resets
  // --------------------------------------------------------------------------
  // Channels 0 to 4 are disabled across the resets and enabled after them.
  // Channel 5 stays enabled across ADC_RESET with BASE_SHIFT 3 and its input
  // rising, so its restart at the marked word keeps the tracked baseline and
  // the restored sample only falls. Channel 6 stays enabled across DP_RESET
  // with BASE_PRESET equal to its new input, and with BASE_SHIFT 15 its
  // derivative stays near zero before.
  task automatic test_resets();
    int        target [CHANNELS];
    bit [19:0] tracked;

    time_limit = 400000.0;
    bring_up();

    for (int ch = 0; ch < 5; ch++) begin
      level[ch]  = 600 + 350 * ch;
      target[ch] = far_level(level[ch], 41 * ch);
      configure(ch, target[ch]);
    end
    level[5]  = 1100;
    target[5] = 2500;
    configure(5, level[5], 3);
    enable_channel(5, 1'b1);
    level[6]  = 3300;
    target[6] = 1700;
    configure(6, target[6], 15);
    enable_channel(6, 1'b1);
    ring_write(ADDR_CTRL, RUN);

    // ADC_RESET
    ring_write(ADDR_CTRL, RUN | ADC_RESET);
    #(SETTLE_NS);
    level[0] = target[0];
    level[5] = target[5];
    ring_write(ADDR_CTRL, RUN);
    tracked = settle(preset_base(1100), target[5], 3);
    check_baseline(5, tracked, "after ADC_RESET");

    #(QUIET_NS);
    level[1] = target[1];
    #(SETTLE_NS);
    align_ring(4.1);
    enable_channel(0, 1'b1);
    check_baseline(0, preset_base(target[0]), "enabled after ADC_RESET");
    enable_channel(1, 1'b1);
    check_baseline(1, preset_base(target[1]), "enabled after ADC_RESET");

    // DP_RESET
    ring_write(ADDR_CTRL, RUN | DP_RESET);
    #(SETTLE_NS);
    level[2] = target[2];
    level[6] = target[6];
    ring_write(ADDR_CTRL, RUN);
    check_baseline(6, preset_base(target[6]), "after DP_RESET");

    #(QUIET_NS);
    level[3] = target[3];
    #(SETTLE_NS);
    align_ring(13.7);
    enable_channel(2, 1'b1);
    check_baseline(2, preset_base(target[2]), "enabled after DP_RESET");
    enable_channel(3, 1'b1);
    check_baseline(3, preset_base(target[3]), "enabled after DP_RESET");

    // Both at once. Channel 5 now restarts from its preset.
    ring_write(ADDR_CTRL, RUN | DP_RESET | ADC_RESET);
    #(SETTLE_NS);
    level[4] = target[4];
    ring_write(ADDR_CTRL, RUN);
    check_baseline(5, tracked, "after both resets");
    check_baseline(6, preset_base(target[6]), "after both resets");

    #(QUIET_NS);
    align_ring(9.2);
    enable_channel(4, 1'b1);
    check_baseline(4, preset_base(target[4]), "enabled after both resets");
    drain();
  endtask

  // The first frame of a burst follows a quiet ring, and every later one
  // follows after exactly eight load edges
  function automatic void check_gaps(int count);
    if (frame_gaps.size() != count + 1)
      fail($sformatf("bench: %0d frames in the burst, expected %0d", frame_gaps.size(), count + 1));
    for (int i = 1; i < frame_gaps.size(); i++)
      if (frame_gaps[i] != LOAD_EDGES)
        fail($sformatf("bench: frame %0d of the burst after %0d load edges", i, frame_gaps[i]));
    frame_gaps.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Back-to-back frames of the shortest length
  // --------------------------------------------------------------------------
  // Each burst starts after a quiet ring. The last enable of the second burst
  // is followed by a quiet ring, and its input then moves by 60 codes, below
  // the threshold, which the baseline must follow.
  task automatic test_short_frame();
    int target [4];

    time_limit = 250000.0;
    bring_up();

    for (int ch = 0; ch < 4; ch++) begin
      level[ch]  = 3000 - 650 * ch;
      target[ch] = far_level(level[ch], 71 * ch);
      configure(ch, target[ch], (ch == 3) ? 1 : BASE_SHIFT_RESET);
    end
    ring_write(ADDR_CTRL, RUN);

    // First burst
    #(QUIET_NS);
    level[0] = target[0];
    level[1] = target[1];
    #(SETTLE_NS);
    ring_drive = 12.0;
    align_ring(7.8);
    frame_gaps.delete();
    enable_channel(0, 1'b1);
    enable_channel(1, 1'b1);
    check_baseline(0, preset_base(target[0]), "after a short frame");
    check_baseline(1, preset_base(target[1]), "after a short frame");
    check_gaps(3);

    // Second burst
    #(QUIET_NS);
    level[2] = target[2];
    level[3] = target[3];
    #(SETTLE_NS);
    ring_drive = 2.0;
    align_ring(16.3);
    frame_gaps.delete();
    enable_channel(2, 1'b1);
    check_baseline(2, preset_base(target[2]), "after a short frame");
    enable_channel(3, 1'b1);
    check_gaps(2);

    #(QUIET_NS);
    level[3] = target[3] + 60;
    #(3000.0);
    check_baseline(3, settle(preset_base(target[3]), target[3] + 60, 1), "after a step of 60 codes");
    drain();
  endtask

  // --------------------------------------------------------------------------
  // ring_clk paused within the enable frame
  // --------------------------------------------------------------------------
  // The first input moves while the ring is quiet, the others while ring_clk
  // is paused.
  task automatic test_ring_pause();
    int pause_at  [4];
    bit pause_low [4];
    int target    [CHANNELS];

    time_limit = 250000.0;
    pause_at   = '{1, 17, 47, 48};
    pause_low  = '{1'b0, 1'b1, 1'b0, 1'b1};
    bring_up();

    for (int ch = 4; ch < CHANNELS; ch++) begin
      level[ch]  = 900 + 600 * (ch - 4);
      target[ch] = far_level(level[ch], 23 * ch);
      configure(ch, target[ch]);
    end
    ring_write(ADDR_CTRL, RUN);

    for (int trial = 0; trial < 4; trial++) begin
      int ch;
      ch = 4 + trial;

      #(QUIET_NS);
      if (trial == 0)
        level[ch] = target[ch];
      #(SETTLE_NS);
      align_ring(2.6 + 5.0 * real'(trial));
      fork
        ring_frame({1'b1, channel_addr(ch, REG_CH_CTRL), 32'h1}, pause_at[trial], pause_low[trial]);
        begin
          wait (ring_paused);
          #(0.75 * PAUSE_NS);
          level[ch] = target[ch];
        end
      join
      note($sformatf("channel %0d enabled, ring_clk paused %s after %0d edges, execute edge %0.2f ns after adc_dclk rises",
                     ch, pause_low[trial] ? "low" : "high", pause_at[trial], execute_phase));
      check_baseline(ch, preset_base(target[ch]), "after a paused frame");
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // rst_n within a frame
  // --------------------------------------------------------------------------
  // The first reset falls among the shift edges of a frame, the second after
  // the execute edge of an enable, before its load edges end. rst_n clears
  // every setting, so the channels are set up again after each.
  task automatic test_reset_frame();
    int target [CHANNELS];
    int count;

    time_limit = 300000.0;
    bring_up();

    for (int ch = 0; ch < 4; ch++) begin
      level[ch]  = 3600 - 900 * ch;
      target[ch] = far_level(level[ch], 61 * ch);
    end
    configure(0, target[0]);
    ring_write(ADDR_CTRL, RUN);

    // Among the shift edges
    ring_partial({1'b1, channel_addr(0, REG_CH_CTRL), 32'h1}, 30);
    #(37.0);
    assert_reset();
    level[0] = target[0];
    @(posedge ring_clk);
    #(ring_drive);
    ring_load = 1'b1;
    ring_din  = 1'b0;
    #(RESET_NS);
    @(negedge ring_clk);
    release_reset();
    first_frame_after_reset();

    configure(0, target[0]);
    configure(1, target[1]);
    ring_write(ADDR_CTRL, RUN);
    #(QUIET_NS);
    level[1] = target[1];
    #(SETTLE_NS);
    align_ring(11.4);
    enable_channel(0, 1'b1);
    check_baseline(0, preset_base(target[0]), "after rst_n among the shift edges");
    enable_channel(1, 1'b1);
    check_baseline(1, preset_base(target[1]), "after rst_n among the shift edges");

    // After the execute edge
    count = executed;
    fork
      enable_channel(2, 1'b1);
      begin
        wait (executed == count + 1);
        #(150.0);
        assert_reset();
        level[2] = target[2];
      end
    join
    #(RESET_NS);
    @(negedge ring_clk);
    release_reset();
    first_frame_after_reset();

    configure(2, target[2]);
    configure(3, target[3]);
    ring_write(ADDR_CTRL, RUN);
    #(QUIET_NS);
    level[3] = target[3];
    #(SETTLE_NS);
    align_ring(18.9);
    enable_channel(2, 1'b1);
    check_baseline(2, preset_base(target[2]), "after rst_n in the load edges");
    enable_channel(3, 1'b1);
    check_baseline(3, preset_base(target[3]), "after rst_n in the load edges");
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Frames of two shift edges
  // --------------------------------------------------------------------------
  // A write to an unmapped address leaves a frame in the register that two
  // more shift edges turn into the enable, after eight load edges. The input
  // moves between the two frames, where the lanes of the channel have shut.
  // RUN is then set in the same way with every channel enabled. Each round
  // lowers the inputs before RUN is cleared and restores them in the gap.
  task automatic test_two_edge();
    int        target [CHANNELS];
    bit [47:0] enable_bits;
    bit [47:0] run_bits;

    time_limit = 500000.0;
    bring_up();

    for (int ch = 0; ch < CHANNELS; ch++) begin
      level[ch]  = 3700 - 397 * ch;
      target[ch] = far_level(level[ch], 31 * ch);
      configure(ch, target[ch]);
    end
    ring_write(ADDR_CTRL, RUN);

    // ENABLE
    for (int trial = 0; trial < PHASES; trial++) begin
      int ch;
      ch = (5 * trial + 2) % CHANNELS;

      enable_bits = {1'b1, channel_addr(ch, REG_CH_CTRL), 32'h1};
      ring_drive  = 2.0 + real'((7 * trial) % 11);
      align_ring(1.6 + adc_period * real'(trial) / real'(PHASES));
      ring_frame(tail_lead(enable_bits));
      level[ch] = target[ch];
      ring_tail(enable_bits);
      note($sformatf("channel %0d enabled after two edges, execute edge %0.2f ns after adc_dclk rises, input %0d",
                     ch, execute_phase, level[ch]));
      read_check(channel_addr(ch, REG_CH_CTRL), 32'h1, $sformatf("CH_CTRL of channel %0d after two edges", ch));
      check_baseline(ch, preset_base(target[ch]), "after a two-edge enable");
    end

    // RUN
    run_bits = {1'b1, ADDR_CTRL, RUN};
    for (int round = 0; round < 4; round++) begin
      drop_inputs(target);
      ring_write(ADDR_CTRL, 32'h0);
      ring_drive = 11.0 - 3.0 * real'(round);
      align_ring(3.1 + 5.0 * real'(round));
      ring_frame(tail_lead(run_bits));
      for (int ch = 0; ch < CHANNELS; ch++)
        level[ch] = target[ch];
      ring_tail(run_bits);
      note($sformatf("RUN set after two edges, execute edge %0.2f ns after adc_dclk rises", execute_phase));
      read_check(ADDR_CTRL, RUN, "CTRL after two edges");
      check_baseline(2 * round, preset_base(target[2 * round]), $sformatf("after RUN, round %0d", round));
      check_baseline(2 * round + 1, preset_base(target[2 * round + 1]), $sformatf("after RUN, round %0d", round));
    end
    drain();
  endtask

  // Inputs fall while the channels are active, so that the lanes hold a
  // level below the one that follows. A fall gives a negative d[n] and
  // cannot trigger.
  task automatic drop_inputs(int target [CHANNELS]);
    for (int ch = 0; ch < CHANNELS; ch++)
      level[ch] = (target[ch] > 1300) ? target[ch] - 1200 : target[ch] / 4;
    #(SETTLE_NS);
  endtask

  // --------------------------------------------------------------------------
  // Input ramping through the enable
  // --------------------------------------------------------------------------
  // The input rises and falls by RAMP_STEP codes a sample from 7.5 us before
  // the execute edge, which falls half way up the second rise, and rests at
  // RAMP_LOW after the second fall. A rise gives d[n] of at most 40, while a
  // stale word among the first gives about the preset, 1,900. After the fall
  // the baseline settles onto the input from above and so ends on it exactly.
  localparam int  RAMP_LOW  = 400;
  localparam int  RAMP_STEP = 20;
  localparam int  RAMP_LEG  = 150;
  localparam real RAMP_LEAD = 500.0;

  task automatic ramp(int ch);
    for (int n = 0; n < 4 * RAMP_LEG; n++) begin
      @(negedge adc_dclk);
      level[ch] += ((n / RAMP_LEG) % 2 == 0) ? RAMP_STEP : -RAMP_STEP;
    end
  endtask

  task automatic test_enable_ramp();
    int channels [6];
    int preset;

    time_limit = 400000.0;
    channels   = '{1, 6, 3, 0, 5, 2};
    preset     = RAMP_LOW + RAMP_STEP * RAMP_LEG / 2;
    bring_up();

    foreach (channels[i]) begin
      level[channels[i]] = RAMP_LOW;
      configure(channels[i], preset, 4);
    end
    ring_write(ADDR_CTRL, RUN);

    // The ramp starts RAMP_LEAD after the aligned edge, and the execute edge
    // comes 80 ring periods after it
    foreach (channels[i]) begin
      int ch;
      ch = channels[i];

      #(QUIET_NS);
      ring_drive = 2.0 + real'((5 * i) % 11);
      align_ring(0.3 + adc_period * real'(i) / 6.0);
      fork
        begin
          #(RAMP_LEAD);
          ramp(ch);
        end
        begin
          repeat (30)
            @(posedge ring_clk);
          enable_channel(ch, 1'b1);
        end
      join
      #(SETTLE_NS);
      check_baseline(ch, preset_base(RAMP_LOW), "after a ramp");
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Channels enabled around BIST
  // --------------------------------------------------------------------------
  // Channel 2 is enabled during the first BIST, and DP_RESET is cleared
  // before BIST ends, so that the channel becomes active at the end of BIST
  // with the ring quiet. TIMESTAMP then counts the words since that release.
  // Channel 5 runs until the first BIST clears its ENABLE, and is enabled
  // after the second BIST while DP_RESET holds the datapath. Each input moves
  // while its lanes are shut. The tables are not reloaded, since no event is
  // expected.
  task automatic test_bist_enable();
    int  target [CHANNELS];
    real start;
    int  words;

    time_limit = 300000.0;
    bring_up();

    level[2]  = 700;
    target[2] = far_level(level[2], 0);
    level[5]  = 3300;
    target[5] = far_level(level[5], 59);
    configure(2, target[2]);
    configure(5, level[5]);
    ring_write(ADDR_CTRL, RUN);
    enable_channel(5, 1'b1);

    // ENABLE during BIST
    #(QUIET_NS);
    level[2] = target[2];
    #(SETTLE_NS);
    ring_write(ADDR_CTRL, RUN | DP_RESET);
    ring_write(ADDR_BIST_CTRL, 32'h1);
    start = execute_time;
    ring_write(ADDR_STATUS, STALE_TABLE);
    enable_channel(2, 1'b1);
    ring_write(ADDR_CTRL, RUN);
    if (execute_time > start + real'(BIST_CYCLES) * core_period)
      fail("bench: DP_RESET cleared after the end of BIST");
    #(QUIET_NS);

    read_check(ADDR_STATUS, BIST_DONE, "STATUS after the first BIST");
    read_check(channel_addr(2, REG_CH_CTRL), 32'h1, "CH_CTRL of channel 2 written during BIST");
    read_check(channel_addr(5, REG_CH_CTRL), 32'h0, "CH_CTRL of channel 5 after the BIST start");
    check_baseline(2, preset_base(target[2]), "enabled during BIST");

    // Words from the end of BIST, three clk_core cycles after BIST_DONE, to
    // the read, counted from the execute edges. The crossings of both frames
    // and the restart of the write side lower the count by up to seven words.
    // A release at the CTRL write would give over 100 more.
    ring_frame({1'b0, ADDR_TIMESTAMP, 32'h0});
    words = int'((execute_time - start - real'(BIST_CYCLES + 3) * core_period) / adc_period);
    expect_range(32'(words - 7), 32'(words), "TIMESTAMP after the release at the end of BIST");

    // ENABLE after BIST, DP_RESET still set
    ring_write(channel_addr(5, REG_BASE_PRESET), 32'(target[5]));
    ring_write(ADDR_CTRL, RUN | DP_RESET);
    ring_write(ADDR_BIST_CTRL, 32'h1);
    start = execute_time;
    #(QUIET_NS);
    level[5] = target[5];
    #(SETTLE_NS);
    read_check(ADDR_STATUS, STALE_TABLE | BIST_BUSY, "STATUS during the second BIST");
    if ($realtime > start + real'(BIST_CYCLES) * core_period)
      fail("bench: second BIST over before its busy read");
    else
      #(start + real'(BIST_CYCLES) * core_period - $realtime);
    read_check(ADDR_STATUS, STALE_TABLE | BIST_DONE, "STATUS after the second BIST");
    ring_write(ADDR_STATUS, STALE_TABLE);
    enable_channel(5, 1'b1);
    read_check(ADDR_STATUS, BIST_DONE, "STATUS after the enable");
    ring_write(ADDR_CTRL, RUN);
    read_check(channel_addr(5, REG_CH_CTRL), 32'h1, "CH_CTRL of channel 5 written after BIST");
    read_check(channel_addr(2, REG_CH_CTRL), 32'h0, "CH_CTRL of channel 2 after the BIST start");
    check_baseline(5, preset_base(target[5]), "enabled after BIST");
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Frames of a chain of two chips
  // --------------------------------------------------------------------------
  // Every frame has 96 shift edges, and this chip keeps the last 48. The
  // first 48 enable channel 7 of the chip behind, so they must come out at
  // ring_dout and leave channel 7 here disabled.
  task automatic test_chained();
    int target [CHANNELS];

    time_limit = 600000.0;
    chain      = 1'b1;
    downstream = {1'b1, channel_addr(7, REG_CH_CTRL), 32'h1};
    bring_up();

    for (int ch = 0; ch < 6; ch++) begin
      level[ch]  = 500 + 530 * ch;
      target[ch] = far_level(level[ch], 47 * ch);
      configure(ch, target[ch]);
    end
    ring_write(ADDR_CTRL, RUN);

    for (int trial = 0; trial < 6; trial++) begin
      int ch;
      ch = (5 * trial + 3) % 6;

      #(QUIET_NS);
      level[ch] = target[ch];
      #(SETTLE_NS);
      ring_drive = 12.0 - real'((3 * trial) % 11);
      align_ring(4.7 + adc_period * real'(trial) / 6.0);
      enable_channel(ch, 1'b1);
      read_check(channel_addr(ch, REG_CH_CTRL), 32'h1, $sformatf("CH_CTRL of channel %0d", ch));
      check_baseline(ch, preset_base(target[ch]), "after a chained enable");
    end
    read_check(channel_addr(7, REG_CH_CTRL), 32'h0, "CH_CTRL of channel 7, written only in the next chip");
    drain();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic watchdog();
    while ($realtime < time_limit)
      #(10000.0);
    $display("BENCH FAIL watchdog at %0.1f us in test %s", $realtime / 1000.0, test_name);
    $finish;
  endtask

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  initial begin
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
      sample[ch]   = '0;
      level[ch]    = 0;
    end
    errors           = 0;
    adc_rise         = 0.0;
    ring_slip        = 0.0;
    ring_paused      = 1'b0;
    port_state       = PORT_OFF;
    idle_run         = 0;
    word_index       = 0;
    ring_last        = '0;
    ring_after_reset = 1'b0;
    ring_drive       = 5.0;
    execute_time     = 0.0;
    execute_phase    = 0.0;
    executed         = 0;
    want_valid       = 1'b0;
    want_data        = '0;
    want_mask        = '1;
    want_span        = 0;
    load_run         = 0;
    load_reset       = 1'b0;
    chain            = 1'b0;
    downstream       = '0;
    time_limit       = 100000.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "enable_phase";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.518;
    adc_period  = 20.0;
    ring_period = 100.0;
    note($sformatf("test %s, clk_core period %0.3f ns", test_name, core_period));

    fork
      run_core_clock();
      run_adc_clock();
      run_ring_clock();
      drive_adc();
      watchdog();
    join_none

    case (test_name)
      "enable_phase": test_enable_phase();
      "run_enabled":  test_run_enabled();
      "resets":       test_resets();
      "short_frame":  test_short_frame();
      "ring_pause":   test_ring_pause();
      "reset_frame":  test_reset_frame();
      "two_edge":     test_two_edge();
      "enable_ramp":  test_enable_ramp();
      "bist_enable":  test_bist_enable();
      "chained":      test_chained();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
