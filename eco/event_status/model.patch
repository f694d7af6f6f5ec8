--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -36,6 +36,7 @@
 TRUNCATED_COUNT = 0x23C
 REPORT_DROP_COUNT = 0x240
 QUEUE_LEVEL = 0x244
+EVENT_STATUS = 0x248
 PHASE_TABLE = 0x300
 
 # RECORD KINDS
@@ -73,6 +74,8 @@
 WAIT_REPORTS = 22
 TAKE_REPORTS = 23
 RELEASE_LEVEL = 24
+DROP_CHECK = 25
+DROP_SWEEP = 26
 
 # READ AND WRITE MODES
 ERROR = 1
@@ -224,6 +227,8 @@
             config.threshold = value & 0x7FFFFFFF
         elif PHASE_TABLE <= address < PHASE_TABLE + 0x100:
             config.phase_table[(address - PHASE_TABLE) // 4] = value & 0x3F
+        elif address == EVENT_STATUS:
+            self.model.write_events(value)
 
     def read(self, address, expected=0, mode=0):
         self.action(READ, address, expected, mode)
@@ -232,6 +237,9 @@
     def read_level(self):
         self.read(QUEUE_LEVEL, self.model.queue_level())
 
+    def read_events(self):
+        self.read(EVENT_STATUS, self.model.report_dropped)
+
     def counters(self):
         model = self.model
         self.read(UNSOLICITED_COUNT, model.unsolicited)
@@ -972,7 +980,7 @@
     for address, value in ((WINDOW, 8), (LATE, 4), (KP, 0), (KI, 0), (THRESHOLD, 0), (STATE_ONU, 0),
                            (STATE_LO, 0), (STATE_HI, 0), (SYS_STATUS, 0), (TIME_BASE, 0), (RX_OFFSET, 0),
                            (UNSOLICITED_COUNT, 0), (ABSENT_COUNT, 0), (LATE_COUNT, 0),
-                           (TRUNCATED_COUNT, 0), (REPORT_DROP_COUNT, 0)):
+                           (TRUNCATED_COUNT, 0), (REPORT_DROP_COUNT, 0), (EVENT_STATUS, 0)):
         read(address, value)
     for code in range(64):
         read(PHASE_TABLE + 4 * code, 0)
@@ -1006,7 +1014,7 @@
         read(address, value)
 
     # unmapped addresses
-    for address in (0x008, 0x0FC, 0x118, 0x1FC, 0x248, 0x2FC, 0x400, 0x800, 0xFFC):
+    for address in (0x008, 0x0FC, 0x118, 0x1FC, 0x24C, 0x2FC, 0x400, 0x800, 0xFFC):
         read(address, 0, ERROR | FIRST_CYCLE)
         scenario.write(address, 0x12345678, ERROR | FIRST_CYCLE)
 
@@ -1376,7 +1384,7 @@
     scenario.read_level()
     scenario.write(QUEUE_LEVEL, m.MASK32)
     scenario.read_level()
-    read(QUEUE_LEVEL + 4, 0, ERROR | FIRST_CYCLE)
+    read(EVENT_STATUS + 4, 0, ERROR | FIRST_CYCLE)
     assert model.queue_level() == 64
     assert starts[0] + LEVEL_WINDOW > scenario.clock + 500, (starts[0], scenario.clock)
 
@@ -1477,8 +1485,141 @@
     return scenario
 
 
