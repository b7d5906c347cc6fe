// ----------------------------------------------------------------------------
// adc_noise.sv  Seeded noise on the chip's ADC inputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module adc_noise #(
  parameter int CHANNELS = 8
) (
  input bit [11:0] code [CHANNELS],
  input int        index,
  input longint    events,
  input var real   period,
  input logic      dclk
);

  int unsigned amplitude;
  int unsigned seed;
  bit          active;
  int unsigned state [CHANNELS];
  int          offset;
  int          value;
  bit [11:0]   noisy [CHANNELS];
  logic [5:0]  drive [CHANNELS];
  longint      samples;
  longint      changed;
  int          lowest;
  int          highest;

  // ==========================================================================
  // Set-up
  // ==========================================================================

  function automatic int unsigned next_random(int ch);
    state[ch] ^= state[ch] << 13;
    state[ch] ^= state[ch] >> 17;
    state[ch] ^= state[ch] << 5;
    return state[ch];
  endfunction

  initial begin
    active  = $value$plusargs("adc_noise=%d", amplitude);
    samples = 0;
    changed = 0;
    lowest  = 0;
    highest = 0;
    if (!$value$plusargs("adc_noise_seed=%d", seed))
      seed = 1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      state[ch] = 32'h2545f491 * (seed + 1) + 32'h9e3779b9 * (ch + 1);
      if (state[ch] == 0)
        state[ch] = 1;
      drive[ch] = '0;
    end
    if (active)
      $display("ADC NOISE on: uniform -%0d to +%0d codes a sample, seed %0d", amplitude, amplitude, seed);
  end

  // ==========================================================================
  // Noisy codes
  // ==========================================================================

  // The testbench draws a sample at a quarter period after the falling edge
  // and shows its high half up to a quarter period after the rising edge,
  // then its low half. The forced halves keep that timing.
  always @(index) begin
    if (active) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        offset = int'(next_random(ch) % (2 * amplitude + 1)) - int'(amplitude);
        value  = int'(code[ch]) + offset;
        if (value < 0)
          value = 0;
        if (value > 4095)
          value = 4095;
        noisy[ch] = 12'(value);
        drive[ch] = noisy[ch][11:6];
        changed  += (noisy[ch] != code[ch]);
        lowest    = (offset < lowest) ? offset : lowest;
        highest   = (offset > highest) ? offset : highest;
      end
      if (samples == 0)
        force_pins();
      samples++;
    end
  end

  always @(posedge dclk) begin
    if (active && samples > 0) begin
      #(period / 4.0);
      for (int ch = 0; ch < CHANNELS; ch++)
        drive[ch] = noisy[ch][5:0];
    end
  end

  // Only the chip's pins are forced. The testbench keeps its own noiseless
  // codes, so its model and checker see none of the noise.
  task automatic force_pins();
    force askim_tb.dut.adc_data0 = drive[0];
    force askim_tb.dut.adc_data1 = drive[1];
    force askim_tb.dut.adc_data2 = drive[2];
    force askim_tb.dut.adc_data3 = drive[3];
    force askim_tb.dut.adc_data4 = drive[4];
    force askim_tb.dut.adc_data5 = drive[5];
    force askim_tb.dut.adc_data6 = drive[6];
    force askim_tb.dut.adc_data7 = drive[7];
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    if (active)
      $display("ADC NOISE off: %0d samples a channel, %0d codes changed, offsets %0d to %0d, %0d events out",
               samples, changed, lowest, highest, events);
  end

endmodule

// The port connections of a bind are resolved in the testbench, the only
// scope in which its class statics can be named.
bind askim_tb adc_noise adc_noise (
  .code   (bench::sample),
  .index  (bench::adc_index),
  .events (bench::events_received),
  .period (adc_period),
  .dclk   (adc_dclk)
);
