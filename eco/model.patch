diff -ruN a/model/canceller.py b/model/canceller.py
--- a/model/canceller.py	2026-12-21 22:20:27.871975775 +0000
+++ b/model/canceller.py	2026-12-21 22:20:49.282351436 +0000
@@ -76,6 +76,11 @@
     return (phase >> 33) & 0x7F, (phase >> 24) & 0x1FF
 
 
+def first_at_edge(event):
+    # switches and resets go before the slots of their edge
+    return event[1], 0 if event[0] in ('switch', 'reset') else 1
+
+
 class Engine:
     def __init__(self, index):
         self.index = index
@@ -137,6 +142,9 @@
         self.serial = 0
         self.clear_serial = 0
         self.group_start = None
+        self.group_held = False
+        self.hold_edges = []
+        self.hold_levels = []
         self.edge = None
         self.phase_log = None
 
@@ -206,8 +214,33 @@
         for address in range(CLEAR_LEN):
             self.schedule(edge + 1 + address, None, 'clear', (address, self.clear_serial))
 
+    def control(self, edge, data):
+        # HOLD takes the written bit one edge after the core takes the write
+        self.check_order(edge)
+        self.hold_edges.append(edge + 1)
+        self.hold_levels.append(data & 1)
+
+    def reset(self, edge, domain):
+        # the bus side holds no canceller state
+        if domain != 'core':
+            return
+
+        # a core reset leaves no mode loaded, clears HOLD and cuts off a write still on its way
+        self.switch(edge, [])
+        while self.hold_edges and self.hold_edges[-1] > edge:
+            self.hold_edges.pop()
+            self.hold_levels.pop()
+        self.hold_edges.append(edge)
+        self.hold_levels.append(0)
+
+    def held(self, step):
+        # the NCO step samples HOLD as it stood before that edge
+        index = bisect.bisect_right(self.hold_edges, step - 1) - 1
+        return index >= 0 and self.hold_levels[index] == 1
+
     def start_group(self, start):
         # the NCO steps at cycle -1, so a group at S + 1 is the new mode's first
+        self.group_held = self.held(start - 1)
         mode = self.mode_at(start - 1)
         settings = self.modes[mode][1] if mode >= 0 else [OFF] * self.engine_count
         for engine, setting in zip(self.engines, settings):
@@ -242,8 +275,8 @@
         e_i = residual(x_i, [term[1][0] for term in terms])
         e_q = residual(x_q, [term[1][1] for term in terms])
 
-        # phase detector and write-back
-        if void:
+        # phase detector and write-back, neither for a held group
+        if void or self.group_held:
             terms = []
         for engine, prediction, slope, (path, bin, weight, a, b) in terms:
             engine.error += e_i * slope[0] + e_q * slope[1]
@@ -253,13 +286,17 @@
 
     def run(self, events):
         for event in events:
-            if event[0] == 'switch':
+            if event[0] == 'switch' or event[0] == 'reset' and event[2] == 'core':
                 self.plan_switch(event[1])
-        ordered = sorted(events, key=lambda event: (event[1], 0 if event[0] == 'switch' else 1))
+        ordered = sorted(events, key=first_at_edge)
         results = []
         for event in ordered:
             if event[0] == 'switch':
                 self.switch(event[1], event[2])
+            elif event[0] == 'control':
+                self.control(event[1], event[2])
+            elif event[0] == 'reset':
+                self.reset(event[1], event[2])
             else:
                 _, edge, path, valid, x = event[:5]
                 residual_word = self.slot(edge, path, valid, x)
diff -ruN a/model/replay.py b/model/replay.py
--- a/model/replay.py	2026-12-21 22:20:27.872207570 +0000
+++ b/model/replay.py	2026-12-21 22:20:49.282922086 +0000
@@ -2,7 +2,7 @@
 
 import sys
 
-from model.canceller import Canceller, ModelError, Settings, split_iq
+from model.canceller import Canceller, ModelError, Settings, first_at_edge, split_iq
 
 SHOWN = 10
 
@@ -56,6 +56,14 @@
             if len(rest) != 1:
                 raise TraceError('switch needs 1 field')
             self.events.append(('switch', int(rest[0]), self.settings()))
+        elif kind == 'control':
+            if len(rest) != 2:
+                raise TraceError('control needs 2 fields')
+            self.events.append(('control', int(rest[0]), number(rest[1], 0, 0xFFFFFFFF, 16)))
+        elif kind == 'reset':
+            if len(rest) != 2 or rest[1] not in ('core', 'bus'):
+                raise TraceError('reset needs an edge and core or bus')
+            self.events.append(('reset', int(rest[0]), rest[1]))
         elif kind == 'slot' and self.with_valid:
             if len(rest) != 4:
                 raise TraceError('slot needs 4 fields')
