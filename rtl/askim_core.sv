// ----------------------------------------------------------------------------
// askim_core.sv  Core of Askim-DPP without pads
// ----------------------------------------------------------------------------

module askim_core
  import askim_pkg::*;
#(
  parameter int TAIL_DEPTH = 1
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        adc_dclk,
  input  logic [47:0] adc_data,
  output logic [15:0] evt_data,
  output logic        evt_clk,
  input  logic        evt_hold,
  input  logic        ring_clk,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic adc_clk;
  logic ring_clock;
  logic [7:0] clk_chan;
  logic clk_pipe;
  logic clk_buffer;
  logic clk_bist;
  logic clk_config;

  logic core_rst_n;
  logic dp_rst_n;
  logic adc_rst_n;
  logic adc_chip_rst_n;
  logic ring_rst_n;

  logic [7:0] chan_wake;
  logic pipe_wake;
  logic buffer_wake;
  logic bist_wake;
  logic config_wake;

  // ---------------------------------------------------------------------------
  // Unit interconnect
  // ---------------------------------------------------------------------------

  logic             word_valid;
  logic [95:0]      word;

  logic [7:0]       sample_valid;
  logic [95:0]      sample_word;
  logic             sample_mark;
  logic [31:0]      timestamp;
  logic [31:0]      step_timestamp;
  logic [7:0]       sample_taken;

  chan_cfg_t [7:0]  chan_cfg;
  logic             run;
  logic             dp_reset;
  logic             adc_reset;
  logic [7:0][15:0] gain;

  logic [7:0]        queue_valid;
  chan_event_t [7:0] queue_head;
  logic [7:0]        grant;
  logic [7:0]        chan_lost;
  logic [7:0][19:0]  baseline;
  logic [7:0]        chan_active;

  logic              issue_valid;
  logic [2:0]        issue_channel;
  chan_event_t       issue_event;
  logic [7:0]        retire;

  logic              out_valid;
  logic [63:0]       out_event;
  logic              pipe_active;

  logic [7:0]        nonempty;
  logic              rd_req;
  logic [2:0]        rd_channel;
  logic              rd_valid;
  logic [63:0]       rd_data;
  logic [7:0]        buffer_lost;
  logic              buffer_active;
  logic              output_active;

  logic              req_valid;
  logic              req_write;
  logic [14:0]       req_addr;
  logic [31:0]       req_wdata;
  logic              resp_valid;
  logic [31:0]       resp_rdata;
  logic              frame_seen;
  logic              config_active;
  logic              settings_write;

  logic              table_req;
  logic              table_write;
  logic              table_select;
  logic [7:0]        table_addr;
  logic [31:0]       table_wdata;
  logic              table_done;
  logic [31:0]       table_rdata;

  logic              bist_start;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_en;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [7:0]        bist_addr;
  logic              bist_din;
  logic              bist_expect;
  logic              bist_clear;
  logic              bist_active;
  logic [1:0]        table_bist_fail;
  logic [7:0]        buffer_bist_fail;

  // ---------------------------------------------------------------------------
  // Unit clock wake-up
  // ---------------------------------------------------------------------------

  assign chan_wake   = chan_active;
  assign pipe_wake   = issue_valid | pipe_active | table_req | bist_busy;
  assign buffer_wake = out_valid | output_active | buffer_active | bist_busy;
  assign bist_wake   = bist_active | bist_start;
  assign config_wake = req_valid | (chan_lost != 8'd0) | (buffer_lost != 8'd0) | config_active;

  clock_ctrl u_clock_ctrl (
    .clk_core    (clk_core),
    .adc_dclk    (adc_dclk),
    .ring_clk    (ring_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .chan_wake   (chan_wake),
    .pipe_wake   (pipe_wake),
    .buffer_wake (buffer_wake),
    .bist_wake   (bist_wake),
    .config_wake (config_wake),
    .adc_clk     (adc_clk),
    .ring_clock  (ring_clock),
    .clk_chan    (clk_chan),
    .clk_pipe    (clk_pipe),
    .clk_buffer  (clk_buffer),
    .clk_bist    (clk_bist),
    .clk_config  (clk_config)
  );

  reset_ctrl u_reset_ctrl (
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clk_core   (clk_core),
    .adc_clk    (adc_clk),
    .ring_clock (ring_clock),
    .dp_reset   (dp_reset),
    .adc_reset  (adc_reset),
    .bist_busy  (bist_busy),
    .core_rst_n (core_rst_n),
    .dp_rst_n   (dp_rst_n),
    .adc_rst_n      (adc_rst_n),
    .adc_chip_rst_n (adc_chip_rst_n),
    .ring_rst_n     (ring_rst_n)
  );

  // ---------------------------------------------------------------------------
  // ADC capture and sample FIFO
  // ---------------------------------------------------------------------------

  // A channel's ADC lanes and read port run while it is active. The ADC side
  // also runs during every ring frame, and the read port from the cycle
  // before a request can make a channel active.
  logic [7:0] chan_on;
  logic [7:0] read_open;

  for (genvar ch = 0; ch < 8; ch++) begin : g_lane_state
    assign chan_on[ch]   = run & chan_cfg[ch].enable;
    assign read_open[ch] = chan_on[ch] | req_valid;
  end

  adc_capture u_adc_capture (
    .clk        (adc_clk),
    .rst_n      (adc_rst_n),
    .chip_rst_n (adc_chip_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .frame_seen (frame_seen),
    .chan_on    (chan_on),
    .adc_pins   (adc_data),
    .word_valid (word_valid),
    .word       (word)
  );

  sample_fifo u_sample_fifo (
    .wr_clk            (adc_clk),
    .wr_rst_n          (adc_rst_n),
    .wr_valid          (word_valid),
    .wr_data           (word),
    .rd_clk            (clk_core),
    .rd_rst_n          (dp_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rd_open           (read_open),
    .rd_valid          (sample_valid),
    .rd_data           (sample_word),
    .rd_mark           (sample_mark),
    .rd_timestamp      (timestamp),
    .rd_step_timestamp (step_timestamp),
    .rd_step_valid     (sample_taken)
  );

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  for (genvar ch = 0; ch < 8; ch++) begin : g_channel
    channel u_channel (
      .clk            (clk_chan[ch]),
      .rst_n          (dp_rst_n),
      .scan_en        (scan_en),
      .cfg            (chan_cfg[ch]),
      .run            (run),
      .sample_valid   (sample_valid[ch]),
      .sample_taken   (sample_taken[ch]),
      .sample         (sample_word[12*ch +: 12]),
      .mark           (sample_mark),
      .settings_write (settings_write),
      .timestamp      (step_timestamp),
      .queue_valid    (queue_valid[ch]),
      .queue_head     (queue_head[ch]),
      .grant          (grant[ch]),
      .lost           (chan_lost[ch]),
      .baseline       (baseline[ch]),
      .active         (chan_active[ch])
    );

    assign gain[ch] = chan_cfg[ch].gain;
  end

  // ---------------------------------------------------------------------------
  // Event arbiter and pipeline
  // ---------------------------------------------------------------------------

  event_arbiter #(
    .TAIL_DEPTH (TAIL_DEPTH)
  ) u_arbiter (
    .clk           (clk_core),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .queue_valid   (queue_valid),
    .queue_head    (queue_head),
    .grant         (grant),
    .issue_valid   (issue_valid),
    .issue_channel (issue_channel),
    .issue_event   (issue_event),
    .retire        (retire),
    .table_hold    (table_req),
    .busy          ()
  );

  event_pipeline #(
    .TAIL_DEPTH (TAIL_DEPTH)
  ) u_pipeline (
    .clk           (clk_pipe),
    .core_rst_n    (core_rst_n),
    .dp_rst_n      (dp_rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_channel (issue_channel),
    .issue_event   (issue_event),
    .gain          (gain),
    .retire        (retire),
    .out_valid     (out_valid),
    .out_event     (out_event),
    .table_req     (table_req),
    .table_write   (table_write),
    .table_select  (table_select),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (table_bist_fail),
    .active        (pipe_active)
  );

  // ---------------------------------------------------------------------------
  // Event buffers and output port
  // ---------------------------------------------------------------------------

  buffer_ctrl u_buffer_ctrl (
    .clk         (clk_buffer),
    .core_rst_n  (core_rst_n),
    .dp_rst_n    (dp_rst_n),
    .scan_en     (scan_en),
    .wr_valid    (out_valid),
    .wr_event    (out_event),
    .nonempty    (nonempty),
    .rd_req      (rd_req),
    .rd_channel  (rd_channel),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .drop        (buffer_lost),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (buffer_bist_fail),
    .active      (buffer_active)
  );

  // The output unit takes the datapath reset as a level and applies it at the
  // end of the event in progress, so it runs on the chip reset itself.
  output_unit u_output_unit (
    .clk        (clk_core),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .dp_reset   (~dp_rst_n),
    .evt_hold   (evt_hold),
    .nonempty   (nonempty),
    .rd_req     (rd_req),
    .rd_channel (rd_channel),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .evt_data   (evt_data),
    .evt_clk    (evt_clk),
    .active     (output_active)
  );

  // ---------------------------------------------------------------------------
  // Register ring and configuration
  // ---------------------------------------------------------------------------

  assign settings_write = req_valid & req_write;

  ring_if u_ring_if (
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_rst_n),
    .ring_din   (ring_din),
    .ring_load  (ring_load),
    .ring_dout  (ring_dout),
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_valid (resp_valid),
    .resp_rdata (resp_rdata),
    .frame_seen (frame_seen)
  );

  config_regs #(
    .TAIL_DEPTH (TAIL_DEPTH)
  ) u_config_regs (
    .clk          (clk_config),
    .rst_n        (core_rst_n),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .resp_valid   (resp_valid),
    .resp_rdata   (resp_rdata),
    .chan_cfg     (chan_cfg),
    .run          (run),
    .dp_reset     (dp_reset),
    .adc_reset    (adc_reset),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    ({table_bist_fail, buffer_bist_fail}),
    .baseline     (baseline),
    .chan_lost    (chan_lost),
    .buffer_lost  (buffer_lost),
    .timestamp    (timestamp),
    .table_req    (table_req),
    .table_write  (table_write),
    .table_select (table_select),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_done   (table_done),
    .table_rdata  (table_rdata),
    .active       (config_active)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  mbist u_mbist (
    .clk         (clk_bist),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .active      (bist_active)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chain outputs replace this tie once the chains are stitched after
  // placement.
  assign scan_out = 16'd0;

endmodule
