Sign-off runs
=============

Each run is a whole ``signoff run`` of one level's configuration, in both
modes at every corner, on the layout of the named flow commit built from a
clean folder. The figures of the runs with ``--record`` are in
``signoff.csv``, which the command writes.

sign-off-chan-1
---------------

Partition, layout flow of commit 023a63f, 20 minutes with 12 cores::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 8 pins over; worst u_fft.u_clock_gate_middle.u_cell/SCE 0.9453 ns (at most 0.8)
        fail slew/shift/slow_1p08V_125C: 8 pins over; worst u_fft.u_clock_gate_middle.u_cell/SCE 0.9453 ns (at most 0.8)
  SIGNOFF FAIL azeq_chan (not signed off): 26 passed; failed: electrical; open: mutants

Setup slack was +0.027 ns and hold +0.068 ns. The scan enable tree had been
repaired while the functional constraints held it at 0. The flow now frees
it for the routed repairs (record route-2).

sign-off-chan-2
---------------

Partition, layout of the flow after the scan enable fix and before the setup
margin. Stopped after the timing checks, since the layout was to change::

  PASS  electrical   19 of 19 items passed
  FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.056496 ns (at least 0), u_correct.factor_real[2]$_DFF_PN0_/Q to u_correct.part_imag_low[25]$_DFF_PN0_/D; 7 of 8985 endpoints miss, by 0.259 ns in all

The flow had ended at +0.034 ns with its nominal extraction. Repair now keeps
0.15 ns of setup in hand (record route-2).

sign-off-chan-3
---------------

Partition, layout flow of commit e314bec (the partition is unchanged by the
later top-only output hold setting, byte for byte), 24 minutes with 11 cores,
recorded::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
  SIGNOFF OPEN azeq_chan (not signed off): 27 passed; open: mutants

