Banked delay against the shift register (equiv-delay-1)
=======================================================

Release 1.4 banks the feedback delays of FFT stages 3, 4 and 5
(``azeq_fft_delay``, commit efa2485). Each bank shifts on one advance in
BANKS, through a clock gate of its own, and a count on the stage clock picks
the bank that is read. The shift register of release 1.3 is gone, and the
banks and the count have no partner in it, so the partition's own proof (its
netlist against its present RTL) says nothing about whether the stage still
delays by the same number of advances. This run compared the two as
sequential circuits.

Run
---

The run was made on commit 3286abe, on four threads, with the equivalence
checker and the synthesis program named in ``tools/README.rst``::

  make equiv-delay
  make equiv-delay-fault

The proof starts both sides with ``rst_n`` low for one clock and then
compares ``out_word`` at every later clock phase, with ``advance``,
``in_word`` and ``rst_n`` free and ``scan_en`` at 0 (Project checks, Banked
feedback delay). The checker's verdict rests on a certificate that covers
every later cycle, so the result is not bounded to a depth.

Results
-------

Times are the checker's alone. Flip-flops are those of each wrapper, without
the clock gates' latches.

===== ===== ===== ===== ==================== ======== =======
stage DEPTH WIDTH BANKS flip-flops (old/new) result   time
===== ===== ===== ===== ==================== ======== =======
3     32    32    4     1,024 / 1,026        equal    38 s
4     16    34    4     544 / 546            equal    31 s
5     8     36    2     288 / 289            equal    11 s
===== ===== ===== ===== ==================== ======== =======

``make equiv-delay`` took 1 min 20 s in all. On commit 7e6f3ab, which reads
the sets from the FFT's instances, both targets were run again with the same
results (31, 25 and 10 s, and every fault unequal in 33 s). Lines of
``build/equiv-delay.log``::

  == stage3: DEPTH=32 WIDTH=32 BANKS=4, sources from /var/cache/azeq/wt/equiv/rtl
  clock gates in the candidate: 5
  delay check: equal, exit 0 after 38 s
  == stage4: DEPTH=16 WIDTH=34 BANKS=4, sources from /var/cache/azeq/wt/equiv/rtl
  delay check: equal, exit 0 after 31 s
  == stage5: DEPTH=8 WIDTH=36 BANKS=2, sources from /var/cache/azeq/wt/equiv/rtl
  delay check: equal, exit 0 after 11 s

Fault cases
-----------

Each faulty copy is a patch in ``equiv/delay/faults`` applied to a copy of
the RTL, and each must be reported unequal on all three stages. The trace
length is the number of clock cycles in the checker's counterexample.

================== ======================================= ========= ==============
fault              change                                  result    trace (cycles)
================== ======================================= ========= ==============
bank_off_by_one    each bank gate enabled one count late   unequal   32, 16, 8
count_in_stall     the count on the free clock, so that it unequal   33, 17, 9
                   runs on in a stall
gate_without_latch ``azeq_clock_gate`` as a plain AND of   unequal   30, 14, 8
                   clock and enable
================== ======================================= ========= ==============

``make equiv-delay-fault`` took 31 s and ended with::

  delay check: unequal, exit 1 after 11 s
  delay check: unequal, exit 1 after 0 s
  delay check: unequal, exit 1 after 1 s
  every faulty copy is reported unequal, as it must be

The counterexample of ``count_in_stall`` holds ``advance`` low for single
cycles, which shows that stalls are explored. The checker's own lines are in
``tools/eqcheck/delay_log.rst``.

Clock gate model
----------------

The gates are compared as the kit cell ``sg13g2_slgcp_1`` that
``azeq_clock_gate`` instantiates, read from its Liberty statetable: a latch
that is open while the clock is low, and an AND of the clock with the
latch. The checker steps the clock in half periods and counts the latches as
state, so a bank or the count is clocked only where its enable was 1 while
the clock was low before the edge. This is the cell's own behaviour rather
than an abstraction of it, and both sides use the same cell for the stage
clock. The ``gate_without_latch`` case shows that the proof depends on the
latch. A reading of each gate as an enable of its flip-flops was also
equivalent on stage 3 in a trial, and was not kept, because it models less.

