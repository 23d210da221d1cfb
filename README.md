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

Release 1.3 is [[REL13]]. Its base layers are those of commit [[BASECOMMIT]]: the
frozen RTL of commit 646041b built again at both levels with spare cells in
every level's standard-cell area (about 1%, `flow/spares.tcl`). The base GDS
SHA-256 is [[CHANGDS]] for `azeq_chan` and [[TOPGDS]] for `azeq_top`. On that
base, the burst realignment of the specification's Line count reload is made
at the top as a change of metal and vias alone (`eco/`, `make eco-route`):
38 spare gates rewired, no cell added, removed, moved or resized, fill
included. The partition is the base's. The sign-off command gives
**SIGNOFF PASS** for all three configurations, the base partition
(`signoff/azeq_chan.toml`), the base top (`signoff/azeq_top.toml`) and the
changed top with its frozen table against the base
(`signoff/azeq_top_eco.toml`), on whole recorded runs of commit [[RECCOMMIT]]
([[RUNS]]), [[RELEASERUNS]]. The project's own checks pass on the base and on
the changed top ([[CHECKRUNS]]). The runs are recorded in `runs/signoff.rst` and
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

RTL freeze of release 1.2 is declared at commit 646041b, whose RTL the
release's layouts are built from. The freeze of release 1.1 (commit b094b16)
was lifted for the area recovery alone. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit and in
`runs/`.

## Targets

Figures come from the layout of commit feea6eb (run route-5). Sign-off
figures are its own, at the slow corner with maximum RC for setup and the
fast corner with minimum RC for hold. Flat figures come from the project's
flat timing check on sign-off's extraction (run checks-5). The SRAMs are
timed by the kit's Liberty views.

| target | required | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS, also with `--release` | PASS at both levels, also with `--release` | sign-off-chan-8, sign-off-top-10, release-chan-3, release-top-3 |
| standard-cell area (sign-off's `cell_area_um2`) | 10% below 1.1: ≤ 544,422 um² partition, ≤ 592,758 um² top | 604,914, 658,620 um² | 536,948 um² (-11.2%), 580,534 um² (11.9%) | sign-off-chan-8, sign-off-top-10 |
| core_clk setup, slow 1.08 V 125 C, 5% OCV + 6% end of life | slack ≥ 0 at 7.142 ns | partition +0.136, top +0.108, flat +0.108 ns | partition +0.185, top +0.161, flat +0.009 ns | sign-off-chan-8, sign-off-top-10, checks-5 |
| hold, slow and fast | slack ≥ 0 | partition +0.082, top +0.053, flat +0.053 ns | partition +0.039, top +0.062, flat +0.040 ns | as above |
| modes: functional, scan shift at 20 MHz; ring_clk 20 MHz asynchronous | both modes timed | both modes pass | both modes pass setup and hold at every corner | as above |
| max transition, data | 0.8 ns, 0.7 ns repair margin | 0.709 ns | 0.659 ns partition, 0.694 ns top, slow | sign-off-chan-8, sign-off-top-10 |
| max transition, clock network, every pin | 0.4 ns, 0.02 ns in hand | 0.393 ns, reserve 0.007 ns | 0.335 ns at slow (0.065 ns in hand), 0.235 ns at fast | checks-5 |
| clock pins of registers, typical (sign-off) | 150 ps | 91 ps, 85 ps | 98 ps partition, 119 ps top | sign-off-chan-8, sign-off-top-10 |
| clock trunks at double width and spacing, 90% on Metal4 and above | every trunk | lowest 97.0%, 94.6% | 197 partition trunks, lowest 96.0%; 248 top trunks, lowest 97.1% | trunk reports, route-5 |
| insertion delay and skew, judged flat | ≤ 5.1 ns, ≤ 0.7 ns (0.6 aimed) | 2.849, 0.542 ns | 2.905, 0.415 ns at slow | checks-5 |
| latency in to out, equal on all channels | ≤ 288 cycles, spread 0 | 279, 0 | 279 cycles, spread 0 | bench, sign-off-top-10 |
| cycles per line | 256 | 256 | 256 | bench, sign-off-top-10 |
| fit, last tap to new parameters | ≤ 12,288 cycles | 10,975 | 10,975 cycles | bench, sign-off-top-10 |
| starting utilization, outline fixed at RTL freeze | 53% partition, 52% top; about 1.7:1; each die no larger than 1.1's | 2,772.00 x 520.00 um, 3,831.36 x 2,250.00 um (1.703:1) | 2,655.84 x 498.00 um, 3,679.20 x 2,162.00 um (1.702:1) | sign-off-chan-8, sign-off-top-10 |
| plain channels between partitions | ≤ 30 um | 30.00 um | 30.00 um | checks-5 |
| static IR drop per rail | ≤ 3% (2.0% partition, 1.0% top) | 0.13%, 0.31% | 0.10% partition, 0.39% top | sign-off-chan-8, sign-off-top-10 |
| DRC and LVS | clean | clean | clean at both levels (the partition with the kit's extra rules; the top with its main rules, and the release 1.1 top once with the extra rules too, drc-extra-1) | sign-off-chan-8, sign-off-top-10 |
| scan shift through every chain | every chain | pass | 5 partition chains, 26 top chains pass | checks-5 |
| no unknown control output after reset | none | pass | RTL and routed netlists pass | checks-5 |
| mutants, partition and top | ≥ 26 of 30, ≥ 14 of 20; 1.1's figures or better | 27/30, 20/20; top 29/30 | 27 of 30, 20 of 20; top 29 of 30, 20 of 20; coverage 98.6% and 99.0% of lines, 98.3% and 97.9% of branches | sign-off-chan-8, sign-off-top-10 |
| standalone hand-off constraints | same port slack as the source | every port equal | every port equal at both levels, both modes, three corners, one file each | `make standalone-sdc`, route-5 |

Workload power at the typical corner is 75.4 mW for the partition, from its
own workload case, against 81.1 mW in release 1.1, and 351.0 mW for the
top with its four partitions, against 379.4 mW (sign-off-chan-8,
sign-off-top-10).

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
