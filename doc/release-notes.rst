Rosefinch-AZEQ release notes
============================

Release 1.4.2
-------------

Release 1.4.2 mends the reset crossings at the sending side. In release 1.4.1
each held word (the status snapshot, the ring's configuration register) was
loaded from registers that its own domain's reset clears, and the edge that
loaded it also toggled the flag that announces it, a flag that the same reset
cleared. A reset that met that edge within the spread of the reset tree could
send a word that was part old and part cleared, and a ring reset after the
core had taken a status_clear made the core take it again and clear an error
that came after the first clear.

* Each handshake is cleared by the reset of the side that receives its data:
  the configuration handshake by the core reset, the status handshake by the
  ring reset, each through a new synchronizer of that reset in the other
  clock domain. A reset of the sending side leaves its flag as it is.
* A sender toggles its flag one cycle after the load, only while a register
  that its own reset clears still holds the load, so a reset that meets the
  load sends nothing.
* A core reset withdraws a configuration transfer in flight, and the core's
  request brings the configuration register again without status_clear. A
  ring reset withdraws a status transfer in flight. What a status read
  returns around a reset is stated once, in the specification's Resets.
* ``make reset-load`` clears part of a held word's sources 1 ns before the
  loading edge and the rest 1 ns after it, in both domains and both toggle
  directions, and sweeps a ring reset after a status_clear; it fails on
  release 1.4.1's crossings (``make reset-load-fault``).
* The bench gained a burst fitted at tap shift 5 and a capture inside a long
  core reset, which catch two of the mutants that the new RTL drew, and the
  reference model keeps the pre-reset snapshot until the core's release.

* A review of the plan found that a core reset could meet a load of the
  configuration register (design review, RR-18); the ring decides each
  transfer from an idle bit registered a cycle before. The host's wait after
  an update now covers captures too (RR-19).

The top is laid out again with that RTL on the same outline. Placement now
puts the register ring north of the bank stack, beside the core logic that
reads it, and the flow's gathering step keeps it on that side. Each clock
gate of the top goes to the centroid of its registers after global
placement, and a buffer that the routed clock repair puts behind a gate
stands 40 um off it. A spare flop
beside a reset synchronizer borrows the nearest other reset at any distance,
and the metal-only change cures antenna violations with metal bridges alone
and routes again any net that still breaks a rule.
The partition is release 1.4's and its GDS is unchanged. The recorded runs
and figures are in the README and the run record Reset loads.

======================================= ================= =================
figure                                  release 1.4.1     release 1.4.2
======================================= ================= =================
top workload power with partitions (mW) 311.57            309.81
top cell area (um²)                     589,890           575,800
top wire length (m)                     3.42              2.95
top setup / hold (ns)                   +0.102 / +0.039   +0.374 / +0.058
flat setup / hold (ns)                  +0.102 / +0.015   +0.176 / +0.039
flat skew, slow / fast (ns)             0.597 / 0.614     0.532 / 0.347
top IR drop, VDD                        0.41%             0.21%
top synthesized cells                   27,400            27,598
frozen figures of the change            0 cells, 96 nets  0 cells, 168 nets
======================================= ================= =================

Release 1.4.1's figures are from sign-off-top-18, sign-off-eco-6 and
checks-11, release 1.4.2's from sign-off-top-21, sign-off-eco-12, checks-14
and the run record Reset loads. The partition's figures are unchanged.

Release 1.4.1
-------------

Release 1.4.1 mends a fault of the reset crossings that release 1.4 shares
with every earlier release. The configuration and the status cross between
ring_clk and core_clk as held words, and each held word was cleared
asynchronously by its own domain's reset. A reset that met the other domain's
copy within the spread of the reset tree could hand over a word that was part
old and part cleared: a status read could return a word that the core never
held, and the core could take a configuration that mixed the transferred one
with the defaults. Zero-delay simulation clears a register at once, so no
earlier test could show it.

* The status snapshot and the ring's configuration register have no reset.
  The snapshot's clock gate opens only on a refresh, and the first refresh
  after a core reset loads the cleared status. While the core is in reset, a
  status read returns the last snapshot that the ring copied before it.
* The ring starts a transfer only once its acknowledge synchronizer holds a
  value sampled after its reset. The transfer that a ring reset leaves pending
  loads the defaults into the configuration register, and until it starts a
  capture reads the defaults.
* ``make reset-crossing`` holds part of each word at its old value for 1 ns
  either side of the receiving edge, as a late branch of the reset tree would,
  and fails on release 1.4's words (``make reset-crossing-fault``).

The top is laid out again with that RTL on the same outline, and the flow
gained what the new netlist needed (run record Reset crossings): the top's
die width is pinned, the SRAMs' clock pins join the tree after it is built
on leaves of their own, hold cells that the routed balance left with slack
to spare are taken out after routing, the buffers of tie trees are sized by
their wire, and the core chains' scan inputs get a hold pad. The partition is
release 1.4's and its GDS is unchanged. The recorded runs and figures are in
the README and the run record.

======================================= ================= =================
figure                                  release 1.4       release 1.4.1
======================================= ================= =================
top workload power with partitions (mW) 312.08            311.57
top cell area (um²)                     584,714           589,890
top setup / hold (ns)                   +0.074 / +0.069   +0.102 / +0.039
flat setup / hold (ns)                  +0.071 / +0.039   +0.102 / +0.015
flat skew, slow / fast (ns)             0.560 / n/a       0.597 / 0.614
top IR drop, VDD                        0.76%             0.41%
top synthesized cells                   27,299            27,400
top hold cells                          1,459             976
frozen figures of the change            0 cells, 228 nets 0 cells, 96 nets
======================================= ================= =================

Release 1.4's figures are from sign-off-top-15, checks-10 and the run record
Release 1.4, release 1.4.1's from sign-off-top-18, sign-off-eco-6, checks-11
and the run record Reset crossings. The partition's figures are unchanged.

Release 1.4
-----------

Release 1.4 takes the block's workload power 10% below release 1.3's at both
levels without changing one output bit or cycle, as a new full-layer revision
of both levels. The partition's feedback delays of 32, 16 and 8 words are
banked (specification, Delays in flip-flops), and the partition is laid out
again on the same outline. The top's RTL is release 1.3's (commit 646041b),
laid out again on the new partition, and release 1.3's metal-only change
(``eco/``) is made again on the new base.

The recorded sign-off runs of the final layouts are sign-off-chan-12 (commit
7216bb5), sign-off-top-15 and sign-off-eco-5 (commit 4e7cd79), all SIGNOFF
PASS. The first layouts of release 1.4 (commit 6002b8f, runs sign-off-chan-11,
sign-off-top-13 and sign-off-eco-3) also passed, with the reset tree's trunks
at default width. The release commit, the ``--release`` runs and the clean
clone's rebuild are named in the README and the run table.

======================================= ================= =================
figure                                  release 1.3       release 1.4
======================================= ================= =================
partition workload power (mW)           75.79             65.26
top workload power with partitions (mW) 352.04            312.08
partition cell area (um²)               543,122           528,244
top cell area (um²)                     575,011           584,714
partition setup / hold (ns)             +0.215 / +0.050   +0.177 / +0.039
top setup / hold (ns)                   +0.128 / +0.043   +0.074 / +0.069
flat setup / hold (ns)                  +0.128 / +0.043   +0.071 / +0.039
flat skew, slow (ns)                    0.486             0.560
partition flip-flops, scan / plain      4,108 / 0         2,623 / 1,520
frozen figures of the change            0 cells, 179 nets 0 cells, 228 nets
======================================= ================= =================

Changes from release 1.3, each for the reason given:

* The delays of stages 3, 4 and 5 are built as 4, 4 and 2 banks, each on a
  clock gate of its own, so that only one bank in B is clocked on an advance.
  A register's power is almost all at its clock pin, and these delays held
  2,100 of the partition's 4,100 registers. Their power fell from 15.9 mW to
  6.1 mW (power breakdown, run record Release 1.4).
* The gates of the banks stay open while the core reset is asserted, as the
  accumulator's gates do, because a simulation that starts with the reset
  already low clears an asynchronously reset register only at a clock edge.
  Without it the top's gate-level run from a random start failed.
* The later stages of each bank (1,520 registers) are plain flip-flops. The
  scan chain enters a row at its first stage and runs on through the row's
  data path, so the scan multiplexer is needed only there. This saved about
  22,000 um² and paid for the selects and gates within the area goal, which
  stays at 544,422 um².
* The partition's reset and scan enable each get a planned tree of fanout 8
  in place of the repairs' chains and inverter pairs, for 2,800 um² less.
* The partition's margins follow the correlation with sign-off: 0.03 ns of
  hold before routing (0.1 ns at the SRAMs' inputs), and 0.1 ns of setup and
  0.04 ns of hold on the router's own extraction after routing. The top keeps
  0.2 ns of setup on the router's extraction, since the fit engine's worst
  path read 0.133 ns better there than at sign-off.
* The partition's outline is pinned to release 1.2's 2,655.84 x 498 um. Its
  starting utilization is 0.518, outside the floorplan check's tolerance of
  0.53 ± 0.01, because the later delay stages are plain flip-flops. The
  floorplan check lists it as a waived miss (ci-dry-run-8 failed on it before
  the waiver), and no sign-off limit reads it.
* The reset tree's trunks (its nets above the leaves and its root net, 8 in
  the partition and 56 at the top) take the clock trunks' double width and
  spacing and are routed as clock nets, and the trunk report judges them with
  the clock trunks. Release 1.3's trunk report had left them out, and its
  integration notes were wrong to count them among the top's trunks: they ran
  on Metal4 and above at default width, as on release 1.4's first layouts
  (review table, RR-17). As plain signal nets, one of them was rerouted 96%
  below Metal4 when the routed repair rerouted around congestion.
* An SRAM whose clock leaf stands more than 1,000 um away joins the nearest
  leaf of another macro after the tree is built. With the new partition the
  tree builder had left the top's ``u_bank2`` on a leaf 3.2 mm away, 5.35 ns
  late after the tree.
* After the routed balance, a partition whose clock pin is more than 0.1 ns
  ahead of the latest gets a balance buffer. ``u_chan0`` and ``u_chan1`` had
  reached their registers 0.26 ns ahead of ``u_chan2`` and ``u_chan3``, which
  took the flat skew to 0.712 ns (checks-9); it is 0.560 ns now (checks-10).
* The ECO stage takes a spare that the repairs resized in whatever drive
  strength it has (review table, RR-16), and the hand-off manifest's tables
  are checked with docutils before it is written.
* Power at the slow and fast corners and the leakage at 125 C are measured by
  sign-off's own power check in configurations of their own (integration
  notes, Power).

