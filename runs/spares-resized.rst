Spares resized by the repairs, and the manifest's tables
========================================================

The spares stage places every spare flip-flop as ``sg13g2_sdfrbpq_1`` and
leaves it free of dont-touch, because a dont-touch flop stops the clock tree
builder. The repairs after the tree then resized four of them at the top to
``sg13g2_sdfrbpq_2``. The ECO stage looked a free spare up by its present cell
in its table of functions, which names ``sg13g2_sdfrbpq_1`` alone, so these
four were never offered to a change. The stage now knows a spare by the cell
that the spares stage placed, which the spare's name gives, offers it in any
drive strength of that cell, and takes it as it is. The output pin is found by
direction in place of a table of outputs by cell (checks document, Spare
cells). Nearest free spare, pinned spares and the reset rules are unchanged.

Both levels were built from 763a0aa, release 1.3's sources, with ``make
route`` and ``make eco-route`` (10.5 minutes on four threads). The three GDS
digests equal release 1.3's (README, Status), and the base top's routed DEF
holds the four resized spares, all free:

==================== ================ ========================
spare                cell             origin (um)
==================== ================ ========================
spare_02_sdfrbpq_1   sg13g2_sdfrbpq_2 2854.08, 1387.26
spare_03_sdfrbpq_1   sg13g2_sdfrbpq_2 2852.16, 1946.70
spare_07_sdfrbpq_1   sg13g2_sdfrbpq_2 3528.48, 109.62
spare_41_sdfrbpq_1   sg13g2_sdfrbpq_2 3081.60, 1368.36
==================== ================ ========================

The partition's spares are all as placed. Free spares of the base top offered
for each function of the change (a cell can serve two functions, and the 47
XOR2 spares serve none):

========== ====================================== ====== =====
function   cells                                  before after
========== ====================================== ====== =====
nand2      nand2_1, a21oi_1, o21ai_1              141    141
nor2       nor2_1, a21oi_1                        94     94
inv        inv_2, xnor2_1                         94     94
buf        buf_2                                  51     51
drive      buf_8                                  4      4
andnot     mux2_1                                 47     47
oai21      o21ai_1                                47     47
flop       sdfrbpq_1 (sdfrbpq_2 after)            43     47
any        of 478 free spares                     427    431
========== ====================================== ====== =====

The stage's log of release 1.3's change (``eco/realign.eco``) now reads::

  metal ECO: spare_02_sdfrbpq_1 is offered as a sg13g2_sdfrbpq_2
  metal ECO: spare_03_sdfrbpq_1 is offered as a sg13g2_sdfrbpq_2
  metal ECO: spare_07_sdfrbpq_1 is offered as a sg13g2_sdfrbpq_2
  metal ECO: spare_41_sdfrbpq_1 is offered as a sg13g2_sdfrbpq_2
  metal ECO: 0 spares used before the change, 478 free
  metal ECO: 431 free spares offered for a function
  metal ECO: 38 gates on spares, 17 pins moved, 96 nets routed again

No gate of that change lies nearer a resized spare than a plain one, so it
takes the same 38 spares. Its cell table is byte for byte the one before, and
the changed top's GDS is release 1.3's
(a1824cff56196cd0709644033a19fe55179b86cca6c29a921d42112a08bae377).

Frozen check
------------

After ``make eco-design eco-cases``, sign-off ran the frozen and bench checks
on the changed top (``signoff run signoff/azeq_top_eco.toml --only
frozen,bench -j 4 --out build/signoff/eco-frozen``, run eco-frozen)::

  PASS  bench        16 of 16 items passed, 22 s
  PASS  frozen       3 of 3 items passed, 66 s
  frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=179

The figures are those of sign-off-eco-2. The frozen check also ran on the
layout of ``make eco-resized-test``, in which a flop took
``spare_02_sdfrbpq_1``, from a copy of the configuration in the build folder
that names that layout's DEF (run eco-resized-frozen): 0 cells added, removed,
moved or resized, and 3 nets routed again.

Test on a resized spare
-----------------------

``make eco-resized-test`` writes two changes of one flop each on the first
free resized spare flop of the base top, one placed at its D pin and one
pinned to it, and runs each through the stage before the rule (763a0aa) and
the present one. The stage before takes ``spare_45_sdfrbpq_1``, 185 um to the
north, and stops on the pinned gate::

  FAIL: resized_near (flop) took spare_45_sdfrbpq_1, not spare_02_sdfrbpq_1
  resized_pinned: spare_02_sdfrbpq_1 (sg13g2_sdfrbpq_2) does not make flop

The present stage takes the resized spare in both changes, and the spare check
fails on its cell table once the cell is written back to the placed one::

  free: resized_near (flop) took spare_02_sdfrbpq_1 (sg13g2_sdfrbpq_2)
  free: resized_pinned (flop) took spare_02_sdfrbpq_1 (sg13g2_sdfrbpq_2)
  FAIL: resized_near (flop) took spare_02_sdfrbpq_1 as sg13g2_sdfrbpq_1, a sg13g2_sdfrbpq_2 at the start

``make spare-reset-test eco-reuse-test`` passed before and after the change,
with the same spares taken as in the run record Spare flop resets and used
spares.

Hand-off manifest
-----------------

The generator wrote the verdict table with columns of a fixed ten characters,
and ``PASS, release`` takes thirteen, so the committed manifest of release 1.3
is malformed. ``python3 -m docutils`` (docutils 0.19 under Python 3.11, while
``/usr/bin/python3`` has no docutils) reads it as::

  handoff/manifest.rst:9: (ERROR/3) Malformed table.
  Text in column margin in table line 4.

Every table of the manifest now takes the width of its widest entries. The
generator reads the manifest and each reStructuredText document of the package
with docutils before it writes, and writes nothing on a warning or an error,
or where docutils is missing. ``--check`` reads given documents alone.

The generator was run in the build folder on a package of the two GDS and the
spare and scan lists of this build, with sign-off reports written for the test
(``PASS``, release, the GDS digests), not by sign-off:

================================================= =======================
input                                             result
================================================= =======================
generator of 763a0aa, then ``--check``            1 markup problem, exit 1
present generator                                 valid, exit 0
committed ``handoff/manifest.rst``, ``--check``   1 markup problem, exit 1
a malformed document in the package               nothing written, exit 1
system Python without docutils                    nothing written, exit 1
================================================= =======================

Not checked
-----------

* No whole sign-off ran. Only the frozen and bench checks ran on the changed
  top, and the frozen check on the test's layout.
* ``scripts/eco_netlist.py`` names its input pins by cell, so a change that
  takes a resized spare stops there (``KeyError: 'sg13g2_sdfrbpq_2'``, seen on
  the test's cell table) and gets no equivalence netlist until that script
  knows drive strengths as well.
* The stage relies on the spares stage's instance names for the placed cell.
  A spare renamed by another tool would not be offered, and the stage would
  say so.
* The committed manifest is release 1.3's and stays malformed until the next
  release's clean run writes it again. ``make handoff`` did not run, since it
  needs a whole sign-off report of each level.
* docutils also reports malformed tables in the run records Area 1
  (synthesis effort, SRAM ties and the layout's overhead) and First placement
  of both levels, and undefined substitutions in Partition area, release 1.2.
  These were not changed.
