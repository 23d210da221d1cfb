Design review
=============

The plan was reviewed twice before design work by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
has its failing case, and the fix that the specification now carries. The
last column names the test or run that covers it. The bench runs are the
cases of ``tests/cases`` (run ``+case=NAME``), and the model tests are in
``model/tests``.

First review
------------

===== ======== ================================================ ============================================== ==============================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==============================
DR-1  serious  A channel offset by 178° with 5° rms phase       Coarse slope and coarse phase are removed      bench ``phase178``; model
               noise: residuals wrap between +178° and -178°,   before the residual fit, and the residual is   test of the 178° case
               and a plain line fit averages them (126° median  taken modulo one turn around zero.
               error).
DR-2  serious  Smoothing on a 16-bit state stalls 15 LSB short  The smoothed state keeps 8 fraction bits and   model test of a 200 LSB step
               of a 200 LSB step at n = 4.                      is rounded only when driven.                   at n = 6; bench ``smoothing``
DR-3  serious  One iterative CORDIC needs about 16,000 cycles   Two CORDIC iterations per cycle, two           bench figure ``fit_cycles``
               for a fit, over the 12,288-cycle budget.         multipliers, a serial solver; worst case       in ``workload`` against
                                                                11,284 cycles by the specification's table.    12,288
DR-4  serious  Manual parameters on channel 0 with matched      Every fitted correction is composed with       bench ``manual0``
               channels: the fit returns identity and the       channel 0's published set.
               equalizer itself unbalances the channels.
DR-5  serious  The fit read bins 0 to 255 as f while the        Every pass runs f from -128 to 127; (127,      bench ``phase178`` (known
               correction uses signed f: wrong slope sign.      -128) is not a neighbour pair.                 slope and phase on channel 2)
DR-6  serious  A new burst start during a fit overwrites the    Accumulation starts only at a burst start that bench ``fit_during``
               banks that the engine is still reading.          finds the engine idle.
DR-7  serious  Full-scale data overflow after a twiddle and at  Guard bit after every twiddle multiplier,      bench ``fullscale``, model
               the correction's output.                         saturation at every rounding, symmetric        tests of the corner cases
                                                                saturation of the correction.
DR-8  serious  One usable bin gives a zero determinant; a dead  Fit only with two usable bins including an     bench ``skip``; model tests
               channel divides by zero; a weak channel's gain   adjacent pair and Σ abs(C) ≥ Σ P / 4; gain
               wraps.                                           saturates.
DR-9  serious  A pin-registered reset in the partition clears   The partition's reset comes straight from the  scan shift simulation;
               the chains in shift and waits for a clock edge.  top's synchronizer; test_mode selects the      recovery and removal in
                                                                reset port.                                    sign-off timing
DR-10 serious  A 255-beat line shifts every later line by one   Every TLAST ends the line; beats past the      bench ``framing``
               beat.                                            256th are dropped; bad lines are suppressed
                                                                and their burst is not fitted.
DR-11 serious  Partition regions: everything east of the        Regions assigned by area; no region above 65%. floorplan check in CI
               macros at 81%.
DR-12 serious  Top utilization over the whole top area is 42%.  The top's placeable core is the east column.   floorplan check in CI
DR-13 lesser   A stall cycle with MEN high reads over the held  MEN follows advance and is low in scan.        bench ``gaps``
               DOUT.
DR-14 lesser   A ring write between fit passes mixes weights.   The engine copies threshold and smoothing      bench ``workload`` (ring
                                                                shift at the start of a fit.                   writes mid-burst)
DR-15 lesser   A clock gate at 65 fF exceeds the 0.4 ns clock   Buffers after the gate, built by the clock     sign-off electrical check
               transition.                                      tree.
DR-16 lesser   Four chains of 1,000 leave 1% margin.            Five chains per partition.                     floorplan and scan check
DR-17 lesser   The farthest sink is 5 mm of trunk away.         Tree balanced to the column's sinks.           flat timing script
DR-18 lesser   The stage budget is 5.45 ns, not 5.6 ns.         Every multiply over at least two registers.    placed timing
===== ======== ================================================ ============================================== ==============================

Second review
-------------

