# Rosefinch-AZEQ

Rosefinch-AZEQ is the four-channel azimuth equalizer of an HRWS SAR receiver.
Each receive channel runs through a 256-point pipelined FFT into Doppler and is
multiplied by a correction, a complex gain times a phase ramp linear in
Doppler. The top accumulates the cross-spectra of channels 1 to 3 against
channel 0 over 64-line bursts, fits gain, phase and phase slope on alternate
bursts, and hands the smoothed corrections back. It is built on IHP SG13G2 for
long-life use (slow corner, 125 C, end-of-life derate) at 140 MHz, as four
copies of the hardened partition `azeq_chan` under the top `azeq_top`, with 13
two-port 256x32 SRAMs.

![Routed top](runs/pictures/azeq_top_final.png)

## Status

Release 1.3 is the head of main that carries this status. Its layouts are those of commit 6e99bc4, and later commits change documents and records alone. Its base layers are: the
frozen RTL of commit 646041b built again at both levels with spare cells in
every level's standard-cell area (about 1%, `flow/spares.tcl`). The base GDS
SHA-256 is 3ef69efd87fd6480... for `azeq_chan` and 0f3c5f4f8be79fb6... for `azeq_top`, and the changed top's GDS is 84474c73e6355bfc... (full digests in `runs/spares-eco.rst`). On that
base, the burst realignment of the specification's Line count reload is made
at the top as a change of metal and vias alone (`eco/`, `make eco-route`):
38 spare gates rewired, no cell added, removed, moved or resized, fill
included. The partition is the base's. The sign-off command gives
**SIGNOFF PASS** for all three configurations, the base partition
(`signoff/azeq_chan.toml`), the base top (`signoff/azeq_top.toml`) and the
changed top with its frozen table against the base
(`signoff/azeq_top_eco.toml`), on whole recorded runs: the partition on commit 6e99bc4
(sign-off-chan-9), the base and the changed top on commit 3748501, which adds
only tool notes to it (sign-off-top-11, sign-off-eco-1). With `--release`, all three pass on commit 269f8ab, which adds documents alone, with the same build (release-chan-4, release-top-4, release-eco-1). A rebuild of all three from a clean clone was not run for this release. The project's own checks pass on the base and on the changed top except
one: **flat setup misses by 0.076 ns on the base and 0.051 ns on the changed
top** at the slow corner on sign-off's extraction, at the output port
`out1_tdata[17]` (checks-6, checks-eco-1). The cause is read in the checks
document, Flat margin of the output ports; it is an open item. The runs are recorded in `runs/signoff.rst` and
`runs/spares-eco.rst`.

What changed from release 1.2, and why (see
[doc/release-notes.rst](doc/release-notes.rst)):

* A production block keeps spare cells in its base layers, so that a fix
  found late costs only metal. Groups of an inverter, buffers, NAND2, NOR2,
  AND-OR-invert, OR-AND-invert, XOR, XNOR, MUX2 and a resettable scan flop
  cover each level so that no register is more than 150 um from one, with
  groups that add a strong buffer beside each partition's line count pins.
  Spare flops are clocked by the clock tree's leaves and sit in the scan
  chains.
* A false TLAST after line 32 on channel 1, 2 or 3 cost the next burst as
  well (review table, SR-1). The top now reloads the line counts a second
  time, with 62, when channel 0 reaches line 62 and another channel
  disagrees, so only damage in lines 62 and 63 still costs the next burst.
  The change is a patch of the top's RTL (`eco/rtl.patch`) with its model
  patch and a new case (`realign`), applied by make to a copy.

Release 1.2 is commit 931dcb0, on the layout of commit feea6eb, with its
hand-off manifest. Its figures stand beside 1.3's below and in the release
notes. `git checkout 931dcb0` followed by `make route` rebuilds its layout
(reproduced byte for byte in signoff-clean-4), and `make signoff` there
judges it against the limits that the commit holds. That was not run again
for this release; the lock comparison there would now meet the newer locked
limits, which pin the outline.

Release 1.1 is commit 1f3f598, on the layout of commit 5b14b71. Its figures
stand in the release notes. `git checkout 1f3f598` followed by `make route`
rebuilds its layout (reproduced byte for byte in signoff-clean-3), and
`make signoff` there judges it against the limits of release 1.1 that the
commit holds. That was not run again for this release, and its lock
comparison would now meet the newer locked limits.

RTL freeze of release 1.2 is declared at commit 646041b, and release 1.3's
base is built from that RTL unchanged. A later RTL change is a patch in `eco/`
with its reason from a report, a review or a failing test, named in its commit
and in `runs/`, and a metal-only change where the spares allow it.

## Targets

