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