Release 1.3
-----------

Release 1.3 delivers the partition of its base and the top after one
functional change made in metal and vias alone. The base is the frozen RTL of
commit 646041b, laid out at both levels with spare cells in the base layers by
the flow of commit f241939 (build base-3). The commits after f241939 change
documents, run records and hand-off views alone. The partition's layout is
byte for byte that of release 1.3's first hand-off (final DEF SHA-256
69a53898b51d1584...), and the top is laid out again. The change of ``eco/``
is made again on the new base's routed top with its patches and gates as
they stood.

The recorded sign-off runs of the base partition, the base top and the
changed top on one commit are sign-off-chan-10, sign-off-top-12 and sign-off-eco-2 on commit cfd0c51, the ``--release`` runs are
release-chan-5, release-top-5 and release-eco-3, all SIGNOFF PASS, run by ``make signoff`` in the clean clone, and the rebuild from a clean clone that must reproduce the
GDS digests below is signoff-clean-5, which reproduced them and the recorded figures. The release commit is c00297e, the commit that the clean clone built and that
its manifest names; the commits after it add documents, run records and that
manifest alone.

================= ================================================================ ==========
GDS               SHA-256, written without write times                             build
================= ================================================================ ==========
``azeq_chan``     d3e42d769603f903473bc05669588dd1e88629472fb8f36c6db2244c8569aef8 base-3
``azeq_top``      59f7c81890ea450fb2b752a0b2a8063ea38ba7d5508a9e61fdff40704b304dea base-3
changed top       a1824cff56196cd0709644033a19fe55179b86cca6c29a921d42112a08bae377 base-3
================= ================================================================ ==========

