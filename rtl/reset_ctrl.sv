// ----------------------------------------------------------------------------
// reset_ctrl.sv  Reset synchronizers for every clock domain
// ----------------------------------------------------------------------------

module reset_ctrl (
  input  logic rst_n,
  input  logic test_mode,
  input  logic clk_core,
  input  logic adc_clk,
  input  logic ring_clock,
  input  logic dp_reset,
  input  logic adc_reset,
  input  logic bist_busy,
  output logic core_rst_n,
  output logic dp_rst_n,
  output logic adc_rst_n,
  output logic adc_chip_rst_n,
  output logic ring_rst_n
);

  // ---------------------------------------------------------------------------
  // Chip reset
  // ---------------------------------------------------------------------------

  reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The ADC lane state must outlast the ADC soft reset
  reset_sync u_adc_chip_sync (
    .clk       (adc_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_chip_rst_n)
  );

  reset_sync u_ring_sync (
    .clk       (ring_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Datapath reset
  // ---------------------------------------------------------------------------

  logic datapath_hold;
  logic datapath_request_n;

  // The two soft sources are merged in one flop so that the asynchronous
  // reset below is driven glitch-free. Test mode masks it, because the flop
  // carries scan data while shifting.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_hold <= 1'b1;
    end else begin
      datapath_hold <= dp_reset | bist_busy;
    end
  end

  assign datapath_request_n = core_rst_n & ~(datapath_hold & ~test_mode);

  reset_sync u_datapath_sync (
    .clk       (clk_core),
    .rst_n     (datapath_request_n),
    .test_mode (test_mode),
    .rst_n_out (dp_rst_n)
  );

  // ---------------------------------------------------------------------------
  // ADC reset
  // ---------------------------------------------------------------------------

  logic adc_request_n;

  // adc_reset comes from a core-domain register. Its assertion is
  // asynchronous to adc_clk, and only the release is synchronized.
  assign adc_request_n = rst_n & ~(adc_reset & ~test_mode);

  reset_sync u_adc_sync (
    .clk       (adc_clk),
    .rst_n     (adc_request_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

endmodule
