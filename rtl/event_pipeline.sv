// ----------------------------------------------------------------------------
// event_pipeline.sv  Tail subtraction, correction and gain per event
// ----------------------------------------------------------------------------

module event_pipeline
  import askim_pkg::*;
#(
  parameter int TAIL_DEPTH = 2
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             dp_rst_n,
  input  logic             scan_en,
  input  logic             issue_valid,
  input  logic [2:0]       issue_channel,
  input  chan_event_t      issue_event,
  input  logic [7:0][15:0] gain,
  output logic [7:0]       retire,
  output logic             out_valid,
  output logic [63:0]      out_event,
  input  logic             table_req,
  input  logic             table_write,
  input  logic             table_select,
  input  logic [7:0]       table_addr,
  input  logic [31:0]      table_wdata,
  output logic             table_done,
  output logic [31:0]      table_rdata,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_din,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic [1:0]       bist_fail,
  output logic             active
);

  localparam int K  = TAIL_DEPTH;
  localparam int II = 2 * K;

  // ------------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------------

  // Cycles are counted from the cycle in which issue_valid is high. Steps
  // with a k run once per history entry, two cycles apart.
  localparam int DISTANCE_STAGE = 1;            // t0 - s_k, shape addresses
  localparam int SLOT_STAGE     = 2;            // S0 address 2+2k, S1 address 3+2k
  localparam int SHIFT_STAGE    = II;           // history shifted, new start written
  localparam int CORR_READY     = 3;            // correction word captured
  localparam int LANE_STAGE     = 4;            // tail lane hop 4+2k
  localparam int FIRST_STAGE    = 5;            // S0 captured 5+2k
  localparam int DELTA_STAGE    = 6;            // S1 captured, dS 6+2k
  localparam int PRODUCT_STAGE  = 7;            // E_k * dS partial products 7+2k
  localparam int ROUND_STAGE    = 8;            // t_k 8+2k
  localparam int SUM_STAGE      = 9;            // T += t_k 9+2k
  localparam int DIFF_STAGE     = 8 + II;       // D
  localparam int CORR_STAGE     = DIFF_STAGE + 1;
  localparam int ENERGY_STAGE   = DIFF_STAGE + 2;
  localparam int GAIN_STAGE     = DIFF_STAGE + 3;
  localparam int OUT_STAGE      = DIFF_STAGE + 4;

  // Event fields are copied forward once every II cycles, which is the
  // shortest time for which a register keeps one event.
  localparam int INFO_HOPS     = (OUT_STAGE - 1) / II + 1;
  localparam int INTEGRAL_HOPS = (DIFF_STAGE - 1) / II + 1;
  localparam int GAIN_HOPS     = (GAIN_STAGE - 1) / II + 1;
  localparam int USED_HOPS     = (OUT_STAGE - DISTANCE_STAGE - 1) / II + 1;
  localparam int CORR_HOPS     = (CORR_STAGE - CORR_READY - 1) / II + 1;

  localparam logic [16:0] SHAPE_ONE = 17'd32768;     // 1.0 in Q1.15

  typedef struct packed {
    logic               valid;
    logic [31:0]        start;
    logic signed [23:0] energy;
  } entry_t;

  typedef struct packed {
    logic [2:0]  channel;
    logic        truncated;
    logic        lost;
    logic        unresolved;
    logic [7:0]  len_m1;
    logic [31:0] trig;
  } info_t;

  typedef struct packed {
    logic signed [23:0] energy;
    logic               in_range;
    logic               far_read;
  } lane_t;

  // ------------------------------------------------------------------------
  // Saturation
  // ------------------------------------------------------------------------

  function automatic logic signed [23:0] saturate24(input logic signed [28:0] value);
    if (value[28:23] == {6{value[23]}}) begin
      return value[23:0];
    end
    return value[28] ? 24'sh800000 : 24'sh7fffff;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [28:0] value);
    if (value[28]) begin
      return 16'd0;
    end
    if (value[27:16] != '0) begin
      return 16'hffff;
    end
    return value[15:0];
  endfunction

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  logic [OUT_STAGE:1] stage_q;
  logic [OUT_STAGE:0] stage;

  entry_t [K-1:0] history [8];
  entry_t [K-1:0] entries;

  info_t  [INFO_HOPS-1:0]           info_q;
  logic   [INTEGRAL_HOPS-1:0][21:0] integral_q;
  logic   [GAIN_HOPS-1:0][15:0]     gain_q;
  logic   [USED_HOPS-1:0]           used_q;
  logic   [CORR_HOPS-1:0][15:0]     corr_q;

  info_t  [INFO_HOPS-1:0]           info_source;
  logic   [INTEGRAL_HOPS-1:0][21:0] integral_source;
  logic   [GAIN_HOPS-1:0][15:0]     gain_source;
  logic   [USED_HOPS-1:0]           used_source;
  logic   [CORR_HOPS-1:0][15:0]     corr_source;

  logic [31:0]    start_q;
  logic           restart_q;
  info_t          info_in;

  logic [K-1:0][8:0]  near_low;
  logic [K-1:0]       upper_same;
  logic [K-1:0]       upper_next;
  logic [K-1:0][8:0]  far_end;
  logic [K-1:0]       in_range;
  logic [K-1:0][7:0]  near_addr_q;
  logic [K-1:0][7:0]  far_addr_q;
  logic [K-1:0]       in_range_q;
  logic [K-1:0]       far_read_q;

  logic        lane_load;
  lane_t       lane_next;
  lane_t       lane_q;
  lane_t       lane_hop_q;
  logic        lane_step;
  logic        first_step;
  logic        delta_step;
  logic        product_step;
  logic        round_step;
  logic        sum_step;

  logic        [15:0] first_shape_q;
  logic        [16:0] second_shape;
  logic signed [16:0] delta;
  logic signed [16:0] delta_q;
  logic signed [23:0] tail_energy_q;
  logic signed [33:0] tail_low_q;
  logic signed [31:0] tail_high_q;
  logic signed [40:0] tail_full;
  logic signed [25:0] tail_q;
  logic signed [27:0] tail_sum_q;

  logic signed [28:0] difference;
  logic signed [23:0] difference_q;
  logic signed [32:0] corr_low_q;
  logic signed [32:0] corr_high_q;
  logic signed [40:0] scaled;
  logic signed [23:0] energy_q;
  logic signed [32:0] gain_low_q;
  logic signed [32:0] gain_high_q;
  logic signed [40:0] amplified;

  logic [2:0]  gain_channel;
  info_t       info_out;
  logic [15:0] corr_word;
  logic [15:0] gain_word;

  logic        shape_pipe_men;
  logic [7:0]  shape_pipe_addr;
  logic        corr_pipe_men;
  logic        shape_men_q;
  logic        shape_wen_q;
  logic        shape_ren_q;
  logic [7:0]  shape_addr_q;
  logic        corr_men_q;
  logic        corr_wen_q;
  logic        corr_ren_q;
  logic [7:0]  corr_addr_q;
  logic [31:0] shape_dout;
  logic [31:0] corr_dout;
  logic [31:0] shape_capture_q;
  logic [31:0] corr_capture_q;
  logic        shape_read_q;
  logic        corr_read_q;

  logic        table_req_q;
  logic        table_pending;
  logic        table_write_q;
  logic        table_select_q;
  logic [7:0]  table_addr_q;
  logic [31:0] table_wdata_q;
  logic        table_accept;
  logic        table_answer;
  logic        table_go;
  logic        shape_table_go;
  logic        corr_table_go;
  logic [2:0]  table_step;

  logic [3:0]  bist_linger;
  logic        shape_bist_en;
  logic        shape_bist_men;
  logic        shape_bist_wen;
  logic        shape_bist_ren;
  logic [7:0]  shape_bist_addr;
  logic        shape_bist_din;
  logic        corr_bist_en;
  logic        corr_bist_men;
  logic        corr_bist_wen;
  logic        corr_bist_ren;
  logic [7:0]  corr_bist_addr;
  logic        corr_bist_din;

  // ------------------------------------------------------------------------
  // Stage valid chain
  // ------------------------------------------------------------------------

  assign stage = {stage_q, issue_valid};

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= stage[OUT_STAGE-1:0];
    end
  end

  always_comb begin
    lane_step    = 1'b0;
    first_step   = 1'b0;
    delta_step   = 1'b0;
    product_step = 1'b0;
    round_step   = 1'b0;
    sum_step     = 1'b0;
    for (int k = 0; k < K; k++) begin
      lane_step    = lane_step    | stage[LANE_STAGE + 2*k];
      first_step   = first_step   | stage[FIRST_STAGE + 2*k];
      delta_step   = delta_step   | stage[DELTA_STAGE + 2*k];
      product_step = product_step | stage[PRODUCT_STAGE + 2*k];
      round_step   = round_step   | stage[ROUND_STAGE + 2*k];
      sum_step     = sum_step     | stage[SUM_STAGE + 2*k];
    end
  end

  // ------------------------------------------------------------------------
  // Window start and issued fields
  // ------------------------------------------------------------------------

  logic issue_clk;

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (stage[0]),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      start_q   <= '0;
      restart_q <= 1'b0;
    end else begin
      start_q   <= issue_event.trig - 32'(issue_event.pre);
      restart_q <= issue_event.restart;
    end
  end

  assign info_in.channel    = issue_channel;
  assign info_in.truncated  = issue_event.truncated;
  assign info_in.lost       = issue_event.lost;
  assign info_in.unresolved = issue_event.unresolved;
  assign info_in.len_m1     = issue_event.len_m1;
  assign info_in.trig       = issue_event.trig;

  // ------------------------------------------------------------------------
  // Event fields carried forward
  // ------------------------------------------------------------------------

  // Each hop loads from the one before, and hop 0 from the issued event.
  assign info_source     = {info_q[INFO_HOPS-2:0], info_in};
  assign integral_source = {integral_q[INTEGRAL_HOPS-2:0], issue_event.integral};
  assign gain_source     = {gain_q[GAIN_HOPS-2:0], gain[issue_channel]};
  assign used_source     = {used_q[USED_HOPS-2:0], |in_range};
  assign corr_source     = {corr_q[CORR_HOPS-2:0], corr_capture_q[15:0]};

  // Hop h of the event fields loads in stage h*II, and hop 0 shares the
  // issue gate.
  for (genvar h = 0; h < INFO_HOPS; h++) begin : g_event_hop
    logic hop_clk;

    if (h == 0) begin : g_first
      assign hop_clk = issue_clk;
    end else begin : g_next
      clock_gate u_gate (
        .clk         (clk),
        .enable      (stage[h*II]),
        .test_enable (scan_en),
        .gclk        (hop_clk)
      );
    end

    info_t info;

    always_ff @(posedge hop_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        info <= '0;
      end else begin
        info <= info_source[h];
      end
    end

    assign info_q[h] = info;

    if (h < INTEGRAL_HOPS) begin : g_integral
      logic [21:0] integral;

      always_ff @(posedge hop_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          integral <= '0;
        end else begin
          integral <= integral_source[h];
        end
      end

      assign integral_q[h] = integral;
    end

    if (h < GAIN_HOPS) begin : g_gain
      logic [15:0] gain_value;

      always_ff @(posedge hop_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          gain_value <= '0;
        end else begin
          gain_value <= gain_source[h];
        end
      end

      assign gain_q[h] = gain_value;
    end
  end

  // Hop 0 of the used flag shares the gate of the distance registers.
  logic distance_clk;

  clock_gate u_gate_distance (
    .clk         (clk),
    .enable      (stage[DISTANCE_STAGE]),
    .test_enable (scan_en),
    .gclk        (distance_clk)
  );

  for (genvar h = 0; h < USED_HOPS; h++) begin : g_used_hop
    logic hop_clk;

    if (h == 0) begin : g_first
      assign hop_clk = distance_clk;
    end else begin : g_next
      clock_gate u_gate (
        .clk         (clk),
        .enable      (stage[DISTANCE_STAGE + h*II]),
        .test_enable (scan_en),
        .gclk        (hop_clk)
      );
    end

    logic used;

    always_ff @(posedge hop_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        used <= 1'b0;
      end else begin
        used <= used_source[h];
      end
    end

    assign used_q[h] = used;
  end

  for (genvar h = 0; h < CORR_HOPS; h++) begin : g_corr_hop
    logic hop_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage[CORR_READY + h*II]),
      .test_enable (scan_en),
      .gclk        (hop_clk)
    );

    logic [15:0] word;

    always_ff @(posedge hop_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        word <= '0;
      end else begin
        word <= corr_source[h];
      end
    end

    assign corr_q[h] = word;
  end

  assign gain_channel = info_q[(GAIN_STAGE - 1) / II].channel;
  assign info_out     = info_q[(OUT_STAGE - 1) / II];
  assign corr_word    = corr_q[(CORR_STAGE - CORR_READY - 1) / II];
  assign gain_word    = gain_q[(GAIN_STAGE - 1) / II];

  // ------------------------------------------------------------------------
  // Distances
  // ------------------------------------------------------------------------

  // The channel's entries are read in place until the shift in SHIFT_STAGE.
  assign entries = history[info_q[0].channel];

  // t0 - s_k is below 256 when the upper 24 bits match once the borrow of the
  // low byte is taken, which keeps a 32-bit subtraction out of this cycle.
  always_comb begin
    for (int k = 0; k < K; k++) begin
      near_low[k]   = {1'b0, start_q[7:0]} - {1'b0, entries[k].start[7:0]};
      upper_same[k] = start_q[31:8] == entries[k].start[31:8];
      upper_next[k] = start_q[31:8] == entries[k].start[31:8] + 24'd1;
      far_end[k]    = {1'b0, near_low[k][7:0]} + {1'b0, info_q[0].len_m1} + 9'd1;
      in_range[k]   = entries[k].valid && !restart_q
                      && (near_low[k][8] ? upper_next[k] : upper_same[k]);
    end
  end

  always_ff @(posedge distance_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      near_addr_q <= '0;
      far_addr_q  <= '0;
      in_range_q  <= '0;
      far_read_q  <= '0;
    end else begin
      for (int k = 0; k < K; k++) begin
        near_addr_q[k] <= near_low[k][7:0];
        far_addr_q[k]  <= far_end[k][7:0];
        in_range_q[k]  <= in_range[k];
        far_read_q[k]  <= in_range[k] && !far_end[k][8];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Shape slots and tail lane
  // ------------------------------------------------------------------------

  always_comb begin
    shape_pipe_men  = 1'b0;
    shape_pipe_addr = '0;
    lane_load       = 1'b0;
    lane_next       = '0;
    for (int k = 0; k < K; k++) begin
      if (stage[SLOT_STAGE + 2*k]) begin
        shape_pipe_men     = in_range_q[k];
        shape_pipe_addr    = near_addr_q[k];
        lane_load          = 1'b1;
        lane_next.energy   = entries[k].energy;
        lane_next.in_range = in_range_q[k];
        lane_next.far_read = far_read_q[k];
      end
      if (stage[SLOT_STAGE + 2*k + 1]) begin
        shape_pipe_men  = far_read_q[k];
        shape_pipe_addr = far_addr_q[k];
      end
    end
  end

  logic lane_load_clk;
  logic lane_step_clk;

  clock_gate u_gate_lane_load (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gclk        (lane_load_clk)
  );

  clock_gate u_gate_lane_step (
    .clk         (clk),
    .enable      (lane_step),
    .test_enable (scan_en),
    .gclk        (lane_step_clk)
  );

  always_ff @(posedge lane_load_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lane_q <= '0;
    end else begin
      lane_q <= lane_next;
    end
  end

  always_ff @(posedge lane_step_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lane_hop_q <= '0;
    end else begin
      lane_hop_q <= lane_q;
    end
  end

  // ------------------------------------------------------------------------
  // Tail per history entry
  // ------------------------------------------------------------------------

  assign second_shape = lane_hop_q.far_read ? {1'b0, shape_capture_q[15:0]} : SHAPE_ONE;
  assign delta        = lane_hop_q.in_range ? $signed(second_shape - {1'b0, first_shape_q}) : '0;

  // The 24 x 17 product is split at bit 9 of dS and summed one cycle later.
  assign tail_full = (41'(tail_high_q) <<< 9) + 41'(tail_low_q) + 41'sd16384;

  // tail step gates
  logic first_clk;
  logic delta_clk;
  logic product_clk;
  logic round_clk;
  logic sum_clk;

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (first_step),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  clock_gate u_gate_delta (
    .clk         (clk),
    .enable      (delta_step),
    .test_enable (scan_en),
    .gclk        (delta_clk)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_step),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  clock_gate u_gate_round (
    .clk         (clk),
    .enable      (round_step),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_step),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge first_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      first_shape_q <= '0;
    end else begin
      first_shape_q <= shape_capture_q[15:0];
    end
  end

  always_ff @(posedge delta_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      delta_q       <= '0;
      tail_energy_q <= '0;
    end else begin
      delta_q       <= delta;
      tail_energy_q <= lane_hop_q.energy;
    end
  end

  always_ff @(posedge product_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      tail_low_q  <= '0;
      tail_high_q <= '0;
    end else begin
      tail_low_q  <= tail_energy_q * $signed({1'b0, delta_q[8:0]});
      tail_high_q <= tail_energy_q * $signed(delta_q[16:9]);
    end
  end

  always_ff @(posedge round_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      tail_q <= '0;
    end else begin
      tail_q <= tail_full[40:15];
    end
  end

  always_ff @(posedge sum_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      tail_sum_q <= '0;
    end else begin
      tail_sum_q <= (stage[SUM_STAGE] ? 28'sd0 : tail_sum_q) + 28'(tail_q);
    end
  end

  // ------------------------------------------------------------------------
  // Difference, correction and gain
  // ------------------------------------------------------------------------

  assign difference = 29'($signed(integral_q[(DIFF_STAGE - 1) / II])) - 29'(tail_sum_q);
  assign scaled     = (41'(corr_high_q) <<< 8) + 41'(corr_low_q) + 41'sd2048;
  assign amplified  = (41'(gain_high_q) <<< 8) + 41'(gain_low_q) + 41'sd2048;

  logic difference_clk;
  logic scale_clk;
  logic energy_clk;
  logic gain_clk;

  clock_gate u_gate_difference (
    .clk         (clk),
    .enable      (stage[DIFF_STAGE]),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (stage[CORR_STAGE]),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (stage[ENERGY_STAGE]),
    .test_enable (scan_en),
    .gclk        (energy_clk)
  );

  clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (stage[GAIN_STAGE]),
    .test_enable (scan_en),
    .gclk        (gain_clk)
  );

  always_ff @(posedge difference_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      difference_q <= '0;
    end else begin
      difference_q <= saturate24(difference);
    end
  end

  always_ff @(posedge scale_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      corr_low_q  <= '0;
      corr_high_q <= '0;
    end else begin
      corr_low_q  <= difference_q * $signed({1'b0, corr_word[7:0]});
      corr_high_q <= difference_q * $signed({1'b0, corr_word[15:8]});
    end
  end

  always_ff @(posedge energy_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      energy_q <= '0;
    end else begin
      energy_q <= saturate24(scaled[40:12]);
    end
  end

  always_ff @(posedge gain_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      gain_low_q  <= '0;
      gain_high_q <= '0;
    end else begin
      gain_low_q  <= energy_q * $signed({1'b0, gain_word[7:0]});
      gain_high_q <= energy_q * $signed({1'b0, gain_word[15:8]});
    end
  end

  // ------------------------------------------------------------------------
  // Output event and retire
  // ------------------------------------------------------------------------

  logic out_clk;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (stage[OUT_STAGE]),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_event <= '0;
    end else begin
      out_event <= {1'b1, info_out.channel, info_out.truncated, used_q[USED_HOPS-1],
                    info_out.lost, info_out.unresolved, info_out.len_m1,
                    saturate16(amplified[40:12]), info_out.trig};
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_valid <= 1'b0;
      retire    <= '0;
    end else begin
      out_valid <= stage[OUT_STAGE];
      retire <= '0;
      if (stage[GAIN_STAGE]) begin
        retire[gain_channel] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // History
  // ------------------------------------------------------------------------

  // The new entry takes its start once the old entries have been read and its
  // energy when that is known. Nothing else reads the channel in between,
  // because the arbiter issues it again only after retire.
  for (genvar ch = 0; ch < 8; ch++) begin : g_history
    logic shift;
    logic energy_write;
    logic history_clk;

    assign shift        = stage[SHIFT_STAGE] && info_q[0].channel == ch;
    assign energy_write = stage[GAIN_STAGE] && gain_channel == ch;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift || energy_write),
      .test_enable (scan_en),
      .gclk        (history_clk)
    );

    entry_t [K-1:0] entry;

    always_ff @(posedge history_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        entry <= '0;
      end else begin
        if (shift) begin
          for (int k = K - 1; k > 0; k--) begin
            entry[k] <= entry[k-1];
            if (restart_q) begin
              entry[k].valid <= 1'b0;
            end
          end
          entry[0].valid <= 1'b1;
          entry[0].start <= start_q;
        end
        if (energy_write) begin
          entry[0].energy <= energy_q;
        end
      end
    end

    assign history[ch] = entry;
  end

  // ------------------------------------------------------------------------
  // Table requests
  // ------------------------------------------------------------------------

  assign corr_pipe_men  = stage[0];
  assign table_go       = table_pending && !(table_select_q ? shape_pipe_men : corr_pipe_men);
  assign shape_table_go = table_go && table_select_q;
  assign corr_table_go  = table_go && !table_select_q;

  assign table_accept = table_req && !table_req_q;
  assign table_answer = table_step[2] && !table_write_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_req_q   <= 1'b0;
      table_pending <= 1'b0;
      table_step    <= '0;
      table_done    <= 1'b0;
    end else begin
      table_req_q <= table_req;
      if (table_accept) begin
        table_pending <= 1'b1;
      end else if (table_go) begin
        table_pending <= 1'b0;
      end
      table_step <= {table_step[1:0], table_go};
      table_done <= table_step[2];
    end
  end

  // request and answer registers
  logic table_accept_clk;
  logic table_answer_clk;

  clock_gate u_gate_table_accept (
    .clk         (clk),
    .enable      (table_accept),
    .test_enable (scan_en),
    .gclk        (table_accept_clk)
  );

  clock_gate u_gate_table_answer (
    .clk         (clk),
    .enable      (table_answer),
    .test_enable (scan_en),
    .gclk        (table_answer_clk)
  );

  always_ff @(posedge table_accept_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_write_q  <= 1'b0;
      table_select_q <= 1'b0;
      table_addr_q   <= '0;
      table_wdata_q  <= '0;
    end else begin
      table_write_q  <= table_write;
      table_select_q <= table_select;
      table_addr_q   <= table_addr;
      table_wdata_q  <= table_wdata;
    end
  end

  always_ff @(posedge table_answer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_rdata <= '0;
    end else begin
      table_rdata <= table_select_q ? shape_capture_q : corr_capture_q;
    end
  end

  // ------------------------------------------------------------------------
  // SRAM ports
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shape_men_q <= 1'b0;
      shape_wen_q <= 1'b0;
      shape_ren_q <= 1'b0;
      corr_men_q  <= 1'b0;
      corr_wen_q  <= 1'b0;
      corr_ren_q  <= 1'b0;
    end else begin
      shape_men_q <= shape_pipe_men || shape_table_go;
      shape_wen_q <= shape_table_go && table_write_q;
      shape_ren_q <= shape_pipe_men || (shape_table_go && !table_write_q);
      corr_men_q  <= corr_pipe_men || corr_table_go;
      corr_wen_q  <= corr_table_go && table_write_q;
      corr_ren_q  <= corr_pipe_men || (corr_table_go && !table_write_q);
    end
  end

  // address registers
  logic shape_addr_clk;
  logic corr_addr_clk;

  clock_gate u_gate_shape_addr (
    .clk         (clk),
    .enable      (shape_pipe_men || shape_table_go),
    .test_enable (scan_en),
    .gclk        (shape_addr_clk)
  );

  clock_gate u_gate_corr_addr (
    .clk         (clk),
    .enable      (corr_pipe_men || corr_table_go),
    .test_enable (scan_en),
    .gclk        (corr_addr_clk)
  );

  always_ff @(posedge shape_addr_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shape_addr_q <= '0;
    end else begin
      shape_addr_q <= shape_pipe_men ? shape_pipe_addr : table_addr_q;
    end
  end

  always_ff @(posedge corr_addr_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr_addr_q <= '0;
    end else begin
      corr_addr_q <= corr_pipe_men ? issue_event.len_m1 : table_addr_q;
    end
  end

  // read capture registers
  // A macro changes its output only after a read, functional or BIST, so a
  // capture register is clocked only in the cycle after one. The gate keeps
  // the path from the macro pins to the flops free of logic.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shape_read_q <= 1'b0;
      corr_read_q  <= 1'b0;
    end else begin
      shape_read_q <= (shape_men_q && shape_ren_q) || (shape_bist_en && shape_bist_men && shape_bist_ren);
      corr_read_q  <= (corr_men_q && corr_ren_q) || (corr_bist_en && corr_bist_men && corr_bist_ren);
    end
  end

  logic shape_capture_clk;
  logic corr_capture_clk;

  clock_gate u_gate_shape_capture (
    .clk         (clk),
    .enable      (shape_read_q),
    .test_enable (scan_en),
    .gclk        (shape_capture_clk)
  );

  clock_gate u_gate_corr_capture (
    .clk         (clk),
    .enable      (corr_read_q),
    .test_enable (scan_en),
    .gclk        (corr_capture_clk)
  );

  always_ff @(posedge shape_capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shape_capture_q <= '0;
    end else begin
      shape_capture_q <= shape_dout;
    end
  end

  always_ff @(posedge corr_capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr_capture_q <= '0;
    end else begin
      corr_capture_q <= corr_dout;
    end
  end

  sram_256x32 u_correction (
    .clk       (clk),
    .men       (corr_men_q),
    .wen       (corr_wen_q),
    .ren       (corr_ren_q),
    .addr      (corr_addr_q),
    .din       (table_wdata_q),
    .dout      (corr_dout),
    .bist_en   (corr_bist_en),
    .bist_men  (corr_bist_men),
    .bist_wen  (corr_bist_wen),
    .bist_ren  (corr_bist_ren),
    .bist_addr (corr_bist_addr),
    .bist_din  (corr_bist_din)
  );

  sram_256x32 u_shape (
    .clk       (clk),
    .men       (shape_men_q),
    .wen       (shape_wen_q),
    .ren       (shape_ren_q),
    .addr      (shape_addr_q),
    .din       (table_wdata_q),
    .dout      (shape_dout),
    .bist_en   (shape_bist_en),
    .bist_men  (shape_bist_men),
    .bist_wen  (shape_bist_wen),
    .bist_ren  (shape_bist_ren),
    .bist_addr (shape_bist_addr),
    .bist_din  (shape_bist_din)
  );

  // ------------------------------------------------------------------------
  // BIST collars
  // ------------------------------------------------------------------------

  // Outside a BIST run the broadcast holds still, so the collars are clocked
  // only while BIST is enabled or clearing and for the four cycles after.
  logic bist_active;
  logic collar_clk;

  assign bist_active = bist_en | bist_clear | (|bist_linger);

  clock_gate u_gate_collar (
    .clk         (clk),
    .enable      (bist_active),
    .test_enable (scan_en),
    .gclk        (collar_clk)
  );

  mbist_collar #(
    .WIDTH (32)
  ) u_correction_collar (
    .clk            (collar_clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .read_data      (corr_capture_q),
    .sram_bist_en   (corr_bist_en),
    .sram_bist_men  (corr_bist_men),
    .sram_bist_wen  (corr_bist_wen),
    .sram_bist_ren  (corr_bist_ren),
    .sram_bist_addr (corr_bist_addr),
    .sram_bist_din  (corr_bist_din),
    .fail           (bist_fail[0])
  );

  mbist_collar #(
    .WIDTH (32)
  ) u_shape_collar (
    .clk            (collar_clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .read_data      (shape_capture_q),
    .sram_bist_en   (shape_bist_en),
    .sram_bist_men  (shape_bist_men),
    .sram_bist_wen  (shape_bist_wen),
    .sram_bist_ren  (shape_bist_ren),
    .sram_bist_addr (shape_bist_addr),
    .sram_bist_din  (shape_bist_din),
    .fail           (bist_fail[1])
  );

  // ------------------------------------------------------------------------
  // Clock request
  // ------------------------------------------------------------------------

  // The collars need a few clocks after bist_en falls to finish their last
  // compare, so the request lingers for four cycles.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_linger <= '0;
    end else begin
      bist_linger <= {bist_linger[2:0], bist_en | bist_clear};
    end
  end

  assign active = issue_valid | (|stage_q) | (|retire) | out_valid
                | table_req | table_req_q | table_pending | (|table_step) | table_done
                | bist_active;

endmodule
