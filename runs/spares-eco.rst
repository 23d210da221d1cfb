Release 1.3: spare cells and the metal-only change
====================================================

Release 1.3 builds the frozen RTL of 646041b again with spare cells in the base
layers of both levels, and then makes the burst realignment of the Line count
reload (Rosefinch-AZEQ specification) as a change of the top's metal and vias
alone. The model, the new case and the bench on the patched RTL are in the
eco-model record.

Spare plan
----------

The spares stage runs after global placement and before the chains are
stitched (``flow/spares.tcl``). Its first plan (7f7041c) put groups on a
staggered lattice of 225 um rows and 260 um columns with a group at every
register beyond 150 um of the lattice, beside every partition's line count
pins at the top, spare flops on the free clock and the nearest register's
reset. Three findings changed it.

* **Partition pins need a strong driver.** On the first plan the change's
  buffers drove the partitions' four load-count pins two apiece at up to
  0.766 ns on the flow's extraction (each input is about 75 fF in the
  partition's views), over the 0.633 ns that holds 0.7 ns at sign-off. The
  groups beside the pins now add an ``sg13g2_buf_8`` and a second
  ``sg13g2_buf_2``, and the change drives each partition's pins from the
  strong buffer (0.496 ns at the strong buffers' inputs, below).
  This is the one revision of the spare plan.
* **Trials that did not route.** Tied-off spare resets, groups kept off the
  macros' halos and moved to the emptiest spot beside the pins each
  overflowed the top's global routing in the band between its two lowest
  banks (GRT-0116, 1,037 to 1,072 nets across 636 tracks at 2,808 to 3,499 x
  734 to 806 um). With the partition of those trials the top overflowed
  there also with no spare at all, and lower Metal3 adjustments (0.2, 0.15)
  did not clear it. The placement of the top is timing-driven on the
  partition's views, so any change of the partition moves the top's logic
  in that band. Those trials were dropped (commit 1e66b25 went back to the
  first plan, with the strong buffers added after).
* **Partition area.** With the first stagger the partition's layout grew
  4,065 um² beyond its spares, from a setup repair of 389 buffers at global
  routing and 449 more fanout buffers, and sign-off read 546,456 um²
  against the goal of 544,422 (runs/signoff.csv, commit 05fa432). The
  partition takes the other stagger (0.75 and 0.25 of a column on even and
  odd rows), with which the layout grows 732 um² beyond its spares. The
  layout without spares, from the same sources, gives 536,948 um², the
  area of release 1.2.

============================= ============== ==============
spares (stage report)         partition      top
============================= ============== ==============
groups                        30             43
of them beside partition pins 0              4
beyond the lattice's reach    3              10
cells                         390            567
area (um²)                    5,443.2        7,932.6
share of standard cells       1.05%          1.45%
utilization without / with    54.69 / 55.11% 56.10 / 56.53%
farthest register (um)        144.9          148.1
============================= ============== ==============

The top's share is larger because its banks fill the column's west half, so
that 10 groups stand where the lattice leaves registers beyond 150 um.

The change on the spares
------------------------

``make eco-route`` reads the base's routed top (``build/azeq_top/final.odb``)
and writes the changed top in ``build/eco``. The change is 38 gates and 17
moved pins (``eco/realign.eco``). Every gate took the nearest free spare of
a kind that makes its function:

============================ ======================================================
function                     spares used
============================ ======================================================
NAND2 (14)                   6 sg13g2_nand2_1, 4 sg13g2_a21oi_1 and 4 sg13g2_o21ai_1
                             with one input tied
NOR2 (5)                     5 sg13g2_nor2_1
X and not Y (4)              4 sg13g2_mux2_1
inverter (3)                 2 sg13g2_inv_2, 1 sg13g2_xnor2_1 with one input tied
OR-AND-invert (1)            1 sg13g2_o21ai_1
buffer (6), strong buffer    6 sg13g2_buf_2, 4 sg13g2_buf_8
(4)
flip-flop (1)                spare_00_sdfrbpq_1 (the end flag, at_end_q of the RTL)
============================ ======================================================

Each spare and where it stands is in the top's spare cell list of the
hand-off package (``handoff/azeq_top/azeq_top.spares.rst``), and every net
that the stage routed again is in ``build/eco/azeq_top/reports/metal_eco_nets.rpt``
(97 nets: the new ones, the spare ties they left and the old tie nets of the
load-count pins). Sign-off's frozen check counts the nets whose wires
differ, neighbours that the router moved included.

Timing of the changed paths on the flow's extraction (sign-off does not
report paths by name):

================================ ============ ============ ============ ============
path                             base, slow   change, slow base, fast   change, fast
================================ ============ ============ ============ ============
to sync_load_q D, setup          +5.372       +1.786       +6.307       +4.848
to sync_load_q D, hold           +0.573       +1.062       +0.207       +0.398
end flag to u_chan0 pins, setup  tied         +4.649       tied         +5.973
end flag to u_chan0 pins, hold   tied         +1.767       tied         +0.752
end flag to u_chan3 pins, setup  tied         +3.121       tied         +5.334
end flag to u_chan3 pins, hold   tied         +2.954       tied         +1.252
to u_chan1 sync_load, setup      +4.688       +4.691       +5.996       +5.997
================================ ============ ============ ============ ============

The latest changed path runs from u_chan3's line count through the
comparison chain down the column to sync_load_q (4.716 ns). The worst input
transition on a changed net is 0.535 ns (the realignment NAND2 at the far end
of the verdict's hop), and 0.496 ns at the strong buffers' inputs.

Equivalence and benches
-----------------------

A fresh synthesis of the changed RTL is not compared. The change's
configuration takes the base's synthesized top with the same gates added
(``scripts/eco_netlist.py``, from the stage's cell table) as ``files.synth``,
so equiv compares like with like, and rtl compares the routed netlist with
the patched RTL.

``make eco-bench-netlists`` ran every top case and the new case ``realign``
on the changed top's synthesized and routed netlists, with the base
partition's (run eco-bench-1): 13 of 13 passed on each. ``realign`` fails on the frozen RTL
(eco-model record).

Sign-off
--------

Whole recorded runs, ``make signoff`` pieces with ``--record``:

================ ======= ============= ======== ======== ========== ============
run              commit  configuration setup    hold     cell area  verdict
================ ======= ============= ======== ======== ========== ============
sign-off-chan-9  6e99bc4 azeq_chan     +0.215   +0.050   543,122    SIGNOFF PASS
sign-off-top-11  3748501 azeq_top      +0.003   +0.067   577,077    SIGNOFF PASS
sign-off-eco-1   3748501 azeq_top_eco  +0.003   +0.067   577,077    SIGNOFF PASS
================ ======= ============= ======== ======== ========== ============

Commit 3748501 adds only tool notes to 6e99bc4. A run of all three at
81b9e9b with the top and the change beside the partition was stopped: the
top's LVS needs the partition's sign-off first, and crossings failed at the
spare flop ``spare_35_sdfrbpq_1``, which took the raw reset of the core reset
synchronizer's test bypass as its nearest register's reset. It is listed as a
crossing of its own (input tied low, reset to 0), and a fix that uses it must
move its reset.

The change's frozen check: cells added 0, removed 0, moved 0, resized 0, nets
rerouted 357 (the 97 that the stage routed again and the neighbours that the
router moved). Its equiv (against the base's synthesized top with the same
gates) and rtl (against the patched RTL) passed, as did DRC and LVS.

Own checks on sign-off's extraction (checks-6 on the base, checks-eco-1 on the
changed top): scan shift through every chain, the reset check and the
partition channels pass on both. Flat timing fails at the slow corner in
function:

============ ======== ======== ========= ===== ============ ==========
top          setup    hold     insertion skew  clock pin    verdict
============ ======== ======== ========= ===== ============ ==========
base         -0.076   +0.061   2.870     0.558 0.356        FAIL
changed      -0.051   +0.061   2.871     0.559 0.356        FAIL
============ ======== ======== ========= ===== ============ ==========

The failing path is the output port ``out1_tdata[17]`` (checks document, Flat
margin of the output ports), +0.130 ns in the top's own sign-off. On the
flow's own extraction the flat check read +0.008 ns. It is listed as a miss.

The base GDS digests: ``azeq_chan`` 3ef69efd87fd648032cb81f67add866734cc9bdbeb3084af41d0e944b7f366b3,
``azeq_top`` 0f3c5f4f8be79fb667875e11b4b638b76b7449e12aa1f7f4c42e90056802f866;
the changed top 84474c73e6355bfce135821ef21d421e0a99b843c241463adc985d9711db4202.
A rebuild of the base from a clean clone, to show that the change starts from
the same base, was not run for lack of time.

Not done
--------

* The changed top's GDS was not run to the end through DRC with the kit's
  extra rules (``make eco-drc-extra``); a run on an earlier build was stopped
  when the base changed, and there was no time for another.
* ``--release`` runs and a rebuild from a clean clone: ``--release`` passed for all three on commit 269f8ab with the working build (release-chan-4, release-top-4, release-eco-1); a rebuild from a clean clone with an empty build folder was not run, so the base GDS that the change starts from was not shown equal to a fresh build of the base commit.

* A further change must start from the base and keep these gates first in
  its gate file, since the stage takes every spare in its start database as
  free.
* The added flop's clock in the equivalence netlist is taken from a named
  register (``reference_line_q[0]``), written into the Makefile.
* The top's reset recovery path (about 25 buffers from the core reset
  synchronizer) is the top's worst in the flow and moves by tenths of a ns
  with small changes of the placement. Sign-off reads the top's setup at
  +0.003 ns.
