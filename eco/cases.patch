--- a/design.json
+++ b/design.json
@@ -82,7 +82,8 @@
       "+case=fullscale",
       "+case=skip",
       "+case=first_line_error",
-      "+case=gap_prm"
+      "+case=gap_prm",
+      "+case=realign"
     ],
     "timescale": "1ns/1ps"
   },
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -36,6 +36,10 @@
 # the burst line of first_line_error that has no TLAST on its 256th beat
 OVERLONG_LINE = 40
 
+# the burst line of realign whose channel 2 has a false TLAST on this beat
+DAMAGED_LINE = 40
+FALSE_LAST = 30
+
 # These idle lengths start channel 1's first product of a fit (the first fit after
 # a core reset in smoothing and resets, the second fit in skip) in the cycle in
 # which a product sequencer that kept counting after its last product or after
@@ -486,6 +490,30 @@
     finish(builder)
     return builder
 
+
+@case
+def realign():
+    rng = np.random.default_rng(113)
+    responses = [imbalance(1.0, 0.0, 0.0), imbalance(0.95, degrees(45.0), 0.0001),
+                 imbalance(1.1, degrees(-80.0), -0.0002), imbalance(0.9, degrees(135.0), 0.0)]
+    builder = begin(113, Config(tap_shift=1, smooth_shift=0))
+
+    # Lines 41 to 63 are 16 beats long, so that no line ends next to the load of line 62
+    # on channel 0.
+    builder.short_lines(DAMAGED_LINE, beats=4, sync_safe_from=0)
+    damaged = doppler_lines(rng, 1, responses, rms=400.0)
+    builder.line(damaged[:, 0], lasts={2: (FALSE_LAST, LINE_BEATS - 1)})
+    builder.short_lines(BURST_LINES - DAMAGED_LINE - 1, beats=16)
+
+    # the next burst is fitted and its sets take effect at the burst after it
+    lines(builder, doppler_lines(rng, BURST_LINES, responses, rms=400.0))
+    builder.idle_until(builder.cycle + FIT_WAIT)
+    builder.check("prm", "fit", "sticky")
+    builder.idle(100)
+    lines(builder, doppler_lines(rng, 2, responses, rms=400.0))
+    finish(builder)
+    return builder
+
 
 # checks and output
 
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -25,7 +25,7 @@
 
 
 def test_case_list():
-    assert len(gen_cases.CASES) <= 12
+    assert len(gen_cases.CASES) <= 13
     assert {"workload", "gaps", "fullscale", "framing", "resets"} <= set(gen_cases.CASES)
 
 
@@ -88,6 +88,16 @@
     assert all(after - before == 13107 for before, after in zip(*phases))
 
 
+def test_realigned_before_the_next_burst(built):
+    builder, system = built["realign"]
+    assert [burst.fitted for burst in system.bursts] == [False, True]
+    assert [status(builder, 0, name) for name in ("align_error", "burst_error", "fit_count")] == [1, 1, 1]
+    for channel in range(4):
+        counts = [line.count for line in system.lines[channel]]
+        assert counts[-66:] == list(range(64)) + [0, 1]
+    assert len(system.lines[2]) == len(system.lines[0]) + 1
+
+
 def test_fit_cycles_are_compared(built):
     builder, _ = built["workload"]
     assert status(builder, 0, "fit_cycles") == 10975
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -76,6 +76,11 @@
 gap_prm            a gap in a line while the previous line leaves,  published sets of the second write
                    a ring write whose publish lands in an 800-cycle
                    stall, and the new set from the next burst
+realign            a burst of short lines whose line 40 is a full   align_error and burst_error, then
+                   line with a false TLAST on beat 30 of channel    fit_count 1 and the fitted sets
+                   2, lines of 16 beats through line 62 and a
+                   burst that is fitted, since the count load at
+                   line 62 realigns channel 2
 ================== ================================================ ============================================
 
 Every case checks all output beats of all four channels. The fit fields are
