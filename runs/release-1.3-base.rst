Release 1.3 finished: a repeatable base with sign-off's extraction
==================================================================

Release 1.3 landed at dc3d1c0 without sign-off of its own checks: flat setup
missed at ``out1_tdata[17]``, no clean clone was rebuilt, a second build had
given another top, and the changed top's GDS had not been through DRC with the
extra rules. These runs finish it. The RTL is the freeze of 646041b
throughout; the change is ``eco/`` as release 1.3 left it.

Extraction (corr-probe-1)
-------------------------

A timing-only sign-off of the release 1.3 partition (layout of 6e99bc4, rebuilt
byte for byte on this machine) read setup +0.215 ns where the flow's final
report read +0.288 ns. Sign-off extracts the DEF with the open extractor on
the kit's rules, then scales the capacitance by corner (the SPEF's ``C_UNIT``
is 1.12 pF at the slow corner, 0.88 at the fast one, 1 at the typical). The
router's own extractor, given the same rules and the same commands on the same
database, read 7% more capacitance at the median net (0.41 to 1.72 times, net
by net), and its SPEF moved the partition's worst setup by +0.073 ns against
sign-off's. The router's timer on sign-off's own SPEF gave +0.2147 ns against
sign-off's +0.2151 ns, so the timers agree and the extractors do not. The flow
now writes its final and view parasitics with the open extractor on the
written DEF and scales them as sign-off does; its slow SPEF of the partition
is sign-off's byte for byte but the header.

Repeatability (repeat-1, repeat-2)
----------------------------------

repeat-1 built the sources of dc3d1c0 twice, in ``/var/cache/.../build`` and in
a second checkout with its build in a folder of another name. Every stage's DEF
of both levels, the synthesized and placed netlists and the final SPEF were
equal; the GDS differed in its header (write time). repeat-2 built commit
e23929b twice, in ``build`` and ``build/second-build``, and ``make
repeat-check`` found all twelve files equal, the GDS included:

=============================== ================================================================
file                            SHA-256 (both builds)
=============================== ================================================================
azeq_chan/final.def             69a53898b51d1584c5758f35aada596e14de13d99608a0b2a01f544d05b2c5ec
azeq_chan/final.gds             d3e42d769603f903473bc05669588dd1e88629472fb8f36c6db2244c8569aef8
azeq_top/final.def              dda839f2c9bfde718b595359a59bef237df812abfa3986d4af33078897eaa25c
azeq_top/final.gds              240cfcad10e1d791b8a6edb777fb1df90d62f466b12e9b4ab853fbf6f995b7a8
eco/azeq_top/final.def          b26f50d3f16c54141d987981783bcca5089ce9d759d0ae69b5c8972fe115309e
eco/azeq_top/final.gds          d38c31ddc15f9b10b0edd235eac6d41062d0e0524427297a17920ed108d3c93e
=============================== ================================================================

The partition's final DEF is that of release 1.3. ``make repeat-check-fault``
failed as it must on a copy with one cell moved by one unit. Base-3, below,
was built once, and no second build of it is recorded.

Top trials
----------

Each trial ran the top alone on the partition views of this build, in a build
folder of its own, from the flow of the commit named plus the one setting.

====================== ======= ======================================= ======= ==== ========== ============= ========
run                    base    setting                                 GR over hard flat skew  output S / H  area um²
====================== ======= ======================================= ======= ==== ========== ============= ========
(reset tree, old plan) c6193bd as committed, banks MX R0 MX R0 MX      2,509   36   0.614      +0.375/+0.375 591,451
trial-top-band90       c6193bd bank band 90 um                         3,285   0    n/a        n/a           n/a
trial-top-band-old-m3  c6193bd Metal3 adjustment 0.5                   4,889   63   n/a        n/a           n/a
trial-top-band90-m3    c6193bd band 90 um, Metal3 0.5                  6,002   0    n/a        n/a           n/a
trial-top-r0           c6193bd all banks R0, a band each               359     0    0.773 FAIL +0.300/+0.418 590,870
trial-top-r0-m3        c6193bd all R0, Metal3 0.5                      913     0    n/a        n/a           n/a
trial-top-r0-pad15     c6193bd all R0, output hold pad 0.15 ns         n/a     n/a  0.691      +1.029/+0.192 583,163
trial-top-r0-lift      c6193bd all R0, pad 0.15, leaves lifted, routed n/a     n/a  0.572      +0.971/+0.178 587,022
trial-top-candidate    c6193bd the above with the top's slew ratios    n/a     n/a  0.572      +0.971/+0.178 587,029
====================== ======= ======================================= ======= ==== ========== ============= ========

