Reset loads
===========

Release 1.4.1 took the reset off the two held words that cross between
ring_clk and core_clk, and its check held part of each word around the
receiving edge. Two faults of the same kind remained, at the sending side,
and the change brought a third:

* A core reset that reached part of the snapshot's sources (sticky bits, fit
  counts, parameter sets 0 and 1) before a refresh edge and the rest after it
  loaded a mixed snapshot, and the status toggle, which the reset also
  cleared, ended changed, so the ring copied that word.
* A ring reset that met the load of an update in the same way sent the new
  manual sets with every low field at 0, and the core kept them through the
  ring reset.
* ``status_clear_q`` had lost its reset, so a ring reset that returned the
  publish toggle to 0 after the core had taken a status_clear made the core
  take the word again and clear the sticky bits a second time, and an error
  between the two clears was lost.

Cause and fix
-------------

Each held word was loaded inside its domain from registers that its domain's
reset clears, through an enable formed from registers that the same reset
clears, and the same edge toggled the flag that announces it. A reset that
meets that edge reaches the two groups in either order within the tree's
spread, and a flag cleared by the sender's reset is itself an announcement.

The mend (commit 1522e92) does two things in both directions:

* Each handshake is cleared by the reset of the side that receives its data.
  The ring's publish flag and its synchronizer of the configuration
  acknowledge take the core reset, through a new synchronizer on ring_clk
  (``u_core_reset_ring_sync``); the core's status flag and its synchronizer
  of the status acknowledge take the ring reset, through a new synchronizer on
  core_clk (``u_ring_reset_core_sync``). A sender's own reset never changes
  its flag, so a word sent before the reset is taken whole, and a ring reset
  can no longer resend a status_clear.
* A sender toggles its flag one cycle after the load, from a register
  (``announce_q``) that its own reset clears, and a transfer counts as in
  flight from the load on. A reset that meets the load clears that register
  within the spread, long before the next edge, so the word it loaded is never
  sent. A reset that meets the toggling edge leaves the toggle done or not,
  and the word is whole either way, since it was loaded a cycle before.

The settle counters, which waited for a synchronizer sampled after the
sender's reset, and the core's adoption of the publish flag after its reset
are gone. A core reset now withdraws a configuration transfer in flight, and
the core's request brings the configuration register again, without
status_clear, whose clear the reset has done. A ring reset withdraws a status
transfer in flight.

Checks
------

``make reset-load`` (``checks/reset_load_tb.sv``, written from the
specification and the interface, not from the RTL) forces the early
registers to their reset values 1 ns before the loading edge and lets the
real reset reach the rest 1 ns after it, for both directions of each toggle,
and sweeps a ring reset from 1 to 23 core cycles after the core takes a
status_clear, with a bad line 2 or 6 cycles after the take. On the RTL of
1522e92:

::

  reset load check: 4 of 4 windows met their edge, 94 of 94 status clear runs met their timing
  reset load check: 0 mixed status words, 0 mixed configurations, 0 lost line_error reads, 0 wrong status_clear pulse counts
  reset load check: 319513 checks, 0 faults

On release 1.4.1's four files (``make reset-load-fault``):

::

  reset load check: 1 mixed status words, 2 mixed configurations, 34 lost line_error reads, 37 wrong status_clear pulse counts
  reset load check: 319520 checks, 74 faults

Release 1.4.1 fails case 1 only in the direction in which the toggle goes to
0: in the other, its toggle lasted 1 ns before the reset cleared it, and the
ring missed it. It fails case 3 only when the publish toggle went to 1. The
release 1.4 patch of ``make reset-crossing-fault`` was made again for the
four changed files; that check still fails on release 1.4 (2 mixed status
words, 3 mixed configurations) and passes on the RTL. Its bench had run
core_clk at 6 ns, because a ``time`` parameter rounded 7.142 ns to 7; it now
runs at 7.142 ns.

Bench and mutants
-----------------

Sign-off's mutants check of the top on the new RTL (mutants-rl-1) caught 26
of 30 and 20 of 20, above its limits (85% and 70%), with four survivors:

::

  survivor 19 (all): rtl/azeq_coef.sv:116: u_chan3.u_coef.negative_real is never reset
  survivor 22 (all): rtl/azeq_cfg_core.sv:76: u_cfg_core.tap_shift[2] stuck at 0
  survivor 25 (all): rtl/azeq_sync.sv:10: u_sts_core.u_ack_sync.q is never reset
  survivor 29 (all): rtl/azeq_sts_core.sv:70: u_sts_core.publish_q inverted in 'publish_q ^ announce_q'

Survivor 19 is release 1.4's. The bench gained two steps (commit a80f20f):

