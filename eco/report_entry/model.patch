--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -76,6 +76,8 @@
 RELEASE_LEVEL = 24
 DROP_CHECK = 25
 DROP_SWEEP = 26
+WAIT_WORD = 27
+EPOCH_TRAIN = 28
 
 # READ AND WRITE MODES
 ERROR = 1
@@ -85,6 +87,7 @@
 UNCHECKED = 16
 RETRY = 32
 EITHER = 64
+DEFERRED = 128
 
 # READY MODES
 HIGH = 0
@@ -240,14 +243,14 @@
     def read_events(self):
         self.read(EVENT_STATUS, self.model.report_dropped)
 
-    def counters(self):
+    def counters(self, mode=0):
         model = self.model
-        self.read(UNSOLICITED_COUNT, model.unsolicited)
-        self.read(ABSENT_COUNT, model.absent)
-        self.read(LATE_COUNT, model.late)
-        self.read(TRUNCATED_COUNT, model.truncated)
-        self.read(REPORT_DROP_COUNT, model.report_drop)
-        self.read(RX_HIT_COUNT, model.hits & 0xFFFF)
+        self.read(UNSOLICITED_COUNT, model.unsolicited, mode)
+        self.read(ABSENT_COUNT, model.absent, mode)
+        self.read(LATE_COUNT, model.late, mode)
+        self.read(TRUNCATED_COUNT, model.truncated, mode)
+        self.read(REPORT_DROP_COUNT, model.report_drop, mode)
+        self.read(RX_HIT_COUNT, model.hits & 0xFFFF, mode)
 
     def check_state(self, onu):
         self.action(STATE_CHECK, onu, 0, self.model.state_word(onu))
@@ -297,6 +300,18 @@
         else:
             model.offset_report(m.OFFSET_STEP, step)
 
