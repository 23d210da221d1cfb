Rosefinch-AZEQ integration
==========================

``azeq_top`` is the four-channel azimuth equalizer of the HRWS SAR receiver,
built on IHP SG13G2 for long-life use at 140 MHz and delivered to the chip as
a hard block. It contains four placements of the hardened channel partition
``azeq_chan`` (``u_chan0`` to ``u_chan3``), whose layout is merged into the
top's GDS, and 13 two-port 256x32 SRAMs, two in every partition and five
banks in the top. Each channel takes one complex sample per core_clk cycle
and delivers its corrected Doppler bins 279 cycles after the input, the same
on all four channels (bench figures of sign-off-top-15 and sign-off-eco-5).
The function is specified in the Rosefinch-AZEQ specification, and the ports
and registers in the Rosefinch-AZEQ interface.

This is release 1.4.2, whose commit the README names. Release 1.4 banked the
partition's feedback delays of FFT stages 3, 4 and 5 (Rosefinch-AZEQ
specification, Delays in flip-flops), which lowered the workload power by
about 10% with every output bit and cycle unchanged. Releases 1.4.1 and 1.4.2
mend the crossings of the configuration and the status between the two reset
domains (Resets and test modes), and release 1.4.2 lays the top out again
with that RTL on the outline of release 1.2. The partition is release 1.4's
(RTL frozen at commit a6e6478), and its GDS is unchanged. Release 1.3's
metal-only change is made again on the new base (Spare cells and metal-only
changes, below). The block is delivered as the base partition and the changed
top. What changed, and why, is given in the Rosefinch-AZEQ release notes.

Every figure names the run that gave it. The recorded sign-off runs of
release 1.4.2 are sign-off-chan-15, sign-off-top-21 and sign-off-eco-12, and
the project's own checks ran on the base (checks-14) and on the changed top
(checks-eco-12); their figures are in the README and the run record Reset
loads. The figures of the top below that name release 1.4's runs
(sign-off-top-15, sign-off-eco-5, checks-10, checks-eco-5, power-corners-4,
correlation-4, drc-extra-base-3, drc-extra-eco-3, eco-paths-5) describe
release 1.4's top. Where release 1.4.2's runs measured the same figure, its
value is in the README's targets table; the extra DRC rules passed on both
new tops (drc-extra-base-4, drc-extra-eco-4), and the power at the corners,
the correlation and the changed paths were not run again. The
partition's figures hold for all three releases.

Outline and pins
----------------

