First routing of both levels
============================

Both levels were taken from the netlists of the RTL at commit b094b16 through
the clock tree, global and detailed routing, fill and GDS, with four threads,
one run at a time, with the flow of commit a177856 (figures below are from
its last run). A run took about
50 s for the partition and 75 s for the top, floorplan to GDS.

Outline
-------

The first placement gave a 2.2:1 top, since the partition was held at 450 um.
At 520 um the partition is 2,772 x 520 um (53.0% at the start, 55.4% placed)
and the top 3,831.36 x 2,250 um, which is 1.703:1, with its column at 51.98%.

Causes found and fixes
----------------------

* The partition's global route overflowed by 30,952 tracks on 16,331 edges.
  The Metal5 core straps were joined to the Metal1 rails along their whole
  length, which made via walls through Metal2 to Metal4 every 37.8 um.
  Metal5 now stays over the SRAMs only, and overflow fell to 28 tracks, all
  against the derated capacity.
* Seventeen top cells were legalized outside the column, pulled toward the
  partitions' east pins. The soft blockages steer only global placement, so
  the top's logic is now fenced into the column before each legalization
  (a fence during global placement stopped the placer, GPL-0303).
* The core reset to ``u_chan3/core_rst_n`` missed by 0.413 ns from the south
  end of the column. The synchronizer now sits at mid-stack on the column's
  west edge, and the partitions' reset pins get their own branch buffer:
  without it, repair buried them in the 3,800-flop reset tree (-0.439 ns).
  The paths now have +1.96 to +2.31 ns.
* The 40 um gap west of the column overflowed by about 4,800 tracks at global
  route. At 110 um it fell to 958, and to 292 with a Metal3 adjustment of 0.3.
* Flat skew came out at 0.74 to 0.77 ns, since the tree builder counts the
  partitions' internal insertion delay only in part. Balancing buffers in
  front of the early side, after the tree and again after global routing,
  brought it to 0.639 ns.
* The tree's root landed 2.9 mm from the core_clk port and broke the 0.4 ns
  clock transition. A root buffer is now placed beside each clock port first.
* Short trunks between abutting cells failed the 90% rule on their pin stubs.
  Trunk buffers are moved 40 um apart and the router is asked for at least
  40 um of trunk.

========== ============= ======== ===== ======== ========================= ==== ========
level      stage         WNS (ns) TNS   hold     GR overflow (tracks)      DRC  antennas
========== ============= ======== ===== ======== ========================= ==== ========
azeq_chan  global route  +0.249   0     +0.067   28 (derated capacity)     n/a  n/a
azeq_chan  final         +0.202   0     +0.075   n/a                       0    0
azeq_top   global route  +0.212   0     +0.040   292 (derated capacity)    n/a  n/a
azeq_top   final         +0.040   0     +0.039   n/a                       0    0
========== ============= ======== ===== ======== ========================= ==== ========

These are the flow's own figures at the slow and fast corners. Insertion delay
judged flat is at most 2.735 ns and skew 0.639 ns slow, 0.354 ns fast. All
151 trunks of the partition (lowest 97.5% on Metal4 and above) and 253 of the
top (lowest 93.5%) carry the double-width, double-spacing rule.

Open after this run: a flat run shows hold on ``out0_*`` missing by up to
0.080 ns, because the mean clock arrival that the port budgets count from
moves when the partitions' registers are counted. The top's margins are thin
(setup +0.040 ns on the reset recovery into ``u_out1``, own skew 0.64 ns
against 0.7 ns), and the tree moved flat skew between 0.505 and 0.77 ns from
run to run when unrelated settings changed. Sign-off's results are in the
sign-off records.
