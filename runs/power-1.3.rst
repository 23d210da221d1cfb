Power of release 1.3
====================

Release 1.3's workload power was known only as one figure a level at the
typical corner: 75.79 mW for the partition (sign-off-chan-10) and 352.04 mW
for the top with its four partitions (sign-off-top-12, both on commit
cfd0c51). This record splits those figures by cell group and by unit, and
adds the slow and fast corners, whose slow corner at 125 C gives the hot
leakage. Release 1.4 will be measured the same way.

Runs
----

* **power-build-1.3.** ``make route`` on a checkout of the release commit
  c00297e with an empty build folder, 4 threads, 9 minutes for both levels.
  Its DEF and GDS are byte for byte those that the recorded runs judged.
  The DEFs' SHA-256 begin with ``69a53898`` (partition) and ``3f390a60``
  (top), as in the runs' ``inputs``, and the GDS digests are the README's.
  The breakdown script checks the DEF's digest against the report before it
  traces the clock network.
* **power-breakdown-1.3.** ``make power-breakdown`` with ``POWER_RUNS`` at
  copies of the ``report.json`` and ``power/instances.tsv`` of
  sign-off-chan-10 and sign-off-top-12, and ``POWER_LAYOUTS`` at
  power-build-1.3. The tables below are the script's output, with its
  two titles made headings.
* **power-slow-chan-1, power-slow-top-1, power-fast-chan-1,
  power-fast-top-1.** The power check alone (``--only power``, 4 threads,
  about two minutes each) with the configurations ``signoff/azeq_*_power_*.toml``,
  on power-build-1.3. Commit c00297e has no ``power-corners`` target, so the
  four configurations were copied into that checkout and the target's
  commands were given by hand.
* **power-corners-2.** The same four runs and their breakdowns repeated by
  this branch's ``make power-corners`` in that checkout, 7 minutes in all.
  It rebuilt no layout and gave the same figures.
* **power-breakdown-fault-1.** ``make power-breakdown-fault`` on the same
  copies. Every faulty input stopped the script with its own message::

    the instances add up to 75.4925 mW of power_mw, the report gives 75.7929 mW
    instances.tsv:88238: cannot read 'u_tap.tap_valid$_DFF_PN0_ ... 7.19965531637'
    instances.tsv:1000: cannot read 'FILLER_101_4347 sg13g2_fill_8 0.0 0.0 0.0 0,0021'
    report.json: no power check with figures ('power')
    sign-off counted each azeq_chan at 75.79 mW, and other/report.json gives 75.893 mW
    final.def is not the layout that the report was made on

Groups and units
----------------

The groups are taken by cell, in this order:

=========================== ======================================================
group                       cells
=========================== ======================================================
fill and antenna            ``sg13g2_fill_*``, decap, tap and antenna cells
hardened partitions         ``azeq_chan``, at the power of the partition's own run
SRAMs                       ``RM_IHPSG13_*``
flip-flops                  ``*df*``, the scan flops and spare flops included
clock gates                 ``*lgcp*`` (``sg13g2_slgcp_1``)
clock network               buffers and inverters on the clock nets
other buffers and inverters ``sg13g2_buf_*``, ``sg13g2_inv_*`` and ``sg13g2_dlygate*``
other logic                 every other kit cell, tie cells included
=========================== ======================================================

The clock nets are traced in the routed DEF from the clock ports (core_clk,
and ring_clk at the top) through buffers, inverters and clock gates, as the
flow's own trunk report does. A buffer named ``clkbuf_*``, ``clkload*`` or
``clock_balance_*`` counts as clock network as well. On both levels every
such buffer was reached, and the trace added only the roots of the trees
(``core_clk_root7318``, ``core_clk_root12690`` and ``ring_clk_root12691``).

Registers, instantiated cells and the SRAM ties keep their hierarchy in their
names, and a unit is that prefix to three module levels, with generate scopes
kept in the name but not counted and their indices merged (``[*]``). The
combinational cells of synthesis and the flow's repair, hold, fanout and port
buffers carry no hierarchy in the netlist, so they form the one row ``(no
hierarchy)``. The level's own registers stand under its name.

Partition at the typical corner
-------------------------------