=============================== ======================= ======================
figure                          ``azeq_top``            ``azeq_chan``
=============================== ======================= ======================
die (um)                        3,679.20 x 2,162.00     2,655.84 x 498.00
core (um)                       3,674.40 x 2,154.60     2,651.04 x 491.40
aspect ratio                    1.702:1
cells placed                    38,657 (top's logic)    34,276
standard-cell area (um²)        584,714 (top's logic)   528,244
area goal (um²)                 592,758                 544,422
utilization at start            52.0%                   51.8%
utilization with spares         56.54%                  53.76%
=============================== ======================= ======================

Die and core are pinned at release 1.2's outline. Cells and area are
sign-off's, without fill and decap cells (sign-off-chan-12 and
sign-off-top-15), and the changed top has the same cells and area
(sign-off-eco-5). The partition's starting utilization is that of the
floorplan check on the layouts of commit 6002b8f (ci-dry-run-8), and it has
not been measured again on the new layouts. It misses the floorplan target of
53% by more than the check's tolerance of one point, because the later stages
of the delay banks are plain flip-flops inside the pinned outline, and the
check lists the miss as waived. The top's synthesized netlist is release 1.3's
(27,299 cells in sign-off-top-15, as in sign-off-top-12), and its starting
utilization was not measured again for release 1.4 (52.0% in release 1.3).
Utilization with spares is that of each level's spares stage at global
placement, in the final build. The top's stages up to the routed repairs are
the same as in the build of commit c0fb8ff.

The partitions are placed R0 against the west side at x = 40 um, ``u_chan0``
at y = 40 um and each of the others 528 um further north, which leaves a plain
channel of 30 um between neighbours (partition channel check of checks-10 and
checks-eco-5, 30.00 um at each of the three channels). East of a
110 um gap, the column from x = 2,806.08 um to 3,656.64 um holds the top's
logic, the output registers of each channel and the five banks. The banks
(702.83 x 136.97 um) are placed R0 at the column's west edge in a stack at
mid-height, ``u_bank0`` lowest, with a logic band of 60 um under each bank
above the first. Every bank's pins are on its south edge, so each bank faces a
band of its own, and ``u_bank0`` faces the column below the stack. The stack
is 924.85 um high. The 40 um margins on the west and south sides carry the
clock trunks and port buffers.

============================================= ===== ========= ====================================
ports                                         edge  layer     position
============================================= ===== ========= ====================================
``core_clk``                                  west  Metal3    20 um above the southwest corner,
                                                              the lowest west pin
``inN_tdata``, ``inN_tvalid``, ``inN_tlast``  west  Metal3    facing the input pin that each one
                                                              feeds on ``u_chanN``
``outN_tdata``, ``outN_tvalid``,              east  Metal3    within the height of ``u_chanN``
``outN_tlast``, ``outN_tuser``
``core_rst_n``                                south Metal2    20 um east of the southwest corner
``ring_*``, ``scan_en``, ``test_mode``,       south Metal2    under the column, x from 2,806 um
``scan_in``, ``scan_out``                                     to 3,656 um
``VDD``, ``VSS``                              top   TopMetal2 horizontal straps (see Power)
============================================= ===== ========= ====================================

Layers
~~~~~~

=================== =================================== ===================================
layer               ``azeq_chan``                       ``azeq_top``
=================== =================================== ===================================
Metal1              signals, supply rails               signals, supply rails
Metal2 to Metal4    signals                             signals
Metal5              signals, supply straps over the     signals, supply straps over the
                    SRAMs                               banks
TopMetal1           supply straps and pins              signals, supply straps
TopMetal2           not used                            supply straps, which are the
                                                        block's supply pins
=================== =================================== ===================================

Sign-off's routing check holds the signal wires to these layers, and it
passed in the partition (sign-off-chan-12), the base top (sign-off-top-15)
and the changed top (sign-off-eco-5). The reset tree's nets above its leaves
are trunks like those of the clock and are routed on the same layers with
the same rule (Resets and test modes, Reset distribution).
The abstract
view obstructs every layer from Metal1 to TopMetal2 over the whole outline,
so no chip signal can be routed across the block. TopMetal2 belongs to the chip
grid, which joins the block at its straps.

Clocks
------

============ ============ ============= ========= ========= =======================================
clock        port         edge, layer   function  shift     notes
============ ============ ============= ========= ========= =======================================
core_clk     ``core_clk`` west, Metal3  7.142 ns  50 ns     enters at the southwest corner only
ring_clk     ``ring_clk`` south, Metal2 50 ns     50 ns     asynchronous to core_clk
============ ============ ============= ========= ========= =======================================

core_clk enters a root buffer (``sg13g2_buf_16``) beside the port, and the
tree builder builds the rest. One branch runs up the west margin to the clock
pins of the partitions, each pin at mid-height of its partition's west edge.
The other runs east along the south margin to the column's southwest corner
and up into the column. At the top, the SRAMs' clock pins are taken off before
the tree is built, and each SRAM then gets a leaf buffer of its own beside it,
fed by the net that feeds the nearest leaf of the same clock. The later lifts
of early register leaves leave these leaves alone, so the banks keep an early
clock for their 5.9 ns read. Inside a partition
the trunks run on Metal4 and Metal5 and feed local trees. Balancing buffers
(``sg13g2_buf_4``) in front of each partition's pin bring its registers to the
middle of the top's. The balance is derived from the partition's timing views
(late arrival at the pin plus the views' clock tree paths at the pin's slew,
times the late cell derate) and taken last on the routed layout's extraction
(Route 4). A balancing buffer whose driver stands nearer than a trunk's least
length (40 um) is placed that length beyond the pin, on the side away from the
driver, so that neither trunk is left short of Metal4. A buffer that the routed
clock repair puts behind a clock gate stands the same length off the gate. The antenna diodes
beside the partitions' clock pins are no loads of the balance. ring_clk
enters at the column's south edge and runs to the ring's registers, which lie
on one side of the bank stack with their clock gates.

The balance moves the four partitions together, but their branches of the
tree differ. On the layouts of commit 7216bb5 the registers of ``u_chan0`` and
``u_chan1`` were reached 0.26 ns ahead of those of ``u_chan2`` and
``u_chan3``, and the flat skew was 0.712 ns against 0.7 ns (checks-9). After
the balance, a partition pin that arrives more than 0.1 ns ahead of the latest
on the router's extraction therefore gets one more ``sg13g2_buf_4`` in front
of it, a round at a time (``partition_even_tolerance`` in the top's settings).
On the final top the first round found the pins of ``u_chan0`` and
``u_chan1`` ahead, each got one buffer, and the second round found none (the
routed repair stage's log). The antenna diodes of these two pins are left on
the net in front of the added buffer.

After the balance, the top's own registers are drawn together on the routed
wires. Every leaf driver of the top whose earliest register arrives more than
0.45 ns ahead of the top's latest register gets a ``sg13g2_buf_4`` in front
of its input, in rounds, and the clock pins are repaired again behind it
(Rosefinch-AZEQ specification, Clock skew at the top). The partitions'
registers and the SRAM clock pins are not lifted.

=============================================== ============== ==============
core_clk figure, judged flat (checks-10)        slow           fast
=============================================== ============== ==============
latest arrival at a register (insertion delay)  3.278 ns       1.599 ns
skew over both levels                           0.560 ns       0.411 ns
arrival at the top's own registers              2.767-3.278 ns 1.292-1.599 ns
arrival at the registers of ``u_chan0``         2.718-2.998 ns 1.188-1.356 ns
arrival at the registers of ``u_chan1``         2.719-3.000 ns 1.188-1.357 ns
arrival at the registers of ``u_chan2``         2.828-3.108 ns 1.264-1.432 ns
arrival at the registers of ``u_chan3``         2.829-3.109 ns 1.263-1.431 ns
worst clock network pin transition              0.291 ns       0.219 ns
=============================================== ============== ==============

Arrivals count from the clock pin with the late derate. The changed top reads
3.279 ns of insertion delay, 0.561 ns of skew and 0.291 ns at the worst clock
network pin at the slow corner (checks-eco-5).

The limits are 5.1 ns of insertion delay and 0.7 ns of skew, judged flat over
the registers of both levels, with the SRAM clock pins left out of the skew.
Both pass on the base and on the changed top (checks-10 and checks-eco-5).
The latest register is the top's ``u_acc.sample_q[40]`` at 3.278 ns and the
earliest is ``u_chan0/spare_21_sdfrbpq_1`` at 2.718 ns. The added buffers
move ``u_chan0`` and ``u_chan1`` 0.152 ns later than in checks-9, and their registers are
still reached 0.110 ns ahead of those of ``u_chan2`` and ``u_chan3``. In the
flow's final report, on the flow's extraction, the pins of ``u_chan0`` and
``u_chan1`` arrive at 0.910 ns and 0.911 ns and those of ``u_chan2`` and
``u_chan3`` at 1.013 ns at the slow corner, 0.103 ns apart, while the
routed repair stage judged them within 0.1 ns on the router's extraction.

The flat check reads sign-off's extraction of each level at both corners. The
port budgets below count from the mean arrival at the level's registers,
which sign-off reads at 2.692 ns at the slow corner at the top
(sign-off-top-15) and 1.785 ns in the partition (sign-off-chan-12). At the
typical corner the clock slew at register clock pins is at most 122 ps in the
partition (sign-off-chan-12) and 116 ps at the top (sign-off-top-15), against
sign-off's limit of 150 ps. Every pin of the clock network, buffers and gates
included, is held to the 0.4 ns clock limit by the flat check.

Every clock net except the leaf nets is a trunk and is routed at double width
and double spacing (0.40 um and 0.42 um on Metal4), with at least 90% of its
length on Metal4 and above. The partition has 157 trunks, 8 of them of the
reset tree, the lowest at 96.7% (trunk report of the build of commit
c0fb8ff), and the top has 545 trunks, 56 of them of the reset tree, the
lowest at 96.4%, on the base and on the changed top alike (trunk reports of
the final build). No trunk fails. Each level's
trunk report is in the hand-off package.

Ring clock and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

ring_clk clocks the register ring, the synchronizers of both resets on
ring_clk and the ring side of the crossings, 920 registers on scan chain 25
(scan description of the top). The ring's registers and clock gates lie north
of the bank stack, beside the core logic that reads the configuration and
writes the status, and ring_clk and the ring's ports reach them from the
column's south edge.

Configuration and status cross between ring_clk and core_clk by toggle
handshakes with held data, each toggle through a two-stage synchronizer
(``azeq_sync``). In function mode the constraints bound every path between
the two clocks to one core_clk period (7.142 ns, clock latency ignored) with
no hold check, and in shift mode to one shift period (50 ns). Sign-off's
crossing check finds every crossing at the top under a listed scheme
(461 crossings, sign-off-top-15 and sign-off-eco-5). That check covers
structure only, so the handshakes rest on the testbench. The protocol is
given in Rosefinch-AZEQ interface, Crossings.

Resets and test modes
---------------------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously
and released through two-stage synchronizers (``azeq_reset_sync``) in the
top, each reset in both clock domains. When ``core_rst_n`` rises before core_clk edge 0,
the core leaves reset at edge 1 and the first input beat taken is the one
sampled at edge 2. ``ring_rst_n`` behaves the same way on ring_clk.

Each reset can be applied alone, in traffic. No order is required between
the two releases, because the core holds its request for a configuration
until one arrives, and a ring reset leaves a transfer of the defaults
pending. The two held words that cross between the clocks, the status
snapshot and the ring's configuration register, have no reset, and each
handshake is cleared by the reset of the side that receives its data, so a
reset of one domain never changes a word that the other domain is copying.
The 452 registers of the held words come out of power-up with unknown values
until their first load. What each reset clears is given in Rosefinch-AZEQ specification,
Resets, and the cycle timing in Rosefinch-AZEQ interface, Reset timing. In
function mode each reset port is bounded by one period of its clock to its
synchronizer, with no hold check.

====== =========== ============= =================================================
mode   ``scan_en`` ``test_mode`` use
====== =========== ============= =================================================
func   0           0             function, resets through the synchronizers,
                                 every ``scan_out`` bit held at 0
shift  1           1             scan shift at 20 MHz, reset ports past the
                                 synchronizers to the registers
====== =========== ============= =================================================

``test_mode`` bypasses both reset synchronizers, so that the reset ports
control the registers in scan, and it enables the gates in front of the 26
``scan_out`` ports. ``scan_en`` drives every scan enable and the test enable
of every clock gate. Both ports of every SRAM are disabled while ``scan_en``
or ``test_mode`` is 1. Only these two modes are constrained and signed off.

Reset distribution
~~~~~~~~~~~~~~~~~~

The core synchronizer sits at the column's west edge, in the two rows nearest
the mean height of the partitions' reset pins. Its output, behind the test
bypass multiplexer, has two branches. A buffer beside the multiplexer
(``partition_reset_branch``, placed as ``sg13g2_buf_8``) drives the
``core_rst_n`` pins of the four partitions. The timing repairs may resize and
buffer this branch, and in the routed base top it is a ``sg13g2_buf_1``
followed by repair buffers. A tree of four levels drives the 3,053 reset pins
of the top's own registers (reset tree reports of the final build):

========== ================== ======= ================================
level      cell               buffers drives
========== ================== ======= ================================
3, root    ``sg13g2_buf_16``  1       the 6 buffers of level 2
2          ``sg13g2_buf_16``  6       the 48 buffers of level 1
1          ``sg13g2_buf_8``   48      the 382 leaves
0, leaves  ``sg13g2_buf_4``   382     at most 8 register reset pins
========== ================== ======= ================================

The root stands at the middle of the top's loads and every other buffer at the
middle of the loads that it drives. The 56 nets above the leaves, the root's
net included, are trunks. They take the clock trunks' double width and spacing
and are routed as clock nets, so that the router keeps them on the clock
layers when it reroutes around congestion, and the trunk report judges them
with the clock trunks (Clocks), where every one passes. The partition's reset
tree has 8 such trunks, which pass in the same way. The tree's buffers and
nets are dont-touch, so the timing repairs leave the tree as it was built. The
flow builds it at placement, before any repair. On the base top, with the
flow's extraction, which is made as sign-off makes it (the flow's reset tree
reports of each corner):

============================================== ================== =================
synchronized core reset                        slow               fast
============================================== ================== =================
insertion delay from the multiplexer's output  1.412 to 2.022 ns  0.704 to 1.002 ns
recovery slack                                 +3.434 ns          +5.366 ns
removal slack                                  +1.670 ns          +0.681 ns
============================================== ================== =================

The worst recovery path ends at ``u_acc.sum_q[45]`` and the worst removal
path at ``u_acc.sample_q[58]``, at both corners. On the paths from
``u_core_reset_sync`` through the tree, sign-off reads +3.434 ns of recovery
and +1.671 ns of removal at the slow corner, and +5.366 ns and +0.680 ns at
the fast one (sign-off-top-15). The changed top reads +3.417 ns, +1.671 ns,
+5.359 ns and +0.680 ns (sign-off-eco-5).

Scan shift
~~~~~~~~~~

For shifting, the tester holds ``scan_en`` and ``test_mode`` at 1 and both
resets high, and clocks core_clk and ring_clk at 50 ns (20 MHz). Every chain
stays in one clock domain and ends on a register with reset. The project's
scan shift check clocks both together (Project checks, Scan shift).

=================================== ========= ========================== ==========
``scan_in`` and ``scan_out`` bits   clock     chains                     length
=================================== ========= ========================== ==========
5k to 5k+4                          core_clk  the five of ``u_chan`` k   825 to 831
20 to 24                            core_clk  top                        608 to 609
25                                  ring_clk  top, register ring         917
=================================== ========= ========================== ==========

Chain lengths are in flip-flops, the spare flip-flops included, and every
flip-flop is on a chain (scan descriptions of the hand-off package). The 26
chains of the top hold 20,530 flip-flops, those of the partitions included.
In each partition 1,520 of its 4,143 flip-flops are the later stages of the
delay banks. They stay plain flip-flops, and a chain enters a row of them at
its first stage, which is a scan flip-flop, and runs on through the row's
data path (Rosefinch-AZEQ specification, Scan and clock gating). The chains of
a partition group the flip-flops behind each bank's clock gate. The top's
core_clk chains hold its spare flip-flops, whose groups depend on where the
banks stand. The shift simulation through every chain on the routed netlists
passed on the base (checks-10) and on the changed top (checks-eco-5).

Timing at the boundary
----------------------

================================================ ========= =============== ======== ==================================
ports                                            clock     max (ns)        min (ns) notes
================================================ ========= =============== ======== ==================================
``in0_*`` to ``in3_*``                           core_clk  2.9 input       0.0      frame-memory controller, adjacent
``out0_*`` to ``out3_*``                         core_clk  3.6 output      0.0      reconstruction, across the die
``ring_si``, ``ring_shift``, ``ring_capture``,   ring_clk  20 input        0.0
``ring_update``
``ring_so``                                      ring_clk  20 output       0.0
``scan_en``, ``test_mode``, ``scan_in[24:0]``    core_clk  0.5 input       0.0      function mode
``scan_out[24:0]``                               core_clk  0.5 output      0.0      function mode
``scan_in[25]``, ``scan_out[25]``                ring_clk  0.5             0.0      function mode
``core_rst_n``                                   core_clk  7.142 max delay no hold  function mode
``ring_rst_n``                                   ring_clk  50 max delay    no hold  function mode
every port                                       its clock 20              0.0      shift mode
================================================ ========= =============== ======== ==================================

Every delay counts from the mean clock arrival at the level's registers,
which the constraints take from the register nearest that mean.
Every input is driven by ``sg13g2_buf_4`` and every output loads 10 fF. The
scan ports carry no data in function mode, so there they get 0.5 ns, which
leaves almost the whole cycle, and shift mode times them.

The constraints give every output a minimum delay of 0 ns, so the receiver is
assumed to need no hold beyond the clock arrival that the budgets count from.
The chip must keep the input streams' minimum delay at 0 ns or more as well,
because the input streams into the partitions are the paths that the balance
of the partitions moves.

============================= ================ ================ ==================
level                         setup, slow      hold, fast       run
============================= ================ ================ ==================
``azeq_chan``                 +0.177 ns        +0.039 ns        sign-off-chan-12
``azeq_top``, base            +0.074 ns        +0.069 ns        sign-off-top-15
``azeq_top``, changed         +0.073 ns        +0.068 ns        sign-off-eco-5
both, judged flat, base       +0.071 ns        +0.039 ns        checks-10
both, judged flat, changed    +0.070 ns        +0.039 ns        checks-eco-5
============================= ================ ================ ==================

Sign-off times the top against the partition's Liberty view, which is written
from sign-off's extraction, and the flat check times both levels linked
together on sign-off's extraction of each level. The flat worst hold,
+0.039 ns at the fast corner on the base and on the changed top, lies inside
the partitions (``u_chan0``, ``u_chan2`` and ``u_chan3`` in the report), from
``u_fft.u_stage3.g_banked.u_delay.bank[966]`` to ``bank[998]``, the same path
as the partition's own worst hold in sign-off-chan-12. The input stream of
``u_chan2``, the worst flat hold in checks-9 at +0.034 ns, is no longer the
worst. The worst setup at the slow corner, +0.074 ns in sign-off-top-15 and
+0.071 ns flat, is the path of one period's maximum
delay from ``core_rst_n`` to the test bypass multiplexer behind the core
reset synchronizer (``_24043_``), across the die from the southwest corner.
In function mode the flat check read
+0.158 ns of hold at the slow corner and +2.351 ns of setup at the fast one,
and in shift mode +16.977 ns of setup and +0.158 ns of hold at the slow
corner and +24.677 ns and +0.039 ns at the fast one (checks-10).

Output window
~~~~~~~~~~~~~

The output streams are judged flat, against the mean arrival of the flat
tree, which the partitions' registers pull away from that of the top's own
registers (Project checks, Output window, flat). The flat check sees the block
as the receiving block will, so every output port must keep 0.03 ns of setup
and hold there, at both corners, on the base and on the changed top.

The layout's repairs ask 0.15 ns more hold of the output streams than the
constraints do (``output_hold_pad`` in the top's settings). The pad is a
margin of the layout and is not in the delivered constraints. It keeps flat
hold above 0.15 ns, so that neither the nets that a metal-only change routes
again near the output registers nor the receiving block's own clock spread
can take it under 0.03 ns.

================================ ================================ ================================
output ports, flat, base         slow                             fast
================================ ================================ ================================
worst setup                      +0.896 ns (``out1_tlast``)       +2.351 ns (``out3_tdata[19]``)
worst hold                       +0.409 ns (``out1_tdata[31]``)   +0.159 ns (``out1_tdata[31]``)
================================ ================================ ================================

The figures are those of checks-10, where ``ring_so`` keeps +0.623 ns of hold
at the fast corner. The changed top keeps +0.934 ns of setup at the slow
corner and +0.160 ns of hold at the fast one, and ``ring_so`` +0.637 ns
(checks-eco-5). The later arrival of ``u_chan0`` and ``u_chan1`` moves the
flat mean later, and the fast-corner hold of the outputs is about 0.09 ns
less than in checks-9. The port slack of the delivered constraints agrees with that
of the repository's constraints at every port, in every mode and corner, at
both levels and on the changed top (standalone constraint reports of the
final build, and of the partition's build of commit c0fb8ff).

Long-life setup
---------------

Every mode's constraints of both levels in the repository source one
long-life setup script, ``constraints/long_life.tcl``, which sets what the
kit's views do not carry for 15 years in orbit at up to 125 C junction
(Rosefinch-AZEQ specification, Timing):

================================== ======= ===============================================
setting                            value   reason
================================== ======= ===============================================
setup uncertainty, every clock     0.2 ns  the specification's uncertainty
hold uncertainty, every clock      0.05 ns the specification's uncertainty
late derate on cell delays         1.11    5% OCV plus 6% end of life, SRAMs included
late derate on net delays          1.05    5% OCV
early derate on cells and nets     0.95    5% OCV
maximum transition on data         0.8 ns  the specification's limit
maximum transition on clock paths  0.4 ns  the specification's limit
================================== ======= ===============================================

Each source SDC reads the script from its own folder right after it creates
the clocks, because the uncertainty is set on the clocks that exist at that
point. No SDC of the package sources it. Each carries the same commands
written out at that point, so it reads alone. The package still delivers the
script unchanged as ``long_life.tcl``, for constraints of the chip that need
the same settings.

The corners, their Liberty views, the wire rules and the extraction decks
are the kit's, used as installed:

========= ===================== ===================== ================================ ===================
corner    standard cells        SRAMs                 extraction at sign-off           used for
========= ===================== ===================== ================================ ===================
slow      1.08 V, 125 C         1.08 V, 125 C         maximum RC (capacitance x 1.12)  setup, hold, limits
typical   1.20 V, 25 C          1.20 V, 25 C          nominal                          power, clock slew
fast      1.32 V, -40 C         1.32 V, -55 C         minimum RC (capacitance x 0.88)  hold
========= ===================== ===================== ================================ ===================

Extraction
~~~~~~~~~~

The kit's extraction rules are nominal only, and sign-off takes the maximum
and minimum RC from them as shown. The layout flow extracts the same way. Its
final report, the partition's timing views and the reference pins and port
slack of the package's constraints all read a SPEF that the open extractor
writes from the level's routed DEF, with the kit's rules and the resistance of
every layer and via from the kit's technology LEF (20 ohms a cut on Via1 to
Via4). Each corner reads its own copy, with sign-off's capacitance scale of
that corner (1.12 slow, 0.88 fast, 1 typical). On the final layouts the flow
reads the slow-corner setup of sign-off's 20 worst endpoints within 0.008 ns
of sign-off in the partition and within 0.003 ns at the top, and their
fast-corner hold within 0.001 ns at both levels (correlation-4). The worst
setup is +0.176 ns in the flow against sign-off's +0.177 ns in the partition,
and +0.071 ns against +0.074 ns at the top. The project's flat check reads
sign-off's own SPEF of each level (checks-10 and checks-eco-5).

The router's own extractor reads about 7% more capacitance from the same rules
(median over the partition's nets, 0.41 to 1.72 times net by net, measured on
release 1.3 in corr-probe-1 and not again for release 1.4). The repairs inside
the router still time on it, with margins taken from the correlation of its
figures with sign-off's (Project checks, Correlation with sign-off). The
margins were set on the layouts of commit 6002b8f, where at sign-off's 20
worst endpoints of each level the router read the slow-corner setup better
than sign-off by 0.029 to 0.119 ns in the partition (correlation-2) and by
-0.010 to +0.126 ns at the top (correlation-3). The routed repairs therefore
keep 0.1 ns of setup in the partition and 0.2 ns at the top, and 0.04 ns of
hold in the partition. On the final layouts the router reads the slow-corner
setup better by 0.054 to 0.128 ns in the partition and by 0.029 to 0.184 ns
at the top, and the fast-corner hold within -0.004 to +0.003 ns and -0.010 to
+0.036 ns (correlation-4). The partition's setup margin is 0.028 ns under its
largest gap, and sign-off reads +0.177 ns there (sign-off-chan-12). At the top the
routed hold repair keeps 0.08 ns, because with 0.05 ns the address hold of
``u_acc/u_bank1`` read 0.031 ns less at sign-off's fast corner than in the
router's extraction (release 1.3, sign-off-top-12a).

The top's routed repairs hold clock pins to 0.304 ns and data transitions to
0.625 ns in the router's extraction, the 0.38 ns and 0.7 ns targets over the
ratios of 1.25 and 1.12 by which sign-off read the top's transitions slower in
release 1.3. On the final top sign-off reads them 0.921 to 1.338 times the
router's on clock pins and 1.070 to 1.117 times on data pins over the 20
worst of each (correlation-4), so the clock ratio is above the 1.25 that the
target assumes. The worst clock pin reads 0.291 ns at sign-off, against
0.240 ns in the router's extraction. The top's register clock pins
are held lower, to 0.18 ns at the slow corner in the router's extraction,
because sign-off's clock check allows 150 ps at the typical corner
(Rosefinch-AZEQ specification, Timing).

Constraint files
~~~~~~~~~~~~~~~~

The package holds one SDC file for each level, mode and corner, and a timer
reads the file of the corner that it times:

========= ======================== =========================
corner    function mode            shift mode
========= ======================== =========================
slow      ``LEVEL.func.slow.sdc``  ``LEVEL.shift.slow.sdc``
typical   ``LEVEL.func.typ.sdc``   ``LEVEL.shift.typ.sdc``
fast      ``LEVEL.func.fast.sdc``  ``LEVEL.shift.fast.sdc``
========= ======================== =========================

Each file is plain SDC. It sets no variable, runs no loop and sources no
other file, so it needs no set-up before it is read. Each is the repository's
constraints of its mode with two changes. The long-life settings are written
out in place of the ``source`` line, and every port budget names its
reference explicitly. In the repository the budgets take their reference from
the sign-off command's timing helper, which is not in the package, and those
files stay as sign-off reads them and are not delivered. The reference is the
register clock pin of the routed layout that the helper picks as nearest the
mean clock arrival, in a session with that one corner loaded as sign-off
times it. The pin differs by corner, so the files of one mode differ only in
their reference pins.

The layout flow writes these files from the routed database and sign-off's
extraction (``make standalone-sdc``), so they hold for that layout only and
must be written again after any layout change. Its check times every port of
both levels in both modes at all three corners, once with the repository's
constraints and once with the package's file of that corner, and fails unless
every setup and hold slack agrees to the printed digit (1 fs). On the final
layouts every port agrees in every mode and corner, at both levels
and on the changed top. The report is
``build/LEVEL/reports/standalone_sdc.rpt``, and Project checks, Standalone
constraints, describes the check and its faulty inputs.

A timer that times several corners in one session reads one SDC for all of
them, and the port slack at the other corners then moves. The pessimism
removed on the clock path shared by the reference and a port's register
changes with the register, so the move is larger than the spread of mean
arrivals suggests. Such a timer should time each corner in a session of its
own.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and no other domain.

=============== ================================================= ===========================
level           grid                                              supply pins
=============== ================================================= ===========================
``azeq_chan``   Metal1 rails (0.44 um), TopMetal1 vertical        the TopMetal1 straps
                straps 2.2 um wide at 75.6 um, Metal5 straps
                2.2 um wide at 20 um over the SRAMs
``azeq_top``    rails and straps as in the partition, Metal5      the TopMetal2 straps
                straps over the banks, and TopMetal2 horizontal
                straps 5.0 um wide at 75.6 um for each net,
                which join the partitions' TopMetal1 pins
=============== ================================================= ===========================

The VDD and VSS straps of the top alternate 37.8 um apart. All VSS straps and
all but two of the VDD straps span the whole width, and the two VDD straps
along the north and south edges end at x = 2,776.5 um (the top's abstract
view). The chip grid connects to these straps.

The 3% limit of static IR drop per rail is shared as 2.0% inside the
partition and 1.0% at the top, since their drops add.

=============== ================== ======== =========================
level           worst rail         limit    run
=============== ================== ======== =========================
``azeq_chan``   0.13% (VDD)        2.0%     sign-off-chan-12
``azeq_top``    0.76% (VDD)        1.0%     sign-off-top-15
both, added     0.89%              3.0%
=============== ================== ======== =========================

Each figure is static, with ideal supplies at the level's supply pins, so the
drop of the chip grid above the TopMetal2 straps is not included. The changed
top reads the same 0.76% (sign-off-eco-5). The top's worst VDD point is a
clock buffer in the column (``clkbuf_9_19__f_core_clk_root13231`` at x = 3,120
um, y = 604 um), and the top's drop is twice the 0.38% of the layouts of
commit 6002b8f (sign-off-top-13). VSS reads 0.17% at the top and 0.09% in the
partition.

========================================= ================= ================== ==================
workload power                            typical           slow               fast
========================================= ================= ================== ==================
corner                                    1.20 V, 25 C      1.08 V, 125 C      1.32 V, -40 C
``azeq_chan``, one partition              65.26 mW          54.35 mW           80.63 mW
``azeq_chan`` leakage                     7.0 uW            31.9 uW            15.6 uW
``azeq_top`` with its four partitions     312.08 mW         260.19 mW          385.90 mW
``azeq_top`` leakage, own cells and banks 8.5 uW            38.5 uW            19.3 uW
``azeq_top`` leakage, with its partitions 36.5 uW           166.3 uW           81.8 uW
runs                                      sign-off-chan-12, power-corners-4    power-corners-4
                                          sign-off-top-15
========================================= ================= ================== ==================

The figures come from sign-off's power check on each level's workload case at
140 MHz, the partition's own testbench for the partition and the top's with
ring_clk at 20 MHz for the top. The typical figures are those of the recorded
runs, and the changed top gave 312.09 mW (sign-off-eco-5). The slow and fast
figures are of sign-off's power check alone at that corner (``make
power-corners``, power-corners-4) on the final layouts. At
every corner the top counts each partition with the partition's run at that
corner, so sign-off's leakage figure of the top holds only its own cells and
banks. The leakage with the partitions adds four times the partition's leakage
of the same corner, as the power breakdown of power-corners-4 does at the slow
and fast corners. At the typical corner the sum is of sign-off-top-15 and
sign-off-chan-12, as the power breakdown of these runs gives it (``make
power-breakdown``). Sign-off marks the top's slow and fast totals as
estimates, because the partitions enter them as a figure and not as cells. The
activity comes from a simulation without cell delays, so glitch power is left
out.

The hot leakage is that of the slow corner, measured by sign-off's own power
check with the kit's only cell library at 125 C for this supply. It stands for
slow silicon at 1.08 V, and typical or fast silicon at 125 C would leak more.
Leakage is at most 0.064% of the workload power (the top at the slow corner,
power-corners-4). The slow and fast figures are of the base top, and the
changed top was not measured at those corners. The split of each figure by
cell group and by unit is in the run record Release 1.4 and is written by
``make power-breakdown`` and ``make power-corners``.

SRAMs
-----

The 13 macros are the kit's ``RM_IHPSG13_2P_256x32_c2_bm_bist``, behind the
wrapper ``azeq_sram_2p256x32``, and are timed by the kit's Liberty views.
Every partition holds two (``u_fft/u_delay128`` and ``u_fft/u_delay64``, R0
along its north edge with their pins facing south), and the top holds five
banks (``u_acc/u_bank0`` to ``u_acc/u_bank4``), R0 with their pins facing
south, stacked at mid-height of the column (Outline and pins). Both ports of a macro run on the level's ungated core_clk. The
wrapper ties the other pins as follows:

================================================ ============ ===========================
pins                                             tied to      effect
================================================ ============ ===========================
``A_WEN``, ``A_REN``                             0, 1         port A only reads
``A_DIN``                                        0
``B_WEN``, ``B_REN``                             1, 0         port B only writes
``B_DOUT``                                       open
``A_BM``, ``B_BM``                               all ones     bit masks on
``A_DLY``, ``B_DLY``                             1            delay taps at 1
``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``,   0            BIST port off
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN``, ``A_BIST_BM`` and the same on B
================================================ ============ ===========================

No macro pin is brought out to the block's ports, and the BIST ports are
tied off inside the wrapper, so the block gives the chip's memory test no
access to the 13 macros. If the chip's memory test must cover them, their
BIST ports have to be brought out through the wrapper to the block's ports,
which changes the RTL and the layout of both levels. The macros keep their
contents over a reset, and the FFT treats a delay buffer as zero until it has
been written once after reset.

Register ring
-------------

The host reaches the configuration and status through a 452-bit shift
register on ring_clk. ``ring_shift``, ``ring_capture`` and ``ring_update``
are sampled at each rising edge and one action is taken per edge, with
capture ahead of shift and shift ahead of update. Bits shift in and out with
bit 0 first, bits 0 to 226 are the configuration and bits 227 to 451 the
status. To write, the host shifts 452 bits, asserts ``ring_update`` for one
ring_clk cycle and waits at least eight ring_clk cycles before it captures,
shifts or updates again. A new configuration reaches the partitions' correction at the
next burst boundary. ``ring_so`` is 0 while the ring is in reset.

After a ring reset, and after a core reset until the ring's copy arrives,
every field holds its default: fitting enabled, tap shift 4, smoothing shift
2, power threshold 0, no channel in manual mode and every manual set at the
identity (gain 16384, phase and slope 0). A core reset also returns the
active parameters of every partition to the identity. The status reads 0
after a ring reset until the first snapshot arrives, within eight ring_clk
cycles while the core runs. What it reads during a core reset is given in
Rosefinch-AZEQ specification, Resets. The register map, the crossing protocol
and the outcome of every collision are given in Rosefinch-AZEQ interface,
Register ring.

Hand-off package
----------------

``make handoff`` builds the base partition and the changed top, waits for a
sign-off report of each, and writes into ``build/handoff/azeq_chan/`` and
``build/handoff/azeq_top/`` (LEVEL is the folder's name):

================================ ================================================================
file                             contents
================================ ================================================================
``LEVEL.gds``                    routed layout with the kit's cells and SRAMs, the top's with
                                 the partition's layout merged
``LEVEL.def``                    routed design
``LEVEL.synth.v``                synthesized netlist
``LEVEL.v``                      final netlist with the scan chains. The top's instantiates
                                 ``azeq_chan``, whose netlist is the partition's ``LEVEL.v``
``LEVEL.CORNER.spef``            sign-off's extraction at slow (maximum RC), typical and fast
                                 (minimum RC)
``LEVEL.lef``                    abstract view, every used layer obstructed over the outline
``LEVEL.slow.lib``,              timing models of the routed level, each written in a session
``LEVEL.typ.lib``,               with one corner loaded, from the functional constraints without
``LEVEL.fast.lib``               the driving cells and sign-off's extraction of that corner
``LEVEL.MODE.CORNER.sdc``        constraints of one mode at one corner in plain SDC, with that
                                 corner's reference pins (see Long-life setup, Constraint files)
``long_life.tcl``                the long-life setup script, which no SDC of the package sources
``LEVEL.trunks.rpt``             rule, length and share on Metal4 and above of every clock trunk
``LEVEL.scan.rst``               chains with their ports, lengths and clocks, and the shift
                                 procedure
``LEVEL.spares.rst``             every spare cell with its place, and the gate that a used
                                 spare carries (Spare cells and metal-only changes)
================================ ================================================================

``build/handoff/manifest.rst`` gives each file's size and SHA-256, the commit
it was built from and the sign-off verdict of each level on the GDS
delivered. The text views and the manifest are committed under ``handoff/``.
The text views of release 1.4.2 were written by ``make handoff-views`` from
the layouts of the flow of commit 69ff68b, and the manifest by ``make
handoff`` in the clean clone of the release commit.

Every GDS is written without the write times that GDSII carries in its header
and in every cell, so its SHA-256 is a fingerprint of the layout alone. The
GDS of release 1.4.2, as sign-off-chan-15, sign-off-top-21 and sign-off-eco-12
read them, have these digests:

================= ================================================================
GDS               SHA-256
================= ================================================================
``azeq_chan``     24203ef4de2b41b6c53bca90a8db772c9e0a424bc39b922736e483706a8e0785
``azeq_top``      0c55ded6046daba7e35b7a3095e7ab2a29c075361fa566c628eb0527941aee5f
changed top       0a61ad0bfcae496a427c64deae52dd93b3ab7794458846694b4a547ecf1fbd4a
================= ================================================================

A clean clone of the release commit (58d9af8), built from an empty build
folder and HOME, gave these three GDS byte for byte and passed sign-off with
``--release`` for all three configurations (signoff-clean-9). Its netlists,
DEF and GDS equal those of the working build, a folder of another name
(``make repeat-check``, Project checks, Repeatability, run repeat-7). The
hand-off manifest (``handoff/manifest.rst``) is that clean clone's.

Spare cells and metal-only changes
----------------------------------

Every placement of the partition carries 30 groups of spare cells (390 cells,
1.08% of its standard cells at the spares stage), and the top's column carries
48 groups (632 cells, 1.62%), in the final build. The content of a
group, the pattern and the figures of the base are given in Rosefinch-AZEQ
specification, Spare cells. A spare is named ``spare_NN_CELL``, with NN the
group and CELL the kit's name without ``sg13g2_`` (``spare_07_nand2_1``), and
its ties are ``spare_NN_tieK`` on the nets ``spare_NN_tieK_net``. An unused
spare gate has its inputs on a tie and its output open.

The spare flip-flops are clocked and scanned like every other register. They
add 30 flip-flops to the chains of each partition, which then hold 825 to
831 flip-flops, and one a group to the top's core_clk chains. A spare flip-flop
takes the reset of the nearest register on its clock, but never the raw reset
of a reset synchronizer. Where the nearest register is a synchronizer stage or
its test bypass, the spare takes the reset of the nearest other register
within 150 um, and without one the spares stage stops (``make
spare-reset-test``, Project checks, Spare cells).

A spare is used when one of its data inputs is off its group's tie or when
its output drives a load. The clock, reset, scan enable and scan input of a
spare flip-flop are connected from the start, and its output may drive the
next stop of its own scan chain, so none of these marks it used. The ECO stage
and the spare cell lists read a spare's use from its connections by this rule,
not from the cell table of a change. The repairs after placement resized one
spare flip-flop of the top to ``sg13g2_sdfrbpq_2`` (the changed top's spare
cell list), and the ECO stage takes a spare in the drive strength that it has
in the routed layout.

Spare cell list
~~~~~~~~~~~~~~~

The spare cell list of a level is written from its routed DEF by
``scripts/spare_list.py``. It gives every spare's instance, cell, origin in um
and orientation, and for every used spare the pin and net that show it used.
``make handoff`` writes both lists into the package, the partition's from the
base and the top's from the changed top in ``build/eco/azeq_top``, and
committed copies stand in ``handoff/``. Each list is also a make target of its
own, ``build/azeq_chan/spares.rst`` and ``build/eco/azeq_top/spares.rst``.

Writing a change
~~~~~~~~~~~~~~~~

The flow makes metal-only changes of the top. The partition's layout and
views are kept as they are, and its spares are not used by the flow. A change
is written twice, as RTL and as gates.

The RTL change is a patch in ``eco/``, and so are the changes of the
reference model and of the test cases that go with it (``rtl.patch``,
``model.patch`` and ``cases.patch`` for release 1.3). The patches are listed in
``ECO_PATCHES`` of ``eco/eco.mk``, and make applies them to a copy of the
sources under ``build/eco/src``. The RTL, model and cases of the freeze stay
as they are, so make still rebuilds the base from them.

The gates are a file like ``eco/realign.eco``, which the Makefile names in
``ECO_GATES`` and whose header gives the format. Each line is one gate, with
its name, function, output net and input nets. An input is either a new net
of the change or ``INSTANCE/PIN`` for the net on an existing pin, named as in
the base's netlist (``reference_line_q[0]$_DFF_PP0_/Q``,
``u_chan3/line_count[0]``). A ``near=`` list of pins places the gate by those
pins rather than by its nets, and a line ``connect INSTANCE/PIN NET`` moves an
existing pin onto a net. These functions can be mapped:

========== ========================== ===================================================
function   inputs, in order           spares that make it, first choice first
========== ========================== ===================================================
``nand2``  a, b                       ``sg13g2_nand2_1``, ``sg13g2_a21oi_1``,
                                      ``sg13g2_o21ai_1``
``nor2``   a, b                       ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``
``inv``    a                          ``sg13g2_inv_2``, ``sg13g2_xnor2_1``
``buf``    a                          ``sg13g2_buf_2``
``drive``  a                          ``sg13g2_buf_8``, in the groups beside the
                                      partition pins only
``andnot`` a, b, giving a and not b   ``sg13g2_mux2_1``
``oai21``  a1, a2, b                  ``sg13g2_o21ai_1``
``flop``   data, reset                ``sg13g2_sdfrbpq_1``, on core_clk and on a chain
========== ========================== ===================================================

The XOR of a group, and the MUX2 as a multiplexer, have no function in the
table. A change that needs one adds it to the table of the ECO stage
(``flow/metal_eco.tcl``).

The stage takes as free only the spares that its start database shows free
(Spare cells and metal-only changes, above), so a further change can start
from the changed top and keeps off the spares of the line count change. A
gate can be pinned to one spare with ``spare=INSTANCE`` among its inputs, and
the stage stops when that spare is used. ``make eco-reuse-test`` runs a
second change of four gates on the changed top (``eco/reuse``), once with an
earlier form of the stage, which took used spares, and once with the present
stage, and pins a gate to the flip-flop of the change's end flag, where the
stage must stop.

Layout
~~~~~~

``make eco-route`` runs the layout of the top in ``build/eco``, with the
base's routed top (``build/azeq_top/final.odb``) as its start and the base's
partition linked in. Make builds the base first if it is not built. In this
mode the flow defines no earlier stage of either level.

The metal-only ECO stage maps each gate onto the nearest free spare of a cell
that makes its function. The distance is taken along x plus y from the mean
place of the pins and earlier gates on the gate's nets, or of its ``near=``
pins. A substitute (a later cell of the table) is taken only where it lies
more than 60 um nearer than the nearest free cell of the first choice
(``eco_substitute_penalty`` in the top's settings). Each input in use is moved
off its tie onto the gate's net, and the output is connected. A spare
flip-flop keeps its output on its scan chain, and the new loads join that
net. After the pin moves, the wires of every touched net are removed and
those nets are routed again by incremental global routing and detailed
routing. No cell is placed, moved or resized. A spare flip-flop that is
already on the reset that its gate asks for keeps its reset pin as it is,
because the leaves of the reset tree carry eight loads each, the fanout limit,
and a ninth would break it. A pin that joins a net that is kept from the
repairs, such as a reset tree's leaf net, lifts the net's flag for the
connection alone. The final stage then writes the GDS, netlists, extraction,
trunk report and views of the changed top as for the base.

==================================================== ==========================================
file under ``build/eco/azeq_top``                    contents
==================================================== ==========================================
``eco_cells.tsv``                                    every gate with its function, spare, cell,
                                                     location and pins, and every moved pin
``reports/metal_eco_nets.rpt``                       the nets routed again
``reports/metal_eco_used.rpt``                       the spares that the start database shows
                                                     used, each with the pin that shows it
``reports/metal_eco_drc.rpt``                        the detailed router's violations
``logs/metal_eco.log``                               the stage's log, which ends with the
                                                     counts of gates, moved pins and nets
``final.def``, ``final.gds``, ``final.v``            the changed top
==================================================== ==========================================

Equivalence
~~~~~~~~~~~

The changed RTL is not synthesized again. The changed top's synthesized
netlist (``build/eco/azeq_top/synth/netlist.v``) is the base's synthesized
netlist with the same change, written by ``scripts/eco_netlist.py`` from the
stage's cell table. Each gate is added as the cell that it was mapped on,
with its unused inputs at 0, and each moved pin is connected again. A spare
flip-flop is added as the plain ``sg13g2_dfrbpq_1`` on the clock port that
its clock pin carries in the changed top's DEF, traced through the clock
tree's buffers, and the script stops when that pin carries no clock port of
the synthesized netlist. A fresh synthesis of the
changed RTL could restructure the fit arithmetic and leave points that the
equivalence proof cannot decide (Design review, Release 1.3 reload).

Sign-off of a change
~~~~~~~~~~~~~~~~~~~~

The change has its own sign-off configuration, ``signoff/azeq_top_eco.toml``,
which ``make signoff-eco`` runs into ``build/eco/signoff/azeq_top``. It
includes the top's limits, so the limits are the same, and keeps the top's
modes, port budgets, macros and crossings. It differs from the top's
configuration as follows:

=================== ===================================================================
key                 value
=================== ===================================================================
``design``          ``build/eco/design.json`` (``make eco-design``), the patched copy's
                    RTL and model
``files``           the synthesized netlist, DEF and GDS of the changed top
``[frozen]`` start  the base's routed DEF, ``build/azeq_top/final.def``
``[frozen]`` keep   ``base_layers`` (the same cells in the same places, fill included),
                    ``pins`` and ``outline``
goals               ``cells_added``, ``cells_removed``, ``cells_moved`` and
                    ``cells_resized``, each at most 0
extra bench         the new case ``realign``, from the patched model's generator
``[[rebuilt]]``     the changed top's hand-off views and spare cell list, committed
                    under ``handoff/azeq_top``; the base top's configuration holds none
=================== ===================================================================

Its equiv check compares the changed top's final netlist with the
synthesized netlist above, and its rtl check with the patched RTL.
``make signoff`` builds and signs off the base at both levels, then the
change, and runs the project's checks on the base and on the changed top
(Project checks, Checks). ``make eco`` runs the checks of the change's model
and cases and the bench on the patched RTL, and ``make eco-bench-netlists``
runs every bench case and ``realign`` on the changed top's synthesized and
routed netlists.

A further change adds its patches to ``ECO_PATCHES``, its new case as
``ECO_CASE`` and its gates to a file named by ``ECO_GATES``. It gets a
sign-off configuration of its own that includes the same limits and holds a
``[frozen]`` table on its start database with the same goals.

Extra DRC rules
~~~~~~~~~~~~~~~

A release run of sign-off checks the top's GDS with the kit's main DRC rules.
The kit's extra rules are run on the top in folders of their own, each from a
copy of the level's configuration that differs only in ``extra_rules``. ``make
drc-extra-base`` runs the base top's GDS before the change is made on it,
since a marker in the base layers cannot be mended in metal and IHP takes no
waiver. ``make eco-drc-extra`` runs the changed top's GDS right after the
change is routed. On the final layouts drc-extra-base-3 ran the 862 rules on
the base top's GDS with 0 markers, the partition a black box that its own
sign-off run had passed with the same rules, and drc-extra-eco-3 ran them on
the changed top's GDS with 0 markers. The
partition's own sign-off ran all 862 rules on its new layout with 0 markers
(sign-off-chan-12), and the tops' sign-off runs the 590 main rules with 0
markers (sign-off-top-15 and sign-off-eco-5).

Release 1.4 change
~~~~~~~~~~~~~~~~~~

The line count reload at line 62 (Rosefinch-AZEQ specification, Line count
reload) is written as 38 gates and 17 moved pins. The gates compare channel
0's count with 62 beside its registers and the counts of channels 1 to 3
beside their pins. The verdicts pass from channel 3 southward along the
column's west edge and the end flag northward, and a buffer drives every net
from one partition's pins to the next. The load is made beside
``sync_load_q``.

========== =====
function   gates
========== =====
``nand2``  14
``nor2``   5
``andnot`` 4
``inv``    3
``buf``    6
``drive``  4
``oai21``  1
``flop``   1
========== =====

The moved pins are the data input of ``sync_load_q`` and bits 1 to 4 of the
``sync_count`` pins of every partition. The change is release 1.3's, made
again with ``eco/`` and ``eco/realign.eco`` as they stand on the base of
release 1.4. The figures of the changed top are:

========================================= ==============================================
figure                                    changed top
========================================= ==============================================
gates on spares, moved pins               38, 17
nets routed again by the stage            96
spares used                               38
substitutes taken                         9: four NAND2 on ``sg13g2_o21ai_1``, four
                                          NAND2 on ``sg13g2_a21oi_1``, one inverter
                                          on ``sg13g2_xnor2_1``
detailed router violations                0
cells added, removed, moved, resized      0, 0, 0, 0 (sign-off-eco-5)
nets rerouted in sign-off's frozen check  228 (sign-off-eco-5)
sign-off verdict                          SIGNOFF PASS (sign-off-eco-5)
========================================= ==============================================

The stage's figures are those of its cell table, log and reports in the
change's final build (``build/eco/azeq_top``). Sign-off's frozen
check counts the nets whose wires differ from the base's, the neighbours that
the router moved included, so it counts more than the stage routed. The
spares that the change used are marked in the top's spare cell list.

``make eco-paths`` times the changed paths on the flow's extraction, made as
sign-off makes it, before and after the change. On the final layouts
(eco-paths-5):

============================================== ============== ==============
endpoints, worst after the change              setup, slow    hold, fast
============================================== ============== ==============
``sync_load_q`` data input                     +0.509 ns      +0.380 ns
end flag's flip-flop (``spare_00_sdfrbpq_1``)  +5.398 ns      +0.351 ns
``sync_count`` pins of the four partitions     +2.030 ns      +0.669 ns
============================================== ============== ==============

Before the change ``sync_load_q`` had +5.397 ns of setup and +0.186 ns of
hold, the end flag's flip-flop was an unused spare, and the ``sync_count``
pins were constant. On the changed top sign-off's slack over all paths is
+0.073 ns of setup and +0.068 ns of hold (sign-off-eco-5).

Open items and known weaknesses
-------------------------------

* The core_clk skew judged flat over both levels is 0.560 ns at the slow
  corner against the limit of 0.7 ns (checks-10), and ``u_chan0`` and
  ``u_chan1`` still reach their registers 0.110 ns ahead of ``u_chan2`` and
  ``u_chan3``. The evening of the partition pins judges them on the router's
  extraction, and on sign-off's extraction the pins stay 0.103 ns apart, just
  over its tolerance of 0.1 ns (Clocks).
* Judged flat at the fast corner, hold keeps +0.039 ns between registers of
  stage 3's delay banks, the partition's own worst hold path (checks-10,
  sign-off-chan-12). It passes, with little room for a later change of the
  routing inside the partition.
* The partition's starting utilization of 51.8% misses the floorplan target
  of 53% and is listed as a waived miss of the floorplan check (ci-dry-run-8,
  on the layouts of commit 6002b8f).
* The top's area moves by several percent with small changes of its
  placement (run record Spare flop resets and used spares). The base top is
  584,714 um² against the goal of 592,758 um² (sign-off-top-15), and any
  change of the top's base layers must be judged against the goal again.
* The flow's final figures, the partition's timing views and the package's
  constraints count on the flow extracting exactly as sign-off does (the
  open extractor on the kit's rules, capacitance scaled 1.12 slow and 0.88
  fast). On the final layouts the flow reads slow-corner setup within
  0.008 ns and fast-corner hold within 0.001 ns of sign-off at both levels,
  but the top's fast-corner setup 0.045 to 0.096 ns below sign-off at its 20
  worst endpoints (correlation-4, 0.057 to 0.094 ns in correlation-3), which
  has not been explained. A change of
  sign-off's extraction or of the kit's rules would not show in the flow's
  figures until ``make correlation`` is run again (Project checks,
  Correlation with sign-off).
* A false TLAST in line 62 or 63 of a burst also costs the next burst,
  because the second reload compares the line counts when channel 0 reaches
  line 62 (Design review, Release 1.3 reload). Damage on channel 0 moves every
  channel's burst position.
* Capture cycles (``scan_en`` at 0 with ``test_mode`` at 1) are no mode of
  the constraints and have not been timed. Sign-off's equivalence check
  compares only with ``scan_en`` and ``test_mode`` at 0 and without the
  ``scan_out`` ports, and proves every register's next state of the base top
  and of the changed top equal to its synthesized netlist (3,910 and 3,911
  registers, sign-off-top-15 and sign-off-eco-5).
* The project's checks simulate without cell delays, and no run record holds
  a timed gate-level simulation.
* Density was checked at neither level. Sign-off's routing check holds the
  clock trunks to the LEF's spacing, not to the double spacing of their rule.
* The changed top's power was measured at the typical corner only, and the IR
  drop with ideal supplies at each level's pins (Power).
* On the final top sign-off reads clock pin transitions up to 1.338 times
  the router's over the 20 worst (correlation-4), above the ratio of 1.25
  from which the routed repairs' clock target of 0.304 ns was derived. The
  worst clock network pin reads 0.291 ns flat against the limit of 0.4 ns
  (checks-10), so the limit holds, but the target no longer carries the
  margin it was derived for (Long-life setup, Extraction).
* The package's constraints name the reference pins that the flow's timer
  picks on sign-off's extraction, in a session with one corner loaded, as
  sign-off's helper does. Whether the helper picks the same pins on this
  release's layouts has not been compared.
* The 13 SRAMs have no memory test access.