GR over is the global router's tracks over capacity at the end, hard its gcell
edges with more wires than free tracks; flat figures are the own flat check on
sign-off's extraction; output S / H is the worst output setup at the slow
corner and hold at the fast corner, flat; area is the top's standard cells
without fill. Wider bands moved the overflow to the other shared band; only
banks that each face a band of their own removed it. A first form of the leaf
lift, on the global router's estimate, read the top's spread twice as wide as
the routed wires and would have lifted 380 of 435 leaves; it was stopped and
the lift moved to the routed stage.

Band routing test (band-test-1)
-------------------------------

``make band-test`` on e23929b, with this build's partition views and spare
settings, Metal3 at 0.5 on both floorplans::

  old floorplan: 3664 tracks over capacity, 3 edges with more wires than free tracks near (2808.0, 777.6) um: as expected
  new floorplan: 1923 tracks over capacity, 0 edges with more wires than free tracks: as expected
  band routing test: PASS

The old floorplan's hard overflow sits at the west end of the band between
bank0 and bank1. ``make band-test-fault`` failed as it must with the logs
swapped. Maps: ``runs/pictures/azeq_top_band_old.png`` and
``azeq_top_band_new.png`` (written by ``flow/layout_map.py``).

Base-2 and its sign-off
-----------------------

``make route eco-route`` on e23929b from an empty build folder. Flow reports
on sign-off's extraction:

========================== ================= ================= =================
figure                     azeq_chan         azeq_top          changed top
========================== ================= ================= =================
setup WNS (ns)             +0.215            +0.147            +0.147
standard cells, area um²   33,550, 543,122   37,930, 574,713   n/a
global routing             n/a               808 tracks over,  n/a
                                             none hard
========================== ================= ================= =================

The top's reset tree (``build/azeq_top/reports/reset_tree.*.rpt``): 382
``sg13g2_buf_4`` leaves, 48 ``sg13g2_buf_8``, 6 and 1 ``sg13g2_buf_16``, 3,052
loads; insertion from the bypass multiplexer 1.401 to 1.689 ns slow and 0.681
to 0.792 ns fast; recovery slack +3.501 ns slow and +5.402 ns fast, removal
+2.045 ns slow and +0.805 ns fast.

Own flat check on the flow's copy of sign-off's extraction (checks-own-base-2):
setup +0.147 ns, hold +0.019 ns (fast), insertion 2.781 ns, skew 0.487 ns,
worst clock network pin 0.274 ns; outputs +1.083 ns setup (``out0_tuser[6]``,
slow) and +0.229 ns hold (``out3_tdata[19]``, fast).

The recorded sign-off runs on commit a05b5f9 judged this layout. The
partition passed (sign-off-chan-10a, setup +0.215 ns, hold +0.050 ns). The
top failed the clock check at the typical corner (sign-off-top-12a)::

  FAIL  clocks       14 of 16 items passed, 758 s
        fail slew/func/typ_1p20V_25C: 172.2 ps (at most 150), u_acc.term_bin_q[6]$_DFF_PP0_/CLK; 2 of 3957 pins over
        fail slew/shift/typ_1p20V_25C: 172.2 ps (at most 150), u_acc.term_bin_q[6]$_DFF_PP0_/CLK; 2 of 3957 pins over
  SIGNOFF FAIL azeq_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The two pins over the limit, ``u_acc.term_bin_q[6]`` and
