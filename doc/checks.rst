Project checks
==============

Sign-off times each level on its own, runs the bench and proves the
netlists, but it does not shift the scan chains, does not look for unknown
outputs after a reset, and times the top against the partition's Liberty view
instead of its registers. The project's own checks in ``checks/`` cover these
gaps and the floorplan target that no other check measures. Each one runs
with ``make`` from the repository root, writes its report under
``build/checks/`` and exits non-zero on any miss. A missing netlist, report
or log, a simulator or timer that stops early, and a line that cannot be read
all count as a miss.

Checks
------

================== ====================================== ==========================================
target             what it runs                           passes when
================== ====================================== ==========================================
clock-gate-model   ``sg13g2_slgcp_1`` from the kit's      the gate passes exactly the enabled clock
                   Verilog in the simulator               edges and no partial pulse when the enable
                                                          rises with the clock high
scan-shift-chan    shift simulation of the partition      every chain shows a known pattern after
                   netlist with the kit's cell models     exactly as many clocks as it has
                                                          flip-flops in the netlist, and every
                                                          flip-flop is on a chain
scan-shift-top     the same on the top netlist with the   the same for all 26 chains, the 20 through
                   partition netlist under it             the partitions included
reset-x-rtl        four-state simulation of the RTL top   every outN_tvalid, outN_tlast, ring_so and
                   with idle inputs                       scan_out bit is 0 or 1 in every cycle
reset-x-netlist    the same on the top and partition      as above
                   netlists
reset-crossing     RTL top with a core reset just ahead   every word the ring's status register
                   of the ring's copy of the status and   takes is one the snapshot held whole, and
                   a ring reset just ahead of the core's  every configuration the core takes is one
                   take of a configuration, part of each  the ring held whole or the defaults, and
                   held word cleared late                 each case met its edge
reset-load         RTL top with a reset that clears part  a status read in a core reset returns the
                   of a held word's sources before its    last snapshot published before it, the core
                   loading edge and the rest after it,    holds its word or the one sent until the
                   and ring resets 1 to 23 core cycles    defaults, every status read keeps an error
                   after the core takes a status_clear    that came after the clear, and each
                                                          status_clear update clears once
flat-timing        both levels linked flat in the timer,  setup and hold slack are not negative,
                   in each mode at the slow and fast      every output port keeps 0.03 ns of setup
                   corners                                and hold, the core_clk insertion delay
                                                          and skew keep the specification's
                                                          limits, and no clock network pin is over
                                                          0.4 ns
partition-channels the top's DEF and the partition's      no plain channel between stacked
                   abstract                               partitions is wider than the
                                                          specification's limit
================== ====================================== ==========================================

``make checks`` runs them all and ``make checks-faults`` runs the faulty
inputs below. The netlists and DEF are taken as the layout flow left them:
the checks never start the flow, and a missing file fails the check.

``CHECK_STAGE`` selects the netlists, ``place`` (the default) or ``final``.
For placed netlists the flat timing estimates parasitics from the placement.
For routed ones it reads the SPEF that sign-off extracted for each corner
(``build/signoff/LEVEL/parasitics/CORNER.spef``), or with
``FLAT_SPEF_SOURCE=own`` the flow's own extraction of each level's routed
database, made as sign-off makes it (Correlation with sign-off, below), so that
the two sources give the same SPEF but for its header.

Scan shift
~~~~~~~~~~