========================== ===========
figure                     value
========================== ===========
setup slack                +0.232 ns
hold slack                 +0.082 ns
clock latency              1.455 ns
clock skew                 0.311 ns
clock slew                 86 ps
power (workload)           75.1 mW
static IR drop             0.11%
DRC markers                0
cells placed               38,725
utilization (sign-off's)   56.1%
line and branch coverage   98.8%, 98.9%
========================== ===========

The only open item is the draw of all mutants (see ``signoff/pending``).

sign-off-top-1
--------------

Top, layout flow of commit 7613798, 11 minutes with 10 cores, recorded.
DRC, LVS, IR drop, power, the bench, mutants, crossings and setup passed::

  FAIL  structure    4 of 6 items passed
        fail loop: 11 combinational loops not listed under [[allow]] what = "loop": (output333), (output335), (output338), (output339), (output340) and 6 more
        fail drivers: 11 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[10], scan_out[12], scan_out[15], scan_out[16], scan_out[17] and 6 more
  FAIL  electrical   16 of 19 items passed
        fail slew/func/slow_1p08V_125C: 7 pins over; worst u_chan1/test_mode 1.135 ns (at most 0.7512), antenna_u_chan1_test_mode/A 1.134 ns (at most 0.8)
        fail port_buffers: 26 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 21 more
  FAIL  slack        46 of 48 items passed
        fail hold/func/fast_1p32V_m40C: -0.013506 ns (at least 0), u_acc.capture_q[144]$_DFF_PP0_/Q to u_acc.sum_q[143]$_DFF_PP0_/SCD; 4 of 9598 endpoints miss, by 0.03573 ns in all
  FAIL  equiv        6 of 7 items passed
        fail loops: only in the final netlist: the loop through scan_out[4], the loop through scan_out[5], ...
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  OPEN  levels       0 of 1 items passed
  SIGNOFF FAIL azeq_top (not signed off): 24 passed; failed: equiv, rtl, structure, slack, electrical; open: levels

Causes and fixes, all in the flow:

* The scan output gates of the top took the port's net, which keeps the
  port's name, so the netlist that sign-off writes from the DEF tied the
  gate's input to the port itself: the loops, the fighting drivers and the
  equivalence failure. The net is now renamed before the gate takes it.
* The gate drove the port directly. A port buffer now follows it.
* ``test_mode`` now also feeds 26 gates, and while both modes hold it
  constant no repair saw its 1.1 ns of slew. It is freed for the slew
  repairs, as ``scan_en`` is.
* Four scan-input hold paths in the accumulator missed by up to 14 ps at
  the fast corner. The top's repair after detailed routing now keeps 0.05 ns
  of hold in hand instead of 0.02 ns.

The flat timing check on the same layout found the core_clk skew at 0.708 ns
against 0.7 ns. The top's tree is now built with a skew target of 0.15 ns
(0.25 before), and the output hold margin of the repairs is 0.35 ns (0.6
before, which pushed the output streams past their setup budget once the tree
was tighter). On a trial build with those settings the flat check passed
(record route-2).

sign-off-top-2
--------------

Top, layout flow of commit aac1b8c. Structure, equivalence, crossings,
power, routing and the gate-level bench passed; the run was stopped before
DRC and LVS, since the layout was to change::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer10535/A 0.9266 ns (at most 0.8), u_cfg_core.fit_enable$_DFF_PP1_/D 0.9188 ns (at most 0.8)
  FAIL  slack        46 of 48 items passed
        fail hold/func/fast_1p32V_m40C: -0.081786 ns (at least 0), u_ring.config_high_q[219]$_DFF_PP0_/Q to u_ring.chain_q[218]$_DFF_PP0_/SCD; 161 of 9598 endpoints miss, by 6.197 ns in all

The flow had reported +0.054 ns of hold and no slew miss. The capture clock
of the worst path ran through a clock trunk that sign-off extracted at
794 ohms and the flow at 125: the platform's wire model sets the vias at 2
ohms a cut, where the kit's technology LEF gives 20 (Via1 to Via4), and the
flow's extraction read the model's values. The flow now gives every layer
its LEF resistance before each extraction (733 ohms on that trunk), and
extracts as sign-off does, without the router's own timing shortcut.

sign-off-chan-4
---------------

Partition, layout flow of commit 6837713 (the flow's estimates and
extraction with the LEF's resistances; the partition is the same, byte for
byte, at commit 23f0522), 24 minutes with 8 cores, recorded::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
  SIGNOFF OPEN azeq_chan (not signed off): 27 passed; open: mutants

========================== ===========
figure                     value
========================== ===========
setup slack                +0.135 ns
hold slack                 +0.090 ns
clock latency              1.446 ns
clock skew                 0.409 ns
port skew                  0.223 ns
clock slew                 91 ps
power (workload)           75.3 mW
static IR drop             0.12%
DRC markers                0
cells placed               38,483
utilization (sign-off's)   56.0%
line and branch coverage   98.8%, 98.9%
========================== ===========

The setup slack is 0.15 ns less than the flow's +0.281 ns: the flow's
extraction is nominal, and sign-off's slow corner takes 12% more capacitance.

sign-off-top-3
--------------

Top, layout flow of commit 23f0522 over the partition of sign-off-chan-4,
12 minutes with 10 cores, recorded::

  PASS  slack        48 of 48 items passed
  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew16345/A 0.8215 ns (at most 0.8), hold15589/X 0.8088 ns (at most 0.8)
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 161.55 ps (at most 150), u_ring.config_low_q[3]$_DFF_PP0_/CLK; 1 of 4726 pins over
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  levels       0 of 1 items passed
        fail azeq_chan: build/signoff/azeq_chan/report.json says OPEN [open: listed at the block's level]
  SIGNOFF FAIL azeq_top (not signed off): 27 passed; failed: clocks, electrical; open: levels

========================== ===========
figure                     value
========================== ===========
setup slack                +0.281 ns
hold slack                 +0.046 ns
clock latency              2.623 ns
clock skew                 0.547 ns
port skew                  0.422 ns
clock slew (typical)       162 ps
power (workload)           354.4 mW
static IR drop             0.31%
DRC markers                0
cells placed               42,679
line and branch coverage   99.1%, 98.4%
mutants                    29 of 30, control 20 of 20
========================== ===========

The power includes each partition at the 75.3 mW of its own run. The two data
pins are 1% and 3% over the slew limit at maximum RC: the repair after routing
ran without the margin of the earlier repairs. The clock pin is a ring_clk
leaf; the tree was evened out to 0.32 ns at the slow corner, and sign-off
holds clock pins to 150 ps at the typical corner, about 0.23 ns slow.

sign-off-top-4
--------------

Top, layout flow of commit fd65ee1 over the partition of sign-off-chan-4,
13 minutes with 12 cores, recorded::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer4292/A 0.8071 ns (at most 0.8), u_out1.out_tlast$_DFF_PP0_/SCD 0.8051 ns (at most 0.8)
  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF FAIL azeq_top (not signed off): 28 passed; failed: electrical; open: levels

Setup slack was +0.530 ns, hold +0.070 ns, clock skew 0.519 ns and the
clock slew at the typical corner 102 ps. The three pins passed the flow's
nominal extraction. The routed repair of the top now holds data slew to
0.7 ns (commit 638f41b).

sign-off-top-5
--------------

Top, layout flow of commit 638f41b over the partition of sign-off-chan-4,
10 minutes with 12 cores, recorded. This run and sign-off-chan-4 are the
figures of the README::

  PASS  electrical   19 of 19 items passed
  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  levels       0 of 1 items passed
        fail azeq_chan: build/signoff/azeq_chan/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN azeq_top (not signed off): 29 passed; open: levels

========================== ===========
figure                     value
========================== ===========
setup slack                +0.530 ns
hold slack                 +0.070 ns
clock latency              2.544 ns
clock skew                 0.519 ns
port skew                  0.369 ns
clock slew (typical)       102 ps
power (workload)           354.9 mW
static IR drop             0.31%
DRC markers                0
cells placed               44,553
line and branch coverage   99.1%, 98.4%
mutants                    29 of 30, control 20 of 20
========================== ===========

The only open item is the partition's, which the top's ``levels`` check
carries up. DRC ran the kit's main rules (``extra_rules = false`` at over
10,000 cells); the partition's own runs include the extra rules on its GDS.

sign-off-top-6
--------------

Top, commit 533e663 (the layout of 638f41b, rebuilt byte for byte), 13
minutes with 8 cores, not recorded. It was run to see the checks that the
new limits and the committed hand-off views add before the partition's own
testbench landed::

  PASS  rebuilt      6 of 6 items passed
  OPEN  levels       0 of 1 items passed
  PASS  goals        6 of 6 items passed
  SIGNOFF OPEN azeq_top (not signed off): 31 passed; open: levels

The new goals (die area, fit within one burst) and the six committed views
pass. The only open item was still the partition's mutants.

sign-off-chan-5
---------------

Partition, commit ae0bb31 (the layout of 638f41b, rebuilt byte for byte), the
partition's own testbench in place of the top's, 21 minutes with 10 cores,
recorded::

  PASS  rebuilt      6 of 6 items passed
  PASS  bench        9 of 9 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed, 1240 s
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS azeq_chan: 30 passed; not applicable: frozen, levels, faults, record

========================== ===========
figure                     value
========================== ===========
setup slack                +0.135 ns
hold slack                 +0.090 ns
clock latency              1.446 ns
clock skew                 0.409 ns
port skew                  0.223 ns
clock slew (typical)       91 ps
power (workload)           81.1 mW
static IR drop             0.12%
DRC markers                0
line and branch coverage   98.8%, 98.9%
mutants                    27 of 30, control 20 of 20
========================== ===========

Power is now that of the partition's own workload case (16 back-to-back
lines), where it had been the top's workload seen through ``u_chan0``
(75.3 mW). The three surviving mutants are listed with their reasons in the
cases' README. DRC ran the kit's main and extra rules.

sign-off-top-7
--------------

Top, commit ae0bb31 (the layout of 638f41b), 11 minutes with 10 cores,
recorded, after sign-off-chan-5 on the same GDS::

  PASS  rebuilt      6 of 6 items passed
  PASS  slack        48 of 48 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        6 of 6 items passed
  SIGNOFF PASS azeq_top: 31 passed; not applicable: frozen, faults, record

========================== ===========
figure                     value
========================== ===========
setup slack                +0.530 ns
hold slack                 +0.070 ns
clock latency              2.544 ns
clock skew                 0.519 ns
port skew                  0.369 ns
clock slew (typical)       102 ps
power (workload)           377.9 mW
static IR drop             0.31%
DRC markers                0
line and branch coverage   99.1%, 98.4%
mutants                    29 of 30, control 20 of 20
fit, last tap to new set   10,975 cycles
========================== ===========

Power counts each partition with the 81.1 mW of its own run. DRC ran the
kit's main rules (``extra_rules = false`` at over 10,000 cells).

release-chan-1 and release-top-1
--------------------------------

Both levels, commit ae0bb31, with ``--release`` (the release bars; nothing
may be open), each into a folder of its own, the partition first::

  PASS  record       14 of 14 items passed
  SIGNOFF PASS azeq_chan: 31 passed; not applicable: frozen, levels, faults
  PASS  record       19 of 19 items passed
  SIGNOFF PASS azeq_top: 32 passed; not applicable: frozen, faults

The release adds the ``record`` comparison with ``signoff.csv``, which both
levels pass, and otherwise the same figures as sign-off-chan-5 and
sign-off-top-7. At the top the kit's extra DRC rules were not run, which the
command allows for a release of over 10,000 cells; the partition's DRC ran
them.

checks-2
--------

``make checks CHECK_STAGE=final`` on the layout of ae0bb31 with sign-off's
extraction, then the flat timing check again on commit 68eb3da once it judged
the clock network transition. Scan shift (5 and 26 chains), the four-state
reset check on the RTL and the routed netlists (9,060 cycles, no unknown
output) and the partition channels (30.00 um) pass. Flat timing::

  mode   corner     setup      setup      hold       hold insertion      skew     clock
                  WNS ns     TNS ns    WNS ns     TNS ns    max ns        ns   slew ns
  func   slow      0.135      0.000     0.211      0.000     3.123     0.556     0.521  FAIL
  func   fast      2.194      0.000     0.075      0.000     1.507     0.339     0.376  PASS
  shift  slow     18.681      0.000     0.254      0.000     3.123     0.556     0.521  FAIL
  shift  fast     25.345      0.000     0.075      0.000     1.507     0.339     0.376  PASS

  FAIL 13 clock network pins over 0.4 ns, worst 0.521 ns at clkbuf_leaf_25__00661_/A

Every other figure of the check passes. The fault cases of the checks were
run in the previous session and, for the changed scan trace and flat timing,
again in this one (``scan-shift-fault``, ``floorplan-fault``,
``flat-timing-fault``); they fail as they must.

signoff-clean-1 and signoff-clean-2
-----------------------------------

``make signoff`` on a clean clone with an empty build folder and an empty
HOME, 10 cores for sign-off. On commit cb9002f the partition's run stopped::

  ERROR rebuilt      1 of 2 items passed
        error run: rebuilt.built: there is no file build/azeq_chan/reports/trunks.rpt

The sign-off targets had not asked for the trunk reports, which sign-off now
compares with the committed views. With that fixed (commit 3577511) the clean
build reproduced the layout and the recorded figures, 33 minutes in all::

  PASS  record       14 of 14 items passed
  SIGNOFF PASS azeq_chan: 30 passed; not applicable: lock, frozen, levels, faults
  PASS  record       19 of 19 items passed
  SIGNOFF PASS azeq_top: 31 passed; not applicable: lock, frozen, faults
  flat timing: FAIL

The DEF, the netlists and the partition's views of the clean build equal
those of the working build byte for byte, and the GDS files have the same
geometry (KLayout's layout comparison); their bytes differ in the write time
that the GDS header carries. Of the project's checks that followed, the
clock gate model, scan shift and the reset check passed, and the flat timing
check failed on the clock network transition, as in checks-2, which ended
the run before the partition channel check. The lock check does not apply
outside the working copy.

sign-off-chan-6 and sign-off-top-8
----------------------------------

Whole recorded runs of commit 5b14b71, the layout of release 1.1 (route-4c),
10 cores::

  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  SIGNOFF PASS azeq_chan: 30 passed; not applicable: frozen, levels, faults, record
  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS azeq_top: 31 passed; not applicable: frozen, faults, record

The partition's setup is +0.136 ns (``u_fft.u_twiddle1``) and its hold
+0.082 ns at the fast corner (a scan path into ``u_fft.u_stage3``). The top's
setup is +0.108 ns, from ``u_acc.tap_bin_q[2]`` into ``u_acc.u_bank0``'s
``A_MEN``, and its hold +0.053 ns inside the accumulator. Register clock pins
reach 91 ps in the partition and 85 ps at the top at the typical corner,
against 150 ps. IR drop is 0.13% and 0.31%, and the workload power 81.1 and
379.4 mW. The top's DRC ran the kit's main rules only, as before.

checks-3
--------

``make checks CHECK_STAGE=final`` on the same layout with sign-off's
extraction. Scan shift (5 and 26 chains), the reset check on the RTL and the
routed netlists and the partition channels (30.00 um) pass, and flat timing
passes with every clock network pin within 0.4 ns::

  mode   corner     setup      setup      hold       hold insertion      skew     clock
                  WNS ns     TNS ns    WNS ns     TNS ns    max ns        ns   slew ns
  func   slow      0.108      0.000     0.179      0.000     2.849     0.542     0.393  PASS
  func   fast      2.198      0.000     0.053      0.000     1.346     0.318     0.305  PASS
  shift  slow     20.652      0.000     0.232      0.000     2.849     0.542     0.393  PASS
  shift  fast     26.121      0.000     0.053      0.000     1.346     0.318     0.305  PASS

  core_clk azeq_chan 0.393 ns  u_chan1/clkbuf_leaf_0_core_clk_root8304/A
  core_clk azeq_top  0.284 ns  clkbuf_4_7__f__00655_/A
  ring_clk azeq_top  0.155 ns  clkbuf_leaf_5_ring_clk_root13085/A

The partition's worst pin keeps 0.007 ns of the 0.02 ns aimed at (route-4
record).

sign-off-chan-7, sign-off-top-9 and checks-4
--------------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` on commit fb14845,
whose layout is that of 5b14b71 byte for byte (the GDS apart from its write
time), in 31 minutes::

  SIGNOFF PASS azeq_chan: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS azeq_top: 31 passed; not applicable: frozen, faults, record
  scan shift azeq_chan: PASS
  scan shift azeq_top: PASS
  reset x check: 9060 cycles checked, 0 faults
  flat timing: PASS
  partition channels: PASS

The recorded figures and the flat check's figures equal those of
sign-off-chan-6, sign-off-top-8 and checks-3. The flat check's fault case
(``flat-timing-fault``) was run again on this layout and fails as it must
(``u_chan0``'s earliest register at 2.431 ns, 4.421 ns with the late clock).

release-chan-2 and release-top-2
--------------------------------

Both levels with ``--release`` on commit 1f3f598, the release 1.1 commit,
with the layout unchanged from fb14845, in 18 minutes::

  PASS  record       14 of 14 items passed
  SIGNOFF PASS azeq_chan: 31 passed; not applicable: frozen, levels, faults
  PASS  record       19 of 19 items passed
  SIGNOFF PASS azeq_top: 32 passed; not applicable: frozen, faults

As in release 1.0, the top's DRC ran the kit's main rules only.

signoff-clean-3
---------------

``make signoff SIGNOFF_CORES=10`` on a clean clone of 1f3f598 with an empty
build folder and an empty HOME, 42 minutes in all::

  PASS  record       14 of 14 items passed
  SIGNOFF PASS azeq_chan: 30 passed; not applicable: lock, frozen, levels, faults
  PASS  record       19 of 19 items passed
  SIGNOFF PASS azeq_top: 31 passed; not applicable: lock, frozen, faults
  flat timing: PASS
  partition channels: PASS

Scan shift and the reset check passed as well, and the flat check gave the
figures of checks-3. The DEF, final netlists, Liberty views and standalone
constraints of both levels equal those of the working build byte for byte,
and both GDS files have the same geometry (KLayout's layout comparison).

ci-dry-run-1 and ci-dry-run-2
-----------------------------

``.ci/run`` on a clean clone of fb14845 with an empty HOME, as CI runs it:
``14 passed, 0 failed`` in 13 minutes 14 seconds. The same on 276bb0f
(ci-dry-run-2), after the release runs' records: 14 passed in 13 minutes
48 seconds.

sign-off-chan-8a and sign-off-top-10a
-------------------------------------

Both levels with ``--record`` on commit 72b55f7, the first layout of release
1.2 (route-5b). The partition passed, at 536,948 um² of standard cells::

  PASS  goals        2 of 2 items passed
  SIGNOFF PASS azeq_chan: 30 passed; not applicable: frozen, levels, faults, record

The top failed DRC at the pin edge of a flipped bank, where the router's check
saw nothing (route-5 record), and passed everything else, its goals
included::

  FAIL  drc          3 of 4 items passed
        fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2853.27, 1119.12) in azeq_top, (2994.07, 1119.14) in azeq_top, (3356.31, 1119.12) in azeq_top
  SIGNOFF FAIL azeq_top (not signed off): 30 passed; failed: drc; not applicable: frozen, faults, record

The figures that this run recorded were taken back, and the next runs
recorded them afresh.

sign-off-chan-8, sign-off-top-10 and checks-5
---------------------------------------------

``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` on commit 1299e7e,
the layout of feea6eb with its hand-off views (route-5d), in 26 minutes::

  PASS  goals        2 of 2 items passed
  SIGNOFF PASS azeq_chan: 30 passed; not applicable: frozen, levels, faults, record
  PASS  goals        6 of 6 items passed
  SIGNOFF PASS azeq_top: 31 passed; not applicable: frozen, faults, record
  flat timing: PASS
  partition channels: PASS

============================== ============= ============= =============
figure                         ``azeq_chan`` ``azeq_top``  release 1.1
============================== ============= ============= =============
standard-cell area (um²)       536,948       580,534       604,914, 658,620
setup, slow (ns)               +0.185        +0.161        +0.136, +0.108
hold, fast (ns)                +0.039        +0.062        +0.082, +0.053
data transition, slow (ns)     0.659         0.694         0.630, 0.709
static IR drop                 0.10%         0.39%         0.13%, 0.31%
workload power, typical (mW)   75.4          351.0         81.1, 379.4
mutants, all and control       27/30, 20/20  29/30, 20/20  same
============================== ============= ============= =============

The flat check on sign-off's extraction (checks-5)::

  func   slow      0.009      0.000     0.203      0.000     2.905     0.415     0.335  PASS
  func   fast      2.007      0.000     0.040      0.000     1.394     0.299     0.235  PASS
    core_clk azeq_chan 0.264 ns  u_chan1/clkbuf_leaf_5_core_clk_root7023/A
    core_clk azeq_top  0.335 ns  clkbuf_4_3__f__00661_/A
    ring_clk azeq_top  0.173 ns  clkbuf_0__00666_/A

Scan shift through the 5 and 26 chains and the reset check passed. The flat
setup path is the output port ``out2_tdata[31]``, counted from the flat mean
clock arrival, which the top's own sign-off reads at +0.342 ns.

ci-dry-run-3
------------

``.ci/run`` on a clean clone of 9548c04 with an empty HOME, as CI runs it:
``14 passed, 0 failed`` in 11 minutes 46 seconds. The commits after it change
documents, run records and, in d386d6a, two lines of the SRAM tie script
that leave the placed partition byte for byte the same.

release-chan-3, release-top-3 and signoff-clean-4
-------------------------------------------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release`` and then ``make
handoff`` on a clean clone of ef5d3bf beside the project, with an empty build
folder and an empty HOME, 23 minutes for the sign-off and the checks::

  PASS  record       14 of 14 items passed
  SIGNOFF PASS azeq_chan: 31 passed; not applicable: frozen, levels, faults
  PASS  record       19 of 19 items passed
  SIGNOFF PASS azeq_top: 32 passed; not applicable: frozen, faults
  flat timing: PASS
  partition channels: PASS

The lock comparison ran and passed at both levels. Scan shift through both
levels' chains and the reset check passed, and the flat check gave the
figures of checks-5. The final DEF, final netlists, LEFs, Liberty views and
standalone constraints of both levels equal those of the working build
(route-5d) byte for byte. The manifest that ``make handoff`` wrote there is
the one committed in 931dcb0, the release commit, which adds it and
documents to ef5d3bf. As in the earlier releases, the top's DRC in a release
run takes the kit's main rules only.

ci-dry-run-4
------------

``.ci/run`` on a clean clone of 82af73c with an empty HOME: ``14 passed, 0
failed`` in 11 minutes 37 seconds. The commits after it change only run
records.

Release 1.3
-----------

sign-off-chan-8a, on 05fa432 with the partition's first stagger::

  FAIL  goals        2 of 3 items passed
        fail cell_area_um2: 5.4646e+05 (at most 5.4442e+05)
  SIGNOFF FAIL azeq_chan (not signed off): 29 passed; failed: goals

sign-off-chan-9 (6e99bc4), sign-off-top-11 and sign-off-eco-1 (3748501),
recorded with ``--record``, and release-chan-4, release-top-4 and
release-eco-1 with ``--release`` on 269f8ab and the same build::

  SIGNOFF PASS azeq_chan: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS azeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS azeq_top_eco: 32 passed; not applicable: faults, record
  figures (azeq_top_eco): cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=357
  SIGNOFF PASS azeq_chan: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS azeq_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS azeq_top_eco: 33 passed; not applicable: faults

The first run of the top and the change, beside the partition at 81b9e9b,
stopped at LVS (the partition's own sign-off had not finished) and failed
crossings at the spare flop beside the reset synchronizer; the run record of
release 1.3 gives the cause. The own checks afterwards (checks-6,
checks-eco-1) passed scan shift, the reset check and the partition channels,
and failed flat setup at ``out1_tdata[17]``::

  func   slow     -0.076     -0.076     0.157      0.000     2.870     0.558     0.356  FAIL
  func   slow     -0.051     -0.051     0.157      0.000     2.871     0.559     0.356  FAIL

ci-dry-run-5
------------

``.ci/run`` on a clean clone of 269f8ab with an empty HOME: ``14 passed, 0
failed`` in 13 minutes 57 seconds, beside other runs.

Release 1.3 finished
--------------------

sign-off-chan-10a (a05b5f9) passed, and sign-off-top-12a on the same commit,
the first build of the new base (base-2), failed the clock check at the
typical corner::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 172.2 ps (at most 150), u_acc.term_bin_q[6]$_DFF_PP0_/CLK; 2 of 3957 pins over
  SIGNOFF FAIL azeq_top (not signed off): 29 passed; failed: clocks

Its hold read +0.019 ns at ``u_acc.u_bank1.u_macro/B_ADDR[6]``. Commit f241939
holds the top's register clock pins lower after routing and raises its routed
hold margin; the partition is unchanged (run record Release 1.3 finished).

sign-off-chan-10, sign-off-top-12 and sign-off-eco-2, whole runs recorded
with ``--record`` on commit cfd0c51 (build base-3), 8 cores each, beside the
extra-rule DRC runs::

  SIGNOFF PASS azeq_chan: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS azeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS azeq_top_eco: 32 passed; not applicable: faults, record
  figures (azeq_chan): cell_area_um2=5.4312e+05 power_mw=75.793 setup_slack_ns=0.21515 hold_slack_ns=0.049886
  figures (azeq_top): cell_area_um2=5.7501e+05 power_mw=352.04 setup_slack_ns=0.1282 hold_slack_ns=0.043074
  figures (azeq_top_eco): cell_area_um2=5.7501e+05 setup_slack_ns=0.1282 hold_slack_ns=0.043026
  frozen (azeq_top_eco): cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=179

Items read from the reports: register clock pins at the typical corner 91.7 ps
(partition), 112.2 ps (top) and 113.2 ps (changed top), against 150; worst
data transition 0.620 ns (partition) and 0.632 ns (both tops) at the slow
corner; static drop 0.101% (partition, VDD) and 0.230% (top, VDD); core_clk
port registers' mean arrival at the top 2.263 ns slow; the worst top hold is
the bank1 address from ``u_acc.write_bin_q[1]``, +0.043 ns at the fast
corner. The changed top's rtl check proves 3,710 of 3,914 registers' next
states and the rest over random cycles.

The project's own checks after them (checks-7 on the base, checks-eco-2 on
the changed top, on sign-off's extraction) all passed: the clock gate model,
scan shift of both levels, the reset check on RTL and netlists, flat timing
and the partition channels::

  func   slow      0.128      0.000     0.157      0.000     2.781     0.486     0.274  PASS
  func   fast      2.399      0.000     0.043      0.000     1.307     0.272     0.198  PASS
  func   slow      0.128      0.000     0.157      0.000     2.783     0.489     0.274  PASS
  func   fast      2.414      0.000     0.043      0.000     1.308     0.273     0.199  PASS

Output ports flat: setup +1.083 ns (base) and +1.082 ns (changed top) at
``out0_tuser[6]``, slow; hold of the output streams +0.211 and +0.226 ns at
``out3_tdata[19]``, and of ``ring_so`` +0.176 and +0.185 ns, fast.

drc-extra-base-1 on base-3's top GDS, ``make drc-extra-base``, 16 minutes::

  PASS  drc          3 of 3 items passed
  deck: ran 862 KLayout rules; drc_violations=0

eco-bench-2: ``make eco-bench-netlists`` on the changed top of base-3, every top
case and ``realign`` on the synthesized and on the routed netlists of the
changed top with the partition's: ``13 passed, 0 failed`` on each.

correlation-1: ``make correlation`` on the recorded runs above; the table and
the margins it sets are in the checks document, Correlation with sign-off.

ci-dry-run-6
------------

``.ci/run`` on a clean clone of cfd0c51 with an empty HOME: ``14 passed, 0
failed`` in 14 minutes 59 seconds, beside other runs. The commits after it
change documents, run records, pictures and one dependency of the DRC target.

signoff-clean-5, release-chan-5, release-top-5 and release-eco-3
----------------------------------------------------------------

``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--release`` and then ``make
handoff`` on a clean clone of c00297e beside the project, with an empty build
folder and an empty HOME, 41 minutes for the builds, the sign-off and the
checks::

  PASS  record       14 of 14 items passed
  SIGNOFF PASS azeq_chan: 31 passed; not applicable: frozen, levels, faults
  PASS  record       19 of 19 items passed
  SIGNOFF PASS azeq_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       19 of 19 items passed
  SIGNOFF PASS azeq_top_eco: 33 passed; not applicable: faults
  flat timing: PASS
  partition channels: PASS

The lock comparison passed in all three. Scan shift, the clock gate model and
the reset check passed on the base and on the changed top. The synthesized
netlists, final DEF, final netlists and GDS of both levels and of the changed
top equal those of the working build byte for byte (repeat-3, ``python3
scripts/compare_builds.py build CLONE/build``, 12 of 12 files). The manifest
that ``make handoff`` wrote there names commit c00297e with both verdicts from
release reports, and is the one committed with the release; its text views
equal the committed ones. In a release run the partition's DRC takes the
kit's main rules only (the partition's extra rules ran in sign-off-chan-10).

drc-extra-eco-1 on the changed top's GDS of base-3, ``make eco-drc-extra``,
started after the change was routed and before sign-off-eco-2, 98 minutes
beside the recorded runs and the clean clone::

  PASS  drc          3 of 3 items passed
  deck: ran 862 KLayout rules; drc_violations=0

ci-dry-run-7
------------

``.ci/run`` on a clean clone of b8fe239 with an empty HOME: ``14 passed, 0
failed``. The commits after it change documents, run records and tool notes
alone.
