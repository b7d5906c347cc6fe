--- a/rtl/channel.sv
+++ b/rtl/channel.sv
@@ -108,15 +108,18 @@
   logic [19:0]        base_next;
   logic               base_moves;
   logic               base_update;
+  logic               trigger;
   logic               base_clk;
 
   assign base_error  = $signed({1'b0, in_sample, 8'h00}) - $signed({1'b0, base});
   assign base_step   = base_error >>> cfg.base_shift;
   assign base_next   = base + base_step[19:0];
   assign base_moves  = base_next != base;
-  assign base_update = base_load | (accept & holdoff_clear & base_moves);
+  assign base_update = base_load | (accept & holdoff_clear & base_moves & ~trigger);
 
-  // The gate holds the baseline, so the loop carries one mux after the adder.
+  // A triggering sample is left out, so that the baseline never takes the
+  // first sample of a pulse. The gate holds the baseline, so the loop carries
+  // one mux after the adder.
   // An update that would rewrite the same value leaves the gate shut.
   clock_gate u_gate_base (
     .clk         (clk),
@@ -156,7 +159,6 @@
   logic       blocked;
   logic [3:0] block_count;
   logic [3:0] block_now;
-  logic       trigger;
 
   assign block_now = restart ? 4'd0 : block_count;
   assign blocked   = block_now < block_length;