A second build of the same sources in a folder of another name gave all 12
compared files equal byte for byte: the synthesized netlist, final DEF,
final netlist and GDS of the partition, the base top and the changed top
(repeat-2, on the flow of commit e23929b). The working build of base-3 and the clean clone's build were equal in the same
12 files (repeat-3).

Changes from release 1.2, each for the reason given:

* Both levels keep spare cells in their base layers, so that a fix found late
  costs only metal. A group holds an inverter, a buffer, NAND2, NOR2, the
  inverting AND-OR and OR-AND, XOR, XNOR, MUX2 and a resettable scan flop,
  with its inputs tied low. The groups cover each level so that no register
  is more than 150 um from one (144.9 um in the partition), and at the top a
  group beside each partition's line count pins adds a strong buffer and a
  second buffer, since four partition inputs of about 75 fF each were too much
  for a group's own buffer. Spare flops are leaves of the clock tree and sit
  in the scan chains. They take 1.05% of the partition's standard cells
  (specification, Spare cells). The partition's lattice uses the other
  stagger, because the first grew the layout's repairs by 4,065 um² and
  missed the area goal.
* A false TLAST after line 32 on channel 1, 2 or 3 also cost the next burst
  (review table, SR-1). The top now loads every partition's line count with 62
  when channel 0 reaches line 62 and another channel disagrees with it, so
  only damage in lines 62 and 63 still costs the next burst, and channel 0
  stays the reference for every channel (specification, Line count reload).
  The RTL change is a patch of the top (``eco/rtl.patch``) with its model
  patch, a sweep of the damaged line over the burst and the new case
  ``realign``, all applied by make to a copy.
* The change is made on the base's routed top by a scripted stage
  (``make eco-route``): 38 gates on spares and 17 moved pins, with 96 nets
  routed again on base-3. Its own configuration holds the layout to the base
  with a frozen table (base layers, pins and outline kept), and compares the
  routed top with the base's synthesized top carrying the same gates, and
  with the patched RTL.

Changes since the first hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first hand-off of release 1.3 (main up to commit dc3d1c0) was not signed
off: the project's flat check missed setup at ``out1_tdata[17]`` by 0.076 ns
on the base and 0.051 ns on the changed top, no rebuild from a clean clone
was run, a second build of the same sources in another folder gave another
top layout, and the changed top's GDS had not run through the kit's extra DRC
rules. The changes below close those points. The extraction came first,
because it changes the inputs of both levels, and the top's floorplan, reset
tree, output window and clock skew were then tuned on the partition's final
timing views, since the top is placed timing-driven on them.

* The GDS is written without the write times that GDSII carries in its header
  and every cell (commit 02755aa), so that its SHA-256 is a fingerprint of the
  layout. Two builds of the same sources had given equal DEF and netlists but
  GDS that differed in the header alone.
* ``make repeat-build``, ``make repeat-check`` and ``make repeat-check-fault``
  (commit c6193bd) build the sources again in a second folder and compare
  netlists, DEF and GDS of both levels and the changed top byte for byte. The
  top layout of the first hand-off had differed in a second folder (flow
  setup +0.084 and -0.059 ns). That difference was not reproduced on the same
  sources, and its cause was not found (Project checks, Repeatability).
* The flow extracts as sign-off does (commit b83ec4b). It had timed on the
  router's nominal extraction while sign-off takes maximum RC at slow and
  minimum RC at fast, and the gap was 0.07 ns in the partition, 0.05 ns at the
  top and 0.084 ns on the failing port. The flow's final report, the
  partition's timing views, the package's constraints and the flat check now
  read the open extractor's SPEF of the written DEF with sign-off's
  capacitance scale of each corner (1.12 slow, 0.88 fast). The partition's
  final slack in the flow is now sign-off's +0.215 ns, where the router's
  extraction gave +0.288 ns. ``make correlation`` compares the flow's and
  the router's slack with sign-off's on the 20 worst endpoints of each side
  and corner.
