Route 5: the area-recovered layout of release 1.2
=================================================

Release 1.2 joins the partition's RTL changes (area-partition record), the
top's (area-top record) and the layout changes of the area-1 record, and
lays both levels out on the outline that the starting utilizations give. This
record covers the integration runs, the two top changes that sign-off's
timing sent back, the outline and the trials of the partition's last few
hundred um².

Integration
-----------

The first integrated build (integ-1, on the flow of commit 2ed6aa0 with the
RTL of the two area changes as they stood at 016240b and 5c422d4, partition
height 500 um; the trial rows of this record are built the same way) routed both levels clean at 544,960 um² in
the partition and 551,360 um² at the top. The partition was 538 um² over its
goal of 544,422 um². Sign-off's timing of the top, run on that layout alone
(``--only slack,electrical,clocks``), missed setup at 28 endpoints, worst
-0.090 ns, on two kinds of path::

  setup/func/slow_1p08V_125C -0.089586 ns (at least 0), u_fit.channel[0]$_DFFE_PP1P_/Q to u_fit.u_state.g_channel[2].value[39]$_DFF_PP0_/D
  u_acc.capture_q[110]$_DFF_PP0_ to u_acc.u_bank3.u_macro/B_DIN[31]   -0.0637   slack (VIOLATED)

The second came from the accumulator's sum, which no longer had a register
before the bank write port. Hold repair pads every SRAM data pin, and on this
path it put two delay cells (1.6 ns) behind the 22-bit adder, so the sum,
which the synthesis estimate had met, came 0.064 ns late at the macro. The
sum register, its write address and its valid flag are back as in release 1.1
(commit 646041b, 162 registers and 7,551 um² of the accumulator's unit area).

The first kind, the smoothing state's update from the fit engine's channel
index, passes once the layout repairs it on a netlist that meets the clock
with some spare. Three builds of the top tell the two changes apart, each from
its own synthesis (flow's final report, sign-off where it was run):

============================================ ============ =========== ===========
top RTL                                      routed (um²) setup, flow sign-off
============================================ ============ =========== ===========
work branch (integ-1)                        551,360      +0.042      -0.090
sum register back (trial-top-1)              565,779      +0.271      +0.211
channel 3's result register back alone       551,376      +0.132      not run
(trial-top-2)
both back (trial-top-3)                      596,981      +0.428      +0.279
============================================ ============ =========== ===========

The build that put both registers back (trial-top-3) came out 31,000 um²
larger. Its repair after the clock tree started 4.1 ns
short on the state update (0.47 ns in trial-top-1) and resized 15,000 cells,
and sign-off found five scan enable pins at 1.043 ns. It was dropped, and the
release keeps channel 3's result at the solver's outputs, which an assertion
holds stable from its write through the commit.

Outline
-------

The partition's height sets the top's aspect ratio, since the top stacks the
four partitions and its column takes the width that its own area needs. With
the synthesized areas of the release (690,415 um² for the partition with scan
flip-flops and SRAMs, 952,673 um² for the top's column, by the floorplan
stage's log), the floorplan's own
arithmetic gives:

============== ====================== ======================= =======
height (um)    partition (um)         top (um)                ratio
============== ====================== ======================= =======
520            2,538.72 x 520         3,528.96 x 2,250        1.568
500            2,655.84 x 500         3,676.32 x 2,170        1.694
498            2,655.84 x 498         3,679.20 x 2,162        1.702
495            2,676.00 x 495         3,703.68 x 2,150        1.723
============== ====================== ======================= =======

At 498 um the top is 1.70:1, as in release 1.1 (1.703:1), and both dies are
smaller: 1.3226 mm² against 1.4414 mm² for the partition and 7.954 mm²
against 8.621 mm² for the top (commit c715dcb).

Partition trials
----------------

On the integ-1 RTL at 500 um, single settings moved the partition's routed
area by about a thousand um² either way, and their combinations did not add:

============================================ ============ ===========
partition build (integ-1 RTL)                routed (um²) setup, flow
============================================ ============ ===========
integ-1                                      544,960      +0.234
tie groups over 40 um (trial-part-1)         543,774      +0.313
hold margin 0.05 ns (trial-part-2)           543,494      +0.254
setup margin 0.10 ns (trial-part-3)          542,879      +0.288
trial-part-1 and 3 together                  544,993      +0.166
all three                                    544,955      +0.271
============================================ ============ ===========

That spread is the layout's own noise, so no setting was taken for the area
goal. The two-bit slot tags of the FFT (82 registers, 3,418 um² of synthesized
area) were built instead, and the tie groups' span was widened to 40 um,
since it takes out ties at no cost: the partition holds 78 tie cells against
144.

Routed clock repair
-------------------

The first build of the final RTL stopped in the top's ECO stage::

  [ERROR RSZ-0211] sg13g2_inv_16 is not a buffer.

A clock inverter at the largest size, behind the accumulator's capture gate,
was to get a buffer toward its far loads, and the repair asked for the
inverter itself as that buffer. It now takes the buffer of the same size,
which keeps the far loads' polarity (commit 26273fe). The worst clock pin of
the top fell from 0.345 to 0.287 ns on the flow's extraction. The same stop
had ended trial-spend-slack (area-1 record).

SRAM ties at the top
--------------------

Sign-off's DRC of the top on route-5 found three Metal2 spacing markers at
the pin edge of ``u_acc.u_bank2`` (a flipped bank, whose pins face the band
it shares with ``u_bank3``), where the router's own check saw none::

  fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2853.27, 1119.12) in azeq_top, (2994.07, 1119.14) in azeq_top, (3356.31, 1119.12) in azeq_top

The shared tie cells had been placed below every macro, also below the
flipped banks whose pins are at their top, so their nets ran round the
macros to the pins. With the tie cells on the pins' side (trial-tie-side) the
markers rose to 16 along the same edge. The top now keeps one tie cell a
pin, as in release 1.1, and the partition, whose two SRAMs face south and
whose DRC with the kit's extra rules was clean, keeps the shared ties
(commit @TIECOMMIT@). The top's routed area rose by 10,455 um² (570,079 to
580,534 um²) for 1,336 ties in place of 240.

Result
------

route-5d (commit @TIECOMMIT@) routed both levels clean:

=========== ============ ============ =========== ========== ===========
level       routed (um²) goal (um²)   release 1.1 setup      hold
                                                  (flow)     (flow)
=========== ============ ============ =========== ========== ===========
partition   536,948      544,422      604,914     +0.253     +0.070
top         580,534      592,758      658,620     +0.211     +0.053
=========== ============ ============ =========== ========== ===========

The flat check on the flow's own extraction gave setup +0.157 ns, hold
+0.053 ns, skew 0.387 ns and insertion delay 2.844 ns at the slow corner, and
a worst clock network pin of 0.303 ns. Every port of both levels keeps the
same slack with the standalone constraints as with the source constraints, in
both modes and at every corner.
