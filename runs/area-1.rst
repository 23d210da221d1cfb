Area 1: synthesis effort, SRAM ties and the layout's overhead
=============================================================

Release 1.2 takes at least 10% of standard-cell area out of each level. This
record covers what synthesis and the layout flow gave before the RTL changed.
The RTL changes have records of their own (area-partition, area-top).

Where the layout adds area
--------------------------

Release 1.1 routed 604,914 um² in the partition and 658,620 um² at the top
(sign-off's ``cell_area_um2``, sign-off-chan-6 and sign-off-top-8), against
496,886 and 483,031 um² synthesized. The routed cells of release 1.1, read
from the COMPONENTS sections of the final DEFs and the synthesized netlists,
break down as follows (um²):

==================  ==========  ========  ==========  ========
class               partition   routed    top         routed
                    synthesized           synthesized
==================  ==========  ========  ==========  ========
flip-flops          217,811     282,321   231,570     300,486
buffers             3,654       23,883    8,609       68,595
inverters           16,172      33,334    20,381      36,624
hold delay cells    0           2,950     0           15,920
tie cells           15          3,745     15          9,703
antenna diodes      0           22        0           3,963
other logic         259,234     258,659   222,456     223,329
==================  ==========  ========  ==========  ========

The scan flip-flops (63.5 against 49.0 um²) give 64,509 and 68,916 um² of the
growth, and no layout setting changes them. The buffers are mostly the reset,
scan enable and clock trees (at the fanout limit of 8 every flip-flop costs
about a quarter of a buffer on each) and the setup repair's buffers on data.
Every constant SRAM pin had a tie cell of its own: 516 in the partition and
1,337 at the top, 258 an SRAM.

Synthesis effort
----------------

Synthesis at high effort keeps the better of a medium and a high build
(synth-high, commit bd21585). Both clocks are still met by the synthesis
estimate:

==========  ==================  ==================  ==========
level       medium effort       high effort         slack
==========  ==================  ==================  ==========
partition   689,319 um²         681,562 um²         +0.02 ns
top         964,224 um²         954,425 um²         +0.01 ns
==========  ==================  ==================  ==========

(areas with the SRAMs). Maximum effort gave 680,223 and 953,141 um² for
three and a half times the run time and was not taken, nor was the register
policy that lets synthesis join equal registers (680,151 and 961,815 um²),
since sign-off's register-by-register checks need the RTL's registers.

SRAM tie cells
--------------

After global placement the place stage now gathers the constant SRAM pins of
one value in order along the macro edge, up to 8 pins within 16 um (the seven
constant pins of one bit column lie within 15 um), and gives each group one
tie cell under the macro. The repairs leave these nets as they are
(``set_dont_touch``), and note them::

  macro ties: 144 shared tie cells, 190 cells of the old tie trees removed
  [WARNING RSZ-9918] 136 constant output(s), such as tie_group_0/L_LO, hold too many pins or too much wire and were left so.

The partitions' own constant pins at the top (sync_count) keep one tie cell
each, because the global route stage joins antenna diodes to the nets into the
partitions, and a net under dont_touch refuses them (the first top build
stopped there with ODB-0373). Both levels routed clean (route-5a, commit
61020b7):

==========  ==========  ==========  ==================  ==================
level       ties, 1.1   ties, 1.2   routed area, 1.1    routed area, 1.2
==========  ==========  ==========  ==================  ==================
partition   516         144         604,914 um²         600,292 um²
top         1,337       410         658,620 um²         644,430 um²
==========  ==========  ==========  ==================  ==================

The routed areas of route-5a also carry the high-effort synthesis, and are
those of the flow's final DEF, not of a sign-off run. The top later went back
to one tie cell a pin, after sign-off's DRC found Metal2 spacing markers at
the pin edge of a flipped bank on the release layout, and the groups of the
partition now span up to 40 um (route-5 record).

Trials that were dropped
------------------------

* trial-fanout-trees: the reset and scan enable trees rebuilt by location
  before the design repair, one buffer for each group of 8 pins (637 buffers
  for the partition's 4,447 scan enable pins, 635 for its 4,437 reset pins,
  against 1,544 repeaters taken out). The placed partition came out
  4,765 um² larger (591,239 against 586,474 um²), because the old trees were
  mostly small inverters and the repair then buffered the new branches again.
* trial-spend-slack: the repairs giving spare setup slack to area. The
  partition's final DEF was 3,674 um² smaller (596,618 um²), but its setup in
  the flow's final report fell from +0.281 to +0.052 ns, which sign-off's
  maximum-RC extraction would not keep. The top's ECO stage stopped with
  RSZ-0211.
* trial-hold-0.05: the top's hold margin before routing at 0.05 ns in place
  of 0.1 ns. It saved 39 hold cells and 672 um² (643,758 um²), and the final
  hold slack fell from +0.057 to +0.051 ns.
* An area recovery pass of the setup repair after the clock tree changed no
  cell: the repair already sizes cells for area where paths meet.

Data transition target
----------------------

Sign-off read the worst data pin of release 1.1 (the top's rebuffer9788/A,
behind a hold delay cell driving 0.1 pF) at 0.709 ns, and the flow's own
extraction at 0.641 ns, a ratio of 1.105. The routed repair of both levels
now holds data to 0.7 / 1.105 = 0.633 ns on the flow's extraction, so that
sign-off reads the 0.7 ns repair margin (commit 0dd6f57).

Extra DRC rules on the top
--------------------------

The top's sign-off runs the kit's main DRC rules. The release 1.1 GDS of the
top (layout of commit 5b14b71, SHA-256 074ef616...) was run once through the
sign-off command's DRC with the extra rules as well, in a folder of its own,
from a copy of the configuration that differs only in ``extra_rules = true``
and in the paths of the copied layout (drc-extra-1)::

  PASS  drc          3 of 3 items passed, 1029 s
  deck: ran 862 KLayout rules
  Number of DRC errors for maximum rule set: 0

Every rule deck's marker database was empty. The partitions and SRAMs are
black boxes in that run, as in every top run; the partition's own sign-off
runs include the extra rules on its GDS.
