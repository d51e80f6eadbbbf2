--- a/rtl/slice/tre_context_pipeline.sv
+++ b/rtl/slice/tre_context_pipeline.sv
@@ -58,6 +58,7 @@
   input  logic [31:0] config_read_data,
   input  logic [15:0] timeout,
   input  logic [20:0] window,
+  input  logic [3:0]  watermark,
 
   // queues
   input  logic [4:0]  egress_level,
@@ -381,6 +382,8 @@
   logic arrival_beyond;
   logic arrival_full;
   logic arrival_insert;
+  logic watermark_reached;
+  logic arrival_watermark;  // hold for a forced pop, taken by the retry of the arrival
 
   assign arrival = p1_active && p1_arrival;
   assign arrival_closed = arrival && !flow_open;
@@ -388,8 +391,38 @@
   assign arrival_in_order = arrival && flow_open && !pending && !flush && in_order;
   assign arrival_old = arrival && flow_open && !pending && !flush && wholly_old;
   assign arrival_beyond = arrival && flow_open && !pending && !flush && ahead && beyond_window;
-  assign arrival_full = arrival && flow_open && !pending && !flush && ahead && !beyond_window && (heap_full || stamps_exhausted);
-  assign arrival_insert = arrival && flow_open && !pending && !flush && ahead && !beyond_window && !heap_full && !stamps_exhausted;
+  assign arrival_full = arrival && flow_open && !pending && !flush && ahead && !beyond_window && (heap_full || stamps_exhausted) && !watermark_reached;
+  assign arrival_insert = arrival && flow_open && !pending && !flush && ahead && !beyond_window && !heap_full && !stamps_exhausted && !watermark_reached;
+
+  // The arrival is held and sent back to the FIFO. The forced pop is taken by its retry, from a registered
+  // decision, and the arrival is held again, so that it is examined once more after the forced pop and the
+  // heads that it makes due have committed.
+  assign watermark_reached = (watermark != '0) && (count >= watermark);
+  assign arrival_watermark = arrival && flow_open && !pending && !flush && ahead && !beyond_window && watermark_reached;
+
+  // Forced pop decision
+  // A hold for the watermark marks the retry of the same arrival, which the FIFO offers again at the next
+  // select, and any other select drops the mark. Between the hold and a marked retry only the transaction
+  // selected in the hold's own cycle enters the check stage. For the same flow that can only be an expiry,
+  // since no pop of the flow is outstanding, and an expiry that pops leaves the flow pending, so the retry
+  // takes no forced pop and waits. Otherwise the retry meets the context that the held arrival met.
+  logic forced_pending;  // the next select is the marked retry of an arrival held for the watermark
+  logic p1_forced;       // the check stage holds that retry
+  logic forced_action;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      forced_pending <= 1'b0;
+    end else begin
+      forced_pending <= arrival_watermark || (forced_pending && !select_valid);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    p1_forced <= forced_pending && select_fifo;
+  end
+
+  assign forced_action = p1_active && p1_forced && flow_open && (count != '0) && !pending && !flush;
 
   // Pop commit decision
   logic commit;
@@ -422,7 +455,7 @@
   logic expiry_action;  // gap marker up to the minimum key and a forced pop
 
   assign age = age_time - age_stamp;
-  assign expiry_action = p1_active && p1_expiry && flow_open && (count != '0) && !pending && !flush && (timeout != '0) && (age >= timeout);
+  assign expiry_action = (p1_active && p1_expiry && flow_open && (count != '0) && !pending && !flush && (timeout != '0) && (age >= timeout)) || forced_action;
 
   // Configuration decision
   logic config_read;
@@ -466,7 +499,7 @@
   // Hold and retry
   logic hold;
 
-  assign hold = arrival_hold || flow_write_hold || flow_read_hold;
+  assign hold = arrival_hold || flow_write_hold || flow_read_hold || arrival_watermark;
   assign fifo_rewind = hold;
   assign fifo_commit = p1_active && p1_from_fifo && !hold;
 
--- a/rtl/slice/tre_slice.sv
+++ b/rtl/slice/tre_slice.sv
@@ -216,6 +216,7 @@
   // AGING SCANNER
   logic [15:0] timeout;
   logic [20:0] window;
+  logic [3:0]  watermark;
   logic        expiry_valid;
   logic [5:0]  expiry_flow;
   logic        expiry_grant;
@@ -259,7 +260,8 @@
     .read_address (config_read_address),
     .read_data    (config_read_data),
     .timeout      (timeout),
-    .window       (window)
+    .window       (window),
+    .watermark    (watermark)
   );
 
   // CONTEXT PIPELINE
@@ -319,6 +321,7 @@
     .config_read_data      (config_read_data),
     .timeout               (timeout),
     .window                (window),
+    .watermark             (watermark),
     .egress_level          (egress_level),
     .release_level         (release_level),
     .issue_level           (issue_level),
--- a/rtl/slice/tre_slice_config.sv
+++ b/rtl/slice/tre_slice_config.sv
@@ -16,7 +16,8 @@
   output logic [31:0] read_data,
   // settings
   output logic [15:0] timeout,
-  output logic [20:0] window
+  output logic [20:0] window,
+  output logic [3:0]  watermark
 );
 
   import tre_pkg::*;
@@ -40,6 +41,7 @@
     if (!rst_n) begin
       timeout <= '0;
       window_written <= 21'(WINDOW_LIMIT);
+      watermark <= '0;
     end else if (write_enable) begin
       if (write_address == ADDR_TIMEOUT) begin
         timeout <= write_data[15:0];
@@ -47,6 +49,9 @@
       if (write_address == ADDR_WINDOW) begin
         window_written <= write_data;
       end
+      if (write_address == ADDR_WATERMARK) begin
+        watermark <= write_data[3:0];
+      end
     end
   end
 
@@ -93,6 +98,7 @@
     case (read_address)
       ADDR_TIMEOUT:    read_data = {16'd0, timeout};
       ADDR_WINDOW:     read_data = {11'd0, window_written};
+      ADDR_WATERMARK:  read_data = {28'd0, watermark};
       ADDR_CNT_OLD:    read_data = old_count;
       ADDR_CNT_FULL:   read_data = full_count;
       ADDR_CNT_WINDOW: read_data = window_count;