The testbench holds ``scan_en`` and ``test_mode`` at 1 and both resets
inactive, as the tester does, and clocks core_clk and ring_clk together at
the shift rate (50 ns). It shifts 1,100 zeros into every chain, then a
64-bit pattern led by a one, then zeros again, and reads every ``scan_out``
bit before each rising edge. The chain length is the number of clocks after
which the leading one appears. The whole pattern must follow it unchanged,
and no bit may be unknown once the zeros have passed through. Separately,
``checks/scan_chains.py`` traces each chain through the netlist from
``scan_in`` to ``scan_out`` (through buffers and inverters, through the top's
gates that hold each scan output at 0 unless ``test_mode`` is 1, and through
the partition's netlist at the top), and the simulated length must equal the
traced count.

The trace itself is ``flow/scan_trace.py``. The floorplan check runs it on the
placed DEF, and ``flow/scan_description.py`` on the routed netlists for the scan
description of each level (``build/LEVEL/scan.rst``). Each net of a chain must
lead to exactly one next stop: a flip-flop's scan input, a partition's
``scan_in`` pin or a ``scan_out`` port. A gate counts as a test gate only when
its other input comes from ``test_mode`` through buffers or an even number of
inverters.

Reset and unknown outputs
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench starts from an unknown state, asserts both resets before the
first clock edge, releases them between edges and then runs 3,000 core_clk
cycles. It then applies a core reset alone and a ring reset alone, each
followed by 3,000 cycles, with ring_clk running asynchronously to core_clk.
Every output above is sampled at each falling core_clk edge. While the core
is in reset every outN_tvalid must also be 0, and while the ring is in reset
ring_so must be 0.

Reset crossings
~~~~~~~~~~~~~~~

The configuration and the status cross between the clocks as held words
(Rosefinch-AZEQ interface, Crossings), and each side's reset must leave the
word that the other side may be copying as it is. Zero-delay simulation
clears every bit of a register at once, so ``checks/reset_crossing_tb.sv``
models the spread of the reset tree. It asserts ``core_rst_n`` about 1 ns
before the ring_clk edge at which the ring copies the status, and holds the
bits of parameter sets 2 and 3 of the snapshot at their old value from then
until 1 ns after that edge. In the same way it asserts ``ring_rst_n`` before
the core_clk edge at which the core takes a written configuration and holds
the upper part of the ring's configuration register. Each case runs for both
directions of its toggle. A case whose window misses its edge, or in which
the receiving side did not copy, is a fault. The check runs on the RTL alone.

``checks/reset_load_tb.sv`` covers the sending side. It forces the early
part of the registers that a reset clears to their reset values 1 ns before
the edge that loads a held word, and lets the reset reach the rest 1 ns after
it: the sticky bits, fit counts and parameter sets 0 and 1 before a refresh
of the snapshot, and bits 34 to 0 of the shift register before the load of an
update, each for both directions of the toggle. It also writes a
status_clear, makes a bad line set line_error 2 or 6 cycles after the core
takes it, and asserts ``ring_rst_n`` 1 to 23 core cycles after the take for
four or five ring_clk cycles. A status read must then still show the error,
and the core must pulse status_clear once. The check runs on the RTL alone,
with one split of each word and one clock phase for each delay.

Delay mutants
~~~~~~~~~~~~~

The feedback delays of stages 3, 4 and 5 (``azeq_fft_delay``) are split into
banks, and a count of their own selects the bank that shifts and the bank
that is read. Sign-off's mutants check draws 50 mutants over the whole
partition, so it seldom lands in that count and select. ``make
delay-mutants`` makes them by hand: ``scripts/delay_mutants.py`` writes an
edited copy of the delay for each mutant under ``build/delay-mutants/`` and
runs every run of the partition bench on it in the simulator. Each mutant is
aimed at one delay, and at one bank where the banks differ, while the other
instances run as written.

==================================================== ======= ================
change                                               mutants aimed at
==================================================== ======= ================
count clocked by the free clock (runs on in a stall) 3       each delay
select reads the bank of count + 1                   3       each delay
select reads the bank of count - 1                   2       stages 3 and 4
every bank gate takes the next bank's count          3       each delay
one bank gate takes the next bank's count            10      each bank
one bank gate ignores advance                        10      each bank
one bank keeps its words over a core reset           10      each bank
every bank gate held open by its test enable         3       each delay
==================================================== ======= ================

Every register starts at 0 in these runs, so that a bank that keeps its
words over a reset is killed by what a reset in traffic leaves behind, and
not by an unknown start value. The unchanged delay runs as well and must
pass every run. A mutant is killed when a run prints ``BENCH FAIL``. A run
that prints neither that nor ``BENCH PASS`` as its last line, or that does
not start, is an error. The check fails on any survivor or error, and
``build/delay-mutants/report.txt`` lists the runs that kill each mutant.
``make delay-mutants-fault`` makes each of the eight changes on no delay, and
the check must then fail with eight survivors. Both targets are part of
``make test``.

Two changes are left out because no function-mode run can kill them. A
count that is not cleared by the core reset changes no output, since the
reset clears every bank with it and the count only names the bank that takes
the next word. A bank gate whose test enable is tied low differs only in
scan shift, which only the scan shift check on the netlists would show.

Flat timing
~~~~~~~~~~~

``checks/flat_timing.tcl`` reads the top netlist and the partition netlist,
links the top, reads the top's SPEF and the partition's SPEF under each
``u_chanN`` instance, and reads the project SDC of the mode with propagated
clocks. Each mode and corner is a session of its own. Insertion delay is the
latest core_clk arrival at a flip-flop clock pin, with the late derate, and
skew is the latest minus the earliest of those arrivals, over the registers
of both levels. The SRAM clock pins are reported but not counted in the skew.
The report gives the arrival range of the top's registers and of each
partition instance.

The clock transition limit of 0.4 ns is judged at every input pin of the clock
network: the pins that the clock ports reach through buffers, inverters and
clock gates, across the partitions' clock pins, so the inputs of the tree's
own buffers count as well as register clock pins. Sign-off's clock check holds
only register clock pins, at the typical corner, to its 150 ps, and its
transition check holds every pin to the 0.8 ns data limit, so neither judges
the tree's inner pins against 0.4 ns at the slow corner. The report names
the worst pin of each clock and level, so core_clk in the partitions and at
the top and ring_clk can be read apart.

Output window, flat
^^^^^^^^^^^^^^^^^^^

The SDC gives each output port its budget against a reference clock pin near
the mean arrival of the level's tree. In the top's own sign-off that is a top
register, while the flat check, which sees every register of both levels,
takes one near the mean of the flat tree. The flat check is the one that sees
the block as the receiving block will, so it is the one the outputs must meet.
It also lists every output port's setup and hold slack
(``build/checks/flat/MODE.CORNER.ports``) and fails when any port keeps less
than 0.03 ns of either, at either corner.

Release 1.3 missed flat setup by 0.076 ns at ``out1_tdata[17]``. Each output
path carried about 1.84 ns of delay cells at the slow corner, which the flow
put there for hold: its constraints pad output hold by ``output_hold_pad``
beyond the SDC, 0.35 ns in release 1.3. Read side by side on sign-off's
extraction, flat hold at the fast corner came out at the pad plus about
0.04 to 0.07 ns, and every ns of hold padding at the fast corner cost about
three ns of setup at the slow one. The pad is now 0.15 ns:

================================ =============== ======================
layout (flat, sign-off's RC)     pad 0.35 ns     pad 0.15 ns
================================ =============== ======================
worst output setup, slow         +0.300 ns       +1.029 ns
worst output hold, fast          +0.418 ns       +0.192 ns
delay cells at the top           1,598           1,286
================================ =============== ======================

(trial-top-r0 and trial-top-r0-pad15, the same floorplan and sources but the
pad; run record Release 1.3 finished, Top trials.) On the base of release 1.3 as built
(base-3, commit f241939) the outputs read (checks-own-base-3):

========================= ======================== ========================
output ports, flat        slow corner              fast corner
========================= ======================== ========================
worst setup               +1.083 ns out0_tuser[6]  +2.399 ns out0_tuser[6]
worst hold                +0.612 ns out3_tdata[19]       +0.211 ns out3_tdata[19]
========================= ======================== ========================

The remaining pad keeps flat hold near 0.2 ns, so that a metal-only change,
which reroutes nets near the output registers, and the receiving block's own
clock spread cannot take it under the 0.03 ns margin. The output registers'
clock arrival against the flat reference was not balanced by hand: with the
pad given back, setup has a ns to spare, and the early leaves of the top's
tree are lifted for skew (Clock skew at the top, in the specification's
floorplan), which moves the output registers with them.

Correlation with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts each level's DEF with the open extractor on the kit's rules
and scales the capacitance by corner: 1.12 at the slow corner (maximum RC),
0.88 at the fast one (minimum RC). The router's own extractor, given the same
rules and commands, reads about 7% more capacitance (median over the
partition's nets, 0.41 to 1.72 times net by net), so the flow's timing on it
missed sign-off's by up to 0.1 ns. The flow's final report, the levels' timing
views, the standalone constraints and the own flat check therefore take the
open extractor's SPEF of the written DEF (``flow/extract.tcl``) with sign-off's
scale for the corner loaded. The repairs inside the router, after routing,
still time on its own extraction, so their margins come from the gap between
the two.

``make correlation`` times sign-off's 20 worst endpoints of each side (setup
and recovery; hold and removal) at each corner of each level in sessions of
one corner, on the flow's final extraction and on the router's own, and sets
each beside sign-off's slack (``CORR_SIGNOFF_LEVEL`` names the sign-off run;
report ``build/checks/correlation/LEVEL.txt``). It also gives the ratio of
sign-off's transition to the router's at the 20 worst clock pins and data
pins at the slow corner. On the recorded runs of this release
(sign-off-chan-10 and sign-off-top-12 on the release commit, run
correlation-1), the flow's or the router's slack minus sign-off's, over the
20 endpoints of each row (a positive gap is optimism):

======================= ================= ======================= =======================
gap to sign-off (ns)    corner, side      flow's final extraction router's extraction
======================= ================= ======================= =======================
``azeq_chan``           slow, setup       -0.001 to 0             +0.018 to +0.104
``azeq_chan``           slow, hold        0 to 0                  -0.081 to -0.001
``azeq_chan``           fast, setup       0 to 0                  -0.048 to -0.032
``azeq_chan``           fast, hold        0 to 0                  -0.014 to +0.022
``azeq_top``            slow, setup       -0.001 to 0             -0.015 to +0.099
``azeq_top``            slow, hold        -0.001 to +0.001        -0.025 to +0.030
``azeq_top``            fast, setup       -0.099 to -0.098        -0.133 to -0.117
``azeq_top``            fast, hold        0 to 0                  -0.008 to +0.046
======================= ================= ======================= =======================

The flow's figures equal sign-off's within 0.001 ns at both levels and
corners but one: the top's setup at the fast corner reads about 0.1 ns lower
in the flow, at endpoints with over 2.4 ns of slack, where the port budgets'
reference pin that the helper picks in the flow's session differs from
sign-off's. That gap is on the safe side and far from any limit. The partition's views,
built on that extraction, carry sign-off's parasitics into the top. The router's figures set the margins of
the repairs that run on it:

* the routed hold margin (0.08 ns at the top, 0.02 ns in the partition)
  covers the router's optimism on hold at the fast corner, up to +0.046 ns at
  the top and +0.022 ns in the partition. The partition's 0.02 ns is 0.002 ns
  short of its largest gap; its layout is release 1.3's, kept unchanged, and
  sign-off reads its hold at +0.050 ns.
  The top's margin was 0.05 ns until the address hold of ``u_acc/u_bank1``
  read +0.019 ns at sign-off's fast corner on base-2 (sign-off-top-12a),
  0.031 ns under the router's figure;
* the setup margin of 0.15 ns, which the repairs at the clock tree and at
  global routing keep on the placement and routing estimates, is above the
  router's optimism on setup at the slow corner, up to +0.104 ns in the
  partition and +0.099 ns at the top;
* the routed transition targets divide the limits by the worst ratio seen:
  the kit's 1.21 (clock) and 1.105 (data) stand for the partition, where the
  ratios were up to 1.117 and 1.104, and the top takes 1.25 and 1.12 from its
  own on the trial before the release (1.249 and 1.117, trial-top-r0-lift).
  On the release's top the ratios read up to 1.187 and 1.122: the data
  ratio is 0.002 over the setting, and the worst data pin reads 0.626 ns at
  sign-off against the 0.7 ns margin.

No new margin was stacked on the extraction: the repairs that time on
sign-off's extraction itself (none do yet) would need none.

Repeatability
~~~~~~~~~~~~~

``make repeat-build`` builds both levels and the change again from the same
sources in a second folder, ``build/second-build`` (``REPEAT_BUILD`` names
another), and ``make repeat-check`` compares the two builds
(``scripts/compare_builds.py``): the synthesized netlists, the final DEF,
the final netlists and the GDS of the partition, the base top and the changed
top must be equal byte for byte. The report lists the SHA-256 of every file
in both builds and fails on any file that differs or is missing
(``build/repeatability.txt``). ``make repeat-check-fault`` copies this build's
files, moves one placed cell of the top's DEF by one database unit, and
expects the comparison to fail on that file.

The GDS is written without the write times that GDSII carries in its header
and in every cell (``flow/gds.py``), so that its digest is a fingerprint of
the layout. Release 1.2's clean clone had matched the working build only by
geometry for that reason.

Release 1.3 saw the flow's top setup at +0.084 and -0.059 ns in two builds of
its sources in different folders. The cause was looked for in the flow's
scripts and the machine's runs: no script takes an order from the file
system, every Python set that reaches an output is sorted first, no absolute
path or folder name enters a name or a sort key, the only time stamps were
the GDS headers, and every session runs at the pinned four threads. Two builds
of release 1.3's sources (commit dc3d1c0) in folders of other names, on this
machine, then gave equal DEF and netlists at every stage of both levels, so
the difference was not reproduced and its cause was not found; the records of
release 1.3 do not keep the second build's inputs. The check above now stands
for any later case (runs repeat-1 and repeat-2; run record Release 1.3
finished, Repeatability).

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

``make standalone-sdc`` holds the package's constraints to the repository's
(Rosefinch-AZEQ integration, Constraint files). For every level, mode and
corner, ``flow/port_slack.tcl`` times the routed database on the flow's
extraction twice, each time in a session with that one corner loaded: once
with the source SDC, whose helper picks its reference pins in that session,
and once with the package's file of that corner. Each session lists the
worst setup and hold slack of every signal port. A port without slack must
be held constant by the mode or reach no check, and any other port stops the
session. ``flow/port_slack_report.py`` compares the two lists and fails when
a list is missing or unreadable, when the lists name different ports, or
when any slack differs in its printed digits (1 fs). The report is
``build/LEVEL/reports/standalone_sdc.rpt``.

Before it times anything, the session with the package's file reads the file
in a Tcl interpreter that knows only SDC commands and object queries, as a
strict SDC reader would. A variable, a loop, a ``source`` line or the helper
left in the file stops the session.

The comparison sees only what moves the worst slack of a port. The
transition limits, the case analysis and the exceptions between registers are
written by the same script as the port budgets but are not compared. Reading
the slow files at the typical and fast corners also fails the comparison, by
up to 0.085 ns, so a file read at the wrong corner is caught.

Spare cells
~~~~~~~~~~~

The spares stage gives each spare flip-flop the reset of the nearest register
on the free clock, but never the raw reset of a reset synchronizer. The stage
finds the synchronizers by structure: a flip-flop whose D is a tie cell's 1,
whose Q is the D of a second flip-flop on the same reset, and whose reset comes
from an input port through buffers alone. Every net of that port's buffer tree,
which carries the raw reset to the synchronizer's own flip-flops and to the
test bypass of its output multiplexer, is kept off the spares. Where the
nearest register is on such a net, the spare takes the reset of the nearest
other register within the spare reach of 150 um, and without one the stage
stops. Note that any register chain that loads a constant 1 straight after a
port's reset is taken for a synchronizer as well.

A spare is used when one of its data inputs (D, or A, B and the like) is off
its group's tie, or when its output drives a load. A spare flip-flop's clock,
reset, scan enable and scan input are connected from the start, and its output
may drive the next stop of its own chain (a scan input, a partition's scan
input, or the gate before a scan output port) through buffers and hold delays.
The metal-only ECO stage takes the free spares of its start database by this
rule, so a later change keeps off the spares of an earlier one, and it stops
when a gate is pinned to a used spare with ``spare=INSTANCE``. The spare cell
lists apply the same rule to the routed DEF.

The repairs after placement may resize a spare flip-flop, because spare flops
are left free for the clock tree builder (four at the top of release 1.3 became
``sg13g2_sdfrbpq_2``). The ECO stage therefore knows a spare by the cell that
the spares stage placed, which its name gives (``spare_07_sdfrbpq_1``), and
offers it for that cell's functions in whatever drive strength it has now. The
spare is taken as it is and never resized, since the frozen check counts a
resized cell. Its output pin is found by direction, and its input pins are
those of the placed cell. A spare whose present cell is not the placed cell
in some drive strength is not offered, and the stage says so. The spare check
fails when a change names a spare in another drive strength than the start
layout has.

Each rule is seen to fail on a bad input:

================= ========================================== ==========================================
target            input                                      expected result
================= ========================================== ==========================================
spare-reset-test  the top's global placement with every      the spares stage stops at the first spare
                  register reset taken off but the core      flip-flop, which would take the raw reset
                  reset synchronizer's
eco-reuse-test    a second change (``eco/reuse``) on the     the stage of release 1.3 takes four used
                  changed top, run by the stage of release   spares, which the spare check reports; the
                  1.3 and by the present one, and a gate     present stage takes free ones and agrees
                  pinned to release 1.3's end flag flop      with the DEF on the 38 used spares; the
                                                             pinned gate stops it
eco-resized-test  a flop placed at the data pin of the       the stage before the rule takes another
                  first free spare flop that the repairs     spare flop, which the spare check reports,
                  resized on the base top, and one pinned    and stops on the pinned gate. The present
                  to it                                      stage takes the resized spare as it is
================= ========================================== ==========================================

Banked feedback delay
~~~~~~~~~~~~~~~~~~~~~

The feedback delays of FFT stages 3, 4 and 5 are banked (``azeq_fft_delay``)
and hold other registers than the shift register of release 1.3, so a proof
that pairs registers cannot compare the two. ``make equiv-delay`` proves each
banked delay equal to that shift register as a sequential circuit, over the
ports ``in_word``, ``advance``, ``rst_n`` and ``out_word``. Both sides are
wrapped in ``equiv/delay/`` with equal ports, and each wrapper makes its stage
clock from ``clk`` through ``azeq_clock_gate``, enabled by ``advance``, as the
FFT does.

===== ===== ===== =====
stage DEPTH WIDTH BANKS
===== ===== ===== =====
3     32    32    4
4     16    34    4
5     8     36    2
===== ===== ===== =====

The equivalence checker starts both sides with ``rst_n`` low for one clock,
which clears every register, and then compares ``out_word`` at every later
clock phase with no bound on time. ``advance``, ``in_word`` and ``rst_n`` are
free and ``scan_en`` is held at 0. The clock gates stay kit cells with their
latch, so a bank is clocked only where its enable was set before the rising
edge. The check passes only on a verdict of equality for all three sets. A run
that ends without a verdict fails. The banked stages and their parameters are
read from the instances in ``rtl/azeq_fft.sv``, and the delay's depth and
word width are derived from them as the stage derives them.

The reset may be asserted at any time but is released only inside a cycle,
as ``core_rst_n`` is in the chip. It comes from the top's reset synchronizer,
and sign-off's recovery and removal checks place its release at every
register after the removal time of one rising edge of ``core_clk`` and before
the recovery time of the next. Its clock-gating setup check holds every bank
gate's enable, which contains ``!rst_n``, to the next rising edge. The proof
models this in both wrappers alike. No register takes the edge at which its
clear ends, and a release while the clock is low reaches the gate's latch
before the next edge. A release at the edge itself is left out, so the proof
holds for a layout that passes those three timing checks and for no other. The
release at the edge matters because the bank gates are open while the reset
is asserted, so at such an edge every bank would shift in ``in_word`` with the
reset already released. ``make equiv-delay-fault`` therefore also runs the
unchanged RTL with the release allowed at the edge, and that must be found
unequal on every stage.

The gates of ``azeq_fft_delay`` are open in reset so that a simulation that
starts with the reset already low still clocks every bank once, since the
simulator clears an asynchronously reset register only on a reset edge or a
clock edge. In the proof the clear acts while the reset is low, so gates that
are closed in reset are equal to open ones. ``make equiv-delay-equal`` proves
this on all three stages. It runs outside CI for its run time.

``make equiv-delay-release`` compares each whole banked stage with the stage
of release 1.3 (commit 763a0aa), the butterfly and output registers included,
in the same way and with the same reset timing. It runs outside CI, since
stage 5 is not decided by the equivalence checker within its budget. A stage
without a verdict is then proved with SymbiYosys (abc pdr), in which the gate
is the latch of its Liberty statetable and every flip-flop and latch runs on
the formal clock. A flip-flop of that model never takes the edge at which its
clear ends, so it releases the reset inside the cycle as the checker's job
does, and a release at the edge cannot be posed there.
``make equiv-delay-release-fault`` runs the faulty copies on whole stages with
the equivalence checker, and those of stage 5 also with the open tools.

Faulty inputs
-------------

Each check has been seen to fail on a faulty copy of its input, which its
``-fault`` target builds under ``build/checks/faults/`` (the standalone
constraints' under ``build/azeq_chan/far_reference/``) before it runs the
check and expects the failure for the stated reason.

======================== ================================================ ===============================================
target                   faulty input                                     expected failure
======================== ================================================ ===============================================
clock-gate-model-fault   the gate's enable latch replaced by a buffer     a partial clock pulse
scan-shift-fault         the partition's first scan flip-flop with its    chain 0 never shows the pattern, while the
                         scan enable tied low                             trace of the netlist still passes
reset-x-fault            the ring's shift register without its reset      ring_so unknown in reset
reset-crossing-fault     the status snapshot and the ring's configuration mixed status words and mixed configurations,
                         register cleared by their own domain's reset     with all four windows meeting their edge
                         (``checks/reset_crossing_fault.patch``)
reset-load-fault         the four files of the crossings as in release     a mixed snapshot, mixed configurations, lost
                         1.4.1 (``checks/reset_load_fault.patch``)        line_error reads and double clears, with all
                                                                          four windows meeting their edge
flat-timing-fault        three delay cells in u_chan0's clock at the top  u_chan0's registers 1 ns later or more, and a
                                                                          clock limit missed
flat-ports-fault         the top's function SDC with the output streams'  the output window's rule alone fails (worst
                         setup budget grown until their worst flat setup  output setup +0.010 ns, under 0.03 ns), while
                         is 0.01 ns                                       setup itself is met
repeat-check-fault       a copy of this build with one placed cell of     the comparison fails on that DEF
                         the top's DEF moved by one database unit
band-test-fault          the band test's two global-routing logs          the test fails: the new floorplan then seems
                         swapped                                          to overflow and the old one not
partition-channels-fault u_chan3 moved 12 um north                        the channel from u_chan2 to u_chan3 too wide
standalone-sdc-fault     the partition's function SDC of the slow corner  port slack up to 0.172 ns apart from the
                         with a register at the late end of its tree as   source SDC's
                         reference
standalone-sdc-fault     the same file with the clock period in a Tcl     the session stops before timing, because the
                         variable                                         file is not plain SDC
equiv-delay-fault        the banked delay with the bank gates enabled one a difference at ``out_word`` in every stage
                         count late, with the count on the free clock (so
                         it runs on in a stall), and with a clock gate
                         without its latch, each on all three stages,
                         under ``build/azeq_chan/equiv-delay/faults/``,
                         and the unchanged delay with the reset released
                         at a rising clock edge
======================== ================================================ ===============================================

Targets and where they are measured
-----------------------------------

Every target of the requirements is measured once. The table gives the place
for those that sign-off does not measure by itself.

============================================ ======================================================
target                                       measured by
============================================ ======================================================
latency, equal latency, cycles per line      bench figures, goals in the sign-off configuration
fit within three quarters of a burst         bench (``fit_cycles`` against the budget)
insertion delay and skew, judged flat        flat-timing
setup and hold across the partition edge     flat-timing
0.4 ns transition on the clock network       flat-timing
full scan, chain length                      scan-shift-chan, scan-shift-top
known outputs after each reset               reset-x-rtl, reset-x-netlist
plain channels between partitions            partition-channels
utilization, outline, pin sides, macro       floorplan check of the layout flow
orientation, routing layers, scan chains
clock trunk width, spacing and layers        trunk report of the layout flow
============================================ ======================================================

The simulations run without cell delays. Zero-delay clock trees were seen to
keep shifting correctly in the simulator, but the checks do not replace a
timed gate-level run.
