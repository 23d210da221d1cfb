Route 3: long-life setup script, ring clock trials and the balancing figures
============================================================================

Long-life setup
---------------

The uncertainty, derates and transition limits, which each of the four SDC
files had carried, moved into one script, ``constraints/long_life.tcl``, which
every mode's constraints source right after their clocks. Synthesis, both
layouts and the partition's views were rebuilt on commit d9c2238 and came out
byte for byte the same as those of 638f41b (synthesized netlists, DEF, GDS,
final netlists, SPEF, Liberty and LEF views, trunk reports). Sign-off's sdc,
constrained and exceptions checks pass on the partition with the script in
place (22 of 22 items in sdc).

ring_clk leaf inputs
--------------------

The flow's own extraction shows three leaf inputs of one gated ring_clk net at
0.40 to 0.46 ns against the 0.4 ns clock limit; sign-off's extraction passes
them. The flow's placement estimate had put the worst at 0.144 ns. The net
(``clknet_4_4__f__00661_``, a sg13g2_buf_16 with four loads up to 770 um
away) was routed 3,326 um long around the banks, and its wire capacitance
came out at 0.451 pF against the 0.185 pF of the estimate::

  est  clkbuf_leaf_25__00661_/A 0.144396
  spef clkbuf_leaf_25__00661_/A 0.464675
  wire length 3325.57

Its leaves are far apart because 43 ring registers (``config_low_q[3:24]``
and the chain bits beside them) are pulled 1.1 mm north to the logic that
reads them, while the rest of the ring sits at the column's south end. Two
more trials were made on d9c2238, each built in full and judged on the flow's
final reports:

=========================== ============ ========= ====== ==================
build                       worst leaf   pins over setup  hold
                            input (ns)   0.4 ns    (ns)   (ns)
=========================== ============ ========= ====== ==================
route-2i (as committed)     0.46         3         +0.435 +0.069
trial-long-trunks           0.43         4         +0.286 +0.057
trial-split-drivers         0.57         8         +0.137 +0.043
=========================== ============ ========= ====== ==================

* trial-long-trunks kept the 34 clock trunks that reach over 400 um on Metal5
  and TopMetal1, whose vertical wires have a twentieth of Metal4's
  resistance. The worst moved to another gated ring net
  (``clknet_4_4__f__00655_``, 3,732 um routed for loads 677 um away), so the
  detour, not the layer, sets the slew.
* trial-split-drivers added, beside every tree driver of the largest size that
  was still over 0.22 ns, a copy on the same input taking the farther half of
  its loads. The copies' nets had no global route when the repairs ran, the
  top's own core_clk skew rose from 0.509 to 0.907 ns and two clock-gate
  outputs reached 0.57 ns.

Both were dropped.

Read on sign-off's extraction of the same layout (maximum RC at the slow
corner), the worst of these pins is at 0.521 ns. Sign-off's clock check holds
only register clock pins at the typical corner (102 ps, within its 150 ps),
and its transition check holds every pin to the 0.8 ns data limit, so it
passes. The flat timing check now walks the whole clock network and holds
every pin to 0.4 ns; on this layout it fails at 13 pins:

======================================== ========== ==========
pin                                      flow (ns)  sign-off
                                                    RC (ns)
======================================== ========== ==========
clkbuf_leaf_25__00661_/A (ring_clk)      0.465      0.521
clkbuf_leaf_26, 28, 27__00661_/A         0.40       0.435 to 0.448
clkbuf_leaf_2_core_clk_root13083/A       n/a        0.419
u_chanN/u_fft.u_clock_gate_front CLK     0.338      0.408
u_chanN/clkbuf_1_0_0_core_clk_root8304/A n/a        0.407
======================================== ========== ==========

At the fast corner the worst pin is 0.376 ns. One more trial followed, on
d9c2238 (trial-routed-clocks): after routing, on extracted wires, every clock
driver with a load over 0.30 ns was raised one size, or split in two at the
largest size, and the touched nets were routed again, before and after the
routed timing repair. In the partition the front clock gate's net was split
and its worst clock pin fell from 0.338 to 0.227 ns in the flow's extraction,
with setup and hold unchanged (+0.281 and +0.100 ns). At the top the worst
fell from 0.465 to 0.348 ns, but two single-load nets stayed over the target,
removal from the core reset synchronizer to ``u_acc.capture_q`` missed by
0.058 ns, and one partition balancing trunk came out at 84.9% on Metal4 and
above. A second build (trial-routed-clocks-2) placed the partition balancing buffers
a least trunk length from their pins, gave a single-load net a buffer halfway
to its load, and read the extraction once more after the last clock change:
every clock pin of the top came to 0.295 ns or less in the flow's extraction
and every trunk passed, but the split drivers made the top's own tree about
0.25 ns earlier than the balance at global route had assumed, so input hold
into ``u_chan0`` missed by 0.068 ns at the fast corner and setup by 0.040 ns.
Closing that needs the balance to be taken again after the clock repair, on
extracted wires, as in trial-spine-routed-bal. Since the partition's new views
also rebuild the top, which would have to close again from the start, both
were dropped. This class stays open,
listed in ``signoff/pending`` under ``flat-timing`` with 0.521 ns as its
figure.

