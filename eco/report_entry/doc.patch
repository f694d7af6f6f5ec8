--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -389,7 +389,10 @@
 
 When the report queue is empty, a report goes straight to the output register.
 When the queue holds 64 reports, new reports are dropped and counted in
-REPORT_DROP_COUNT, and from release 1.3 flagged in EVENT_STATUS.
+REPORT_DROP_COUNT, and from release 1.3 flagged in EVENT_STATUS. A report counts
+against the 64 from the cycle in which it is made, so reports made in the same
+cycle or in consecutive cycles all enter while the queue has room (from release
+1.4). Each dropped report advances REPORT_DROP_COUNT by one.
 
 Payload buffer
 --------------
@@ -605,8 +608,9 @@
   level is 64 while grant_tready is low for a full queue. Grants that wait on
   the stream at that time are not counted.
 - The report level (bits 22:16) counts the reports stored in the report queue,
-  0 to 64. The report in the output register (on report_tdata) is not counted.
-  A single report waiting at a low report_tready therefore reads 0, and a full
+  0 to 64, and from release 1.4 also those that wait at its entry. The report
+  in the output register (on report_tdata) is not counted. A single report
+  waiting at a low report_tready therefore reads 0, and a full
   queue reads 64 with 65 reports held. A report that goes straight to the
   output register is never counted.
 
@@ -641,6 +645,12 @@
 therefore reads 1 exactly when a report has been dropped in or after the cycle
 of the last clear, or since sys_rst_n was released.
 
+From release 1.4 the drops of a cycle are counted one sys_clk cycle later, so
+the bit is set and REPORT_DROP_COUNT advances in the cycle after the drop. A
+drop in the cycle before a clearing write then also leaves the bit set, and
+the bit reads 1 exactly when a report has been dropped in or after the cycle
+before the last clear.
+
 APB transfers
 -------------
 
@@ -695,9 +705,11 @@
      - the time base is loaded at once and queued grants are compared with it
    * - reports of different types in one cycle
      - each is queued, order between types free
+   * - reports of different types in one cycle with room for fewer of them (from release 1.4)
+     - as many enter as there is room for, which of them is free, and each of the rest is dropped and counted
    * - QUEUE_LEVEL read in the cycle in which a grant or report enters or leaves its queue
      - the read returns the level before that change
-   * - report dropped in the cycle in which a write of 1 clears EVENT_STATUS
+   * - report dropped in the cycle in which a write of 1 clears EVENT_STATUS, or from release 1.4 in the cycle before
      - the bit stays set
 
 Resets
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -237,9 +237,16 @@
 Reports and configuration
 ~~~~~~~~~~~~~~~~~~~~~~~~~
 
-Every report source has a one-entry holding register, and the sources enter
-the report queue one per cycle. When the queue is empty a report goes straight
-to the output register.
+The report queue takes one report per cycle, time stamps first, so a time
+stamp never waits. Every other report waits in arrival order in a buffer of 65
+entries in flops, five banks of 13 that take at most one report each a cycle.
+Up to five reports can come in one cycle. Absent and unsolicited reports come
+two a word in a drain of grants with hits, and with an epoch entry in every
+cycle an offset report comes at every word, so any source can fall behind the
+entry for many cycles. Every report counts against the queue's 64 from the
+cycle in which it arrives, so the buffer can't overflow and a report is
+dropped only when the queue holds 64.
+When the queue is empty a report goes straight to the output register.
 
 APB writes reach the rx and sys domains through a request and acknowledge
 handshake with held data. Each register lives in the domain that uses it.
@@ -257,6 +264,11 @@
 never hides a drop. The flag is added by a metal-only ECO from the spare cells
 of Release 1.2, as in case 2 of section Spare cells.
 
+The buffer comes with Release 1.4, where REPORT_DROP_COUNT also advances by
+the number of reports dropped in a cycle. Releases 1.0 to 1.3 hold one report
+per source and lose one whenever higher sources take the entry in two
+consecutive cycles.
+
 Memories
 --------
 
@@ -650,6 +662,11 @@
 3,839 um2 of macros. The outline is frozen with the RTL, and the figures are
 then recorded here.
 
+From Release 1.4 the report queue's buffer of 65 entries of 55 bits, with its
+pointers and head register, adds about 3,780 flops. Its synthesized netlist has
+63,130 cells and 8,761 um2 of cells, so the frozen core is 61.29% utilized at
+the floorplan.
+
 Repair before detailed routing works on estimates, so we set its margins from
 a comparison on b08c's routed block (before its ECO), read once with a fresh
 global route and once with its own extraction, func at SS:
