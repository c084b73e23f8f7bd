diff --git a/model/Makefile b/model/Makefile
index 44c53a6..4a99ef2 100644
--- a/model/Makefile
+++ b/model/Makefile
@@ -11,11 +11,13 @@ BUILD := $(abspath $(CURDIR)/../build/model)
 
 # MODELS THAT MUST PASS
 
-PASS := messages messages_eco bank_pipeline bank_pipeline_eco
+PASS := messages messages_eco messages_eco_beat_held bank_pipeline bank_pipeline_eco
 
 messages_SOURCE := messages.m
 messages_eco_SOURCE := messages.m
 messages_eco_SET := ECO=true
+messages_eco_beat_held_SOURCE := messages.m
+messages_eco_beat_held_SET := ECO=true BEAT_INDEPENDENT_OF_ACK=false
 bank_pipeline_SOURCE := bank_pipeline.m
 bank_pipeline_eco_SOURCE := bank_pipeline.m
 bank_pipeline_eco_SET := ECO=true
@@ -26,8 +28,8 @@ all: $(PASS:%=$(BUILD)/%.pass)
 
 FAIL := message_beat_held message_early_data message_snoop_passes_fill \
         bank_reverse_port bank_one_reverse_victim bank_drop_same_cycle \
-        bank_freed_victim bank_later_fills bank_eco_acknowledge bank_no_bypass \
-        bank_no_mark_check bank_wake_on_write
+        bank_freed_victim bank_later_fills bank_eco_acknowledge bank_eco_start_on_probe \
+        bank_no_bypass bank_no_mark_check bank_wake_on_write
 
 message_beat_held_SOURCE := messages.m
 message_beat_held_SET := BEAT_INDEPENDENT_OF_ACK=false
@@ -65,6 +67,10 @@ bank_eco_acknowledge_SOURCE := bank_pipeline.m
 bank_eco_acknowledge_SET := ECO=true ECO_PROBES_REVERSE=false
 bank_eco_acknowledge_EXPECT := no stale line after an acknowledge
 
+bank_eco_start_on_probe_SOURCE := bank_pipeline.m
+bank_eco_start_on_probe_SET := ECO=true ECO_NO_START_ON_PROBE=false
+bank_eco_start_on_probe_EXPECT := invalidate held by a fill that started with it
+
 bank_no_bypass_SOURCE := bank_pipeline.m
 bank_no_bypass_SET := PROBE_MATCHES_BEAT_REGISTER=false
 bank_no_bypass_EXPECT := no stale line after an acknowledge
diff --git a/model/bank_pipeline.m b/model/bank_pipeline.m
index 5bb0aeb..3f5d987 100644
--- a/model/bank_pipeline.m
+++ b/model/bank_pipeline.m
@@ -10,6 +10,7 @@ const
   LAST_STAMP : 2;                     -- probes in one run
 
   ECO : false;                        -- snoop drops matching fills, no wait
+  ECO_NO_START_ON_PROBE : true;       -- ECO: no fill starts on the edge of a probe
 
   -- decisions that the specification leaves open
   FILL_SEES_MARK_OF_SAME_CYCLE : true; -- last mark check sees a mark set now
@@ -96,6 +97,7 @@ type
     asid : Asid;                      -- sweep
     stamp : Stamp;
     matched : boolean;                -- wait set taken
+    held : 0..1;                      -- ECO invalidate: cycles held in the match stage
     waitFor : array [Entry] of boolean;
     laterFills : 0..ENTRIES + 1;      -- fills that arrived during the wait
     hit : array [RWay] of boolean;
@@ -368,7 +370,7 @@ begin
   -- DECISIONS
   now := bank;
   probeAdvances := probeGoesToRead();
-  fillStarts := fillMayStart();
+  fillStarts := fillMayStart() & !(ECO & ECO_NO_START_ON_PROBE & probeIn != 0);
   probeDone := false;
   wroteEntry := false;
   for i : Entry do
@@ -407,6 +409,9 @@ begin
       case 1, 2:
         bank.probe.op := INVALIDATE;
         bank.probe.line := probeIn - 1;
+        if ECO then
+          bank.probe.held := 0;
+        end;
       case 3:
         bank.probe.op := SWEEP;
         bank.probe.asid := 0;
@@ -445,6 +450,12 @@ begin
         probeDone := true;
       elsif probeAdvances then
         bank.probe.stage := PROBE_READ;
+      elsif ECO then
+        -- at most one write cycle of a fill that started before the probe
+        if now.probe.held = 1 then
+          error "invalidate held by a fill that started with it";
+        end;
+        bank.probe.held := 1;
       end;
 
     case SWEEP:
@@ -681,7 +692,8 @@ begin
   end;
 
   -- A full entry starts its write once the last one has finished, while the
-  -- probe sequencer is idle or waits for its wait set.
+  -- probe sequencer is idle or waits for its wait set. Under the ECO it does not
+  -- start on the edge that takes a probe.
   if fillStarts then
     started := false;
     for i : Entry do
diff --git a/model/tic_model.py b/model/tic_model.py
index dce5ce4..3a1c20b 100644
--- a/model/tic_model.py
+++ b/model/tic_model.py
@@ -46,6 +46,10 @@ CODE_CORRUPT = 2
 # TIMING AND SIZES
 FETCH_LATENCY = 7
 INVALIDATE_LATENCY = 6
+INVALIDATE_LIMIT = 8
+DROP_RELEASE = 3
+PROBE_EDGE = 2
+WRITE_START = 3
 SWEEP_LIMIT = 40
 PARITY_CLEAR_LIMIT = 4
 FILL_CREDIT_DELAY = 2
@@ -160,10 +164,10 @@ class Line:
     def reverse_set(self):
         return (self.bank, self.pline >> 3 & 0x1F)
 
-    def gone_from(self, ignore=None):
-        if ignore is None:
+    def gone_from(self, ignore=()):
+        if not ignore:
             return self.earliest
