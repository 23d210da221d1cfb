Release 1.4: banked feedback delays for 10% less workload power
=================================================================

Release 1.3 read 75.79 mW of workload power in the partition and 352.04 mW at
the top with its four partitions (sign-off-chan-10, sign-off-top-12). The
release 1.4 goals are 68.2 mW and 316.8 mW, and the partition's budget is
66.9 mW, since the top reads its own 48.9 mW plus four partitions
(specification, Power budget). Release 1.3's breakdown by group and unit is in
the run record Power of release 1.3.

RTL (efa2485)
-------------

The delays of stages 3, 4 and 5 became ``azeq_fft_delay`` with 4, 4 and 2
banks. The locked partition benches passed on the RTL (9 of 9). Synthesis of
the partition before (763a0aa) and after:

============================ ================= =================
figure                       release 1.3       efa2485
============================ ================= =================
cells                        28,779            29,331
registers                    4,108             4,113
area with the SRAMs (um²)    630,703           635,098
estimated setup slack (ns)   +0.030            +0.006
clock gates                  5                 15
============================ ================= =================

Of the 4,394 um² added, the selects, decode and count account for about
3,100 (a22oi and nand2 for the 4:1 selects), the ten gates for 308, and the
rest moved with synthesis elsewhere. The delay alone of stage 3, synthesized
on its own, holds 64 a22oi, 32 nand2 and some decode and buffers beside its
1,026 registers.

Partition trials (14a to 14k)
-----------------------------

Each trial was a whole partition layout (about 1.5 minutes on 4 threads) from
the working tree on efa2485 with the settings named, judged by sign-off's
placement, power, slack, electrical, clocks and goals checks (``--only``, its
own ``--out``) where a figure is given for power. Where sign-off did not run,
the slack is the flow's final report and the area is the sum of the routed
netlist's cells by the library (about 1,100 um² over sign-off's figure).

===== ============================================== ========== ========== ======== =========
trial change                                         setup (ns) hold (ns)  power mW area um²
===== ============================================== ========== ========== ======== =========
1.3   sign-off-chan-10                               +0.215     +0.050     75.79    543,122
14a   RTL alone, flow of release 1.3                 +0.240     +0.058     65.12    553,896
14b   outline pinned, chains grouped by bank gate,   +0.197     +0.015     n/a      (548,781)
      setup margin 0.05
14c   planned trees for reset and scan_en            stopped    n/a        n/a      n/a
14d   14c, the scan-enable tree through inverters    +0.213     +0.054     65.15    547,410
14e   14d, leaf clusters of at most 100 um           +0.233     -0.004     n/a      (551,671)
14f   14d, ``buf_1`` leaves on both trees            +0.128     +0.051     n/a      (545,767)
14g   14f, later delay stages plain flip-flops       -0.011     +0.040     n/a      (536,723)
14h   14g, hold margin 0.03, reset tree stronger     +0.157     +0.035     65.83    522,879
      above the leaves
14i   14h, ``buf_2`` leaves on the scan tree         -0.056     +0.000     64.88    521,500
14j   14i, SRAM inputs 0.1 ns of hold, setup margin  -0.049     +0.032     65.07    524,500
      0.15, routed hold margin 0.04
14k   14j, routed setup margin 0.1 (9dc719f)         +0.058     +0.033     65.06    524,570
===== ============================================== ========== ========== ======== =========

What each trial showed:

* 14a: the banks cut the partition's power by 10.7 mW, but the area grew by
  10,774 um². Of that, 1,769 um² were hold buffers: the location-ordered scan
  chains hopped between the ten bank gates' trees, whose skew the tree builder
  balances only coarsely, and 336 hold buffers went to scan inputs of bank
  registers. The floorplan also widened the outline by 17 um with the larger
  synthesized area, which fails the outline goal.
* 14b: the outline is pinned to 2,655.84 um, and the chain takes the flops
  behind each bank gate together inside its slab; hold buffers fell from 446
  to 112.
* 14c stopped at placement: ``scan_en`` has no port buffer, since the
  port is held by case analysis, so its tree starts at the port's net.
