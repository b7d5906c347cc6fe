// ----------------------------------------------------------------------------
// askim_model.sv  Bit-exact reference model of Askim-DPP
// ----------------------------------------------------------------------------

package askim_model_pkg;

  // ==========================================================================
  // Settings
  // ==========================================================================

  typedef struct {
    bit          enable;
    int unsigned threshold;
    int unsigned hysteresis;
    int unsigned base_shift;
    int unsigned pretrig;
    int unsigned retrig;
    int unsigned max_len_m1;
    int unsigned gain;
    int unsigned holdoff;
    int unsigned base_preset;
  } model_cfg_t;

  function automatic model_cfg_t model_cfg_default();
    model_cfg_t cfg;
    cfg.enable      = 1'b0;
    cfg.threshold   = 100;
    cfg.hysteresis  = 8;
    cfg.base_shift  = 8;
    cfg.pretrig     = 4;
    cfg.retrig      = 8;
    cfg.max_len_m1  = 63;
    cfg.gain        = 'h1000;
    cfg.holdoff     = 256;
    cfg.base_preset = 0;
    return cfg;
  endfunction

  // Register widths, as the configuration block stores them
  function automatic model_cfg_t model_cfg_trim(model_cfg_t cfg);
    model_cfg_t trimmed;
    trimmed.enable      = cfg.enable;
    trimmed.threshold   = cfg.threshold   & 'h1fff;
    trimmed.hysteresis  = cfg.hysteresis  & 'hfff;
    trimmed.base_shift  = cfg.base_shift  & 'hf;
    trimmed.pretrig     = cfg.pretrig     & 'hf;
    trimmed.retrig      = cfg.retrig      & 'hff;
    trimmed.max_len_m1  = cfg.max_len_m1  & 'hff;
    trimmed.gain        = cfg.gain        & 'hffff;
    trimmed.holdoff     = cfg.holdoff     & 'h1ff;
    trimmed.base_preset = cfg.base_preset & 'hfff;
    return trimmed;
  endfunction

  // Closed window as it enters the channel queue
  typedef struct {
    bit          lost;
    bit          unresolved;
    bit          truncated;
    bit          restart;
    int unsigned len_m1;
    int unsigned pre;
    bit [31:0]   trig;
    int          integral;
  } model_window_t;

  // ==========================================================================
  // Channel
  // ==========================================================================

  class askim_channel_model;

    model_cfg_t    cfg;
    bit            active;

    // front end
    int unsigned   base;
    int unsigned   holdoff_count;
    int            y_previous [2];
    int            delay_line [16];
    int unsigned   delay_write;
    int unsigned   since_restart;
    bit            armed;

    // window
    bit            window_open;
    int            accumulator;
    int unsigned   width;
    bit [31:0]     trig;
    int unsigned   window_pre;
    bit            unresolved;

    // flags for the next stored event
    bit            lost_pending;
    bit            restart_pending;
    int unsigned   lost_count;

    model_window_t closed [$];

    function new();
      cfg = model_cfg_default();
      lost_count = 0;
      clear();
    endfunction

    function int unsigned holdoff_limit();
      return (cfg.holdoff > 256) ? 256 : cfg.holdoff;
    endfunction

    function int unsigned trigger_block();
      return (cfg.pretrig > 2) ? cfg.pretrig : 2;
    endfunction

    // ------------------------------------------------------------------------
    // Datapath reset state
    // ------------------------------------------------------------------------
    function void clear();
      active          = 1'b0;
      base            = cfg.base_preset << 8;
      holdoff_count   = 0;
      since_restart   = 0;
      armed           = 1'b1;
      window_open     = 1'b0;
      accumulator     = 0;
      width           = 0;
      trig            = '0;
      window_pre      = 0;
      unresolved      = 1'b0;
      lost_pending    = 1'b0;
      restart_pending = 1'b0;
      delay_write     = 0;
      y_previous[0]   = 0;
      y_previous[1]   = 0;
      foreach (delay_line[i])
        delay_line[i] = 0;
      closed.delete();
    endfunction

    function void count_lost();
      if (lost_count < 'hffff)
        lost_count++;
    endfunction

    // ------------------------------------------------------------------------
    // Restart on a mark or on becoming active
    // ------------------------------------------------------------------------
    function void restart(bit window_is_lost);
      if (window_open && window_is_lost) begin
        lost_pending = 1'b1;
        count_lost();
      end
      window_open     = 1'b0;
      y_previous[0]   = 0;
      y_previous[1]   = 0;
      since_restart   = 0;
      armed           = 1'b1;
      holdoff_count   = holdoff_limit();
      restart_pending = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Enable and RUN edges
    // ------------------------------------------------------------------------
    function void set_active(bit now_active);
      if (now_active && !active) begin
        restart(1'b0);
        base = cfg.base_preset << 8;
      end
      if (!now_active && active)
        window_open = 1'b0;
      active = now_active;
    endfunction

    function void emit(bit truncated);
      model_window_t window;
      window.lost       = lost_pending;
      window.unresolved = unresolved;
      window.truncated  = truncated;
      window.restart    = restart_pending;
      window.len_m1     = width - 1;
      window.pre        = window_pre;
      window.trig       = trig;
      window.integral   = accumulator;
      closed.push_back(window);
      lost_pending      = 1'b0;
      restart_pending   = 1'b0;
      window_open       = 1'b0;
    endfunction

    function void open_window(int delayed, bit [31:0] timestamp);
      window_open = 1'b1;
      accumulator = delayed;
      width       = 1;
      trig        = timestamp;
      window_pre  = cfg.pretrig;
      unresolved  = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // One sample strobe
    // ------------------------------------------------------------------------
    function void sample(bit [11:0] x, bit mark, bit [31:0] timestamp);
      int          y;
      int          derivative;
      int          rearm_level;
      int          delayed;
      int          difference;
      bit          trigger;
      bit          load_holdoff;

      if (!active)
        return;

      if (mark)
        restart(1'b1);

      // baseline, with y taken before the update
      y = int'(x) - int'(base >> 8);
      if (holdoff_count == 0) begin
        difference = (int'(x) << 8) - int'(base);
        base = int'(base) + (difference >>> cfg.base_shift);
      end

      // derivative trigger
      derivative  = y - y_previous[1];
      rearm_level = int'(cfg.threshold) - int'(cfg.hysteresis);
      trigger     = 1'b0;
      if (since_restart >= trigger_block()) begin
        if (armed) begin
          if (derivative >= int'(cfg.threshold)) begin
            trigger = 1'b1;
            armed   = 1'b0;
          end
        end
        else if (derivative < rearm_level) begin
          armed = 1'b1;
        end
      end
      y_previous[1] = y_previous[0];
      y_previous[0] = y;
      if (since_restart < 'hffff)
        since_restart++;

      // pre-trigger delay
      delay_line[delay_write] = y;
      delayed     = delay_line[(delay_write - cfg.pretrig) & 15];
      delay_write = (delay_write + 1) & 15;

      // window
      load_holdoff = 1'b0;
      if (!window_open) begin
        if (trigger) begin
          open_window(delayed, timestamp);
          load_holdoff = 1'b1;
        end
      end
      else if (trigger && width >= cfg.retrig) begin
        emit(1'b1);
        open_window(delayed, timestamp);
        load_holdoff = 1'b1;
      end
      else begin
        if (trigger)
          unresolved = 1'b1;
        accumulator += delayed;
        width++;
      end
      if (window_open && width == cfg.max_len_m1 + 1)
        emit(1'b0);

      // holdoff
      if (load_holdoff)
        holdoff_count = holdoff_limit();
      else if (holdoff_count != 0)
        holdoff_count--;
    endfunction

  endclass

  // ==========================================================================
  // Chip
  // ==========================================================================

  class askim_model;

    int                 depth;
    bit                 run;
    bit [31:0]          count;
    bit [31:0]          correction [256];
    bit [31:0]          shape [256];
    askim_channel_model channels [8];

    // tail history, newest first
    bit                 history_valid  [8][3];
    bit [31:0]          history_start  [8][3];
    int                 history_energy [8][3];

    bit [63:0]          events [8][$];

    function new(int tail_depth = 2);
      depth = (tail_depth < 1) ? 1 : (tail_depth > 3) ? 3 : tail_depth;
      foreach (correction[a])
        correction[a] = '0;
      foreach (shape[a])
        shape[a] = '0;
      foreach (channels[ch])
        channels[ch] = new();
      hard_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets and settings
    // ------------------------------------------------------------------------
    function void clear_history();
      foreach (history_valid[ch, k]) begin
        history_valid[ch][k]  = 1'b0;
        history_start[ch][k]  = '0;
        history_energy[ch][k] = 0;
      end
    endfunction

    function void hard_reset();
      run = 1'b0;
      foreach (channels[ch]) begin
        channels[ch].cfg        = model_cfg_default();
        channels[ch].lost_count = 0;
      end
      datapath_reset();
    endfunction

    // Lost counters live in the configuration block and survive this reset
    function void datapath_reset();
      count = '0;
      clear_history();
      foreach (channels[ch]) begin
        channels[ch].clear();
        channels[ch].set_active(run && channels[ch].cfg.enable);
        events[ch].delete();
      end
    endfunction

    function void set_run(bit value);
      run = value;
      foreach (channels[ch])
        channels[ch].set_active(run && channels[ch].cfg.enable);
    endfunction

    function void set_cfg(int ch, model_cfg_t cfg);
      channels[ch].cfg = model_cfg_trim(cfg);
      channels[ch].set_active(run && channels[ch].cfg.enable);
    endfunction

    function void write_table(bit shape_table, int addr, bit [31:0] value);
      if (shape_table)
        shape[addr & 255] = value;
      else
        correction[addr & 255] = value;
    endfunction

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------
    function longint sat24(longint value);
      if (value > 64'sd8388607)
        return 64'sd8388607;
      if (value < -64'sd8388608)
        return -64'sd8388608;
      return value;
    endfunction

    function int unsigned satu16(longint value);
      if (value < 0)
        return 0;
      if (value > 65535)
        return 65535;
      return int'(value);
    endfunction

    // ------------------------------------------------------------------------
    // Event pipeline
    // ------------------------------------------------------------------------
    function bit [63:0] process(int ch, model_window_t window);
      int unsigned width;
      bit [31:0]   start;
      bit [31:0]   distance;
      int unsigned far_distance;
      longint      factor;
      longint      shape_near;
      longint      shape_far;
      longint      tail_sum;
      longint      difference;
      longint      energy;
      bit [15:0]   scaled;
      bit          used;
      bit [63:0]   result;

      width  = window.len_m1 + 1;
      start  = window.trig - 32'(window.pre);
      factor = longint'(correction[width - 1][15:0]);

      if (window.restart)
        for (int k = 0; k < 3; k++)
          history_valid[ch][k] = 1'b0;

      // tails of earlier events
      tail_sum = 0;
      used     = 1'b0;
      for (int k = 0; k < depth; k++) begin
        if (history_valid[ch][k]) begin
          distance = start - history_start[ch][k];
          if (distance < 256) begin
            used         = 1'b1;
            shape_near   = longint'(shape[distance[7:0]][15:0]);
            far_distance = int'(distance) + width;
            shape_far    = (far_distance < 256) ? longint'(shape[far_distance][15:0]) : 64'sd32768;
            tail_sum    += (longint'(history_energy[ch][k]) * (shape_far - shape_near) + 64'sd16384) >>> 15;
          end
        end
      end

      // correction and gain
      difference = sat24(longint'(window.integral) - tail_sum);
      energy     = sat24((difference * factor + 64'sd2048) >>> 12);
      scaled     = 16'(satu16((energy * longint'(channels[ch].cfg.gain) + 64'sd2048) >>> 12));

      // history write-back
      for (int k = depth - 1; k > 0; k--) begin
        history_valid[ch][k]  = history_valid[ch][k - 1];
        history_start[ch][k]  = history_start[ch][k - 1];
        history_energy[ch][k] = history_energy[ch][k - 1];
      end
      history_valid[ch][0]  = 1'b1;
      history_start[ch][0]  = start;
      history_energy[ch][0] = int'(energy);

      // event word
      result        = '0;
      result[63]    = 1'b1;
      result[62:60] = 3'(ch);
      result[59]    = window.truncated;
      result[58]    = used;
      result[57]    = window.lost;
      result[56]    = window.unresolved;
      result[55:48] = 8'(window.len_m1);
      result[47:32] = scaled;
      result[31:0]  = window.trig;
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // One delivered FIFO word
    // ------------------------------------------------------------------------
    function void word(bit [11:0] samples [8], bit mark);
      foreach (channels[ch]) begin
        channels[ch].sample(samples[ch], mark, count);
        while (channels[ch].closed.size() > 0)
          events[ch].push_back(process(ch, channels[ch].closed.pop_front()));
      end
      count++;
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------
    function int unsigned timestamp();
      return count;
    endfunction

    function int pending(int ch);
      return events[ch].size();
    endfunction

    function bit [63:0] pop(int ch);
      if (events[ch].size() == 0)
        return '0;
      return events[ch].pop_front();
    endfunction

    function int unsigned lost_count(int ch);
      return channels[ch].lost_count;
    endfunction

    function bit [19:0] baseline(int ch);
      return 20'(channels[ch].base);
    endfunction

  endclass

endpackage
