--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -81,6 +81,7 @@
     localparam logic [6:0] SYS_TRUNCATED     = 7'd15;
     localparam logic [6:0] SYS_REPORT_DROP   = 7'd16;
     localparam logic [6:0] SYS_QUEUE_LEVEL   = 7'd17;
+    localparam logic [6:0] SYS_EVENT_STATUS  = 7'd18;
 
     typedef enum logic [1:0] {
         SYS_IDLE,
@@ -171,7 +172,7 @@
     assign word_address = apb_addr[1:0] == 2'd0;
     assign pclk_hit     = word_address && apb_addr[11:3] == 9'h000;
     assign rx_hit       = word_address && apb_addr[11:5] == 7'h08 && apb_addr[4:2] <= RX_DROP_COUNT;
-    assign sys_hit      = word_address && ((apb_addr[11:8] == 4'h2 && apb_addr[7:2] <= SYS_QUEUE_LEVEL[5:0])
+    assign sys_hit      = word_address && ((apb_addr[11:8] == 4'h2 && apb_addr[7:2] <= SYS_EVENT_STATUS[5:0])
                                            || apb_addr[11:8] == 4'h3);
 
     assign issue_sys = !apb_reset && !waiting && setup && sys_hit && !sys_down && !sys_outstanding;
@@ -290,6 +291,7 @@
     logic [15:0]  late_count;
     logic [15:0]  truncated_count;
     logic [15:0]  report_drop_count;
+    logic         report_dropped;
     logic [3:0]   sys_status;
     logic [5:0]   phase_entry;
 
@@ -437,6 +439,17 @@
         end
     end
 
+    // A drop in the cycle of a clearing write wins, so no drop goes unseen
+    always_ff @(posedge sys_clk) begin
+        if (sys_reset) begin
+            report_dropped <= 1'b0;
+        end else if (report_drop_event) begin
+            report_dropped <= 1'b1;
+        end else if (sys_step == SYS_ACCESS && sys_write && sys_index == SYS_EVENT_STATUS && sys_held_wdata[0]) begin
+            report_dropped <= 1'b0;
+        end
+    end
+
     // SYS READ
     assign sys_status  = {burst_open, init_busy, offset_valid, time_base_valid};
     assign phase_entry = phase_table[6 * sys_index[5:0] +: 6];
@@ -464,6 +477,7 @@
                 SYS_TRUNCATED:   sys_register_value = {16'd0, truncated_count};
                 SYS_REPORT_DROP: sys_register_value = {16'd0, report_drop_count};
                 SYS_QUEUE_LEVEL: sys_register_value = {9'd0, report_level, 9'd0, grant_level};
+                SYS_EVENT_STATUS: sys_register_value = {31'd0, report_dropped};
                 default:         sys_register_value = 32'd0;
             endcase
         end
