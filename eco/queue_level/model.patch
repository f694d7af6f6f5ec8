--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -35,6 +35,7 @@
 LATE_COUNT = 0x238
 TRUNCATED_COUNT = 0x23C
 REPORT_DROP_COUNT = 0x240
+QUEUE_LEVEL = 0x244
 PHASE_TABLE = 0x300
 
 # RECORD KINDS
@@ -68,6 +69,10 @@
 STATE_COUNTS = 18
 APB_PULSE = 19
 ADJACENT_DRIFT = 20
+GRANTS_WAITING = 21
+WAIT_REPORTS = 22
+TAKE_REPORTS = 23
+RELEASE_LEVEL = 24
 
 # READ AND WRITE MODES
 ERROR = 1
@@ -224,6 +229,9 @@
         self.action(READ, address, expected, mode)
         self.clock += self.cost(address)
 
+    def read_level(self):
+        self.read(QUEUE_LEVEL, self.model.queue_level())
+
     def counters(self):
         model = self.model
         self.read(UNSOLICITED_COUNT, model.unsolicited)
@@ -324,6 +332,14 @@
             self.clock = segment.base
         return segment
 
+    # Grants that the bench offers without waiting for them to be taken
+    def offer(self, segment):
+        model = self.model
+        model.run(max(model.position, self.clock))
+        for entry, grant in segment.grants:
+            self.record(GRANT, segment.number << 112 | entry)
+            model.add_grant(*grant)
+
     def record_words(self, segment, end):
         model = self.model
         for position in [p for p in model.line.words if p >= end]:
@@ -990,7 +1006,7 @@
         read(address, value)
 
     # unmapped addresses
-    for address in (0x008, 0x0FC, 0x118, 0x1FC, 0x244, 0x2FC, 0x400, 0x800, 0xFFC):
+    for address in (0x008, 0x0FC, 0x118, 0x1FC, 0x248, 0x2FC, 0x400, 0x800, 0xFFC):
         read(address, 0, ERROR | FIRST_CYCLE)
         scenario.write(address, 0x12345678, ERROR | FIRST_CYCLE)
 
@@ -1309,8 +1325,160 @@
     return scenario
 
 