@@ -138,11 +146,15 @@
 def write_trace(events, results, out):
     # emit a log in the bench's format, for round trips
     lookup = {(edge, path): word for edge, path, word in results}
-    for event in sorted(events, key=lambda event: (event[1], 0 if event[0] == 'switch' else 1)):
+    for event in sorted(events, key=first_at_edge):
         if event[0] == 'switch':
             for engine, setting in enumerate(event[2]):
                 out.write('TRACE cfg %d %d %010x %d %d %d\n' % ((engine,) + tuple(setting)))
             out.write('TRACE switch %d\n' % event[1])
+        elif event[0] == 'control':
+            out.write('TRACE control %d %08x\n' % (event[1], event[2]))
+        elif event[0] == 'reset':
+            out.write('TRACE reset %d %s\n' % (event[1], event[2]))
         elif event[3]:
             out.write('TRACE slot %d %d %08x %08x\n'
                       % (event[1], event[2], event[4], lookup[(event[1], event[2])]))
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py	2026-12-21 22:20:27.872258465 +0000
+++ b/model/selftest.py	2026-12-21 22:22:57.416176007 +0000
@@ -193,6 +193,168 @@
     equal(engine.read_bin(1, 5), (top - 2, bottom + 2), 'bin A after a small update')
 
 
