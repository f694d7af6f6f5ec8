--- a/design.json
+++ b/design.json
@@ -88,10 +88,11 @@
       "+test=reset_rx",
       "+test=reset_apb",
       "+test=apb",
-      "+test=queue_level"
+      "+test=queue_level",
+      "+test=event_status"
     ]
   },
-  "spec": "doc/spec.rst",
+  "spec": "build/eco3/src/doc/spec.rst",
   "model": "build/eco3/src/model/uba_model.py",
   "macros": [
     "fakeregfile_128x64",
--- a/tb/uba_tb.sv
+++ b/tb/uba_tb.sv
@@ -37,6 +37,8 @@
     localparam int OP_WAIT_REPORTS = 22;
     localparam int OP_TAKE_REPORTS = 23;
     localparam int OP_RELEASE_LEVEL = 24;
+    localparam int OP_DROP_CHECK = 25;
+    localparam int OP_DROP_SWEEP = 26;
 
     localparam int MODE_ERROR = 1;
     localparam int MODE_FIRST_CYCLE = 2;
@@ -64,7 +66,9 @@
     localparam logic [11:0] STATE_COMMAND = 12'h218;
     localparam logic [11:0] STATE_LO = 12'h21C;
     localparam logic [11:0] STATE_HI = 12'h220;
+    localparam logic [11:0] REPORT_DROP_COUNT = 12'h240;
     localparam logic [11:0] QUEUE_LEVEL = 12'h244;
+    localparam logic [11:0] EVENT_STATUS = 12'h248;
     localparam logic [11:0] PHASE_LAST = 12'h3FC;
 
     localparam real RX_HALF = 0.643;
@@ -232,7 +236,7 @@
         int index;
         int kind;
         int segment;
-        path = $sformatf("build/eco1/src/tests/cases/%s.hex", test_name);
+        path = $sformatf("build/eco3/src/tests/cases/%s.hex", test_name);
         for (index = 0; index < SCRIPT_SIZE; index++) begin
             script[index] = {8'hFF, 120'b0};
         end
@@ -276,6 +280,9 @@
 
     // RX WORD SOURCE
     longint      rx_index = 0;
+    realtime     rx_fall_time = 0.0;
+    int          sys_count = 0;          // rising sys_clk edges
+    int          drive_count = 0;        // sys_count as the last delimiter alone is driven
     logic        map_valid = 1'b0;
     logic [31:0] map_first_bit = '0;
     longint      map_index = 0;
@@ -303,6 +310,7 @@
         sample_pending = 1'b0;
         if (calibration_pending && rx_index == calibration_index) begin
             rx_data = delimiter;
+            drive_count = sys_count;
         end else if (segment_active && rx_index >= segment_start) begin
             record = words[segment_record];
             rx_data = record[63:0];
@@ -320,6 +328,7 @@
             end
         end
         rx_index++;
+        rx_fall_time = $realtime;
     end
 
     always @(posedge rx_clk) begin
@@ -1106,6 +1115,7 @@
 
     always @(posedge sys_clk) begin
         sys_rise_time = $realtime;
+        sys_count++;
     end
 
     // With report_tready high each change of the report word is a report taken on an internal edge
@@ -1343,6 +1353,163 @@
         end
     endtask
 
+    // EVENT STATUS
+    // Checked where no report is on its way. drops_at_clear is the count read just before the
+    // last clear that this check made. EVENT_STATUS is read with apb_wdata all ones, which
+    // must not clear it.
+    int          drops_at_clear = 0;
+    int          drop_checks = 0;
+    int          drop_checks_set = 0;
+    int          drop_clears = 0;
+    int          drops_most = 0;
+
+    task automatic drop_check(input int mode, input logic [31:0] count, input logic flag, input logic [31:0] clear);
+        logic [31:0] drops;
+        logic [31:0] status;
+        apb_access(1'b0, REPORT_DROP_COUNT, 32'h0, count, 0, drops);
+        apb_access(1'b0, EVENT_STATUS, 32'hFFFFFFFF, {31'd0, flag}, 0, status);
+        if (!mode[1] && status[0] != (int'(drops) != drops_at_clear)) begin
+            fail($sformatf("EVENT_STATUS reads %0d with REPORT_DROP_COUNT at %0d, and %0d at the last clear",
+                           status, drops, drops_at_clear));
+        end
+        drop_checks++;
+        drop_checks_set += int'(status[0]);
+        drops_most = (int'(drops) > drops_most) ? int'(drops) : drops_most;
+        if (mode[0]) begin
+            apb_write_check(EVENT_STATUS, clear);
+            drops_at_clear = int'(drops);
+            drop_clears++;
+        end
+    endtask
+
+    // DROP AGAINST AN ACCESS
+    // A delimiter alone on the line gives a stray hit whose report the full queue drops, a fixed
+    // number of sys_clk cycles after the word is driven. The word's index is a multiple of 3, so
+    // that it always meets the same rx_clk phase against sys_clk. A transfer's access falls a fixed
+    // number of cycles after the pclk edge that takes its setup phase. The bench's offset, from the
+    // drive to that edge in sys_clk edges, is therefore the distance from the drop to the access
+    // plus a constant of the design.
+    int          issue_count = 0;
+
+    always @(posedge pclk) begin
+        if (apb_sel && !apb_enable) begin
+            issue_count = sys_count;
+        end
+    end
+
+    function automatic int sys_edges_until(input realtime moment);
+        return sys_count + int'($floor((moment - sys_rise_time) / period_ns));
+    endfunction
+
+    task automatic drop_probe(input logic write, input int offset, output logic status);
+        realtime start;
+        longint word;
+        int later;
+        int issue;
+        int drive;
+        logic found;
+        logic seen;
+        logic [31:0] rdata;
+        logic error;
+        int cycles;
+
+        // the first setup edge and word that give the offset
+        apb_fall();
+        start = $realtime;
+        found = 1'b0;
+        for (later = 1; later <= 8; later++) begin
+            issue = sys_edges_until(start + PCLK_HALF * real'(2 * later + 1));
+            for (word = rx_index + 3 - rx_index % 3; word < rx_index + 48; word += 3) begin
+                drive = sys_edges_until(rx_fall_time + RX_PERIOD * real'(word - rx_index + 1));
+                if (issue - drive == offset) begin
+                    found = 1'b1;
+                    break;
+                end
+            end
+            if (found) begin
+                break;
+            end
+        end
+        if (!found) begin
+            fail($sformatf("no word and setup edge %0d sys_clk edges apart", offset));
+        end
+
+        calibration_index = word;
+        calibration_pending = 1'b1;
+        repeat (later - 1) apb_fall();
+        apb_transfer(write, EVENT_STATUS, write ? 32'h1 : 32'hFFFFFFFF, rdata, error, cycles);
+        wait (rx_index > word);
+        calibration_pending = 1'b0;
+        if (issue_count != issue || drive_count != drive) begin
+            fail($sformatf("probe placed at edges %0d and %0d, planned %0d and %0d", drive_count, issue_count,
+                           drive, issue));
+        end
+        if (error || rdata[31:1] != 31'd0) begin
+            fail($sformatf("EVENT_STATUS access at offset %0d ends with apb_slverr %0d and 0x%08h", offset, error, rdata));
+        end
+        seen = rdata[0];
+
+        // long after the drop
+        sys_cycles(100);
+        if (write) begin
+            apb_access(1'b0, EVENT_STATUS, 32'h0, 32'h0, MODE_UNCHECKED, rdata);
+            status = rdata[0];
+        end else begin
+            apb_read_check(EVENT_STATUS, 32'h1, 0);
+            status = seen;
+        end
+    endtask
+
+    // A read sees the drop only from the cycle after it, and a clearing write leaves the bit set
+    // only by a drop in its own cycle or later, so at every offset exactly one of the two sees it
+    task automatic drop_sweep(input int first, input int count);
+        logic read_seen[$];
+        logic write_left[$];
+        string read_line;
+        string write_line;
+        logic status;
+        int index;
+        int same_cycle;
+        for (index = 0; index < count; index++) begin
+            apb_write_check(EVENT_STATUS, 32'h1);
+            drop_probe(1'b0, first + index, status);
+            read_seen.push_back(status);
+        end
+        for (index = 0; index < count; index++) begin
+            drop_probe(1'b1, first + index, status);
+            write_left.push_back(status);
+        end
+        apb_write_check(EVENT_STATUS, 32'h1);
+
+        read_line = "";
+        write_line = "";
+        same_cycle = first - 1;
+        for (index = 0; index < count; index++) begin
+            read_line = {read_line, read_seen[index] ? "1" : "0"};
+            write_line = {write_line, write_left[index] ? "1" : "0"};
+            if (!read_seen[index]) begin
+                same_cycle = first + index;
+            end
+        end
+        $display("event_status: offsets %0d to %0d, a read sees the drop: %s", first, first + count - 1, read_line);
+        $display("event_status: offsets %0d to %0d, the bit after a clearing write: %s", first, first + count - 1,
+                 write_line);
+        if (read_seen[0] || !read_seen[count - 1]) begin
+            fail("the sweep does not reach from before the drop to after it");
+        end
+        for (index = 0; index < count; index++) begin
+            if (index > 0 && read_seen[index - 1] && !read_seen[index]) begin
+                fail($sformatf("a read at offset %0d misses a drop that an earlier read saw", first + index));
+            end
+            if (read_seen[index] == write_left[index]) begin
+                fail($sformatf("at offset %0d a read %0s the drop and the bit reads %0d after a clearing write",
+                               first + index, read_seen[index] ? "sees" : "misses", write_left[index]));
+            end
+        end
+        $display("event_status: at offset %0d the drop falls in the access cycle of the clearing write and leaves the bit set",
+                 same_cycle);
+    endtask
+
     // INTERPRETER
     int any_last[256];
 
@@ -1452,6 +1619,8 @@
                 OP_WAIT_REPORTS: wait_reports(a, int'(b));
                 OP_TAKE_REPORTS: take_reports(a);
                 OP_RELEASE_LEVEL: release_level(a);
+                OP_DROP_CHECK: drop_check(a, b, c[0], c[63:32]);
+                OP_DROP_SWEEP: drop_sweep(a, int'(b));
                 default: fail($sformatf("unknown action %0d", op));
             endcase
         end
@@ -1687,6 +1856,10 @@
         end
         $display("%s: %0d reports, %0d payload words, worst time stamp latency %0.2f cycles",
                  test_name, received_reports.size(), received_beats.size(), latency_worst);
+        if (drop_checks > 0) begin
+            $display("event_status: REPORT_DROP_COUNT and EVENT_STATUS agree at %0d checks (%0d with the bit set) over %0d clears and %0d drops",
+                     drop_checks, drop_checks_set, drop_clears, drops_most);
+        end
         if (mismatches > 0) begin
             fail($sformatf("%0d mismatches", mismatches));
         end