By group
~~~~~~~~

=========================== ===== ===== =========== ============ ========== ======== =======
group                       cells flops internal mW switching mW leakage uW total mW share %
=========================== ===== ===== =========== ============ ========== ======== =======
flip-flops                   4138  4138      32.887        2.734       2.95   35.624    47.0
clock gates                     5     0       0.021        0.018       0.00    0.039     0.1
clock network                 646     0       1.593        5.858       0.18    7.451     9.8
SRAMs                           2     0      16.928        0.020       0.32   16.949    22.4
other buffers and inverters  6190     0       0.883        4.648       0.76    5.532     7.3
other logic                 22569     0       4.089        6.107       2.93   10.198    13.5
fill and antenna            54687     0       0.000        0.000       0.00    0.000     0.0
total                       88237  4138      56.400       19.386       7.14   75.793   100.0
=========================== ===== ===== =========== ============ ========== ======== =======

By unit
~~~~~~~

============================= ===== ===== =========== ============ ========== ======== =======
unit                          cells flops internal mW switching mW leakage uW total mW share %
============================= ===== ===== =========== ============ ========== ======== =======
azeq_chan                       177   177       1.357        0.063       0.13    1.421     1.9
u_coef                          275   275       1.805        0.118       0.19    1.923     2.5
u_coef.rotation[*]              234   234       1.872        0.218       0.17    2.091     2.8
u_coef.rotation[*].next_angle    40    40       0.304        0.025       0.03    0.330     0.4
u_coef.u_clock_gate               1     0       0.004        0.003       0.00    0.007     0.0
u_correct                       272   272       2.277        0.264       0.20    2.541     3.4
u_correct.u_clock_gate            1     0       0.004        0.005       0.00    0.009     0.0
u_fft                            19    19       0.130        0.000       0.01    0.130     0.2
u_fft.u_clock_gate_back           1     0       0.004        0.003       0.00    0.007     0.0
u_fft.u_clock_gate_front          1     0       0.004        0.004       0.00    0.008     0.0
u_fft.u_clock_gate_middle         1     0       0.004        0.005       0.00    0.009     0.0
u_fft.u_delay128                  1     0       8.459        0.007       0.16    8.466    11.2
u_fft.u_delay64                   1     0       8.469        0.013       0.16    8.482    11.2
u_fft.u_stage1                   82    82       0.635        0.104       0.06    0.739     1.0
u_fft.u_stage2                   86    86       0.675        0.073       0.06    0.748     1.0
u_fft.u_stage3                 1062  1062       8.679        0.514       0.76    9.193    12.1
u_fft.u_stage4                  584   584       4.726        0.321       0.42    5.047     6.7
u_fft.u_stage5                  330   330       2.644        0.185       0.24    2.829     3.7
u_fft.u_stage6                  174   174       1.409        0.115       0.12    1.525     2.0
u_fft.u_stage7                  108   108       0.903        0.086       0.08    0.989     1.3
u_fft.u_stage8                   76    76       0.617        0.080       0.05    0.698     0.9
u_fft.u_twiddle1                207   207       1.629        0.246       0.15    1.875     2.5
u_fft.u_twiddle2                223   223       1.765        0.184       0.16    1.949     2.6
u_fft.u_twiddle3                115   115       0.937        0.113       0.08    1.050     1.4
u_framing                        16    16       0.096        0.004       0.01    0.100     0.1
u_tap                            28    28       0.216        0.020       0.02    0.235     0.3
(no hierarchy)                28399     0       4.971       10.755       3.64   15.730    20.8
(clock network)                 646     0       1.593        5.858       0.18    7.451     9.8
(spare cells)                   390    30       0.212        0.000       0.06    0.212     0.3
(fill and antenna cells)      54687     0       0.000        0.000       0.00    0.000     0.0
total                         88237  4138      56.400       19.386       7.14   75.793   100.0
============================= ===== ===== =========== ============ ========== ======== =======