===== ======== ================================================ ============================================== ==============================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==============================
SR-1  serious  A false TLAST on one channel moves its line      The top reloads every partition's line count   bench ``framing`` and
               count for good, so every later burst has an      from channel 0's at line 32 and, since         ``realign``; model tests of
               alignment error and is never fitted.             release 1.3, at line 62 when channel 1, 2 or 3 damaged lines 0 to 63 on
                                                                disagrees. Only damage in lines 62 and 63      channels 0 and 2
                                                                still costs the next burst.
SR-2  serious  A silent burst with threshold 0: every bin is    A usable bin needs P ≥ 32 (a weight of at      bench ``first_line_error``;
               usable, Σ abs(C) ≥ Σ P / 4 reads 0 ≥ 0, and the  least 1) as well as P ≥ threshold, so two      model test
               fit divides 0 by 0.                              usable bins give a positive determinant.
SR-3  serious  A common change of channel 0's phase reaches     Only the correction relative to channel 0 is   bench ``manual0``; model test
               channels 1 to 3 through the smoothing, so they   smoothed, and it is composed with channel 0's
               lag it by up to 33°.                             set afterwards; all four are published
                                                                together.
SR-4  serious  A gap inside a line holds the stalled output     Pin registers and parameter capture run on the bench ``gap_prm`` and
               registers, so the same bin and tap are sent      ungated clock, and out_tvalid, tap_valid and   ``gaps``
               again; a prm_load in the gap is lost.            sts_line_error are qualified with advance.
SR-5  serious  A bad first line of a burst is charged to the    The bad-line tag travels with the line's taps  bench ``first_line_error``
               previous burst, and the damaged burst is         (tap_error), and taps of a bad line are sent
               fitted.                                          and flagged.
SR-6  serious  A core reset shorter than a ring cycle loses the The request is a level asserted from reset     bench ``resets``
               request for a fresh configuration.               until a configuration has been received.
===== ======== ================================================ ============================================== ==============================

Release 1.3 reload
------------------

RR-1 and RR-2 were worked through the reload at line 62 of release 1.3 on
the reference model. The model tests named here are those of the change's
model patch (``make eco-model-test``), and the bench runs are those of the
patched RTL (``make eco-bench``). RR-3 to RR-5 concern how the change is built
and checked as a metal-only ECO on the base's spare cells, and RR-6 two
mutants that survive the draws of both levels.

===== ======== ================================================ ============================================== ==============================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==============================
RR-1  lesser   Lines of one beat through line 62: channels 1    None. No line may end within eight cycles      model test of one- and
               to 3 have already counted line 62 when the top   after a change of channel 0's count that is    two-beat lines through line
               compares, so the reload is made although all     followed by a load, and the model refuses such 62; bench ``fit_during``
               agree, and it moves every channel's burst        a stimulus. Lines of two beats or more on      (two-beat lines) and
               position back by up to four lines.               beat-aligned streams make no reload.           ``gap_prm`` (four-beat lines)
RR-2  lesser   A false TLAST on channel 0 after line 32 moves   None. Channel 0 is the reference, and every    model tests of damaged lines
               the burst position of all four channels, and     channel takes its position. Damage in line 63  0 to 63 on channels 0 and 2;
               damage on any channel in line 62 or 63 comes     reaches the next burst's first line before any bench ``realign``
               after the comparison, so the next burst is lost  reload could act, and the reload at 32 of the
               as well.                                         next burst realigns the burst after it.
RR-3  serious  An ECO that edits the frozen RTL, model or cases The RTL, model and cases of the freeze at      make signoff, which builds the
               leaves make rebuilding a base other than the     646041b are not edited. Every change of them   base and then the ECO;
               routed one whose spares and wires the ECO        is a patch in ``eco/`` that make applies to a  sign-off's frozen check of
               changes.                                         copy, and the layout change starts from the    ``azeq_top_eco``
                                                                base's routed top.
RR-4  serious  Equivalence against a fresh synthesis of the     ``files.synth`` of the ECO is the base's       sign-off's equiv and rtl
               changed RTL: synthesis can restructure the fit   synthesized netlist with the same gates and    checks of ``azeq_top_eco``
               arithmetic, and every point that the proof       pin moves (``scripts/eco_netlist.py``).
               leaves undecided fails the check.
