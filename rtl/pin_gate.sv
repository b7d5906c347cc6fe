// ----------------------------------------------------------------------------
// pin_gate.sv  Blocking gate behind an ADC data pad
// ----------------------------------------------------------------------------

module pin_gate (
  input  logic pin,
  input  logic open,
  output logic gated
);

  sg13g2_and2_1 u_cell (
    .A (pin),
    .B (open),
    .X (gated)
  );

endmodule
