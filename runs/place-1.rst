First placement of both levels
==============================

Both levels were synthesized from the RTL of commit b094b16 and placed on the
designed floorplan with four threads: floorplan from the utilization, macros
and pins by query, regions, power grid, scan swap, global placement, scan
stitching by location, repair and detailed placement. Each level took about
44 s end to end.

========== ======================= ====================== ============ ============== =========
level      die (um)                placeable core (um)    utilization  WNS / TNS (ns) hold (ns)
========== ======================= ====================== ============ ============== =========
azeq_chan  3,221.28 x 450          3,216.48 x 442.26      53.0 / 55.2  +0.188 / 0     +0.029
azeq_top   4,332.00 x 1,970        column 1,008 x 1,961.8 52.0 / 57.3  -0.449 / -1.106 -0.633
========== ======================= ====================== ============ ============== =========

Utilization is given at the start and after placement. The partition's regions
came out at 48.2%, 52.8% and 48.2%, and its five chains hold 888 or 889
flip-flops. The top has five core_clk chains of 752 or 753 and one ring_clk
chain of 917.

Findings
--------

The partition closed with margin. Its worst path is the read data of the
64-word delay macro into its capture register (+0.188 ns).

The top missed the target of -0.36 ns for two reasons:

* ``u_chan3/scan_out[0]`` to ``scan_out[15]`` (-0.449 ns). The partitions'
  chain outputs cross the die to the south edge and were timed against the
  stream budget of 3.6 ns. The chains carry no data in function mode and their
  ports are timed by the shift mode, so the function mode now gives them the
  whole cycle.
* ``u_core_reset_sync.stage2`` to ``u_chan3/core_rst_n`` (-0.413 ns). The core
  reset synchronizer sat at the south end of the column, 2 mm from the
  northern partition's reset pin. It is now placed at mid-height of the stack
  on the column's west edge.

The die came out at 2.2:1 rather than about 1.7:1, because the partition is
larger than planned and its height was held at 450 um. The partition height is
now chosen so that the top comes out at 1.7:1. The placer also left four cells
outside the top's column, so the floorplan check of the top failed. Hold is
before the clock tree and is not judged.
