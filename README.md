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

Release 1.1 is commit 1f3f598, whose layout is that of commit 5b14b71 byte
for byte (the GDS apart from its write time). The sign-off command gives
**SIGNOFF PASS** at both levels on whole recorded runs of 5b14b71
(sign-off-chan-6, sign-off-top-8) and of fb14845 (sign-off-chan-7,
sign-off-top-9), and with `--release` on 1f3f598 (release-chan-2,
release-top-2). The project's own checks pass on that layout (checks-3,
checks-4): flat timing with every clock network pin within the
specification's 0.4 ns, scan shift through every chain, the reset check and
the partition channels. `make signoff` from a clean clone of 1f3f598 with an
empty build folder reproduced the layout and the recorded figures
(signoff-clean-3), and a CI run on an empty HOME passed its 14 steps in
13 minutes (ci-dry-run-1 and ci-dry-run-2, commits fb14845 and 276bb0f,
recorded in `runs/signoff.rst`).

One aim of the release is not reached: the worst clock network pin, in the
partition, is at 0.393 ns on sign-off's extraction at the slow corner, within
the 0.4 ns limit but with 0.007 ns in hand instead of 0.02 ns. Three builds
that aimed at that reserve broke the flat skew, the top's setup at sign-off or
the partition's output hold, and were dropped (route-4 record in `runs/`).
The reserve stays in `signoff/pending` under `flat-timing` with that figure.

What changed from release 1.0, and why (see
[doc/release-notes.rst](doc/release-notes.rst) and the route-4 record):

* A scripted ECO stage on the routed database, between detailed routing and
  fill, repairs clock pins over 0.314 ns on the flow's extraction (0.4 ns less
  0.02 ns, over the 1.21 ratio of sign-off's maximum-RC extraction), balances
  the partitions against the top's registers from the partitions' views on
  extracted wires, and then runs the routed setup and hold repair. The
  measured 0.19 ns balancing offset is gone.
* The 44 ring registers that placement had pulled 1.1 mm north stay at the
  column's south end, so the gated ring clock nets no longer cross the banks
  (worst ring_clk pin 0.155 ns, from 0.521 ns).
* The hand-off package carries standalone constraints for each level and
  mode, with the reference registers that the timing helper picks written
  out, checked port by port against the source constraints.

Release 1.0 (layout of commit 638f41b) missed the clock network transition at
13 pins, worst 0.521 ns. Its figures stay in the release notes.

RTL freeze is declared at commit b094b16, whose RTL the closing layouts are
built from. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit and in `runs/`. Release 1.1 needed none.

## Targets

Figures come from the layout of commit 5b14b71 (run route-4c). Sign-off
figures are its own, at the slow corner with maximum RC for setup and the
fast corner with minimum RC for hold; the runs are recorded in
`runs/signoff.rst`. Flat figures come from the project's flat timing check on
sign-off's extraction (run checks-3 in `runs/`). The SRAMs are timed by the
kit's Liberty views. The ECO summary of both levels is in the route-4 record.

