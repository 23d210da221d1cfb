Partition area, release 1.2
===========================

Release 1.2 takes standard-cell area out of the hardened partition
``azeq_chan`` without changing any output bit or cycle. This record covers
the RTL changes of the twiddle multipliers, the coefficient path and the
correction, from commit bd21585 (release 1.1 RTL, high-effort synthesis) to
commit 016240b. The latency stays 279 cycles, the swap slot and the register
stages of every unit stay as they were, W stays 16 and both SRAMs stay.

Every figure is from the slow corner. Flat areas come from ``make synth-chan``
(high effort, flat), unit areas from ``make size`` (every module kept, so a
unit is its own logic) and register counts from the flat netlist by instance
name. Standard-cell area is the synthesis area less the two SRAMs
(192,533 um²).

Result
------

The flat partition holds 441,588 um² of standard cells against 489,029 at
bd21585, 47,441 um² (9.7%) less, and 4,190 registers against 4,442. At
63.5 um² a routed register, the 252 registers alone are worth about
16,000 um² after layout. Synthesis still meets the clock, with 0.004 ns to
spare by its layout estimate (0.02 ns at bd21585). The latest path runs in the
first twiddle multiplier, from ``u_fft.u_twiddle1.factor_sum[8]`` to
``part_real_high[20]``. From ``build/azeq_chan/synth/results.txt``::

  bd21585:  cells 32634   registers 4442   area 681562.012
  016240b:  cells 28808   registers 4190   area 634121.236

======= ============================================= ========== ========== =========
commit  change                                        flat area  registers  slack
                                                      (um²)                 (ns)
======= ============================================= ========== ========== =========
bd21585 release 1.1                                   489,029    4,442      +0.020
4abf41f third twiddle by quarter turns and constants  468,059    4,332      +0.009
b826e65 coefficient front end, trimmed angles         456,028    4,233      +0.006
dbe0182 twiddles 1 and 2 without saturation           452,161    4,225      +0.001
69b1ca9 correction registers at their ranges          449,997    4,217      +0.005
86d2c3d CORDIC from the signed start vector           446,898    4,190      +0.005
016240b first-quadrant twiddle tables                 441,588    4,190      +0.004
======= ============================================= ========== ========== =========

Units
-----

================================ ======== ========== ========== ========== ======= =======
unit (kept hierarchy)            commit   cells      cells      area (um²) area    regis-
                                          before     after      before     after   ters
================================ ======== ========== ========== ========== ======= =======
third twiddle with its table     4abf41f  4,600      2,432      52,941     28,060  228→118
coefficient path                 b826e65  5,788      5,229      84,921     75,407  675→576
twiddles 1 and 2 with tables     dbe0182  10,001     9,520      112,212    107,512 440→436
correction                       69b1ca9  5,476      5,258      62,935     60,585  280→272
coefficient path                 86d2c3d  5,215      4,906      75,404     71,130  576→549
twiddles 1 and 2 with tables     016240b  9,575      9,148      108,095    104,261 436
================================ ======== ========== ========== ========== ======= =======

The "before" of each row is the kept run of the commit ahead of it, so a
unit's figures move a little between rows where other units changed. By unit,
``make size`` gives (the third multiplier's table, ``u_turns``, is counted
with the multipliers):

=========================== ========= ========= ============ ============
unit                        cells     cells     area (um²)   area (um²)
                            bd21585   016240b   bd21585      016240b
=========================== ========= ========= ============ ============
twiddle multipliers         13,258    11,200    153,714      128,960
twiddle ROMs                1,166     387       10,160       3,385
butterflies and delays      6,633     6,608     164,577      164,368
coefficient CORDIC          5,788     4,873     84,921       70,857
correction                  5,444     5,294     62,987       60,632
estimation tap              361       368       4,540        4,622
line framing                119       115       1,727        1,745
pin and parameter registers 269       277       9,814        9,859
standard cells              33,038    29,122    492,440      444,428
=========================== ========= ========= ============ ============

Changes
-------