* The synchronized core reset at the top gets a designed tree before timing
  repair (commit 2c9ec36), four levels of 382 leaves, 48, 6 and a root at the
  loads' middle on base-3, its upper nets on Metal4 to TopMetal1 and kept
  from the repairs. The repairs had strung about 650 to 700 buffers on the
  net, and the first hand-off's worst sign-off path was a recovery path
  through about 25 of them at +0.003 ns, which moved by tenths of a ns with
  small changes of the placement. On base-3 the flow reads +3.774 ns of
  recovery slack at slow and +0.651 ns of removal slack at fast on sign-off's
  extraction (specification, Reset distribution).
* Every bank at the top is placed R0 with a logic band of 60 um of its own
  (commit 414d256), where pairs of banks had faced one shared band. The band
  between the two lowest banks overflowed global routing whenever the
  partition or the spares changed, with 1,037 to 1,072 nets across 636
  tracks. The overflow fell from 2,509 tracks, 36 edges beyond their free
  tracks, on the old floorplan (build of commit 2c9ec36) to 359 tracks with
  none beyond (trial-top-r0). With Metal3 at 0.5 on the partition views of
  base-2, it fell from 4,889 tracks, 63 edges beyond, to 913 with none
  (trial-top-band-old-m3, trial-top-r0-m3). ``make band-test`` runs one
  routing trial on both floorplans and fails unless only the old one
  overflows in the bank stack (commit 89c199c; specification, Bank stack).
* The output hold pad of the top is 0.15 ns, where it was 0.35 ns (commit
  66e1eef). The pad had put about 1.84 ns of delay cells on every output path
  and cost the flat setup miss. Judged flat, output setup rose from +0.300
  to +1.029 ns and output hold fell from +0.418 to +0.192 ns, with 312 fewer
  delay cells (trial-top-r0, trial-top-r0-pad15). On base-3 every output port
  keeps +1.083 ns of setup at slow and +0.211 ns of hold at fast
  (checks-own-base-3). The flat check now lists every output port and fails
  under 0.03 ns of setup or hold.