* ``fullscale`` ends with a 64-line burst of six loud tones fitted at tap
  shift 5, so bit 2 of tap_shift decides the taps' saturation and the fitted
  sets. Mutant 22, made by hand, fails it (``prm_gain_1 expected 4b63 seen
  4a6e``).
* ``resets`` ends with a 400-cycle core reset with a capture in its middle,
  which must read the snapshot from before the reset. Mutant 29, made by
  hand, fails it (``fit_count expected 1 seen 0``).

The reference model had cleared the status 20 cycles into a core reset,
against the specification's Resets; it now clears it at the release, and a
capture that meets a reset may read a snapshot from before it. With only
that change every case's files were unchanged. The bench can hold twelve
runs, so the steps were added to existing cases; the other ten top cases and
the seven partition cases are unchanged byte for byte.

Mutant 25 is taken as equivalent at the ports. It differs from the design
only in the first core_clk cycle of a ring reset, when it can hold off one
snapshot load. The ring leaves its reset at least one ring_clk cycle after the
core's side does, so both versions present the same flag to the ring's
synchronizer, and the first snapshot after the ring reset can differ only in
a status change that falls on that one core cycle. No document fixes that
cycle. The bench does not check the protocol at the crossing signals: the
sign-off command rejects a bench that reaches inside the design, and a
zero-delay simulation always copies a whole word.

Layout
------

Every layout is the whole flow of both levels on 4 threads. The partition's
GDS is release 1.4's (SHA-256 24203ef4...) in every run below. Setup and hold
are the flow's final report on the router's extraction unless a sign-off run
is named.

============ ============================================= ========== ========== =================================
run          change                                        setup (ns) hold (ns)  result
============ ============================================= ========== ========== =================================
trial-rl-1   the RTL of 1522e92 on the flow of release     n/a        n/a        spares stage stopped
             1.4.1, the new ring_clk synchronizer gathered
             with the ring
route-rl-2   gathering toward the cells below the lowest   +0.247     +0.047     probe-rl-2: 582,550 um², +0.248 /
             bank, spare resets at any distance (1be5a37)                        +0.047 ns; recorded runs below
route-rl-3   gathering toward the larger side (9a2b950)    +0.247     +0.047     top GDS unchanged, 246d5356...
route-rl-4   metal-only change routed with bridges alone   +0.247     +0.047     base unchanged; changed top:
             (a52fe12)                                                           sign-off-eco-8 FAIL (antenna)
route-rl-5   antenna breakers among the moved neighbours   +0.247     +0.047     base unchanged; changed top
             routed again (a12f409)                                              sign-off-eco-9 PASS
route-rl-6   the ring's registered idle bit (RR-18,        +0.146     +0.051     trunk report failed: a 2.3 um
             238df17)                                                            trunk at 73.0% on Metal4
route-rl-7   a buffer behind a clock gate stands 40 um     +0.110     +0.056     sign-off-top-20: cell area
             off it (9bc8496)                                                    594,510 um², goal missed
trial-rl-8   each clock gate at its registers' centroid    +0.373     -0.019     probe: 575,800 um², +0.374 /
             (working tree of 9bc8496)                                           +0.058 ns
route-rl-8   the same (25fcf9b)                            +0.373     -0.019     sign-off-top-21 PASS; changed
                                                                                 top failed transition
route-rl-9   the change's verdict through an inverter      +0.373     -0.019     changed top: sign-off-eco-12
             pair (69ff68b)
============ ============================================= ========== ========== =================================

In trial-rl-1 global placement put all 923 cells of the ring group north of
the bank stack, beside ``u_cfg_core`` and ``u_sts_core``, which it also put
there. The gathering step took the middle height of the whole group as its
target, so it moved all 923 cells to one height, 1,868 um, its own::

  gathered: 923 of 923 cells moved below 604.9 um to 1868.1 um

The spares stage then stopped::

  spares: spare_17_sdfrbpq_1 would take net3472, the raw reset of synchronizer
    u_core_reset_sync.stage1$_DFF_PN0_, and no other reset is within 150.0 um

The lattice site at the column's west edge beside the core reset synchronizer
had no other register on core_clk within 150 um; the nearest was 193.9 um
away. A spare flop joins the reset net of a register near it, and that net is
buffered later by the reset tree, so the distance only costs wire; the stage
now takes the nearest register that is not a synchronizer's at any distance.
The gathering step now leaves the ring where most of it lies and moves only
the cells on the other side of the lowest bank's halo; here none lay south,
so nothing moved, and route-rl-3 gave the same top GDS as route-rl-2.

