--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -46,7 +46,7 @@
     input  logic         absent_event,
     input  logic         late_event,
     input  logic         truncated_event,
-    input  logic         report_drop_event,
+    input  logic [2:0]   report_drops,
     input  logic [6:0]   grant_level,
     input  logic [6:0]   report_level
 );
@@ -433,9 +433,7 @@
             if (truncated_event) begin
                 truncated_count <= truncated_count + 16'd1;
             end
-            if (report_drop_event) begin
-                report_drop_count <= report_drop_count + 16'd1;
-            end
+            report_drop_count <= report_drop_count + 16'(report_drops);
         end
     end
 
@@ -443,7 +441,7 @@
     always_ff @(posedge sys_clk) begin
         if (sys_reset) begin
             report_dropped <= 1'b0;
-        end else if (report_drop_event) begin
+        end else if (report_drops != '0) begin
             report_dropped <= 1'b1;
         end else if (sys_step == SYS_ACCESS && sys_write && sys_index == SYS_EVENT_STATUS && sys_held_wdata[0]) begin
             report_dropped <= 1'b0;
--- a/rtl/report_queue.sv
+++ b/rtl/report_queue.sv
@@ -26,15 +26,18 @@
 
     // EVENTS
     output logic        truncated_event,
-    output logic        report_drop_event,
+    output logic [2:0]  report_drops,
 
     // LEVEL
     output logic [6:0]  level
 );
 
     localparam int SOURCES = 6;
+    localparam int WAITING = 5;         // every source but the time stamp
+    localparam int WAIT_DEPTH = 65;     // five banks of 13
+    localparam int WAIT_BITS = 55;      // type, ONU or offset change, payload words, the low 32 bits
 
-    // Bits a held report keeps, the rest are constant for its type
+    // Bits a report keeps, the rest are constant for its type
     localparam logic [SOURCES*64-1:0] KEPT = {
         64'h0000_003f_ffff_ffff,
         64'h0ff0_0000_ffff_ffff,
@@ -52,18 +55,11 @@
         64'h0000_0000_0000_0000
     };
 
-    // SOURCE HOLDING
-    // Index order is the entry priority, time stamps first for latency, so they never wait
+    // SOURCES
+    // Index order is the order of arrival within a cycle. Time stamps enter first, for
+    // latency, so they never wait.
     logic [SOURCES-1:0] source_valid;
     logic [63:0]        source_word [SOURCES];
-    logic [SOURCES-1:0] held;
-    logic [63:0]        held_word [SOURCES];
-    logic [63:0]        candidate_word [SOURCES];
-    logic [SOURCES-1:0] candidate;
-    logic [SOURCES-1:0] taken;
-    logic [SOURCES-1:0] overflow;
-    logic               entry_valid;
-    logic [63:0]        entry_word;
 
     assign source_valid = {unsolicited_report_valid, drift_report_valid, absent_report_valid, trunc_valid, offset_report_valid, stamp_valid};
     assign source_word[0] = stamp_report_word;
@@ -73,51 +69,223 @@
     assign source_word[4] = drift_report_word;
     assign source_word[5] = unsolicited_report_word;
 
+    // ROOM
+    // Every report that arrives counts against the 64 until it leaves the read register, so
+    // one is dropped only when the queue holds 64, wherever the others wait. The count has a
+    // register of its own, so the room check starts from flops.
+    logic [6:0]          wait_count;
+    logic [6:0]          queue_count;
+    logic [6:0]          occupancy;          // queue_count + wait_count + arrived
+    logic [5:0]          free;               // free[j]: room for more than j reports
+    logic [SOURCES-1:0]  accepted;
+    logic [2:0]          offered;            // reports made in this cycle
+    logic [7:0]          offered_total;
+    logic [6:0]          filled;             // occupancy with the reports accepted in this cycle
+
+    logic [WAITING-1:0]  arrived;            // reports registered at arrival
+
     always_comb begin
-        for (int i = 0; i < SOURCES; i++) begin
-            candidate_word[i] = held[i] ? (held_word[i] & KEPT[i*64 +: 64]) | FIXED[i*64 +: 64] : source_word[i];
+        for (int j = 0; j < SOURCES; j++) begin
+            free[j] = occupancy < 7'(64 - j);
         end
     end
 
