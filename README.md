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

The sign-off command gives **SIGNOFF PASS** at both levels on whole recorded
runs of commit ae0bb31 (sign-off-chan-5 and sign-off-top-7), and again with
`--release` (release-chan-1 and release-top-1). The design is nevertheless
**not signed off**, because one of the project's own checks misses a target:
the flat timing check finds 13 clock network pins over the specification's
0.4 ns clock transition at the slow corner on sign-off's extraction, the worst
at 0.521 ns (a ring_clk leaf-buffer input behind a gated net that was routed
3.3 mm around the banks). Sign-off's own clock check holds only register clock
pins, at the typical corner. Nine trials have not closed this class; it stands
in `signoff/pending` and in the route-3 record in `runs/`. Every other target
is met.

Release 1.0 is the hand-off of this layout (see
[doc/release-notes.rst](doc/release-notes.rst) and
[doc/integration.rst](doc/integration.rst)), with that item open.

RTL freeze is declared at commit b094b16, whose RTL the closing layouts are
built from. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit and in `runs/`.

## Targets

Figures come from the layout of commit 638f41b, which every later commit,
ae0bb31 and the release commit included, rebuilds byte for byte (synthesized
netlists, DEF, final netlists, SPEF, the partition's views; the GDS with the
same geometry, its header carrying the write time). `make signoff` from a
clean clone with an empty build folder reproduced the recorded figures at
both levels (run signoff-clean-2, commit 3577511). Sign-off
figures are its own, at the slow corner with maximum RC for setup and the fast
corner with minimum RC for hold; the runs are recorded in `runs/signoff.rst`.
Flat figures come from the project's flat timing check on sign-off's
extraction (run checks-2 in `runs/`, commit 68eb3da). The SRAMs are timed by
the kit's Liberty views.

| target | required | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS at both levels, also with `--release` | sign-off-chan-5, sign-off-top-7, release-chan-1, release-top-1 |
| core_clk setup, slow 1.08 V 125 C, 5% OCV + 6% end of life | slack ≥ 0 at 7.142 ns | partition +0.135 ns, top +0.530 ns; flat +0.135 ns | sign-off-chan-5, sign-off-top-7, checks-2 |
| hold, slow and fast | slack ≥ 0 | partition +0.090 ns, top +0.070 ns; flat +0.075 ns | as above |
| modes: functional, scan shift at 20 MHz; ring_clk 20 MHz asynchronous | both modes timed | both modes pass setup and hold at every corner | as above |
| uncertainty 0.2 ns setup, 50 ps hold; I/O delays 2.9, 3.6, 20 ns | in the constraints | one long-life setup script sourced by every mode; sign-off's sdc and constraint checks pass | as above |
| max transition, data | 0.8 ns | worst 0.693 ns at the top, slow | sign-off-top-7 |
| max transition, clock | 0.4 ns | **missed**: 0.521 ns at slow (13 pins over), 0.376 ns at fast; register clock pins 91 and 102 ps at typical | checks-2, sign-off-chan-5, sign-off-top-7 |
| clock trunks at double width and spacing, 90% on Metal4 and above | every trunk | 149 partition trunks, lowest 97.0%; 260 top trunks, lowest 95.1% | trunk report, route-2i |
| insertion delay from the clock pin, skew, judged flat | ≤ 5.1 ns, ≤ 0.7 ns | 3.123 ns, 0.556 ns at slow; 1.507 ns, 0.339 ns at fast | checks-2 |
| latency in to out, equal on all channels | ≤ 288 cycles, spread 0 | 279 cycles, spread 0 | bench, sign-off-top-7 |
| cycles per line | 256 | 256 | bench, sign-off-top-7 |
| fit, last tap to new parameters | ≤ 16,384 cycles (one burst); the specification's budget is 12,288 | 10,975 cycles | bench, sign-off-top-7 |
| starting utilization | 53% partition, 52% top | 53.0%, 52.0% | floorplan check, route-2i |
| plain channels between partitions | ≤ 30 um | 30.00 um | checks-2 |
| static IR drop per rail | ≤ 3% (2.0% partition, 1.0% top) | 0.12% partition, 0.31% top | sign-off-chan-5, sign-off-top-7 |
| outline, fixed at RTL freeze | about 1.7:1 | 2,772.00 x 520.00 um and 3,831.36 x 2,250.00 um (1.703:1), sign-off goals | sign-off-chan-5, sign-off-top-7 |
| DRC and LVS | clean | clean at both levels (the partition with the kit's extra rules, the top with its main rules) | sign-off-chan-5, sign-off-top-7 |
| scan shift through every chain | every chain | 5 partition chains, 26 top chains pass | checks-2 |
| no unknown control output after reset | none | RTL and routed netlists pass | checks-2 |
| partition bench, mutants | ≥ 26 of 30, ≥ 14 of 20 | 27 of 30, 20 of 20; coverage 98.8% lines, 98.9% branches | sign-off-chan-5 |

Workload power at the typical corner is 81.1 mW for the partition, from its
own workload case, and 377.9 mW for the top with its four partitions
(sign-off-chan-5, sign-off-top-7).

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
the layout of commit 638f41b (run route-2i), which later commits rebuild byte
for byte.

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
| `make handoff` | the hand-off package of both levels in `build/handoff/` with its manifest (after the sign-off reports; `handoff/README.rst`) |
| `make size` | synthesis with every module kept and the size table by unit |
| `make signoff` | builds every level, runs the whole sign-off of each, then the project's own checks |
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