Figures come from the sign-off runs of release 1.3 (sign-off-chan-9 on the base
partition, sign-off-top-11 on the base top, sign-off-eco-1 on the changed top)
and from the project's own checks on sign-off's extraction (checks-6 on the
base, checks-eco-1 on the changed top). Release 1.2's are from its runs
(sign-off-chan-8, sign-off-top-10, checks-5).

| target | required | release 1.2 | release 1.3 (base; changed top) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS at both levels, also with `--release` | PASS: partition, base top, changed top with its frozen table , also with `--release` (release-chan-4, release-top-4, release-eco-1) |
| standard-cell area (`cell_area_um2`) | ≤ 544,422 um² partition, ≤ 592,758 um² top | 536,948, 580,534 | 543,122 partition, 577,077 top, 577,077 changed top |
| spare cells | about 1% of the standard cells, within the goals | none | 1.05% partition (390 cells), 1.45% top (567 cells) |
| frozen figures of the change | metal and vias alone | n/a | 0 cells added, removed, moved, resized; 357 nets rerouted |
| setup, slow, both modes | ≥ 0 | +0.185, +0.161, flat +0.009 | partition +0.215, top +0.003, changed top +0.003; **flat -0.076, changed -0.051 (FAIL)** |
| hold | ≥ 0 | +0.039, +0.062, flat +0.040 | +0.050, +0.067, +0.067; flat +0.061 |
| data transition | < 0.8 ns, 0.7 ns margin | 0.659, 0.694 ns | within 0.8 ns at every level (electrical passed); changed nets 0.535 ns at most on the flow's extraction |
| clock network pin, slow / fast | ≤ 0.4 ns, 0.02 ns in hand | 0.335 / 0.235 ns | 0.356 / 0.242 ns (0.044 in hand), both tops |
| register clock pins, typical | 150 ps | 98, 119 ps | 92 ps partition, 114 ps top |
| trunks on Metal4 and above | ≥ 90% | 96.0%, 97.1% | 119 partition trunks, lowest 98.1%; 235 top trunks, lowest 96.9% |
| insertion delay, skew, flat | < 5.1 ns, ≤ 0.6 ns | 2.905, 0.415 ns | 2.870, 0.558 ns (changed top 2.871, 0.559) |
| latency, line, fit | 279 spread 0, 256, ≤ 12,288 | 279/0, 256, 10,975 | 279/0, 256, 10,975 (base and changed top) |
| outline | pinned to 1.2's | 2,655.84 x 498, 3,679.20 x 2,162 um | the same |
| IR drop | ≤ 3% | 0.10%, 0.39% | 0.10%, 0.37%, 0.37% |
| DRC, LVS | clean | clean | clean for all three; the changed top's GDS with the extra rules: not run to its end (a run on an earlier build was stopped when the base changed) |
| scan shift, reset check, partition channels | pass | pass | pass on the base and the changed top |
| mutants | ≥ 26/30, ≥ 14/20 | 27/30, 20/20; 29/30, 20/20 | the same |
| new case `realign` | fails on the base, passes on the change | n/a | fails on the frozen RTL; passes on the changed RTL, its synthesized and its routed netlists (eco-model-1, eco-bench-1) |

Workload power at the typical corner is 75.8 mW for the partition and 352.0
mW for the top with its partitions, against 75.4 and 351.0 mW in release
1.2 (sign-off runs above).

## Outline

Measured by the floorplan check (`flow/check_floorplan.py`) on the placed
DEF. Utilization is the synthesized cell area with scan flip-flops plus
macros over the placeable core, at the start and after placement.

| level | release | die (um) | core (um) | placeable core (um) | utilization start / placed |
|---|---|---|---|---|---|
| `azeq_chan` | 1.1 | 2,772.00 x 520.00 | 2,767.20 x 514.08 | 2,767.20 x 514.08 | 53.0% / 55.2% |
| `azeq_chan` | 1.2 | 2,655.84 x 498.00 | 2,651.04 x 491.40 | 2,651.04 x 491.40 | 53.0% / 55.2% |
| `azeq_top` | 1.1 | 3,831.36 x 2,250.00 (1.703:1) | 3,826.56 x 2,241.54 | column 886.56 x 2,241.54 | 52.0% / 56.0% |
| `azeq_top` | 1.2 | 3,679.20 x 2,162.00 (1.702:1) | 3,674.40 x 2,154.60 | column 850.56 x 2,154.60 | 52.0% / 56.7% |

## Size

Cells are standard cells without the SRAMs. Synthesized counts come from the
flat synthesis, placed and routed counts from the layout without fill cells,
and unit areas from a synthesis that keeps every module (`make size`; release
1.1 at medium effort, run size-1; release 1.2 at high effort on the RTL of
commit 646041b). Release 1.1's placed and routed counts are those of its
sign-off runs.

