Size by unit
============

The specification estimated the partition at 19,000 cells, the top's own
logic at 15,000 and the placed design at about 91,000. This run gives the
area of each unit from a synthesis that keeps every module, and sets the
synthesized and placed counts of both levels against those estimates. The
RTL is that of commit 04a0fdb (unchanged since b094b16).

Both levels were synthesized with the same library, constraints and settings
as the flat run, four threads, and every module kept::

  make size BUILD=/var/cache/azeq/build/h_size

Each level took about 7 s. The results are in ``build/LEVEL/size/``
(``instances.txt`` by instance, ``modules.txt`` by module) and the tables
below are ``build/size.rst``, written by ``scripts/size_table.py``. That
script checks that the instances add up to the synthesis total of the level.

Cells are standard cells without the SRAMs. A kept module is built on its
own, so the totals are 1.6% (partition) and 0.8% (top) above the flat run,
and each figure is the unit's own logic. The twiddle figures are those of the
kept run of the word-width trial (see ``synth-w.rst``), and the coefficient
CORDIC and correction differ from it only by the clock gate that each counts
here.

Units
-----

``azeq_chan``

===========================  ===========================  ======  ==========  ======
unit                         instances                    cells   area (um²)  share
===========================  ===========================  ======  ==========  ======
twiddle multipliers          u_fft/u_twiddle1 to 3        13,637     156,817   31.3%
twiddle ROMs                 u_fft/u_twiddle1 to 3/u_rom   1,305      11,213    2.2%
butterflies and delays       u_fft, other                  6,644     165,019   33.0%
coefficient CORDIC           u_coef                        5,920      86,141   17.2%
correction                   u_correct                     5,617      64,919   13.0%
estimation tap               u_tap                           403       5,039    1.0%
line framing                 u_framing                       119       1,752    0.4%
pin and parameter registers  azeq_chan                       307       9,796    2.0%
standard cells                                            33,952     500,696  100.0%
SRAM macros                                                    2     192,533
===========================  ===========================  ======  ==========  ======

``azeq_top``

========================  ====================================  ======  ==========  ======
unit                      instances                             cells   area (um²)  share
========================  ====================================  ======  ==========  ======
accumulator               u_acc                                  6,513      98,821   20.4%
fit: multipliers          u_fit/u_multiplier_0, 1                5,050      56,935   11.7%
fit: cross sums           u_fit/u_cross_sum                      2,133      24,463    5.0%
fit: CORDIC               u_fit/u_cordic                         2,220      24,443    5.0%
fit: moments              u_fit/u_moments                        2,140      28,927    6.0%
fit: multiply-accumulate  u_fit/u_solve/u_mac                    1,421      21,555    4.4%
fit: divider              u_fit/u_solve/u_divider                1,147      13,592    2.8%
fit: solver sequence      u_fit/u_solve                          1,964      22,581    4.7%
fit: smoothing state      u_fit/u_state                          2,251      35,493    7.3%
fit: composition          u_fit/u_compose                        1,764      28,673    5.9%
fit: control              u_fit                                  2,585      43,265    8.9%
register ring             u_ring                                 1,993      53,882   11.1%
configuration and status  u_cfg_core, u_sts_core                   509      23,424    4.8%
output stage              u_out0 to 3                              168       8,230    1.7%
reset synchronizers       u_core_reset_sync, u_ring_reset_sync       6         232    0.0%
top registers             azeq_top                                  37         622    0.1%
standard cells                                                  31,901     485,139  100.0%
SRAM macros                                                          5     481,333
========================  ====================================  ======  ==========  ======

The twiddle multipliers with their ROMs (14,942 cells), the coefficient
CORDIC and the correction multiply hold 78% of the partition's cells. The
butterflies, the registered delays of stages 1 to 8, the two delay wrappers
and the FFT control take 6,644 cells but a third of the area, because 2,593
of them are flip-flops, which hold most of that area. At the top the fit
engine holds 22,675 cells (299,927 um²) in all, 71% of the top's own cells.

Levels
------

The flat figures are those of ``make synth`` in the same folder. The placed
and routed counts were read from the layout databases in ``build/``, from the
``COMPONENTS`` section of ``build/azeq_chan/place.def``,
``build/azeq_chan/final.def``, ``build/azeq_top/place.def`` and
``build/azeq_top/final.def``, counting every standard cell but the fill
cells::

  awk '/^COMPONENTS/,/^END COMPONENTS/ {if ($1 == "-" && $3 ~ /^sg13g2_/ && $3 !~ /^sg13g2_fill/) n++} END {print n}' FILE

========================== ========== ========== ========== ========== ==========
cells                      estimate   flat       kept       placed     routed
                                      synthesis  hierarchy
========================== ========== ========== ========== ========== ==========
partition                  19,000     33,421     33,952     37,340     38,483
top, own logic             15,000     31,639     31,901     40,607     44,553
unique                     34,000     65,060     65,853     77,947     83,036
total, 4 x partition + top 91,000     165,323    167,709    189,967    198,485
========================== ========== ========== ========== ========== ==========

The flat synthesis reports 33,423 and 31,648 cells, which count the two and
five SRAMs and, at the top, the four partition instances. Its standard-cell
area is 496,786 um² in the partition and 482,891 um² at the top.

The partition is 1.76 times its estimate and the top's own logic 2.11 times.
The layout adds 5,062 cells to the partition (15%) and 12,914 to the top
(41%). Buffers and inverters grow from 3,290 to 7,689 in the partition and
from 4,568 to 14,115 at the top. The routed top also holds 1,281 hold delay
cells, 725 antenna diodes and 1,337 tie cells. The routed total is 2.18 times
the estimate of 91,000.

What was not done
-----------------

The layout was not rebuilt for this record, and the placed and routed counts
are those of the databases found in ``build/``. Their areas by unit were not
measured, since the layout is flat within each level. The runs table has no
row for this run.

Specification text
------------------

For the floorplan section, in place of its first two sentences on the
partition's size:

  The partition synthesizes to about 33,400 standard cells and the top's own
  logic to about 31,600, so the design holds about 65,000 unique cells and,
  with the partition placed four times, about 165,000. Placement and routing
  add buffers, tie cells and hold delays, and the routed design holds about
  198,500 cells beside the 13 SRAMs. The first estimate (19,000 for the
  partition, 15,000 for the top, about 91,000 placed) is therefore exceeded by
  about a factor of two.

  The FFT word width does not set this size. In the partition the three
  twiddle multipliers (13,637 cells), their ROMs (1,305), the coefficient
  CORDIC (5,919) and the correction multiply (5,616) hold about 80% of the
  cells, against about 6,500 for all butterflies, stages and delays. A word
  width of 14 bits gives 30,406 cells against 32,617 at 16 bits, only 7%
  fewer, and adds two bits of rounding noise at the FFT output, so the width
  stays at 16 bits. At the top the fit engine (about 22,700 cells) and the
  accumulator (about 6,500) hold most of the logic.

README table
------------

.. code-block:: markdown

   ## Size

   Cells are standard cells without the SRAMs. Synthesized counts come from
   the flat synthesis, placed and routed counts from the layout without fill
   cells, and unit areas from a synthesis that keeps every module
   (`make size`, record in `runs/size.rst`).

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
