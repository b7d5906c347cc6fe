// ----------------------------------------------------------------------------
// clock_ctrl.sv  Test clock muxes and unit clock gates
// ----------------------------------------------------------------------------

module clock_ctrl (
  input  logic       clk_core,
  input  logic       adc_dclk,
  input  logic       ring_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] chan_wake,
  input  logic       pipe_wake,
  input  logic       buffer_wake,
  input  logic       bist_wake,
  input  logic       config_wake,
  output logic       adc_clk,
  output logic       ring_clock,
  output logic [7:0] clk_chan,
  output logic       clk_pipe,
  output logic       clk_buffer,
  output logic       clk_bist,
  output logic       clk_config
);

  // ---------------------------------------------------------------------------
  // Test clock muxes
  // ---------------------------------------------------------------------------

  logic adc_test_clk;
  logic ring_test_clk;

  // Core clock to the test inputs in test mode only
  clock_gate u_adc_test_gate (
    .clk         (clk_core),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gclk        (adc_test_clk)
  );

  clock_gate u_ring_test_gate (
    .clk         (clk_core),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gclk        (ring_test_clk)
  );

  clock_mux u_adc_mux (
    .clk0    (adc_dclk),
    .clk1    (adc_test_clk),
    .sel     (test_mode),
    .clk_out (adc_clk)
  );

  clock_mux u_ring_mux (
    .clk0    (ring_clk),
    .clk1    (ring_test_clk),
    .sel     (test_mode),
    .clk_out (ring_clock)
  );

  // ---------------------------------------------------------------------------
  // Unit clock gates
  // ---------------------------------------------------------------------------

  // One gate per channel, so that a disabled or settled channel stops at the root of its own tree
  for (genvar ch = 0; ch < 8; ch++) begin : g_chan_gate
    clock_gate u_chan_gate (
      .clk         (clk_core),
      .enable      (chan_wake[ch]),
      .test_enable (scan_en),
      .gclk        (clk_chan[ch])
    );
  end

  clock_gate u_pipe_gate (
    .clk         (clk_core),
    .enable      (pipe_wake),
    .test_enable (scan_en),
    .gclk        (clk_pipe)
  );

  clock_gate u_buffer_gate (
    .clk         (clk_core),
    .enable      (buffer_wake),
    .test_enable (scan_en),
    .gclk        (clk_buffer)
  );

  clock_gate u_bist_gate (
    .clk         (clk_core),
    .enable      (bist_wake),
    .test_enable (scan_en),
    .gclk        (clk_bist)
  );

  clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_wake),
    .test_enable (scan_en),
    .gclk        (clk_config)
  );

endmodule