With the ring beside its readers the top's wire fell from 3.42 m to 2.86 m
(sign-off-top-18 against sign-off-top-19), its clock trunks from 517 to 304,
and its cell area from 589,890 to 582,551 um². The ring's ports and ring_clk
now run from the column's south edge to the ring, on the ring port budgets
(20 ns of the 50 ns period). Cells by cause on the routed netlist
(``scripts/cell_causes.py``, 583,896 um² in all): hold repair 8,782 um² in
730 cells, setup repair 52,608 um², clock tree 14,972 um².

The first sign-off of the changed top on this base (sign-off-eco-7, commit
51b8dd7) failed its frozen check, and was stopped::

  FAIL  frozen       2 of 3 items passed, 199 s
          fail base_layers: 3 changes: FILLER_310_5795 (sg13g2_fill_4 gone from 2784.0 1175.58 R0),
          ANTENNA_11 (sg13g2_antennanp new at 2784.48 1175.58 R0), FILLER_ANT_1 (sg13g2_fill_1 new ...)

The router's own antenna cure had put a diode on a net beside the change,
where release 1.4.1's base had needed none. The metal-only change now routes
with the router's bridges alone, which add no cell. With those alone the next
run (sign-off-eco-8, commit 9b71379) failed the antenna check on the same
net::

  FAIL  antenna      0 of 1 items passed, 62 s
          fail nets: 1 nets break an antenna rule: net10093 on Metal5 at hold15550/A
          (ratio 404.52, at most 200.00)

``net10093`` is not one of the change's 96 nets: the router had moved it as a
neighbour, to a long Metal5 run into a hold cell's input, and its bridges had
not cured it. The router's own antenna check, run on the routed database,
finds the same net. The stage now runs that check after routing and routes
each net that breaks a rule again from its global route, up to three rounds;
``net10093`` passed in the second round, with one bridge::

  metal ECO: round 1 routes again 1 nets that break an antenna rule: net10093
  metal ECO: round 2 routes again 1 nets that break an antenna rule: net10093
  [INFO ANT-0002] Found 0 net violations.
  metal ECO: 38 gates on spares, 17 pins moved, 97 nets routed again

A review of the plan (design review, RR-18) then showed that a core reset
could meet a load of the configuration register inside an edge's setup
window, and the ring's transfer decisions now read a registered idle bit
(commit 238df17). The layout of that RTL (route-rl-6) went elsewhere: its
trunk report failed one 2.3 um trunk from the accumulator's capture gate to
the buffer that the routed clock repair had put beside it, at 73.0% on
Metal4 and above, since the pin stubs below Metal4 outweigh so short a net.
That buffer now stands the least trunk length (40 um) off the gate
(route-rl-7), and the trunks passed, but sign-off failed the area goal::

  FAIL  goals   cell_area_um2: 5.9451e+05 (at most 5.9276e+05)

The cause was the capture gate itself. Global placement had put it 642 um
north of its 153 registers, beside the logic of its enable, so its whole
subtree started far off. The routed clock repair slowed that subtree in
three rounds (worst clock pin 0.415, 0.437, 0.502 ns), its registers arrived
last (3.187 ns against a mean of 2.822 ns), and the lift step raised 369 and
then 100 of the top's 443 leaf drivers to meet them::

  lift 0: latest register 3.187 ns, 369 of 443 leaf drivers more than 0.450 ns ahead

The lifts cost 469 buffers and 469 new trunks, and the hold repair
against the spread that remained kept 1,379 hold cells (16,360 um², against
8,782 um² in route-rl-2). The first layout's gate stood as far off, but the
routed repair gave it one buffer and no leaf was lifted there. The changed top of
route-rl-7 also failed sign-off's transition limit on four pins of spare
cells that the change uses (sign-off-eco-10: worst ``spare_02_buf_2/A``
0.850 ns against 0.8).

Global placement had put 20 of the top's 21 clock gates beside the logic of
their enables, up to 688 um from their registers. Each now goes to the
centroid of the registers that it clocks after global placement, and its
enable, a path of a full cycle, runs the distance instead (commit 25fcf9b).
A trial build of that change in a folder of its own (trial-rl-8) lifted no
leaf, kept 473 hold cells before the recovery against 1,775, and sign-off's
probe (placement, antenna, parasitics, slack, electrical, clocks) read
575,800 um², setup +0.374 ns and hold +0.058 ns. Its flow report read
-0.019 ns of hold from ``in2_tlast`` into ``u_chan2`` on the router's
extraction, where sign-off's extraction reads the hold met.

