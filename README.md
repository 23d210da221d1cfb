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

Release 1.4.2 mends the reset crossings at the sending side. In release 1.4.1
a reset that met the load of a held word (the status snapshot or the ring's
configuration register) could still send a word that was part old and part
cleared, and a ring reset after the core had taken a status_clear made the
core clear the sticky bits again. Each handshake between ring_clk and
core_clk is now cleared by the reset of the side that receives its data,
through a synchronizer of that reset in each clock domain, and a sender
toggles its flag one cycle after the load, only while a register that its own
reset clears still holds it (Rosefinch-AZEQ interface, Crossings;
specification, Resets). `make reset-load` fails on release 1.4.1's crossings
and passes on these. A review of the plan found that a core reset could meet
a load of the configuration register, so the ring decides each transfer from
an idle bit registered a cycle before (design review, RR-18 to RR-21). The
top is laid out again with that RTL: placement puts the register ring north
of the bank stack, beside the core logic that reads it, and each clock gate
at the centroid of its registers. The partition is release 1.4's, and its
GDS is unchanged.
Release 1.3's metal-only change (`eco/`) is made again on the new base, with
antenna violations cured by metal bridges alone and no cell added. The runs are in the run
record Reset loads.

The sign-off command gives **SIGNOFF PASS** for the partition, the base top
and the changed top on recorded runs (sign-off-chan-15 on 1be5a37,
sign-off-top-21 on c8d7287, sign-off-eco-12 on 69ff68b), with the goals met:
65.26 mW and 528,244 um² in the partition, 309.81 mW and 575,800 um² at the
top (goals 316.8 mW and 592,758 um²), setup +0.374 ns and hold +0.058 ns at
the top. The changed top adds no cell to the base and reroutes 168 nets. The project's own checks pass on the base and on the
changed top (checks-14, checks-eco-12): flat setup +0.176 ns, hold
+0.039 ns, insertion delay 3.082 ns, skew 0.532 ns at the slow corner and
0.347 ns at the fast one.
Release 1.4.2 is commit 8b189a9: `make signoff` with `--release` on a clean
clone of it, with an empty build folder and HOME, gave SIGNOFF PASS for all
three configurations, the record check and the project's own checks included
(signoff-clean-10, 36 minutes), and its netlists, DEF and GDS equal the
working build's byte for byte (`make repeat-check`, repeat-8). Its CI dry run
with an empty HOME passed all 22 steps (ci-dry-run-17, 1,299 s). The hand-off
manifest (`handoff/manifest.rst`) is that of the clean clone. The later
commits hold documents and run records only.

GDS SHA-256 of release 1.4.2, written without time stamps:

| layout | SHA-256 |
|---|---|
| `azeq_chan` | 24203ef4de2b41b6c53bca90a8db772c9e0a424bc39b922736e483706a8e0785 |
| `azeq_top`, base | 0c55ded6046daba7e35b7a3095e7ab2a29c075361fa566c628eb0527941aee5f |
| `azeq_top`, changed | 0a61ad0bfcae496a427c64deae52dd93b3ab7794458846694b4a547ecf1fbd4a |

Open on release 1.4.2, with the run record Reset loads:

* The power at the corners, the correlation and the changed paths' timing
  were not measured on the new tops, and the integration notes keep release
  1.4's top figures where they name its runs. Both new tops' GDS passed DRC
  with the kit's extra rules after the release commit (drc-extra-base-4,
  drc-extra-eco-4, 862 rules, 0 markers each, on the release's layouts).
* The reset checks run on the RTL alone, with one split of each word's
  sources and one clock phase for each delay. No simulation shows RR-18 (a
  core reset inside the setup window of a ring edge), since zero-delay
  simulation has no such window, and no case overlaps the two resets
  (RR-20). The mutant that leaves the core's synchronizer of the status
  acknowledge without reset survives, and is taken as equivalent at the
  ports.
* The top's flow remains sensitive to its netlist: a one-register change of
  the ring moved the area from 582,551 to 594,510 um² before the clock gates
  were placed at their registers.
* The partition's starting utilization stays a waived miss in
  `signoff/pending`, as in release 1.4.

### Release 1.4.1

