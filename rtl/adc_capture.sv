// ----------------------------------------------------------------------------
// adc_capture.sv  DDR capture and sample assembly of both ADCs
// ----------------------------------------------------------------------------

module adc_capture
  import askim_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [47:0]          adc_pins,
  output logic                 word_valid,
  output logic [WORD_BITS-1:0] word
);

  // ------------------------------------------------------------ pin capture
  logic [47:0] high_half;
  logic [47:0] low_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= '0;
    end else begin
      high_half <= adc_pins;
    end
  end

  // These falling-edge registers head their scan chains
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
    end else begin
      low_half <= adc_pins;
    end
  end

  // ------------------------------------------------------------ sample assembly
  logic [WORD_BITS-1:0] assembled;

  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      assembled[12*n +: 12] = {high_half[6*n +: 6], low_half[6*n +: 6]};
    end
  end

  // Two edges after reset release the word register holds the first full sample
  logic filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled     <= 1'b0;
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      filled     <= 1'b1;
      word_valid <= filled;
      word       <= assembled;
    end
  end

endmodule