On both new bases the changed top then failed sign-off's transition limit on
the net of channel 2's line-62 verdict (sign-off-eco-10 on 7f771f1 and
sign-off-eco-11 on ec79325, stopped)::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_45_nor2_1/A 0.808 ns (at most 0.8),
    spare_02_o21ai_1/Y 0.8079 ns (at most 0.8)

The group of spares beside channel 2's pins has no free NOR2, so the change
takes ``spare_45_nor2_1``, about 300 um north, and the weak O21AI that forms
the verdict drove that wire. The verdict now reaches it through the group's
XNOR2, as an inverter, and INV2 (``eco/realign.eco``, commit 69ff68b); a
sign-off probe of the changed top then passed electrical, antenna and slack.

Recorded runs
-------------

The runs were recorded with ``--record`` (``runs/signoff.csv``). The
partition's run is on 1be5a37; its GDS has not changed since. The first
layout's tops passed as well (sign-off-top-19 on 7c0712e, sign-off-eco-9 on
a12f409, own checks checks-12 and checks-eco-9), before the registered idle
bit changed the RTL. The runs of the final layouts:

================ ======= ============ ================ ========== ========== ============
run              commit  verdict      setup / hold     power (mW) area (um²) wire (m)
================ ======= ============ ================ ========== ========== ============
sign-off-chan-15 1be5a37 SIGNOFF PASS +0.177 / +0.039  65.26      528,244    1.62
sign-off-top-21  c8d7287 SIGNOFF PASS +0.374 / +0.058  309.81     575,800    2.95
sign-off-eco-12  69ff68b SIGNOFF PASS +0.373 / +0.058  309.82     575,800    2.96
================ ======= ============ ================ ========== ========== ============

The top's IR drop is 0.21% (VDD), its data transition at most 0.630 ns, its
clock trunks 257 with at least 96.7% of each on Metal4 and above, and its
mutants 28 of 30 and 20 of 20 (survivors 19 and 25 above). The changed top's frozen check reads 0 cells
added, removed, resized or moved and 168 nets rerouted (96 in release 1.4.1):
the change's 98 nets and the neighbours that the router moved; its worst data
transition is 0.701 ns, at ``spare_02_buf_2/A``.

The project's own checks passed on the base (checks-14) and on the changed
top (checks-eco-12), on the flow's own copy of sign-off's extraction:

::

  mode   corner     setup      setup      hold       hold insertion      skew     clock
  func   slow      0.176      0.000     0.158      0.000     3.082     0.532     0.309  PASS
  func   fast      2.437      0.000     0.039      0.000     1.452     0.347     0.219  PASS
  flat timing: PASS

Flat, the output ports keep +0.906 ns of setup at the slow corner and
+0.106 ns of hold at the fast one (``ring_so`` +0.564 ns); the changed top
+1.056 and +0.106 ns (``ring_so`` +0.566 ns). Scan
shift through all 26 chains, the four-state reset check on the RTL and both
netlists, the reset crossing and reset load checks and the partition
channels passed on both.

Release runs
------------

Release 1.4.2 is commit 8b189a9. A clean clone of it, with an empty build
folder and HOME, ran ``make signoff SIGNOFF_ARGS=--release`` (signoff-clean-10,
2,178 s)::

  SIGNOFF PASS azeq_chan: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS azeq_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS azeq_top_eco: 33 passed; not applicable: faults

The project's own checks passed there on both tops, ``make handoff`` wrote
the manifest committed under ``handoff/``, and ``make repeat-check`` found
its 12 compared files equal to the working build's (repeat-8). The CI dry run
of the same commit with an empty HOME passed 22 of 22 steps in 1,299 s
(ci-dry-run-17). Earlier, a clean clone and a CI dry run of a8127c2 were
stopped when the review's fault RR-18 changed the RTL.

Not run
-------

* The power at the corners, the correlation with the router's extraction and
  the changed paths' timing were not run on the new tops. The kit's extra DRC
  rules ran after the release commit on its layouts: 862 rules, 0 markers on
  the base top (drc-extra-base-4, 937 s on 6 threads) and on the changed top
  (drc-extra-eco-4).
* The reset checks run on the RTL alone, with one split of each word's
  sources (the data early and the control late) and one clock phase for each
  delay of the status_clear sweep. They do not cover a reset that meets the
  edge at which a flag toggles, the other domain's synchronizer of the same
  reset reaching its registers at another time, or a core reset after a
  status_clear.
* The bench checks no protocol at the crossing signals, since sign-off
  rejects a bench that reaches inside the design; mutant 25 survives and is
  taken as equivalent at the ports.
* Release 1.4.1's reset crossing check had run core_clk at 6 ns; its
  figures in release 1.4.1's records (1,124 checks) are from that clock.
