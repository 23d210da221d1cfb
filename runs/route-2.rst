Second routing of both levels
=============================

The flow of commit 023a63f, run again from a clean build folder, ended the
top at -0.517 ns of setup, and the partition's first whole sign-off (run
sign-off-chan-1 below) failed on the scan enable's slew. The changes below
were judged one run at a time, each from floorplan to GDS of both levels with
four threads (about four minutes a run), and the flow of commit e314bec
carries all of them. Figures are the flow's own at the slow corner unless a
line says otherwise.

SRAM read into the capture registers
------------------------------------

The top's worst paths ran from the banks' read data to ``u_acc.capture_q``::

   5.995    8.688 ^ u_acc.u_bank2.u_macro/A_DOUT[22] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.234    8.922 ^ max_cap19263/X (sg13g2_buf_1)
   0.171    9.093 ^ max_cap17414/X (sg13g2_buf_16)
   0.430    9.523 ^ max_cap17364/X (sg13g2_buf_8)
   0.151    9.674 ^ max_cap17043/X (sg13g2_buf_16)
   ...
           -0.652   slack (VIOLATED)

The read takes 6.0 ns of the 7.142 ns period, and the placer had pulled the
capture registers toward the accumulator logic that they feed, so each read
net got a string of buffers. After global placement, each register that an
SRAM output drives directly, or through buffers alone, is now set beside the
pin, and the buffers are taken out (153 registers and 62 buffers at the top,
34 registers in the partition). The top's final setup slack went from -0.517
to between +0.057 and +0.582 ns over the runs that followed.

Setup repair at the top's placement
-----------------------------------

The router's setup repair at the top's placement stage left -8.35 ns behind
it on ``prm_load`` into ``u_chan3``, from -0.10 ns before it: it undid its
work and left a chain of small buffers on a 2 mm net. A design repair after it
did not mend that (-5.69 ns in a trial session). The top now skips setup
repair at placement and repairs after the clock tree, and its placed setup
slack is +0.193 ns. The partition keeps the repair, which takes it from
-0.99 to +0.22 ns.

Scan enable slew
----------------

Sign-off found eight scan enable pins at 0.945 ns against 0.8 ns, behind one
inverter that the routed repair had not seen, since the functional
constraints hold ``scan_en`` at 0. The enable is now freed for the slew repair
after global routing and for the repair after detailed routing, and the final
stage writes a second limits report with it free. That report is empty at both
levels, and sign-off's electrical check passes (run sign-off-chan-2).

Clock slew
----------

In one run eight leaf buffers behind one driver reached 0.45 ns on the routed
wires against the 0.4 ns clock limit. After the tree is built and again after
global routing, each clock repeater that drives a pin over 0.32 ns is now
raised one size. The final limits reports of the runs after the change are
empty.

Setup margin
------------

The partition ended the flow at +0.034 ns and sign-off's maximum-RC corner at
-0.056 ns (seven endpoints in ``u_correct``). Repair now keeps 0.15 ns in hand
at both levels, and the partition ends the flow at +0.283 ns.

Scan outputs after reset
------------------------

The four-state reset check on the routed netlists found ``scan_out[0]``,
``[5]``, ``[10]`` and ``[15]`` unknown after reset: each partition's first
chain ended on an SRAM capture register, whose data are unknown until the
memory is written. The top's scan outputs are now gated by ``test_mode``, so
they are 0 in function mode, as in the RTL, and the chains are stitched so that
none ends on a register without reset. The scan shift and reset checks, and
the floorplan check, follow the chains through the gates.

Shift-mode crossings
--------------------

The flat timing check found hold at -0.919 ns in shift mode on paths from
``u_ring.config_high_q`` to ``u_cfg_core.manual``: the shift constraints timed
the ring and core clocks as one. In shift every chain stays in one domain and
the functional crossings capture nothing, so they now keep the one-period
bound and no hold check, as in function mode.

Via resistance
--------------

