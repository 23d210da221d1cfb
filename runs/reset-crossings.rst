Reset crossings: held words without reset, and the top laid out again
=====================================================================

The configuration and the status cross between ring_clk and core_clk as held
words behind toggle handshakes. In release 1.4 each held word was cleared
asynchronously by its own domain's reset, so a reset that met the other side's
copy within the spread of the reset tree could hand over a word that was part
old and part cleared (a status word that the core never held, or a
configuration that mixed the transferred one with the defaults).

RTL (3bcafa4)
-------------

``sts_snapshot`` and the ring's configuration register (``config_high_q``,
``config_low_q``, ``status_clear_q``) lost their reset. The snapshot's clock
gate opens only on a refresh, so the word stays as it is through a core reset,
and the first refresh after the reset loads the cleared status. The ring
starts a transfer only once its acknowledge synchronizer holds a value sampled
after the reset, and the transfer that a ring reset leaves pending loads the
defaults. Until then a capture reads the defaults. The top's bench passed on
the RTL (``signoff run --only lock,design,bench``, 16 of 16), and so did the
mutants and coverage of the top (mutants 2 of 2 items, survivor 19 in
``u_chan3.u_coef``).

The new check ``make reset-crossing`` (Project checks, Reset crossings)
holds part of each word at its old value for 1 ns either side of the
receiving edge. On the RTL it passed with 1,124 checks and 0 faults, and all
four windows met their edge. On the release 1.4 words
(``make reset-crossing-fault``) it failed as it must:

::

  status_q took a mixed status word 0000000008000000000008000000000000...: bits 224:129 of
    snapshot 0000000008000000000008000000000008..., bits 128:0 of snapshot 000...000
  reset crossing check: 4 of 4 windows met their edge, 2 mixed status words, 3 mixed configurations

Synthesis of the top gave 27,409 cells against 27,299 (FLOW-040 line of the
synthesis log). The 452 registers without a reset take a tie cell on their
reset pin each.

Layout trials
-------------