-    assign candidate = held | source_valid;
+    always_comb begin
+        logic [2:0] earlier;
 
+        earlier = '0;
+        for (int i = 0; i < SOURCES; i++) begin
+            accepted[i] = source_valid[i] && free[earlier];
+            earlier = earlier + 3'(accepted[i]);
+        end
+    end
+
+    // The sources are taken in turn while there is room, so the occupancy with this cycle's
+    // accepted reports is the occupancy with all that are offered, at most 64. The count
+    // then does not wait for the room check.
     always_comb begin
-        taken = '0;
-        entry_word = candidate_word[0];
-        for (int i = SOURCES - 1; i >= 0; i--) begin
-            if (candidate[i]) begin
-                taken = '0;
-                taken[i] = 1'b1;
-                entry_word = candidate_word[i];
-            end
+        offered = '0;
+        for (int i = 0; i < SOURCES; i++) begin
+            offered = offered + 3'(source_valid[i]);
         end
     end
 
-    assign entry_valid = candidate != '0;
-    assign overflow = held & ~taken & source_valid;
+    assign offered_total = 8'(occupancy) + 8'(offered);
+    assign filled = offered_total > 8'd64 ? 7'd64 : offered_total[6:0];
+
+    assign level = occupancy;
+
+    // WAITING REPORTS
+    // Every report but the time stamp waits here, up to five a cycle. An epoch entry in every
+    // cycle gives an offset report at every word, and the time stamps go first, so any source
+    // can fall behind the entry for as long as the queue has room. The reports are registered
+    // as they arrive and written in arrival order into 65 entries in five banks, entry p in
+    // bank p mod 5. The reports of a cycle go to consecutive entries, so each bank takes at
+    // most one: its word is selected once for the bank and goes straight to the entries'
+    // flops, with no select at each entry. The pointers are one-hot, so each entry's write
+    // enable is a gate or two on flops beside it. The oldest report is moved into a head
+    // register, from which the entry takes it, so the read mux over the entries ends at a
+    // flop. At most 64 reports wait, since each counts against the queue's 64.
+    localparam int BANKS = 5;
+    logic [WAIT_BITS-1:0]    wait_word [WAIT_DEPTH];
+    logic [WAIT_DEPTH-1:0]   write_slot;         // one-hot, the next entry to write
+    logic [WAIT_DEPTH-1:0]   read_slot;          // one-hot, the oldest entry
+    logic [BANKS-1:0]        write_bank;         // one-hot, the bank of the next entry to write
+    logic [6:0]              stored_waiting;     // in the entries, the head register not counted
+    logic [63:0]             kept_word [WAITING];
+    logic [WAIT_BITS-1:0]    arrival_word [WAITING];
+    logic [WAIT_BITS-1:0]    arrived_word [WAITING];
+    logic [BANKS-1:0]        position [WAITING]; // one-hot, the report's place among the cycle's
+    logic [WAIT_BITS-1:0]    bank_word [BANKS];
+    logic [BANKS-1:0]        at_least;           // at_least[j]: more than j reports stored
+    logic [2:0]              stored_number;
+    logic [WAIT_BITS-1:0]    oldest_word;
+    logic [WAIT_BITS-1:0]    head_word;
+    logic                    head_valid;
+    logic                    head_load;
+    logic                    wait_pop;
+    logic [63:0]             head_report;
+
+    // Offset reports use bits 47:44 and no ONU, the others bits 59:52 at most, so the two
+    // fields share bits of the entry
+    always_comb begin
+        for (int k = 0; k < WAITING; k++) begin
+            kept_word[k] = (source_word[k + 1] & KEPT[(k + 1)*64 +: 64]) | FIXED[(k + 1)*64 +: 64];
+            arrival_word[k] = {kept_word[k][62:60], kept_word[k][59:52] | {4'd0, kept_word[k][47:44]},
+                               kept_word[k][43:0]};
+        end
+    end
 
     always_ff @(posedge clk) begin
         if (reset) begin
-            held <= '0;
+            arrived <= '0;
         end else begin
-            held <= (held & ~taken) | (source_valid & ~(taken & ~held));
-            held[0] <= 1'b0;
+            arrived <= accepted[SOURCES-1:1];
         end
     end
 
     always_ff @(posedge clk) begin
-        for (int i = 0; i < SOURCES; i++) begin
-            if (!held[i] || taken[i]) begin
-                held_word[i] <= source_word[i];
+        for (int k = 0; k < WAITING; k++) begin
+            arrived_word[k] <= arrival_word[k];
+        end
+    end
+
+    always_comb begin
+        logic [BANKS-1:0] place;
+
+        place = BANKS'(1);
+        stored_number = '0;
+        for (int k = 0; k < WAITING; k++) begin
+            position[k] = place;
+            if (arrived[k]) begin
+                place = {place[BANKS-2:0], place[BANKS-1]};
+                stored_number = stored_number + 3'd1;
+            end
+        end
+    end
+
+    always_comb begin
+        for (int j = 0; j < BANKS; j++) begin
+            at_least[j] = stored_number > 3'(j);
+        end
+    end
+
+    // The j-th stored report of the cycle goes to the j-th entry from the write pointer, in bank
+    // write_bank + j
+    always_comb begin
+        for (int b = 0; b < BANKS; b++) begin
+            bank_word[b] = '0;
+            for (int k = 0; k < WAITING; k++) begin
+                logic chosen;
+
+                chosen = 1'b0;
+                for (int j = 0; j < BANKS; j++) begin
+                    chosen = chosen | (position[k][j] && write_bank[(b - j + BANKS) % BANKS]);
+                end
+                bank_word[b] = bank_word[b] | (arrived_word[k] & {WAIT_BITS{arrived[k] && chosen}});
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        for (int e = 0; e < WAIT_DEPTH; e++) begin
+            logic write;
+
+            write = 1'b0;
+            for (int j = 0; j < BANKS; j++) begin
+                write = write | (write_slot[(e + WAIT_DEPTH - j) % WAIT_DEPTH] && at_least[j]);
+            end
+            if (write) begin
+                wait_word[e] <= bank_word[e % BANKS];
             end
         end
     end
 
+    always_comb begin
+        oldest_word = '0;
+        for (int e = 0; e < WAIT_DEPTH; e++) begin
+            oldest_word = oldest_word | (wait_word[e] & {WAIT_BITS{read_slot[e]}});
+        end
+    end
+
+    // The head register takes the oldest entry when it is empty or taken
+    assign head_load = stored_waiting != '0 && (!head_valid || wait_pop);
+
+    always_ff @(posedge clk) begin
+        if (head_load) begin
+            head_word <= oldest_word;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            write_slot <= WAIT_DEPTH'(1);
+            write_bank <= BANKS'(1);
+            read_slot <= WAIT_DEPTH'(1);
+            stored_waiting <= '0;
+            head_valid <= 1'b0;
+            wait_count <= '0;
+        end else begin
+            for (int n = 0; n <= WAITING; n++) begin
+                if (stored_number == 3'(n)) begin
+                    write_slot <= (write_slot << n) | (write_slot >> (WAIT_DEPTH - n));
+                    write_bank <= (write_bank << (n % BANKS)) | (write_bank >> ((BANKS - n % BANKS) % BANKS));
+                end
+            end
+            if (head_load) begin
+                read_slot <= {read_slot[WAIT_DEPTH-2:0], read_slot[WAIT_DEPTH-1]};
+            end
+            stored_waiting <= stored_waiting + 7'(stored_number) - 7'(head_load);
+            head_valid <= head_load || (head_valid && !wait_pop);
+            wait_count <= wait_count + 7'(stored_number) - 7'(wait_pop);
+        end
+    end
+
+    // Offset reports keep bits 47:0, the others their ONU in bits 59:52 and bits 43:0
+    always_comb begin
+        if (head_word[54:52] == 3'd7) begin
+            head_report = {4'd7, 12'd0, head_word[47:0]};
+        end else begin
+            head_report = {1'b0, head_word[54:52], head_word[51:44], 8'd0, head_word[43:0]};
+        end
+    end
+
+    logic [1:0]   candidate;
+    logic [1:0]   taken;
+    logic         entry_valid;
+    logic [63:0]  entry_word;
+
+    assign candidate = {head_valid, accepted[0]};
+    assign wait_pop = taken[1];
+
+    // ENTRY
+    assign taken = accepted[0] ? 2'b01 : {head_valid, 1'b0};
+    assign entry_valid = candidate != '0;
+    assign entry_word = accepted[0] ? source_word[0] : head_report;
+
     // QUEUE
-    logic [6:0]  queue_count;       // stored and in the read register
     logic [6:0]  stored_count;      // stored and not yet read
 
-    assign level = queue_count;
     logic [5:0]  write_address;
     logic [5:0]  read_address;
     logic        read_loaded;
@@ -137,6 +305,7 @@
     (* keep *) logic [1:0]      output_case;
     (* keep *) logic [1:0][6:0] queue_case;
     (* keep *) logic [1:0][6:0] stored_case;
+    (* keep *) logic [1:0][6:0] occupancy_case;
     (* keep *) logic [5:0]      next_write_address;
     (* keep *) logic [5:0]      next_read_address;
     (* keep *) logic [63:0]     output_next;
@@ -157,6 +326,8 @@
             loaded_case[ready] = read_case[ready] || (read_loaded && !unload);
             valid_case[ready] = output_free ? bypass || unload : report_tvalid;
             output_case[ready] = bypass || unload;
+            // A report leaves the count at the output register or when it is dropped or lost
+            occupancy_case[ready] = filled - 7'(bypass) - 7'(drop_case[ready]) - 7'(unload);
 
             case ({push_case[ready], unload})
                 2'b10: queue_case[ready] = queue_count + 7'd1;
@@ -191,12 +362,14 @@
     always_ff @(posedge clk) begin
         if (reset) begin
             queue_count <= '0;
+            occupancy <= '0;
             stored_count <= '0;
             write_address <= '0;
             read_address <= '0;
             read_loaded <= 1'b0;
         end else begin
             queue_count <= queue_case[report_tready];
+            occupancy <= occupancy_case[report_tready];
             stored_count <= stored_case[report_tready];
             if (push) begin
                 write_address <= next_write_address;
@@ -226,14 +399,50 @@
     end
 
     // EVENTS
+    // Each report lost counts once, however many are lost in a cycle. The losses are
+    // registered as they happen and summed a cycle later, so the count's adder does not
+    // wait for the room check and report_tready.
+    logic [SOURCES-1:0] refused;
+    logic               dropped;
+    logic [2:0]         lost;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            refused <= '0;
+            dropped <= 1'b0;
+        end else begin
+            refused <= source_valid & ~accepted;
+            dropped <= drop;
+        end
+    end
+
+    always_comb begin
+        lost = 3'(dropped);
+        for (int i = 0; i < SOURCES; i++) begin
+            lost = lost + 3'(refused[i]);
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (reset) begin
             truncated_event <= 1'b0;
-            report_drop_event <= 1'b0;
+            report_drops <= '0;
         end else begin
             truncated_event <= trunc_valid;
-            report_drop_event <= drop || overflow != '0;
+            report_drops <= lost;
+        end
+    end
+
+`ifndef SYNTHESIS
+    always_ff @(posedge clk) begin
+        if (!reset) begin
+            assert (occupancy == queue_count + wait_count + 7'(arrived[0]) + 7'(arrived[1])
+                    + 7'(arrived[2]) + 7'(arrived[3]) + 7'(arrived[4]))
+                else $error("report_queue occupancy differs from the reports held");
+            assert (occupancy <= 7'd64)
+                else $error("report_queue holds more than 64 reports");
         end
     end
+`endif
 
 endmodule
--- a/rtl/uba.sv
+++ b/rtl/uba.sv
@@ -189,7 +189,7 @@
     logic         absent_event;
     logic         late_event;
     logic         truncated_event;
-    logic         report_drop_event;
+    logic [2:0]   report_drops;
     logic [6:0]   grant_level;
     logic [6:0]   report_level;
 
@@ -234,7 +234,7 @@
         .absent_event      (absent_event),
         .late_event        (late_event),
         .truncated_event   (truncated_event),
-        .report_drop_event (report_drop_event),
+        .report_drops      (report_drops),
         .grant_level       (grant_level),
         .report_level      (report_level)
     );
@@ -487,7 +487,7 @@
         .report_tvalid            (report_tvalid),
         .report_tready            (report_tready),
         .truncated_event          (truncated_event),
-        .report_drop_event        (report_drop_event),
+        .report_drops             (report_drops),
         .level                    (report_level)
     );
 
