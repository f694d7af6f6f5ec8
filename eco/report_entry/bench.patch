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
@@ -39,6 +39,8 @@
     localparam int OP_RELEASE_LEVEL = 24;
     localparam int OP_DROP_CHECK = 25;
     localparam int OP_DROP_SWEEP = 26;
+    localparam int OP_WAIT_WORD = 27;
+    localparam int OP_EPOCH_TRAIN = 28;
 
     localparam int MODE_ERROR = 1;
     localparam int MODE_FIRST_CYCLE = 2;
@@ -46,6 +48,7 @@
     localparam int MODE_NONZERO = 8;
     localparam int MODE_UNCHECKED = 16;
     localparam int MODE_RETRY = 32;
+    localparam int MODE_DEFERRED = 128;     // a wrong value is a mismatch, and the run goes on
 
     localparam int CHECK_EXACT = 0;
     localparam int CHECK_ANY_OFFSET = 1;
@@ -53,6 +56,7 @@
     localparam int CHECK_TRUNCATED = 3;
     localparam int CHECK_OFFSET_STEP = 4;
     localparam int CHECK_WORD_SLIP = 5;
+    localparam int CHECK_EITHER_OFFSET = 6;
 
     localparam logic [11:0] ID = 12'h000;
     localparam logic [11:0] DOMAIN_STATUS = 12'h004;
@@ -236,7 +240,7 @@
         int index;
         int kind;
         int segment;
-        path = $sformatf("build/eco3/src/tests/cases/%s.hex", test_name);
+        path = $sformatf("build/eco4/src/tests/cases/%s.hex", test_name);
         for (index = 0; index < SCRIPT_SIZE; index++) begin
             script[index] = {8'hFF, 120'b0};
         end
@@ -341,13 +345,42 @@
     logic [63:0] grant_queue[$];
     logic        grant_taken = 1'b0;
     int          grants_accepted = 0;
+    logic [31:0] time_value = '0;       // T from the rising edge time_edge, with no quarter word
+    int          time_edge = 0;
+    int          train_left = 0;
+    logic        train_offered = 1'b0;
+
+    // Every epoch entry comes from this bench, so T is known without looking into the design. An
+    // entry offered at a falling edge is taken at the next rising edge and loads T at the one after,
+    // and T then steps by 3 words every 4 cycles.
+    function automatic logic [31:0] time_at(input int edge_number);
+        return time_value + 32'((3 * (edge_number - time_edge)) / 4);
+    endfunction
 
     always @(negedge sys_clk) begin
-        if (grant_taken) begin
+        if (train_offered) begin
+            if (!grant_taken) begin
+                fail("an epoch entry of the train waits at the grant port");
+            end
+            train_left--;
+        end else if (grant_taken) begin
+            if (grant_queue[0][63:62] == 2'b10) begin
+                time_value = grant_queue[0][31:0];
+                time_edge = sys_count + 1;
+            end
             void'(grant_queue.pop_front());
             grants_accepted++;
         end
-        if (grant_queue.size() > 0) begin
+
+        // A train entry carries the value that T reaches at its load anyway. Each load clears the
+        // quarter word, so the train starts and ends at a load a multiple of 4 cycles after
+        // time_edge, where T has no quarter to lose.
+        train_offered = train_left > 0
+            && (train_offered || (grant_queue.size() == 0 && (sys_count + 2 - time_edge) % 4 == 0));
+        if (train_offered) begin
+            grant_tvalid = 1'b1;
+            grant_tdata = {2'b10, 30'b0, time_at(sys_count + 2)};
+        end else if (grant_queue.size() > 0) begin
             grant_tvalid = 1'b1;
             grant_tdata = grant_queue[0];
         end else begin
@@ -530,7 +563,11 @@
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
@@ -1510,6 +1547,30 @@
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
+    // EPOCH TRAIN
+    // Epoch entries in consecutive cycles from the word at position, count = 4k + 1
+    task automatic epoch_train(input int count, input logic [31:0] position);
+        if (count % 4 != 1) begin
+            fail($sformatf("epoch train of %0d entries", count));
+        end
+        wait_word(position);
+        train_left = count;
+        wait (train_left == 0);
+    endtask
+
     // INTERPRETER
     int any_last[256];
 
@@ -1621,6 +1682,8 @@
                 OP_RELEASE_LEVEL: release_level(a);
                 OP_DROP_CHECK: drop_check(a, b, c[0], c[63:32]);
                 OP_DROP_SWEEP: drop_sweep(a, int'(b));
+                OP_WAIT_WORD: wait_word(b);
+                OP_EPOCH_TRAIN: epoch_train(a, b);
                 default: fail($sformatf("unknown action %0d", op));
             endcase
         end
@@ -1631,6 +1694,26 @@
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
@@ -1649,6 +1732,13 @@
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
@@ -1745,6 +1835,12 @@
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
