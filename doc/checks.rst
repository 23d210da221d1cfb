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
flat-timing        both levels linked flat in the timer,  setup and hold slack are not negative,
                   in each mode at the slow and fast      the core_clk insertion delay and skew
                   corners                                keep the specification's limits, and no
                                                          clock network pin is over 0.4 ns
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
``FLAT_SPEF_SOURCE=own`` extracts its own from each level's routed database,
with nominal rules at both corners.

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

Flat margin of the output ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The output ports keep less setup margin in the flat check than in the top's
own sign-off, because the two take the output budget against different
registers. The SDC gives each output port its budget against a reference
clock pin, which the flow picks from the registers near the mean arrival of
its level's tree. In the top's own sign-off that is a top register, while the
flat check, which sees every register of both levels, takes one near the mean
of the flat tree, which the partitions' registers pull earlier.

On the release 1.3 base the closest port is ``out1_tdata[17]``, at +0.130 ns in
the top's own sign-off and +0.008 ns flat on the flow's extraction
(flat_own_base build of the checks, layout of the release 1.3 base; the top's
figure is sign-off's slow-corner slack item). The 0.122 ns goes as follows.

===================================== ============ ============ ==========
term (ns)                             top alone    flat         flat costs
===================================== ============ ============ ==========
reference pin's clock arrival         2.487        2.255        0.232
launching register's clock arrival    2.356        2.389        0.033
data path, register to port           3.343        3.226        -0.117
clock reconvergence credit            0.000        0.026        -0.026
slack                                 +0.130       +0.008       0.122
===================================== ============ ============ ==========

The top's reference (``u_fit.u_compose.prm_set[86]``, behind a clock gate) is
0.232 ns later than the flat one (a register of ``u_chan2``), and the
launching register (``u_out1``) lies 0.134 ns after the flat reference, so
the flat check loses most of the top's margin to the choice of reference. The
data path is faster in the flat check because it reads the flow's extraction,
without sign-off's maximum-RC factor. Release 1.2 showed the same pattern on
``out2_tdata[31]`` (+0.342 ns alone, +0.009 ns flat).

Most of the data path is hold padding (1.84 ns of delay cells), which the
minimum budget of 0 ns against the same reference needs at the fast corner.
Margin for this port would come from a launching register clocked earlier
relative to the flat mean, or from a reference that both analyses share. The
base layout was not changed for it, because every change of the top's
placement moved its reset recovery path by tenths of a ns.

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
================= ========================================== ==========================================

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
flat-timing-fault        three delay cells in u_chan0's clock at the top  u_chan0's registers 1 ns later or more, and a
                                                                          clock limit missed
partition-channels-fault u_chan3 moved 12 um north                        the channel from u_chan2 to u_chan3 too wide
standalone-sdc-fault     the partition's function SDC of the slow corner  port slack up to 0.172 ns apart from the
                         with a register at the late end of its tree as   source SDC's
                         reference
standalone-sdc-fault     the same file with the clock period in a Tcl     the session stops before timing, because the
                         variable                                         file is not plain SDC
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
