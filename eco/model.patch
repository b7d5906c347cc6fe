--- a/model/askim_model.sv
+++ b/model/askim_model.sv
@@ -4,12 +4,16 @@
 
 package askim_model_pkg;
 
+  // ID register without its tail depth: 0x4153, then the revision
+  localparam bit [31:0] MODEL_ID_BASE = 32'h4153_0200;
+
   // ==========================================================================
   // Settings
   // ==========================================================================
 
   typedef struct {
     bit          enable;
+    bit          reject;
     int unsigned threshold;
     int unsigned hysteresis;
     int unsigned base_shift;
@@ -24,6 +28,7 @@
   function automatic model_cfg_t model_cfg_default();
     model_cfg_t cfg;
     cfg.enable      = 1'b0;
+    cfg.reject      = 1'b0;
     cfg.threshold   = 100;
     cfg.hysteresis  = 8;
     cfg.base_shift  = 8;
@@ -40,6 +45,7 @@
   function automatic model_cfg_t model_cfg_trim(model_cfg_t cfg);
     model_cfg_t trimmed;
     trimmed.enable      = cfg.enable;
+    trimmed.reject      = cfg.reject;
     trimmed.threshold   = cfg.threshold   & 'h1fff;
     trimmed.hysteresis  = cfg.hysteresis  & 'hfff;
     trimmed.base_shift  = cfg.base_shift  & 'hf;
@@ -65,6 +71,32 @@
   } model_window_t;
 
   // ==========================================================================
+  // Register timing at the buffers
+  // ==========================================================================
+  // Core cycles are counted from the core access of a ring request (cycle 0),
+  // and w is the cycle in which an event reaches its buffer. A write applies
+  // at the end of cycle 1. A reject is counted at the end of cycle w + 1,
+  // because the reject strobe is registered at the buffer.
+  localparam int WRITE_APPLY_CYCLE  = 1;
+  localparam int REJECT_COUNT_DELAY = 1;
+
+  // The event is judged with the PILEUP_REJECT value of the write
+  function automatic bit judged_after_write(int w);
+    return w > WRITE_APPLY_CYCLE;
+  endfunction
+
+  // A read returns a count that holds the reject
+  function automatic bit counted_before_read(int w);
+    return w + REJECT_COUNT_DELAY < 0;
+  endfunction
+
+  // The reject is counted after a clear, which goes first in their common
+  // cycle
+  function automatic bit counted_after_clear(int w);
+    return w + REJECT_COUNT_DELAY >= WRITE_APPLY_CYCLE;
+  endfunction
+
+  // ==========================================================================
   // Channel
   // ==========================================================================
 
@@ -95,11 +127,16 @@
     bit            restart_pending;
     int unsigned   lost_count;
 
+    // pile-up rejection at the buffer
+    bit            reject_lost;
+    int unsigned   reject_count;
+
     model_window_t closed [$];
 
     function new();
       cfg = model_cfg_default();
       lost_count = 0;
+      reject_count = 0;
       clear();
     endfunction
 
@@ -128,6 +165,7 @@
       unresolved      = 1'b0;
       lost_pending    = 1'b0;
       restart_pending = 1'b0;
+      reject_lost     = 1'b0;
       delay_write     = 0;
       y_previous[0]   = 0;
       y_previous[1]   = 0;
@@ -141,6 +179,11 @@
         lost_count++;
     endfunction
 
+    function void count_reject();
+      if (reject_count < 'hffff)
+        reject_count++;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Restart on a mark or on becoming active
     // ------------------------------------------------------------------------
@@ -296,6 +339,7 @@
     int                 history_energy [8][3];
 
     bit [63:0]          events [8][$];
+    int unsigned        lost_carries;
 
     function new(int tail_depth = 2);
       depth = (tail_depth < 1) ? 1 : (tail_depth > 3) ? 3 : tail_depth;
@@ -305,6 +349,7 @@
         shape[a] = '0;
       foreach (channels[ch])
         channels[ch] = new();
+      lost_carries = 0;
       hard_reset();
     endfunction
 
@@ -322,13 +367,14 @@
     function void hard_reset();
       run = 1'b0;
       foreach (channels[ch]) begin
-        channels[ch].cfg        = model_cfg_default();
-        channels[ch].lost_count = 0;
+        channels[ch].cfg          = model_cfg_default();
+        channels[ch].lost_count   = 0;
+        channels[ch].reject_count = 0;
       end
       datapath_reset();
     endfunction
 
-    // Lost counters live in the configuration block and survive this reset
+    // Lost and reject counters survive this reset
     function void datapath_reset();
       count = '0;
       clear_history();
@@ -448,13 +494,31 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Buffer write
+    // ------------------------------------------------------------------------
+    // A rejected event has updated the history already. Its lost flag waits
+    // for the next stored event of the channel.
+    function void store(int ch, bit [63:0] result);
+      if (result[56] && channels[ch].cfg.reject) begin
+        channels[ch].count_reject();
+        if (result[57])
+          lost_carries++;
+        channels[ch].reject_lost |= result[57];
+        return;
+      end
+      result[57] |= channels[ch].reject_lost;
+      channels[ch].reject_lost = 1'b0;
+      events[ch].push_back(result);
+    endfunction
+
+    // ------------------------------------------------------------------------
     // One delivered FIFO word
     // ------------------------------------------------------------------------
     function void word(bit [11:0] samples [8], bit mark);
       foreach (channels[ch]) begin
         channels[ch].sample(samples[ch], mark, count);
         while (channels[ch].closed.size() > 0)
-          events[ch].push_back(process(ch, channels[ch].closed.pop_front()));
+          store(ch, process(ch, channels[ch].closed.pop_front()));
       end
       count++;
     endfunction
@@ -480,6 +544,18 @@
       return channels[ch].lost_count;
     endfunction
 
+    function int unsigned reject_count(int ch);
+      return channels[ch].reject_count;
+    endfunction
+
+    function void clear_reject_count(int ch);
+      channels[ch].reject_count = 0;
+    endfunction
+
+    function bit [31:0] id();
+      return MODEL_ID_BASE + 32'(depth);
+    endfunction
+
     function bit [19:0] baseline(int ch);
       return 20'(channels[ch].base);
     endfunction
