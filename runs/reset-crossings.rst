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
final          m, tie trees sized (30257c7)                     +0.043     -0.002     591,016  sign-off: all of placement, slack,
                                                                                               electrical, clocks, parasitics
                                                                                               pass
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

FINAL
