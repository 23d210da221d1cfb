Spare flop resets and used spares
=================================

Release 1.3 left two faults in its spare cells. The spares stage gave the
spare flip-flop ``spare_35_sdfrbpq_1`` the reset of its nearest register,
which was a stage of the core reset synchronizer, so the spare took the raw
``core_rst_n`` of the synchronizer's test bypass and needed a crossing row of
its own in both top configurations. The ECO stage took every spare of its
start database as free, so a second change on the changed top would have
rewired the spares of the first. These runs build both levels and the change
of release 1.3 again with the fixes, on the sources of dc3d1c0 otherwise.

Spare flop resets
-----------------

The spares stage now finds the reset synchronizers by their structure and
keeps the buffer tree of their raw reset off the spare flip-flops (checks
document, Spare cells). The stage reports at the top::

  spares: 17 raw reset nets kept off the spare flops, ahead of u_core_reset_sync.stage1$_DFF_PN0_, u_ring_reset_sync.stage1$_DFF_PN0_
  spares: spare_35_sdfrbpq_1 takes net8717 from a register 122.9 um away, not the raw reset net9492 of its nearest register

The top's spares database differs from the one before in that one connection
alone. The partition has no synchronizer. Its spares stage wrote a database
identical to the one before, so make did not run its later stages again, and
its final DEF is byte for byte that of the build before the change
(sha256 69a53898b51d1584c5758f35aada596e14de13d99608a0b2a01f544d05b2c5ec).
A build of the partition from synthesis on, in a folder of its own, gave the
same DEF. The crossing row of ``spare_35_sdfrbpq_1`` is gone from both top
configurations.

``make spare-reset-test`` takes every register reset of the top's global
placement off but the core reset synchronizer's, and the stage stops::

  raw reset case: 957 register resets taken off, 2 left on the synchronizer
  spares: spare_00_sdfrbpq_1 would take net9492, the raw reset of synchronizer u_core_reset_sync.stage1$_DFF_PN0_, and no other reset is within 150.0 um

The top's layout after the new connection
-----------------------------------------

The one connection changed the top's detailed placement by a few um in places,
and the clock tree builder then built a different tree on it. The repairs that
follow the tree added about 1,860 cells. Flow's final reports, before and after:

================================ =========== ===========
base top                         before      after
================================ =========== ===========
setup WNS (ns)                   -0.059      +0.072
setup TNS (ns)                   -0.059      0
hold WNS (ns)                    +0.055      +0.054
core_clk insertion, slow (ns)    2.165-2.666 2.700-3.131
core_clk skew, slow (ns)         0.501       0.430
u_chan0 clock pin, slow (ns)     1.094       1.626
standard cells                   38,334      40,198
standard cell area (um²)         577,077     602,593
================================ =========== ===========

The area is counted from the final DEF without fill and decap cells, the way
that gave sign-off's 577,077 um² for release 1.3. Sign-off's placement check
on the changed top reads the same, and its goals check fails there::

  fail cell_area_um2: 6.026e+05 (at most 5.9276e+05)

The difference starts at the setup repair after the clock tree. On the tree of
the build before, it found 70 endpoints short and removed 4,200 buffers while
it mended them, and on the new tree it found 21 and removed none. The fault
is not in the spares, but a change of one spare connection is enough to move
the top's area by 4%, and the top now misses its area goal by 9,835 um².

Used spares
-----------

The ECO stage and the spare cell lists now know a used spare by its
connections (checks document, Spare cells). On the base of release 1.3 the
present stage mapped ``eco/realign.eco`` onto the same 38 spares, and the
changed top's DEF was byte for byte that of release 1.3's stage. On the
rebuilt base it takes the same gates, and four of them take other spares,
because detailed placement legalized the spare cells a few um away from where
they were before:

=============== =================== ===================
gate            release 1.3 base    rebuilt base
=============== =================== ===================
line1_middle    spare_01_o21ai_1    spare_01_a21oi_1
line1_other     spare_01_a21oi_1    spare_01_o21ai_1
disagree        spare_16_nand2_1    spare_35_nand2_1
disagree_send   spare_16_buf_2      spare_35_buf_2
=============== =================== ===================

``disagree`` is placed by the pin ``u_chan1/line_count[0]``. The nearest NAND2
of group 16 lay 383.5 um from it and that of group 35 at 399.5 um, and now
they lie at 392.6 and 389.4 um. The changed paths keep their margin (flow's
extraction, both builds with the same script):

