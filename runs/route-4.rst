Route 4: clock network transition, routed balance and standalone constraints
============================================================================

Release 1.0 missed the specification's 0.4 ns clock transition at 13 clock
network pins (worst 0.521 ns on sign-off's maximum-RC extraction at the slow
corner). The flow now closes the three classes of that miss in a scripted
engineering change on the routed database (the ``eco`` stage, between detailed
routing and fill), and in placement for the ring.

Ring registers
--------------

Global placement pulled 44 ring registers (``config_low_q[3:24]`` and the
chain bits that load them) 1.1 mm north to ``u_cfg_core.power_threshold``,
which reads them across the ring-to-core crossing. The gated ring nets that
clock them were routed 3.3 and 3.7 mm around the banks. After global
placement, every ring cell that reaches above the halo of the lowest bank now
goes back to the middle height of the ring's other cells, and the legalizer
places it there::

  gathered: 44 of 920 cells moved below 638.9 um to 285.4 um

The crossing's data wires now run north instead. They are bounded at one core
period, and the worst ring-to-core path keeps 4.314 ns of slack, the worst into
``power_threshold`` 4.425 ns (slow corner, flow's extraction, route-4c). The worst ring_clk pin in
the flat check fell from 0.465 to 0.163 ns on the flow's own extraction, and
no gated ring net crosses a bank, so no net needed a layer range above the
banks.

A placement region for the ring, sized from its own cell area (58,326 um² at
a density of 0.6, 312 um square) and centred on its pins at the column's
south edge, was tried first (trial-ring-region-3). Global placement then
redistributed the whole column, the accumulator moved north, and global
routing failed with 1,117 nets across a bank band of 649 tracks, as the two
region trials of release 1.0 had. The move after global placement leaves the
rest of the column where global placement put it. Global routing then reports
a total congestion of 2,129 against 613 without the move (trial-no-gather), but
detailed routing ends clean and 100 s long. Both of those trial builds still
balanced with the column buffers described below, and the one with the move
(trial-gather) left a memory address path at -0.316 ns, which the later
balance and repair closed.

Partition clock tree
--------------------

Sign-off's maximum-RC extraction read clock pins up to 1.21 times slower than
the flow's own extraction in release 1.0 (0.408 against 0.338 ns at the
partition's front clock gate). The tree and its routed repair therefore aim at
(0.4 - 0.02) / 1.21 = 0.314 ns. In the ``eco`` stage, each clock driver with a
pin over that target on the extracted wires is raised one size. At the largest
size it is split in two, the copy standing halfway to its far loads, or it
gets a buffer halfway to its far loads where they all lie on one side. A clock
gate gets a buffer behind it. The touched nets are routed again and extracted
before the next round. In the partition one driver was split, and the worst
clock pin fell from 0.338 to 0.309 ns in the flow's extraction. Setup (+0.281
ns) and hold (+0.099 ns) in the flow's final report are those of release 1.0.

Top tree and balance
--------------------

The top's first round found three drivers over the target (worst 0.457 ns,
behind the accumulator's capture and sum clock gates). After one round the
worst top clock pin was 0.270 ns.

The balance of the partitions against the top's own registers no longer uses
the measured 0.19 ns. At every stage it is derived from the partitions' views:
the late arrival at each partition's clock pin, plus the views'
``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew times
the late cell derate of 1.11, against the late arrivals of the top's own
registers. The clock tree stage and global routing balance on their estimates.
The ``eco`` stage balances again on extracted wires, after the clock repair:

========================= ============== ===============
round (eco, slow corner)  top registers  partition
                          (ns)           registers (ns)
========================= ============== ===============
0                         2.591          2.825
1 (one buffer taken out)  2.591          2.679
2 (one more taken out)    2.590          2.525
========================= ============== ===============

The estimates at global routing read the top's own tree about 0.23 ns late,
so the partitions come late on the routed wires. The stage then takes out the
balance buffer in front of each partition's pin, which leaves the top's own
tree and its repaired paths as they are. The first build (trial-column-delay) delayed the top's column branches instead, one buffer of 0.29 ns each. That moved the
core reset synchronizer 0.3 ns later, a clock gating check from it into
``u_acc.u_product_gate`` missed by 0.226 ns, and two partition balancing trunks
came out at 88.2 and 89.4% on Metal4 and above. Partition buffers now stand
60 um apart along the pin, and every trunk passes.