``u_acc.term_bin_q[2]``, hang on one leaf of the accumulator's term
registers, an ``sg13g2_inv_8`` with six loads stretched across two bands and
66 ps of wire delay. The router's extraction read 0.225 ns at those pins at
the slow corner, within the top's clock target of 0.304 ns, and a register
clock pin reads about 0.765 of its slow figure at the typical corner. Setup
was +0.148 ns. Hold was +0.019 ns at the fast corner, at
``u_acc.u_bank1.u_macro/B_ADDR[6]`` from ``u_acc.write_bin_q[6]``, where the
routed hold repair had kept its 0.05 ns on the router's extraction. The
router read that path 0.031 ns higher than sign-off did, more than the
0.026 ns gap of the correlation's 20 worst hold endpoints.

Commit f241939 therefore holds the top's register clock pins to 0.18 ns
after routing on the router's extraction (``routed_register_clock_slew``,
about 0.138 ns at the typical corner), and raises the top's routed hold
margin from 0.05 to 0.08 ns. The partition's settings and layout are
unchanged. sign-off-chan-10a passed but is superseded, because the release's
three configurations must pass on one commit.

The change on base-2 (eco-2)
----------------------------

The ECO stage mapped ``eco/realign.eco`` onto 38 spares of the new base and
moved 17 pins, routing 96 nets again. Its first attempt stopped: the end flag
flop was to take the reset net of ``sync_load_q``, which is now a leaf of the
kept reset tree with eight loads, the fanout limit. The stage now leaves a
spare flop on its own reset when that comes from the same driver (commit
588b1a2); every spare flop of the top hangs on the synchronized core reset.
``make eco-paths`` gives the changed paths before and after on sign-off's
extraction (``build/eco/eco_paths/report.txt``); the worst is the load of
``sync_load_q``, setup +0.772 ns slow after the change (+5.195 before), and
the partitions' ``sync_count`` pins, constant before, have +4.177 ns setup
or more at the slow corner and +0.485 ns hold or more at the fast one; the
end flag flop's data input has +0.356 ns hold at the fast corner.

Base-3
------

``make route eco-route`` on the flow of f241939, which is the base of the
release. Commit cfd0c51 adds the hand-off views rebuilt on this layout. The
partition's layout is that of base-2 (final DEF 69a53898..., GDS
d3e42d76...), and the top is laid out again. Flow reports on sign-off's
extraction, beside sign-off's figures and the own flat check:

=================================== ==================== ====================
top                                 base-2               base-3
=================================== ==================== ====================
standard cells, area um²            37,930, 574,713      37,947, 575,011
flow setup / hold (ns)              +0.147 / -0.019      +0.128 / +0.031
global routing                      808 tracks over,     808 tracks over,
                                    none hard            none hard
sign-off setup / hold (ns)          +0.148 / +0.019      +0.128 / +0.043
sign-off clock check                FAIL, 14 of 16       PASS, 16 of 16
flat setup / hold (ns)              +0.147 / +0.019      +0.128 / +0.043
flat insertion / skew, slow (ns)    2.781 / 0.487        2.781 / 0.486
reset recovery, slow / fast (ns)    +3.501 / +5.402      +3.774 / +5.622
=================================== ==================== ====================

Area is counted from the final DEF without fill and decap cells, and the
flow's hold comes from its session with both corners loaded. Sign-off's
figures are those of sign-off-top-12a and of sign-off-top-quick-3, a run of
the parasitics, slack, clocks and electrical checks alone on cfd0c51. The flat
figures are those of checks-own-base-2 and checks-own-base-3.

