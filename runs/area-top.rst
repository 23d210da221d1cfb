Top area, release 1.2
=====================

Release 1.2 must take at least 10% of the standard-cell area out of the top's
own logic, with every output bit and cycle unchanged. The top's RTL was
reworked from release 1.1 (commit bd21585) to commit 5c422d4 in ten steps.
Each step removes registers that held a value a second time, or longer than
its readers need, and the logic that loaded them. The fit schedule, the
cycle of prm_load and the cycles at which status fields change are those of
release 1.1.

The flat synthesis at high effort (``make synth-top``) gives:

================================== ============== ==============
figure                             bd21585        5c422d4
================================== ============== ==============
cells (with macros and partitions) 30,248         27,030
registers                          4,726          3,748
standard-cell area (um²)           473,092        405,495
area with the five SRAMs (um²)     954,425        886,828
estimated setup slack (ns)         +0.01          +0.03
================================== ============== ==============

The standard-cell area falls by 67,597 um² (14.3%) and the register count by
978. At the layout's 63.5 um² a scan flip-flop, the registers alone are
about 62,000 um² of routed area.

The layout of the release took one step back (commit 646041b, route-5
record). Without its register, the accumulator's sum reached the bank write
port behind the delay cells that hold repair puts at the SRAM data pins, and
sign-off missed setup there by 0.064 ns. The sum, write address and valid
registers are back as in release 1.1:

================================== ============== ==============
figure                             5c422d4        646041b
================================== ============== ==============
u_acc, cells (``make size``)       5,109          5,223
u_acc, area (um²)                  68,388         75,939
flat registers                     3,748          3,910
flat standard-cell area (um²)      405,495        414,473
estimated setup slack (ns)         +0.03          +0.03
================================== ============== ==============

The released top is therefore 58,619 um² (12.4%) below release 1.1 in flat
synthesis, and 78,086 um² (11.9%) after layout.

Steps
-----

Unit figures are from ``make size`` before and after the step (cells, um²),
flat figures from ``make synth-top`` after it. Every step moves or removes
registers, so its equivalence with release 1.1 rests on the benches and the
gate-level runs below.

========= ============================================ ============================================ ========= =========== =======
commit    change                                       unit before, after                           registers flat (um²)  slack
========= ============================================ ============================================ ========= =========== =======
bd21585   release 1.1                                                                               4,726     473,092     +0.01
bb52c7f   accumulator: samples wait one stage, cross   u_acc 6,251 / 96,765, 5,109 / 68,388         4,292     444,847     +0.03
          terms formed whole, sum to the write port
3ba78ef   composition: reference read from the         u_compose 1,696 / 28,278, 1,668 / 25,895     4,244     443,768     +0.003
          configuration
2e2cf2f   smoothing state: channel 3's result read     u_state 2,113 / 34,410, 2,133 / 32,621       4,195     443,083     +0.03
          from the solver
13e0f86   fit: bin index counts, Q summed on arrival,  u_fit 2,504 / 43,114, 2,377 / 39,481         4,142     437,291     +0.02
          CORDIC starts at the negative reference
602a302   multiply-accumulate: bit select by a step    u_mac 1,381 / 21,053, 1,360 / 19,206         4,103     434,061     +0.03
          counter
c112800   multipliers: product as two halves, added    multipliers 4,945 / 56,649, 4,870 / 52,124   4,005     431,796     +0.02
          where used
fe85922   cross sums hold T_0 and T_1 in pass 3        u_moments 1,961 / 27,777, 1,219 / 17,507     3,919     420,379     +0.02
77fb5c2   second moment products keep f and theta      u_fit 2,394 / 39,551, 2,282 / 37,745         3,895     419,047     +0.007
1133c3c   divider works in the accumulator             u_divider 1,067 / 13,077, 619 / 6,273        3,815     407,452     +0.01
5c422d4   bins used from the capture registers         u_fit 2,282 / 37,745, 2,145 / 33,777         3,748     405,495     +0.03
========= ============================================ ============================================ ========= =========== =======

In 13e0f86 the CORDIC grew from 2,065 / 22,872 to 2,169 / 23,640 and the
moments from 2,030 / 28,134 to 2,049 / 28,332. In fe85922 the cross sums grew
from 2,055 / 23,897 to 2,103 / 24,175. In 1133c3c the multiply-accumulate grew
from 1,357 / 19,432 to 1,536 / 21,405. The commit messages give the same
figures.