=============================== ================= =================
path, slack (ns)                release 1.3 base  rebuilt base
=============================== ================= =================
to sync_load_q D, slow setup    +1.348            +1.172
to sync_load_q D, slow hold     +1.057            +1.028
to sync_load_q D, fast hold     +0.393            +0.384
end flag to u_chan0, slow setup +4.209            +4.251
end flag to u_chan3, slow setup +2.655            +2.719
=============================== ================= =================

The stage of release 1.3 also set dont-touch on every net that a moved pin
left, among them the old reset net of the end flag's flop (net8833). A later
change could not connect to that net. The stage now leaves each net as it was.

``make eco-reuse-test`` runs a second change of four gates on the changed top.
The stage of release 1.3 takes spares that release 1.3 used, and the check
reports them::

  FAIL: second_low (nand2) took spare_00_nand2_1, used at the start (Y on eco_reference_high_n)
  FAIL: second_end (inv) took spare_00_inv_2, used at the start (Y on eco_reference_end)
  FAIL: second_flag (flop) took spare_00_sdfrbpq_1, used at the start (D on eco_reference_end)
  FAIL: second_send (buf) took spare_01_buf_2, used at the start (X on eco_relay2)
  4 gates, 38 spares used at the start, 4 faults

The present stage takes free spares, and its own list of the used ones agrees
with the DEF::

  the stage and the DEF agree on 38 used spares
  free: second_low (nand2) took spare_12_nand2_1
  free: second_end (inv) took spare_08_inv_2
  free: second_flag (flop) took spare_08_sdfrbpq_1
  free: second_send (buf) took spare_01_buf_2_b

A gate pinned to a free spare passes, and the next one, pinned to the end
flag's flop, stops the stage::

  pinned_flag: spare spare_00_sdfrbpq_1 is used (D on eco_reference_end)

The added flop of the equivalence netlist now takes the clock that its pin
carries in the changed DEF, traced through the tree to ``core_clk``. The
netlist is the same as before for release 1.3's change. ``make
eco-bench-netlists`` passed 13 of 13 cases on the changed top's synthesized
netlist and 13 of 13 on its routed one. Sign-off's equiv check passed on the
changed top (6 of 6 items), and its crossings check passed on the rebuilt base
and the changed top without the row of ``spare_35_sdfrbpq_1`` (8 of 8 items
each, runs with ``--only``).

On the flow with the designed reset tree
----------------------------------------

The same commits were built again on the flow of c6193bd, in which the place
stage gives the synchronized core reset a tree of its own after the spares
stage and keeps its nets dont-touch. There the spares stage found 16 raw reset
nets, and ``spare_35_sdfrbpq_1`` took ``net8215`` from a register 116.8 um away
in place of the raw ``net1``, and then joined the reset tree as its 3,048th
load. The partition's final DEF equalled that of a build of c6193bd alone. The
top came out smaller than the top of c6193bd alone, so the area miss above
belongs to the build of dc3d1c0 and not to the fix:

================================ =========== ===========
base top, flow of c6193bd        without fix with fix
================================ =========== ===========
setup WNS (ns)                   +0.178      +0.108
hold WNS (ns)                    +0.017      -0.125
core_clk skew, slow (ns)         0.577       0.700
standard cell area (um²)         591,450     573,864
================================ =========== ===========

The flow's hold miss is at output ports (``out1_tdata[16]`` at the fast
corner). Sign-off's slack and clocks checks passed on the top with the fix
(setup +0.095 ns, hold +0.047 ns) and on its change (setup +0.045 ns, hold
+0.047 ns), as did equiv, crossings and placement on the change. The ECO stage
stopped on the change's end flag flop there, whose reset pin could not join the
tree's dont-touch leaf, until the stage lifted the flag for the connection
(588b1a2). ``make eco-reuse-test`` stopped for the same reason in the stage of
release 1.3, so the second change's flop now takes the synchronized reset at
the partitions' pins, which lie outside the tree. On the flow of 7dccf70 the
spare flop beside the synchronizer is ``spare_01_sdfrbpq_1`` (``net8453``, 103.2
um away, in place of ``net9399``), and ``make spare-reset-test`` and ``make
eco-reuse-test`` pass, the second with the same spares taken as above.

Not checked
-----------

* No whole sign-off run was made. Only the placement, equiv, crossings and
  goals checks ran, and the goals check ran without the figures of the other
  checks. Timing after sign-off's extraction, the frozen check, DRC and LVS of
  the rebuilt top and its change are not known.
* The committed hand-off views of the top (LEF, constraints, trunk, scan and
  spare lists) are those of release 1.3 and no longer match a build. The
  partition's spare list is unchanged.
