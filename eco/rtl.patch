diff -ruN a/rtl/askim_core.sv b/rtl/askim_core.sv
--- a/rtl/askim_core.sv	2026-12-26 16:47:37.054182119 +0000
+++ b/rtl/askim_core.sv	2026-12-26 16:47:48.728969046 +0000
@@ -89,6 +89,9 @@
   logic              rd_valid;
   logic [63:0]       rd_data;
   logic [7:0]        buffer_lost;
+  logic [7:0]        buffer_reject;
+  logic [7:0]        pileup_reject;
+  logic [15:0]       reject_read;
   logic              buffer_active;
   logic              output_active;
 
@@ -131,7 +134,7 @@
 
   assign chan_wake   = chan_active;
   assign pipe_wake   = issue_valid | pipe_active | table_req | bist_busy;
-  assign buffer_wake = out_valid | output_active | buffer_active | bist_busy;
+  assign buffer_wake = out_valid | output_active | buffer_active | bist_busy | req_valid;
   assign bist_wake   = bist_active | bist_start;
   assign config_wake = req_valid | (chan_lost != 8'd0) | (buffer_lost != 8'd0) | config_active;
 
@@ -304,28 +307,44 @@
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
+  // Pile-up rejection settings and counters, on the buffer clock, which every
+  // ring request wakes
+  reject_regs u_reject_regs (
+    .clk           (clk_buffer),
+    .rst_n         (core_rst_n),
+    .req_valid     (req_valid),
+    .req_write     (req_write),
+    .req_addr      (req_addr),
+    .req_wdata     (req_wdata),
+    .reject        (buffer_reject),
+    .pileup_reject (pileup_reject),
+    .read_data     (reject_read)
   );
 
   // The output unit takes the datapath reset as a level and applies it at the
@@ -393,6 +412,7 @@
     .chan_lost    (chan_lost),
     .buffer_lost  (buffer_lost),
     .timestamp    (timestamp),
+    .reject_read  (reject_read),
     .table_req    (table_req),
     .table_write  (table_write),
     .table_select (table_select),
diff -ruN a/rtl/askim_pkg.sv b/rtl/askim_pkg.sv
--- a/rtl/askim_pkg.sv	2026-12-26 16:47:37.054231592 +0000
+++ b/rtl/askim_pkg.sv	2026-12-26 16:48:06.867515141 +0000
@@ -61,4 +61,7 @@
 
   localparam logic [31:0] CHIP_ID          = 32'h4153_0100;
 
+  // Revision B counts one up in the revision field, ID bits 15:8.
+  localparam logic [31:0] CHIP_REVISION    = 32'h0000_0100;
+
 endpackage
diff -ruN a/rtl/buffer_ctrl.sv b/rtl/buffer_ctrl.sv
--- a/rtl/buffer_ctrl.sv	2026-12-26 16:47:37.054268851 +0000
+++ b/rtl/buffer_ctrl.sv	2026-12-26 16:47:41.971304023 +0000
@@ -15,6 +15,8 @@
   output logic        rd_valid,
   output logic [63:0] rd_data,
   output logic [7:0]  drop,
+  input  logic [7:0]  pileup_reject,
+  output logic [7:0]  reject,
   input  logic        bist_en,
   input  logic        bist_men,
   input  logic        bist_wen,
@@ -44,6 +46,7 @@
   logic [7:0]  write_select;
   logic [7:0]  write_hit;
   logic [7:0]  write_drop;
+  logic [7:0]  write_store;
 
   logic        read_waiting;
   logic [2:0]  waiting_channel;
@@ -56,11 +59,14 @@
 
   assign write_channel = wr_event[62:60];
 
