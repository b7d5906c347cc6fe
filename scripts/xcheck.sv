// ----------------------------------------------------------------------------
// xcheck.sv  Unknown values at the chip's control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_sram_probe (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren,
  input wire bist_en,
  input wire bist_men
);

  int unknown;

  initial unknown = 0;

  always @(negedge xcheck_tb.clk_core) begin
    if (xcheck_tb.armed && $isunknown({clk, men, wen, ren, bist_en, bist_men})) begin
      unknown++;
      if (unknown <= 5)
        $display("XCHECK unknown %0.3f %m A_CLK %b A_MEN %b A_WEN %b A_REN %b A_BIST_EN %b A_BIST_MEN %b",
                 $realtime, clk, men, wen, ren, bist_en, bist_men);
    end
  end

  final
    $display("XCHECK sram %m unknown %0d", unknown);

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist xcheck_sram_probe xcheck_probe (
  .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist xcheck_sram_probe xcheck_probe (
  .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));

module xcheck_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam real ADC_PERIOD  = 20.0;
  localparam real RING_PERIOD = 100.0;

  localparam bit [14:0] ADDR_CTRL      = 15'h0000;
  localparam bit [14:0] ADDR_STATUS    = 15'h0001;
  localparam bit [14:0] ADDR_BIST_CTRL = 15'h0002;
  localparam bit [14:0] ADDR_ID        = 15'h0004;
  localparam bit [14:0] ADDR_CHANNEL   = 15'h0100;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        clk_core;
  logic        rst_n;
  logic        adc_dclk;
  logic [5:0]  adc_data [8];
  wire  [15:0] evt_data;
  wire         evt_clk;
  logic        evt_hold;
  logic        ring_clk;
  logic        ring_din;
  logic        ring_load;
  wire         ring_dout;
  logic        test_mode;
  logic        scan_en;

  askim_chip dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .adc_dclk  (adc_dclk),
    .adc_data0 (adc_data[0]),
    .adc_data1 (adc_data[1]),
    .adc_data2 (adc_data[2]),
    .adc_data3 (adc_data[3]),
    .adc_data4 (adc_data[4]),
    .adc_data5 (adc_data[5]),
    .adc_data6 (adc_data[6]),
    .adc_data7 (adc_data[7]),
    .evt_data  (evt_data),
    .evt_clk   (evt_clk),
    .evt_hold  (evt_hold),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .ring_load (ring_load),
    .ring_dout (ring_dout),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // ==========================================================================
  // Clocks and ADC samples
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    adc_dclk = 1'b0;
    #(3.1);
    forever #(ADC_PERIOD / 2.0) adc_dclk = ~adc_dclk;
  end

  initial begin
    ring_clk = 1'b0;
    #(11.7);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Baseline near 200 codes with a pulse every 96 samples on every channel,
  // high half around the rising edge and low half around the falling edge
  int        sample_index;
  bit [11:0] sample [8];

  function automatic bit [11:0] sample_value(int channel, int index);
    int age;
    age = (index + 13 * channel) % 96;
    if (age < 2)
      return 12'd200 + 12'(age * 400);
    return 12'd200 + 12'(800 * 3 / (age + 1));
  endfunction

  initial begin
    sample_index = 0;
    foreach (adc_data[channel])
      adc_data[channel] = '0;
    forever begin
      @(negedge adc_dclk);
      #(ADC_PERIOD / 4.0);
      sample_index++;
      foreach (sample[channel]) begin
        sample[channel] = sample_value(channel, sample_index);
        adc_data[channel] = sample[channel][11:6];
      end
      @(posedge adc_dclk);
      #(ADC_PERIOD / 4.0);
      foreach (sample[channel])
        adc_data[channel] = sample[channel][5:0];
    end
  end

  // ==========================================================================
  // Checks at the pads
  // ==========================================================================

  bit armed;
  int unknown;
  int words;
  int failures;

  always @(negedge clk_core) begin
    if (armed && $isunknown({evt_data, evt_clk, ring_dout})) begin
      unknown++;
      if (unknown <= 5)
        $display("XCHECK unknown %0.3f pads evt_data %b evt_clk %b ring_dout %b",
                 $realtime, evt_data, evt_clk, ring_dout);
    end
  end

  always @(posedge evt_clk)
    if (armed && evt_data !== 16'h0000 && !$isunknown(evt_data))
      words++;

  // ==========================================================================
  // Register ring
  // ==========================================================================

  bit [47:0] echo;

  // The answer to a frame leaves ring_dout while the next frame shifts in.
  // With +inject_x the data field of one frame is unknown.
  task automatic ring_frame(bit write, bit [14:0] addr, bit [31:0] data, bit unknown_data = 1'b0);
    bit [47:0] frame;
    frame = {write, addr, data};
    for (int m = 0; m < 48; m++) begin
      @(negedge ring_clk);
      echo[47 - m] = ring_dout;
      ring_load = 1'b0;
      ring_din  = (unknown_data && m >= 16) ? 1'bx : frame[47 - m];
    end
    @(negedge ring_clk);
    ring_load = 1'b1;
    ring_din  = 1'b0;
    repeat (8)
      @(posedge ring_clk);
  endtask

  task automatic ring_read(bit [14:0] addr, output bit [31:0] data);
    ring_frame(1'b0, addr, 32'h0);
    ring_frame(1'b0, ADDR_ID, 32'h0);
    data = echo[31:0];
  endtask

  function automatic void fail(string message);
    failures++;
    $display("XCHECK fail %0.3f %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit [31:0] data;
    bit        inject;
    int        revision;

    // The ID register's revision field, 1 unless +revision=N gives another
    inject    = $test$plusargs("inject_x");
    if (!$value$plusargs("revision=%d", revision))
      revision = 1;
    armed     = 1'b0;
    unknown   = 0;
    words     = 0;
    failures  = 0;
    rst_n     = 1'b0;
    evt_hold  = 1'b0;
    ring_din  = 1'b0;
    ring_load = 1'b1;
    test_mode = 1'b0;
    scan_en   = 1'b0;

    // reset of 300 ns with every clock running, released at a ring_clk
    // falling edge
    #(300.0);
    @(negedge ring_clk);
    rst_n = 1'b1;
    armed = 1'b1;
    $display("XCHECK armed %0.3f", $realtime);
    repeat (2)
      @(posedge ring_clk);

    ring_read(ADDR_ID, data);
    if (data[31:16] != 16'h4153 || data[15:8] != revision[7:0] || data[7:0] < 1 || data[7:0] > 3)
      fail($sformatf("ID read %h", data));

    // BIST in datapath reset, so every SRAM sees A_BIST_EN rise and fall
    ring_frame(1'b1, ADDR_CTRL, 32'h2);
    ring_frame(1'b1, ADDR_BIST_CTRL, 32'h1);
    #(25000.0);
    ring_read(ADDR_STATUS, data);
    if (data[3:1] != 3'b010)
      fail($sformatf("STATUS after BIST %h", data));

    // two channels running on zero tables
    ring_frame(1'b1, ADDR_STATUS, 32'h1);
    ring_frame(1'b1, ADDR_CTRL, 32'h1);
    ring_frame(1'b1, ADDR_CHANNEL, 32'h1);
    ring_frame(1'b1, ADDR_CHANNEL + 15'd16, 32'h1, inject);
    #(15000.0);
    ring_read(ADDR_CTRL, data);
    if (data != 32'h1 && !inject)
      fail($sformatf("CTRL read %h", data));

    if (words == 0)
      fail("no event word at the port");
    $display("XCHECK end %0.3f words %0d unknown %0d failures %0d", $realtime, words, unknown, failures);
    $finish;
  end

  initial begin
    #(200000.0);
    fail("watchdog");
    $finish;
  end

endmodule
