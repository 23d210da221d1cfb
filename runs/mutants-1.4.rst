Mutants of the banked delays (release 1.4)
==========================================

Release 1.4 splits the feedback delays of stages 3, 4 and 5 (32, 16 and 8
words) into 4, 4 and 2 banks (``azeq_fft_delay``, commit efa2485). A count
of each delay, clocked by the stage's gated clock, picks the bank whose gate
opens on an advance and the bank whose last word is read. These runs ask
whether the mutant runs reach that count and select, and whether the
partition cases kill mutants of it. They were made on efa2485 and on the
commits of this record that add the hand-made mutants and the case
``chan_delay``. The RTL is efa2485's throughout.

Benches on the RTL
------------------

============ ======= ========================================= ==============
run          commit  what                                      result
============ ======= ========================================= ==============
bench-chan-1 efa2485 ``make check-chan`` (lock, design, bench) 9 of 9, PASS
bench-top-1  efa2485 ``make check-top``                        16 of 16, PASS
bench-chan-2 e11fa4f ``make check-chan`` with chan_delay       10 of 10, PASS
============ ======= ========================================= ==============

The top's bench gave a latency of 279 cycles on every channel, 256 cycles a
line and a fit of 10,975 cycles, as in release 1.3. The lock check was not
applicable in these runs, because the work tree stood where the lock cannot be
found beside it.

Sign-off's mutants
------------------

``signoff run signoff/azeq_chan.toml --only mutants -j 4`` drew three
mutants in the delay unit or its clock gates (run mutants-chan-1, folder
``build/signoff/chan-mutants``)::

  1,all,caught,case=chan_workload,rtl/azeq_clock_gate.sv:9: u_fft.u_stage3.g_banked.u_delay.g_bank[0].u_clock_gate.clk inverted at pin CLK of u_fft.u_stage5.g_banked.u_delay.g_bank[1].u_clock_gate.u_cell
  10,all,caught,case=chan_workload,rtl/azeq_fft_delay.sv:51: u_fft.u_stage3.g_banked.u_delay.bank is never reset
  95,control,survived,,"rtl/azeq_fft_delay.sv:39: u_fft.u_stage4.g_banked.u_delay.count[1] inverted in 'count + COUNT_WIDTH'(1)', ..."

No mutant of the partition's draw is in the select (``bank_last[count]``) or
in the gate enables, so that sample does not show that the cases reach them. It
reaches the count with one mutant, which survives.

Mutant 95 makes the count of stage 4 run 0, 3, 2, 1. With scan_en at 0 every
bank still shifts once in four advances and is read at the count at which it
shifts, so the delay is still 16 words and no output changes. Sign-off's
proof for it ends with::

  Output 0 of miter "proof_proof_miter" was asserted in frame 1. Time =     0.02 sec
  Networks are not equivalent.

That proof leaves every input free, scan_en and test_mode included. A copy of
the delay with this change passed all seven partition cases in the
simulator. It is listed with the partition's other survivors in the case
list (Testbench cases, Partition mutants). No proof of its equivalence in
function mode was made.

Mutant 10 is caught in chan_workload, whose only reset is the one at the
start. Sign-off's runs start every register at 1 (``+verilator+rand+reset+1``
in ``mutants/runs/10.log.cmd``), so the kill comes from the bank's start value and not
from a reset in traffic.

======================== ============ ============ =============
partition mutants        release 1.3  mutants-     mutants-
                                      chan-1       chan-2
======================== ============ ============ =============
all (bar 26 of 30)       27 of 30     27 of 30     27 of 30
control (bar 14 of 20)   20 of 20     19 of 20     19 of 20
verdict                  PASS         PASS         PASS
======================== ============ ============ =============

mutants-chan-1 ran on efa2485's six cases and mutants-chan-2
(``build/signoff/chan-mutants-2``) on e11fa4f's seven. The draw and every
verdict were the same, and only the name of the first run seen to fail
changed. The lost control mutant against release 1.3 is mutant 95. The other
three survivors (``gain_pin`` and ``u_coef.y_first`` never reset,
``u_stage7.out_position[1]`` inverted) are release 1.3's.