+def loaded_model(freq=0, kp=31, ki=31, mu=15):
+    # one engine whose bins rise along every path, so every sample has a slope
+    model = Canceller()
+    model.phase_log = []
+    model.switch(0, one_engine(freq, kp, ki, mu))
+    model.advance(200)
+    for path in range(PATHS):
+        for bin in range(BINS):
+            model.engines[0].write_bin(path, bin, (bin << 20, 0))
+    return model
+
+
+def changed_words(model, reference):
+    pairs = zip(model.engines[0].banks, reference.engines[0].banks)
+    return sum(word != other for bank, other_bank in pairs for word, other in zip(bank, other_bank))
+
+
+@case
+def hold_follows_the_edge_rule():
+    # a write taken at T reaches the NCO step at T + 2, not the one at T + 1
+    x = join_iq(1000, 0)
+    for start, held in ((302, False), (303, True)):
+        model = Canceller()
+        model.switch(0, one_engine())
+        model.control(300, 1)
+        for path in range(PATHS):
+            model.slot(start + path, path, 1, x)
+        model.advance(start + 20)
+        for path in range(PATHS):
+            equal(model.engines[0].read_bin(path, 0) == (0, 0), held,
+                  'path %d bin 0 unchanged, NCO step at T + %d' % (path, start - 301))
+
+    # bits 31:1 of CONTROL do not hold
+    model = Canceller()
+    model.switch(0, one_engine())
+    model.control(300, 0xFFFFFFFE)
+    model.slot(310, 0, 1, x)
+    model.advance(330)
+    check(model.engines[0].read_bin(0, 0) != (0, 0), 'CONTROL bits 31:1 held the group')
+
+    # the first held group moves with the groups' own timing, not by a count
+    starts = [200, 204, 209, 215, 219, 226, 230, 238, 243, 247]
+    for write in range(190, 250):
+        model = loaded_model((1 << 33) + 777)
+        errors = []
+        for edge, kind in sorted([(write, 'control')] + [(start, 'slot') for start in starts]):
+            if kind == 'control':
+                model.control(edge, 1)
+            else:
+                model.slot(edge, 0, 1, join_iq(3000, 0))
+                errors.append(model.engines[0].error)
+        equal([error == 0 for error in errors], [start - 1 >= write + 2 for start in starts],
+              'groups without P after a write at %d' % write)
+
+
+@case
+def held_group_keeps_templates_and_loop():
+    # groups 0 to 3 adapt, the write at 229 holds group 4 (NCO step at 231) and every later one
+    freq = (3 << 33) | (100 << 24)
+    starts = [200 + 8 * group for group in range(12)]
+    samples = [join_iq(3000 - 150 * group, 40 * group) for group in range(12)]
+    held, free, early = loaded_model(freq, 2, 5), loaded_model(freq, 2, 5), loaded_model(freq, 2, 5)
+    words, loop = [], []
+    for group, start in enumerate(starts):
+        if group == 4:
+            held.control(229, 1)
+        words.append((held.slot(start, 0, 1, samples[group]), free.slot(start, 0, 1, samples[group])))
+        if group < 4:
+            early.slot(start, 0, 1, samples[group])
+        engine = held.engines[0]
+        loop.append((engine.error, free.engines[0].error, engine.integrator, engine.corrections[-1]))
+
+    # the held group outputs what release 1.0 outputs
+    equal(words[4][0], words[4][1], 'residual of the first held group')
+
+    # P is zero, I stays, c = I
+    for group in range(4, 12):
+        equal(loop[group][0], 0, 'P of held group %d' % group)
+        check(loop[group][1] != 0, 'P of group %d without the hold is zero' % group)
+    for group in range(5, 12):
+        equal(loop[group][2], loop[4][2], 'I after held group %d' % (group - 1))
+        equal(loop[group][3], loop[group][2], 'c of held group %d' % (group - 1))
+
+    # the NCO steps by F and the correction of four groups before
+    phases = [phases[0] for _, phases in held.phase_log]
+    corrections = [loop[group + 1][3] for group in range(11)]
+    for group in range(4, 11):
+        equal(phases[group + 1], (phases[group] + freq + corrections[group - 3]) & MASK,
+              'phi of group %d' % (group + 1))
+
+    # groups 0 to 3 finish their write-backs, held groups write nothing
+    for model in held, free, early:
+        model.advance(400)
+    equal(changed_words(held, early), 0, 'bank words that the held groups wrote')
+    check(changed_words(free, early) > 0, 'groups without the hold wrote nothing')
+
+
+@case
+def first_group_after_hold_adapts():
+    # HOLD clears with the write at 300: the NCO step at 301 still holds, the one at 305 adapts
+    model = loaded_model((1 << 33) + 777)
+    model.control(100, 1)
+    model.slot(298, 0, 1, join_iq(3000, 0))
+    model.control(300, 0)
+    errors = []
+    for start, path in ((302, 0), (306, 1), (310, 2)):
+        model.slot(start + path, path, 1, join_iq(3000, 0))
+        errors.append(model.engines[0].error)
+    model.advance(400)
+    equal([error != 0 for error in errors], [False, True, True], 'groups with P')
+    changed = [any(model.engines[0].read_bin(path, bin) != (bin << 20, 0) for bin in range(BINS))
+               for path in range(PATHS)]
+    equal(changed, [False, True, True, False], 'paths with written bins')
+
+
+@case
+def mode_load_under_hold():
+    # the load at 300 switches, clears and voids, and its groups stay held
+    freq = 7 << 33
+    x = join_iq(1000, 0)
+    model = loaded_model(5 << 33, 31, 31, 0)
+    events = [('control', 100, 1), ('switch', 300, one_engine(freq, 31, 31, 0))]
+    events += [('slot', 200 + 8 * group, 0, 1, x) for group in range(60)]
+    results = {(edge, path): word for edge, path, word in model.run(events)}
+    phases = dict(model.phase_log)
+    for group in range(38):
+        start = 304 + 8 * group
+        equal(phases[start][0], (group + 1) * freq & MASK, 'phi of group %d of the new mode' % group)
+        equal(results[(start, 0)], x, 'residual of group %d of the new mode' % group)
+    model.advance(800)
+    equal(changed_words(model, Canceller()), 0, 'bank words that the new mode wrote')
+    check(model.held(800), 'HOLD cleared by the load')
+
+
+def round_trip(events):
+    log = io.StringIO()
+    write_trace(events, Canceller().run(events), log)
+    equal(replay(log.getvalue().splitlines(True), out=io.StringIO()), 0, 'replay status of the trace')
+
+
+@case
+def core_reset_clears_hold():
+    x = join_iq(1000, 0)
+    events = [('switch', 0, one_engine()), ('control', 100, 1), ('slot', 150, 0, 1, x),
+              ('slot', 170, 0, 1, x), ('reset', 200, 'core'), ('switch', 400, one_engine()),
+              ('slot', 600, 0, 1, x), ('slot', 700, 0, 1, x)]
+    _, results = run(events)
+    equal(results[(170, 0)], x, 'residual after a held group')
+    check(results[(700, 0)] != x, 'group after the core reset did not adapt')
+    round_trip(events)
+
+
+@case
+def bus_reset_keeps_hold():
+    x = join_iq(1000, 0)
+    events = [('switch', 0, one_engine()), ('control', 100, 1), ('reset', 200, 'bus'),
+              ('switch', 400, one_engine()), ('slot', 600, 0, 1, x), ('slot', 700, 0, 1, x)]
+    _, results = run(events)
+    equal(results[(700, 0)], x, 'residual after a held group')
+    round_trip(events)
+
+
 def feed(receiver, words):
     return [receiver.push(word) for word in words]
 