Release 1.4.1 mends the reset crossings of release 1.4. The status snapshot
and the ring's configuration register, the two held words that cross between
ring_clk and core_clk, no longer have a reset, so neither domain's reset can
change a word while the other domain copies it (Rosefinch-AZEQ interface,
Crossings; specification, Resets). The check `make reset-crossing` fails on
release 1.4's words and passes on these. The top is laid out again with that
RTL; the partition is release 1.4's, and its GDS is unchanged. Release 1.3's
metal-only change (`eco/`) is made again on the new base. The flow changes
that the new top needed are in the run record Reset crossings: a pinned
outline, the SRAMs' clock pins joined after the tree is built, spare hold
cells taken out after routing, sized tie trees and a hold pad on the scan
inputs.

The layouts are those of the flow of commit d6ce8cb. The sign-off command
gives **SIGNOFF PASS** for the partition, the base top and the changed top on
recorded runs of commit c21b634 (sign-off-chan-14, sign-off-top-18,
sign-off-eco-6), with the goals met: 65.26 mW and 528,244 um² in the
partition, 311.57 mW and 589,890 um² at the top (goals 316.8 mW and 592,758
um²), setup +0.102 ns and hold +0.039 ns at the top. The project's own checks
pass on the base and on the changed top (checks-11, checks-eco-6): flat setup
+0.102 ns, hold +0.015 ns, skew 0.597 ns at the slow corner. CI dry runs with
an empty HOME passed all 20 steps (ci-dry-run-14 on c21b634, ci-dry-run-15 on
58d9af8). Release 1.4.1 is commit 58d9af8: `make signoff` with `--release`
on a clean clone of it, with an empty build folder and HOME, gave SIGNOFF PASS
for all three configurations, the record check and the project's own checks
included (signoff-clean-9, 35 minutes), and its netlists, DEF and GDS equal
the working build's byte for byte (`make repeat-check`, repeat-7). The
hand-off manifest (`handoff/manifest.rst`) is that of the clean clone. The
later commits hold documents and run records only.

GDS SHA-256 of release 1.4.1, written without time stamps:

| layout | SHA-256 |
|---|---|
| `azeq_chan` | 24203ef4de2b41b6c53bca90a8db772c9e0a424bc39b922736e483706a8e0785 |
| `azeq_top`, base | af6bbe54625989bbbd5e28e0942abe2bc61386425820001b50ecd300cf9f4bb2 |
| `azeq_top`, changed | be4447feceeffa2947d71e01548a7b5aa912d53ee5b9b10a3f71aa1b60b0c354 |

Open on release 1.4.1, with the run record Reset crossings:

* The extra DRC rules, the power at the corners, the correlation and the
  changed paths' timing were not measured on the new tops, and the
  integration notes keep release 1.4's top figures where they name its runs.
