Runs
====

Every run that was made is a row here, and every run that decided something
has a record of its own. Figures are from the slow corner with the end-of-life
derates and uncertainty unless a row says otherwise. WNS, TNS and hold are in
ns, overflow is the global placement or global routing overflow, area is the
level's standard-cell area in um² without macros.

========================= ======= ===================== ========= ======== ======== ======== ======= ====== =========
run                       commit  stage reached         level     WNS      TNS      hold WNS overflow DRC    area
========================= ======= ===================== ========= ======== ======== ======== ======= ====== =========
synth-w16                 b094b16 synthesis             azeq_chan  +0.09    0        n/a      n/a      n/a    487,103
synth-w14                 b094b16 synthesis (trial W)   azeq_chan  +0.02    0        n/a      n/a      n/a    458,821
synth-1                   b094b16 synthesis             azeq_chan  +0.11    0        n/a      n/a      n/a    496,786
synth-1                   b094b16 synthesis             azeq_top   +0.13    0        n/a      n/a      n/a    480,885
place-1                   b094b16 detailed placement    azeq_chan  +0.188   0        +0.029   0.098    n/a    592,346
place-1                   b094b16 detailed placement    azeq_top   -0.449   -1.106   -0.633   0.0998   n/a    n/a
========================= ======= ===================== ========= ======== ======== ======== ======= ====== =========

Synthesis WNS is the synthesis tool's estimate with a layout model. Hold before
the clock tree is built is not meaningful and is listed only for completeness.

Records
-------

* ``synth-w.rst``: choice of the FFT word width W.
* ``place-1.rst``: first placement of both levels on the designed floorplan.
