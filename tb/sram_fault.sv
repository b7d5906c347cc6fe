// ----------------------------------------------------------------------------
// sram_fault.sv  Stuck-at cells bound into the SRAM macros
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// Faulty reads at the macro pins
// ============================================================================

// A read of the faulty word shows the stuck bit until the next read. A
// write-through returns the written word, as the macro does, so the cell
// itself is faulty and not the output.
module sram_fault_site (
  input wire       clk,
  input wire       men,
  input wire       wen,
  input wire       ren,
  input wire [7:0] addr,
  input wire       bist_clk,
  input wire       bist_en,
  input wire       bist_men,
  input wire       bist_wen,
  input wire       bist_ren,
  input wire [7:0] bist_addr,
  output int       number,
  output logic     hit
);

  logic stuck;

  wire       access_clk = bist_en ? bist_clk : clk;
  wire       enable     = bist_en ? bist_men : men;
  wire       write      = bist_en ? bist_wen : wen;
  wire       read       = bist_en ? bist_ren : ren;
  wire [7:0] address    = bist_en ? bist_addr : addr;

  initial begin
    stuck  = 1'b0;
    number = sram_fault_pkg::enroll($sformatf("%m"));
  end

  assign hit = stuck && number >= 0 && sram_fault_pkg::armed[number];

  always @(posedge access_clk) begin
    if (number < 0 || !sram_fault_pkg::armed[number]) begin
      stuck <= 1'b0;
    end else if (enable === 1'b1 && read === 1'b1) begin
      stuck <= write !== 1'b1 && address == 8'(sram_fault_pkg::address[number]);
      if (write !== 1'b1 && address == 8'(sram_fault_pkg::address[number])) begin
        if (sram_fault_pkg::reads[number] == 0)
          $display("%12.3f ns  fault site %m: A_DOUT[%0d] stuck at %0d on reads of word %0d", $realtime,
                   sram_fault_pkg::index[number], sram_fault_pkg::value[number], sram_fault_pkg::address[number]);
        sram_fault_pkg::reads[number]++;
      end
    end
  end

endmodule

// ============================================================================
// Force on each macro type
// ============================================================================

// The macro is named by its module, which finds the enclosing instance, so
// the same bench forces the same pin in RTL and in a flat netlist. A pin is
// released only where this module forced it, to leave other forces alone.
module sram_fault_wide (
  input wire       clk,
  input wire       men,
  input wire       wen,
  input wire       ren,
  input wire [7:0] addr,
  input wire       bist_clk,
  input wire       bist_en,
  input wire       bist_men,
  input wire       bist_wen,
  input wire       bist_ren,
  input wire [7:0] bist_addr
);

  int   number;
  logic hit;

  sram_fault_site site (.*);

  for (genvar b = 0; b < 64; b++) begin : g_bit
    logic held = 1'b0;

    always @(posedge hit or negedge hit)
      if (hit && sram_fault_pkg::index[number] == b) begin
        if (sram_fault_pkg::value[number])
          force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b] = 1'b1;
        else
          force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b] = 1'b0;
        held = 1'b1;
      end else if (held) begin
        release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b];
        held = 1'b0;
      end
  end

endmodule

module sram_fault_narrow (
  input wire       clk,
  input wire       men,
  input wire       wen,
  input wire       ren,
  input wire [7:0] addr,
  input wire       bist_clk,
  input wire       bist_en,
  input wire       bist_men,
  input wire       bist_wen,
  input wire       bist_ren,
  input wire [7:0] bist_addr
);

  int   number;
  logic hit;

  sram_fault_site site (.*);

  for (genvar b = 0; b < 32; b++) begin : g_bit
    logic held = 1'b0;

    always @(posedge hit or negedge hit)
      if (hit && sram_fault_pkg::index[number] == b) begin
        if (sram_fault_pkg::value[number])
          force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[b] = 1'b1;
        else
          force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[b] = 1'b0;
        held = 1'b1;
      end else if (held) begin
        release RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[b];
        held = 1'b0;
      end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_fault_wide fault (
  .clk       (A_CLK),
  .men       (A_MEN),
  .wen       (A_WEN),
  .ren       (A_REN),
  .addr      (A_ADDR),
  .bist_clk  (A_BIST_CLK),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_fault_narrow fault (
  .clk       (A_CLK),
  .men       (A_MEN),
  .wen       (A_WEN),
  .ren       (A_REN),
  .addr      (A_ADDR),
  .bist_clk  (A_BIST_CLK),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR)
);