* The top's early clock leaves are lifted on the routed wires to within
  0.45 ns of its latest register (commit 66e1eef), because on the new
  floorplan the flat skew reached 0.773 ns (trial-top-r0). With the lift it
  was 0.572 ns (trial-top-r0-lift), and it is 0.486 ns on base-3
  (checks-own-base-3). The same commit sets the top's routed slew targets
  from its correlation (clock 1.25 and data 1.12 times the router's).
* The spares stage never gives a spare flop a reset synchronizer's raw reset
  (commit 29abd1b). In the first hand-off ``spare_35_sdfrbpq_1`` took the
  raw reset of the synchronizer's test bypass and needed a crossing row of
  its own, which is gone. The ECO stage and the spare cell lists know a used
  spare by its connections, since the stage had taken every spare of its
  start database as free and a second change could have rewired the spares
  of the first. The change's equivalence netlist takes the spare flop's clock
  from the layout, where a register named in the Makefile gave it.
* The ECO stage leaves a spare flop's reset as it is when the flop is already
  on the reset asked for (commit 588b1a2), because the reset tree's leaves
  carry eight loads each, the fanout limit. The change had stopped on a
  leaf's kept net before.
* ``make drc-extra-base`` runs the base top's GDS through the kit's extra DRC
  rules before the change is made on it (commit e23929b), since a marker in
  the base layers cannot be mended in metal and IHP takes no waiver. Its
  count of markers on base-3 is 0 markers (drc-extra-base-1, 862 rules), and that of ``make
  eco-drc-extra`` on the changed top 0 markers (drc-extra-eco-1).
* The top's register clock pins are held to 0.18 ns after routing on the
  router's extraction, about 138 ps at sign-off's typical corner, and the
  top's routed hold margin is 0.08 ns where it was 0.05 ns (commit f241939).
  The first build on the flow of e23929b (base-2) failed the top's recorded
  sign-off (sign-off-top-12a): a leaf of the accumulator's term registers,
  stretched across two bands, gave 172.2 ps at
  ``u_acc.term_bin_q[6]`` at the typical corner, over the clock check's
  150 ps, and the address hold of ``u_acc/u_bank1`` kept only +0.019 ns at
  the fast corner. Base-3 passes the clock check, with +0.128 ns of setup and
  +0.043 ns of hold (sign-off-top-quick-3, the slack, clocks, electrical and
  parasitics checks alone).

Figures
~~~~~~~

The figures of release 1.3 name their runs. The partition's sign-off figures
are those of sign-off-chan-9, on the same layout.

=============================================== ============================ =========================== ================================== ==================================
target                                          required                     release 1.2                 release 1.3, first hand-off        release 1.3
=============================================== ============================ =========================== ================================== ==================================
sign-off, every configuration                   SIGNOFF PASS                 PASS, also with             PASS, also with ``--release``      PASS, recorded on cfd0c51; clean
                                                                             ``--release``                                                  clone with ``--release``: PASS
own checks on the base and the changed top      pass                         pass (checks-5)             flat setup failed (checks-6,       flat timing passed on the base
                                                                                                         checks-eco-1)                      (checks-own-base-3); all pass
                                                                                                                                            (checks-7, checks-eco-2)
standard-cell area, partition / top (um²)       ≤ 544,422 / ≤ 592,758        536,948 / 580,534           543,122 / 577,077                  543,122 / 575,011 um² (sign-off-top-12),
                                                                                                                                            575,011 in base-3's DEF
setup at slow, partition / top (ns)             ≥ 0                          +0.185 / +0.161             +0.215 / +0.003                    +0.215 / +0.128
hold, partition / top (ns)                      ≥ 0                          +0.039 / +0.062             +0.050 / +0.067                    +0.050 / +0.043
changed top, setup / hold (ns)                  ≥ 0                          none                        +0.003 / +0.067                    +0.128 / +0.043
flat setup / hold (ns)                          ≥ 0                          +0.009 / +0.040             -0.076 / +0.061                    +0.128 / +0.043
flat outputs, setup slow / hold fast (ns)       ≥ 0.03                       not listed                  -0.076 / not listed                +1.083 / +0.211
flat insertion delay / skew, slow (ns)          ≤ 5.1 / ≤ 0.7, 0.6 aimed at  2.905 / 0.415               2.870 / 0.558                      2.781 / 0.486
reset recovery slack at the top (ns)            ≥ 0, 0.1 aimed at            not listed                  +0.003                             +3.774 in the flow, +3.777 at
                                                                                                                                            sign-off (sign-off-top-12)
data transition (ns)                            ≤ 0.8, 0.7 margin            0.659 / 0.694               within 0.8                         0.620 ns partition, 0.632 ns both tops
clock network pin, slow (ns)                    ≤ 0.4, 0.02 in hand          0.335                       0.356                              0.274
register clock pins, typical (ps)               ≤ 150                        98 / 119                    92 / 114                           92 / 112 ps
trunks, lowest share on Metal4 and above        ≥ 90%                        96.0% / 97.1%               98.1% / 96.9%                      98.1% / 97.2% (356 trunks)
static IR drop, partition / top                 ≤ 2.0% / ≤ 1.0%              0.10% / 0.39%               0.10% / 0.37%                      0.10% / 0.23%
workload power, typical (mW)                    none                         75.4 / 351.0                75.8 / 352.0                       75.8 / 352.0
spare cells, partition / top                    about 1%, within 150 um      none                        1.05% / 1.45%                      1.05% / 1.59%, farthest register
                                                                                                                                            144.9 / 148.7 um
frozen figures of the change                    0 cells added, removed,      none                        0, 0, 0, 0; 357 nets rerouted      0, 0, 0, 0; 179 nets rerouted
                                                moved or resized                                                                            by the stage
DRC and LVS                                     clean                        clean                       clean                              clean for all three
extra DRC rules, base top / changed top         no marker                    not run                     not run / not run to its end       0 markers (drc-extra-base-1, 862 rules) /
                                                                                                                                            0 markers
second build in another folder                  equal byte for byte          GDS by geometry only        top layout differed                equal, 12 of 12 files, on the flow
                                                                             (signoff-clean-4)           (trial-top-repeat)                 of e23929b (repeat-2); base-3
                                                                                                                                            equal (repeat-3)
latency, line, fit (cycles)                     279 spread 0, 256, ≤ 12,288  279 / 256 / 10,975          the same                           the same (sign-off-top-12)
mutants, partition / top                        ≥ 26/30, ≥ 14/20             27/30 20/20, 29/30 20/20    the same                           the same (sign-off-top-12)
outline                                         pinned to release 1.2's      2,655.84 x 498,             the same                           the same
                                                                             3,679.20 x 2,162 um
=============================================== ============================ =========================== ================================== ==================================

The figures of release 1.3 come from sign-off-chan-9, the flat check
checks-own-base-3, the flow's reset tree and spares reports of base-3 and
repeat-2. Those
of the first hand-off come from sign-off-chan-9, sign-off-top-11,
sign-off-eco-1, checks-6 and checks-eco-1, and those of release 1.2 from
sign-off-chan-8, sign-off-top-10 and checks-5. The required figures are the
specification's limits and the project's own goals for the release (the
0.02 ns clock reserve, the 0.6 ns flat skew, 0.03 ns at the output ports and
0.1 ns of recovery slack).

Open items and weaknesses of release 1.3:

* Judged flat at the fast corner, hold keeps +0.043 ns on base-3, at the
  address pins of ``u_acc/u_bank1`` (checks-own-base-3).
* The top's area moves by several percent with small changes of its
  placement: one changed spare connection made the repairs add about 1,860
  cells and the top grew from 577,077 to 602,593 um², 9,835 um² over its goal
  (run record Spare flop resets and used spares). Base-3 counts 575,011 um²
  in its final DEF.
* The flow's figures, the partition's timing views, the package's
  constraints and the flat check on the flow's SPEF count on the flow
  extracting exactly as sign-off does. A change of sign-off's extraction would
  not show until ``make correlation`` is run again.
* Damage in line 62 or 63 of a burst still costs the next burst, and damage on
  channel 0 moves every channel's burst position (review table, RR-2).

Release 1.2
-----------

Release 1.2 is commit 931dcb0, which adds its hand-off manifest. Its layout
is rebuilt by ``git checkout 931dcb0`` followed by ``make route``, which a
clean clone reproduced byte for byte (signoff-clean-4), and ``make signoff``
there judges it against the limits that the commit holds. That was not run
again for release 1.3, and its lock comparison would now meet the newer
locked limits, which pin the outline.

Release 1.2 hands over the same function as release 1.1, every output bit and cycle unchanged, in 11.2% less standard-cell area in
the partition and 11.9% less at the top, on an outline that the starting
utilizations give. The sign-off command passes at both levels on whole
recorded runs of commit 1299e7e, whose layout is that of commit feea6eb
(sign-off-chan-8, sign-off-top-10), and with ``--release`` on a clean clone
of commit ef5d3bf, which the release commit extends by the manifest and
documents alone (release-chan-3, release-top-3). The project's own
checks pass on the same layout (checks-5).

Changes from release 1.1, each for the reason given:

* The partition's RTL carries fewer registers and less logic for the same
  arithmetic. The third twiddle multiplier, which sees only seven twiddles,
  turns the sample by quarter turns and multiplies by constants; the first two
  take their tables in the first quadrant; the coefficient path and the
  correction keep their registers at the widths of their ranges; the FFT's
  slot tags travel in two bits (area-partition record). Flat synthesis fell
  from 489,029 to 438,170 um² and from 4,442 to 4,108 registers.
* The top's RTL shares registers between the fit engine's passes, forms the
  accumulator's cross terms from registered samples in place of 336 bits of
  partial products, and runs the divider in the multiply-accumulate's
  accumulator (area-top record). The fit schedule is unchanged (10,975
  cycles). Flat synthesis fell from 473,092 to 414,473 um² and from 4,726 to
  3,910 registers. The accumulator's sum keeps its register before the bank
  write port, since without it the hold padding of the SRAM data pins made the
  write data late at sign-off (route-5 record).
* Synthesis runs at high effort (1% less area at the same clock), and the
  partition's constant SRAM pins share tie cells along the macro edge, where
  each pin had one (516 to 78 ties, area-1 record). The top's banks keep a
  tie a pin, because shared ties there broke Metal2 spacing at the pin edge
  of a flipped bank in sign-off's DRC (route-5 record).
* The outline follows the area. A partition height of 498 um keeps the top at
  1.70:1: the partition is 2,655.84 x 498 um (1.3226 mm², 8.2% less) and the
  top 3,679.20 x 2,162 um (7.954 mm², 7.7% less), both at the same starting
  utilizations.
* The routed repair holds data transition to 0.633 ns on the flow's
  extraction, the 0.7 ns repair margin over the measured ratio of 1.105 to
  sign-off's maximum-RC extraction.
* The hand-off package has one standalone SDC for each level, mode and corner,
  with that corner's reference registers written in, and needs no variable or
  helper. Each is checked port by port against the source constraints.
* The clock network keeps the reserve that release 1.1 missed: the worst pin
  is 0.335 ns at the slow corner on sign-off's extraction, at the top's
  accumulator clock gate branch, 0.065 ns within the 0.4 ns limit, and the
  partition's worst is 0.264 ns. The shorter partition and the smaller column
  shortened the trunks, with no change to the clock scripts' targets.
* A clock inverter at the largest size that the routed clock repair meets now
  gets a buffer of its size toward its far loads, where the repair had
  stopped (RSZ-0211).

Figures of both releases:

=============================================== ============================ ================================== ==================================
target                                          required                     release 1.1                        release 1.2
=============================================== ============================ ================================== ==================================
sign-off, both levels                           SIGNOFF PASS                 PASS, also with ``--release``      PASS, also with ``--release``
standard-cell area, sign-off                    ≤ 544,422 um², ≤ 592,758 um² 604,914 um², 658,620 um²           536,948 um², 580,534 um²
setup at slow, end-of-life derates              ≥ 0                          +0.136 ns partition, +0.108 ns top +0.185 ns partition, +0.161 ns top
hold at slow and fast                           ≥ 0                          +0.082 ns partition, +0.053 ns top +0.039 ns partition, +0.062 ns top
flat setup and hold                             ≥ 0                          +0.108 ns, +0.053 ns               +0.009 ns, +0.040 ns
insertion delay and skew, flat, slow            ≤ 5.1 ns, ≤ 0.7 ns           2.849 ns, 0.542 ns                 2.905 ns, 0.415 ns
data transition                                 ≤ 0.8 ns, 0.7 ns margin      0.709 ns                           0.694 ns
clock network transition, every pin             ≤ 0.4 ns, 0.02 ns in hand    0.393 ns                           0.335 ns
static IR drop                                  ≤ 2.0% partition, 1.0% top   0.13%, 0.31%                       0.10%, 0.39%
workload power, typical                         none                         81.1 mW, 379.4 mW                  75.4 mW, 351.0 mW
latency in to out, spread                       ≤ 288 cycles, 0              279 cycles, 0                      279 cycles, 0
fit, last tap to new parameters                 ≤ 12,288 cycles              10,975 cycles                      10,975 cycles
outline                                         about 1.7:1, no larger       2,772 x 520, 3,831.36 x 2,250 um   2,655.84 x 498, 3,679.20 x 2,162 um
synthesized cells, partition and top            none                         33,421, 31,639                     28,777, 27,299
routed cells, all levels                        none                         196,557                            171,348
DRC, LVS                                        clean                        clean                              clean
partition mutants                               ≥ 26 of 30, ≥ 14 of 20       27 of 30, 20 of 20                 27 of 30, 20 of 20
top mutants                                     1.1's figure or better       29 of 30                           29 of 30, 20 of 20
=============================================== ============================ ================================== ==================================

The partition's hold slack fell from +0.082 to +0.039 ns. Its worst hold is
now the read address into the stage-2 delay macro at the fast corner
(``u_fft.u_stage2.read_address[7]`` to ``u_fft.u_delay64.u_macro/A_ADDR[7]``).

Open items and weaknesses of release 1.2:

* Two new mutant survivors are resets of coefficient-path registers
  (``u_coef.y_first`` in the partition, ``u_chan3.u_coef.negative_real`` at
  the top). After any reset the spectrum stays zero for at least 272 slots and
  the coefficient path flushes in 13, so no test at the ports can see them.
  They are listed as misses, and the mutant figures stay at release 1.1's
  (27 of 30 and 20 of 20 in the partition, 29 of 30 at the top).
* Channel 3's fit result is read from the solver's outputs at the commit, and
  several fit-engine registers serve two passes. RTL assertions hold what
  these rely on (area-top record), but only the benches check them.
* Most RTL changes move or remove registers, so they rest on the locked
  benches, which compare every port in every cycle, and on the gate-level
  runs. Only the twiddle tables, the fit engine's CORDIC and the cross sums
  were proved equal to their earlier RTL unit by unit.
* The layout's area moves by about 1,000 um² with any small change of
  setting or netlist, and the top's by far more when its synthesis lands
  closer to the clock (route-5 record). The partition keeps 7,474 um² and the
  top 12,224 um² below their goals.
* Judged flat on sign-off's extraction, the worst setup path keeps only
  +0.009 ns: an output port (``u_out2.out_tdata[31]`` to ``out2_tdata[31]``)
  against the output delay counted from the flat mean clock arrival. The
  top's own sign-off reads that port at +0.342 ns from its own reference.
* The data transition is 0.694 ns at the top, 0.006 ns within the 0.7 ns
  repair margin on sign-off's extraction.
* The package's constraints name the reference registers that the flow's
  timer picks. Sign-off picks its own on its own extraction, so port slack can
  differ from sign-off's by about a tenth of a nanosecond.

Release 1.1
-----------

Release 1.1 is commit 1f3f598. It hands ``azeq_top`` over with its four
``azeq_chan`` partitions and 13 SRAMs merged, on the layout of commit 5b14b71,
which the release commit rebuilds byte for byte (the GDS apart from its write
time). The sign-off command passes at both levels on whole recorded runs and
with ``--release`` (release-chan-2, release-top-2), and the project's own
checks pass on the same layout, flat timing with every clock network pin
within 0.4 ns included.

Changes from release 1.0, each for the reason given:

* The clock network transition that release 1.0 missed (13 pins, worst
  0.521 ns) is closed. A scripted ECO stage on the routed database repairs
  every clock driver whose pins exceed 0.314 ns on the flow's extraction, the
  0.4 ns limit less 0.02 ns over the 1.21 ratio by which sign-off's maximum-RC
  extraction read clock pins slower. The worst pin is now 0.393 ns at the slow
  corner and 0.305 ns at the fast one.
* The 44 ring registers that placement pulled 1.1 mm north to their readers
  now stay at the column's south end with the rest of the ring. The gated
  ring clock nets no longer cross the banks, and the worst ring_clk pin fell
  from 0.521 to 0.155 ns. The crossing's data wires run north instead, with
  4.314 ns of slack against their one-period bound.
* The partitions are balanced against the top's own registers from their
  timing views, on extracted wires, in the same ECO stage. The measured
  0.19 ns offset of release 1.0 is gone, and the routed setup and hold repair
  follows the balance.
* The package's constraints stand alone. Each names the reference register
  of its port budgets for each clock and corner, so that it needs nothing
  outside the package, and a check of the flow finds every port's slack equal
  to that of the source constraints.

Figures of both releases:

=============================================== ============================ ================================== ==================================
target                                          required                     release 1.0                        release 1.1
=============================================== ============================ ================================== ==================================
sign-off, both levels                           SIGNOFF PASS                 PASS, also with ``--release``      PASS, also with ``--release``
setup at slow, end-of-life derates              ≥ 0                          +0.135 ns partition, +0.530 ns top +0.136 ns partition, +0.108 ns top
hold at slow and fast                           ≥ 0                          +0.090 ns partition, +0.070 ns top +0.082 ns partition, +0.053 ns top
flat setup and hold                             ≥ 0                          +0.135 ns, +0.075 ns               +0.108 ns, +0.053 ns
insertion delay and skew, flat, slow            ≤ 5.1 ns, ≤ 0.7 ns           3.123 ns, 0.556 ns                 2.849 ns, 0.542 ns
data transition                                 ≤ 0.8 ns                     0.693 ns                           0.709 ns
clock network transition, every pin             ≤ 0.4 ns                     0.521 ns, missed at 13 pins        0.393 ns
static IR drop                                  ≤ 2.0% partition, 1.0% top   0.12%, 0.31%                       0.13%, 0.31%
workload power, typical                         none                         81.1 mW, 377.9 mW                  81.1 mW, 379.4 mW
latency in to out, spread                       ≤ 288 cycles, 0              279 cycles, 0                      279 cycles, 0
fit, last tap to new parameters                 ≤ 16,384 cycles              10,975 cycles                      10,975 cycles
outline                                         fixed at RTL freeze          2,772 x 520, 3,831 x 2,250 um      unchanged
DRC, LVS                                        clean                        clean                              clean
partition mutants                               ≥ 26 of 30, ≥ 14 of 20       27 of 30, 20 of 20                 27 of 30, 20 of 20
=============================================== ============================ ================================== ==================================

The top's setup slack fell by 0.42 ns. Its worst paths now run from
``u_acc.tap_bin_q`` into the memories' enables, whose clocks the routed clock
repair made earlier. The partition's hold fell by 0.008 ns on a scan path at
the fast corner. The data transition rose by 0.016 ns on sign-off's
maximum-RC extraction, under the limit.

Open items of release 1.1:

* The worst clock network pin (``clkbuf_leaf_0_core_clk_root8304/A`` in each
  partition, behind the root's 1.7 mm trunk) keeps 0.007 ns in hand, where
  0.02 ns was aimed at. Sign-off's extraction reads it 1.27 times slower than
  the flow's. Three builds that aimed at that ratio broke the flat skew, the
  top's setup at sign-off or the partition's output hold (route-4 record).
* The package's constraints name the reference registers that the flow's
  timer picks on the flow's extraction. Sign-off picks its own registers, and
  port slack can differ from sign-off's by up to about 0.13 ns at the slow
  corner. A timer must set ``azeq_corner`` before it reads them.
* The remaining open items of release 1.0 below, except the first two, still
  stand.

Release 1.0
-----------


Release 1.0 hands ``azeq_top`` over to chip integration as a hard block with
its four ``azeq_chan`` partitions and 13 SRAMs merged. The layout is that of
commit 638f41b, which the release commit rebuilds from its own files: the
netlists, DEF and views byte for byte, and the GDS with the same geometry. The sign-off command passes at both levels on whole recorded runs and
with ``--release``. One target of the specification is missed, the 0.4 ns
transition on the clock network at the slow corner, so the block is not
signed off in full; it is listed below with its figure.

Deliverables
------------

``make handoff`` writes the package into ``build/handoff/``, one folder for
each level, with a manifest that gives every file's size and SHA-256 and the
sign-off verdict on the GDS delivered. It waits for a sign-off report of each
level, which it starts when none is there.

========================================== ================================================
file                                       contents
========================================== ================================================
``LEVEL.gds``                              layout; the top's with the partitions and SRAMs
``LEVEL.def``                              routed design
``LEVEL.synth.v``                          synthesized netlist
``LEVEL.v``                                final netlist with scan
``LEVEL.CORNER.spef``                      sign-off's parasitics at slow (maximum RC),
                                           typical and fast (minimum RC)
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``    constraints of both modes; from release 1.1
                                           standalone, with the reference registers
``long_life.tcl``                          long-life setup script that both modes source
``LEVEL.lef``                              abstract view
``LEVEL.slow.lib``, ``typ``, ``fast``      timing views, each written in a session with
                                           one corner loaded
``LEVEL.trunks.rpt``                       clock trunk report
``LEVEL.scan.rst``                         scan chains and shift procedure
``manifest.rst``                           sizes, checksums, commit and verdicts
========================================== ================================================

The text views (constraints, setup script, LEF, trunk report, scan
description) and the manifest are also committed under ``handoff/``, and
sign-off's ``rebuilt`` check holds the committed views to the built ones.
The integration notes (Rosefinch-AZEQ integration) say how to place, connect
and time the block.

Figures of release 1.0
----------------------

=============================================== ============================ ==================================
target                                          required                     release 1.0
=============================================== ============================ ==================================
sign-off, both levels                           SIGNOFF PASS                 PASS, also with ``--release``
setup at slow, end-of-life derates              ≥ 0                          +0.135 ns partition, +0.530 ns top
hold at slow and fast                           ≥ 0                          +0.090 ns partition, +0.070 ns top
flat setup and hold                             ≥ 0                          +0.135 ns, +0.075 ns
insertion delay and skew, flat                  ≤ 5.1 ns, ≤ 0.7 ns           3.123 ns, 0.556 ns
data transition                                 ≤ 0.8 ns                     0.693 ns
clock transition                                ≤ 0.4 ns                     0.521 ns, missed at 13 pins
static IR drop                                  ≤ 2.0% partition, 1.0% top   0.12%, 0.31%
latency in to out, spread                       ≤ 288 cycles, 0              279 cycles, 0
fit, last tap to new parameters                 ≤ 16,384 cycles              10,975 cycles
outline                                         fixed at RTL freeze          2,772 x 520 um, 3,831.36 x 2,250 um
DRC, LVS                                        clean                        clean
partition mutants                               ≥ 26 of 30, ≥ 14 of 20       27 of 30, 20 of 20
=============================================== ============================ ==================================

The runs behind each figure are named in the README's target table and in
the run records.

Open items of release 1.0
-------------------------

* Clock network transition. Thirteen clock network pins exceed 0.4 ns at the
  slow corner on sign-off's maximum-RC extraction: four ring_clk leaf-buffer
  inputs behind one gated net that the router took 3.3 mm around the banks
  for loads 770 um apart (0.435 to 0.521 ns), one core_clk leaf buffer
  (0.419 ns), and in each partition the front FFT clock gate and one buffer
  (0.407 to 0.408 ns). Sign-off's own clock check holds register clock pins
  at the typical corner only, and passes. Nine layout trials did not close
  it without breaking timing elsewhere.
* The top's clock tree is built by the tree builder and follows the
  floorplan's plan only in its shape, and the partitions are balanced at
  global route with a measured 0.19 ns offset. A tree laid to the plan and
  balanced from the partition's views on extracted wires met the balance, but
  reached a flat skew of 0.649 ns (run record route-3).
* Three of the partition's 30 drawn mutants survive, which change no output
  under any input the cases' README gives, and one of the top's (a lost reset
  of ``u_fit.u_cross_sum.sum_imag``); both levels are within the bars.
* Damage after line 32 of a burst also costs the next burst's fit.
* The design is about twice the first size estimate (198,500 routed cells
  against about 91,000); the specification gives the corrected size.