+  // A rejected event is neither stored nor dropped.
   always_comb begin
     for (int b = 0; b < BUFFERS; b++) begin
       write_select[b] = wr_valid && (write_channel == 3'(b));
-      write_hit[b]    = write_select[b] & ~full[b];
-      write_drop[b]   = write_select[b] &  full[b];
+      reject[b]       = write_select[b] & wr_event[56] & pileup_reject[b];
+      write_store[b]  = write_select[b] & ~reject[b];
+      write_hit[b]    = write_store[b] & ~full[b];
+      write_drop[b]   = write_store[b] &  full[b];
     end
   end
 
@@ -153,7 +159,9 @@
           holding       <= ~one_held[b];
           filled        <= 1'b0;
         end
-        if (write_drop[b]) begin
+        // The lost flag of a rejected event stays pending here for the
+        // next stored event.
+        if (write_drop[b] || (reject[b] && wr_event[57])) begin
           dropping <= 1'b1;
         end else if (write_hit[b]) begin
           dropping <= 1'b0;
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv	2026-12-26 16:47:37.055072799 +0000
+++ b/rtl/config_regs.sv	2026-12-26 16:47:45.978565548 +0000
@@ -27,6 +27,7 @@
   input  logic [7:0]            chan_lost,
   input  logic [7:0]            buffer_lost,
   input  logic [31:0]           timestamp,
+  input  logic [15:0]           reject_read,
   output logic                  table_req,
   output logic                  table_write,
   output logic                  table_select,
@@ -54,7 +55,7 @@
   localparam logic [3:0] REG_BASELINE    = 4'd10;
   localparam logic [3:0] REG_LOST_COUNT  = 4'd11;
 
-  localparam logic [31:0] ID_VALUE = CHIP_ID + 32'(TAIL_DEPTH);
+  localparam logic [31:0] ID_VALUE = CHIP_ID + CHIP_REVISION + 32'(TAIL_DEPTH);
 
   logic       is_channel;
   logic       is_table;
@@ -275,7 +276,7 @@
   always_comb begin
     read_data = 32'd0;
     if (is_channel) begin
-      read_data = channel_data[channel_index];
+      read_data = channel_data[channel_index] | 32'(reject_read);
     end else begin
       case (req_addr)
         ADDR_CTRL        : read_data = {29'd0, adc_reset, dp_reset, run};
diff -ruN a/rtl/reject_regs.sv b/rtl/reject_regs.sv
--- a/rtl/reject_regs.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/reject_regs.sv	2026-12-26 16:47:37.060968693 +0000
@@ -0,0 +1,86 @@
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
+  output logic [15:0] read_data
+);
+
+  localparam logic [3:0] REG_CH_CTRL      = 4'd0;
+  localparam logic [3:0] REG_REJECT_COUNT = 4'd12;
+
+  logic       is_channel;
+  logic [2:0] channel_index;
+  logic [3:0] register_index;
+  logic       channel_write;
+
+  assign is_channel     = req_addr[14:7] == ADDR_CHANNEL[14:7];
+  assign channel_index  = req_addr[6:4];
+  assign register_index = req_addr[3:0];
+  assign channel_write  = req_valid & req_write & is_channel;
+
+  // ---------------------------------------------------------------------------
+  // Settings and counters
+  // ---------------------------------------------------------------------------
+
+  logic [7:0][15:0] reject_count;
+
+  for (genvar ch = 0; ch < 8; ch++) begin : g_channel
+    logic        selected;
+    logic        count_clear;
+    logic [15:0] count_base;
+
+    assign selected    = channel_write & (channel_index == 3'(ch));
+    assign count_clear = selected & (register_index == REG_REJECT_COUNT);
+    assign count_base  = count_clear ? 16'd0 : reject_count[ch];
+
+    // PILEUP_REJECT is written by every CH_CTRL write, also one whose
+    // ENABLE is refused.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        pileup_reject[ch] <= 1'b0;
+      end else if (selected && register_index == REG_CH_CTRL) begin
+        pileup_reject[ch] <= req_wdata[1];
+      end
+    end
+
+    // A clear and a reject in one cycle leave 1.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        reject_count[ch] <= '0;
+      end else if (count_clear || reject[ch]) begin
+        if (count_base != 16'hffff) begin
+          reject_count[ch] <= count_base + 16'(reject[ch]);
+        end
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Read data
+  // ---------------------------------------------------------------------------
+
+  // Selected here, next to the counters, so that only 16 bits join the
+  // configuration read multiplexer.
+  always_comb begin
+    read_data = 16'd0;
+    if (is_channel) begin
+      case (register_index)
+        REG_CH_CTRL      : read_data = {14'd0, pileup_reject[channel_index], 1'b0};
+        REG_REJECT_COUNT : read_data = reject_count[channel_index];
+        default          : read_data = 16'd0;
+      endcase
+    end
+  end
+
+endmodule
