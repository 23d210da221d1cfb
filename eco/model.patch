--- a/model/azeq/rules.py
+++ b/model/azeq/rules.py
@@ -18,8 +18,13 @@
 # the first beat taken is c + N + 2 (edge 2 of the interface's reset timing)
 RESET_FIRST_TAKEN = 2
 
-# the line count load follows channel 0's change to 32 within this many
-# cycles, and no line may end on any channel inside it
+# Channel 0's line count changes to 32 or 62 in the cycle of its line end.
+# The load of 62 is decided on the other channels' counts SYNC_DECISION cycles
+# later and made only when one of them is not 62. A load takes the place of
+# any line end SYNC_LOAD cycles after the change. No line may end on any
+# channel within SYNC_WINDOW cycles after a change that is followed by a load.
+SYNC_DECISION = 1
+SYNC_LOAD = 4
 SYNC_WINDOW = 8
 
 # fit engine, from the cycle after the last tap to the parameters at the pins
--- a/model/azeq/top.py
+++ b/model/azeq/top.py
@@ -141,15 +141,20 @@
         slots = [0] * CHANNELS
         self.sync_loads = []
         line_ends = []
+        reference_count = 0
+        decisions = {}
+        loads = {}
         for cycle in range(cycles):
             if cycle in starts:
                 for framer in self.framers:
                     framer.abandon()
+                reference_count = 0
+                decisions.clear()
+                loads.clear()
             if dropped[cycle]:
                 for channel in range(CHANNELS):
                     slots[channel] += 1
                 continue
-            reference_count = self.framers[0].count
             for channel, framer in enumerate(self.framers):
                 advance, ended = framer.step(cycle, bool(valid[cycle, channel]),
                                              bool(last[cycle, channel]), slots[channel])
@@ -157,10 +162,27 @@
                 slots[channel] += int(advance)
                 if ended is not None:
                     line_ends.append(cycle)
-            if self.framers[0].count == 32 and reference_count != 32:
-                self.sync_loads.append(cycle)
+
+            # a load replaces any line end of its own cycle
+            if cycle in loads:
+                origin, count = loads.pop(cycle)
+                self.sync_loads.append(origin)
                 for framer in self.framers:
-                    framer.count = 32
+                    framer.count = count
+
+            # the end-of-burst load only when a channel disagrees with channel 0
+            if cycle in decisions:
+                origin = decisions.pop(cycle)
+                if any(framer.count != 62 for framer in self.framers[1:]):
+                    loads[origin + rules.SYNC_LOAD] = (origin, 62)
+
+            count = self.framers[0].count
+            if count != reference_count:
+                if count == 32:
+                    loads[cycle + rules.SYNC_LOAD] = (cycle, 32)
+                elif count == 62:
+                    decisions[cycle + rules.SYNC_DECISION] = cycle
+            reference_count = count
         for framer in self.framers:
             if framer.in_line:
                 raise AmbiguousStimulus(f"channel {framer.channel} ends inside a line")
--- a/model/tests/test_realign.py
+++ b/model/tests/test_realign.py
@@ -0,0 +1,60 @@
+import bisect
+
+import numpy as np
+import pytest
+
+from azeq import AmbiguousStimulus, Builder, Config, simulate
+from azeq.stimulus import doppler_lines, imbalance
+
+RESPONSES = [imbalance(1.0, 0, 0), imbalance(0.9, 0.1, 0.0002), imbalance(1.1, -0.3, 0),
+             imbalance(1.0, 0.45, -0.0001)]
+SAMPLES = doppler_lines(np.random.default_rng(1), 128, RESPONSES, rms=400.0)
+
+
+def begin():
+    builder = Builder(0)
+    builder.ring_write(Config(tap_shift=1, smooth_shift=0), cycle=64)
+    builder.idle_until(3400)
+    return builder
+
+
+def damaged(channel, damaged_line):
+    builder = begin()
+    starts = []
+    for index in range(128):
+        starts.append(builder.cycle)
+        lasts = {channel: (30, 255)} if index == damaged_line else None
+        builder.line(SAMPLES[:, index], lasts=lasts)
+    builder.idle(400)
+    return simulate(builder.stimulus(), builder.operations), starts
+
+
+# Lines 62 and 63 are damaged after channel 0 reaches 62, so only the next burst's
+# load at line 32 realigns them.
+@pytest.mark.parametrize("channel", [0, 2])
+@pytest.mark.parametrize("damaged_line", [0, 31, 32, 40, 61, 62, 63])
+def test_damage_costs_the_next_burst_only_in_the_last_two_lines(channel, damaged_line):
+    system, starts = damaged(channel, damaged_line)
+    realigned = damaged_line < 62
+    assert [burst.fitted for burst in system.bursts[:2]] == [False, realigned]
+
+    # channel 0 is the reference, so its extra line moves every channel's grid
+    heads = [[bisect.bisect_right(starts, line.start) - 1 for line in system.lines[index]
+              if line.first][1] for index in range(4)]
+    assert heads[0] == (63 if channel == 0 else 64)
+    assert (heads == [heads[0]] * 4) is realigned
+
+
+@pytest.mark.parametrize("beats", [1, 2])
+def test_short_lines_through_the_end_of_a_burst(beats):
+    builder = begin()
+    builder.short_lines(66, beats=beats, sync_safe_from=0)
+    builder.idle(400)
+    if beats == 1:
+        # the other channels' line 62 ends before the decision reads their counts
+        with pytest.raises(AmbiguousStimulus, match="line count load after"):
+            simulate(builder.stimulus(), builder.operations)
+        return
+    system = simulate(builder.stimulus(), builder.operations)
+    for index in range(4):
+        assert [line.count for line in system.lines[index]] == [number % 64 for number in range(66)]
--- a/model/tests/test_system.py
+++ b/model/tests/test_system.py
@@ -117,7 +117,7 @@
     assert second.fitted and second.start == first.end + 1
 
 
-@pytest.mark.parametrize("damaged_line, lost_bursts", [(10, 1), (40, 2)])
+@pytest.mark.parametrize("damaged_line, lost_bursts", [(10, 1), (40, 1)])
 def test_false_tlast_on_one_channel_is_realigned(damaged_line, lost_bursts):
     builder = begin()
     samples = signal(64 * 4)