RR-5  serious  A spare flip-flop with a tied clock is an        The spares stage puts every spare flip-flop on spares stage; scan shift
               unconstrained endpoint, and one outside the      the free core_clk, which makes it a leaf of    simulation; sign-off's clocks
               chains breaks full scan.                         the tree, on the reset of the nearest register and constrained checks
                                                                and on ``scan_en``, and the chains are
                                                                stitched after it.
RR-6  lesser   Mutants that lose the reset of                   None. No test can see them. Every FFT register sign-off's mutants check of
               ``u_coef.y_first`` (partition draw) and of       resets to zero and the memories read zero      both levels (area-partition
               ``u_chan3.u_coef.negative_real`` (top draw)      until written, so for at least 272 slots after record)
               survive every test.                              any reset every corrected output is zero
                                                                whatever the coefficient, while the
                                                                coefficient path is flushed within 13 slots.
===== ======== ================================================ ============================================== ==============================

Release 1.3 finish
------------------

RR-7 to RR-11 were found in the plan that finishes release 1.3, when it was
read for faults before its work began. They concern how the finish is built
and tested rather than the function.

===== ======== ================================================ ============================================== ==============================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==============================
RR-7  serious  A second change on the changed top. The ECO      A spare is used when a data input (D on a      ``make eco-reuse-test``;
               stage takes every spare of its start database as flip-flop) is off its group's tie or its       Project checks, Spare cells
               free and can rewire one that release 1.3 used. A output drives a load. The clock, reset, scan
               rule that counts any connected pin instead finds enable and scan input of a spare flip-flop,
               every spare flip-flop used, since its clock,     and its output on its own chain, do not count.
               reset and scan are connected from the start.     The ECO stage and the spare cell lists read
                                                                use from the layout by this rule.
RR-8  serious  The extraction changes after the top is tuned.   The extraction comes first. The top's          the order of work (release
               The top is placed timing-driven on the           floorplan, reset tree, output window and clock notes, Changes since the first
               partition's views, so views written again from   skew are tuned afterwards on the partition's   hand-off);
               another extraction move the top's placement, and final views.                                   ``make correlation``
               figures tuned before it no longer hold.
RR-9  lesser   GDS digests carry a write time. GDSII writes     Every GDS is written without write times.      ``make repeat-check`` and
               time stamps in its header and every cell, so two                                                ``make repeat-check-fault``
               builds of one layout differ in SHA-256, and a
               byte comparison either always fails or falls
               back to geometry.
RR-10 serious  A DRC marker in the base layers found only after The kit's extra rules run on the base top's    ``make drc-extra-base`` before
               the change. Metal cannot mend it and IHP takes   GDS before the change is made on it, and on    the change;
               no waiver, so the base and then the change must  the changed top's right after the change is    ``make eco-drc-extra`` after
               be made again.                                   routed.                                        it
RR-11 serious  A routing test that passes on either floorplan.  The same trial runs on the old and the new     ``make band-test`` and
               The overflow followed the partition's views, so  floorplan with the same partition views and    ``make band-test-fault``
               a trial that routes on the new floorplan may     spare settings, and counts only when the old
               route on the old one too once the views change,  one overflows in the bank stack and the new
               and then shows nothing about the floorplan.      one does not.
===== ======== ================================================ ============================================== ==============================

Release 1.4
-----------

RR-12 to RR-16 were found in the plan of release 1.4 (banked feedback delays
for 10% less workload power) when it was read for faults before its work
began. RR-17 was found while the release was finished, in the release 1.3
integration notes that the plan took its reset trunk target from.

===== ======== ================================================ ============================================== ==============================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==============================
RR-12 serious  The area goal moved to make room for the banks.  The goal stays at 544,422 um². The room is     the recorded partition run
               The partition had 1,300 um² left and the selects found in the layout: the later delay stages    (cell area and goals checks)
               and gates need more, so a goal widened to fit    stay plain flip-flops on the data path's
               them would hide the cost.                        chain, planned reset and scan-enable trees
                                                                replace the repairs' chains, and the margins
                                                                come from the correlation with sign-off.
