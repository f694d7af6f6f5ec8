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
 
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -237,9 +237,15 @@
 Reports and configuration
 ~~~~~~~~~~~~~~~~~~~~~~~~~
 
-Every report source has a one-entry holding register, and the sources enter
-the report queue one per cycle. When the queue is empty a report goes straight
-to the output register.
+The report queue takes one report per cycle, time stamps first, so a time
+stamp never waits. Offset and truncated-burst reports come at most once a
+burst and have a one-entry holding register each. Absent, drift and unsolicited
+reports come up to three in a cycle, and two a word in a drain of grants with
+hits, so they wait in arrival order in a buffer of 66 entries in flops, three
+banks of 22 that take at most one report each a cycle. Every report counts
+against the queue's 64 from the cycle in which it arrives, so the buffer can't
+overflow and a report is dropped only when the queue holds 64.
+When the queue is empty a report goes straight to the output register.
 
 APB writes reach the rx and sys domains through a request and acknowledge
 handshake with held data. Each register lives in the domain that uses it.
@@ -257,6 +263,11 @@
 never hides a drop. The flag is added by a metal-only ECO from the spare cells
 of Release 1.2, as in case 2 of section Spare cells.
 
+The buffer comes with Release 1.4, where REPORT_DROP_COUNT also advances by
+the number of reports dropped in a cycle. Releases 1.0 to 1.3 hold one report
+per source and lose one whenever higher sources take the entry in two
+consecutive cycles.
+
 Memories
 --------
 