Partition balancing
-------------------

The balancing step adds 0.19 ns to the partition's own latency. The figures
of the routed layout show where it comes from. The partition's views carry
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs from its clock pin,
which do not include the long-life derates. Read at the slew that the top
gives each pin and scaled by the late cell derate of 1.11, they give the flat
arrivals of the partition's registers within 0.02 ns (``u_chan0``, flow's own
extraction):

====== ========= ====== =========== =========== ================ ===============
corner pin late  slew   ctp min     ctp max     pin + 1.11 x ctp flat check
====== ========= ====== =========== =========== ================ ===============
slow   1.349     0.063  1.149       1.524       2.624 to 3.041   2.613 to 3.020
fast   0.610     0.029  0.575       0.799       1.248 to 1.497   1.238 to 1.478
====== ========= ====== =========== =========== ================ ===============

So the views hold the partition's latency, and the 0.19 ns is not a property
of the partition. The balancing runs at global route, where the estimate put
the middle of the top's own registers at 2.878 ns and the partitions' pins at
1.278 ns; the routed extraction has 2.623 ns and 1.255 ns. The estimate thus
reads the top's own tree 0.23 ns later, relative to the partition pins, than
the routed wires do, and the 0.19 ns offset cancels most of that.

Tree to the plan, balanced from the views
-----------------------------------------

The stock tree already runs from the root buffer at the southwest corner
along the south margin (y = 18 um) to the column's southwest corner
(x = 2,922 um), and up the west margin to the partitions' pins, but through
whatever branches the tree builder picked. Four builds on d9c2238 laid it out
to the plan and balanced the partitions from their views (late arrival at the
pin plus 1.11 times the views' clock tree paths at its slew, against the late
arrivals of the top's own flip-flops):

=============================== ==================================================
build                           result
=============================== ==================================================
trial-clock-plan-nets           spine, ribs and a south trunk with four repeaters
                                built by script, the tree builder given only the
                                column's net and the 24 gated nets: the gated
                                trees were built apart and not balanced, and the
                                top's registers came out at 3.744 ns against 2.415
                                at the clock tree stage; stopped at global route
trial-spine-gr-balance          the builder's tree with the partitions' pins moved
                                onto a spine of one rib buffer each, balanced at
                                global route from the views: the estimate read
                                the top's tree 0.35 ns late, and after routing the
                                partitions came 0.31 ns after the top's registers
trial-spine-routed-bal          the same spine, balanced at the clock tree stage
                                and again on extracted wires after detailed
                                routing, three delay buffers before each pin,
                                routed at once: the middles met within 0.08 ns,
                                but the top's own registers spread over 0.649 ns
                                (0.545 in route-2i), so the flat skew was 0.649 ns
                                at slow and 0.464 ns at fast; setup +0.189 ns,
                                hold +0.051 ns
trial-routed-even-out           as the last, with the tree evened out on the
                                extracted wires first: the builder changed no
                                cell, and the figures stayed the same
=============================== ==================================================

The late end of the top's own spread is the accumulator (``u_acc``, 2.452 to
3.055 ns behind its clock gates beside the banks), which no build moved. The
committed tree keeps a flat skew of 0.556 ns at slow and 0.379 ns at fast,
within 0.6 ns, so it stays, with the measured 0.19 ns offset. The plan and a
balance from the views alone remain open, with 0.649 ns as the best flat skew
that such a tree reached.

Output hold pad
---------------

With no pad, the output streams missed hold by 0.233 ns in the flat check,
because the port budgets count from the mean clock arrival at the level's
registers, which the partitions' later registers raise when judged flat. The
pad is that miss plus the repairs' hold margin of 0.1 ns, rounded up to
0.35 ns. A pad of 0.6 ns broke output setup by 0.082 ns in the flat check
(trial-pad-0.6-skew-0.15).