The accumulator gave the most. Its 8 x 4 partial products (336 bits) stood
between the tap registers and the cross terms only to delay them by one
cycle, so that the terms meet the bank word read for them. The 64 sample
bits now wait there instead and the terms are formed whole in the next
stage. The sum register (153 bits) went too, because the macro's setup on
its write data is negative (about -0.9 ns at the slow corner), so the sum of
the capture and term registers reaches the write pins in the same cycle. A
bin is now written two cycles after its read instead of three.

In the fit engine, the sums of pass 3 and the cross sums are never live at
the same time, so T_0 and T_1 are summed in the cross sums. The divider's
remainder and quotient live in the multiply-accumulate's accumulator, from
which the dividend was formed anyway. A bin is used from the accumulator's
capture registers, which hold it for two cycles at least.

Unit areas
----------

``make size`` (every module kept), release 1.1 and 5c422d4, in um²:

======================== ======= =======
unit                     bd21585 5c422d4
======================== ======= =======
accumulator              96,765  68,274
fit: multipliers         56,554  51,874
fit: cross sums          23,312  24,143
fit: CORDIC              22,872  22,816
fit: moments             28,134  17,658
fit: multiply-accumulate 21,156  21,247
fit: divider             13,249  6,348
fit: solver sequence     22,036  22,225
fit: smoothing state     34,410  32,806
fit: composition         28,278  25,779
fit: control             43,114  33,777
register ring            54,355  54,230
configuration and status 23,424  23,424
output stage             8,230   8,230
standard cells           476,737 413,660
======================== ======= =======

The kept run of 5c422d4 is 2.0% above its flat run, against 0.8% in release
1.1, since the flat run now shares more logic across the fit engine's module
borders.

Checks
------

``make check-top`` passed on every commit (design, and the bench's 12 runs on
the RTL). The bench compares the status fields with the model at set cycles,
fit_cycles included, and on 5c422d4 it reports fit_cycles 10,975 and a
latency of 279 cycles, as in release 1.1.

``make mutants-top`` kills:

======= =========================== =============================
commit  all modules (26 of 30 due)  control logic (14 of 20 due)
======= =========================== =============================
bd21585 29 of 30                    20 of 20
bb52c7f 29 of 30                    20 of 20
3ba78ef 29 of 30                    19 of 20
2e2cf2f 29 of 30                    20 of 20
13e0f86 29 of 30                    19 of 20
602a302 29 of 30                    20 of 20
c112800 29 of 30                    20 of 20
fe85922 30 of 30                    20 of 20
77fb5c2 30 of 30                    20 of 20
1133c3c 30 of 30                    20 of 20
5c422d4 30 of 30                    20 of 20
2888002 30 of 30                    20 of 20
======= =========================== =============================

