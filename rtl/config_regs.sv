// ----------------------------------------------------------------------------
// config_regs.sv  Register map, table access and lost counters
// ----------------------------------------------------------------------------

module config_regs
  import askim_pkg::*;
#(
  parameter int TAIL_DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  req_valid,
  input  logic                  req_write,
  input  logic [14:0]           req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  resp_valid,
  output logic [31:0]           resp_rdata,
  output chan_cfg_t [7:0]       chan_cfg,
  output logic                  run,
  output logic                  dp_reset,
  output logic                  adc_reset,
  output logic                  bist_start,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic [9:0]            bist_fail,
  input  logic [7:0][19:0]      baseline,
  input  logic [7:0]            chan_lost,
  input  logic [7:0]            buffer_lost,
  input  logic [31:0]           timestamp,
  output logic                  table_req,
  output logic                  table_write,
  output logic                  table_select,
  output logic [7:0]            table_addr,
  output logic [31:0]           table_wdata,
  input  logic                  table_done,
  input  logic [31:0]           table_rdata,
  output logic                  active
);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  localparam logic [3:0] REG_CH_CTRL     = 4'd0;
  localparam logic [3:0] REG_THRESHOLD   = 4'd1;
  localparam logic [3:0] REG_HYSTERESIS  = 4'd2;
  localparam logic [3:0] REG_BASE_SHIFT  = 4'd3;
  localparam logic [3:0] REG_PRETRIG     = 4'd4;
  localparam logic [3:0] REG_RETRIG      = 4'd5;
  localparam logic [3:0] REG_MAX_LEN     = 4'd6;
  localparam logic [3:0] REG_GAIN        = 4'd7;
  localparam logic [3:0] REG_HOLDOFF     = 4'd8;
  localparam logic [3:0] REG_BASE_PRESET = 4'd9;
  localparam logic [3:0] REG_BASELINE    = 4'd10;
  localparam logic [3:0] REG_LOST_COUNT  = 4'd11;

  localparam logic [31:0] ID_VALUE = CHIP_ID + 32'(TAIL_DEPTH);

  logic       is_channel;
  logic       is_table;
  logic [2:0] channel_index;
  logic [3:0] register_index;
  logic       write_access;
  logic       table_refused_now;

  assign is_channel     = req_addr[14:7] == ADDR_CHANNEL[14:7];
  assign is_table       = req_addr[14:9] == ADDR_CORR[14:9];
  assign channel_index  = req_addr[6:4];
  assign register_index = req_addr[3:0];
  assign write_access   = req_valid & req_write;

  // ---------------------------------------------------------------------------
  // Channel settings
  // ---------------------------------------------------------------------------

  logic [7:0]       enable;
  logic [7:0][12:0] threshold;
  logic [7:0][11:0] hysteresis;
  logic [7:0][3:0]  base_shift;
  logic [7:0][3:0]  pretrig;
  logic [7:0][7:0]  retrig;
  logic [7:0][7:0]  max_len_m1;
  logic [7:0][15:0] gain;
  logic [7:0][8:0]  holdoff;
  logic [7:0][11:0] base_preset;
  logic [7:0][15:0] lost_count;

  logic stale_table;
  logic start_accepted;

  assign start_accepted = write_access & (req_addr == ADDR_BIST_CTRL) & req_wdata[0] & dp_reset & ~bist_busy;

  for (genvar ch = 0; ch < 8; ch++) begin : g_channel
    logic channel_write;
    logic lost_clear;
    logic [15:0] lost_base;
    logic [16:0] lost_sum;

    assign channel_write = write_access & is_channel & (channel_index == 3'(ch));
    assign lost_clear    = channel_write & (register_index == REG_LOST_COUNT);

    // settings
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable[ch]      <= 1'b0;
        threshold[ch]   <= THRESHOLD_RESET;
        hysteresis[ch]  <= HYSTERESIS_RESET;
        base_shift[ch]  <= BASE_SHIFT_RESET;
        pretrig[ch]     <= PRETRIG_RESET;
        retrig[ch]      <= RETRIG_RESET;
        max_len_m1[ch]  <= MAX_LEN_RESET;
        gain[ch]        <= GAIN_RESET;
        holdoff[ch]     <= HOLDOFF_RESET;
        base_preset[ch] <= PRESET_RESET;
      end else if (start_accepted) begin
        enable[ch] <= 1'b0;
      end else if (channel_write) begin
        case (register_index)
          REG_CH_CTRL     : enable[ch]      <= req_wdata[0] & ~stale_table;
          REG_THRESHOLD   : threshold[ch]   <= req_wdata[12:0];
          REG_HYSTERESIS  : hysteresis[ch]  <= req_wdata[11:0];
          REG_BASE_SHIFT  : base_shift[ch]  <= req_wdata[3:0];
          REG_PRETRIG     : pretrig[ch]     <= req_wdata[3:0];
          REG_RETRIG      : retrig[ch]      <= req_wdata[7:0];
          REG_MAX_LEN     : max_len_m1[ch]  <= req_wdata[7:0];
          REG_GAIN        : gain[ch]        <= req_wdata[15:0];
          REG_HOLDOFF     : holdoff[ch]     <= req_wdata[8:0];
          REG_BASE_PRESET : base_preset[ch] <= req_wdata[11:0];
          default         : ;
        endcase
      end
    end

    // lost counter
    // A clear and a lost pulse in the same cycle leave the count at that
    // cycle's increment, so no drop goes uncounted.
    assign lost_base = lost_clear ? 16'd0 : lost_count[ch];
    assign lost_sum  = {1'b0, lost_base} + 17'(chan_lost[ch]) + 17'(buffer_lost[ch]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lost_count[ch] <= '0;
      end else if (lost_clear || chan_lost[ch] || buffer_lost[ch]) begin
        lost_count[ch] <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
      end
    end

    // settings out
    // Holdoff values above 256 are kept for read-back and act as 256.
    assign chan_cfg[ch].enable      = enable[ch];
    assign chan_cfg[ch].threshold   = threshold[ch];
    assign chan_cfg[ch].hysteresis  = hysteresis[ch];
    assign chan_cfg[ch].base_shift  = base_shift[ch];
    assign chan_cfg[ch].pretrig     = pretrig[ch];
    assign chan_cfg[ch].retrig      = retrig[ch];
    assign chan_cfg[ch].max_len_m1  = max_len_m1[ch];
    assign chan_cfg[ch].gain        = gain[ch];
    assign chan_cfg[ch].holdoff     = (holdoff[ch][8] && holdoff[ch][7:0] != 8'd0) ? 9'd256 : holdoff[ch];
    assign chan_cfg[ch].base_preset = base_preset[ch];
  end

  // ---------------------------------------------------------------------------
  // Global control and status
  // ---------------------------------------------------------------------------

  logic bist_refused;
  logic enable_refused;
  logic table_refused;
  logic enable_refused_now;
  logic status_write;

  assign status_write       = write_access & (req_addr == ADDR_STATUS);
  assign enable_refused_now = write_access & is_channel & (register_index == REG_CH_CTRL) & req_wdata[0] & stale_table;
  assign table_refused_now  = req_valid & is_table & (bist_busy | (req_write & (enable != 8'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run            <= 1'b0;
      dp_reset       <= 1'b0;
      adc_reset      <= 1'b0;
      bist_start     <= 1'b0;
      stale_table    <= 1'b0;
      bist_refused   <= 1'b0;
      enable_refused <= 1'b0;
      table_refused  <= 1'b0;
    end else begin
      bist_start <= start_accepted;

      if (write_access && req_addr == ADDR_CTRL) begin
        run       <= req_wdata[0];
        dp_reset  <= req_wdata[1];
        adc_reset <= req_wdata[2];
      end

      // sticky flags, write one to clear
      if (start_accepted) begin
        stale_table <= 1'b1;
      end else if (status_write && req_wdata[0]) begin
        stale_table <= 1'b0;
      end

      if (write_access && req_addr == ADDR_BIST_CTRL && req_wdata[0] && !start_accepted) begin
        bist_refused <= 1'b1;
      end else if (status_write && req_wdata[4]) begin
        bist_refused <= 1'b0;
      end

      if (enable_refused_now) begin
        enable_refused <= 1'b1;
      end else if (status_write && req_wdata[5]) begin
        enable_refused <= 1'b0;
      end

      if (table_refused_now && req_write) begin
        table_refused <= 1'b1;
      end else if (status_write && req_wdata[6]) begin
        table_refused <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  logic table_start;

  assign table_start = req_valid & is_table & ~table_refused_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req    <= 1'b0;
      table_write  <= 1'b0;
      table_select <= 1'b0;
      table_addr   <= '0;
      table_wdata  <= '0;
    end else if (table_start) begin
      table_req    <= 1'b1;
      table_write  <= req_write;
      table_select <= req_addr[8];
      table_addr   <= req_addr[7:0];
      table_wdata  <= req_wdata;
    end else if (table_done) begin
      table_req <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------

  logic [7:0][31:0] channel_data;
  logic [31:0]      read_data;

  always_comb begin
    for (int ch = 0; ch < 8; ch++) begin
      case (register_index)
        REG_CH_CTRL     : channel_data[ch] = 32'(enable[ch]);
        REG_THRESHOLD   : channel_data[ch] = 32'(threshold[ch]);
        REG_HYSTERESIS  : channel_data[ch] = 32'(hysteresis[ch]);
        REG_BASE_SHIFT  : channel_data[ch] = 32'(base_shift[ch]);
        REG_PRETRIG     : channel_data[ch] = 32'(pretrig[ch]);
        REG_RETRIG      : channel_data[ch] = 32'(retrig[ch]);
        REG_MAX_LEN     : channel_data[ch] = 32'(max_len_m1[ch]);
        REG_GAIN        : channel_data[ch] = 32'(gain[ch]);
        REG_HOLDOFF     : channel_data[ch] = 32'(holdoff[ch]);
        REG_BASE_PRESET : channel_data[ch] = 32'(base_preset[ch]);
        REG_BASELINE    : channel_data[ch] = 32'(baseline[ch]);
        REG_LOST_COUNT  : channel_data[ch] = 32'(lost_count[ch]);
        default         : channel_data[ch] = 32'd0;
      endcase
    end
  end

  always_comb begin
    read_data = 32'd0;
    if (is_channel) begin
      read_data = channel_data[channel_index];
    end else begin
      case (req_addr)
        ADDR_CTRL        : read_data = {29'd0, adc_reset, dp_reset, run};
        ADDR_STATUS      : read_data = {25'd0, table_refused, enable_refused, bist_refused,
                                        bist_fail != 10'd0, bist_done, bist_busy, stale_table};
        ADDR_BIST_RESULT : read_data = {22'd0, bist_fail};
        ADDR_ID          : read_data = ID_VALUE;
        ADDR_TIMESTAMP   : read_data = timestamp;
        default          : read_data = 32'd0;
      endcase
    end
  end

  // Writes answer with zero data because the ring returns the written word
  // from its own holding register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_valid <= 1'b0;
      if (req_valid && !table_start) begin
        resp_valid <= 1'b1;
        resp_rdata <= req_write ? 32'd0 : read_data;
      end else if (table_req && table_done) begin
        resp_valid <= 1'b1;
        resp_rdata <= table_write ? 32'd0 : table_rdata;
      end
    end
  end

  assign active = resp_valid | table_req | bist_start;

endmodule
