// ----------------------------------------------------------------------------
// test_mux.sv  Static test-mode data multiplexer
// ----------------------------------------------------------------------------

module test_mux (
  input  logic data0,
  input  logic data1,
  input  logic sel,
  output logic data_out
);

  sg13g2_mux2_1 u_cell (
    .A0 (data0),
    .A1 (data1),
    .S  (sel),
    .X  (data_out)
  );

endmodule