The survivor of release 1.1 and of the commits up to c112800 is the lost reset
of ``u_fit.u_cross_sum.sum_imag``, which every pass clears before it is read.
The draw of fe85922 no longer takes it. The control survivor of 3ba78ef and
13e0f86 is the divider's done with ``running`` stuck at 1 in
``running && (step == 5'd17)``, in a divider that neither commit touched.
The proof of release 1.1 and of 2e2cf2f shows that it changes no output, since
the solver reads done only while it waits for a division, which ends at the
first done, and a new division clears it at its start. In the runs of 3ba78ef and 13e0f86
that proof did not finish in its time, and no test can take the mutant. It
stays listed here as a miss. On 1133c3c, 5c422d4 and 2888002 the mutant proof
found that the ``!start`` term of the divider's shift changes no output, since
a divide never starts while one runs.

``make coverage-top`` on 5c422d4 reaches 99.07% of lines and 98.30% of
branches (99.11% and 98.44% in release 1.1). The one new miss is the branch of
the multiply-accumulate in which none of start, step, load and shift holds,
which its clock gate never lets through outside reset.

The flat netlist of 5c422d4 ran the bench's 12 cases on the simulator with the
kit's cell and SRAM models, from unknown values, and passed all of them::

  CHAN=$(python3 -c 'import json;print(" ".join(json.load(open("designs/azeq_chan.json"))["files"]))')
  make bench CASE=workload TOP_RTL="rtl/azeq_cfg_pkg.sv $CHAN build/azeq_top/gates/netlist-5c422d4.v"

Seven assertions in the RTL (commit 2888002) check what the shared registers
rely on, in every bench run: the solver holds the multiplier, its length and
signs from start to done and never divides during a product; channel 3's
result holds through the commit cycles; the configuration changes only in a
cycle with a publish request; a bin holds in the capture registers for its
second cycle; nothing is issued between the two moment products of a bin; and
an accumulator write never meets a read of its own word. Each was seen to fail
once on the bench with a fault put into the RTL for the purpose and taken out
again:

=================================== ===============================================
assertion                           fault that made it fail
=================================== ===============================================
held operands                       DET_FIRST's length 24 in the start cycle, then 25
no division during a product        a divide start also in SLOPE_SECOND
channel 3's result                  the fitted flag inverted in the commit cycles
configuration only with a request   the publish request without cfg_loaded
bin held for its second cycle       bank reads in every cycle of the cross passes
nothing between the moment products moment_first also one cycle after itself
write never meets a read            the accumulator's read address from term_bin_q
=================================== ===============================================

The synthesis of 2888002 is that of 5c422d4 (886,828 um² with the SRAMs), and
``make coverage-top`` gives the same figures.

The CORDIC and the cross sums kept their registers, and ``equiv/top/prove.sh``
proves each equal to its release RTL, register by register: the CORDIC with
its new start angle held at 0, the cross sums with ``cross_pass`` held at 1
and T_0 and T_1 left unread. ``equiv/top/prove.sh fault`` holds the start
angle at 1 instead, and the check finds the difference at angle bit 0, as it
must. The log lines are in ``tools/eqcheck/unit_top_results.rst``.

Register names
--------------

No register that ``constraints/`` or ``signoff/azeq_top.toml`` names changed,
and the bank and ring instances that the layout settings find by pattern
(``u_acc*u_bank*``, ``u_ring.*``) are as they were. Registers that are gone:

* ``u_acc``: ``partial_high_q``, ``partial_low_q``, ``sum_q``, ``write_bin_q``,
  ``write_valid_q``; ``product_valid_q``, ``product_first_q`` and
  ``product_bin_q`` are now ``sample_valid_q``, ``sample_first_q`` and
  ``sample_bin_q``, beside the new ``sample_q``;
* ``u_fit``: ``read_address_1``, ``read_address_2``, ``bin_valid``,
  ``bin_real``, ``bin_imag``, ``bin_power``, ``bin_usable``,
  ``pending_power``, ``pending_reference``, ``residual_f``,
  ``residual_theta``, ``product_tag_early``;
* ``u_fit.u_compose.reference``, ``u_fit.u_state.g_channel[2].result_value``
  and ``result_fitted``, ``u_fit.u_moments.t0`` and ``t1``,
  ``u_fit.u_multiplier_0.product`` and ``u_fit.u_multiplier_1.product``;
* ``u_fit.u_solve.u_mac``: ``serial``, ``remaining`` (now ``position``),
  ``subtract``, ``sign_weight``; ``u_fit.u_solve.u_divider``: ``remainder``,
  ``bits``.

``u_fit.bin_f`` now resets to 127 instead of 0.

Tried and dropped
-----------------

The term registers were replaced in a trial by a second stage of samples (54
registers fewer), with the products formed in the sum that feeds the write
pins. The flat run came out only 105 um² smaller (926,074 against 926,180 um²)
and with no slack left (0.000 ns), so the term registers stay.

Dropping the divider's ``!start`` term, which the mutant proof shows to be
redundant, made the flat run 1,035 um² larger (887,863 um²). Edits of a few
cells move the flat result by about that much either way, so small gains were
not pursued.

The smoothing state's result registers are the new fit results of channels 1
and 2, not a function of the state, so they stay. The published sets are held
twice, in the composition and in the status snapshot. The partitions read
prm_* only in the cycle of prm_load, but the ring must read the last published
set at any refresh of the snapshot, which the handshake controls, so neither
copy can go without changing what the ring reads. The ring, the core's
configuration register and the snapshot are the held data of the crossings
and were left as they are.

Not checked
-----------

No layout was run. The sum into the bank write pins and the capture registers
that now feed the fit engine's channel select directly are timed only by the
synthesis estimate, which leaves +0.03 ns at its latest path, about what
release 1.1 had. High-effort synthesis spends the slack it finds on area, so
no margin of a few tenths of a ns was reached. With 14% less cell area the
column's utilization falls below the 52% of the floorplan unless the outline
is revised.

Sign-off's gate-level check could not run in this build folder, since it
needs the partition's abstract views from the layout flow. The lock check had
no lock to compare.