-        return min((window[0] for source, window in self.removals.items() if source is not ignore), default=FOREVER)
+        return min((window[0] for source, window in self.removals.items() if source not in ignore), default=FOREVER)
 
     def gone_by(self):
         return self.definite
@@ -193,7 +197,8 @@ class Packet:
     tag_check: bool
     data_check: bool
     acknowledged: float = FOREVER
-    waits: list = field(default_factory=list)
+    drops: list = field(default_factory=list)
+    hits: list = field(default_factory=list)
     saved: list = field(default_factory=list)
     setting: list | None = None
 
@@ -365,6 +370,8 @@ class IcacheModel:
         for packet in self.packets:
             if packet.op == INVALIDATE and packet.accepted + INVALIDATE_LATENCY < cycle and self.uncontended(packet):
                 raise Violation(f"{packet.describe()} waited for nothing and was not acknowledged at edge 6")
+            if packet.op == INVALIDATE and not packet.ahead and packet.accepted + INVALIDATE_LIMIT < cycle:
+                raise Violation(f"{packet.describe()} had no packet ahead and was not acknowledged by edge 8")
             if packet.op == SWEEP and not packet.ahead and packet.accepted + SWEEP_LIMIT < cycle:
                 raise Violation(f"{packet.describe()} not acknowledged within {SWEEP_LIMIT} cycles")
         for entry, deadline in self.unjustified:
@@ -486,7 +493,7 @@ class IcacheModel:
         return line.write != NO and line.written_from < end and line.gone_by() > start
 
     def definitely_valid(self, line, start, end, ignore=None):
-        return line.written_by <= start and line.gone_from(ignore) >= end
+        return line.written_by <= start and line.gone_from(() if ignore is None else (ignore,)) >= end
 
     def parity_exposed(self, line, end):
         # Fetches still in flight can invalidate a line with a parity error before a snoop probes it.
@@ -521,10 +528,13 @@ class IcacheModel:
                 continue
             if packet.op == SWEEP and packet.asid != entry.asid:
                 continue
-            if entry.allocated_after < packet.acknowledged and entry.released_by > packet.accepted:
+            if packet.op == INVALIDATE and not self.marked_by(entry, packet):
+                continue
+            earliest, latest = self.exposure(entry, packet)
+            if earliest < packet.acknowledged and entry.released_by > packet.accepted:
                 possible = True
             still_allocated = entry.last_beat is None or entry.last_beat >= packet.accepted
-            if packet.acknowledged <= start and entry.allocated_by <= packet.accepted and still_allocated:
+            if packet.acknowledged <= start and latest <= packet.accepted and still_allocated:
                 definite = True
         return possible, definite
 
@@ -533,27 +543,47 @@ class IcacheModel:
         for packet in self.marking:
             if not self.marked_by(entry, packet):
                 continue
-            if entry.allocated_after >= packet.acknowledged:
+            earliest, latest = self.exposure(entry, packet)
+            if earliest >= packet.acknowledged:
                 continue
-            if entry.allocated_by <= packet.accepted and (packet.acknowledged < FOREVER or not packet.ahead):
+            if latest <= packet.accepted and (packet.acknowledged < FOREVER or not packet.ahead):
                 return NO
             outcome = MAYBE
         return outcome
 
     def marked_by(self, entry, packet):
+        # With no packet ahead, an invalidate reaches the bank with the beats of its own
+        # cycle, and a fill whose first beat comes later is not dropped.
+        if packet.op == INVALIDATE:
+            if entry.first_beat is None or entry.pline != packet.line:
+                return False
+            return entry.first_beat <= packet.accepted or packet.ahead > 0
         return packet.op == INVALIDATE_ALL or (packet.asid == entry.asid and not entry.global_page)
 
+    def exposure(self, entry, packet):
+        # An invalidate finds only entries that hold a beat, a sweep or invalidate-all every
+        # allocated entry. The pair is the earliest and latest cycle from which the entry is there.
+        if packet.op == INVALIDATE:
+            return entry.first_beat, entry.first_beat
+        return entry.allocated_after, entry.allocated_by
+
     def stop_fills(self, packet, cycle):
         # A fill whose last beat came by this cycle may still wait for the bank, and the mark
         # then keeps it from being written. With no packet ahead, the mark reaches the bank
-        # with a last beat of this cycle, before the fill can set its valid bit.
+        # with a last beat of this cycle, before the fill can set its valid bit. An invalidate
+        # marks the fills of its line that hold a beat, and with no packet ahead its mark also
+        # stops every write that started at edge 0 or later.
         for entry in self.entries.values():
             line = entry.line
-            if line is None or line.write != YES or line.written_by <= cycle or entry.released_by <= cycle:
+            if line is None or line.write == NO or line.written_by <= cycle or entry.released_by <= cycle:
                 continue
             if not self.marked_by(entry, packet):
                 continue
-            line.write = NO if entry.last_beat == cycle and not packet.ahead else MAYBE
+            late = entry.last_beat == cycle or (packet.op == INVALIDATE and entry.last_beat + WRITE_START >= cycle)
+            if late and not packet.ahead:
+                line.write = NO
+            elif line.write == YES:
+                line.write = MAYBE
 
     def possibly_alive(self, entry, start, end):
         return entry.allocated_after < end and entry.released_by > start
@@ -642,10 +672,25 @@ class IcacheModel:
                 allowed.add(RETRY)
         if self.bank_busy(fetch.bank, start, end):
             allowed.add(RETRY)
+        if self.held_by_drop(fetch):
+            allowed.discard(MISS)
         if forced_error:
             allowed &= {HARDWARE_ERROR, RETRY}
         return allowed, blocks
 
