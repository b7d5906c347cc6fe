diff -ruN a/rtl/askim_core.sv b/rtl/askim_core.sv
--- a/rtl/askim_core.sv	2026-12-26 22:16:58.014713143 +0000
+++ b/rtl/askim_core.sv	2026-12-26 22:17:20.067450632 +0000
@@ -34,6 +34,7 @@
   logic clk_buffer;
   logic clk_bist;
   logic clk_config;
+  logic clk_reject;
 
   logic core_rst_n;
   logic dp_rst_n;
@@ -46,6 +47,7 @@
   logic buffer_wake;
   logic bist_wake;
   logic config_wake;
+  logic reject_wake;
 
   // ---------------------------------------------------------------------------
   // Unit interconnect
@@ -89,6 +91,11 @@
   logic              rd_valid;
   logic [63:0]       rd_data;
   logic [7:0]        buffer_lost;
+  logic [7:0]        buffer_reject;
+  logic [7:0]        pileup_reject;
+  logic [15:0]       reject_read;
+  logic              reject_write;
+  logic [31:0]       ring_rdata;
   logic              buffer_active;
   logic              output_active;
 
@@ -132,6 +139,7 @@
   assign chan_wake   = chan_active;
   assign pipe_wake   = issue_valid | pipe_active | table_req | bist_busy;
   assign buffer_wake = out_valid | output_active | buffer_active | bist_busy;
+  assign reject_wake = req_valid | reject_write | (buffer_reject != 8'd0);
   assign bist_wake   = bist_active | bist_start;
   assign config_wake = req_valid | (chan_lost != 8'd0) | (buffer_lost != 8'd0) | config_active;
 
@@ -146,13 +154,15 @@
     .buffer_wake (buffer_wake),
     .bist_wake   (bist_wake),
     .config_wake (config_wake),
+    .reject_wake (reject_wake),
     .adc_clk     (adc_clk),
     .ring_clock  (ring_clock),
     .clk_chan    (clk_chan),
     .clk_pipe    (clk_pipe),
     .clk_buffer  (clk_buffer),
     .clk_bist    (clk_bist),
-    .clk_config  (clk_config)
+    .clk_config  (clk_config),
+    .clk_reject  (clk_reject)
   );
 
   reset_ctrl u_reset_ctrl (
@@ -304,28 +314,45 @@
   // ---------------------------------------------------------------------------
 
   buffer_ctrl u_buffer_ctrl (
-    .clk         (clk_buffer),
-    .core_rst_n  (core_rst_n),
-    .dp_rst_n    (dp_rst_n),
-    .scan_en     (scan_en),
-    .wr_valid    (out_valid),
-    .wr_event    (out_event),
-    .nonempty    (nonempty),
-    .rd_req      (rd_req),
-    .rd_channel  (rd_channel),
-    .rd_valid    (rd_valid),
-    .rd_data     (rd_data),
-    .drop        (buffer_lost),
-    .bist_en     (bist_en),
-    .bist_men    (bist_men),
-    .bist_wen    (bist_wen),
-    .bist_ren    (bist_ren),
-    .bist_addr   (bist_addr),
-    .bist_din    (bist_din),
-    .bist_expect (bist_expect),
-    .bist_clear  (bist_clear),
-    .bist_fail   (buffer_bist_fail),
-    .active      (buffer_active)
+    .clk           (clk_buffer),
+    .core_rst_n    (core_rst_n),
+    .dp_rst_n      (dp_rst_n),
+    .scan_en       (scan_en),
+    .wr_valid      (out_valid),
+    .wr_event      (out_event),
+    .nonempty      (nonempty),
+    .rd_req        (rd_req),
+    .rd_channel    (rd_channel),
+    .rd_valid      (rd_valid),
+    .rd_data       (rd_data),
+    .drop          (buffer_lost),
+    .pileup_reject (pileup_reject),
+    .reject        (buffer_reject),
+    .bist_en       (bist_en),
+    .bist_men      (bist_men),
+    .bist_wen      (bist_wen),
+    .bist_ren      (bist_ren),
+    .bist_addr     (bist_addr),
+    .bist_din      (bist_din),
+    .bist_expect   (bist_expect),
+    .bist_clear    (bist_clear),
+    .bist_fail     (buffer_bist_fail),
+    .active        (buffer_active)
+  );
+
+  // Pile-up rejection settings and counters, on a clock of their own that
+  // every ring request, pending write and reject strobe wakes
+  reject_regs u_reject_regs (
+    .clk           (clk_reject),
+    .rst_n         (core_rst_n),
+    .req_valid     (req_valid),
+    .req_write     (req_write),
+    .req_addr      (req_addr),
+    .req_wdata     (req_wdata),
+    .reject        (buffer_reject),
+    .pileup_reject (pileup_reject),
+    .read_data     (reject_read),
+    .write_pending (reject_write)
   );
 
   // The output unit takes the datapath reset as a level and applies it at the
@@ -352,6 +379,10 @@
 
   assign settings_write = req_valid & req_write;
 
+  // The new registers' read data joins the configuration response here, so
+  // that the configuration block stays as it is.
+  assign ring_rdata = resp_rdata ^ 32'(reject_read);
+
   ring_if u_ring_if (
     .ring_clk   (ring_clock),
     .ring_rst_n (ring_rst_n),
@@ -366,7 +397,7 @@
     .req_addr   (req_addr),
     .req_wdata  (req_wdata),
     .resp_valid (resp_valid),
-    .resp_rdata (resp_rdata),
+    .resp_rdata (ring_rdata),
     .frame_seen (frame_seen)
   );
 
diff -ruN a/rtl/buffer_ctrl.sv b/rtl/buffer_ctrl.sv
--- a/rtl/buffer_ctrl.sv	2026-12-26 22:16:58.014851613 +0000
+++ b/rtl/buffer_ctrl.sv	2026-12-26 22:17:20.066768954 +0000
@@ -15,6 +15,8 @@
   output logic        rd_valid,
   output logic [63:0] rd_data,
   output logic [7:0]  drop,
+  input  logic [7:0]  pileup_reject,
+  output logic [7:0]  reject,
   input  logic        bist_en,
   input  logic        bist_men,
   input  logic        bist_wen,
@@ -44,6 +46,8 @@
   logic [7:0]  write_select;
   logic [7:0]  write_hit;
   logic [7:0]  write_drop;
+  logic [7:0]  write_store;
+  logic [7:0]  write_reject;
 
   logic        read_waiting;
   logic [2:0]  waiting_channel;
@@ -56,11 +60,14 @@
 
   assign write_channel = wr_event[62:60];
 
+  // A rejected event is neither stored nor dropped.
   always_comb begin
     for (int b = 0; b < BUFFERS; b++) begin
       write_select[b] = wr_valid && (write_channel == 3'(b));
-      write_hit[b]    = write_select[b] & ~full[b];
-      write_drop[b]   = write_select[b] &  full[b];
+      write_reject[b] = write_select[b] & wr_event[56] & pileup_reject[b];
+      write_store[b]  = write_select[b] & ~write_reject[b];
+      write_hit[b]    = write_store[b] & ~full[b];
+      write_drop[b]   = write_store[b] &  full[b];
     end
   end
 
@@ -153,7 +160,9 @@
           holding       <= ~one_held[b];
           filled        <= 1'b0;
         end
-        if (write_drop[b]) begin
+        // The lost flag of a rejected event stays pending here for the
+        // next stored event.
+        if (write_drop[b] || (write_reject[b] && wr_event[57])) begin
           dropping <= 1'b1;
         end else if (write_hit[b]) begin
           dropping <= 1'b0;
@@ -375,7 +384,18 @@
     end
   end
 
+  // Reject strobes
+  // The strobe is registered next to its buffer, so that the reject counters
+  // get a whole cycle of wire. The clock stays on for the cycle that clears it.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      reject <= '0;
+    end else begin
+      reject <= write_reject;
+    end
+  end
+
   assign active = wr_valid | rd_req | read_waiting | read_issued | read_at_sram
-                | rd_valid | (|access_men) | (|drop) | bist_active;
+                | rd_valid | (|access_men) | (|drop) | (|reject) | bist_active;
 
 endmodule
diff -ruN a/rtl/clock_ctrl.sv b/rtl/clock_ctrl.sv
--- a/rtl/clock_ctrl.sv	2026-12-26 22:16:58.014995543 +0000
+++ b/rtl/clock_ctrl.sv	2026-12-26 22:17:20.065476541 +0000
@@ -13,13 +13,15 @@
   input  logic       buffer_wake,
   input  logic       bist_wake,
   input  logic       config_wake,
+  input  logic       reject_wake,
   output logic       adc_clk,
   output logic       ring_clock,
   output logic [7:0] clk_chan,
   output logic       clk_pipe,
   output logic       clk_buffer,
   output logic       clk_bist,
-  output logic       clk_config
+  output logic       clk_config,
+  output logic       clk_reject
 );
 
   // ---------------------------------------------------------------------------
@@ -100,4 +102,11 @@
     .gclk        (clk_config)
   );
 
+  clock_gate u_reject_gate (
+    .clk         (clk_core),
+    .enable      (reject_wake),
+    .test_enable (scan_en),
+    .gclk        (clk_reject)
+  );
+
 endmodule
diff -ruN a/rtl/reject_regs.sv b/rtl/reject_regs.sv
--- a/rtl/reject_regs.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/reject_regs.sv	2026-12-26 22:17:23.341062578 +0000
@@ -0,0 +1,137 @@
+// ----------------------------------------------------------------------------
+// reject_regs.sv  Pile-up rejection settings and reject counters
+// ----------------------------------------------------------------------------
+
+module reject_regs
+  import askim_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        req_valid,
+  input  logic        req_write,
+  input  logic [14:0] req_addr,
+  input  logic [31:0] req_wdata,
+  input  logic [7:0]  reject,
+  output logic [7:0]  pileup_reject,
+  output logic [15:0] read_data,
+  output logic        write_pending
+);
+
+  localparam logic [3:0]  REG_CH_CTRL      = 4'd0;
+  localparam logic [3:0]  REG_REJECT_COUNT = 4'd12;
+  localparam logic [15:0] REVISION_STEP    = 16'h0300;
+
+  logic       is_channel;
+  logic [2:0] channel_index;
+  logic [3:0] register_index;
+
+  assign is_channel     = req_addr[14:7] == ADDR_CHANNEL[14:7];
+  assign channel_index  = req_addr[6:4];
+  assign register_index = req_addr[3:0];
+
+  // ---------------------------------------------------------------------------
+  // Ring requests
+  // ---------------------------------------------------------------------------
+
+  // The request fields come straight from the ring-domain frame register, so
+  // a write is taken into registers first and applied one cycle later.
+  logic       ctrl_write;
+  logic       count_clear;
+  logic [2:0] write_channel;
+  logic       write_value;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ctrl_write    <= 1'b0;
+      count_clear   <= 1'b0;
+      write_channel <= '0;
+      write_value   <= 1'b0;
+    end else begin
+      ctrl_write  <= req_valid & req_write & is_channel & (register_index == REG_CH_CTRL);
+      count_clear <= req_valid & req_write & is_channel & (register_index == REG_REJECT_COUNT);
+      if (req_valid) begin
+        write_channel <= channel_index;
+        write_value   <= req_wdata[1];
+      end
+    end
+  end
+
+  assign write_pending = ctrl_write | count_clear;
+
+  // ---------------------------------------------------------------------------
+  // Settings and counters
+  // ---------------------------------------------------------------------------
+
+  logic [7:0][15:0] reject_count;
+
+  for (genvar ch = 0; ch < 8; ch++) begin : g_channel
+    logic        selected;
+    logic        clear;
+    logic [15:0] count_next;
+
+    assign selected = write_channel == 3'(ch);
+    assign clear    = count_clear & selected;
+
+    // The reject strobe comes from a flop next to its buffer, far from here,
+    // so it only selects between the held and the incremented count.
+    always_comb begin
+      if (clear) begin
+        count_next = 16'(reject[ch]);
+      end else if (reject_count[ch] == 16'hffff) begin
+        count_next = reject_count[ch];
+      end else begin
+        count_next = reject_count[ch] + 16'd1;
+      end
+    end
+
+    // PILEUP_REJECT is written by every CH_CTRL write, also one whose
+    // ENABLE is refused.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        pileup_reject[ch] <= 1'b0;
+      end else if (ctrl_write && selected) begin
+        pileup_reject[ch] <= write_value;
+      end
+    end
+
+    // A clear and a reject in one cycle leave 1.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        reject_count[ch] <= '0;
+      end else if (clear || reject[ch]) begin
+        reject_count[ch] <= count_next;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Read data
+  // ---------------------------------------------------------------------------
+
+  // Registered at the core access, like the configuration block's response,
+  // and combined with it by an XOR. The configuration block reads 0 in every
+  // new bit, and an ID read flips the revision field from 0x01 to 0x02.
+  logic [15:0] read_value;
+
+  always_comb begin
+    read_value = 16'd0;
+    if (!req_write && is_channel) begin
+      case (register_index)
+        REG_CH_CTRL      : read_value = {14'd0, pileup_reject[channel_index], 1'b0};
+        REG_REJECT_COUNT : read_value = reject_count[channel_index];
+        default          : read_value = 16'd0;
+      endcase
+    end else if (!req_write && req_addr == ADDR_ID) begin
+      read_value = REVISION_STEP;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_data <= '0;
+    end else if (req_valid) begin
+      read_data <= read_value;
+    end
+  end
+
+endmodule