Third twiddle multiplier (4abf41f). After stage 6 only seven twiddles occur,
each (-j)^k times one of (16384, 0), (15137, -6270), (15137, 6270) and
(11585, -11585). The general three-multiplier product gave way to a quarter
turn of the sample ahead of the first register and a sum of signed-digit
rows of the constants ahead of the second. For the eighth-turn factor the
first register takes a + b and b - a, so that its products are one constant
times one register. The sums stay below 2^30, so the 17-bit result never
saturates. The generator writes the table of quarter turns and factors and
stops if a twiddle does not decompose. Four forms of the products were
synthesized on their own before the one kept:

================================================== ============
form (unit alone)                                  area (um²)
================================================== ============
one sum for each factor under a case               29,778
shared 15137 and 6270 products, 11585 from them    30,807
shared products, 11585 products apart              29,778
operands under a case into one final sum           30,728
gated signed-digit rows, (a + b, b - a) registered 25,644
the same with the factor flags registered          26,031
================================================== ============

The last form was kept for its timing (0.06 ns against 0.02 ns in the unit
alone). In the flat run the factor code in place of the flags gave 216 um²
more.

Coefficient front end (b826e65). The two 24-bit gain partial products, their
32-bit sum and the 16-bit phase copy held 92 and 48 bits in stages 2 and 3
for values that follow from the active set. The ramp θ = φ + s·f (mod 2^16)
is now formed in one stage, the gain is carried twice at 16 bits, and g/K is
formed in stage 4 as before. The angle registers keep 14 bits at the start
and two fewer after each further pair of iterations: over all 16,384 start
angles the angle after iterations up to i stays within ±A_i (±4836 after two,
±1297 after four, down to ±6 after twelve).

First and second twiddle multipliers (dbe0182). Every twiddle has
|c| + |d| ≤ 23170, so no product leaves WIDTH + 1 bits and the clamp was
logic that no input reaches. The data registers held a copy of the sign bit.

Correction (69b1ca9). The data registers held a copy of the sign bit. The
partial products were held at 28 bits. With the coefficient components
within 65,541 and their sum and difference within 92,689, the upper ones
need 25 bits and the lower ones 27, and the rounded product 19. These bounds
come from the CORDIC: the vector grows by at most K_14 on the largest start
(159,186), and each iteration's truncation adds at most one LSB, grown by the
later iterations, 262,155 in all before rounding. Running the model's CORDIC
over every angle for the 301 largest gains gives 65,536 and 92,683 as the
largest values. Synthesis cannot see these ranges at the correction's
inputs.

CORDIC start (86d2c3d). The quarter turn and iteration 0 leave (±x, ±x), with
the real part negative when θ bits 15 and 14 differ and the imaginary part
negative when bit 15 is set, which a table over all 65,536 angles confirms.
Stage 5 now holds x, the two signs and the direction of iteration 1 (21 bits)
in place of the turned vector and two directions (42 bits). Up to six
iterations the vector stays below 262,105 by the same bound, so those
registers keep 19 bits.

Twiddle tables (016240b). For pairs 1 and 2 the twiddle of exponent e is
(-j)^k W(e mod 64) with k = e >> 6. The table now forms e from the position
and holds the first quadrant only (64 and 16 entries in place of 256 and 64
positions), and the multiplier turns the twiddle before it forms the factor
sums. The factor registers take the same values in the same slots, which the
unit equivalence below proves.

Tests
-----