+# QUEUE LEVELS
+# QUEUE_LEVEL is read only while both levels hold still for far longer than a read takes, so
+# the value does not depend on which sys_clk cycle serves the read. Each level changes only at
+# a step that the bench waits for: a grant push, an awaited report, or reports taken one at a
+# time at report_tready.
+LEVEL_WINDOW = 4
+LEVEL_SPACING = 160
+LEVEL_FILL = (1, 15, 32, 15, 1)
+LEVEL_WAITING = 3
+LEVEL_BACKUP = (1, 1, 30, 33, 2)
+LEVEL_TAKES = (1, 31, 32, 1)
+LEVEL_GAPS = {0: 150, 5: 150, 11: 150, 17: 150}
+
+
+def queue_level():
+    scenario = Scenario("queue_level", phases=1)
+    model = scenario.model
+    read = scenario.read
+    scenario.read_level()
+
+    scenario.setup(tolerance=2, window=LEVEL_WINDOW, late=2, table=False)
+    scenario.epoch(0x00500000)
+    scenario.calibrate()
+    scenario.read_level()
+
+    # grant queue filled in steps, far ahead of the time base, with entries of kinds 00 and 11
+    total = sum(LEVEL_FILL) + LEVEL_WAITING
+    first = scenario.clock + 4000
+    starts = [first + LEVEL_SPACING * index for index in range(total)]
+    taken = 0
+    for step, count in enumerate(LEVEL_FILL):
+        segment = scenario.segment()
+        if step == 1:
+            segment.raw(0x0 << 62 | 0x12345678)
+            segment.raw(0x3 << 62 | 0x87654321)
+        for index in range(taken, taken + count):
+            segment.grant(110 + index % 8, 0, starts[index])
+        taken += count
+        scenario.send(segment)
+        scenario.read_level()
+
+    # grants beyond 64 wait at the port
+    segment = scenario.segment()
+    for index in range(taken, total):
+        segment.grant(110 + index % 8, 0, starts[index])
+    scenario.offer(segment)
+    scenario.action(GRANTS_WAITING, segment.number, LEVEL_WAITING)
+    scenario.clock += COST_DOMAIN
+    scenario.read_level()
+    scenario.write(QUEUE_LEVEL, m.MASK32)
+    scenario.read_level()
+    read(QUEUE_LEVEL + 4, 0, ERROR | FIRST_CYCLE)
+    assert model.queue_level() == 64
+    assert starts[0] + LEVEL_WINDOW > scenario.clock + 500, (starts[0], scenario.clock)
+
+    # A grant expires with the word at S + WINDOW + 2 and sends an absent report. The bench
+    # reads once the report is in, and the next grant is LEVEL_SPACING words later.
+    for start in starts:
+        expiry = start + LEVEL_WINDOW + 2
+        model.run(expiry + 1)
+        scenario.action(WAIT_REPORTS, m.ABSENT, model.absent)
+        scenario.clock = expiry + 30
+        scenario.read_level()
+        assert scenario.clock < expiry + LEVEL_SPACING - 20
+    assert model.absent == total and not model.queue
+
+    # reports back up behind report_tready, from grants that are stale on arrival
+    scenario.ready(0, LOW)
+    model.report_hold = 0
+    stale = scenario.clock - 3000
+    for count in LEVEL_BACKUP:
+        segment = scenario.segment()
+        for index in range(count):
+            segment.grant(120 + index % 4, 0, stale)
+            stale += 12
+        scenario.send(segment)
+        scenario.drain(150)
+        scenario.read_level()
+    assert model.report_drop == 2 and model.report_hold == m.REPORT_CAPACITY
+    scenario.read(REPORT_DROP_COUNT, model.report_drop)
+    for count in LEVEL_TAKES:
+        scenario.action(TAKE_REPORTS, count)
+        model.take_reports(count)
+        scenario.clock += 40
+        scenario.read_level()
+    assert model.report_hold == 0
+    scenario.ready(0, HIGH)
+    model.report_hold = None
+
+    # Workload, with its grants queued before the first word. Each read follows a time stamp
+    # that a long gap separates from the next burst.
+    count = 24
+    segment = scenario.segment(margin=500)
+    firsts = []
+    for index in range(count):
+        firsts.append(segment.cursor)
+        segment.burst(scenario.random.choice([3, 40, 77, 200]), scenario.random.randrange(1, 40),
+                      deviation=scenario.random.choice([-1, 0, 0, 1]),
+                      gap=LEVEL_GAPS.get(index, 12 + scenario.random.randrange(6)))
+    pushed = scenario.segment()
+    pushed.grants, segment.grants = segment.grants, []
+    scenario.send(pushed)
+    scenario.read_level()
+    scenario.send(segment, blocking=False)
+    for index in sorted(LEVEL_GAPS):
+        model.run(firsts[index + 1])
+        scenario.action(WAIT_REPORTS, m.TIME_STAMP, report_count(model, m.TIME_STAMP))
+        scenario.read_level()
+    scenario.wait_segment()
+    scenario.drain()
+    assert report_count(model, m.TIME_STAMP) == count and not model.queue
+    scenario.read_level()
+    scenario.counters()
+
+    # Both queues hold entries when sys_rst_n falls. Stale grants go first, because only the
+    # head grant can expire.
+    scenario.ready(0, LOW)
+    model.report_hold = 0
+    segment = scenario.segment()
+    stale = scenario.clock - 3000
+    for index in range(3):
+        segment.grant(125, 0, stale + 12 * index)
+    for index in range(4):
+        segment.grant(126 + index, 0, scenario.clock + 5000 + 20 * index)
+    scenario.send(segment)
+    scenario.drain(150)
+    scenario.read_level()
+    assert model.queue_level() == 2 << 16 | 4
+
+    # The reports still queued are lost, and the time base stays stopped after the release, so
+    # the grants that wait at the port stay queued.
+    scenario.action(HOLD_RESET, SYS_RESET, 1)
+    read(DOMAIN_STATUS, 0x1, UNCHECKED)
+    read(DOMAIN_STATUS, 0x1)
+    read(QUEUE_LEVEL, 0, ERROR | FIRST_CYCLE)
+    del model.reports[-model.report_hold:]
+    model.report_hold = None
+    model.queue.clear()
+    model.states.clear()
+    model.reset_counters()
+    model.config.reset_sys()
+    segment = scenario.segment()
+    for index in range(5):
+        segment.grant(130 + index, 0, 0x1000 + 20 * index)
+    scenario.offer(segment)
+    scenario.action(RELEASE_LEVEL, segment.number)
+    scenario.read_level()
+    scenario.ready(0, HIGH)
+    read(SYS_STATUS, 0)
+    return scenario
+
+
 SCENARIOS = [workload, backpressure, grants, sweep, drift, forwarding,
-             reset_sys, reset_rx, reset_apb, apb, capture, stale, apb_pulse, adjacent]
+             reset_sys, reset_rx, reset_apb, apb, capture, stale, apb_pulse, adjacent, queue_level]
 
 
 def main():
--- a/model/uba_model.py
+++ b/model/uba_model.py
@@ -21,6 +21,7 @@
 WORD_SLIP = 5
 
 REPORT_CAPACITY = 65  # output register and 64 queue entries
+GRANT_CAPACITY = 64
 PAYLOAD_CAPACITY = 1024
 PAYLOAD_SLACK = 8  # output and holding registers beyond the buffer
 
@@ -176,6 +177,19 @@
     def offset_report(self, mode, step=0):
         self.reports.append(Report(OFFSET << 60, self.era, mode, 0, step & MASK16))
 
+    def take_reports(self, count):
+        assert self.report_hold is not None and count <= self.report_hold
+        self.report_hold -= count
+
+    # QUEUE_LEVEL: the word in the output register is not counted, and grants past the
+    # capacity wait on the port
+    def queue_level(self):
+        grants = min(len(self.queue), GRANT_CAPACITY)
+        reports = 0
+        if self.report_hold is not None:
+            reports = max(0, self.report_hold - 1)
+        return reports << 16 | grants
+
     # STATE PIPELINE
     def drift_update(self, onu, deviation):
         config = self.config