A stand-in for the checker that exits 0 without a report failed
``make equiv-delay``, and one that exits 1 failed ``make equiv-delay-fault``,
so a run without a verdict cannot pass either target.

Whole stages against release 1.3 (equiv-delay-release-1)
--------------------------------------------------------

The reference above is the ``g_shift`` branch typed again, so whole stages
were compared as well. ``make equiv-delay-release`` on commit 7e6f3ab takes
``azeq_fft_stage``, ``azeq_fft_butterfly`` and ``azeq_clock_gate`` of release
1.3 from commit 763a0aa and compares each banked stage with its release stage
under the same reset and inputs.

===== ============================== ====================
stage equivalence checker            open tools (abc pdr)
===== ============================== ====================
3     equal, 37 s                    not run
4     equal, 50 s                    not run
5     no verdict after 557 s (budget equal, 78 s
      of the relation search spent)
===== ============================== ====================

A trial of stage 5 with a budget of 3000 s instead of 900 s was stopped
after 1,560 s without a verdict. The PDR engine proved the
stage-5 miter (``Proved output 0 in frame 2 (converged)`` in the recorded
run, frame 27 in a first trial with the miter's widths fixed). It found the ``count_in_stall`` copy of stage 5
unequal in 4 s, so the miter and its reset assumption are not vacuous. A
trial of the same engine on stage 3 had no verdict after 1,800 s, so the open
tools stand in for stage 5 alone, where the checker was seen to fail.

``make equiv-delay-release`` took 12 min in all. ``make
equiv-delay-release-fault`` took 32 s, and the checker reported every faulty
copy unequal on all three whole stages.

Not checked
-----------

- Scan shift (``scan_en`` at 1), in which every bank gate is open. The scan
  chains are checked by the scan shift simulation.
- A reset in mid-run. ``rst_n`` is free after the first clock, but no fault
  case differs only after a later reset, so that part was not seen to fail.
- The whole-stage proof of stage 5 rests on the open tools' model of the
  gate (written from the statetable, ``equiv/delay/gate_model.sv``), and not
  on the checker's reading of the cell.
- The open-tool proof has no fault case of its own in make. Its one fault
  run (``count_in_stall``, stage 5) was made by hand.
- The proof has no delays. The setup of each enable to its gate is judged by
  sign-off's timing check.

Reset released inside the cycle (equiv-delay-2)
===============================================

Commit a6e6478 keeps every bank gate open while the core reset is asserted
(enable ``(advance && count == b) || !rst_n``). With the job of equiv-delay-1
the equivalence checker then reported all three stages unequal, in 9, 1 and
0 s. Its counterexample for stage 5 is 16 half-period frames long. The reset
is low for the first frames, so every gate's latch holds 1, and ``rst_n``
rises in the same frame as ``clk``. Every bank therefore takes that edge with
its clear already ended and shifts in ``in_word``, while the shift register
takes it as one advance. The checker named the count and the bank gates as
suspects.

Such a release cannot happen in the chip. ``core_rst_n`` comes from the top's
reset synchronizer, and sign-off's recovery and removal checks hold its
release at every register to a point after the removal time of one rising
edge and before the recovery time of the next. Its clock-gating check holds
each gate's enable, ``!rst_n`` included, to the setup time of the next edge.

Fix
---

The checker's job now lets no register take the edge at which its clear
ends. That is a release just after the edge, and a release in a low phase
still reaches the gate's latch before the next edge, so every release inside
the cycle is covered and the one at the edge is not. The reset may be
asserted in any frame. The checker names this setting in its pass line, and
the script counts a pass only where it does. ``RESET_RELEASE=at_edge`` runs
the same job with the release at the edge allowed, and ``make
equiv-delay-fault`` uses it on the unchanged RTL as a case that must be found
unequal. The faulty copy ``bank_off_by_one`` was written again for the new
enable. The job now asks for three search threads instead of four, because
the checker's certificate check runs beside them. With four, stage 3 took
167 s of processor time in 34.5 s.

No reading of the gates as enables, hints or larger budgets was needed, and no
bounded check either, since every stage has an unbounded proof. The
checker's own lines are in the tool notes (``tools/README.rst``).

Results
-------

Times are the checker's alone, on the RTL of a6e6478, with the machine
shared (load about 14 in the last run).

===== ======================== =================================
stage job of efa2485           release inside the cycle
===== ======================== =================================
3     unequal, 9 s             equal, 67 s
4     unequal, 1 s             equal, 38 s
5     unequal, 0 s             equal, 19 s
===== ======================== =================================

``make equiv-delay equiv-delay-fault`` took 172 s together on commit b1ce0ff
(157 s on 60eb5eb under a lighter load), close to the three minutes that CI
allows them. Lines of that run::

  == stage3: DEPTH=32 WIDTH=32 BANKS=4, sources from /var/cache/azeq/wt/equiv2/rtl
  clock gates in the candidate: 5
  delay check: equal, exit 0 after 67 s
  == stage4: DEPTH=16 WIDTH=34 BANKS=4, sources from /var/cache/azeq/wt/equiv2/rtl
  delay check: equal, exit 0 after 38 s
  == stage5: DEPTH=8 WIDTH=36 BANKS=2, sources from /var/cache/azeq/wt/equiv2/rtl
  delay check: equal, exit 0 after 19 s

Fault cases
-----------

The trace length is the number of half-period frames in the checker's
counterexample (twice the clock cycles).

================== ========================================= ========= ============
case               change                                    result    trace
================== ========================================= ========= ============
bank_off_by_one    each bank gate enabled one count late     unequal   64, 32, 16
count_in_stall     the count on the free clock               unequal   66, 34, 18
gate_without_latch ``azeq_clock_gate`` as a plain AND        unequal   60, 28, 16
release_at_edge    the RTL as it is, with the reset released unequal   60, 28, 16
                   at a rising clock edge
================== ========================================= ========= ============

``make equiv-delay-fault`` ended with ``every faulty copy is reported
unequal, as it must be``.

Gates closed in reset
---------------------

The copy in ``equiv/delay/equal/gate_closed_in_reset.patch`` takes the
``|| !rst_n`` off the bank gates' enable, as on efa2485. The old proof could
not tell the two apart, and the new one cannot either. ``make
equiv-delay-equal`` proved it equal on stages 3, 4 and 5 in 60, 36 and 14 s
(110 s in all). The clear acts while the reset is low, so the term changes
only what a simulation that starts with the reset already low does, and not
the function. It is not a fault case, because no model here makes it matter.

Whole stages
------------

``make equiv-delay-release`` was run on commit a81e26a with the same job.

===== ========================== ==================== =====================
stage equivalence checker        open tools (abc pdr) equiv-delay-release-1
===== ========================== ==================== =====================
3     equal, 93 s                not run              equal, 37 s
4     equal, 66 s                not run              equal, 50 s
5     no verdict after 559 s     equal, 81 s          equal by PDR, 78 s
===== ========================== ==================== =====================

The checker found no relation between the registers of stage 5, as on
7e6f3ab, and the target took 13 min 20 s. Commit a81e26a also gave the open
tools' miter an assumption that the reset never rises in a step in which the
clock rises. A trial showed that it is not needed. In a model of one
flip-flop, the open tools' multiclock flip-flop kept its reset value in the
step where its clear ended together with a rising clock, so their model
already releases the reset inside the cycle and cannot pose a release at the
edge. With the assumption lifted, stage 5 of a6e6478 was still proved equal
in 73 s, and the assumption was taken out again (e3a8f2d).
``equiv/delay/pdr.sh`` alone, on the final scripts, then proved stage 5 once
more (``Proved output 0 in frame 32``, 84 s).

``make equiv-delay-release-fault`` took 93 s. The checker found every faulty
copy and the release at the edge unequal on all three whole stages, and the
open tools now also run on the faulty copies of stage 5 (``bank_off_by_one``,
``count_in_stall`` and ``gate_without_latch`` unequal in 3, 5 and 2 s).

Not checked
-----------

- Scan shift (``scan_en`` at 1), as in equiv-delay-1.
- A release of the reset at the very clock edge. The proof holds only for a
  layout that passes sign-off's recovery, removal and clock-gating checks on
  ``core_rst_n``, and those were not run for this record.
- A release at the edge in the open tools, whose model cannot pose it. It is
  seen to fail only in the checker.
- The gates closed in reset on whole stages. ``equiv-delay-equal`` covers the
  delay alone.