* 14d and 14f: planned trees of fanout 8 for ``core_rst_n`` and ``scan_en``
  (595 and 597 buffers) in place of the repairs' chains and inverter pairs
  (825 and 939). With ``buf_2`` leaves they cost about as much as the repairs'
  trees; with ``buf_1`` leaves they saved 2,840 um². A leaf reset pin reads
  0.53 ns of transition at the slow corner with ``buf_1``.
* 14e: a largest leaf span of 100 um gave 918 clock buffers in place of 739,
  with smaller clusters, and was dropped.
* 14g: the later stages of the delay banks (1,520 registers) stay plain
  flip-flops, with the chain through their data path, which saved 21,858 um²
  of scan flip-flops. At a hold margin of 0.1 ns the direct stage-to-stage
  paths took 1,477 hold buffers (11,725 um²), and the reset tree's ``buf_2``
  level made the reset's recovery miss by 0.011 ns.
* 14h: a hold margin of 0.03 ns before routing took those buffers back out
  (164 hold buffers in all). The scan-enable tree's ``buf_1`` leaves broke the
  data transition limit (0.90 ns at nine scan enable pins, electrical failed),
  since its loads are sparser once the later stages are off it.
* 14i and 14j: the SRAM read path from ``u_delay64`` into stage 2's capture
  registers read +0.40 ns at global routing and -0.05 ns routed in both
  trials; the hold at the SRAMs' address pins fell to +0.001 ns with the 0.03
  ns margin. The SRAMs' clock pins take 0.07 ns more hold uncertainty while
  each hold repair runs, so their inputs keep 0.1 ns (chip notes: hold into
  IHP's SRAMs needed 0.1 ns).
* 14k: the routed repair keeps 0.1 ns of setup on the router's extraction,
  which read the partition's setup up to 0.104 ns better than sign-off in
  release 1.3's correlation. The flow's final report reads +0.050 ns, sign-off
  +0.058 ns.

Cells by cause
--------------

``scripts/cell_causes.py`` sums the routed partition's cells by the cause in
their names (areas from the library, fill and SRAMs left out). Release 1.3 is
its rebuild at 763a0aa, equal to release 1.3 byte for byte; 14a and 14k as
above.

============================ =========== ========= =========== ========= =========== =========
cause                        1.3 cells   1.3 um²   14a cells   14a um²   14k cells   14k um²
============================ =========== ========= =========== ========= =========== =========
scan flip-flops              4,108       262,326   4,113       262,643   2,593       166,435
plain flip-flops             0           0         0           0         1,520       74,541
synthesized logic            23,667      229,330   24,307      235,204   24,385      235,749
setup repair                 3,542       28,613    3,416       27,134    2,148       17,469
clock tree                   646         7,697     748         9,640     716         7,796
slew, load and fanout repair 781         6,929     933         8,404     427         4,106
spare cells                  390         5,443     377         5,262     377         5,262
planned reset tree           0           0         0           0         595         5,051
planned scan-enable tree     0           0         0           0         379         3,790
hold repair                  176         1,669     446         3,438     374         3,349
port buffers                 155         1,462     151         2,195     149         1,299
tie cells, gates, diodes     85          731       96          1,045     96          1,045
total                        33,550      544,200   34,587      554,966   33,759      525,893
============================ =========== ========= =========== ========= =========== =========

The leads that the plan named were measured as above. The margins set before
the flow's extraction became sign-off's gave back their repairs (setup repair
28,613 to 17,469 um², slew and fanout repair 6,929 to 4,106 um²), the ten bank
gates took 99 clock buffers more than release 1.3's region gates in 14a and
70 more in 14k, and the AND-OR select is what synthesis built unasked.

Top trials
----------

The top's RTL is release 1.3's. On the partition of 14k:

====== ================================================= ========== ========== =============
trial  change                                            setup (ns) hold (ns)  trunks failing
====== ================================================= ========== ========== =============
top-a  flow of 9dc719f                                   -0.118     +0.071     1 (85.5%)
top-b  routed setup margin 0.1 ns, balance buffers       -0.026     +0.038     3 (84.9%)
       stand a trunk's length off a close driver
top-c  routed setup margin 0.2 ns, the stand-off away    +0.138     +0.046     0
       from the driver (105f1d8)
====== ================================================= ========== ========== =============

The worst path of all three runs from ``u_fit.channel`` to the CORDIC's
``y[23]``, the top's own logic. Its router-to-sign-off gap was 0.133 ns in
top-b. Balance buffers in front of a leaf whose driver stood near it were
placed halfway, which left trunks of 1.4 to 8.3 um with their pin stubs below
Metal4. The second stand-off rule placed the new buffer on top of an earlier
balance buffer in top-b; the final rule places it 40 um beyond the pin on the
side away from the driver.

Gates open in reset (a6e6478)
-----------------------------

The first recorded runs, on 4a258fb, passed the partition (sign-off-chan-11a)
and failed the top (sign-off-top-13a) in gate-level simulation of the final
netlist from the second random start: eight cases set ``align_error`` and
``burst_error``. Banks 1 to 3 of a delay, whose gates were closed through the
reset, kept their random start values, because the simulator clears an
asynchronously reset register only on a reset edge or a clock edge and the
reset was low from the start. The gates now stay open in reset, as the
accumulator's do. The partition was laid out again (setup +0.153 ns, hold
+0.040 ns, 527,280 um², 65.43 mW in the partial run p14m, gate-level
simulation 14 of 14).

