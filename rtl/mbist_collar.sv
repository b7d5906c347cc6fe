// ----------------------------------------------------------------------------
// mbist_collar.sv  BIST port registers and read compare per SRAM
// ----------------------------------------------------------------------------

module mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_din,
  input  logic             bist_expect,
  input  logic             bist_clear,
  input  logic [WIDTH-1:0] read_data,
  output logic             sram_bist_en,
  output logic             sram_bist_men,
  output logic             sram_bist_wen,
  output logic             sram_bist_ren,
  output logic [7:0]       sram_bist_addr,
  output logic             sram_bist_din,
  output logic             fail
);

  logic       clear;
  logic [2:0] read_delay;
  logic [2:0] expect_delay;
  logic       mismatch;

  // ------------------------------------------------------------------------
  // Broadcast registers at the macro
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en   <= 1'b0;
      sram_bist_men  <= 1'b0;
      sram_bist_wen  <= 1'b0;
      sram_bist_ren  <= 1'b0;
      sram_bist_addr <= '0;
      sram_bist_din  <= 1'b0;
      clear          <= 1'b0;
    end else begin
      sram_bist_en   <= bist_en;
      sram_bist_men  <= bist_men;
      sram_bist_wen  <= bist_wen;
      sram_bist_ren  <= bist_ren;
      sram_bist_addr <= bist_addr;
      sram_bist_din  <= bist_din;
      clear          <= bist_clear;
    end
  end

  // ------------------------------------------------------------------------
  // Read tracking
  // ------------------------------------------------------------------------

  // Bit 0 is the read at the macro pins, bit 1 the read data at the macro
  // output and bit 2 the same data in the owner's read capture register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay   <= '0;
      expect_delay <= '0;
    end else begin
      read_delay   <= {read_delay[1:0], bist_en & bist_men & bist_ren};
      expect_delay <= {expect_delay[1:0], bist_expect};
    end
  end

  assign mismatch = read_data != {WIDTH{expect_delay[2]}};

  // ------------------------------------------------------------------------
  // Sticky fail
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (read_delay[2] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