RR-13 serious  The top misses its power goal with the partition The partition's budget is 66.9 mW              the recorded power figures of
               at 68.2 mW. Sign-off counts each partition at    (specification, Power budget), and the top's   both levels (power and goals
               its own run's figure, so the top reads its own   banks stay the lever if it is missed.          checks)
               48.9 mW plus four partitions, over 316.8 mW.
RR-14 serious  A reset in mid-traffic leaves words in a bank. A The core reset clears the count and every bank ``chan_resets``,
               bank that is not clocked in the reset, or a      register, and the bank gates stay open in      ``chan_delay`` and ``make
               count that is not cleared, gives out old words   reset, so that a simulation that starts with   delay-mutants``; the delay's
               after the reset.                                 the reset low clears them too.                 equivalence from reset (``make
                                                                                                               equiv-delay``); gate-level
                                                                                                               simulation
RR-15 lesser   The select's drivers break the transition limit. The count registers drive the selects through  sign-off's transition check;
               Each select bit drives 32 to 36 select pins,     the repairs' buffer trees, and the scan enable ``make checks`` (scan shift on
               more than a flip-flop drives within 0.8 ns, and  reaches the banks through a planned tree.      the new chains)
               the chains change with the new registers.
RR-16 lesser   A spare resized by the repairs is never offered. The ECO stage knows a spare by the cell that   the change made again on the
               The ECO stage took spares by their exact cell,   the spares stage placed, offers it in any      new base (``make eco-route``,
               so a spare flip-flop that the repairs upsized    drive strength and takes it as it is.          sign-off of the changed top);
               stayed out of every later change.                                                               ``make eco-resized-test``
RR-17 serious  The reset tree's trunks are taken to be at the   The trunk report judges the reset tree's nets  the trunk report of each
               double rule. The trunk report followed the clock above its leaves and its root net with the     level; ``make trunk-fault``,
               network alone, so the reset tree's upper nets    clock trunks, and the flow gives them the      which takes the rule off a
               were never judged and ran at default width,      double rule and routes them as clock nets, so  clock and a reset trunk
               though release 1.3's notes counted them among    that a reroute around congestion keeps them on
               the trunks.                                      the clock layers.
===== ======== ================================================ ============================================== ==============================

Release 1.4.2
-------------

RR-18 to RR-21 were found when the crossing plan of release 1.4.2 (each
handshake cleared by the reset of the side that receives its data, the flag
toggled a cycle after the load) was read for faults after its first layout.

===== ======== ================================================ ============================================== ==============================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==============================
RR-18 serious  A core reset clears the ring's publish flag and  Every transfer decision of the ring reads      sign-off's equivalence and
               its synchronizer of the acknowledge near a       ``idle_q``, registered a cycle before, so that bench on the new RTL; no
               ring_clk edge. The configuration register's load only that register meets the clear and it has  simulation shows it, since
               enable then changes inside that edge's setup     a full cycle to settle.                        zero-delay simulation has no
               window: part of an update is loaded, or the                                                     setup window (run record Reset
               update counts as started and is never loaded,                                                   loads)
               and the request then sends a word nobody wrote.
RR-19 serious  A capture while an update waits behind a         The host waits eight ring_clk cycles after an  the interface's rule and row;
               transfer in flight (the request answer after a   update before it captures, shifts or updates   the bench's cases keep every
               core reset) fills the shift register that the    again, and the interface's row says that a     ring access eight cycles apart
               update then copies, so the written word is lost. capture or shift in the wait sets what the
                                                                update copies.
RR-20 lesser   A ring reset during a core reset reads 0, which  The specification's Resets says that the ring  no test: no case overlaps the
               disagreed with the rule for reads in a core      reset's 0 holds during a core reset too.       two resets
               reset.
RR-21 lesser   The plan needs four reset synchronizers, and     The specification names all four and their     scan description of the top;
               the specification named two and bypassed         bypass, and the interface gives the release    ``make checks`` (scan shift)
               "both" in test mode.                             edges of the handshake registers.
===== ======== ================================================ ============================================== ==============================