| target | required | release 1.0 | release 1.1 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS | PASS at both levels, also with `--release` | sign-off-chan-6, sign-off-top-8, release-chan-2, release-top-2 |
| core_clk setup, slow 1.08 V 125 C, 5% OCV + 6% end of life | slack ≥ 0 at 7.142 ns | partition +0.135, top +0.530, flat +0.135 ns | partition +0.136, top +0.108, flat +0.108 ns | sign-off-chan-6, sign-off-top-8, checks-3 |
| hold, slow and fast | slack ≥ 0 | partition +0.090, top +0.070, flat +0.075 ns | partition +0.082, top +0.053, flat +0.053 ns | as above |
| modes: functional, scan shift at 20 MHz; ring_clk 20 MHz asynchronous | both modes timed | pass | both modes pass setup and hold at every corner | as above |
| max transition, data | 0.8 ns | 0.693 ns | 0.709 ns at the top, slow | sign-off-top-8 |
| max transition, clock network, every pin | 0.4 ns, 0.02 ns in hand | **missed**, 0.521 ns (13 pins over) | 0.393 ns at slow, 0.305 ns at fast; **reserve 0.007 ns** | checks-3 |
| clock pins of registers, typical (sign-off) | 150 ps | 91, 102 ps | 91 ps partition, 85 ps top | sign-off-chan-6, sign-off-top-8 |
| clock trunks at double width and spacing, 90% on Metal4 and above | every trunk | lowest 97.0%, 95.1% | 151 partition trunks, lowest 97.0%; 274 top trunks, lowest 94.6% | trunk reports, route-4c |
| insertion delay and skew, judged flat | ≤ 5.1 ns, ≤ 0.7 ns (0.6 aimed) | 3.123, 0.556 ns | 2.849, 0.542 ns at slow; 1.346, 0.318 ns at fast | checks-3 |
| ring-to-core crossing, bounded at one core period | slack ≥ 0 | met | +4.314 ns (flow's extraction) | route-4c |
| latency in to out, equal on all channels | ≤ 288 cycles, spread 0 | 279, 0 | 279 cycles, spread 0 | bench, sign-off-top-8 |
| cycles per line | 256 | 256 | 256 | bench, sign-off-top-8 |
| fit, last tap to new parameters | ≤ 16,384 cycles (one burst); the specification's budget is 12,288 | 10,975 | 10,975 cycles | bench, sign-off-top-8 |
| starting utilization, outline fixed at RTL freeze | 53% partition, 52% top; about 1.7:1 | as now | 53.0%, 52.0%; 2,772.00 x 520.00 um and 3,831.36 x 2,250.00 um (1.703:1) | sign-off-chan-6, sign-off-top-8 |
| plain channels between partitions | ≤ 30 um | 30.00 um | 30.00 um | checks-3 |
| static IR drop per rail | ≤ 3% (2.0% partition, 1.0% top) | 0.12%, 0.31% | 0.13% partition, 0.31% top | sign-off-chan-6, sign-off-top-8 |
| DRC and LVS | clean | clean | clean at both levels (the partition with the kit's extra rules, the top with its main rules) | sign-off-chan-6, sign-off-top-8 |
| scan shift through every chain | every chain | pass | 5 partition chains, 26 top chains pass | checks-3 |
| no unknown control output after reset | none | pass | RTL and routed netlists pass | checks-3 |
| mutants, partition and top | ≥ 26 of 30, ≥ 14 of 20; top within its bar | 27/30, 20/20; top 29/30 | 27 of 30, 20 of 20; top 29 of 30; coverage 98.8% lines, 98.9% branches | sign-off-chan-6, sign-off-top-8 |
| standalone hand-off constraints | same port slack as the source | not delivered | every port equal at both levels, both modes, three corners | `make standalone-sdc`, route-4c |

Workload power at the typical corner is 81.1 mW for the partition, from its
own workload case, and 379.4 mW for the top with its four partitions
(sign-off-chan-6, sign-off-top-8).

ECO stage of each level (`build/LEVEL/reports/eco.rpt`, route-4c), against
the routed database before it. The release 1.0 column above gives the figures before this release's changes.

| change | `azeq_chan` | `azeq_top` |
|---|---|---|
| cells added | 119 | 76 |
| cells removed | 0 | 12 (balance buffers) |
| cells resized | 56 | 103 |
| cells moved | 30 | 296 |
| nets rerouted | 418 | 1,144 |
| their wire before and after (um) | 41,000 and 43,060 | 561,663 and 570,922 |
| clock drivers changed | 2 | 6 |

## Outline

Measured by the floorplan check (`flow/check_floorplan.py`) on the placed
DEF. Utilization is the synthesized cell area with scan flip-flops plus
macros over the placeable core, at the start and after placement.

| level | die (um) | core (um) | placeable core (um) | utilization start / placed |
|---|---|---|---|---|
| `azeq_chan` | 2,772.00 x 520.00 | 2,767.20 x 514.08 | 2,767.20 x 514.08 | 53.0% / 55.2% |
| `azeq_top` | 3,831.36 x 2,250.00 (1.703:1) | 3,826.56 x 2,241.54 | column 886.56 x 2,241.54 | 52.0% / 56.0% |

## Size

Cells are standard cells without the SRAMs. Synthesized counts come from
the flat synthesis, placed and routed counts from the layout without fill
cells, and unit areas from a synthesis that keeps every module
(`make size`, run size-1 in `runs/`). Placed and routed counts are those of
the release 1.0 layout (commit 638f41b, run route-2i). Release 1.1 adds the
cells of its ECO stage (route-4 record).

| level | estimate | synthesized | placed | routed |
|---|---|---|---|---|
| partition `azeq_chan` | 19,000 | 33,421 | 37,340 | 38,483 |
| top `azeq_top`, own logic | 15,000 | 31,639 | 40,607 | 44,553 |
| unique | 34,000 | 65,060 | 77,947 | 83,036 |
| total, 4 x partition + top | 91,000 | 165,323 | 189,967 | 198,485 |

| unit | level | cells | area (um²) |
|---|---|---|---|
| twiddle multipliers | partition | 13,637 | 156,817 |
| twiddle ROMs | partition | 1,305 | 11,213 |
| coefficient CORDIC | partition | 5,920 | 86,141 |
| correction | partition | 5,617 | 64,919 |
| butterflies and delays | partition | 6,644 | 165,019 |
| tap, framing, pin registers | partition | 829 | 16,588 |
| accumulator | top | 6,513 | 98,821 |
| fit engine: multipliers | top | 5,050 | 56,935 |
| fit engine: cross sums, CORDIC, moments | top | 6,493 | 77,833 |
| fit engine: solver (multiply-accumulate, divider, sequence) | top | 4,532 | 57,728 |
| fit engine: smoothing state, composition | top | 4,015 | 64,166 |
| fit engine: control | top | 2,585 | 43,265 |
| register ring | top | 1,993 | 53,882 |
| output stage (four channels) | top | 168 | 8,230 |
| configuration, status, resets, top registers | top | 552 | 24,278 |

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
| `make standalone-sdc` | the hand-off constraints of both levels and modes, checked port by port against the source constraints |
| `make handoff` | the hand-off package of both levels in `build/handoff/` with its manifest (after the sign-off reports; `handoff/README.rst`) |
| `make size` | synthesis with every module kept and the size table by unit |
| `make signoff` | builds every level, runs the whole sign-off of each, then the project's own checks (`SIGNOFF_ARGS=--record` records the figures) |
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
