// ----------------------------------------------------------------------------
// dpreset_probe.sv  Where the datapath reset reaches the output unit
// ----------------------------------------------------------------------------
//
// Bound into the bench for make dpreset_walk, on RTL only, since it reads the
// output unit's own signals. At each rise of the unit's reset request it
// counts the clk_core edges since the unit last started an event, two to a
// word, and prints the word of that event, or "between events" from the
// fourth word on. scripts/dpreset_walk.py compares it with the word that the
// bench reads at the event port.

`timescale 1ns/1ps

module dpreset_probe;

  longint edges;
  longint start_edge;

  initial begin
    edges      = 0;
    start_edge = -100;
  end

  // start_event is read ahead of the edge's register updates, so an event
  // that starts at this edge counts from it
  always @(posedge askim_tb.dut.u_core.u_output_unit.clk) begin
    edges++;
    if (askim_tb.dut.u_core.u_output_unit.start_event === 1'b1)
      start_edge = edges;
  end

  always @(posedge askim_tb.dut.u_core.u_output_unit.reset_request) begin
    longint words;
    words = (edges - start_edge) / 2;
    if (words < 4)
      $display("PROBE %0.3f ns datapath reset reaches the output unit on word %0d", $realtime, words);
    else
      $display("PROBE %0.3f ns datapath reset reaches the output unit between events", $realtime);
  end

endmodule

bind askim_tb dpreset_probe dpreset_probe ();
