--- a/model/askim_model.sv
+++ b/model/askim_model.sv
@@ -214,12 +214,8 @@
       if (mark)
         restart(1'b1);
 
-      // baseline, with y taken before the update
+      // restored sample, with the baseline from before this sample
       y = int'(x) - int'(base >> 8);
-      if (holdoff_count == 0) begin
-        difference = (int'(x) << 8) - int'(base);
-        base = int'(base) + (difference >>> cfg.base_shift);
-      end
 
       // derivative trigger
       derivative  = y - y_previous[1];
@@ -236,6 +232,14 @@
           armed = 1'b1;
         end
       end
+
+      // baseline, without the triggering sample, which is the first sample
+      // of a pulse
+      if (holdoff_count == 0 && !trigger) begin
+        difference = (int'(x) << 8) - int'(base);
+        base = int'(base) + (difference >>> cfg.base_shift);
+      end
+
       y_previous[1] = y_previous[0];
       y_previous[0] = y;
       if (since_restart < 'hffff)
