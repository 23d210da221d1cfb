Choice of the FFT word width
============================

The plan put the partition at about 19,000 cells with an internal FFT word
width W of 16, and accepted W from 14 to 18 to bring it nearest that figure.
The partition was synthesized alone at the slow corner from the RTL of commit
b094b16, once as written (W = 16) and once with the FFT stage widths of W = 14
(stage outputs 13, 14, 14, 14, 14, 14, 14, 14 bits, rounding shifts 0, 0, 2, 1,
2, 1, 2, 1, and the last stage moved up by two bits to the fixed output scale).

===== ======= ========== ========================= ============================
W     cells   registers  cell area um² (no macros) estimated setup slack (ns)
===== ======= ========== ========================= ============================
16    32,617  4,400      487,103                   +0.09
14    30,406  4,209      458,821                   +0.02
===== ======= ========== ========================= ============================

Neither width comes near 19,000 cells, because the width is not what sets the
area. A run that kept the hierarchy gives the three twiddle multipliers 13,637
cells and their ROMs 1,305, the coefficient CORDIC 5,919 and the correction
multiply 5,616, against about 6,500 for all butterflies, stages and delays.
W = 14 saves 7% of the cells and costs two bits of rounding noise at the FFT
output (12 dB), enough that a single-bin tone already leaks above the usable
power threshold into its neighbour bin, which breaks the single-tone skip case
of the review (DR-8) in the reference model's tests (five of 55 model tests
fail at W = 14). W stays 16.

The partition is therefore about 1.75 times the planned size, and the top's
own logic (31,380 cells, of which about 22,600 are the fit engine) about twice
its estimate. Both stay within the sign-off size bound (1.5 times the locked
planned cells of 38,000 and 30,000). The outline follows from the measured
area at the required utilization (see the placement records).

What was not done: no W = 18 run, since it can only move the partition further
from the target, and no run at W = 15.