The flip-flops take 47% of the partition, and nine tenths of that is
internal power, mostly at the clock pins. The three stages with register delays of
32, 16 and 8 words (``u_fft.u_stage3`` to ``u_stage5``, 1,976 flops) take
17.07 mW, 22.5% of the partition, and are the registers that release 1.4
banks. The two SRAMs take 22.4%, almost all of it internal, since both ports
run on the ungated core_clk. The spare cells take 0.21 mW, because their 30
flops sit on the free clock.

Top at the typical corner
-------------------------

By group
~~~~~~~~

=========================== ====== ===== =========== ============ ========== ======== =======
group                       cells  flops internal mW switching mW leakage uW total mW share %
=========================== ====== ===== =========== ============ ========== ======== =======
flip-flops                    3957  3957       9.438        0.716       2.73   10.156     2.9
clock gates                     21     0       0.047        0.010       0.01    0.057     0.0
clock network                  876     0       1.721        3.221       0.35    4.943     1.4
SRAMs                            5     0      26.836        0.027       0.80   26.863     7.6
hardened partitions              4     0     225.601       77.542      28.56  303.172    86.1
other buffers and inverters  10661     0       1.437        3.583       1.68    5.022     1.4
other logic                  21703     0       0.725        1.100       2.69    1.828     0.5
fill and antenna             94057     0       0.000        0.000       0.00    0.000     0.0
total                       131284  3957     265.805       86.198      36.81  352.040   100.0
=========================== ====== ===== =========== ============ ========== ======== =======

By unit
~~~~~~~

