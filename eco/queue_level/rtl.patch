--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -46,7 +46,9 @@
     input  logic         absent_event,
     input  logic         late_event,
     input  logic         truncated_event,
-    input  logic         report_drop_event
+    input  logic         report_drop_event,
+    input  logic [6:0]   grant_level,
+    input  logic [6:0]   report_level
 );
 
     localparam logic [31:0] IDENTIFIER = 32'h5542_4101;
@@ -78,6 +80,7 @@
     localparam logic [6:0] SYS_LATE_COUNT    = 7'd14;
     localparam logic [6:0] SYS_TRUNCATED     = 7'd15;
     localparam logic [6:0] SYS_REPORT_DROP   = 7'd16;
+    localparam logic [6:0] SYS_QUEUE_LEVEL   = 7'd17;
 
     typedef enum logic [1:0] {
         SYS_IDLE,
@@ -168,7 +171,7 @@
     assign word_address = apb_addr[1:0] == 2'd0;
     assign pclk_hit     = word_address && apb_addr[11:3] == 9'h000;
     assign rx_hit       = word_address && apb_addr[11:5] == 7'h08 && apb_addr[4:2] <= RX_DROP_COUNT;
-    assign sys_hit      = word_address && ((apb_addr[11:8] == 4'h2 && apb_addr[7:2] <= SYS_REPORT_DROP[5:0])
+    assign sys_hit      = word_address && ((apb_addr[11:8] == 4'h2 && apb_addr[7:2] <= SYS_QUEUE_LEVEL[5:0])
                                            || apb_addr[11:8] == 4'h3);
 
     assign issue_sys = !apb_reset && !waiting && setup && sys_hit && !sys_down && !sys_outstanding;
@@ -460,6 +463,7 @@
                 SYS_LATE_COUNT:  sys_register_value = {16'd0, late_count};
                 SYS_TRUNCATED:   sys_register_value = {16'd0, truncated_count};
                 SYS_REPORT_DROP: sys_register_value = {16'd0, report_drop_count};
+                SYS_QUEUE_LEVEL: sys_register_value = {9'd0, report_level, 9'd0, grant_level};
                 default:         sys_register_value = 32'd0;
             endcase
         end
--- a/rtl/grant_queue.sv
+++ b/rtl/grant_queue.sv
@@ -24,7 +24,10 @@
     output logic [11:0] next_length,
     output logic [31:0] next_start,
     output logic        third_valid,
-    output logic [31:0] third_start
+    output logic [31:0] third_start,
+
+    // LEVEL
+    output logic [6:0]  level
 );
 
     localparam int SLOTS = 3;
@@ -38,6 +41,7 @@
     logic [51:0] incoming_grant;    // ONU, length, start
 
     assign grant_tready = !reset && !init_busy && !total_count[6];
+    assign level = total_count;
     assign accept = grant_tvalid && grant_tready;
     assign accept_grant = accept && grant_tdata[63:62] == 2'b01;
     assign accept_epoch = accept && grant_tdata[63:62] == 2'b10;
--- a/rtl/report_queue.sv
+++ b/rtl/report_queue.sv
@@ -26,7 +26,10 @@
 
     // EVENTS
     output logic        truncated_event,
-    output logic        report_drop_event
+    output logic        report_drop_event,
+
+    // LEVEL
+    output logic [6:0]  level
 );
 
     localparam int SOURCES = 6;
@@ -113,6 +116,8 @@
     // QUEUE
     logic [6:0]  queue_count;       // stored and in the read register
     logic [6:0]  stored_count;      // stored and not yet read
+
+    assign level = queue_count;
     logic [5:0]  write_address;
     logic [5:0]  read_address;
     logic        read_loaded;
--- a/rtl/uba.sv
+++ b/rtl/uba.sv
@@ -190,6 +190,8 @@
     logic         late_event;
     logic         truncated_event;
     logic         report_drop_event;
+    logic [6:0]   grant_level;
+    logic [6:0]   report_level;
 
     apb_regs u_apb_regs (
         .pclk              (pclk_root),
@@ -232,7 +234,9 @@
         .absent_event      (absent_event),
         .late_event        (late_event),
         .truncated_event   (truncated_event),
-        .report_drop_event (report_drop_event)
+        .report_drop_event (report_drop_event),
+        .grant_level       (grant_level),
+        .report_level      (report_level)
     );
 
     // DRIFT TRACKER
@@ -353,7 +357,8 @@
         .next_length  (next_length),
         .next_start   (next_start),
         .third_valid  (third_valid),
-        .third_start  (third_start)
+        .third_start  (third_start),
+        .level        (grant_level)
     );
 
     timestamp_unit u_timestamp_unit (
@@ -482,7 +487,8 @@
         .report_tvalid            (report_tvalid),
         .report_tready            (report_tready),
         .truncated_event          (truncated_event),
-        .report_drop_event        (report_drop_event)
+        .report_drop_event        (report_drop_event),
+        .level                    (report_level)
     );
 
     // Chains are stitched after placement