| level | estimate | synthesized 1.1 | synthesized 1.2 | placed 1.2 | routed 1.1 | routed 1.2 |
|---|---|---|---|---|---|---|
| partition `azeq_chan` | 19,000 | 33,421 | 28,777 | 32,001 | 38,511 | 33,236 |
| top `azeq_top`, own logic | 15,000 | 31,639 | 27,299 | 36,620 | 42,513 | 38,404 |
| unique | 34,000 | 65,060 | 56,076 | 68,621 | 81,024 | 71,640 |
| total, 4 x partition + top | 91,000 | 165,323 | 142,407 | 164,624 | 196,557 | 171,348 |

| unit | level | cells 1.1 | cells 1.2 | area 1.1 (um²) | area 1.2 (um²) |
|---|---|---|---|---|---|
| twiddle multipliers | partition | 13,637 | 11,179 | 156,817 | 128,828 |
| twiddle tables | partition | 1,305 | 377 | 11,213 | 3,314 |
| coefficient CORDIC | partition | 5,920 | 4,929 | 86,141 | 71,244 |
| correction | partition | 5,617 | 5,267 | 64,919 | 60,703 |
| butterflies and delays | partition | 6,644 | 6,582 | 165,019 | 161,279 |
| tap, framing, pin registers | partition | 829 | 753 | 16,588 | 16,038 |
| accumulator | top | 6,513 | 5,223 | 98,821 | 75,939 |
| fit engine: multipliers | top | 5,050 | 4,817 | 56,935 | 51,797 |
| fit engine: cross sums, CORDIC, moments | top | 6,493 | 5,372 | 77,833 | 64,074 |
| fit engine: solver (multiply-accumulate, divider, sequence) | top | 4,532 | 4,041 | 57,728 | 49,851 |
| fit engine: smoothing state, composition | top | 4,015 | 3,710 | 64,166 | 57,694 |
| fit engine: control | top | 2,585 | 2,175 | 43,265 | 33,861 |
| register ring | top | 1,993 | 1,986 | 53,882 | 54,239 |
| output stage (four channels) | top | 168 | 168 | 8,230 | 8,230 |
| configuration, status, resets, top registers | top | 552 | 552 | 24,278 | 24,275 |

## Use

The one test command, which CI runs, is

    make test

It runs the model's tests, the sign-off checks of the sources, bench and
mutants at both levels, synthesis and placement of the partition with its
constraint, macro and supply checks, equivalence of the placed partition with
its RTL, the early sign-off of both levels and the floorplan check with its
fault case, and prints the count of steps passed and failed. Since RTL freeze
it also runs coverage at both levels. It needs the
installed `signoff` command, which is the project's sign-off, and the tools
named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step.

Other targets:

| target | does |
|---|---|
| `make synth` | synthesis of both levels |
| `make route` | both levels to GDS, with trunk reports and pictures |
| `make standalone-sdc` | the hand-off constraints of both levels, one for each mode and corner, checked port by port against the source constraints |
| `make handoff` | the hand-off package of both levels in `build/handoff/` with its manifest (after the sign-off reports; `handoff/README.rst`) |
| `make size` | synthesis with every module kept and the size table by unit |
| `make signoff` | builds both levels of the base and the changed top, runs the whole sign-off of the three configurations, then the project's own checks on the base and on the changed top (`SIGNOFF_ARGS=--record` records the figures) |
| `make eco-route` | the metal-only change of the top on the base's spare cells, in `build/eco` |
| `make eco` | the change's model tests, cases, sweep-free checks and bench on the patched RTL (`eco/eco.mk`) |
| `make eco-bench-netlists` | every top case and `realign` on the changed top's synthesized and routed netlists |
| `make eco-drc-extra` | the changed top's GDS through DRC with the kit's extra rules |
| `make checks CHECK_STAGE=final` | scan shift, four-state reset, flat timing (with the clock network transition) and partition channel checks (`doc/checks.rst`) |
| `make checks-faults` | the same checks on faulty inputs, each of which must fail |
| `make bench CASE=NAME` | one testbench case in the simulator |
| `make cases` | regenerates `tests/cases` from the reference model |

`build/` may be a link to a folder elsewhere, and every result is rebuilt from
the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbenches of the top and of the partition |
| `model/` | bit-exact reference model in Python, with its tests and the case generator |
| `tests/cases/` | bench cases written by the model |
| `constraints/` | SDC by level and mode, and the long-life setup script that they source |
| `flow/` | layout scripts by stage, their settings and the floorplan check |
| `checks/` | the project's own checks of what sign-off does not measure |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of both levels and the list of open items (`signoff/pending`) |
| `doc/` | specification, interface, design review, checks, integration notes, release notes |
| `handoff/` | the committed text views of the hand-off package and its manifest |
| `scripts/` | the size table and the hand-off manifest |
| `runs/` | table of runs, their records, report excerpts and layout pictures |