+    # Epoch entries in consecutive sys_clk cycles from the word at position, each with the value
+    # that T reaches at its load, which the bench works out from the epoch before. O is taken
+    # again at each word read after a load and stays as it was. Of 4k + 1 loads, 4k hold 3k words,
+    # and the last either has a word or leaves its retake to the next one, so exactly 3k + 1
+    # offset reports are made at any phase of the words.
+    def epoch_train(self, position, words):
+        count = 4 * ((words + 2) // 3) + 1
+        self.action(EPOCH_TRAIN, count, position)
+        for _ in range(3 * (count // 4) + 1):
+            self.model.offset_report(m.ZERO_OFFSET)
+        self.clock = max(self.clock, position + words + 20)
+
     def calibrate(self):
         model = self.model
         model.run(max(model.position, self.clock))
@@ -1617,9 +1632,257 @@
     return scenario
 
 
+# REPORTS AT THE QUEUE'S ENTRY
+# An epoch entry leaves the queued grants behind while every word is a hit, so each word read
+# after it expires a grant and gives an unsolicited report as well. A run of delimiter words
+# gives the hits, as TOLERANCE = 64 would, but only over words that the model knows. The
+# epoch goes in a few words into the run. Which words are read before it is not known here,
+# so the run's unsolicited reports may count F on the offset before or after its retake.
+ENTRY_WINDOW = 2
+ENTRY_LATE = 100
+ENTRY_SPACING = 2 * ENTRY_WINDOW + 2
+ENTRY_AHEAD = 3000
+ENTRY_PAST = 17         # E - S of the last grant
+ENTRY_LEAD = 8          # run words driven before the epoch is sent
+ENTRY_TAIL = 24
+EITHER_OFFSET = 6       # report check mode, beside those of uba_model.py
+
+# An epoch entry needs a free place in the grant queue, so at most 63 grants can be left behind
+ENTRY_LONGEST = m.GRANT_CAPACITY - 1
+ENTRY_ROUNDS = (3, 2, ENTRY_LONGEST)
+
+
+def offsets_taken(model):
+    return sum(1 for report in model.reports if report.word >> 60 == m.OFFSET and report.era == model.era)
+
+
+def entry_drain(scenario, count):
+    model = scenario.model
+
+    # grants far ahead of the time base
+    segment = scenario.segment()
+    first = scenario.clock + ENTRY_AHEAD
+    starts = [first + ENTRY_SPACING * index for index in range(count)]
+    for index, start in enumerate(starts):
+        segment.grant(1 + index, 0, start)
+    scenario.send(segment)
+    scenario.read_level()
+
+    # the run of hits, and the epoch that puts every grant past its window
+    run = scenario.segment()
+    words = ENTRY_LEAD + count + ENTRY_TAIL
+    run.place(run.cursor, 0, None, 0, words - 1, [DELIMITER] * (words - 1))
+    earlier = len(model.reports)
+    scenario.send(run, blocking=False)
+    scenario.action(WAIT_WORD, 0, run.cursor + ENTRY_LEAD)
+    model.run(run.end)
+    assert run.end < starts[0] - ENTRY_WINDOW
+    retake = offsets_taken(model)
+    for report in model.reports[earlier:]:
+        assert report.word >> 60 == m.UNSOLICITED
+        report.mode = EITHER_OFFSET
+        report.aux = retake
+    scenario.epoch(starts[-1] + ENTRY_PAST)
+    scenario.wait_segment()
+    scenario.drain(300)
+    assert not model.queue
+    return len(model.reports) - earlier
+
+
+# rx_clk stops before the window of G1 opens and restarts less than WINDOW + 64 words after it.
+# The first word taken after the restart is a hit, and either expires G1 as G2 matches, or
+# lies past both windows so that G1 and G2 expire in the first two words. The epoch before is
+# aligned and a stop moves the map by as many words as rx_clk misses, so the restart of each
+# shift meets sys_clk at its own phase.
+ENTRY_STOP = 81
+ENTRY_SHIFTS = (0, 1, 2)
+ENTRY_RESTART_WORDS = 12
+
+
+def entry_restart(scenario, epoch, shift, match):
+    model = scenario.model
+    stamps = report_count(model, m.TIME_STAMP)
+    segment = scenario.segment()
+    stop = epoch + 3 * ((segment.base + 60 - epoch) // 3) + shift
+    resume = stop + ENTRY_STOP
+    taken = resume - PIPELINE_WORDS
+    start = taken - 1 if match else taken - 1 - ENTRY_WINDOW - 4
+    segment.grant(1, 0, start - ENTRY_SPACING)
+    segment.grant(2, 0, start)
+    scenario.send(segment)
+    assert start - ENTRY_SPACING - ENTRY_WINDOW > stop and resume - start < ENTRY_WINDOW + 64
+
+    # the word before the first one taken after the restart holds a delimiter too
+    lead = PIPELINE_WORDS + 1
+    after = Segment(scenario, scenario.segments, resume - lead)
+    scenario.segments += 1
+    after.place(after.base, 0, None, 0, ENTRY_RESTART_WORDS - 1, [DELIMITER] * (ENTRY_RESTART_WORDS - 1))
+    earlier = len(model.reports)
+    scenario.stop_resume(after, stop, ENTRY_STOP, lead)
+    scenario.drain(300)
+    retake = offsets_taken(model) - 1
+    for report in model.reports[earlier:]:
+        if report.word >> 60 == m.UNSOLICITED:
+            report.mode = EITHER_OFFSET
+            report.aux = retake
+            report.mark = ENTRY_STOP
+        elif report.word >> 60 == m.TIME_STAMP:
+            report.mode = m.WORD_SLIP
+            report.aux = 2
+    assert not model.queue and report_count(model, m.TIME_STAMP) == int(match) + stamps
+
+
+# Every report that a source makes enters while the queue has room, with report_tready high
+def entry():
+    scenario = Scenario("entry", phases=1)
+    model = scenario.model
+    epoch = 0x00700000
+    scenario.setup(tolerance=2, window=ENTRY_WINDOW, late=ENTRY_LATE, table=False)
+    scenario.epoch(epoch, aligned=True)
+    scenario.calibrate()
+
+    for match in (False, True):
+        for shift in ENTRY_SHIFTS:
+            entry_restart(scenario, epoch, shift, match)
+            scenario.counters(DEFERRED)
+            scenario.calibrate()
+
+    for count in ENTRY_ROUNDS:
+        unsolicited = model.unsolicited
+        reports = entry_drain(scenario, count)
+        assert model.unsolicited - unsolicited == reports - 1 - count
+        scenario.read_level()
+        scenario.counters(DEFERRED)
+        scenario.calibrate()
+    assert model.report_drop == 0
+
+    entry_truncated(scenario)
+    entry_offsets(scenario)
+    return scenario
+
+
+# With report_tready low, the queue and the output register fill to REPORT_CAPACITY and every
+# later report is dropped and counted. Which types fill it is free, so each type's reports
+# need only be a prefix of those that the model lists.
+def entry_full():
+    scenario = Scenario("entry_full", phases=1)
+    model = scenario.model
+    scenario.setup(tolerance=2, window=ENTRY_WINDOW, late=ENTRY_LATE, table=False)
+    scenario.epoch(0x00800000)
+    scenario.calibrate()
+
+    scenario.ready(0, LOW)
+    earlier = len(model.reports)
+    offered = entry_drain(scenario, ENTRY_LONGEST)
+    for report in model.reports[earlier:]:
+        if report.word >> 60 in (m.ABSENT, m.UNSOLICITED):
+            report.prefix = True
+    model.report_drop = offered - m.REPORT_CAPACITY
+    model.report_dropped = 1
+    model.report_hold = m.REPORT_CAPACITY
+    scenario.read_level()
+    scenario.counters(DEFERRED)
+    scenario.read_events()
+
+    scenario.ready(0, HIGH)
+    model.report_hold = None
+    scenario.drain(300)
+    scenario.read_level()
+    scenario.calibrate()
+    scenario.read(REPORT_DROP_COUNT, model.report_drop, DEFERRED)
+    return scenario
+
+
+# EPOCH ENTRIES IN EVERY CYCLE
+# With epoch entries in consecutive cycles, each word read gives an offset report, so offset
+# reports come in three cycles of every four. Bursts that give time stamps and truncated-burst
+# reports in that stretch must still get every report into the queue while it has room. Three
+# words take four cycles, so the rounds put the first hit at each word of the three.
+TRAIN_WINDOW = 0
+TRAIN_LEAD = 14         # train words before the first hit that it covers
+TRAIN_TAIL = 11         # and after the last
+TRAIN_SHIFTS = (0, 1, 2)
+
+
+# The epoch is aligned, which in this bench gives the same T - n at every word read, so the
+# train leaves O and the word times as they were
+def train_setup(scenario, epoch):
+    scenario.sys_setup(window=TRAIN_WINDOW, late=ENTRY_LATE, threshold=0x7FFFFFFF, table=False)
+    scenario.epoch(epoch, aligned=True)
+    scenario.calibrate()
+
+
+def train_segment(scenario, epoch, shift):
+    segment = scenario.segment()
+    first = segment.cursor + TRAIN_LEAD
+    return segment, first + (shift - (first - epoch)) % 3
+
+
+def train_across(scenario, segment, hits):
+    scenario.send(segment, blocking=False)
+    scenario.epoch_train(hits[0] - TRAIN_LEAD, hits[-1] - hits[0] + TRAIN_LEAD + TRAIN_TAIL)
+    scenario.wait_segment()
+
+
+# Eleven bursts of one word fill the eight places of the payload buffer and the three words of
+# its output stage while payload_tready is low. Three more in the train write no word, and each
+# gives a truncated-burst report with no payload.
+TRUNCATED_FILL = 11
+TRUNCATED_LATER = 3
+TRUNCATED_GAP = 19      # words from the last burst that fills the buffer to the next
+
+
+def entry_truncated(scenario):
+    epoch = 0x00900000
+    train_setup(scenario, epoch)
+    model = scenario.model
+    truncated = model.truncated
+
+    for number, shift in enumerate(TRAIN_SHIFTS):
+        scenario.ready(1, LOW)
+        segment, first = train_segment(scenario, epoch, shift)
+        starts = [first + 3 * index for index in range(TRUNCATED_FILL)]
+        starts += [starts[-1] + TRUNCATED_GAP + 3 * index for index in range(TRUNCATED_LATER)]
+        onus = [1 + 16 * number + index for index in range(len(starts))]
+        for onu, start in zip(onus, starts):
+            segment.burst(onu, 1, first=start)
+        train_across(scenario, segment, starts[TRUNCATED_FILL:])
+
+        # no word of the last three bursts is written
+        for onu, start in zip(onus[TRUNCATED_FILL:], starts[TRUNCATED_FILL:]):
+            model.beats = [beat for beat in model.beats if beat.onu != onu]
+            model.truncated += 1
+            model.report(m.TRUNCATED, onu, start)
+        scenario.ready(1, HIGH)
+        scenario.drain(300)
+    assert model.truncated - truncated == TRUNCATED_LATER * len(TRAIN_SHIFTS) and model.report_drop == 0
+    scenario.counters(DEFERRED)
+
+
+# Bursts without payload 2 words apart give time stamps 2 or 3 cycles apart in the train
+OFFSET_BURSTS = 8
+
+
+def entry_offsets(scenario):
+    epoch = 0x00A00000
+    train_setup(scenario, epoch)
+    model = scenario.model
+    stamps = report_count(model, m.TIME_STAMP)
+
+    for number, shift in enumerate(TRAIN_SHIFTS):
+        segment, first = train_segment(scenario, epoch, shift)
+        starts = [first + 2 * index for index in range(OFFSET_BURSTS)]
+        for index, start in enumerate(starts):
+            segment.burst(40 + 10 * number + index, 0, first=start)
+        train_across(scenario, segment, starts)
+        scenario.drain(300)
+    assert report_count(model, m.TIME_STAMP) - stamps == OFFSET_BURSTS * len(TRAIN_SHIFTS) and model.report_drop == 0
+    scenario.counters(DEFERRED)
+
+
 SCENARIOS = [workload, backpressure, grants, sweep, drift, forwarding,
              reset_sys, reset_rx, reset_apb, apb, capture, stale, apb_pulse, adjacent, queue_level,
-             event_status]
+             event_status, entry, entry_full]
 
 
 def main():