+# EVENT STATUS
+# Reports are dropped only while report_tready holds the queue full. EVENT_STATUS and
+# REPORT_DROP_COUNT are read and written only once every stray hit has been reported, where
+# the model's flag is exact. The sweep's drops fall within a few cycles of an access, which
+# the model does not time, and the bench judges them against each other.
+EVENT_ROUNDS = 40
+EVENT_SWEEP_FIRST = 7
+EVENT_SWEEP_COUNT = 10
+COST_PROBE = 4 * COST_DOMAIN
+
+
+def event_status():
+    scenario = Scenario("event_status", phases=1)
+    model = scenario.model
+    read = scenario.read
+
+    def stray_hits(count):
+        segment = scenario.segment()
+        for _ in range(count):
+            segment.burst(0, 0, granted=False, gap=2)
+        scenario.send(segment)
+        scenario.drain(150)
+
+    def check(clear=None, tracked=True):
+        mode = (0 if clear is None else 1) | (0 if tracked else 2)
+        scenario.action(DROP_CHECK, mode, model.report_drop, (clear or 0) << 32 | model.report_dropped)
+        scenario.clock += 3 * COST_DOMAIN
+        if clear is not None:
+            assert clear & 1
+            model.write_events(clear)
+
+    # reset value, and bits 31:1 ignore writes
+    scenario.read_events()
+    for value in (m.MASK32, 0xFFFFFFFE, 1):
+        scenario.write(EVENT_STATUS, value)
+        scenario.read_events()
+    read(EVENT_STATUS + 4, 0, ERROR | FIRST_CYCLE)
+
+    scenario.setup(tolerance=2, window=2, late=1, table=False)
+    scenario.epoch(0x00600000)
+    scenario.calibrate()
+
+    # the queue and the output register fill without a drop
+    scenario.ready(0, LOW)
+    model.report_hold = 0
+    stray_hits(m.REPORT_CAPACITY)
+    assert model.report_drop == 0
+    check(tracked=False)
+
+    # set by one drop and held, and cleared neither by writes without bit 0 nor by writes
+    # to the registers next to it and to phase table entry 18
+    stray_hits(1)
+    check(tracked=False)
+    scenario.drain(3000)
+    for value in (0, 0xFFFFFFFE, 0x80000000):
+        scenario.write(EVENT_STATUS, value)
+        scenario.read_events()
+    for address in (REPORT_DROP_COUNT, QUEUE_LEVEL, PHASE_TABLE + 4 * 18):
+        scenario.write(address, m.MASK32)
+        scenario.read_events()
+    assert model.report_dropped == 1
+
+    # cleared by bit 0 alone and by all bits
+    scenario.write(EVENT_STATUS, 1)
+    scenario.read_events()
+    scenario.write(EVENT_STATUS, 1)
+    scenario.read_events()
+    stray_hits(3)
+    scenario.read_events()
+    scenario.write(EVENT_STATUS, m.MASK32)
+    scenario.read_events()
+    assert model.report_drop == 4 and model.report_dropped == 0
+
+    # Many drops, some rounds with none, some with reports taken first so that the queue has
+    # room, with clears and writes of other bits in between. The flag is set exactly when the
+    # count has moved since the last clear.
+    check(clear=1, tracked=False)
+    cleared_at = model.report_drop
+    for _ in range(EVENT_ROUNDS):
+        if scenario.random.random() < 0.3:
+            count = scenario.random.randrange(1, 6)
+            scenario.action(TAKE_REPORTS, count)
+            model.take_reports(count)
+            scenario.clock += 40
+        hits = scenario.random.choice([0, 0, 1, 2, 3, 5, 8])
+        if hits:
+            stray_hits(hits)
+        if scenario.random.random() < 0.3:
+            value = scenario.random.getrandbits(32) & ~1
+            scenario.write(EVENT_STATUS, value)
+        assert model.report_dropped == (model.report_drop != cleared_at)
+        if scenario.random.random() < 0.5:
+            check(clear=scenario.random.getrandbits(32) | 1)
+            cleared_at = model.report_drop
+        else:
+            check()
+    assert model.report_drop >= 100, model.report_drop
+
+    # one drop against each read and clearing write in the sweep
+    assert model.report_hold == m.REPORT_CAPACITY
+    scenario.action(DROP_SWEEP, EVENT_SWEEP_FIRST, EVENT_SWEEP_COUNT)
+    for _ in range(2 * EVENT_SWEEP_COUNT):
+        model.unsolicited += 1
+        model.hits += 1
+        model.report(m.UNSOLICITED, 0, 0)
+    model.write_events(1)
+    scenario.clock += 2 * EVENT_SWEEP_COUNT * COST_PROBE
+    check(tracked=False)
+    scenario.counters()
+
+    # sys_rst_n clears the bit, and the reports still queued are lost
+    stray_hits(2)
+    scenario.read_events()
+    scenario.action(HOLD_RESET, SYS_RESET, 1)
+    read(DOMAIN_STATUS, 0x1, UNCHECKED)
+    read(DOMAIN_STATUS, 0x1)
+    read(EVENT_STATUS, 0, ERROR | FIRST_CYCLE)
+    scenario.write(EVENT_STATUS, 1, ERROR | FIRST_CYCLE)
+    del model.reports[-model.report_hold:]
+    model.report_hold = None
+    model.queue.clear()
+    model.reset_counters()
+    model.config.reset_sys()
+    scenario.action(HOLD_RESET, SYS_RESET, 0)
+    read(DOMAIN_STATUS, 0, RETRY)
+    scenario.read_events()
+    read(REPORT_DROP_COUNT, 0)
+    scenario.ready(0, HIGH)
+    scenario.drain(300)
+    return scenario
+
+
 SCENARIOS = [workload, backpressure, grants, sweep, drift, forwarding,
-             reset_sys, reset_rx, reset_apb, apb, capture, stale, apb_pulse, adjacent, queue_level]
+             reset_sys, reset_rx, reset_apb, apb, capture, stale, apb_pulse, adjacent, queue_level,
+             event_status]
 
 
 def main():
--- a/model/uba_model.py
+++ b/model/uba_model.py
@@ -163,6 +163,7 @@
         self.late = 0
         self.truncated = 0
         self.report_drop = 0
+        self.report_dropped = 0
 
     # REPORTS
     def report(self, kind, onu, low, middle=0, mode=EXACT, mark=0, aux=0):
@@ -170,6 +171,7 @@
         if self.report_hold is not None:
             if self.report_hold >= REPORT_CAPACITY:
                 self.report_drop += 1
+                self.report_dropped = 1
                 return
             self.report_hold += 1
         self.reports.append(Report(word, self.era, mode, mark & MASK32, aux))
@@ -181,6 +183,11 @@
         assert self.report_hold is not None and count <= self.report_hold
         self.report_hold -= count
 
+    # EVENT_STATUS: a write with bit 0 set clears the drop flag, and other bits are ignored
+    def write_events(self, value):
+        if value & 1:
+            self.report_dropped = 0
+
     # QUEUE_LEVEL: the word in the output register is not counted, and grants past the
     # capacity wait on the port
     def queue_level(self):
