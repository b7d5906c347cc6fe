// ----------------------------------------------------------------------------
// channel.sv  Baseline, trigger and window integration for one channel
// ----------------------------------------------------------------------------

module channel
  import askim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  chan_cfg_t   cfg,
  input  logic        run,
  input  logic        sample_valid,
  input  logic        sample_taken,
  input  logic [11:0] sample,
  input  logic        mark,
  input  logic        settings_write,
  input  logic [31:0] timestamp,
  output logic        queue_valid,
  output chan_event_t queue_head,
  input  logic        grant,
  output logic        lost,
  output logic [19:0] baseline,
  output logic        active
);

  // ------------------------------------------------------------ settings
  logic               enabled;
  logic [8:0]         holdoff_length;
  logic [3:0]         block_length;
  logic signed [14:0] rearm_level;

  assign enabled        = run & cfg.enable;
  assign holdoff_length = cfg.holdoff[8] ? 9'd256 : cfg.holdoff;
  assign block_length   = (cfg.pretrig < 4'd2) ? 4'd2 : cfg.pretrig;
  assign rearm_level    = $signed({2'b00, cfg.threshold}) - $signed({3'b000, cfg.hysteresis});

  // ------------------------------------------------------------ activity
  logic enabled_q;
  logic fresh;
  logic rise;
  logic base_load;

  assign rise      = enabled & ~enabled_q;
  assign base_load = fresh | rise;

  // ============================================================================
  // Stage 1: sample capture
  // ============================================================================
  logic        capture;
  logic        input_moves;
  logic        front_load;
  logic        front_clk;
  logic        in_valid;
  logic [11:0] in_sample;
  logic        in_mark;

  // A sample equal to the one held is not loaded again
  assign capture     = sample_valid & enabled;
  assign input_moves = (sample != in_sample) | (mark != in_mark);
  assign front_load  = capture & input_moves;
  assign in_valid    = sample_taken & enabled_q;

  clock_gate u_gate_front (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sample <= '0;
      in_mark   <= 1'b0;
    end else begin
      in_sample <= sample;
      in_mark   <= mark;
    end
  end

  // ============================================================================
  // Stage 2: baseline, trigger and window control
  // ============================================================================
  logic               accept;
  logic               restart;
  logic               restart_pending;
  logic [19:0]        base;
  logic [11:0]        base_integer;
  logic signed [12:0] restored;
  logic signed [12:0] restored_last;

  assign accept       = in_valid & enabled;
  assign restart      = in_mark | restart_pending;
  assign base_integer = base[19:8];
  assign restored     = $signed({1'b0, in_sample}) - $signed({1'b0, base_integer});

  // ------------------------------------------------------------ holdoff
  logic [8:0] holdoff_count;
  logic [8:0] holdoff_now;
  logic       holdoff_clear;

  assign holdoff_now   = restart ? holdoff_length : holdoff_count;
  assign holdoff_clear = holdoff_now == 9'd0;

  // ------------------------------------------------------------ baseline filter
  logic signed [20:0] base_error;
  logic signed [20:0] base_step;
  logic [19:0]        base_next;
  logic               base_moves;
  logic               base_update;
  logic               base_clk;

  assign base_error  = $signed({1'b0, in_sample, 8'h00}) - $signed({1'b0, base});
  assign base_step   = base_error >>> cfg.base_shift;
  assign base_next   = base + base_step[19:0];
  assign base_moves  = base_next != base;
  assign base_update = base_load | (accept & holdoff_clear & base_moves);

  // The gate holds the baseline, so the loop carries one mux after the adder.
  // An update that would rewrite the same value leaves the gate shut.
  clock_gate u_gate_base (
    .clk         (clk),
    .enable      (base_update),
    .test_enable (scan_en),
    .gclk        (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (base_load) begin
      base <= {cfg.base_preset, 8'h00};
    end else begin
      base <= base_next;
    end
  end

  // ------------------------------------------------------------ derivative compare
  // y[n-2] is stored with both levels added, so d >= threshold becomes
  // x - base - stored >= 0 and only the last adder waits for the baseline
  logic signed [14:0] past_trigger;
  logic signed [14:0] past_rearm;
  logic signed [15:0] trigger_margin;
  logic signed [15:0] rearm_margin;
  logic               above;
  logic               below;

  assign trigger_margin = $signed({4'h0, in_sample}) - $signed({4'h0, base_integer}) - past_trigger;
  assign rearm_margin   = $signed({4'h0, in_sample}) - $signed({4'h0, base_integer}) - past_rearm;
  assign above          = trigger_margin >= 16'sd0;
  assign below          = rearm_margin < 16'sd0;

  // ------------------------------------------------------------ trigger
  logic       armed;
  logic       armed_now;
  logic       blocked;
  logic [3:0] block_count;
  logic [3:0] block_now;
  logic       trigger;

  assign block_now = restart ? 4'd0 : block_count;
  assign blocked   = block_now < block_length;
  assign armed_now = restart | armed;
  assign trigger   = ~blocked & armed_now & above;

  // ------------------------------------------------------------ window control
  logic       window_open;
  logic [7:0] window_length;
  logic       window_unresolved;
  logic       open_now;
  logic       retrigger_allowed;
  logic       start;
  logic       truncate;
  logic       extend;
  logic       close;
  logic [7:0] length_next;
  logic       unresolved_next;

  assign open_now          = window_open & ~restart;
  assign retrigger_allowed = ({1'b0, window_length} + 9'd1) >= {1'b0, cfg.retrig};
  assign start             = trigger & (~open_now | retrigger_allowed);
  assign truncate          = start & open_now;
  assign extend            = open_now & ~start;
  assign length_next       = start ? 8'd0 : window_length + 8'd1;
  assign close             = start ? (cfg.max_len_m1 == 8'd0)
                                   : extend & (window_length + 8'd1 == cfg.max_len_m1);
  assign unresolved_next   = ~start & (window_unresolved | trigger);

  // ------------------------------------------------------------ pre-trigger buffer
  logic [3:0]         pretrig_write;
  logic [3:0]         pretrig_read;
  logic signed [12:0] pretrig [PRETRIG_SIZE];
  logic signed [12:0] delayed_now;

  assign pretrig_read = pretrig_write - cfg.pretrig;
  assign delayed_now  = (cfg.pretrig == 4'd0) ? restored : pretrig[pretrig_read];

  // ------------------------------------------------------------ history bank
  // After 16 equal samples every pre-trigger entry holds the same value, so a
  // further equal sample leaves the entries, the write pointer and the
  // derivative history as they are. Blocked samples always load, which takes
  // up a threshold or hysteresis written while the channel was disabled.
  logic       restored_moves;
  logic [3:0] repeats;
  logic       settled;
  logic       history_load;
  logic       history_clk;

  assign restored_moves = restored != restored_last;
  assign settled        = repeats == 4'd15;
  assign history_load   = accept & (blocked | restored_moves | ~settled);

  clock_gate u_gate_history (
    .clk         (clk),
    .enable      (history_load),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  // Restart leaves the derivative history as it is, because the trigger block
  // outlasts it
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      restored_last <= '0;
      past_trigger  <= '0;
      past_rearm    <= '0;
      pretrig_write <= '0;
      repeats       <= '0;
    end else begin
      restored_last <= restored;
      past_trigger  <= $signed({{2{restored_last[12]}}, restored_last}) + $signed({2'b00, cfg.threshold});
      past_rearm    <= $signed({{2{restored_last[12]}}, restored_last}) + rearm_level;
      pretrig_write <= pretrig_write + 4'd1;

      if (restored_moves) begin
        repeats <= '0;
      end else if (!settled) begin
        repeats <= repeats + 4'd1;
      end
    end
  end

  // ------------------------------------------------------------ decision bank
  // Armed, unblocked, below the threshold, with no window and no holdoff, a
  // sample changes none of these registers, and the step registers are only
  // read behind step_valid.
  logic       decide_load;
  logic       decide_clk;
  logic       step_valid;
  logic       step_start;
  logic       step_extend;
  logic       step_truncate;
  logic       step_close;
  logic       step_drop;
  logic       step_restart;
  logic [7:0] step_length;
  logic       step_unresolved;
  logic signed [12:0] step_delayed;

  assign decide_load = accept & (blocked | ~armed | above | window_open | (holdoff_count != 9'd0));

  clock_gate u_gate_decide (
    .clk         (clk),
    .enable      (decide_load),
    .test_enable (scan_en),
    .gclk        (decide_clk)
  );

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed             <= 1'b1;
      block_count       <= '0;
      holdoff_count     <= '0;
      window_length     <= '0;
      window_unresolved <= 1'b0;
      step_start        <= 1'b0;
      step_extend       <= 1'b0;
      step_truncate     <= 1'b0;
      step_close        <= 1'b0;
      step_drop         <= 1'b0;
      step_restart      <= 1'b0;
      step_length       <= '0;
      step_unresolved   <= 1'b0;
      step_delayed      <= '0;
    end else begin
      armed             <= blocked ? armed_now : (armed_now ? ~above : below);
      block_count       <= blocked ? block_now + 4'd1 : block_now;
      window_length     <= length_next;
      window_unresolved <= unresolved_next;

      if (start) begin
        holdoff_count <= holdoff_length;
      end else if (!holdoff_clear) begin
        holdoff_count <= holdoff_now - 9'd1;
      end else begin
        holdoff_count <= '0;
      end

      step_start      <= start;
      step_extend     <= extend;
      step_truncate   <= truncate;
      step_close      <= close;
      step_drop       <= restart & window_open;
      step_restart    <= restart;
      step_length     <= truncate ? window_length : cfg.max_len_m1;
      step_unresolved <= truncate ? window_unresolved : unresolved_next;
      step_delayed    <= delayed_now;
    end
  end

  // ------------------------------------------------------------ pre-trigger entries
  // The entry gates are clocked from the history gate, which stops their
  // clock pins while the history is held
  for (genvar i = 0; i < PRETRIG_SIZE; i++) begin : g_pretrig
    logic entry_clk;

    clock_gate u_gate (
      .clk         (history_clk),
      .enable      (pretrig_write == i),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic signed [12:0] value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= restored;
      end
    end

    assign pretrig[i] = value;
  end

  // ============================================================================
  // Stage 3: integrator and event queue
  // ============================================================================
  logic signed [21:0] integral;
  logic signed [21:0] delayed;
  logic signed [21:0] integral_sum;
  logic signed [21:0] integral_next;
  logic [31:0]        trigger_time;
  logic [31:0]        time_next;

  assign delayed       = {{9{step_delayed[12]}}, step_delayed};
  assign integral_sum  = integral + delayed;
  assign integral_next = step_start ? delayed : integral_sum;

  // timestamp is the time of the sample in this stage, two cycles after its
  // strobe, and is the same for every channel
  assign time_next = step_start ? timestamp : trigger_time;

  // ------------------------------------------------------------ integrator
  logic integrate_clk;
  logic trigger_clk;

  clock_gate u_gate_integrate (
    .clk         (clk),
    .enable      (step_valid & (step_start | step_extend)),
    .test_enable (scan_en),
    .gclk        (integrate_clk)
  );

  clock_gate u_gate_trigger (
    .clk         (clk),
    .enable      (step_valid & step_start),
    .test_enable (scan_en),
    .gclk        (trigger_clk)
  );

  always_ff @(posedge integrate_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
    end else begin
      integral <= integral_next;
    end
  end

  always_ff @(posedge trigger_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_time <= '0;
    end else begin
      trigger_time <= timestamp;
    end
  end

  // ------------------------------------------------------------ closed window
  logic        lost_pending;
  logic        restart_flag;
  chan_event_t closed;

  always_comb begin
    closed.lost       = lost_pending;
    closed.unresolved = step_unresolved;
    closed.truncated  = step_truncate;
    closed.restart    = restart_flag;
    closed.len_m1     = step_length;
    closed.pre        = cfg.pretrig;
    closed.trig       = step_truncate ? trigger_time : time_next;
    closed.integral   = step_truncate ? integral : integral_next;
  end

  // ------------------------------------------------------------ event queue
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        queue_full;
  logic        push;
  logic        store;
  logic        pop;
  chan_event_t queue [QUEUE_DEPTH];

  assign queue_valid = queue_write != queue_read;
  assign queue_full  = (queue_write[1:0] == queue_read[1:0]) & (queue_write[2] != queue_read[2]);
  assign push        = step_valid & (step_truncate | step_close);
  assign store       = push & ~queue_full;
  assign pop         = grant & queue_valid;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store && queue_write[1:0] == i),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    chan_event_t value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= closed;
      end
    end

    assign queue[i] = value;
  end

  assign queue_head = queue[queue_read[1:0]];

  // ------------------------------------------------------------ queue write side
  logic drop;
  logic queue_clk;

  assign drop = step_valid & (step_drop | (push & queue_full));

  // Every change here follows a step, apart from the lost pulse ending
  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (step_valid | lost),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write  <= '0;
      lost         <= 1'b0;
      lost_pending <= 1'b0;
      restart_flag <= 1'b0;
    end else begin
      lost <= drop;

      if (store) begin
        queue_write  <= queue_write + 3'd1;
        lost_pending <= 1'b0;
        restart_flag <= 1'b0;
      end else begin
        if (drop) begin
          lost_pending <= 1'b1;
        end
        if (step_valid & step_restart) begin
          restart_flag <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------ queue read side
  // Grants mostly fall between sample strobes, so the read pointer has its own gate
  logic pop_clk;

  clock_gate u_gate_pop (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
    end else begin
      queue_read <= queue_read + 3'd1;
    end
  end

  // ------------------------------------------------------------ mode and window flags
  // An idle channel holds these flags, because a step follows only a decision load
  logic mode_load;
  logic mode_clk;

  assign mode_load = fresh | (enabled ^ enabled_q) | restart_pending | window_open | step_valid | decide_load;

  clock_gate u_gate_mode (
    .clk         (clk),
    .enable      (mode_load),
    .test_enable (scan_en),
    .gclk        (mode_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q       <= 1'b0;
      fresh           <= 1'b1;
      step_valid      <= 1'b0;
      window_open     <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      enabled_q  <= enabled;
      fresh      <= 1'b0;
      step_valid <= accept & (start | extend | restart);

      if (accept) begin
        window_open <= (start | extend) & ~close;
      end else if (!enabled) begin
        window_open <= 1'b0;
      end

      if (rise) begin
        restart_pending <= 1'b1;
      end else if (accept | ~enabled) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------ recheck flag
  // A taken sample that repeats the one held, while no register has loaded
  // since the last taken sample, opens no gate of the channel. The channel
  // clock therefore runs for a taken sample only while recheck is set. Any
  // load or settings write sets it, and a taken sample that loads nothing
  // clears it.
  logic recheck;
  logic any_load;

  assign any_load = settings_write | front_load | base_update | history_load | decide_load | mode_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recheck <= 1'b1;
    end else begin
      recheck <= any_load | (recheck & ~accept);
    end
  end

  assign baseline = base;
  assign active   = settings_write | front_load | (accept & recheck) | fresh | (enabled ^ enabled_q)
                  | restart_pending | window_open | step_valid | lost | pop;

endmodule
