// ----------------------------------------------------------------------------
// askim_ext_tb.sv  Directed reset release and threshold testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module askim_ext_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHANNELS     = 8;
  localparam int  FUTURE_SIZE  = 4096;
  localparam int  PULSE_WIDTH  = 8;
  localparam int  PULSE_DELAY  = 700;
  localparam int  PULSE_GAP    = 300;
  localparam real EDGE_MARGIN  = 1.0;

  localparam bit [14:0] ADDR_CTRL = 15'h0000;
  localparam bit [14:0] ADDR_ID   = 15'h0004;
  localparam bit [14:0] ADDR_CORR = 15'h1000;

  localparam int REG_CH_CTRL    = 0;
  localparam int REG_THRESHOLD  = 1;
  localparam int REG_BASE_SHIFT = 3;

  localparam bit [31:0] ID_BASE  = 32'h4153_0100;
  localparam bit [31:0] GAIN_ONE = 32'h1000;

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

  task automatic run_ring_clock();
    #(0.23 * ring_period);
    forever
      #(ring_period / 2.0) ring_clk = ~ring_clk;
  endtask

  function automatic real next_adc_rise(real after);
    real at;
    at = adc_rise;
    while (at <= after)
      at += adc_period;
    return at;
  endfunction

  // ==========================================================================
  // ADC driver
  // ==========================================================================

  // Sample adc_index is the one captured at the next rising edge of adc_dclk
  int        adc_index;
  int        future [CHANNELS][FUTURE_SIZE];
  bit [11:0] sample [CHANNELS];

  function automatic void add_pulse(int ch, int index, int amplitude);
    if (index <= adc_index + 2 || index >= adc_index + FUTURE_SIZE - PULSE_WIDTH) begin
      fail($sformatf("bench: pulse at %0d is outside the look-ahead (now %0d)", index, adc_index));
      return;
    end
    for (int j = 0; j < PULSE_WIDTH; j++)
      future[ch][(index + j) % FUTURE_SIZE] = amplitude;
  endfunction

  // DDR: high half around the rising edge, low half around the falling edge
  task automatic drive_adc();
    forever begin
      @(negedge adc_dclk);
      #(adc_period / 4.0);
      adc_index++;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        sample[ch] = 12'(future[ch][adc_index % FUTURE_SIZE]);
        future[ch][adc_index % FUTURE_SIZE] = 0;
        adc_pins[ch] = sample[ch][11:6];
      end
      @(posedge adc_dclk);
      #(adc_period / 4.0);
      for (int ch = 0; ch < CHANNELS; ch++)
        adc_pins[ch] = sample[ch][5:0];
    end
  endtask

  // ==========================================================================
  // Event port monitor
  // ==========================================================================

  typedef enum int {PORT_OFF, PORT_SYNC, PORT_IDLE, PORT_EVENT} port_state_t;

  port_state_t port_state;
  int          idle_run;
  int          word_index;
  bit [63:0]   frame;
  bit [63:0]   events [$];

  // The board samples on the rising edge of evt_clk. After four idle words
  // the next word with bit 15 set starts an event.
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
          note($sformatf("event %s", describe(frame)));
          events.push_back(frame);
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

  task automatic wait_events(int count, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (events.size() < count && $realtime < deadline)
      #(100.0);
    if (events.size() < count)
      fail($sformatf("%0d events after %0.0f ns, expected %0d", events.size(), limit_ns, count));
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  bit [47:0] ring_last;
  bit        ring_after_reset;
  bit [31:0] ring_data;

  // Shifts one frame in on falling edges, holds ring_load for eight rising
  // edges and keeps the data field that the frame before left in the ring
  task automatic ring_frame(bit [47:0] bits);
    bit [47:0] echo;

    for (int m = 0; m < 48; m++) begin
      @(negedge ring_clk);
      echo[47 - m] = ring_dout;
      ring_load = 1'b0;
      ring_din  = bits[47 - m];
    end
    @(negedge ring_clk);
    ring_load = 1'b1;
    ring_din  = 1'b0;

    if (ring_after_reset) begin
      if (echo != '0)
        fail($sformatf("ring shift register not cleared by reset: %h", echo));
    end else if (echo[47:32] != ring_last[47:32]) begin
      fail($sformatf("ring header echo %h, sent %h", echo[47:32], ring_last[47:32]));
    end
    ring_data        = echo[31:0];
    ring_last        = bits;
    ring_after_reset = 1'b0;

    repeat (8)
      @(posedge ring_clk);
  endtask

  task automatic ring_write(bit [14:0] addr, bit [31:0] data);
    ring_frame({1'b1, addr, data});
  endtask

  // Pipelined reads, each answer leaving during the next frame
  task automatic ring_reads(bit [14:0] addrs [$], output bit [31:0] data [$]);
    data.delete();
    foreach (addrs[i]) begin
      ring_frame({1'b0, addrs[i], 32'h0});
      if (i > 0)
        data.push_back(ring_data);
    end
    ring_frame({1'b0, ADDR_ID, 32'h0});
    data.push_back(ring_data);
  endtask

  function automatic bit [14:0] channel_addr(int ch, int index);
    return 15'h0100 + 15'(16 * ch + index);
  endfunction

  // ==========================================================================
  // Chip reset
  // ==========================================================================

  function automatic void assert_reset();
    port_state       = PORT_OFF;
    rst_n            = 1'b0;
    ring_after_reset = 1'b1;
  endfunction

  function automatic void release_reset();
    rst_n      = 1'b1;
    idle_run   = 0;
    port_state = PORT_SYNC;
  endfunction

  // A first pulse clears any stale soft reset so that every derived reset
  // rises, and the second gives every flop an edge
  task automatic bring_up();
    bit [14:0] addrs [$];
    bit [31:0] data [$];

    #(3.0 * ring_period);
    assert_reset();
    #(300.0);
    release_reset();
    #(10.0 * ring_period);
    assert_reset();
    #(300.0);
    @(negedge ring_clk);
    release_reset();
    repeat (3)
      @(posedge ring_clk);

    addrs = '{ADDR_ID};
    ring_reads(addrs, data);
    if (data[0][31:8] != ID_BASE[31:8])
      fail($sformatf("ID read %h", data[0]));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Datapath release after rst_n, to the clk_core cycle
  // --------------------------------------------------------------------------
  // rst_n is released 1 ns after a clk_core edge (edge 0), and the datapath
  // reset rises at core edge 5. Each trial puts an ADC edge between core
  // edges 3 and 4, 4 and 5, or 5 and 6 and times its pulse from the first ADC
  // edge past edge 5. A release one cycle early or late moves the FIFO start
  // by one word in one of the trials, so the three offsets must agree.
  task automatic release_trial(int window, output int offset);
    real       edge_time;
    real       adc_edge;
    real       release_edge;
    int        reference;
    bit [63:0] got;

    assert_reset();
    #(300.0);

    do begin
      @(posedge clk_core);
      edge_time = $realtime;
      adc_edge  = next_adc_rise(edge_time + real'(3 + window) * core_period + EDGE_MARGIN);
    end while (adc_edge > edge_time + real'(4 + window) * core_period - EDGE_MARGIN);

    #(EDGE_MARGIN);
    release_reset();
    release_edge = edge_time + 5.0 * core_period;

    do
      @(posedge adc_dclk);
    while ($realtime < release_edge);
    reference = adc_index;
    events.delete();
    add_pulse(0, reference + PULSE_DELAY, 1000);
    note($sformatf("ADC edge %0.3f ns after core edge %0d, reference sample %0d",
                   adc_edge - edge_time - real'(3 + window) * core_period, 3 + window, reference));

    repeat (3)
      @(posedge ring_clk);
    ring_write(channel_addr(0, REG_CH_CTRL), 32'h1);
    ring_write(ADDR_CTRL, 32'h1);

    wait_events(1, real'(PULSE_DELAY + 200) * adc_period);
    if (events.size() != 1) begin
      offset = 0;
      return;
    end
    got    = events.pop_front();
    offset = int'(got[31:0]) - PULSE_DELAY;
    if (got[62:60] != 3'd0 || got[59] || got[56] || got[55:48] != 8'd63)
      fail($sformatf("event %s, expected channel 0, one whole window of 64", describe(got)));
  endtask

  task automatic test_release();
    string names [3];
    int    offset [3];

    time_limit = 150000.0;
    names      = '{"edge 3 to 4", "edge 4 to 5", "edge 5 to 6"};
    bring_up();

    // Every window is 64 samples long, so only CORR[63] is read
    ring_write(ADDR_CORR + 15'd63, GAIN_ONE);

    for (int window = 0; window < 3; window++) begin
      release_trial(window, offset[window]);
      note($sformatf("ADC edge at core %s: trigger timestamp = sample offset %0d", names[window], offset[window]));
    end
    for (int window = 1; window < 3; window++)
      if (offset[window] != offset[0])
        fail($sformatf("timestamp offset %0d with the ADC edge at core %s, %0d at %s",
                       offset[window], names[window], offset[0], names[0]));
  endtask

  // --------------------------------------------------------------------------
  // THRESHOLD read-back and trigger level
  // --------------------------------------------------------------------------
  task automatic test_threshold();
    bit [14:0] addrs [$];
    bit [31:0] data [$];
    bit [31:0] wanted [$];
    int        start;
    int        count [CHANNELS];
    bit [63:0] got;
    bit [31:0] times [2][$];

    time_limit = 300000.0;
    bring_up();
    ring_write(ADDR_CORR + 15'd63, GAIN_ONE);

    // Each channel gets its own value away from the reset value, and the
    // bits above 12 must read 0
    for (int ch = 0; ch < CHANNELS; ch++) begin
      addrs.push_back(channel_addr(ch, REG_THRESHOLD));
      wanted.push_back(32'h1000 | 32'(16'h0155 + 16'(ch * 'h2a3)) & 32'h1fff);
      ring_write(addrs[ch], 32'hffff_e000 | wanted[ch]);
    end
    ring_reads(addrs, data);
    foreach (data[i])
      if (data[i] != wanted[i])
        fail($sformatf("THRESHOLD of channel %0d read 0x%08h, written 0x%08h", i, data[i], wanted[i]));

    // Channel 0 at 300 and channel 1 at 299 see rectangular pulses of 298,
    // 299 and 300 codes from a flat zero. The derivative at each pulse's
    // first sample equals its height, and the slow baseline (BASE_SHIFT 15)
    // keeps its integer part at zero.
    ring_write(channel_addr(0, REG_THRESHOLD), 32'd300);
    ring_write(channel_addr(1, REG_THRESHOLD), 32'd299);
    for (int ch = 0; ch < 2; ch++) begin
      ring_write(channel_addr(ch, REG_BASE_SHIFT), 32'd15);
      ring_write(channel_addr(ch, REG_CH_CTRL), 32'h1);
    end
    ring_write(ADDR_CTRL, 32'h1);

    events.delete();
    start = adc_index + 400;
    for (int ch = 0; ch < 2; ch++)
      for (int i = 0; i < 3; i++)
        add_pulse(ch, start + i * PULSE_GAP, 298 + i);

    // last window closed and drained
    wait (adc_index > start + 2 * PULSE_GAP + 64 + 100);
    #(3000.0);

    count = '{default: 0};
    while (events.size() != 0) begin
      got = events.pop_front();
      count[got[62:60]]++;
      if (got[62:60] < 3'd2)
        times[got[62:60]].push_back(got[31:0]);
      if (got[59] || got[56] || got[55:48] != 8'd63)
        fail($sformatf("event %s, expected one whole window of 64", describe(got)));
    end
    if (count[0] != 1 || count[1] != 2)
      fail($sformatf("%0d events on channel 0 (threshold 300) and %0d on channel 1 (299), expected 1 and 2",
                     count[0], count[1]));
    for (int ch = 2; ch < CHANNELS; ch++)
      if (count[ch] != 0)
        fail($sformatf("%0d events on disabled channel %0d", count[ch], ch));
    if (count[0] == 1 && count[1] == 2) begin
      if (times[1][1] - times[1][0] != 32'(PULSE_GAP))
        fail($sformatf("channel 1 triggers at %0d and %0d, expected %0d apart",
                       times[1][0], times[1][1], PULSE_GAP));
      if (times[0][0] != times[1][1])
        fail($sformatf("channel 0 triggers at %0d, channel 1 at %0d on the same pulse",
                       times[0][0], times[1][1]));
    end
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
      for (int i = 0; i < FUTURE_SIZE; i++)
        future[ch][i] = 0;
    end
    errors           = 0;
    adc_index        = 0;
    adc_rise         = 0.0;
    port_state       = PORT_OFF;
    idle_run         = 0;
    word_index       = 0;
    ring_last        = '0;
    ring_after_reset = 1'b0;
    ring_data        = '0;
    time_limit       = 100000.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "release";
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
      "release":   test_release();
      "threshold": test_threshold();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