Every trial is a whole layout of the top from the committed or working tree
on 4 threads, the partition unchanged (GDS SHA-256 24203ef4..., as in release
1.4). Area is the top's cell area from ``scripts/cell_causes.py`` on the
routed netlist (sign-off's figure runs about 3,800 um² lower); setup and hold
are the flow's final report on the router's extraction.

============== ================================================ ========== ========== ======== =================================
trial          change                                           setup (ns) hold (ns)  area um² result
============== ================================================ ========== ========== ======== =================================
trial-rc-a     the RTL on the flow of release 1.4               n/a        n/a        n/a      tree stage stopped: a far SRAM's
                                                                                               rule read a leaf net it had
                                                                                               destroyed
trial-rc-b     far SRAM pins on the nearest register leaf       -0.127     +0.042     n/a      banks' read missed
trial-rc-c     a leaf of their own beside each far SRAM         +0.076     +0.068     609,794  sign-off FAIL (see below)
               (d8c856c)
trial-rc-d     outline pinned, leaf net named apart             -0.630     +0.043     613,613  setup missed, one trunk failed
trial-rc-e     SRAM clock pins off before the tree              +0.078     -0.022     599,230  sign-off: 595,460 um², +0.079 /
                                                                                               +0.058 ns
trial-rc-f     e, hold margin before routing 0.05               +0.122     +0.076     626,265  trunk report failed
trial-rc-g     f, setup margin before routing 0.1               +0.023     -0.129     602,104
trial-rc-h     e, area recovery at global routing               +0.056     +0.033     601,774  the recovery changed no cell
trial-rc-i     h, the same after the tree too                   +0.071     -0.028     601,750
trial-rc-j     e, early leaves lifted at global routing to 0.9  +0.067     -0.033     605,695  one trunk failed
trial-rc-k     j with 0.6                                       +0.095     -0.062     604,836  one trunk failed
trial-rc-l     e, clock gates over the slew target buffered     +0.107     +0.040     604,958
               before routing
trial-rc-m     e, spare hold cells taken out after routing      +0.045     -0.005     590,711  sign-off: 586,950 um², +0.046 /
                                                                                               +0.042 ns, slew FAIL at 11 pins
route-rc-1     m, tie trees sized (30257c7)                     +0.043     -0.002     591,016  sign-off: all of placement, slack,
                                                                                               electrical, clocks, parasitics
                                                                                               pass; own flat hold -0.059 ns
route-rc-2     no hold cell behind an input port taken out,     +0.102     -0.037     593,667  recorded runs below, SIGNOFF PASS
               scan inputs padded 0.1 ns (d6ce8cb)
============== ================================================ ========== ========== ======== =================================

Trials f to l ran side by side in build folders of their own, from copies of
the working tree with the change named. The failed sign-off of trial-rc-c
(sign-off-top-16, on 8a494d1) read:

::

  FAIL  parasitics   4 of 39374 loaded nets have no or partial parasitics: u_acc_u_bank0_u_macro_clock_leaf, ...
  ERROR gatesim      final.v:149354: Cannot add cell `\u_acc_u_bank0_u_macro_clock_leaf' because a signal
                     with the same name was already created
  FAIL  electrical   slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer1304/A 1.301 ns (at most 0.8)
  FAIL  goals        cell_area_um2: 6.0589e+05 (at most 5.9276e+05); die_area_um2/max: 7.9575e+06

The first change decided most of what followed. With the new netlist the
tree builder clustered all five bank SRAMs with the partitions' clock pins,
1,317 to 1,878 um away. The old rule moved a far SRAM onto another macro's
leaf, and those were as far and soon full. Put on the nearest register leaf,
the banks were lifted with that leaf's registers at the eco stage and their
read (5.9 ns at the slow corner) missed by 0.127 ns. A leaf of their own
fixed the read, but the top then held 605,893 um² at sign-off, over the goal
of 592,758, and its die had grown by three sites, since the column's width
was still derived from the synthesized area.

The outline is now pinned, and the column takes 850.56 um. Taking the SRAMs'
clock pins off before the tree is built, and hanging each on a leaf of its
own after it (a trial of the closing notes' advice), brought the registers'
arrival at the tree back to 2.98 ns, as in release 1.4, and the area down to
599,230 um² (595,460 at sign-off, still 2,702 over). Changes of the repair
margins, an area recovery at global routing, lifts at global routing and
early drive buffers on the clock gates each moved the layout elsewhere
without a gain.

The cause of the remaining area was the hold repair: 18,527 um² against
17,061 in release 1.4, placed against the skew of the global-route estimates
(1.0 ns), which the routed balance and lifts then took out. After the lifts,
1,215 of the top's 1,576 hold cells kept more than 0.25 ns of hold slack at
the fast corner. The eco stage now takes out each hold cell whose worst hold
slack, less its own delay, keeps the routed margin (0.08 ns) and a guard of
0.05 ns, one cell a chain, with the scan paths timed, and the routed hold
repair behind it puts back what the extracted wires still need.

The first layout with that step met the area (586,950 um² at sign-off) and
both slacks, but failed sign-off's slew limit at 11 pins on tie nets (worst
1.031 ns at ``rebuffer13540/A``, behind a ``sg13g2_buf_1`` on 738 um of a
tie-high net). The timer treats tie nets as constants, so no repair had seen
them, and the registers without reset had added to those trees. The eco stage
now gives each buffer of a tie tree at least one size unit for each 200 um of
its net.

That layout (route-rc-1) passed those sign-off checks, but the own flat check
failed hold at the fast corner by 0.059 ns, from ``scan_in[22]`` to
``u_acc.sample_q[17]`` (checks-rc-1). Judged flat, the partitions' registers
put the mean clock arrival that the port budgets count from later than the
top's own registers do, as they did for the output streams before. The eco
stage now keeps the hold cells behind input ports and pads the core chains'
scan inputs by 0.1 ns for the routed repair, and the flat check passed
(route-rc-2, checks-11).

Recorded runs (commit c21b634)
------------------------------

The recorded runs of the flow of d6ce8cb. An earlier top run on the same
commit (sign-off-top-17) failed only its lvs and levels checks, because a
partition run stopped by hand had emptied the partition's report; the
partition run that followed it is sign-off-chan-14.

=================== ========== ========== ========= ============ ==============
run                 setup (ns) hold (ns)  power mW  area um²     verdict
=================== ========== ========== ========= ============ ==============
sign-off-chan-14    +0.177     +0.039     65.26     528,244      SIGNOFF PASS
sign-off-top-18     +0.102     +0.039     311.57     589,890      SIGNOFF PASS
sign-off-eco-6      +0.102     +0.039     311.57    589,890      SIGNOFF PASS
=================== ========== ========== ========= ============ ==============

The partition's GDS is release 1.4's (SHA-256 24203ef4...). The top's IR
drop is 0.41% of VDD. The changed top's frozen figures are 0 cells added,
removed, moved or resized and 96 nets rerouted (release 1.4: 228).

Own checks, all PASS (checks-11 on the base and checks-eco-6 on the changed
top, ``make checks CHECK_STAGE=final FLAT_SPEF_SOURCE=own``):

============================================ =================== ===================
figure                                       base                changed top
============================================ =================== ===================
flat setup, slow / hold, fast (ns)           +0.102 / +0.015     +0.102 / +0.017
insertion delay / skew, slow (ns)            3.770 / 0.597       3.771 / 0.598
skew, fast (ns)                              0.614               0.615
worst clock network pin, slow / fast (ns)    0.327 / 0.239       0.327 / 0.239
output ports: setup slow / hold fast (ns)    +0.700 / +0.302     +0.700 / +0.325
ring_so hold, fast (ns)                      +0.580              +0.581
reset crossing check (RTL)                   pass                pass
scan shift, reset check, partition channels  pass                pass
============================================ =================== ===================

The flat skew keeps the check's 0.7 ns but lies over the project's 0.6 ns
goal at the fast corner (0.614 ns), and flat hold is +0.015 ns, both less
than release 1.4's (0.560 ns and +0.039 ns).

CI dry runs with an empty HOME passed all 20 steps on 2f5c826
(ci-dry-run-13, 1,300 s) and on c21b634 (ci-dry-run-14, 1,079 s).

Release run: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
58d9af8 with an empty build folder and HOME gave SIGNOFF PASS for all three
configurations, the record check included, and the own checks passed
(signoff-clean-9, 2,106 s on 14 threads). ``make repeat-check`` against the
working build found all 12 files equal (repeat-7), and ``make handoff`` there
wrote ``handoff/manifest.rst``. A CI dry run of 58d9af8 passed all 20 steps
(ci-dry-run-15, 994 s).

What was not run or is open
---------------------------

* Stopped runs: the recorded sign-off of the changed top and a clean clone
  on 2f5c826, once the own flat check had failed there; a clean clone of
  c21b634, whose record check could not pass while ``runs/signoff.csv`` held
  release 1.4's figures; and a partition run of 2f5c826 that was stopped by
  hand and emptied the partition's report (so sign-off-top-17 failed its lvs
  and levels checks). Three runs of c21b634 stopped at once on the marker
  that a stopped run had left in its folder, and ran again. Probes with ``--only`` and an ``--out`` of their own
  judged the trials' layouts where the trial table gives sign-off figures.
* The extra DRC rules, the power at the corners, the correlation and the
  changed paths' timing (``make drc-extra-base``, ``eco-drc-extra``,
  ``power-corners``, ``correlation``, ``eco-paths``) were not run on the
  new tops.
* The reset crossing check runs on the RTL alone, holds one split of each
  word and only the late-old direction, and its partial force of a variable
  is not standard SystemVerilog (the simulator takes it with a warning).
* The hold cell removal judges each cell by the worst hold path through it
  at one pass. The routed repair behind it put back 54 cells on the first
  layout with it.

Report excerpts
---------------

::

  sign-off-top-18: SIGNOFF PASS azeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  crossings    8 of 8 items passed
    PASS  goals        8 of 8 items passed
    drop/VDD 0.40567 % (at most 1)
    figures: cell_area_um2=5.8989e+05 power_mw=311.57 setup_slack_ns=0.10219 hold_slack_ns=0.038574
  sign-off-eco-6: SIGNOFF PASS azeq_top_eco: 32 passed; not applicable: faults, record
    PASS  frozen       3 of 3 items passed (base_layers, pins, outline: 0 changes)
    figures: cell_area_um2=5.8989e+05 power_mw=311.57 setup_slack_ns=0.10232 hold_slack_ns=0.038637
  sign-off-chan-14: SIGNOFF PASS azeq_chan: 30 passed; not applicable: frozen, levels, faults, record