The routed setup and hold repair follows in the same stage. With scan_en and
test_mode freed for their slew, it also times their test paths against the
function clock, which miss by up to 6 ns, so it stopped short with "the clocks
that miss are out of reach" and left memory enable paths from
``u_acc.tap_bin_q`` at -0.072 ns (trial-free-repair). A second pass with the function
mode's case analysis then closed them. The clock pins are judged once more
after the repairs.

ECO summary
-----------

``build/LEVEL/reports/eco.rpt`` of each level (route-4c, commit 5b14b71):

===================================== =============== ===============
                                      azeq_chan       azeq_top
===================================== =============== ===============
cells added                           119             76
cells removed                         0               12
cells resized                         56              103
cells moved                           30              296
nets rerouted                         418             1,144
wire of those nets, before (um)       41,000          561,663
wire of those nets, after (um)        43,060          570,922
clock drivers changed                 2               6
balance buffers                       0               -8 (taken out)
===================================== =============== ===============

Most added cells are hold buffers of the routed repair, which release 1.0 ran
inside the detailed routing stage.

Results
-------

Flow's final reports, slow corner:

================== ========= ====== ======== ================ ==============
build              level     setup  hold     worst clock pin  trunks failing
                             (ns)   (ns)     (ns, own RC)
================== ========= ====== ======== ================ ==============
route-2i           azeq_chan +0.281 +0.099   0.338            0
route-2i           azeq_top  +0.435 +0.069   0.465            0
trial-column-delay azeq_top  -0.226 +0.062   0.363            2
trial-free-repair  azeq_top  -0.072 +0.056   0.270            0
route-4c           azeq_chan +0.281 +0.099   0.309            0
route-4c           azeq_top  +0.227 +0.057   0.270            0
================== ========= ====== ======== ================ ==============

The top's setup slack in the flow fell from +0.435 to +0.227 ns. Its worst
paths are into the memories' enables, whose clocks the routed clock repair
moved.

Standalone constraints
----------------------

The flow writes a standalone SDC for each level and mode (``make
standalone-sdc``). The reference pins that the timing helper picks on the
routed layout are written into the copy, one pin for each clock and corner.
The check times every port with both files and found every setup and hold slack
equal at both levels, in both modes and at all three corners
(``build/LEVEL/reports/standalone_sdc.rpt``, route-4c)::

  level     mode  corner ports timed constant no check difference worst setup worst hold
  azeq_chan func  slow     184   174        2        8   0.000000    0.563533   0.332492
  azeq_chan func  fast     184   174        2        8   0.000000    2.487861   0.104323
  azeq_chan func  typ      184   174        2        8   0.000000    1.777779   0.189937
  azeq_chan shift slow     184   174        2        8   0.000000   26.421539   0.332492
  azeq_chan shift fast     184   174        2        8   0.000000   28.345863   0.104323
  azeq_chan shift typ      184   174        2        8   0.000000   27.635777   0.189937
  azeq_top  func  slow     365   305       28       32   0.000000    0.366023   0.424476
  azeq_top  func  fast     365   305       28       32   0.000000    2.117343   0.117790
  azeq_top  func  typ      365   305       28       32   0.000000    1.478481   0.245640
  azeq_top  shift slow     365   331        2       32   0.000000   21.017133   0.223061
  azeq_top  shift fast     365   331        2       32   0.000000   26.066826   0.077664
  azeq_top  shift typ      365   331        2       32   0.000000   24.222098   0.119133

Ports with no check are the unread ``in*_tdata`` bits, and the constant ones
``scan_en``, ``test_mode`` and, in function mode at the top, the scan outputs
gated by ``test_mode``. The slacks are the flow's, on its own extraction. On a reference
register at the late end of the partition's tree it fails, by 0.350 ns
(``make standalone-sdc-fault``).

Sign-off
--------

Whole recorded runs of commit 5b14b71 gave SIGNOFF PASS at both levels
(sign-off-chan-6, 30 passed; sign-off-top-8, 31 passed), and the project's own
checks pass on that layout (checks-3):

============================================ ============ ============
figure                                       release 1.0  route-4c
============================================ ============ ============
partition setup, hold (sign-off)             +0.135,      +0.136,
                                             +0.090 ns    +0.082 ns
top setup, hold (sign-off)                   +0.530,      +0.108,
                                             +0.070 ns    +0.053 ns
flat setup, hold                             +0.135,      +0.108,
                                             +0.075 ns    +0.053 ns
flat insertion, skew (slow)                  3.123,       2.849,
                                             0.556 ns     0.542 ns
flat insertion, skew (fast)                  1.507,       1.346,
                                             0.339 ns     0.318 ns
worst clock network pin (slow)               0.521 ns     0.393 ns
worst clock network pin (fast)               0.376 ns     0.305 ns
data transition, top (slow)                  0.693 ns     0.709 ns
IR drop, partition and top                   0.12%,       0.13%,
                                             0.31%        0.31%
workload power, partition and top            81.1,        81.1,
                                             377.9 mW     379.4 mW
============================================ ============ ============

Worst clock network pin of each clock and level in the flat check (ns):

========= ========= ============ ============ ============ ============
clock     level     sign-off RC  sign-off RC  flow's own   flow's own
                    slow         fast         slow         fast
========= ========= ============ ============ ============ ============
core_clk  azeq_chan 0.393        0.305        0.309        0.272
core_clk  azeq_top  0.284        0.196        0.270        0.218
ring_clk  azeq_top  0.155        0.091        0.163        0.107
========= ========= ============ ============ ============ ============

Every pin is within the 0.4 ns limit, but the partition's worst
(``clkbuf_leaf_0_core_clk_root8304/A``, behind the split driver of the front
clock gate's branch, on the root's trunk) keeps 0.007 ns in hand, not 0.02.
Sign-off's extraction reads that pin 1.27 times slower than the flow's, not
1.21. The top's setup slack fell by 0.42 ns, to the memory enable paths from
``u_acc.tap_bin_q`` (+0.108 ns), whose memory clocks the routed clock repair
made earlier. The partition's hold fell by 0.008 ns on a scan path into
``u_fft.u_stage3`` at the fast corner. The worst data transition at the top
rose by 0.016 ns to 0.709 ns, under the 0.8 ns limit. The routed repair still
holds data to 0.7 ns on the flow's extraction, and sign-off's maximum-RC
extraction reads that pin 0.009 ns over it.

Three builds then aimed at the 1.27 ratio (0.299 ns):

* trial-ratio-both held both levels to it. The partition's worst pin fell to
  0.246 ns in the flow's extraction, by splitting its root buffer, but the
  partition's own skew rose from 0.364 to 0.449 ns. At the top nine drivers
  were raised or split, the top's own registers spread over 0.678 ns, and the
  flat skew reached 0.700 ns against the 0.7 ns limit (flow's extraction).
* trial-ratio-chan held the partition to 0.299 ns and the top to 0.314 ns.
  The flat check passed on the flow's extraction (skew 0.593 ns, worst clock
  pin 0.311 ns), but sign-off's slack check of the top missed setup by
  0.019 ns (hold +0.014 ns), with the partitions' later registers.

* trial-far-buffer kept the partition's tree at 0.314 ns and held only its
  routed repair to 0.299 ns, and gave the front clock gate's far loads a
  buffer of their own in place of a split driver, since the split copy is a
  second load on the root's 1.7 mm trunk. The worst partition pin fell to
  0.227 ns in the flow's extraction, but the partition's own skew rose to
  0.509 ns and output hold at ``tap_data[6]`` missed by 0.031 ns, because the
  port budgets' reference register moved later. It was stopped before the
  top.

All three were dropped, and release 1.1 keeps the layout of commit 5b14b71. The
0.02 ns reserve at the partition's worst clock pin stays open, at 0.007 ns.