* The flat skew at the fast corner is 0.614 ns, over the project's goal of
  0.6 ns (the check's limit is 0.7 ns), and flat hold is +0.015 ns.
* The partition's starting utilization stays a waived miss in
  `signoff/pending`, as in release 1.4.

### Release 1.4


Release 1.4 takes the block's workload power 10% below release 1.3's at both
levels, with every output bit and cycle unchanged. The partition's feedback
delays of 32, 16 and 8 words are banked (4, 4 and 2 banks, each bank on a
clock gate of its own, specification, Delays in flip-flops), and both levels
are laid out again on the same outlines. The top's RTL is release 1.3's, and
release 1.3's metal-only change (`eco/`) is made again on the new base.

Release 1.4 is commit 635512b, on the layouts of the flow of commit
5913fa8. The sign-off command gives **SIGNOFF PASS** for the partition, the
base top and the changed top on recorded runs (sign-off-chan-12 on 7216bb5,
whose partition GDS is unchanged since, and sign-off-top-15 and
sign-off-eco-5 on 4e7cd79), with the power goals met: 65.26 mW in the
partition (goal 68.2, budget 66.9) and 312.08 mW at the top (goal 316.8), and
the area goals unchanged: 528,244 um² and 584,714 um² (goals 544,422 and
592,758). The project's own checks pass on the base and on the changed top
(checks-10, checks-eco-5): flat setup +0.071 ns, hold +0.039 ns and skew
0.560 ns. Both tops' GDS pass the kit's extra DRC rules with 0 markers
(drc-extra-base-3, drc-extra-eco-3). `make signoff` with `--release` on a
clean clone of 635512b with an empty build folder and HOME gave SIGNOFF PASS
for all three configurations, the record check and the project's own checks
included (signoff-clean-8, 46 minutes), and its netlists, DEF and GDS equal
the working build's byte for byte (`make repeat-check`, repeat-6). The CI dry
run of 635512b passed all 18 steps (ci-dry-run-11), and the hand-off manifest
(`handoff/manifest.rst`) is that of the clean clone.

GDS SHA-256 of release 1.4, written without time stamps:

| layout | SHA-256 |
|---|---|
| `azeq_chan` | 24203ef4de2b41b6c53bca90a8db772c9e0a424bc39b922736e483706a8e0785 |
| `azeq_top`, base | 3ac4c82a7bbaa27bc3dc0b40bc1112e8b3a12cb47cefc7fefb460bd2f9caa241 |
| `azeq_top`, changed | e6c9b339d9334a5559adc5932e3830ba787d968964c4cacea1b7defb51df1f3b |

The last layouts differ from the first layouts of release 1.4 (flow of
6002b8f, sign-off-chan-11, sign-off-top-13, sign-off-eco-3, clean clone
signoff-clean-7 of 6622986, all SIGNOFF PASS) in the reset tree's trunks.
Those ran at default width, and the plan asks for the clock trunks' double
width and spacing on them too. The flow now gives them the rule and routes
them as clock nets, the trunk report judges them (8 in the partition and 56
at the top, at least 96.4% of each trunk on Metal4 and above), and two flow
faults that the new partition brought out at the top are mended: an SRAM left
on a clock leaf 3.2 mm away, and partitions whose registers the balance left
0.26 ns apart, which took the flat skew to 0.712 ns (run record Release 1.4,
Reset trunks, Final layouts).

One target of the release 1.4 plan is missed and stands in `signoff/pending`:
the partition's starting utilization is 0.518 against 0.53 ± 0.01, since the
later delay stages are plain flip-flops in the pinned outline. The floorplan
check lists it as a waived miss (ci-dry-run-8 failed on it before). The
row is the project's own, and the release runs of signoff-clean-8 passed with
it on the list.

RTL freeze of release 1.4 is declared at commit a6e6478: the partition's
delays (`rtl/azeq_fft_delay.sv`, `rtl/azeq_fft_stage.sv`, `rtl/azeq_fft.sv`)
as built, the rest as release 1.3 froze it.

Release 1.3 is commit c00297e, on the layouts of the flow of commit f241939.
`git checkout c00297e` followed by `make signoff` rebuilds and judges it
(signoff-clean-5 reproduced its GDS digests); the lock comparison there would
now meet the newer locked limits, which add the power goals. Its status as
it stood at its release follows.

### Release 1.3


Release 1.3 is commit c00297e. Its layouts are those of the flow of
commit f241939 (build base-3); the later commits change documents, records,
hand-off views, the own checks and make targets that leave the layout as it is
(the clean clone rebuilt it byte for byte). The base layers are the frozen RTL of commit 646041b
built at both levels with spare cells in every level's standard-cell area
(1.05% in the partition and 1.59% at the top, `flow/spares.tcl`). On that base the burst realignment of the specification's
Line count reload is made at the top as a change of metal and vias alone
(`eco/`, `make eco-route`): 38 spare gates rewired and 17 pins moved, with no
cell added, removed, moved or resized. The partition is the base's.

GDS SHA-256, written without time stamps so that equal layouts give equal
digests (run record Release 1.3 finished, Base-3):

| layout | SHA-256 |
|---|---|
| `azeq_chan` | d3e42d769603f903473bc05669588dd1e88629472fb8f36c6db2244c8569aef8 |
| `azeq_top`, base | 59f7c81890ea450fb2b752a0b2a8063ea38ba7d5508a9e61fdff40704b304dea |
| `azeq_top`, changed | a1824cff56196cd0709644033a19fe55179b86cca6c29a921d42112a08bae377 |

The sign-off command gives **SIGNOFF PASS** for all three configurations: the
base partition (`signoff/azeq_chan.toml`), the base top
(`signoff/azeq_top.toml`) and the changed top with its frozen table against
the base (`signoff/azeq_top_eco.toml`), on whole recorded runs of one commit
(sign-off-chan-10, sign-off-top-12 and sign-off-eco-2 on commit cfd0c51). `make signoff` from a clean clone of the release
commit with an empty build folder, run with `--release`, passed all three and
the project's own checks and gave the digests above (signoff-clean-5, release-chan-5, release-top-5 and release-eco-3, 41 minutes). The
project's own checks pass on the base and on the changed top: flat timing
with its output window, scan shift, the reset check and the partition
channels. Both tops' GDS pass DRC with the kit's extra rules as well
(drc-extra-base-1 and drc-extra-eco-1, 862 rules, 0 markers each). Two builds of the same sources in folders of other names
were equal byte for byte on the flow of commit e23929b (`make repeat-check`,
run repeat-2), and on base-3 between the working build and the clean clone (repeat-3). The runs are in the run records
Release 1.3 finished and Sign-off runs.

Release 1.3 was first handed off at commit dc3d1c0, where flat setup missed
by 0.076 ns at `out1_tdata[17]`, no clean clone had been rebuilt, a second
build had given another top, and the changed top's GDS had not been through
the extra rules. Since then (release notes, Release 1.3 finished):

* The flow extracts as sign-off does (the open extractor, capacitance scaled
  1.12 at slow and 0.88 at fast), so its final report, the partition's timing
  views and the standalone constraints agree with sign-off
  (`make correlation`).
* The top's synchronized reset is a designed tree of four levels, made before
  timing repair; its recovery slack went from +0.003 ns to +3.777 ns at sign-off's slow corner (sign-off-top-12).
* Each SRAM bank of the top faces a logic band of its own, which removed the
  routing overflow at the ends of the bands (`make band-test`).
* The top pads output hold by 0.15 ns in place of 0.35, and lifts its early
  clock leaves, so that flat its outputs keep about a ns of setup and 0.2 ns
  of hold, and the flat skew is within 0.6 ns.
* Spare flops never take a reset synchronizer's raw reset, and a spare is
  known as used by its connections, so a later change keeps off it.
* The top's register clock pins are held to 0.18 ns after routing, and its
  routed hold margin is 0.08 ns. The first build of these sources (base-2,
  flow of commit e23929b) failed the top's clock check at the typical corner
  with 172.2 ps at one register clock pin, over the 150 ps limit, and kept
  only +0.019 ns of hold at a bank's address pins (sign-off-top-12a).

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

Release 1.4.2's figures come from its recorded sign-off runs (sign-off-chan-15
on 1be5a37, sign-off-top-21 on c8d7287 and sign-off-eco-12 on 69ff68b), the own
checks (checks-14 on the base, checks-eco-12 on the changed top, on the flow's
own copy of sign-off's extraction) and the run record Reset loads. Release
1.4.1's are from sign-off-chan-14, sign-off-top-18, sign-off-eco-6, checks-11
and checks-eco-6. Where the specification's limit and the project's own goal
differ, both are given.

| target | required | release 1.4.1 (partition; base top; changed top) | release 1.4.2 (partition; base top; changed top) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS for all three, recorded; clean clone with `--release` (signoff-clean-9) | PASS for all three, recorded; clean clone with `--release` (signoff-clean-10) |
| workload power, typical (`power_mw`) | ≤ 68.2 mW partition (budget 66.9), ≤ 316.8 mW top | 65.26; 311.57; 311.57 | 65.26; 309.81; 309.82 |
| standard-cell area (`cell_area_um2`) | ≤ 544,422 um² partition, ≤ 592,758 um² top | 528,244; 589,890; 589,890 | 528,244; 575,800; 575,800 |
| frozen figures of the change | metal and vias alone | 0 cells; 96 nets rerouted | 0 cells; 168 nets rerouted |
| setup, slow | ≥ 0 | +0.177; +0.102; +0.102; flat +0.102 | +0.177; +0.374; +0.373; flat +0.176 |
| hold | ≥ 0 | +0.039; +0.039; +0.039; flat +0.015 | +0.039; +0.058; +0.058; flat +0.039 |
| output ports, flat, setup slow and hold fast | ≥ 0.03 ns | +0.700 and +0.302 ns (ring_so +0.580); changed top +0.700 and +0.325 | +0.906 and +0.106 ns (ring_so +0.564); changed top +1.056 and +0.106 (ring_so +0.566) |
| clock network pin, slow / fast | ≤ 0.4 ns, 0.02 ns in hand | 0.327 / 0.239 ns, both tops | 0.309 / 0.219 ns, both tops |
| insertion delay, skew, flat | < 5.1 ns; skew ≤ 0.6 ns (goal) | 3.770, 0.597 ns at slow and 0.614 ns at fast (changed top 3.771, 0.598 and 0.615) | 3.082, 0.532 ns at slow and 0.347 ns at fast (changed top 3.083, 0.532 and 0.347) |
| data transition, slow | ≤ 0.8 ns, 0.7 ns margin | 0.615; 0.661; 0.666 | 0.615; 0.630; 0.701 |
| reset recovery at the top, slow | ≥ 0, 0.1 ns aimed at | +3.449 (the flow's reset tree report) | +3.884 (the flow's reset tree report) |
| clock trunks: double rule, share on Metal4 and above | every trunk, ≥ 90% | 96.7% / 97.1% (157 and 517 trunks, the reset tree's included) | 96.7% / 96.7% (157 and 257 trunks, the reset tree's included) |
| reset tree trunks: double rule, share on Metal4 and above | as the clock trunks (release 1.4 plan) | double rule, in the trunk figures above (8 and 53 nets) | double rule, in the trunk figures above (8 and 52 nets) |
| spare cells, farthest register | about 1%, ≤ 150 um | 1.08% / 1.67%, 144.9 / 146.1 um | 1.08% / 1.57%, 144.9 / 148.7 um |
| starting utilization | 53% / 52%, ± 1% | as release 1.4 (`signoff/pending`) | as release 1.4 (`signoff/pending`) |
| synthesized cells, partition / top | none | 29,484 / 27,400 | 29,484 / 27,598 |
| latency, line, fit | 279 spread 0, 256, ≤ 12,288 | 279/0, 256, 10,975 | 279/0, 256, 10,975 |
| outline | pinned to 1.2's | the same | the same |
| IR drop, top | within its share | 0.41% | 0.21% |
| DRC, LVS | clean | clean for all three; the extra rules were not run on the new tops | clean for all three; extra rules 0 markers on both tops (drc-extra-base-4, drc-extra-eco-4) |
| scan shift, reset check, partition channels | pass | pass on the base and the changed top | pass on the base and the changed top |
| reset crossings: every held word copied whole | the interface's Crossings | pass (`make reset-crossing`, 1,124 checks, 4 of 4 windows on their edge) | pass (`make reset-crossing`, 1,280 checks, 4 of 4 windows on their edge) |
| reset loads: a reset that meets a held word's load sends no mixed word; one clear for each status_clear | the interface's Crossings, the specification's Resets | fails (`make reset-load-fault`) | pass (`make reset-load`, 320,179 checks, 4 of 4 windows, 94 of 94 status_clear runs) |
| mutants | ≥ 26/30, ≥ 14/20 | 27/30, 19/20; 29/30, 20/20 | 27/30, 19/20; 28/30, 20/20; 28/30, 20/20 |
| delay equivalence with release 1.3's shift register | proved from reset | unchanged partition | unchanged partition |

Power by group in the partition (typical corner, sign-off's per-instance
report split by `scripts/power_breakdown.py`; release 1.3 from
sign-off-chan-10, release 1.4 from sign-off-chan-12):

| group | release 1.3 (mW) | release 1.4 (mW) |
|---|---|---|
| flip-flops | 35.6 | 25.7 |
| SRAMs | 16.9 | 16.9 |
| clock network and gates | 7.5 | 6.1 |
| other buffers, inverters and logic | 15.8 | 16.6 |
| total | 75.79 | 65.26 |
| of it, the delays of stages 3, 4 and 5 (by unit) | 15.9 | 6.1 |

At the top, release 1.4's own cells take 51.0 mW (release 1.3: 48.9 mW) and
the four partitions 261.0 mW (sign-off-top-15). At the slow corner the partition reads 54.4 mW
and the top 260.2 mW, at the fast corner 80.6 and 385.9 mW, and the leakage
at 125 C is 31.9 uW a partition and 166.3 uW for the top with its partitions
(power-corners-4; release 1.3: 32.4 and 167.1 uW).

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
its RTL, the early sign-off of both levels, the reset crossing and reset
load checks and the floorplan check, each with its fault case, and prints the
count of steps passed and failed. Since RTL freeze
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
| `make drc-extra-base`, `make eco-drc-extra` | the base top's and the changed top's GDS through DRC with the kit's extra rules, each in a folder of its own |
| `make eco-paths` | the change's paths before and after, setup and hold at both corners, on sign-off's extraction |
| `make correlation` | the flow's and the router's slack against sign-off's on its 20 worst endpoints, and the transition ratios (after the sign-off runs) |
| `make repeat-build`, `make repeat-check` | both levels and the change built again in `build/second-build`, then compared byte for byte with this build |
| `make band-test` | one routing trial on the floorplan of release 1.3 and on the present one, up to global routing; only the old one may overflow |
| `make spare-reset-test`, `make eco-reuse-test` | the spares stage's refusal of a synchronizer's raw reset, and a second change kept off the spares of the first |
| `make maps` | maps of the layouts with spare groups, the top's reset tree, the change's spares and the congestion |
| `make checks CHECK_STAGE=final` | scan shift, four-state reset, reset crossing, reset load, flat timing (with the clock network transition) and partition channel checks (`doc/checks.rst`) |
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
