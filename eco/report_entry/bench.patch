--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=forwarding",
       "+test=reset_sys",
       "+test=reset_rx",
-      "+test=reset_apb",
+      "+test=entry",
       "+test=apb",
       "+test=queue_level",
       "+test=event_status"
--- a/tb/uba_tb.sv
+++ b/tb/uba_tb.sv
@@ -39,6 +39,7 @@
     localparam int OP_RELEASE_LEVEL = 24;
     localparam int OP_DROP_CHECK = 25;
     localparam int OP_DROP_SWEEP = 26;
+    localparam int OP_WAIT_WORD = 27;
 
     localparam int MODE_ERROR = 1;
     localparam int MODE_FIRST_CYCLE = 2;
@@ -46,6 +47,7 @@
     localparam int MODE_NONZERO = 8;
     localparam int MODE_UNCHECKED = 16;
     localparam int MODE_RETRY = 32;
+    localparam int MODE_DEFERRED = 128;     // a wrong value is a mismatch, and the run goes on
 
     localparam int CHECK_EXACT = 0;
     localparam int CHECK_ANY_OFFSET = 1;
@@ -53,6 +55,7 @@
     localparam int CHECK_TRUNCATED = 3;
     localparam int CHECK_OFFSET_STEP = 4;
     localparam int CHECK_WORD_SLIP = 5;
+    localparam int CHECK_EITHER_OFFSET = 6;
 
     localparam logic [11:0] ID = 12'h000;
     localparam logic [11:0] DOMAIN_STATUS = 12'h004;
@@ -236,7 +239,7 @@
         int index;
         int kind;
         int segment;
-        path = $sformatf("build/eco3/src/tests/cases/%s.hex", test_name);
+        path = $sformatf("build/eco4/src/tests/cases/%s.hex", test_name);
         for (index = 0; index < SCRIPT_SIZE; index++) begin
             script[index] = {8'hFF, 120'b0};
         end
@@ -530,7 +533,11 @@
                 fail($sformatf("read of 0x%03h returns zero", address));
             end
             if ((mode & MODE_NONZERO) == 0 && rdata != expected) begin
-                fail($sformatf("read of 0x%03h returns 0x%08h, expected 0x%08h", address, rdata, expected));
+                if ((mode & MODE_DEFERRED) != 0) begin
+                    mismatch($sformatf("read of 0x%03h returns 0x%08h, expected 0x%08h", address, rdata, expected));
+                end else begin
+                    fail($sformatf("read of 0x%03h returns 0x%08h, expected 0x%08h", address, rdata, expected));
+                end
             end
         end
     endtask
@@ -1510,6 +1517,19 @@
                  same_cycle);
     endtask
 
+    // WORD WAIT
+    task automatic wait_word(input logic [31:0] position);
+        longint target;
+        if (!map_valid) begin
+            fail("word wait before calibration");
+        end
+        target = map_index + longint'($signed(position - map_first_bit));
+        if (target < rx_index) begin
+            fail($sformatf("word wait comes %0d words late", rx_index - target));
+        end
+        wait (rx_index > target);
+    endtask
+
     // INTERPRETER
     int any_last[256];
 
@@ -1621,6 +1641,7 @@
                 OP_RELEASE_LEVEL: release_level(a);
                 OP_DROP_CHECK: drop_check(a, b, c[0], c[63:32]);
                 OP_DROP_SWEEP: drop_sweep(a, int'(b));
+                OP_WAIT_WORD: wait_word(b);
                 default: fail($sformatf("unknown action %0d", op));
             endcase
         end
@@ -1631,6 +1652,26 @@
     bit          report_matched[int];
     bit          beat_matched[int];
     real         latency_worst = 0.0;
+    logic [31:0] offsets_taken[$];
+    int          offsets_era[$];
+
+    // New O minus old O at the given retake of an era, from the offset reports
+    function automatic logic [31:0] offset_change(input int era_index, input int retake);
+        int seen;
+        logic [31:0] previous;
+        seen = 0;
+        previous = '0;
+        foreach (offsets_taken[index]) begin
+            if (offsets_era[index] == era_index) begin
+                if (seen == retake && seen > 0) begin
+                    return offsets_taken[index] - previous;
+                end
+                previous = offsets_taken[index];
+                seen++;
+            end
+        end
+        return '0;
+    endfunction
 
     function automatic logic report_fits(input logic [119:0] entry, input logic [63:0] word, input int length);
         int mode;
@@ -1649,6 +1690,13 @@
                 return word[63:48] == 16'h7000 && step >= int'($signed(entry[111:96])) - 3
                     && step <= int'($signed(entry[111:96])) + 3;
             end
+            // F on the offset before a retake or on the one after it. mark holds the change
+            // that the model's F already includes.
+            CHECK_EITHER_OFFSET: begin
+                step = int'(offset_change(int'(entry[119:116]), int'(entry[111:96])) - entry[95:64]);
+                return word[63:32] == expected[63:32]
+                    && (word[31:0] == expected[31:0] || word[31:0] == expected[31:0] + 32'(step));
+            end
             CHECK_WORD_SLIP: begin
                 slip = int'($signed(word[31:0])) - int'($signed(expected[31:0]));
                 return word[63:32] == expected[63:32] && slip % 4096 == 0
@@ -1745,6 +1793,12 @@
         logic prefix;
         real latency;
         truncated = 0;
+        foreach (received_reports[index]) begin
+            if (received_reports[index][63:60] == 4'd7) begin
+                offsets_taken.push_back(received_reports[index][31:0]);
+                offsets_era.push_back(received_report_era[index]);
+            end
+        end
         for (kind = 1; kind <= 7; kind++) begin
             for (era_index = 0; era_index <= era; era_index++) begin
                 int expected_list[$];