+    def held_by_drop(self, fetch):
+        # With no packet ahead, a fetch accepted with an invalidate sees the drop mark in its
+        # compare while the dropped entry of its line and ASID is held. An entry whose last beat
+        # came at edge -3 or later cannot have committed before the mark.
+        for packet in self.marking:
+            if packet.op != INVALIDATE or packet.ahead or packet.accepted != fetch.accepted:
+                continue
+            for entry in packet.drops:
+                if entry.key == fetch.key and (entry.last_beat is None
+                                               or entry.last_beat + WRITE_START >= packet.accepted):
+                    return True
+        return False
+
     def bank_busy(self, bank, start, end):
         for entry in self.bank_entries[bank]:
             if entry.last_beat is not None and entry.last_beat < end and entry.released_by > start:
@@ -672,7 +717,7 @@ class IcacheModel:
             unmarked = True
             earliest = min((other.accepted for other in self.misses[fetch.key]), default=-FOREVER)
             for packet in self.marking:
-                if packet.op == SWEEP and packet.asid != fetch.asid:
+                if packet.op == INVALIDATE or (packet.op == SWEEP and packet.asid != fetch.asid):
                     continue
                 if packet.accepted < end and packet.acknowledged > earliest:
                     blocked = True
@@ -690,6 +735,7 @@ class IcacheModel:
         matches = self.matches(fetch, members)
         if status == HIT:
             sources = [line for line in matches if line.code == CODE_NONE and line.data[fetch.half] == data]
+            self.note_hit(fetch, sources)
             if len(sources) == 1:
                 self.set_written(sources[0], end)
 
@@ -711,6 +757,18 @@ class IcacheModel:
                 if len(sources) == 1:
                     self.set_written(sources[0], end)
 
+    def note_hit(self, fetch, sources):
+        # A copy of the line from before an invalidate with no packet ahead that a fetch accepted
+        # after the invalidate still hits was valid when the invalidate looked up the reverse set,
+        # so the status must be 1. Responses that come after the acknowledge are judged by the
+        # settled line instead.
+        for packet in self.packets:
+            if packet.op != INVALIDATE or packet.ahead or fetch.accepted <= packet.accepted:
+                continue
+            if sources and all(line.pline == packet.line and line.entry.first_beat <= packet.accepted
+                               for line in sources):
+                packet.hits.append(fetch)
+
     def parity_invalidation(self, fetch, end, members, matches):
         start = fetch.accepted
         half = fetch.half
@@ -883,9 +941,11 @@ class IcacheModel:
         tag_check, data_check = self.configuration[-1][2:]
         packet = Packet(op, addr, cycle, len(self.packets), tag_check, data_check)
         if op == INVALIDATE:
-            packet.waits = [entry for entry in self.bank_entries[packet.line & 7]
+            packet.drops = [entry for entry in self.bank_entries[packet.line & 7]
                             if entry.first_beat is not None and entry.pline == packet.line
                             and entry.released_by > cycle]
+            self.marking.append(packet)
+            self.stop_fills(packet, cycle)
             for line in self.reverse_sets[packet.reverse_set]:
                 if line.pline == packet.line or line.reverse_error[0] < FOREVER:
                     line.remove(packet, cycle)
@@ -939,7 +999,7 @@ class IcacheModel:
                     line.remove(other, cycle)
 
     def uncontended(self, packet):
-        if packet.ahead or packet.waits:
+        if packet.ahead:
             return False
         start = packet.accepted
         for entry in self.bank_entries[packet.line & 7]:
@@ -960,6 +1020,9 @@ class IcacheModel:
             if latency > INVALIDATE_LATENCY and self.uncontended(packet):
                 raise Violation(f"{packet.describe()} waited for nothing and was acknowledged after {latency} "
                                 "cycles instead of 6")
+            if latency > INVALIDATE_LIMIT and not packet.ahead:
+                raise Violation(f"{packet.describe()} had no packet ahead and was acknowledged after {latency} "
+                                "cycles; the limit is 8")
         if packet.op == SWEEP and not packet.ahead and latency > SWEEP_LIMIT:
             raise Violation(f"{packet.describe()} acknowledged after {latency} cycles; the limit is {SWEEP_LIMIT}")
         allowed = self.snoop_outcomes(packet, cycle)
@@ -967,6 +1030,10 @@ class IcacheModel:
             raise Violation(
                 f"acknowledge {status} ({ACK_NAMES[status]}) at cycle {cycle} for the {packet.describe()}; "
                 f"allowed: {status_list(allowed, ACK_NAMES)} (acknowledges are matched to packets in order)")
+        if status == ACK_MISS and packet.hits:
+            raise Violation(
+                f"acknowledge 0 (miss) at cycle {cycle} for the {packet.describe()}, but the "
+                f"{packet.hits[0].describe()} hit a copy of the line, which the invalidate must then have found")
         packet.acknowledged = cycle
         self.settle(packet, cycle, status)
 
@@ -979,23 +1046,42 @@ class IcacheModel:
             return self.inject_outcomes(packet, end)
         return {ACK_FAILED}
 
+    def cleared_by_stopped_write(self, packet, end):
+        # With no packet ahead, an acknowledge at edge 7 or 8 comes from a write that started at
+        # edge 0 or 1. When the only entry of the bank that could start then is a fill of the
+        # line, that write cleared every way of the line and every failing way of the set before
+        # the probe read it, and the drop mark stopped the write.
+        if packet.ahead or end - packet.accepted <= INVALIDATE_LATENCY:
+            return False
+        start = end - INVALIDATE_LATENCY - 1
+        candidates = [entry for entry in self.bank_entries[packet.line & 7]
+                      if entry.last_beat is not None and entry.last_beat + WRITE_START <= start
+                      and entry.released_by > start]
+        return (len(candidates) == 1 and candidates[0].pline == packet.line
+                and candidates[0].last_beat + WRITE_START == start)
+
     def invalidate_outcomes(self, packet, end):
         start = packet.accepted
-        for entry in packet.waits:
-            if entry.last_beat is None or entry.last_beat >= end:
-                raise Violation(
-                    f"{packet.describe()} acknowledged at cycle {end} before the fill of id {entry.ident:#x}, "
-                    f"whose first beat came at cycle {entry.first_beat}, was released")
+        if self.cleared_by_stopped_write(packet, end):
+            return {ACK_MISS}
         possible = definite = False
         for line in self.reverse_sets[packet.reverse_set]:
             if packet not in line.removals or not self.possibly_valid(line, start, end):
                 continue
             possible = True
             if line.pline == packet.line:
-                written = line.written_by <= start or (line.entry in packet.waits and line.write == YES)
+                written = line.written_by <= start
             else:
                 written = line.written_by <= start and line.reverse_error[1] <= start
-            if written and line.gone_from(packet) >= end and not self.parity_exposed(line, end):
+            # With no packet ahead, a fill of the line whose write could start at edge 2 or later
+            # never starts before the reverse read, since no write starts at edge 2 and the drop
+            # mark or the probe holds it from edge 3. It has evicted nothing that the probe reads.
+            ignore = [packet]
+            if not packet.ahead:
+                ignore += [source for source in line.removals if isinstance(source, Line)
+                           and source.pline == packet.line
+                           and source.written_from + WRITE_START >= packet.accepted + PROBE_EDGE]
+            if written and line.gone_from(ignore) >= end and not self.parity_exposed(line, end):
                 definite = True
         if definite:
             return {ACK_HIT}
@@ -1034,14 +1120,19 @@ class IcacheModel:
             scope = [line for lines in self.virtual_sets.values() for line in lines]
         lines = [line for line in scope if packet in line.removals]
         if packet.op == INVALIDATE:
-            for entry in packet.waits:
-                entry.released_by = min(entry.released_by, end)
-                if entry.line is not None and entry.line.write == YES:
-                    self.set_written(entry.line, end)
+            # A dropped entry is released a few cycles after its last beat, or after the write
+            # that the mark stopped, which ends before the acknowledge.
+            for entry in packet.drops:
+                if entry.last_beat is not None:
+                    entry.released_by = min(entry.released_by, max(entry.last_beat + DROP_RELEASE, end))
             candidates = [line for line in lines if self.possibly_valid(line, start, end)]
             for line in lines:
                 earlier = line.pline == packet.line and line.entry.first_beat <= start
-                if earlier or (status == ACK_HIT and len(candidates) == 1 and line in candidates):
+                if earlier and status == ACK_MISS and not packet.ahead:
+                    # The lookup found no copy, so a copy from before the invalidate was already gone
+                    # for every fetch accepted after it.
+                    line.remove(packet, start, start + 1)
+                elif earlier or (status == ACK_HIT and len(candidates) == 1 and line in candidates):
                     line.remove(packet, start, end)
                 elif status == ACK_MISS:
                     line.forget(packet)
diff --git a/tests/cases/bad_hit_behind_stopped_write.trace b/tests/cases/bad_hit_behind_stopped_write.trace
new file mode 100644
index 0000000..346172f
--- /dev/null
+++ b/tests/cases/bad_hit_behind_stopped_write.trace
@@ -0,0 +1,30 @@
+# expect: acknowledge 1 (hit) at cycle 68 for the invalidate of 0xabcd000 accepted at cycle 61; allowed: miss
+TRACE 0 RESET 1
+TRACE 4 RESET 0
+TRACE 6 CREDIT F
+TRACE 6 CREDIT S
+TRACE 7 CREDIT F
+TRACE 7 CREDIT S
+TRACE 8 CREDIT F
+TRACE 8 CREDIT S
+TRACE 9 CREDIT F
+TRACE 9 CREDIT S
+TRACE 20 FREQ 1000 1
+TRACE 23 MISS 40 1 0
+TRACE 27 FRSP 1 0
+TRACE 30 FILL 0 0 abcd000 0 0 a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a
+TRACE 31 FILL 0 1 abcd000 0 0 b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b
+TRACE 32 CREDIT F
+TRACE 33 CREDIT F
+TRACE 40 FREQ 1000 1
+TRACE 47 FRSP 0 a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a
+TRACE 50 FREQ 3000 2
+TRACE 53 MISS c0 2 1
+TRACE 57 FRSP 1 0
+TRACE 57 FILL 1 0 abcd000 0 0 1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e
+TRACE 58 FILL 1 1 abcd000 0 0 1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f
+TRACE 59 CREDIT F
+TRACE 60 CREDIT F
+TRACE 61 SNOOP 0 abcd000
+TRACE 62 CREDIT S
+TRACE 68 ACK 1
diff --git a/tests/cases/bad_hit_on_dropped_fill.trace b/tests/cases/bad_hit_on_dropped_fill.trace
new file mode 100644
index 0000000..ee73a01
--- /dev/null
+++ b/tests/cases/bad_hit_on_dropped_fill.trace
@@ -0,0 +1,12 @@
+# expect: accepted at cycle 40 answered hit
+TRACE 0 RESET 1
+TRACE 4 RESET 0
+TRACE 10 FREQ 0000001000 0001
+TRACE 13 MISS 000000040 0001 00
+TRACE 17 FRSP 1 0
+TRACE 20 FILL 00 0 00000abcd000 0 0 1111
+TRACE 21 FILL 00 1 00000abcd000 0 0 2222
+TRACE 21 SNOOP 0 00000abcd000
+TRACE 27 ACK 0
+TRACE 40 FREQ 0000001000 0001
+TRACE 47 FRSP 0 1111
diff --git a/tests/cases/bad_synonym_hit_after_miss_status.trace b/tests/cases/bad_synonym_hit_after_miss_status.trace
new file mode 100644
index 0000000..070d40b
--- /dev/null
+++ b/tests/cases/bad_synonym_hit_after_miss_status.trace
@@ -0,0 +1,47 @@
+# expect: fetch of 0x1000 ASID 0x1 accepted at cycle 64 answered hit
+TRACE 0 RESET 1
+TRACE 4 RESET 0
+TRACE 6 CREDIT F
+TRACE 6 CREDIT S
+TRACE 7 CREDIT F
+TRACE 7 CREDIT S
+TRACE 8 CREDIT F
+TRACE 8 CREDIT S
+TRACE 9 CREDIT F
+TRACE 9 CREDIT S
+TRACE 20 FREQ 1000 1
+TRACE 23 MISS 40 1 0
+TRACE 27 FRSP 1 0
+TRACE 30 FILL 0 0 abcd000 0 0 a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a
+TRACE 31 FILL 0 1 abcd000 0 0 b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b
+TRACE 32 CREDIT F
+TRACE 33 CREDIT F
+TRACE 40 FREQ 1000 1
+TRACE 47 FRSP 0 a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a
+TRACE 50 FREQ 3000 2
+TRACE 53 MISS c0 2 1
+TRACE 57 FRSP 1 0
+TRACE 57 FILL 1 0 abcd000 0 0 1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e
+TRACE 58 FILL 1 1 abcd000 0 0 1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f
+TRACE 58 FREQ 1000 1
+TRACE 59 CREDIT F
+TRACE 59 FREQ 1000 1
+TRACE 60 CREDIT F
+TRACE 61 FREQ 1000 1
+TRACE 61 SNOOP 0 abcd000
+TRACE 62 FREQ 1000 1
+TRACE 62 CREDIT S
+TRACE 64 FREQ 1000 1
+TRACE 65 FRSP 0 a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a
+TRACE 66 FRSP 2 0
+TRACE 68 FRSP 2 0
+TRACE 68 ACK 0
+TRACE 69 FRSP 1 0
+TRACE 71 FRSP 0 a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a
+TRACE 72 MISS 40 1 0
+TRACE 80 FILL 0 0 abcd000 0 0 c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0
+TRACE 81 FILL 0 1 abcd000 0 0 d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0
+TRACE 82 CREDIT F
+TRACE 83 CREDIT F
+TRACE 90 FREQ 1000 1
+TRACE 97 FRSP 0 c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0
diff --git a/tests/cases/good_snoop_drops_fill.trace b/tests/cases/good_snoop_drops_fill.trace
new file mode 100644
index 0000000..20be1e3
--- /dev/null
+++ b/tests/cases/good_snoop_drops_fill.trace
@@ -0,0 +1,26 @@
+# the snoop meets the first beat in one cycle, drops the fill and is acknowledged at edge 6
+TRACE 0 RESET 1
+TRACE 4 RESET 0
+TRACE 6 CREDIT F
+TRACE 6 CREDIT S
+TRACE 7 CREDIT F
+TRACE 7 CREDIT S
+TRACE 8 CREDIT F
+TRACE 8 CREDIT S
+TRACE 9 CREDIT F
+TRACE 9 CREDIT S
+TRACE 10 FREQ 0000001000 0001
+TRACE 13 MISS 000000040 0001 00
+TRACE 17 FRSP 1 0
+TRACE 20 SNOOP 0 00000abcd000
+TRACE 20 FILL 00 0 00000abcd000 0 0 1111
+TRACE 21 CREDIT S
+TRACE 22 CREDIT F
+TRACE 23 FREQ 0000001000 0001
+TRACE 25 FILL 00 1 00000abcd000 0 0 2222
+TRACE 26 ACK 0
+TRACE 27 CREDIT F
+TRACE 30 FRSP 2 0
+TRACE 33 FREQ 0000001000 0001
+TRACE 36 MISS 000000040 0001 00
+TRACE 40 FRSP 1 0
diff --git a/tests/cases/good_snoop_waits_for_fill.trace b/tests/cases/good_snoop_waits_for_fill.trace
deleted file mode 100644
index 50a1730..0000000
--- a/tests/cases/good_snoop_waits_for_fill.trace
+++ /dev/null
@@ -1,24 +0,0 @@
-# the snoop meets the first beat in one cycle and waits for the fill
-TRACE 0 RESET 1
-TRACE 4 RESET 0
-TRACE 6 CREDIT F
-TRACE 6 CREDIT S
-TRACE 7 CREDIT F
-TRACE 7 CREDIT S
-TRACE 8 CREDIT F
-TRACE 8 CREDIT S
-TRACE 9 CREDIT F
-TRACE 9 CREDIT S
-TRACE 10 FREQ 0000001000 0001
-TRACE 13 MISS 000000040 0001 00
-TRACE 17 FRSP 1 0
-TRACE 20 SNOOP 0 00000abcd000
-TRACE 20 FILL 00 0 00000abcd000 0 0 1111
-TRACE 21 CREDIT S
-TRACE 22 CREDIT F
-TRACE 25 FILL 00 1 00000abcd000 0 0 2222
-TRACE 27 CREDIT F
-TRACE 33 ACK 1
-TRACE 33 FREQ 0000001000 0001
-TRACE 36 MISS 000000040 0001 00
-TRACE 40 FRSP 1 0
diff --git a/tests/cases/good_synonym_gone_behind_stopped_write.trace b/tests/cases/good_synonym_gone_behind_stopped_write.trace
new file mode 100644
index 0000000..4b59a2c
--- /dev/null
+++ b/tests/cases/good_synonym_gone_behind_stopped_write.trace
@@ -0,0 +1,46 @@
+# the write of the synonym's fill starts at edge 0 and evicts the cached copy before it is stopped, so the
+# invalidate answers miss at edge 7, and the cached copy hits at edge -3, retries from edge -2 to 0 and misses from edge 1
+TRACE 0 RESET 1
+TRACE 4 RESET 0
+TRACE 6 CREDIT F
+TRACE 6 CREDIT S
+TRACE 7 CREDIT F
+TRACE 7 CREDIT S
+TRACE 8 CREDIT F
+TRACE 8 CREDIT S
+TRACE 9 CREDIT F
+TRACE 9 CREDIT S
+TRACE 20 FREQ 1000 1
+TRACE 23 MISS 40 1 0
+TRACE 27 FRSP 1 0
+TRACE 30 FILL 0 0 abcd000 0 0 a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a
+TRACE 31 FILL 0 1 abcd000 0 0 b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b0b
+TRACE 32 CREDIT F
+TRACE 33 CREDIT F
+TRACE 40 FREQ 1000 1
+TRACE 47 FRSP 0 a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a
+TRACE 50 FREQ 3000 2
+TRACE 53 MISS c0 2 1
+TRACE 57 FRSP 1 0
+TRACE 57 FILL 1 0 abcd000 0 0 1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e1e
+TRACE 58 FILL 1 1 abcd000 0 0 1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f1f
+TRACE 58 FREQ 1000 1
+TRACE 59 CREDIT F
+TRACE 59 FREQ 1000 1
+TRACE 60 CREDIT F
+TRACE 61 FREQ 1000 1
+TRACE 61 SNOOP 0 abcd000
+TRACE 62 FREQ 1000 1
+TRACE 62 CREDIT S
+TRACE 65 FRSP 0 a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a0a
+TRACE 66 FRSP 2 0
+TRACE 68 FRSP 2 0
+TRACE 68 ACK 0
+TRACE 69 FRSP 1 0
+TRACE 72 MISS 40 1 0
+TRACE 80 FILL 0 0 abcd000 0 0 c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0
+TRACE 81 FILL 0 1 abcd000 0 0 d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0d0
+TRACE 82 CREDIT F
+TRACE 83 CREDIT F
+TRACE 90 FREQ 1000 1
+TRACE 97 FRSP 0 c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0c0
diff --git a/tests/test_tic_model.py b/tests/test_tic_model.py
index 63aa301..32bacd5 100644
--- a/tests/test_tic_model.py
+++ b/tests/test_tic_model.py
@@ -811,38 +811,192 @@ def test_invalidate_all_drops_an_outstanding_fill():
 
 # ORDERING
 
-def test_fill_before_the_snoop_is_waited_for():
+def test_fill_before_the_snoop_is_dropped():
     trace = Trace()
     trace.fetch(20, LINE_A, 1, 1)
     trace.miss(24, LINE_A, 1, 0)
     trace.beat(30, 0, 0, PAGE_A, block(10))
-    trace.snoop(30, 0, physical(PAGE_A, LINE_A), 45, 1)
+    trace.snoop(30, 0, physical(PAGE_A, LINE_A), 36, 0)
     trace.beat(40, 0, 1, PAGE_A, block(11))
     trace.fetch(45, LINE_A, 1, 1)
     trace.miss(49, LINE_A, 1, 0)
     trace.check()
 
 
-def test_snoop_acknowledged_before_a_waited_fill_is_rejected():
+def test_snoop_of_a_buffered_fill_waits_for_nothing():
     trace = Trace()
     trace.fetch(20, LINE_A, 1, 1)
     trace.miss(24, LINE_A, 1, 0)
     trace.beat(30, 0, 0, PAGE_A, block(10))
-    trace.snoop(30, 0, physical(PAGE_A, LINE_A), 36, 0)
+    trace.snoop(30, 0, physical(PAGE_A, LINE_A), 45, 0)
     trace.beat(40, 0, 1, PAGE_A, block(11))
-    trace.rejects("before the fill of id 0x0")
+    trace.rejects("not acknowledged at edge 6")
+
+
+def test_dropped_fill_does_not_count_as_a_hit():
+    trace = Trace()
+    trace.fetch(20, LINE_A, 1, 1)
+    trace.miss(24, LINE_A, 1, 0)
+    trace.fill(30, 0, PAGE_A, 10)
+    trace.snoop(31, 0, physical(PAGE_A, LINE_A), 37, 1)
+    trace.rejects("allowed: miss")
 
 
-def test_hit_after_a_snoop_that_waited_for_its_fill_is_rejected():
+def test_hit_on_a_dropped_fill_is_rejected():
     trace = Trace()
     trace.fetch(20, LINE_A, 1, 1)
     trace.miss(24, LINE_A, 1, 0)
     trace.fill(30, 0, PAGE_A, 10)
-    trace.snoop(31, 0, physical(PAGE_A, LINE_A), 45, 1)
+    trace.snoop(31, 0, physical(PAGE_A, LINE_A), 37, 0)
     trace.fetch(45, LINE_A, 1, 0, block(10))
     trace.rejects("answered hit")
 
 
+def test_fetch_of_a_dropped_fill_retries_until_its_last_beat():
+    trace = Trace()
+    trace.fetch(20, LINE_A, 1, 1)
+    trace.miss(24, LINE_A, 1, 0)
+    trace.beat(30, 0, 0, PAGE_A, block(10))
+    trace.snoop(30, 0, physical(PAGE_A, LINE_A), 36, 0)
+    trace.fetch(37, LINE_A, 1, 2)
+    trace.beat(60, 0, 1, PAGE_A, block(11))
+    trace.check()
+
+
+def test_miss_on_a_held_dropped_fill_is_rejected():
+    trace = Trace()
+    trace.fetch(20, LINE_A, 1, 1)
+    trace.miss(24, LINE_A, 1, 0)
+    trace.beat(30, 0, 0, PAGE_A, block(10))
+    trace.snoop(30, 0, physical(PAGE_A, LINE_A), 36, 0)
+    trace.fetch(37, LINE_A, 1, 1)
+    trace.beat(60, 0, 1, PAGE_A, block(11))
+    trace.rejects("answered miss")
+
+
+def test_first_beat_after_an_idle_snoop_is_not_dropped():
+    trace = Trace()
+    trace.fetch(20, LINE_A, 1, 1)
+    trace.miss(24, LINE_A, 1, 0)
+    trace.snoop(30, 0, physical(PAGE_A, LINE_A), 36, 0)
+    trace.beat(31, 0, 0, PAGE_A, block(10))
+    trace.fetch(33, LINE_A, 1, 2)
+    trace.beat(40, 0, 1, PAGE_A, block(11))
+    trace.rejects("answered retry")
+
+
+@pytest.mark.parametrize("ack, passes", [(38, True), (39, False)])
+def test_invalidate_behind_a_fill_write_is_acknowledged_by_edge_eight(ack, passes):
+    trace = Trace()
+    trace.fetch(20, LINE_D, 1, 1)
+    trace.miss(24, LINE_D, 1, 0)
+    trace.fill(28, 0, PAGE_D, 10)
+    trace.snoop(30, 0, physical(PAGE_A, LINE_A), ack, 0)
+    if passes:
+        trace.check()
+    else:
+        trace.rejects("by edge 8")
+
+
+def synonym_against_a_fill(last, ack, status):
+    # Line A is cached under ASID 1, and a fill of its physical line for the synonym under ASID 2
+    # takes its last beat at the given edge of an invalidate accepted at cycle 61.
+    trace = cached_a()
+    synonym = LINE_A | 0x2000
+    trace.fetch(50, synonym, 2, 1)
+    trace.miss(53, synonym, 2, 1)
+    trace.beat(61 + last - 1, 1, 0, PAGE_A, block(30))
+    trace.beat(61 + last, 1, 1, PAGE_A, block(31))
+    trace.snoop(61, 0, physical(PAGE_A, LINE_A), 61 + ack, status)
+    return trace
+
+
+@pytest.mark.parametrize("last", [-1, 0])
+def test_synonym_is_found_when_the_fill_had_not_started(last):
+    synonym_against_a_fill(last, 6, 1).check()
+    synonym_against_a_fill(last, 6, 0).rejects(r"allowed: hit \(")
+
+
+@pytest.mark.parametrize("last, ack", [(-3, 7), (-2, 8)])
+def test_synonym_is_gone_behind_a_stopped_write(last, ack):
+    synonym_against_a_fill(last, ack, 0).check()
+    synonym_against_a_fill(last, ack, 1).rejects(r"allowed: miss \(")
+
+
+def test_another_fill_may_hold_the_bank_instead_of_the_stopped_write():
+    trace = synonym_against_a_fill(-2, 8, 1)
+    trace.fetch(41, LINE_D, 1, 1)
+    trace.miss(45, LINE_D, 1, 0)
+    trace.fill(55, 0, PAGE_D, 10)
+    trace.check()
+
+
+@pytest.mark.parametrize("last, ack, edge, message", [
+    (-3, 7, 3, "accepted at cycle 64 answered hit"),
+    (-2, 8, 1, "which the invalidate must then have found")])
+def test_hit_on_the_synonym_after_the_invalidate_contradicts_status_zero(last, ack, edge, message):
+    trace = synonym_against_a_fill(last, ack, 0)
+    trace.fetch(61 + edge, LINE_A, 1, 0, block(10))
+    trace.rejects(message)
+
+
+def test_synonym_may_hit_before_an_acknowledge_of_status_one():
+    trace = synonym_against_a_fill(-1, 6, 1)
+    trace.fetch(64, LINE_A, 1, 0, block(10))
+    trace.check()
+
+
+@pytest.mark.parametrize("last, ack, status", [(-3, 7, 0), (-2, 8, 0), (-1, 6, 1)])
+def test_no_copy_of_the_line_hits_after_either_status(last, ack, status):
+    trace = synonym_against_a_fill(last, ack, status)
+    trace.fetch(61 + ack, LINE_A, 1, 0, block(10))
+    trace.rejects(f"accepted at cycle {61 + ack} answered hit")
+
+
+@pytest.mark.parametrize("last", [None, -3, -2])
+def test_fetch_with_the_invalidate_of_its_dropped_fill_retries(last):
+    for status, passes in ((2, True), (1, False)):
+        trace = Trace()
+        trace.fetch(20, LINE_A, 1, 1)
+        trace.miss(24, LINE_A, 1, 0)
+        if last is None:
+            trace.beat(30, 0, 0, PAGE_A, block(10))
+            trace.beat(45, 0, 1, PAGE_A, block(11))
+        else:
+            trace.fill(31 + last - 1, 0, PAGE_A, 10)
+        trace.snoop(31, 0, physical(PAGE_A, LINE_A), 37 if last is None else 37 + max(0, last + 4), 0)
+        trace.fetch(31, LINE_A, 1, status)
+        if passes:
+            trace.check()
+        else:
+            trace.rejects("accepted at cycle 31 answered miss")
+
+
+@pytest.mark.parametrize("last, passes", [(-4, True), (-3, False)])
+def test_fill_stopped_by_the_invalidate_never_hits(last, passes):
+    trace = Trace()
+    trace.fetch(20, LINE_A, 1, 1)
+    trace.miss(24, LINE_A, 1, 0)
+    trace.fill(31 + last - 1, 0, PAGE_A, 10)
+    trace.snoop(31, 0, physical(PAGE_A, LINE_A), 37 if last < -3 else 38, 1 if last < -3 else 0)
+    trace.fetch(34, LINE_A, 1, 0, block(10))
+    if passes:
+        trace.check()
+    else:
+        trace.rejects("accepted at cycle 34 answered hit")
+
+
+def test_fetch_after_the_invalidate_of_its_dropped_fill_may_miss():
+    trace = Trace()
+    trace.fetch(20, LINE_A, 1, 1)
+    trace.miss(24, LINE_A, 1, 0)
+    trace.fill(28, 0, PAGE_A, 10)
+    trace.snoop(31, 0, physical(PAGE_A, LINE_A), 39, 0)
+    trace.fetch(32, LINE_A, 1, 1)
+    trace.miss(36, LINE_A, 1, 0)
+    trace.check()
+
+
 def test_fill_after_the_snoop_is_written():
     trace = Trace()
     trace.fetch(20, LINE_A, 1, 1)
@@ -853,7 +1007,7 @@ def test_fill_after_the_snoop_is_written():
     trace.check()
 
 
-def test_synonym_fills_of_one_bank_are_both_waited_for():
+def test_synonym_fills_of_one_bank_are_both_dropped():
     trace = Trace()
     synonym = LINE_A | 0x2000
     trace.fetch(20, LINE_A, 1, 1)
@@ -862,9 +1016,12 @@ def test_synonym_fills_of_one_bank_are_both_waited_for():
     trace.miss(25, synonym, 2, 1)
     trace.fill(30, 0, PAGE_A, 10)
     trace.beat(32, 1, 0, PAGE_A, block(30))
-    trace.snoop(33, 0, physical(PAGE_A, LINE_A), 40, 1)
+    trace.snoop(32, 0, physical(PAGE_A, LINE_A), 38, 0)
     trace.beat(41, 1, 1, PAGE_A, block(31))
-    trace.rejects("before the fill of id 0x1")
+    trace.fetch(45, synonym, 2, 1)
+    trace.miss(49, synonym, 2, 1)
+    trace.fetch(46, LINE_A, 1, 0, block(10))
+    trace.rejects("accepted at cycle 46 answered hit")
 
 
 def test_injection_holds_its_bank():
@@ -1132,6 +1289,7 @@ class SimEntry:
     ready: int = 0
     sweep_mark: bool = False
     drop_mark: bool = False
+    held_until: int = 0
 
     @property
     def pline(self):
@@ -1247,6 +1405,7 @@ class SimpleCache:
                 self.invalidate(victim)
         for bank in range(8):
             self.fill_write(bank, cycle)
+        self.release_marked(cycle)
         self.serve_snoop(cycle)
         for accepted, addr, asid in self.lookups.pop(cycle, []):
             self.responses[accepted + 7] = self.lookup(cycle, addr, asid)
@@ -1368,7 +1527,7 @@ class SimpleCache:
             entry.first_beat = cycle
             entry.paddr, entry.global_page, entry.error = paddr, global_page, error
         if len(entry.beats) == 2:
-            entry.ready = cycle + self.random.randrange(self.write_delay + 1)
+            entry.ready = cycle + 2 + self.random.randrange(self.write_delay + 1)
             self.ready_writes[ident >> 2].append(entry)
 
     def fill_write(self, bank, cycle):
@@ -1377,11 +1536,26 @@ class SimpleCache:
             if cycle == start + 1:
                 self.writing[bank] = (entry, start, self.evict(entry))
             elif cycle == start + 2:
-                self.finish_write(entry, plan)
+                self.finish_write(entry, plan, cycle)
                 del self.writing[bank]
             return
-        if self.ready_writes[bank] and cycle > self.scan_until and cycle > self.ready_writes[bank][0].ready:
-            self.writing[bank] = (self.ready_writes[bank].popleft(), cycle, None)
+        ready = [entry for entry in self.ready_writes[bank] if not self.killed(entry)]
+        if ready and cycle > self.scan_until and cycle > ready[0].ready:
+            self.ready_writes[bank].remove(ready[0])
+            self.writing[bank] = (ready[0], cycle, None)
+
+    def killed(self, entry):
+        return entry.drop_mark or (entry.sweep_mark and not entry.global_page)
+
+    def release_marked(self, cycle):
+        # A full entry whose marks forbid the write leaves without taking the bank, but not
+        # before the probe that dropped it.
+        writing = [item[0] for item in self.writing.values()]
+        for entry in list(self.entries.values()):
+            if self.killed(entry) and len(entry.beats) == 2 and entry not in writing and cycle >= entry.held_until:
+                del self.entries[entry.ident]
+                if entry in self.ready_writes[entry.ident >> 2]:
+                    self.ready_writes[entry.ident >> 2].remove(entry)
 
     def evict(self, entry):
         bank = entry.vline & 7
@@ -1400,10 +1574,12 @@ class SimpleCache:
             self.invalidate(ways[self.random.randrange(4)])
         return ways.index(None), slots.index(None)
 
-    def finish_write(self, entry, plan):
-        del self.entries[entry.ident]
-        if entry.drop_mark or (entry.sweep_mark and not entry.global_page):
+    def finish_write(self, entry, plan, cycle):
+        if self.killed(entry):
+            if cycle >= entry.held_until:
+                del self.entries[entry.ident]
             return
+        del self.entries[entry.ident]
         way, slot = plan
         bank = entry.vline & 7
         code = {0: 0, 1: 1}.get(entry.error, 2)
@@ -1426,15 +1602,16 @@ class SimpleCache:
             self.current = {"accepted": accepted, "op": op, "addr": addr, "done": False}
             if op != 0:
                 self.start_packet(cycle)
+            elif self.mutation != "no_drop":
+                for entry in self.entries.values():
+                    if entry.first_beat is not None and entry.pline == addr >> 6:
+                        entry.drop_mark = True
+                        entry.held_until = cycle + 3
             return
         packet = self.current
         if packet["op"] != 0 or packet["done"]:
             return
         pline = packet["addr"] >> 6
-        waiting = [entry for entry in self.entries.values()
-                   if entry.first_beat is not None and entry.first_beat <= packet["accepted"] and entry.pline == pline]
-        if waiting and self.mutation != "no_wait":
-            return
         if cycle < packet["accepted"] + 4:
             return
         matches = [line for line in self.reverse_lines(pline) if line.pline == pline or line.reverse_error]
@@ -1521,7 +1698,7 @@ def test_traces_of_a_simple_cache_pass(fill_entries, settings):
 
 
 @pytest.mark.parametrize("mutation", [
-    "stale_snoop", "no_wait", "sweep_unmarked", "not_dropped", "parity_kept", "synonym_kept"])
+    "stale_snoop", "no_drop", "sweep_unmarked", "not_dropped", "parity_kept", "synonym_kept"])
 def test_mutations_of_the_simple_cache_are_caught(mutation):
     for seed in range(40):
         try:
