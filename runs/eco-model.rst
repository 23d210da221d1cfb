ECO model: line count reload at line 62
=======================================

Release 1.2 reloads every partition's line count from channel 0's once a
burst, when channel 0 reaches 32. A false TLAST on channel 1, 2 or 3 after line
32 therefore leaves that channel one line ahead into the next burst, which has
an alignment error and is lost as well. The model test with a damaged line 40
showed two bursts lost. The RTL patch of release 1.3 (``eco/rtl.patch``)
reloads the counts with 62 when channel 0 reaches 62 and channel 1, 2 or 3
disagrees with it in that cycle.

The model patch (``eco/model.patch``) makes the framing of the reference model
follow the patched top with the RTL's own timing. The model counts cycles in
beats at the input ports, and the partition registers its pins once before
the framing, so a line that ends on beat m ends in the framing's cycle c = m +
1. The top compares the other channels' counts in c + 2, which hold their line
ends up to c + 1, that is up to beat m + 1. The load takes effect at the end of
c + 4, in place of the line end of beat m + 4. The model holds these as
``SYNC_DECISION = 1`` and ``SYNC_LOAD = 4``. The rule that no line may end in
the eight cycles after the change (``SYNC_WINDOW``) is kept for every load
that is made, and a reload at 62 that is not made refuses nothing. The load
at 32 now also lands four cycles after the change, which gives the same
counts as before under that rule.

Damaged-line sweep
------------------

``eco/sweep.py`` damages one line of the first of five bursts with a false
TLAST on beat 30, on channel 0 or channel 2, at each of the 64 positions, and
records every channel's burst starts, the bursts fitted and the parameter set
of every output line. ``make eco-sweep`` writes ``eco/sweep-base.txt`` (frozen
model) and ``eco/sweep-patched.txt`` (patched model). Next burst after the
damaged one:

=============== ======= ============================== ==============================
damaged lines   channel release 1.2                    release 1.3
=============== ======= ============================== ==============================
0 to 31         0       fitted, from input line 63     fitted, from input line 63
0 to 31         2       fitted, from input line 64     fitted, from input line 64
32 to 61        0       lost                           fitted, from input line 63
32 to 61        2       lost                           fitted, from input line 64
62 and 63       0       lost                           lost
62 and 63       2       lost                           lost
=============== ======= ============================== ==============================

Damage in lines 62 and 63 cannot be realigned in time. It comes after channel
0 has reached 62 and the top has compared, so neither reload of the damaged
burst sees it, and the reload at 32 of the next burst realigns the burst
after it (fitted from input line 127 or 128). Damage on channel 0 moves the
burst position of every channel by one line, since channel 0 is the
reference. No stimulus of the sweep was refused by either model.

Frozen cases and model tests
----------------------------

Every case of both generators (12 top cases and 6 partition cases) was written
again by the patched model and is byte for byte the committed one
(``make eco-cases-check``), including the two-beat lines of ``fit_during`` and
the four-beat lines of ``gap_prm`` and ``framing``. The two-beat lines sit one
cycle from the hazard of one-beat lines: with the comparison one cycle later
(``SYNC_DECISION = 2`` in a scratch copy) the model refuses ``fit_during``::

  azeq.rules.AmbiguousStimulus: line end at 19923 next to the line count load after 19921

The model tests of the patched copy pass (``make eco-model-test``, 84 passed).
Against the frozen suite, the damaged line 40 case of
``test_false_tlast_on_one_channel_is_realigned`` now expects one burst lost,
the case list may hold 13 cases instead of 12, and the new tests are
``test_realign.py`` (damaged lines 0, 31, 32, 40, 61, 62 and 63 on channels 0
and 2, one- and two-beat lines through line 62) and
``test_realigned_before_the_next_burst``.

Bench
-----

The new top case ``realign`` has short lines up to line 39, a full line 40
with a false TLAST on beat 30 of channel 2, lines of 16 beats through line 63,
and a burst that is fitted. The capture after the fit expects
``align_error`` and ``burst_error`` set, ``fit_count`` 1 and the fitted sets,
and the two lines after it use those sets. ``make eco-bench`` runs the locked
testbench on the patched RTL:

================== ================= ======== ===============
case               stimulus cycles   latency  result
================== ================= ======== ===============
workload           52,952            279      BENCH PASS
gaps               63,197            279      BENCH PASS
framing            48,680            279      BENCH PASS
resets             77,147            279      BENCH PASS
phase178           35,784            279      BENCH PASS
smoothing          35,832            279      BENCH PASS
manual0            35,784            279      BENCH PASS
fit_during         35,784            279      BENCH PASS
fullscale          12,844            279      BENCH PASS
skip               103,378           279      BENCH PASS
first_line_error   90,297            279      BENCH PASS
gap_prm            13,234            279      BENCH PASS
realign            36,580            279      BENCH PASS
================== ================= ======== ===============

On the frozen RTL, ``realign`` fails (``make eco-bench-base``), since the
burst after the damaged one is not fitted there::

  BENCH FAIL case=realign cycle=36454 ring op 1 (cycle 33280): fit_count [243:236] expected 00000001 seen 00000000 mask 000000ff
  BENCH FAIL case=realign cycle=36454 ring op 1 (cycle 33280): prm_gain_1 [323:308] expected 0000436d seen 00004000 mask 0000ffff
  bench: channel 1 has 512 mismatching beats
  bench: channel 2 has 512 mismatching beats
  bench: channel 3 has 512 mismatching beats

The 12 frozen cases also pass on the frozen RTL in the same run of
``make eco-bench ECO_DESIGN=...``, which fails on ``realign`` alone.

Checks against a bad input
--------------------------

=============================== ============================== ======================
check                           bad input                      result
=============================== ============================== ======================
``test_realign.py``             frozen model                   7 failed, 9 passed
case test of ``realign``        frozen model, cases patch      failed (next burst not
                                                               fitted)
``make eco-cases-check``        comparison one cycle late      ``fit_during`` refused
``make eco-bench``              frozen RTL                     12 passed, 1 failed
``make eco-bench-base``         patched RTL as the frozen RTL  failed, not caught
``make eco-model-test-base``    patched model as the frozen    failed, 16 passed
                                model
=============================== ============================== ======================

Not run
-------

The bench has not run on the change's synthesized or routed netlists
(``ECO_DESIGN`` takes their files), and the change has no sign-off
configuration, equivalence run or layout yet. Channels 1 and 3 were not swept
(channel 3 has the frozen tests at lines 10 and 40), nor was a lost line (a
256th beat without TLAST) or a false TLAST on a beat other than 30. No
accepted stimulus can show the load cycle (c + 4) itself, since the rule
around a load refuses every line end that it would decide, so only the
comparison cycle is held to the RTL by a case (``fit_during``). CI does not
run the ``eco`` targets.
