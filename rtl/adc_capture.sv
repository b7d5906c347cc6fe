// ----------------------------------------------------------------------------
// adc_capture.sv  DDR capture and sample assembly of both ADCs
// ----------------------------------------------------------------------------

module adc_capture
  import askim_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 chip_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 frame_seen,
  input  logic [CHANNELS-1:0]  chan_on,
  input  logic [47:0]          adc_pins,
  output logic                 word_valid,
  output logic [WORD_BITS-1:0] word
);

  // ------------------------------------------------------------ lane state
  // A channel's lanes run while it is active or while a ring frame is in
  // progress. chan_on changes only at a ring write, inside a frame, so it is
  // taken at the edge after the frame flag has fallen here. The second
  // delayed flag keeps every lane open for one edge past that load.
  logic                frame_flag;
  logic [1:0]          frame_delay;
  logic                frame_end;
  logic                state_clk;
  logic [CHANNELS-1:0] chan_seen;
  logic                lanes_all;
  logic [CHANNELS-1:0] lane_open;

  sync_cell u_frame_sync (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     (frame_seen),
    .q     (frame_flag)
  );

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      frame_delay <= '0;
    end else begin
      frame_delay <= {frame_delay[0], frame_flag};
    end
  end

  assign frame_end = frame_delay[0] & ~frame_flag;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      chan_seen <= '0;
    end else begin
      chan_seen <= chan_on;
    end
  end

  assign lanes_all = frame_flag | (|frame_delay) | test_mode;
  assign lane_open = chan_seen | {CHANNELS{lanes_all}};

  // ------------------------------------------------------------ pin gates
  // A closed channel's pins read 0 right behind their pads, so its compare
  // logic, pin registers, word lane and FIFO lanes settle and stop.
  logic [47:0] pins;

  for (genvar b = 0; b < 48; b++) begin : g_pin_gate
    pin_gate u_gate (
      .pin   (adc_pins[b]),
      .open  (lane_open[b / 6]),
      .gated (pins[b])
    );
  end

  // ------------------------------------------------------------ pin capture
  logic [47:0] high_halves;
  logic [47:0] low_halves;
  logic        clk_n;

  assign clk_n = ~clk;

  // Each half of a channel loads only when its source differs from the value
  // held. The enables come straight from the pins, which hold for only about
  // 2 ns around the edge that closes the gate latch, so keep each compare a
  // bare XOR and OR.
  for (genvar n = 0; n < CHANNELS; n++) begin : g_pins
    logic       low_clk;
    logic       high_clk;
    logic [5:0] low_half;
    logic [5:0] high_half;
    logic [5:0] high_source;

    // In a scan capture the tester may change the pins 1 ns after the rising
    // edge, which reaches these registers through the core clock 3 ns later.
    // In test mode they are therefore loaded from the falling-edge half, through
    // mux cells that case analysis can cut, so that hold repair leaves the
    // functional pin paths alone.
    for (genvar b = 0; b < 6; b++) begin : g_source
      test_mux u_mux (
        .data0    (pins[6*n + b]),
        .data1    (low_half[b]),
        .sel      (test_mode),
        .data_out (high_source[b])
      );
    end

    clock_gate u_low_gate (
      .clk         (clk_n),
      .enable      (pins[6*n +: 6] != low_half),
      .test_enable (scan_en),
      .gclk        (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_source != high_half),
      .test_enable (scan_en),
      .gclk        (high_clk)
    );

    // These falling-edge registers head their scan chains
    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_half <= '0;
      end else begin
        low_half <= pins[6*n +: 6];
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_half <= '0;
      end else begin
        high_half <= high_source;
      end
    end

    assign low_halves[6*n +: 6]  = low_half;
    assign high_halves[6*n +: 6] = high_half;
  end

  // ------------------------------------------------------------ sample assembly
  logic [WORD_BITS-1:0] assembled;

  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      assembled[12*n +: 12] = {high_halves[6*n +: 6], low_halves[6*n +: 6]};
    end
  end

  // Two edges after reset release the word register holds the first full sample
  logic filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled     <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      filled     <= 1'b1;
      word_valid <= filled;
    end
  end

  // ------------------------------------------------------------ word lanes
  // Each channel lane of the word loads only when its sample differs from the
  // one held
  logic [CHANNELS-1:0] lane_moves;

  for (genvar n = 0; n < CHANNELS; n++) begin : g_lane
    logic        lane_clk;
    logic [11:0] value;

    assign lane_moves[n] = assembled[12*n +: 12] != value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_moves[n]),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= assembled[12*n +: 12];
      end
    end

    assign word[12*n +: 12] = value;
  end

endmodule
