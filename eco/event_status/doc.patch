--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -381,7 +381,7 @@
 
 When the report queue is empty, a report goes straight to the output register.
 When the queue holds 64 reports, new reports are dropped and counted in
-REPORT_DROP_COUNT.
+REPORT_DROP_COUNT, and from release 1.3 flagged in EVENT_STATUS.
 
 Payload buffer
 --------------
@@ -565,6 +565,12 @@
      - RO
      - 0
      - bits 6:0 grant queue level, bits 22:16 report queue level (release 1.1)
+   * - 0x248
+     - EVENT_STATUS
+     - sys
+     - W1C
+     - 0
+     - bit 0 report dropped, cleared by writing 1 (release 1.3)
    * - 0x300 to 0x3FC
      - PHASE_TABLE
      - sys
@@ -602,6 +608,25 @@
 that clear the state banks after the release, so a read that reaches the sys
 domain in that time returns 0 even when grants wait on the stream.
 
+Event status
+------------
+
+EVENT_STATUS tells software whether a report has been dropped since it last
+cleared the register, without two reads of REPORT_DROP_COUNT. The register is
+present from release 1.3. In earlier releases its address is unmapped, so a
+read ends with apb_slverr.
+
+Bit 0 (REPORT_DROPPED) is set in the sys_clk cycle in which a report is
+dropped, the event that advances REPORT_DROP_COUNT. It stays set until software
+writes 1 to bit 0 or sys_rst_n is asserted. A write of 0 to bit 0 changes
+nothing, and bits 31:1 read 0 and ignore writes. Reads and writes end without
+error, under the rules of the other sys registers (section APB transfers).
+
+A write takes effect in the sys_clk cycle that serves it, after the request has
+crossed from pclk. A drop in that same cycle leaves the bit set. The bit
+therefore reads 1 exactly when a report has been dropped in or after the cycle
+of the last clear, or since sys_rst_n was released.
+
 APB transfers
 -------------
 
@@ -656,6 +681,8 @@
      - each is queued, order between types free
    * - QUEUE_LEVEL read in the cycle in which a grant or report enters or leaves its queue
      - the read returns the level before that change
+   * - report dropped in the cycle in which a write of 1 clears EVENT_STATUS
+     - the bit stays set
 
 Resets
 ------
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -250,6 +250,12 @@
 drops. It was added by an ECO on Release 1.0's routed database, in which
 the counts reach the APB block's read data flops over fourteen new nets.
 
+From Release 1.3, EVENT_STATUS holds one sticky flag in the sys_clk domain.
+The event that advances REPORT_DROP_COUNT sets it, and a write of 1 to bit 0 or
+the sys reset clears it. A drop wins over a clear in the same cycle, so a clear
+never hides a drop. The flag is added by a metal-only ECO from the spare cells
+of Release 1.2, as in case 2 of section Spare cells.
+
 Memories
 --------
 