The second recorded partition run (sign-off-chan-11b, 5ef5a7f) passed, and the
top's (sign-off-top-13b) was stopped when its structure check failed: the
routed balance had put delay buffers in front of the four antenna diodes on the
partitions' clock nets, and their inputs were undriven. The balance now leaves
the diodes out (6002b8f); the partition is unchanged byte for byte.

First layouts: recorded runs (6002b8f)
--------------------------------------

=================== ============ ========== ========== ========= ============
run                 verdict      setup (ns) hold (ns)  power mW  area um²
=================== ============ ========== ========== ========= ============
sign-off-chan-11    SIGNOFF PASS +0.153     +0.040     65.43     527,277
sign-off-top-13     SIGNOFF PASS +0.153     +0.080     311.09    578,772
sign-off-eco-3      SIGNOFF PASS +0.153     +0.080     311.10    578,772
=================== ============ ========== ========== ========= ============

The top's own cells take 311.09 - 4 x 65.43 = 49.37 mW. The changed top's
frozen figures are 0 cells added, removed, moved or resized and 220 nets
rerouted. Latency 279 cycles (spread 0), 256 cycles a line and a fit of 10,975
cycles, as in release 1.3. Sign-off's mutant draws kept 27 of 30 and 19 of 20
in the partition (survivor 95, bit 1 of stage 4's count inverted, which runs
the count 0, 3, 2, 1 and changes no output; run record Mutants of release 1.4)
and 29 of 30 and 20 of 20 at the top.

Own checks (checks-8 on the base, checks-eco-3 on the changed top), all PASS:

============================================ =================== ===================
figure                                       base                changed top
============================================ =================== ===================
flat setup, slow / hold, fast (ns)           +0.152 / +0.040     +0.152 / +0.040
insertion delay / skew, slow (ns)            3.085 / 0.461       3.087 / 0.462
worst clock network pin, slow / fast (ns)    0.318 / 0.238       0.319 / 0.239
output ports: setup slow / hold fast (ns)    +1.196 / +0.207     +1.242 / +0.207
ring_so hold, fast (ns)                      +0.676              +0.677
scan shift, reset check, partition channels  pass                pass
============================================ =================== ===================

Each flat timing report counts 1,958 drivers without parasitics (1,939 on the
changed top, whose change uses spares). Listed by the timer on the release
layouts with sign-off's slow extraction (probe-unannotated), they are all
outputs that drive nothing: 1,511 unused spare gates, 416 SRAM outputs of the
write-only port B and 31 unused high bits of port A. No loaded net lacks its
parasitics.