================================================= ====== ===== =========== ============ ========== ======== =======
unit                                              cells  flops internal mW switching mW leakage uW total mW share %
================================================= ====== ===== =========== ============ ========== ======== =======
azeq_top                                               8     8       0.039        0.000       0.01    0.039     0.0
u_acc                                                642   642       3.744        0.550       0.46    4.295     1.2
u_acc.u_bank0                                        257     0       5.374        0.005       0.17    5.380     1.5
u_acc.u_bank1                                        257     0       5.381        0.006       0.17    5.388     1.5
u_acc.u_bank2                                        257     0       5.379        0.006       0.17    5.386     1.5
u_acc.u_bank3                                        257     0       5.361        0.005       0.17    5.366     1.5
u_acc.u_bank4                                        264     0       5.340        0.004       0.17    5.343     1.5
u_acc.u_capture_gate                                   1     0       0.004        0.004       0.00    0.007     0.0
u_acc.u_sample_gate                                    1     0       0.003        0.001       0.00    0.005     0.0
u_acc.u_sum_gate                                       1     0       0.003        0.002       0.00    0.005     0.0
u_acc.u_term_gate                                      1     0       0.003        0.002       0.00    0.005     0.0
u_cfg_core                                           233   233       0.046        0.000       0.15    0.047     0.0
u_cfg_core.u_config_gate                               1     0       0.002        0.000       0.00    0.002     0.0
u_cfg_core.u_publish_sync                              2     2       0.011        0.000       0.00    0.011     0.0
u_chan0                                                1     0      56.400       19.386       7.14   75.793    21.5
u_chan1                                                1     0      56.400       19.386       7.14   75.793    21.5
u_chan2                                                1     0      56.400       19.386       7.14   75.793    21.5
u_chan3                                                1     0      56.400       19.386       7.14   75.793    21.5
u_core_reset_sync                                      2     2       0.014        0.000       0.00    0.014     0.0
u_fit                                                356   356       1.925        0.014       0.25    1.939     0.6
u_fit.u_compose                                      199   199       0.044        0.000       0.14    0.044     0.0
u_fit.u_compose.g_channel[*]                          57    57       0.001        0.000       0.04    0.001     0.0
u_fit.u_compose.u_gate_product                         1     0       0.002        0.000       0.00    0.002     0.0
u_fit.u_compose.u_gate_publish                         1     0       0.002        0.000       0.00    0.002     0.0
u_fit.u_cordic                                        73    73       0.086        0.011       0.05    0.097     0.0
u_fit.u_cordic.u_gate                                  1     0       0.002        0.001       0.00    0.003     0.0
u_fit.u_cross_sum                                    115   115       0.111        0.003       0.08    0.115     0.0
u_fit.u_cross_sum.u_gate                               1     0       0.003        0.000       0.00    0.003     0.0
u_fit.u_moments                                      154   154       0.047        0.002       0.11    0.049     0.0
u_fit.u_moments.u_gate                                 1     0       0.003        0.000       0.00    0.003     0.0
u_fit.u_multiplier_0                                  70    70       0.402        0.006       0.05    0.408     0.1
u_fit.u_multiplier_1                                  70    70       0.404        0.008       0.05    0.412     0.1
u_fit.u_solve                                        118   118       0.624        0.000       0.08    0.624     0.2
u_fit.u_solve.u_divider                                9     8       0.008        0.000       0.01    0.008     0.0
u_fit.u_solve.u_mac                                  169   168       0.028        0.001       0.11    0.029     0.0
u_fit.u_state.g_channel[*]                           314   314       0.004        0.000       0.22    0.004     0.0
u_fit.u_state.g_channel[*].g_result.u_gate_result      2     0       0.004        0.000       0.00    0.004     0.0
u_fit.u_state.g_channel[*].u_gate_state                3     0       0.006        0.000       0.00    0.006     0.0
u_out0                                                42    42       0.337        0.018       0.03    0.355     0.1
u_out1                                                42    42       0.328        0.039       0.03    0.367     0.1
u_out2                                                42    42       0.334        0.041       0.03    0.375     0.1
u_out3                                                42    42       0.335        0.021       0.03    0.355     0.1
u_ring                                               909   909       0.145        0.001       0.61    0.147     0.0
u_ring.u_ack_sync                                      2     2       0.002        0.000       0.00    0.002     0.0
u_ring.u_chain_gate                                    1     0       0.000        0.000       0.00    0.000     0.0
u_ring.u_config_gate                                   1     0       0.000        0.000       0.00    0.000     0.0
u_ring.u_request_sync                                  2     2       0.002        0.000       0.00    0.002     0.0
u_ring.u_status_gate                                   1     0       0.001        0.000       0.00    0.001     0.0
u_ring.u_status_sync                                   2     2       0.002        0.000       0.00    0.002     0.0
u_ring_reset_sync                                      2     2       0.002        0.000       0.00    0.002     0.0
u_sts_core                                           234   234       0.113        0.000       0.16    0.113     0.0
u_sts_core.u_ack_sync                                  2     2       0.010        0.000       0.00    0.010     0.0
u_sts_core.u_snapshot_gate                             1     0       0.003        0.000       0.00    0.003     0.0
(no hierarchy)                                     30505     0       2.163        4.683       4.22    6.850     1.9
(clock network)                                      876     0       1.721        3.221       0.35    4.943     1.4
(spare cells)                                        619    47       0.294        0.000       0.10    0.294     0.1
(fill and antenna cells)                           94057     0       0.000        0.000       0.00    0.000     0.0
total                                             131284  3957     265.805       86.198      36.81  352.040   100.0
================================================= ====== ===== =========== ============ ========== ======== =======

The four partitions are 86.1% of the top, and the five accumulator banks a
further 7.6%. Of the top's own registers, the accumulator (``u_acc``,
4.30 mW) and the fit engine's own registers (``u_fit``, 1.94 mW) take
the most. The 909 flops of the register ring take 0.15 mW. With the
partitions' spares, the spare cells of the whole top take 1.14 mW, nearly
all of it at the clock pins of their 167 flops.

Corners and hot leakage
-----------------------

============================== ========= =========== ========== ======== =================
level and corner               internal  switching   leakage    total    run
============================== ========= =========== ========== ======== =================
``azeq_chan``, typical         56.400 mW 19.386 mW   7.14 uW    75.793   sign-off-chan-10
``azeq_chan``, slow, 125 C     47.430 mW 15.925 mW   32.38 uW   63.387   power-slow-chan-1
``azeq_chan``, fast, -40 C     70.227 mW 23.271 mW   16.04 uW   93.514   power-fast-chan-1
``azeq_top``, typical          265.805   86.198      36.81 uW   352.040  sign-off-top-12
``azeq_top``, slow, 125 C      223.202   71.126      167.08 uW  294.495  power-slow-top-1
``azeq_top``, fast, -40 C      331.814   102.974     83.03 uW   434.871  power-fast-top-1
============================== ========= =========== ========== ======== =================

