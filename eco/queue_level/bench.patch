--- a/design.json
+++ b/design.json
@@ -87,7 +87,8 @@
       "+test=reset_sys",
       "+test=reset_rx",
       "+test=reset_apb",
-      "+test=apb"
+      "+test=apb",
+      "+test=queue_level"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/uba_tb.sv
+++ b/tb/uba_tb.sv
@@ -33,6 +33,10 @@
     localparam int OP_STATE_COUNTS = 18;
     localparam int OP_APB_PULSE = 19;
     localparam int OP_ADJACENT_DRIFT = 20;
+    localparam int OP_GRANTS_WAITING = 21;
+    localparam int OP_WAIT_REPORTS = 22;
+    localparam int OP_TAKE_REPORTS = 23;
+    localparam int OP_RELEASE_LEVEL = 24;
 
     localparam int MODE_ERROR = 1;
     localparam int MODE_FIRST_CYCLE = 2;
@@ -60,6 +64,7 @@
     localparam logic [11:0] STATE_COMMAND = 12'h218;
     localparam logic [11:0] STATE_LO = 12'h21C;
     localparam logic [11:0] STATE_HI = 12'h220;
+    localparam logic [11:0] QUEUE_LEVEL = 12'h244;
     localparam logic [11:0] PHASE_LAST = 12'h3FC;
 
     localparam real RX_HALF = 0.643;
@@ -227,7 +232,7 @@
         int index;
         int kind;
         int segment;
-        path = $sformatf("tests/cases/%s.hex", test_name);
+        path = $sformatf("build/eco1/src/tests/cases/%s.hex", test_name);
         for (index = 0; index < SCRIPT_SIZE; index++) begin
             script[index] = {8'hFF, 120'b0};
         end
@@ -952,6 +957,128 @@
         fail("no two drift reports of one ONU are taken in consecutive cycles");
     endtask
 
+    // QUEUE LEVELS
+    // Grants past the 64 that the queue holds stay in the bench's queue with grant_tvalid high
+    task automatic grants_waiting(input int number, input int waiting);
+        int index;
+        int waited;
+        for (index = 0; index < segment_grant_count[number]; index++) begin
+            grant_queue.push_back(grants[segment_first_grant[number] + index][63:0]);
+        end
+        waited = 0;
+        while (grant_queue.size() > waiting) begin
+            sys_cycles(1);
+            waited++;
+            if (waited > 4000) begin
+                fail("grants not accepted");
+            end
+        end
+        sys_cycles(20);
+        if (grant_queue.size() != waiting || grant_tready) begin
+            fail($sformatf("%0d grants wait at the grant port, expected %0d with grant_tready low",
+                           grant_queue.size(), waiting));
+        end
+    endtask
+
+    // A read follows the awaited report by 20 cycles. A report beyond the count means that the
+    // next step has already happened, and the level read would not be the expected one.
+    task automatic wait_reports(input int kind, input int count);
+        int seen;
+        int waited;
+        waited = 0;
+        forever begin
+            seen = 0;
+            foreach (received_reports[index]) begin
+                if (int'(received_reports[index][63:60]) == kind) begin
+                    seen++;
+                end
+            end
+            if (seen >= count) begin
+                break;
+            end
+            sys_cycles(1);
+            waited++;
+            if (waited > 20000) begin
+                fail($sformatf("%0d reports of type %0d, waiting for %0d", seen, kind, count));
+            end
+        end
+        if (seen > count) begin
+            fail($sformatf("%0d reports of type %0d before a level read, expected %0d", seen, kind, count));
+        end
+        sys_cycles(20);
+    endtask
+
+    // The sink takes the report that it records at a falling edge on the next rising edge, so
+    // report_tready goes low again before the edge after the last take
+    task automatic take_reports(input int count);
+        int target;
+        target = received_reports.size() + count;
+        report_mode = 0;
+        wait (received_reports.size() >= target);
+        report_mode = 1;
+        sys_cycles(20);
+        if (received_reports.size() != target) begin
+            fail($sformatf("%0d reports taken, expected %0d", received_reports.size() - target + count, count));
+        end
+    endtask
+
+    // The grants wait on the port from before the release, and the queue takes none while the
+    // state banks clear, so the first read after sys_rst_n must find both queues empty. The read
+    // is repeated while the domain is still seen in reset, to reach the sys domain early.
+    task automatic release_level(input int number);
+        logic [31:0] rdata;
+        logic error;
+        int cycles;
+        int index;
+        int tries;
+        int accepted;
+        int waited;
+        realtime released;
+        for (index = 0; index < segment_grant_count[number]; index++) begin
+            grant_queue.push_back(grants[segment_first_grant[number] + index][63:0]);
+        end
+        accepted = grants_accepted;
+        sys_cycles(10);
+        @(negedge sys_clk);
+        #(0.2);
+        sys_rst_n = 1'b1;
+        released = $realtime;
+
+        tries = 0;
+        do begin
+            apb_transfer(1'b0, QUEUE_LEVEL, 32'h0, rdata, error, cycles);
+            tries++;
+            if (error && (cycles != 1 || rdata != 32'h0)) begin
+                fail($sformatf("QUEUE_LEVEL read during the release ends with apb_slverr after %0d cycles and 0x%08h",
+                               cycles, rdata));
+            end
+            if (tries > 20) begin
+                fail("QUEUE_LEVEL reads end with apb_slverr long after sys_rst_n");
+            end
+        end while (error);
+        if (rdata != 32'h0) begin
+            fail($sformatf("QUEUE_LEVEL reads 0x%08h just after sys_rst_n", rdata));
+        end
+        if (grants_accepted != accepted) begin
+            fail("a grant is accepted before the first QUEUE_LEVEL read after sys_rst_n ends");
+        end
+        $display("QUEUE_LEVEL reads 0 in a transfer that ends %0d sys_clk cycles after sys_rst_n rises",
+                 int'(($realtime - released) / period_ns));
+
+        waited = 0;
+        while (grants_accepted == accepted) begin
+            sys_cycles(1);
+            waited++;
+            if (waited > 400) begin
+                fail("grants not accepted after sys_rst_n");
+            end
+        end
+        $display("the first grant is taken %0d sys_clk cycles after sys_rst_n rises",
+                 int'(($realtime - released) / period_ns));
+        wait (grant_queue.size() == 0);
+        sys_cycles(20);
+    endtask
+
     // SCAN CAPTURE
     // select_model is scan_en as taken by the last falling tck edge, so a rising tck edge reaches
     // the fast domains exactly when it is set in scan mode
@@ -1321,6 +1448,10 @@
                 end
                 OP_APB_PULSE: apb_pulse(a[8:0], b, c[31:0]);
                 OP_ADJACENT_DRIFT: adjacent_drift();
+                OP_GRANTS_WAITING: grants_waiting(a, int'(b));
+                OP_WAIT_REPORTS: wait_reports(a, int'(b));
+                OP_TAKE_REPORTS: take_reports(a);
+                OP_RELEASE_LEVEL: release_level(a);
                 default: fail($sformatf("unknown action %0d", op));
             endcase
         end