Power at the slow and fast corners (power-corners-3, ``make power-corners``):

================================ ========== ========== ===============
level                            slow (mW)  fast (mW)  leakage, slow
================================ ========== ========== ===============
partition                        54.54      80.84      32.0 uW
top with its partitions          259.55     384.75     166.1 uW
================================ ========== ========== ===============

Correlation (correlation-2, ``make correlation-azeq_chan`` on sign-off-chan-11):
the flow's final extraction is within 0.001 ns of sign-off's. The router's own
reads setup at the slow corner 0.029 to 0.119 ns better than sign-off at the
20 worst endpoints, and hold at the fast corner within -0.002 to +0.002 ns.
The routed hold margin of 0.04 ns covers the latter; the routed setup margin
of 0.1 ns is 0.019 ns short of the largest setup gap, and sign-off still
reads +0.153 ns.

The top's correlation (correlation-3, ``make correlation-azeq_top`` on
sign-off-top-13, run after the release runs) gives:

==================================== ================== ==================
router minus sign-off, 20 worst      slow, setup        fast, hold
==================================== ================== ==================
range (ns)                           -0.010 to +0.126   -0.009 to +0.006
mean (ns)                            +0.051             +0.000
routed margin of the top (ns)        0.2                0.08
==================================== ================== ==================

The flow's final extraction is within 0.002 ns of sign-off's at both corners.
The largest setup gap is at ``u_acc/u_bank4`` ``A_ADDR[2]`` (+0.207 ns at
sign-off, +0.333 ns by the router). The router's extraction reads the worst
clock network pin 0.280 ns where sign-off reads 0.318 ns, and the 20 worst
clock pins 3% to 19% lower, so the flow's clock transition targets must keep
that much in hand.

First layouts: the change on the new base
-----------------------------------------

``make eco-route`` made release 1.3's change again on the base top of
6002b8f: 38 spare gates and 17 moved pins (the changed top's spare list), and
sign-off's frozen check counted 0 cells added, removed, moved or resized and
220 nets rerouted (sign-off-eco-3). ``make eco-paths`` timed the changed
paths before and after on the flow's extraction (eco-paths-4):

============================================== ================= =================
endpoint                                       setup, slow       hold, fast
============================================== ================= =================
``sync_load_q`` data input, before / after     +5.209 / +0.462   +0.211 / +0.369
end flag's flip-flop ``spare_00_sdfrbpq_1``    new, +5.322       new, +0.318
``sync_count`` pins, worst of the four         constant, +2.155  constant, +0.668
============================================== ================= =================

The spares used, by kind: 6 ``buf_2``, 6 ``nand2_1``, 5 ``nor2_1``, 5
``o21ai_1``, 4 ``a21oi_1``, 4 ``buf_8`` (the groups beside the partitions'
pins), 4 ``mux2_1``, 2 ``inv_2``, 1 ``xnor2_1`` and 1 ``sdfrbpq_1``. Two spare
flops that the repairs had resized to ``sdfrbpq_2`` stayed unused.

First layouts: extra DRC rules
------------------------------

The kit's extra DRC rules ran on both tops' GDS of the release layouts
(``make drc-extra-base`` and ``make eco-drc-extra``, the sign-off command's DRC
alone with ``extra_rules = true``, 4 threads), with the partition a black box
that its own sign-off run had passed with the same 862 rules:

=================== ======================= ======= ======== =========
run                 GDS SHA-256             rules   markers  time
=================== ======================= ======= ======== =========
drc-extra-base-2    d3e7633c...d6e9c8       862     0        1,040 s
drc-extra-eco-2     93fb1fe7...781fdc       862     0        1,044 s
=================== ======================= ======= ======== =========

An earlier start of drc-extra-base-2 did not end in three hours: it began
while the partition's own sign-off run was being written, so the partition
was not a black box, and the deck ran flat on one thread.

Reset trunks
------------

The trunk report followed the clock network from the clock ports, so the
designed reset tree's nets above its leaves and its root net were not judged.
With the report extended to them (fa15776), the layouts of 6002b8f give:

=================== ====== ============ ============== ============
level               nets   length (um)  lowest upper   rule
=================== ====== ============ ============== ============
partition           8      3,470        98.5%          default
top                 56     32,448       98.3%          default
=================== ====== ============ ============== ============

Every reset trunk kept the trunk layers, and none had the double width and
spacing. fa15776 gave them the clock trunks' rule, and both levels were laid
out again (trial-reset-rule):

* The partition routed clean, with its 157 trunks (8 of the reset tree) at
  96.7% and above on Metal4 and the double rule, and the flow's setup at
  +0.170 ns. Its timing views moved by up to 0.050 ns (``line_count[0]``).
* On those views the top's placement diverged from the 6002b8f build, and the
  tree builder left ``u_acc/u_bank2`` ``A_CLK`` on a leaf buffer at the west
  edge, 3,169 um away: 5.35 ns of latency after the tree, and -1.539 ns of
  setup into the bank's ``A_MEN`` at the end of the flow, behind 20 hold
  buffers.
* A rule that moves a macro's clock pins from a leaf more than 1,000 um away
  to the nearest leaf of another macro mended that (trial-reset-rule-b,
  fa15776 with the change that landed as 629557a):
  +0.110 ns of setup and +0.100 ns of hold after the tree, and +0.142 ns of
  setup at the end. The driver strengthening had also stopped on the
  ``ring_clk`` port, which it took for a pin, and now skips ports.
* The routed repair's incremental global route then left an overflow of 21
  and rerouted ``reset_tree_1_17_net`` with its neighbours, 96% below Metal4
  (583.6 um on Metal1), and the trunk report stopped the build. The flow
  keeps clock nets on the clock layers when it reroutes, and the reset
  trunks were plain signal nets.

The flow was first taken back to 6002b8f's (74c7883), and a rebuild from it
gave the release's three GDS byte for byte (rebuild-6002b8f). The reset trunks were
then made clock nets as well (``setSigType CLOCK`` with the rule), and both
levels were laid out once more (trial-reset-rule-c, c0fb8ff). That build
passed sign-off's slack, clock, electrical, routing, structure and antenna
checks on both levels (partition +0.177 ns setup and +0.039 ns hold, top
+0.085 ns and +0.069 ns), and every trunk of the trunk report passed: 157 in
the partition and 543 at the top, 8 and 56 of them the reset tree's, the
lowest at 96.7% and 96.4% on Metal4 and above. This build replaced the
layouts of 6002b8f as release 1.4's (Final layouts, below).

Final layouts (5913fa8)
-----------------------

The build of c0fb8ff (trial-reset-rule-c) was signed off as recorded runs on
7216bb5 (sign-off-chan-12, sign-off-top-14, sign-off-eco-4, all SIGNOFF PASS),
but its own checks failed the flat skew: 0.712 ns against 0.7 (checks-9,
checks-eco-4). The power, correlation and extra DRC runs begun on it were
stopped once the top was to be laid out again (post-trial-c). The routed balance had brought the partitions as one group to
the top's registers, and their branches differed: ``u_chan0`` and ``u_chan1``
reached their registers at 2.566 to 2.847 ns, ``u_chan2`` and ``u_chan3`` at
2.828 to 3.109 ns. After the group balance the eco stage now gives each
partition pin more than 0.1 ns ahead of the latest a balance buffer (5913fa8).
On the same detailed route it added one in front of ``u_chan0`` and one in
front of ``u_chan1``, and the next round found none apart. The partition and
every stage of the top before its eco stage came out byte for byte as before.

====================================== ================== ==================
figure                                 checks-9           checks-10
====================================== ================== ==================
``u_chan0`` and ``u_chan1`` arrivals   2.566 to 2.847 ns  2.718 to 3.000 ns
``u_chan2`` and ``u_chan3`` arrivals   2.828 to 3.109 ns  2.828 to 3.109 ns
top's own registers                    2.767 to 3.277 ns  2.767 to 3.278 ns
flat skew, slow                        0.712 ns (FAIL)    0.560 ns
flat setup / hold                      +0.082 / +0.034    +0.071 / +0.039
====================================== ================== ==================

Recorded runs of the final layouts, all SIGNOFF PASS:

=================== ======== ========== ========== ========= ============
run                 commit   setup (ns) hold (ns)  power mW  area um²
=================== ======== ========== ========== ========= ============
sign-off-chan-12    7216bb5  +0.177     +0.039     65.26     528,244
sign-off-top-15     4e7cd79  +0.074     +0.069     312.08    584,714
sign-off-eco-5      4e7cd79  +0.073     +0.068     312.09    584,714
=================== ======== ========== ========== ========= ============

The partition's GDS (SHA-256 24203ef4...) is the one that sign-off-chan-12
judged. The top's own cells take 312.08 - 4 x 65.26 = 51.05 mW, 1.7 mW more
than on the first layouts, and the top's IR drop rose from 0.38% to 0.76%
(VDD, within the top's 1.0%). The changed top's frozen figures are 0 cells
added, removed, moved or resized and 228 nets rerouted. Latency, line and fit
are as before (279/0, 256, 10,975), and sign-off's mutant draws kept 27 of 30
and 19 of 20 in the partition and 29 of 30 and 20 of 20 at the top.

Own checks, all PASS (checks-10 on the base, checks-eco-5 on the changed top):

============================================ =================== ===================
figure                                       base                changed top
============================================ =================== ===================
flat setup, slow / hold, fast (ns)           +0.071 / +0.039     +0.070 / +0.039
insertion delay / skew, slow (ns)            3.278 / 0.560       3.279 / 0.561
worst clock network pin, slow / fast (ns)    0.291 / 0.219       0.291 / 0.219
output ports: setup slow / hold fast (ns)    +0.896 / +0.159     +0.934 / +0.160
ring_so hold, fast (ns)                      +0.623              +0.637
scan shift, reset check, partition channels  pass                pass
============================================ =================== ===================

The trunk reports pass on both levels: 157 trunks in the partition and 545 at
the top, 8 and 56 of them the reset tree's, the lowest at 96.7% and 96.4% on
Metal4 and above. The top's spares stage placed 48 groups (632 cells, 1.62%),
the farthest register 147.3 um from one. The extra DRC rules on the base top
gave 0 markers with 862 rules (drc-extra-base-3, 1,373 s), and on the changed
top with 0 markers as well (drc-extra-eco-3, 2,650 s on two threads).

Power at the slow and fast corners (power-corners-4, ``make power-corners``):

================================ ========== ========== ===============
level                            slow (mW)  fast (mW)  leakage, slow
================================ ========== ========== ===============
partition                        54.35      80.63      31.9 uW
top with its partitions          260.19     385.90     166.3 uW
================================ ========== ========== ===============

Correlation of the router's and the flow's extraction with sign-off's at the
20 worst endpoints of each side (correlation-4, ``make correlation``):

=================================== =================== ===================
router minus sign-off               partition           top
=================================== =================== ===================
setup, slow (ns)                    +0.054 to +0.128    +0.029 to +0.184
hold, fast (ns)                     -0.004 to +0.003    -0.010 to +0.036
routed setup / hold margin (ns)     0.1 / 0.04          0.2 / 0.08
=================================== =================== ===================

The flow's own extraction is within 0.008 ns of sign-off's at slow setup and
fast hold on both levels. The partition's largest setup gap stays 0.028 ns
over its routed setup margin, as on the first layouts, and sign-off reads
+0.177 ns there.

The changed paths of the metal-only change (eco-paths-5, ``make eco-paths``)
keep +0.509 ns of setup and +0.380 ns of hold at ``sync_load_q`` (before the
change +5.397 and +0.186), +5.398 and +0.351 ns at the end flag's flip-flop,
and +2.030 and +0.669 ns at the ``sync_count`` pins. The change used 38 spares
of the same kinds as on the first layouts.

Cells by cause on the final layouts (``make cell-causes``):

============================ =============== ============= ============== ============
cause                        azeq_chan cells azeq_chan um2 azeq_top cells azeq_top um2
============================ =============== ============= ============== ============
scan flip-flops              2,593           165,909       3,910          253,372
synthesized logic            24,373          235,251       21,832         209,926
plain flip-flops             1,520           74,537        0              0
setup repair                 2,670           21,531        5,750          48,622
hold repair                  291             2,234         1,459          17,061
clock tree                   710             8,885         1,078          15,408
other named cells            0               0             2,069          13,848
slew, load and fanout repair 1,047           8,883         1,100          10,191
spare cells                  390             5,443         632            8,849
planned reset tree           54              452           437            6,995
planned scan-enable tree     379             3,790         0              0
port buffers                 151             1,178         360            3,698
clock gates                  15              463           21             648
tie cells                    78              566           0              0
antenna diodes               5               27            9              49
total                        34,276          529,149       38,657         588,666
============================ =============== ============= ============== ============

The top's clock tree holds 1,078 cells, the balance buffers that lift its
early leaves included (239 leaf drivers in the first round of the eco stage),
and the top's worst IR drop, 9.12 mV, is at one of its clock buffers
(``clkbuf_9_19__f_core_clk_root13231``).


What was not run or is open
---------------------------

* The clean clone of 635512b (signoff-clean-8) passed sign-off with
  ``--release`` for all three configurations, and its 12 netlists, DEF and
  GDS files equal the working build's (repeat-6). No second build in the
  working folder was made.
* The partition's starting utilization, 0.518, misses the floorplan target of
  0.53 ± 0.01 and is listed as a waived miss of the floorplan check and in
  ``signoff/pending``.
* The partition's recorded run is on 7216bb5 and the tops' on 4e7cd79; the
  partition's GDS, netlist and views are the same on both commits. The clean
  clone ran all three on one commit with ``--release``.

Report excerpts
---------------

The last lines of the recorded runs (sign-off's own output), and the partition picture with the
delay banks marked (``runs/pictures/azeq_chan_delay_banks.png``, stage 3 red, 4 amber, 5 blue, gates white)::

    PASS  slack        42 of 42 items passed, 65 s
    PASS  power        3 of 3 items passed, 156 s
    PASS  lvs          10 of 10 items passed, 260 s
    PASS  drc          3 of 3 items passed, 1114 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS azeq_chan: 30 passed; not applicable: frozen, levels, faults, record

    PASS  slack        48 of 48 items passed, 81 s
    PASS  power        4 of 4 items passed, 294 s
    PASS  lvs          11 of 11 items passed, 448 s
    PASS  drc          3 of 3 items passed, 449 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS azeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    PASS  slack        48 of 48 items passed, 82 s
    PASS  frozen       3 of 3 items passed, 142 s
    PASS  power        4 of 4 items passed, 293 s
    PASS  drc          3 of 3 items passed, 416 s
    PASS  lvs          11 of 11 items passed, 420 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS azeq_top_eco: 32 passed; not applicable: faults, record

The last lines of the final layouts' recorded runs (sign-off-chan-12,
sign-off-top-15, sign-off-eco-5) and of the clean clone's release runs
(signoff-clean-8)::

    PASS  slack        42 of 42 items passed, 62 s
    PASS  power        3 of 3 items passed, 156 s
    PASS  lvs          10 of 10 items passed, 271 s
    PASS  drc          3 of 3 items passed, 1208 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS azeq_chan: 30 passed; not applicable: frozen, levels, faults, record

    PASS  slack        48 of 48 items passed, 94 s
    PASS  power        4 of 4 items passed, 317 s
    PASS  lvs          11 of 11 items passed, 564 s
    PASS  drc          3 of 3 items passed, 583 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS azeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    PASS  slack        48 of 48 items passed, 106 s
    PASS  frozen       3 of 3 items passed, 204 s
    PASS  power        4 of 4 items passed, 414 s
    PASS  lvs          11 of 11 items passed, 617 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS azeq_top_eco: 32 passed; not applicable: faults, record

    SIGNOFF PASS azeq_chan: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS azeq_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS azeq_top_eco: 33 passed; not applicable: faults
