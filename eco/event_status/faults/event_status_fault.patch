deliberate test bug: a clearing write to EVENT_STATUS wins over a report dropped in the same sys_clk cycle, so that drop is lost.
For patch -p1 from the project root, after make eco3-source.

--- a/build/eco3/src/rtl/apb_regs.sv
+++ b/build/eco3/src/rtl/apb_regs.sv
@@ -443,10 +443,10 @@
     always_ff @(posedge sys_clk) begin
         if (sys_reset) begin
             report_dropped <= 1'b0;
-        end else if (report_drop_event) begin
-            report_dropped <= 1'b1;
         end else if (sys_step == SYS_ACCESS && sys_write && sys_index == SYS_EVENT_STATUS && sys_held_wdata[0]) begin
             report_dropped <= 1'b0;
+        end else if (report_drop_event) begin
+            report_dropped <= 1'b1;
         end
     end
 