At the top (run mutants-top-1 on e11fa4f, folder ``build/signoff/top-mutants``,
the top's twelve cases, which this record leaves as they are) the draw put two
mutants in the delay's count, and the top's cases caught both::

  15,all,caught,case=fullscale,"rtl/azeq_fft_delay.sv:46: u_chan3.u_fft.u_stage5.g_banked.u_delay.count inverted in 'advance && count == COUNT_WIDTH'(b)', in the logic of u_chan3.u_fft.u_stage5.g_banked.u_delay.g_bank[1].u_clock_gate.enable"
  92,control,caught,case=fullscale,"rtl/azeq_fft_delay.sv:35: u_chan1.u_fft.u_stage4.g_banked.u_delay.count[1] stuck at 0 (Yosys's $aldff, pin Q, bit 1 of 2)"

It gave 29 of 30 and 20 of 20, release 1.3's figures, with one survivor
(``u_chan3.u_coef.negative_real`` never reset) and two control mutants set
aside by rule (a macro's enable in scan mode and a divider case).

Hand-made mutants
-----------------

``make delay-mutants`` runs 44 mutants of the delay, each aimed at one
delay and where it matters one bank (checks document, Delay mutants), on
every partition case in the simulator. The first run (delay-mutants-1, six
cases) started every register unknown, as the bench does. It killed all 44,
but each lost bank reset was killed by all six cases within the first cycles,
because the bank stayed unknown through the first reset. The simulator was
then given a start of zeros for these runs (``simulate_from_zero``), so that
only a reset in traffic can show such a bank.

============================================ ======= ================================== ==========
change                                       mutants killed by the six cases of efa2485 chan_delay
============================================ ======= ================================== ==========
count on the free clock, stages 3 and 4      2       chan_gaps, chan_swap               kills
count on the free clock, stage 5             1       chan_gaps                          kills
select of count + 1 or count - 1             5       all six                            kills
every gate on the next bank's count          3       all six                            kills
one gate on the next bank's count            10      all six                            kills
every gate held open                         3       all six                            kills
one bank kept over a core reset              10      chan_resets                        kills
gate without advance, stages 3, 4, banks 0-2 6       chan_gaps                          kills
gate without advance, stages 3, 4, bank 3    2       chan_swap                          kills
gate without advance, stage 5                2       chan_gaps (bank 1 also chan_swap)  kills
============================================ ======= ================================== ==========

The six cases' column is run delay-mutants-2. Run delay-mutants-3 added
chan_delay and gave the same kills for the six.

No mutant survived the six cases, but several were killed by one case and by
a stall that was placed there for another purpose. Bank 3's gate without
advance is killed only by the single 2-cycle gap of chan_swap's line 13::

  BENCH FAIL case=chan_swap cycle=3392 tap_data is cff, expected bfe

A scratch copy of the delay that prints its count at every stall and reset
(not committed) showed the stalls of chan_gaps at counts 0, 1 and 2 only, the
128 stalls of its line with a gap after every second beat at counts 0 and 2,
and chan_swap's one stall at count 3.

New case
--------

``chan_delay`` (model's generator, seed 207) stalls the partition before four
consecutive beats of five lines, with stalls of 1, 2, 3, 4 and 5 cycles. Four
consecutive slots cover every count of a 4-bank delay, and the stalls of odd
length move a 2-bank count that runs on in a stall. It then cuts five lines
by a 2-cycle reset, each one beat later in its line than the one before, so
that the last four resets meet the delays at each count. The same scratch
copy showed stalls at counts 0 to 3 in each stalled line (0 and 1 in stage 5)
and the resets at counts 2, 1, 2, 3 and 0 in stages 3 and 4. The case kills
all 44 hand-made mutants on its own::

  bank_no_reset_d32_b0   BENCH FAIL case=chan_delay cycle=2001 tap_data is f3, expected 0
  gate_no_advance_d32_b3 BENCH FAIL case=chan_delay cycle=480 tap_data is 546, expected 644
  count_free_d8          BENCH FAIL case=chan_delay cycle=448 tap_data is d61d, expected d01d

================================ ================ ================
make delay-mutants               six cases        seven cases
================================ ================ ================
killed                           44 of 44         44 of 44
mutants killed by one case only  20               0
================================ ================ ================

``make delay-mutants-fault`` made each of the eight changes on no delay. All
eight survived and the check failed, as it must. With 4 jobs, ``make
delay-mutants`` took 17 s and the fault target 6 s. The model's tests pass
with the new case (67 passed), and the partition bench check took 9 s for its
seven runs (bench-chan-2).

Not run
-------

* Coverage, gate-level simulation, synthesis, layout and power. The power
  goal of release 1.4 is not judged by any run of this record.
* A proof that mutant 95 changes no output in function mode.
* The count's own reset and a bank gate whose test enable is tied low, which
  no function-mode case can kill (checks document, Delay mutants).
* The scan shift check, which alone would show a gate without its test
  enable.