After every RTL commit ``make check-chan`` and ``make check-top`` passed (the
partition's six bench runs and the top's twelve), and ``make mutants-chan``
ran. On
016240b also ``make coverage-chan`` (98.7% of lines, 98.3% of branches; the
uncovered points are the correction's saturation branches, as at bd21585),
``make coverage-top`` and ``make mutants-top`` passed, and sign-off's gatesim
passed every partition run on the synthesized netlist from three random
starts and from all ones. Its item on the routed netlist failed, since no
layout was built. ``make equiv-chan`` proved the flat netlist of 016240b equal
to its RTL, and the model's tests passed (67).

================ ============== ============== =====================================
commit           partition      partition      survivors
                 all            control
================ ============== ============== =====================================
bd21585 (1.1)    27 of 30       20 of 20       gain_pin reset, stage 7 position bit,
                                               third twiddle negative limit
4abf41f          27 of 30       20 of 20       gain_pin reset, stage 7 position bit,
                                               first twiddle negative limit
b826e65          27 of 30       20 of 20       as 4abf41f
dbe0182          28 of 30       20 of 20       gain_pin reset, stage 7 position bit
69b1ca9          28 of 30       20 of 20       as dbe0182
86d2c3d          28 of 30       20 of 20       stage 7 position bit, y_first reset
016240b          28 of 30       20 of 20       as 86d2c3d
================ ============== ============== =====================================

The top's mutants on 016240b catch 28 of 30 and 20 of 20, against 29 of 30
at release 1.1. Both levels stay above their bars, and the draws moved with
the changed text.

Misses
------

Two new survivors are lost resets in the coefficient path:
``u_coef.y_first`` (partition draw) and ``u_chan3.u_coef.negative_real`` (top
draw). No test can catch them. Every register of the FFT resets to zero and
the macro words read as zero until written, so for at least 272 slots after
any reset the spectrum is zero and every corrected output is zero, whatever
the coefficient. The coefficient path is flushed after 13 slots. The mutant
analysis did not prove this within its time. The stage 7 position survivor
is the one that the cases' README explains. They stay listed here, since
the test cases' README was not changed.

Synthesis now meets the clock with 0.004 ns to spare, against 0.02 ns at
bd21585. As before, synthesis spends the slack on area, so the few tenths of
a ns that the layout would want are not there. The latest path moved from run
to run between the partial products of the twiddle multipliers and of the
correction and the CORDIC's first stage. The layout was not run, so the
routed slack and area are not known.

Equivalence
-----------

``python3 equiv/chan/run.py`` checks the units of ``equiv/chan/units.json``
that keep their registers, each against the RTL of a named commit. The first
and second twiddle multipliers of 016240b are proved equal to those of
86d2c3d, so the first-quadrant tables change nothing::

  == twiddle1: azeq_twiddle of 86d2c3d against azeq_twiddle
  twiddle1: equal
  == twiddle2: azeq_twiddle of 86d2c3d against azeq_twiddle
  twiddle2: equal
  2 passed, 0 failed

The check was seen to fail on a copy of the table whose entry 37 of pair 1
has -12917 in place of -12916 (``--candidate`` with that copy): the first
multiplier was reported different at ``out_imag[0]``, with the factor
register ``factor_difference[0]`` as the suspect. The tool's own lines, and
the attempts below, are in ``tools/eqcheck/unit_chan_log.rst``.

The other changes move or narrow registers, and the locked testbenches and
the gate-level runs carry them. The correction's narrower registers are equal
only inside the partition, since they rest on the coefficient's range, so
they have no unit-level proof. Output comparisons of the third multiplier
and the coefficient path against bd21585, with the registers free, ran out
of time (900 s each) without a verdict, as did the first and second
multipliers against bd21585 across the removed saturation.

Tried and dropped
-----------------

================================================== ============== ===============
trial                                              flat area      result
                                                   (um², change)
================================================== ============== ===============
table of c, d - c and c + d for the first and      +1,986         dropped
second multipliers, in place of two adders
good-line delay of 17 slots as a count down        +140           dropped
(12 registers fewer)
upper partial products of the first and second     0              dropped,
multipliers two bits narrower                                     synthesis had
                                                                  found the range
correction saturation ahead of the rounding        +508           dropped
register (16-bit rounding register)
================================================== ============== ===============

Three CORDIC iterations a stage were not built. In the kept run the CORDIC's
two-iteration stages already set the unit's latest path, and each removed
vector layer (about 55 bits) would have to come back as a delay of θ and g
(32 bits), since the active set must be sampled at the same edge, so at most
about 40 registers would go.

What was not run
----------------

No layout, sign-off beyond the groups above, or flat timing was run for
this record. The lock comparison of ``make check-chan`` and ``make
check-top`` reported N/A in the separate work folder, which has no copy of
the locked limits beside it; the sign-off runs of the release (route-5
record) ran it and passed. The top's gate-level runs were not repeated, since
the top's netlist keeps the partition as a black box. The layout and sign-off
of the release are in the route-5 record, and the specification's floorplan
section now gives the release 1.2 figures.

Two-bit slot tags
-----------------

Every slot of the FFT carried three tag bits (valid, first, burst) through
every delay and multiplier register. The burst flag is read in two places
only: by the parameter swap at the output of stage 5, as first and burst, and
by the tap at the FFT output, as burst on valid slots. The tags are a pure
delay of the framing's tags, since every tag register copies the one ahead of
it or is zero (reset, or a macro word not yet written). In the framing, first
implies valid, and a valid slot that is not first carries the burst of the
last first slot. The tag is now two bits, first and, on a first slot, the
burst flag, else the valid bit (see the FFT section of the specification).
Since the encoding maps zero to zero and commutes with each copy, every tag
register holds the encoding of the three bits that it held before. One
register at the FFT output, ``u_fft.line_burst``, holds the burst of the last
first slot for the tap, and the framing's ``burst_line`` goes.

The change removes 63 tag bits of the stage 3 to 8 delays, one tag bit of
each of the 8 butterfly output registers, 9 of the twiddle multipliers, the
burst bit of both capture registers at the macro pins and the framing's
``burst_line``, and adds ``line_burst``: 82 registers fewer. The latency,
the macro words' data bits and every unit's register stages stay as they
were. From ``build/azeq_chan/synth/results.txt``::

  016240b:  cells 28808   registers 4190   area 634121.236
  tags:     cells 28779   registers 4108   area 630703.285

============================== ========== ========== ==========
figure                         before     after      change
============================== ========== ========== ==========
flat standard cells (um²)      441,588    438,170    -3,418
flat registers                 4,190      4,108      -82
flat cells                     28,808     28,779     -29
flat slack by the layout       +0.004     +0.03
estimate (ns)
butterflies and delays, kept   164,368    161,279    -3,089
(um²)
line framing, kept (um²)       1,745      1,649      -96
twiddle multipliers, kept      128,960    128,828    -132
(um²)
kept standard cells (um²)      444,428    441,406    -3,022
============================== ========== ========== ==========

Against release 1.1 (489,029 um²) the flat partition now holds 50,859 um²
(10.4%) less. The latest path of the flat run moved to the tap, from
``tap_shift[0]`` to ``u_tap.tap_data[6]``. The kept run still meets the clock
with 0.004 ns to spare, its latest path in the coefficient CORDIC. The other
units of the kept run moved by up to 387 um² (the CORDIC) with unchanged RTL.

The partition's six bench runs and the top's twelve passed. Mutants of the
partition catch 28 of 30 and 20 of 20, with the same survivors as at 016240b
(``u_stage7.out_position[1]`` and the reset of ``u_coef.y_first``). Mutants
of the top catch 28 of 30 and 20 of 20. Its survivors are the lost reset of
``u_chan3.u_coef.negative_real``, listed above, and the lost reset of
``u_fit.u_cross_sum.sum_imag``. The latter sits in the fit engine, which this
change does not touch, and the partition's outputs are the same as before, so
its verdict does not rest on the tags. The likely reason is that the sum is
cleared ahead of every fit, but this was not proved, and the draw was not
compared with that of 016240b.

The bench was seen to fail on a copy whose FFT sends the burst only on the
first bin (``out_burst = out_first & stage8_tag[0]``): every run failed, for
example ``case=chan_swap cycle=287 tap_first is 0, expected 1``.

The unit equivalence of ``equiv/chan/run.py`` now fails for both twiddle
units, because their tag ports changed (``port in_tag of the candidate is no
port of the golden``), and ``equiv/chan/units.json`` was not changed. By
hand, the units of 86d2c3d, wrapped so that the valid bit is tag bit 0, first
is tag bit 1, burst is 0 and the output tag is (first, valid), were proved
equal to both new units with the same checker. With the output tag of the
wrapper swapped the check reported a difference at ``out_tag[0]``. The
wrapper is not in the project.

No layout, gate-level simulation, coverage or flat equivalence was run on
this change. ``tests/cases/README.rst`` still names ``u_stage8.delay_valid``,
whose register is now ``u_stage8.delay_tag``.