=============================== ================================================================
file                            SHA-256
=============================== ================================================================
azeq_chan/final.gds             d3e42d769603f903473bc05669588dd1e88629472fb8f36c6db2244c8569aef8
azeq_top/final.def              3f390a60843b957ccd995058aaa62ffe278efc8505f80432a610a8ff7b31a300
azeq_top/final.gds              59f7c81890ea450fb2b752a0b2a8063ea38ba7d5508a9e61fdff40704b304dea
eco/azeq_top/final.def          f5c40f704dae3cb62a82610b7be4c2ffed8d25c6fe1ce910451dec7290d1cd1f
eco/azeq_top/final.gds          a1824cff56196cd0709644033a19fe55179b86cca6c29a921d42112a08bae377
=============================== ================================================================

The reset tree keeps its shape: 382 ``sg13g2_buf_4`` leaves, 48
``sg13g2_buf_8``, 6 and 1 ``sg13g2_buf_16``, 3,052 loads. Its insertion from
the bypass multiplexer is 1.101 to 1.489 ns slow and 0.465 to 0.651 ns fast.
Recovery slack is +3.774 ns slow (``u_fit.u_moments.power_sum[6]``) and
+5.622 ns fast, and removal slack +1.846 ns slow and +0.651 ns fast
(``u_acc.capture_q[14]``).

The top's spares stage placed 47 groups, 4 beside the partition pins and 10
for registers beyond the lattice, with 619 cells and 8,658 um². That is 1.59%
of the standard cells at the spares stage (543,347 um²) and 1.51% of the final
575,011 um². The farthest register is 148.7 um from a group, and the
utilization of the placeable area is 55.91% without spares and 56.39% with
them. The top's
core_clk chains 20 to 24 hold 608 flip-flops each, and the top's 26 chains
hold 20,509 scan flip-flops with the partitions'.

Own flat check on the flow's copy of sign-off's extraction
(checks-own-base-3), from its report::

  mode   corner     setup      setup      hold       hold insertion      skew     clock
                  WNS ns     TNS ns    WNS ns     TNS ns    max ns        ns   slew ns
  func   slow      0.128      0.000     0.157      0.000     2.781     0.486     0.274  PASS
  func   fast      2.399      0.000     0.043      0.000     1.307     0.272     0.198  PASS
  shift  slow     21.073      0.000     0.223      0.000     2.781     0.486     0.274  PASS
  shift  fast     26.260      0.000     0.062      0.000     1.307     0.272     0.198  PASS

The outputs keep +1.083 ns of setup at slow (``out0_tuser[6]``) and +0.211 ns
of hold at fast (``out3_tdata[19]``).

The change on base-3 (eco-3) took 38 spares for its 38 gates, 9 of them
substitutes (four NAND2 on ``sg13g2_o21ai_1``, four NAND2 on
``sg13g2_a21oi_1`` and one inverter on ``sg13g2_xnor2_1``), moved 17 pins and
routed 96 nets again, with no violation left by the detailed router. ``make
eco-paths`` gives the changed paths on sign-off's extraction, setup at the
slow corner and hold at the fast one:

================================ ============ ============ ============ ============
endpoint                         setup before setup after  hold before  hold after
================================ ============ ============ ============ ============
``sync_load_q`` data input       +5.191 ns    +0.667 ns    +0.205 ns    +0.363 ns
end flag flop's data input       new          +5.302 ns    new          +0.356 ns
``sync_count`` pins, worst       constant     +2.503 ns    constant     +0.485 ns
================================ ============ ============ ============ ============

Not recorded on base-3: the whole sign-off runs of the three configurations on
one commit and their ``--release`` runs, the rebuild from a clean clone, the
extra DRC rules on the base top and the changed top, a second build, the own
flat check of the changed top, and the scan shift, reset and partition
channel checks.

Congestion maps of the top at global routing: ``azeq_top_congestion_1.3.png``
(release 1.3's base, repeat-1) and ``azeq_top_congestion.png`` (base-2, whose
global routing base-3 ends with the same 808 tracks over capacity), both in
``runs/pictures`` and drawn by ``flow/layout_map.py`` from the router's
congestion report.