The top's rows include its four partitions, and all figures without a unit
are in mW. Sign-off's own ``leakage_power_mw`` at the top counts the top's
cells alone (8.25, 37.57 and 18.87 uW). Leakage is under 0.06% of the total
at every corner. The hot leakage by group, from the group tables of
power-slow-chan-1 and power-slow-top-1:

=========================== ===== ===== =========== ============ ========== ======== =======
group                       cells flops internal mW switching mW leakage uW total mW share %
=========================== ===== ===== =========== ============ ========== ======== =======
flip-flops                   4138  4138      27.995        2.279      13.42   30.287    47.8
clock gates                     5     0       0.016        0.015       0.01    0.031     0.0
clock network                 646     0       1.256        4.755       0.89    6.011     9.5
SRAMs                           2     0      14.201        0.016       1.91   14.219    22.4
other buffers and inverters  6190     0       0.701        3.963       3.68    4.668     7.4
other logic                 22569     0       3.261        4.897      12.48    8.171    12.9
fill and antenna            54687     0       0.000        0.000       0.00    0.000     0.0
total                       88237  4138      47.430       15.925      32.38   63.387   100.0
=========================== ===== ===== =========== ============ ========== ======== =======

=========================== ====== ===== =========== ============ ========== ======== =======
group                       cells  flops internal mW switching mW leakage uW total mW share %
=========================== ====== ===== =========== ============ ========== ======== =======
flip-flops                    3957  3957       7.841        0.626      12.20    8.478     2.9
clock gates                     21     0       0.035        0.008       0.04    0.043     0.0
clock network                  876     0       1.352        2.725       1.76    4.078     1.4
SRAMs                            5     0      22.545        0.022       4.77   22.572     7.7
hardened partitions              4     0     189.721       63.699     129.51  253.549    86.1
other buffers and inverters  10661     0       1.131        3.153       8.13    4.292     1.5
other logic                  21703     0       0.578        0.894      10.68    1.482     0.5
fill and antenna             94057     0       0.000        0.000       0.00    0.000     0.0
total                       131284  3957     223.202       71.126     167.08  294.495   100.0
=========================== ====== ===== =========== ============ ========== ======== =======

Flip-flops and other logic leak most in the partition, and the SRAMs'
share is small, unlike their share of the dynamic power.

Counting the partitions at a corner
-----------------------------------

At the top, sign-off counts each partition with the power of its own run,
which is the full sign-off run at the typical corner. Two trials at the slow
corner found how to count the partition's slow run instead:

* trial-power-report. A second ``[[macro]]`` entry for ``azeq_chan`` that named only the
  partition's slow run as its ``report`` stopped the check::

    ERROR power        0 of 1 items passed, 0 s
            error run: macro azeq_chan: there is no file (no lef given)

* trial-power-copy. The whole entry repeated with that ``report`` passed, at 40.95 mW, with
  the note ``the power of azeq_chan is only what Liberty and power.macro_mw
  state``. The partitions counted for nothing. The named run was the power
  check alone, and the build held no full run of the partition.

The top's corner configurations therefore include a second file that
``make power-corners`` writes from the partition's run at the same corner,
with that run's figure as ``power.macro_mw.azeq_chan``. The slow top then
gave 294.495 mW, the top's own 40.946 mW and four times 63.387 mW. Sign-off
still prints the note above and calls such a top figure an estimate.

Not measured
------------

* The top measured at the corners is the base top. The delivered top, which
  changes 38 spare gates' connections in metal, was measured at the typical
  corner only (sign-off-eco-2).
* The kit's only cell library at 125 C for this supply is the slow one
  (``slow_1p08V_125C``, with ``slow_1p35V_125C`` for a higher supply). The
  hot leakage is therefore that of slow silicon at 1.08 V. Typical or fast
  silicon at 125 C would leak more, and no figure for it was made.
* At the fast corner the SRAMs are timed and powered by their fast library,
  which the kit gives at -55 C.
* The IR drop was checked at the typical power only. The corner runs ran the
  power check alone.
* The activity comes from a simulation without cell delays, so glitch power
  is left out at every corner.