Sign-off's second run of the top failed hold at the fast corner by 0.082 ns
on ring_clk paths into ``u_ring.chain_q``, where the flow had reported
+0.054 ns. The capture clock ran through a trunk that sign-off extracted at
794 ohms and the flow at 125. The platform's wire model sets the vias at 2
ohms a cut, and the kit's technology LEF gives 20 (Via1 to Via4). The flow's
estimates now take the LEF's via resistance, and every extraction takes the
LEF's resistance of every layer (733 ohms on that trunk). The extraction also
gave up a timing shortcut of the router that sign-off does not take.

With the vias at their real resistance the tree builder's long branches
showed: one gated ring_clk net of 3 mm fed four leaf inverters, one of them
635 um south of its driver and three 400 um north, and reached 0.45 ns
against the 0.4 ns clock limit in the flow's extraction. The ring's
registers had been pulled over 1.6 mm of the column. A placement region that
gathered the ring at the column's south end, as the floorplan plans it,
overflowed global routing across the bank bands (1,280 nets over 649
tracks), and so did the same region with the core's configuration and status
registers (1,397 nets), so neither was kept. The top's repair after routing
now keeps the slew margin of the earlier repairs, and its tree is evened out
to 0.22 ns at the slow corner, since sign-off holds register clock pins to
150 ps at the typical corner.

Results
-------

The runs route-2a to route-2i of the table in this folder each took one or
more of the changes above. The last, on the flow of commit 638f41b, whose
routed repair of the top also holds data slew to 0.7 ns (15 pins mended):

========== ============= ======== ===== ======== ======================= ====
level      stage         WNS (ns) TNS   hold     GR overflow (tracks)    DRC
========== ============= ======== ===== ======== ======================= ====
azeq_chan  placement     +0.148   0     n/a      n/a                     n/a
azeq_chan  global route  +0.319   0     +0.078   9 (derated capacity)    n/a
azeq_chan  final         +0.281   0     +0.099   n/a                     0
azeq_top   placement     -0.080   -0.08 n/a      n/a                     n/a
azeq_top   global route  +0.520   0     -0.020   628 (derated capacity)  n/a
azeq_top   final         +0.435   0     +0.069   n/a                     0
========== ============= ======== ===== ======== ======================= ====

Standard-cell area without macros is 604,272 um² in the partition and
685,081 um² at the top. Clock figures from the flow's own reports: partition
core_clk latency 1.199 to 1.581 ns (skew 0.382 ns) slow; the top's own
registers 2.369 to 2.878 ns (skew 0.509 ns). All 149 trunks of the partition
(lowest 97.0% on Metal4 and above) and 260 of the top (lowest 95.1%) carry
the double rule. The flow's final limits report, with scan_en and test_mode
free, lists three ring_clk leaf inputs at 0.40 to 0.46 ns against the 0.4 ns
clock limit on its own extraction. The sign-off runs of these layouts are in
``signoff.rst``.

Partition balancing
-------------------

Judged flat, the partitions' registers came 0.19 ns later than the latency
that their own run reports, because the top's tree drives their clock pins
with a slower edge than the partition's own port. Balanced against the lower
figure, the top's registers ran early and the flat skew was 0.810 ns
(run route-2f). Balancing now adds those 0.19 ns, and the flat check passes.

Tried and dropped
-----------------

* A repeater halfway to the farthest load of a clock branch behind the
  largest driver: the top's own skew rose to 0.94 ns.
* Moving such loads to the nearest driver of the same tree, level and
  polarity: the slew misses went, but two drivers broke the fan-out limit of
  8 and the flat skew was 0.768 ns.
* Raising each driver over the target and then lowering the leaf inverters
  behind drivers of the largest size: the top's own skew rose to 0.84 ns.
* Output hold margin of 0.6 ns in the repairs: with the tighter tree the
  output streams then missed setup by 0.082 ns in the flat check, so the
  margin is 0.35 ns.
