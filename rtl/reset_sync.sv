// ----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan needs the reset under tester control, so test mode bypasses the flops
  clock_mux u_bypass (
    .clk0    (held),
    .clk1    (rst_n),
    .sel     (test_mode),
    .clk_out (rst_n_out)
  );

endmodule
