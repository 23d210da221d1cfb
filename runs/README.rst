Runs
====

Every run that was made is a row here, and every run that decided something
has a record of its own. Figures are from the slow corner with the end-of-life
derates and uncertainty unless a row says otherwise. WNS, TNS and hold are in
ns, overflow is the global placement or global routing overflow, area is the
level's standard-cell area in um² without macros.

======================= ======= =================== ========= ====== ====== ======== ======== === =======
run                     commit  stage reached       level     WNS    TNS    hold WNS overflow DRC area
======================= ======= =================== ========= ====== ====== ======== ======== === =======
synth-w16               b094b16 synthesis           azeq_chan +0.09  0      n/a      n/a      n/a 487,103
synth-w14               b094b16 synthesis (trial W) azeq_chan +0.02  0      n/a      n/a      n/a 458,821
synth-1                 b094b16 synthesis           azeq_chan +0.11  0      n/a      n/a      n/a 496,786
synth-1                 b094b16 synthesis           azeq_top  +0.13  0      n/a      n/a      n/a 480,885
place-1                 b094b16 detailed placement  azeq_chan +0.188 0      +0.029   0.098    n/a 592,346
place-1                 b094b16 detailed placement  azeq_top  -0.449 -1.106 -0.633   0.0998   n/a n/a
route-1                 a177856 GDS                 azeq_chan +0.202 0      +0.075   28       0   n/a
route-1                 a177856 GDS                 azeq_top  +0.040 0      +0.039   292      0   n/a
route-2a                023a63f GDS                 azeq_top  -0.517 -0.865 +0.027   n/a      0   n/a
route-2b                f8d895a GDS                 azeq_top  +0.057 0      +0.021   n/a      0   n/a
route-2c                e314bec GDS                 azeq_chan +0.283 0      +0.101   29       0   606,164
route-2c                e314bec GDS                 azeq_top  +0.229 0      +0.022   886      0   646,719
route-2d                7613798 GDS                 azeq_top  +0.431 0      +0.022   n/a      0   n/a
route-2e                aac1b8c GDS                 azeq_top  +0.208 0      +0.054   2,843    0   645,954
route-2f                6837713 GDS                 azeq_chan +0.281 0      +0.099   9        0   604,272
route-2f                6837713 GDS                 azeq_top  +0.263 0      +0.070   n/a      0   n/a
route-2g                23f0522 GDS                 azeq_top  +0.295 0      +0.057   n/a      0   n/a
route-2h                fd65ee1 GDS                 azeq_top  +0.435 0      +0.069   628      0   685,043
route-2i                638f41b GDS                 azeq_top  +0.435 0      +0.069   628      0   685,081
trial-pad-0.6-skew-0.15 1b222c5 GDS                 azeq_top  -0.092 -0.355 +0.021   n/a      0   n/a
trial-ring-region-cfg   23f0522 global route, FAIL  azeq_top  n/a    n/a    n/a      17,737   n/a n/a
trial-ring-region       23f0522 global route, FAIL  azeq_top  n/a    n/a    n/a      10,251   n/a n/a
trial-lower-loads       6837713 GDS                 azeq_top  +0.064 0      +0.053   n/a      0   n/a
trial-repeater          6837713 GDS                 azeq_top  +0.234 0      +0.052   n/a      0   n/a
trial-reattach          23f0522 GDS                 azeq_top  +0.281 0      +0.053   n/a      0   n/a
trial-long-trunks       d9c2238 GDS                 azeq_top  +0.286 0      +0.057   n/a      n/a n/a
trial-split-drivers     d9c2238 GDS                 azeq_top  +0.137 0      +0.043   n/a      n/a n/a
trial-clock-plan-nets   d9c2238 global route, FAIL  azeq_top  n/a    n/a    n/a      n/a      n/a n/a
trial-spine-gr-balance  d9c2238 GDS                 azeq_top  n/a    n/a    n/a      n/a      n/a n/a
trial-spine-routed-bal  d9c2238 GDS                 azeq_top  +0.189 0      +0.051   n/a      n/a n/a
trial-routed-even-out   d9c2238 GDS                 azeq_top  +0.190 0      +0.051   n/a      n/a n/a
trial-routed-clocks     d9c2238 GDS                 azeq_top  +0.378 0      -0.058   n/a      n/a n/a
trial-routed-clocks-2   d9c2238 GDS                 azeq_top  -0.040 -0.040 -0.068   n/a      n/a n/a
size-1                  04a0fdb synthesis, kept     azeq_chan n/a    n/a    n/a      n/a      n/a 500,696
size-1                  04a0fdb synthesis, kept     azeq_top  n/a    n/a    n/a      n/a      n/a 485,139
sign-off-chan-1         023a63f sign-off, FAIL      azeq_chan +0.027 0      +0.068   n/a      0   n/a
sign-off-chan-2         f8d895a sign-off, stopped   azeq_chan -0.056 -0.259 n/a      n/a      n/a n/a
sign-off-chan-3         e314bec sign-off, OPEN      azeq_chan +0.232 0      +0.082   n/a      0   606,164
sign-off-top-1          7613798 sign-off, FAIL      azeq_top  +0.189 0      -0.014   n/a      0   n/a
sign-off-chan-4         6837713 sign-off, OPEN      azeq_chan +0.135 0      +0.090   n/a      0   n/a
sign-off-top-2          aac1b8c sign-off, stopped   azeq_top  n/a    n/a    -0.082   n/a      n/a n/a
sign-off-top-3          23f0522 sign-off, FAIL      azeq_top  +0.281 0      +0.046   n/a      0   n/a
sign-off-top-4          fd65ee1 sign-off, FAIL      azeq_top  +0.530 0      +0.070   n/a      0   685,043
sign-off-top-5          638f41b sign-off, OPEN      azeq_top  +0.530 0      +0.070   n/a      0   685,081
sign-off-top-6          533e663 sign-off, OPEN      azeq_top  +0.530 0      +0.070   n/a      0   685,081
sign-off-chan-5         ae0bb31 sign-off, PASS      azeq_chan +0.135 0      +0.090   n/a      0   604,272
sign-off-top-7          ae0bb31 sign-off, PASS      azeq_top  +0.530 0      +0.070   n/a      0   685,081
release-chan-1          ae0bb31 sign-off, release   azeq_chan +0.135 0      +0.090   n/a      0   604,272
release-top-1           ae0bb31 sign-off, release   azeq_top  +0.530 0      +0.070   n/a      0   685,081
checks-2                68eb3da own checks, FAIL    both      +0.135 0      +0.075   n/a      n/a n/a
signoff-clean-1         cb9002f sign-off, FAIL      azeq_chan +0.135 0      +0.090   n/a      0   604,272
signoff-clean-2         3577511 sign-off, PASS      both      +0.135 0      +0.070   n/a      0   n/a
trial-ring-region-3     24d0723 global route, FAIL  azeq_top  n/a    n/a    n/a      n/a      n/a n/a
trial-no-gather         24d0723 GDS                 azeq_top  +0.251 0      +0.053   n/a      n/a n/a
trial-gather            24d0723 GDS                 azeq_top  -0.316 -0.316 +0.055   n/a      n/a n/a
trial-column-delay      24d0723 GDS                 azeq_top  -0.226 -0.226 +0.062   n/a      n/a n/a
trial-free-repair       24d0723 GDS                 azeq_top  -0.072 -0.179 +0.056   n/a      n/a n/a
route-4c                5b14b71 GDS                 azeq_chan +0.281 0      +0.099   n/a      0   604,914
route-4c                5b14b71 GDS                 azeq_top  +0.227 0      +0.057   n/a      0   658,620
sign-off-chan-6         5b14b71 sign-off, PASS      azeq_chan +0.136 0      +0.082   n/a      0   604,914
sign-off-top-8          5b14b71 sign-off, PASS      azeq_top  +0.108 0      +0.053   n/a      0   658,620
checks-3                5b14b71 own checks, PASS    both      +0.108 0      +0.053   n/a      n/a n/a
trial-ratio-both        5b14b71 GDS                 azeq_top  +0.071 0      +0.053   n/a      n/a n/a
trial-ratio-chan        5b14b71 GDS                 azeq_top  +0.096 0      +0.050   n/a      n/a n/a
trial-ratio-chan        5b14b71 slack only, FAIL    azeq_top  -0.019 n/a    +0.014   n/a      n/a n/a
trial-far-buffer        5b14b71 GDS                 azeq_chan +0.284 0      -0.031   n/a      n/a n/a
sign-off-chan-7         fb14845 sign-off, PASS      azeq_chan +0.136 0      +0.082   n/a      0   604,914
sign-off-top-9          fb14845 sign-off, PASS      azeq_top  +0.108 0      +0.053   n/a      0   658,620
checks-4                fb14845 own checks, PASS    both      +0.108 0      +0.053   n/a      n/a n/a
release-chan-2          1f3f598 sign-off, release   azeq_chan +0.136 0      +0.082   n/a      0   604,914
release-top-2           1f3f598 sign-off, release   azeq_top  +0.108 0      +0.053   n/a      0   658,620
signoff-clean-3         1f3f598 sign-off, PASS      both      +0.108 0      +0.053   n/a      0   n/a
ci-dry-run-1            fb14845 CI, PASS            both      n/a    n/a    n/a      n/a      n/a n/a
ci-dry-run-2            276bb0f CI, PASS            both      n/a    n/a    n/a      n/a      n/a n/a
synth-high              bd21585 synthesis           azeq_chan +0.02  0      n/a      n/a      n/a 489,029
synth-high              bd21585 synthesis           azeq_top  +0.01  0      n/a      n/a      n/a 473,092
drc-extra-1             5b14b71 DRC, extra rules    azeq_top  n/a    n/a    n/a      n/a      0   n/a
route-5a                61020b7 GDS                 azeq_chan +0.281 0      +0.066   n/a      0   600,292
route-5a                61020b7 GDS                 azeq_top  +0.032 0      +0.057   n/a      0   644,430
trial-fanout-trees      61020b7 placement           azeq_chan +0.226 0      n/a      n/a      n/a 591,239
trial-spend-slack       61020b7 GDS                 azeq_chan +0.052 0      +0.035   n/a      0   596,618
trial-spend-slack       61020b7 ECO, FAIL           azeq_top  n/a    n/a    n/a      n/a      n/a n/a
trial-hold-0.05         0dd6f57 GDS                 azeq_top  +0.033 0      +0.051   n/a      0   643,758
integ-1                 2ed6aa0 GDS                 azeq_chan +0.214 0      +0.026   n/a      0   544,960
integ-1                 2ed6aa0 slack only, FAIL    azeq_top  -0.090 -1.166 +0.041   n/a      n/a 551,360
trial-part-1            2ed6aa0 GDS                 azeq_chan +0.313 0      +0.058   n/a      0   543,774
trial-part-2            2ed6aa0 GDS                 azeq_chan +0.254 0      +0.025   n/a      0   543,494
trial-part-3            2ed6aa0 GDS                 azeq_chan +0.288 0      +0.057   n/a      0   542,879
trial-part-4            2ed6aa0 GDS                 azeq_chan +0.166 0      +0.037   n/a      0   544,993
trial-part-5            2ed6aa0 GDS                 azeq_chan +0.271 0      +0.033   n/a      0   544,955
trial-top-1             2ed6aa0 slack only          azeq_top  +0.211 0      +0.003   n/a      n/a 565,779
trial-top-2             2ed6aa0 GDS                 azeq_top  +0.132 0      +0.052   n/a      0   551,376
trial-top-3             2ed6aa0 slack only, FAIL    azeq_top  +0.279 0      +0.050   n/a      n/a 596,981
route-5                 c715dcb ECO, FAIL           azeq_top  n/a    n/a    n/a      n/a      n/a n/a
route-5b                26273fe GDS                 azeq_chan +0.253 0      +0.070   n/a      0   536,948
route-5b                26273fe GDS                 azeq_top  +0.267 0      +0.045   n/a      0   565,939
sign-off-chan-8a        72b55f7 sign-off, PASS      azeq_chan +0.185 0      +0.039   n/a      0   536,948
sign-off-top-10a        72b55f7 sign-off, FAIL      azeq_top  +0.225 0      +0.056   n/a      3   565,940
trial-tie-side          72b55f7 slack and DRC, FAIL azeq_top  +0.007 0      +0.033   n/a      16  570,079
route-5d                feea6eb GDS                 azeq_chan +0.253 0      +0.070   n/a      0   536,948
route-5d                feea6eb GDS                 azeq_top  +0.211 0      +0.053   n/a      0   580,534
sign-off-chan-8         1299e7e sign-off, PASS      azeq_chan +0.185 0      +0.039   n/a      0   536,948
sign-off-top-10         1299e7e sign-off, PASS      azeq_top  +0.161 0      +0.062   n/a      0   580,534
checks-5                1299e7e own checks, PASS    both      +0.009 0      +0.040   n/a      n/a n/a
ci-dry-run-3            9548c04 CI, 14 passed       both      n/a    n/a    n/a      n/a      n/a n/a
release-chan-3          ef5d3bf sign-off, release   azeq_chan +0.185 0      +0.039   n/a      0   536,948
release-top-3           ef5d3bf sign-off, release   azeq_top  +0.161 0      +0.062   n/a      0   580,534
signoff-clean-4         ef5d3bf sign-off, PASS      both      +0.009 0      +0.040   n/a      0   n/a
ci-dry-run-4            82af73c CI, 14 passed       both      n/a    n/a    n/a      n/a      n/a n/a
eco-model-1             308e1d7 bench, 13 passed    azeq_top  n/a    n/a    n/a      n/a      n/a n/a
trial-chan-no-spares    81b9e9b GDS                 azeq_chan +0.253 0      +0.070   n/a      0   536,948
trial-chan-no-xor       81b9e9b GDS                 azeq_chan +0.264 0      +0.065   n/a      0   541,842
trial-chan-small-bufs   81b9e9b GDS                 azeq_chan +0.167 0      +0.011   n/a      0   540,978
trial-top-pin-buf8      1e66b25 GDS                 azeq_top  -0.065 0      +0.051   n/a      0   n/a
trial-top-layer-adjust  4124180 global route, FAIL  azeq_top  n/a    n/a    n/a      GRT-0116 n/a n/a
trial-top-repeat        349afe8 GDS                 azeq_top  -0.059 0      +0.055   n/a      0   n/a
trial-spares-revised    4124180 global route, FAIL  azeq_top  n/a    n/a    n/a      GRT-0116 n/a n/a
route-spares-r2         7689e2f GDS                 azeq_top  +0.084 0      +0.051   n/a      0   n/a
sign-off-chan-8a        05fa432 sign-off, FAIL      azeq_chan +0.293 0      +0.040   n/a      0   546,456
trial-stagger           349afe8 GDS                 azeq_chan +0.288 0      +0.021   n/a      0   543,123
sign-off-chan-9         6e99bc4 sign-off, PASS      azeq_chan +0.215 0      +0.050   n/a      0   543,122
sign-off-top-11         3748501 sign-off, PASS      azeq_top  +0.003 0      +0.067   n/a      0   577,077
sign-off-eco-1          3748501 sign-off, PASS      azeq_top  +0.003 0      +0.067   n/a      0   577,077
checks-6                3748501 own checks, FAIL    both      -0.076 -0.076 +0.061   n/a      n/a n/a
checks-eco-1            3748501 own checks, FAIL    both      -0.051 -0.051 +0.061   n/a      n/a n/a
eco-bench-1             269f8ab bench, 26 passed    azeq_top  n/a    n/a    n/a      n/a      n/a n/a
ci-dry-run-5            269f8ab CI, PASS            both      n/a    n/a    n/a      n/a      n/a n/a
release-chan-4          269f8ab sign-off, release   azeq_chan +0.215 0      +0.050   n/a      0   543,122
release-top-4           269f8ab sign-off, release   azeq_top  +0.003 0      +0.067   n/a      0   577,077
release-eco-1           269f8ab sign-off, release   azeq_top  +0.003 0      +0.067   n/a      0   577,077
corr-probe-1            dc3d1c0 sign-off, timing    azeq_chan +0.215 0      +0.050   n/a      n/a 543,122
repeat-1                dc3d1c0 GDS, twice          both      +0.288 0      +0.021   n/a      0   n/a
trial-top-band90        c6193bd global route        azeq_top  n/a    n/a    n/a      3,285    n/a n/a
trial-top-band-old-m3   c6193bd global route        azeq_top  n/a    n/a    n/a      4,889    n/a n/a
trial-top-band90-m3     c6193bd global route        azeq_top  n/a    n/a    n/a      6,002    n/a n/a
trial-top-r0            c6193bd GDS                 azeq_top  +0.144 0      +0.055   359      0   590,870
trial-top-r0-m3         c6193bd global route        azeq_top  n/a    n/a    n/a      913      n/a n/a
trial-top-r0-pad15      c6193bd GDS                 azeq_top  +0.060 0      +0.054   n/a      0   583,163
trial-top-r0-lift       c6193bd GDS                 azeq_top  +0.077 0      +0.073   n/a      0   587,022
trial-top-candidate     c6193bd GDS                 azeq_top  +0.077 0      +0.073   n/a      0   587,029
base-2                  e23929b GDS                 azeq_chan +0.215 0      +0.026   n/a      0   543,122
base-2                  e23929b GDS                 azeq_top  +0.147 0      -0.019   808      0   574,713
eco-2                   e23929b GDS, change         azeq_top  +0.147 0      -0.020   n/a      0   n/a
repeat-2                e23929b GDS, twice, PASS    both      n/a    n/a    n/a      n/a      0   n/a
band-test-1             e23929b global route, PASS  azeq_top  n/a    n/a    n/a      3,664    n/a n/a
checks-own-base-2       e23929b own checks, flat    both      +0.147 0      +0.019   n/a      n/a n/a
sign-off-chan-10a       a05b5f9 sign-off, PASS      azeq_chan +0.215 0      +0.050   n/a      0   543,122
sign-off-top-12a        a05b5f9 sign-off, FAIL      azeq_top  +0.148 0      +0.019   n/a      0   574,713
base-3                  f241939 GDS                 azeq_top  +0.128 0      +0.031   808      0   575,011
eco-3                   f241939 GDS, change         azeq_top  n/a    n/a    n/a      n/a      0   n/a
sign-off-top-quick-3    cfd0c51 slack, clocks, PASS azeq_top  +0.128 0      +0.043   n/a      n/a n/a
checks-own-base-3       f241939 own checks, flat    both      +0.128 0      +0.043   n/a      n/a n/a
sign-off-chan-10        cfd0c51 sign-off, PASS      azeq_chan +0.215 0      +0.050   n/a      0   543,122
sign-off-top-12         cfd0c51 sign-off, PASS      azeq_top  +0.128 0      +0.043   n/a      0   575,011
sign-off-eco-2          cfd0c51 sign-off, PASS      azeq_top  +0.128 0      +0.043   n/a      0   575,011
checks-7                cfd0c51 own checks, PASS    both      +0.128 0      +0.043   n/a      n/a n/a
checks-eco-2            cfd0c51 own checks, PASS    both      +0.128 0      +0.043   n/a      n/a n/a
correlation-1           cfd0c51 correlation         both      n/a    n/a    n/a      n/a      n/a n/a
drc-extra-base-1        cfd0c51 DRC extra, PASS     azeq_top  n/a    n/a    n/a      n/a      0   n/a
eco-bench-2             cfd0c51 bench, 26 passed    azeq_top  n/a    n/a    n/a      n/a      n/a n/a
ci-dry-run-6            cfd0c51 CI, 14 passed       both      n/a    n/a    n/a      n/a      n/a n/a
signoff-clean-5         c00297e sign-off, PASS      both      +0.128 0      +0.043   n/a      0   n/a
release-chan-5          c00297e sign-off, release   azeq_chan +0.215 0      +0.050   n/a      0   543,122
release-top-5           c00297e sign-off, release   azeq_top  +0.128 0      +0.043   n/a      0   575,011
release-eco-3           c00297e sign-off, release   azeq_top  +0.128 0      +0.043   n/a      0   575,011
repeat-3                c00297e GDS, twice, PASS    both      n/a    n/a    n/a      n/a      0   n/a
drc-extra-eco-1         cfd0c51 DRC extra, PASS     azeq_top  n/a    n/a    n/a      n/a      0   n/a
ci-dry-run-7            b8fe239 CI, 14 passed       both      n/a    n/a    n/a      n/a      n/a n/a
power-build-1.3         c00297e GDS, digests equal  both      n/a    n/a    n/a      n/a      n/a n/a
power-breakdown-1.3     60f3b23 power breakdown     both      n/a    n/a    n/a      n/a      n/a n/a
trial-power-report      c00297e power, slow, ERROR  azeq_top  n/a    n/a    n/a      n/a      n/a n/a
trial-power-copy        c00297e power, slow, wrong  azeq_top  n/a    n/a    n/a      n/a      n/a n/a
power-slow-chan-1       c00297e power, slow, PASS   azeq_chan n/a    n/a    n/a      n/a      n/a n/a
power-slow-top-1        c00297e power, slow, PASS   azeq_top  n/a    n/a    n/a      n/a      n/a n/a
power-fast-chan-1       c00297e power, fast, PASS   azeq_chan n/a    n/a    n/a      n/a      n/a n/a
power-fast-top-1        c00297e power, fast, PASS   azeq_top  n/a    n/a    n/a      n/a      n/a n/a
power-breakdown-fault-1 60f3b23 faults, PASS        both      n/a    n/a    n/a      n/a      n/a n/a
power-corners-2         ec29b68 power, both corners both      n/a    n/a    n/a      n/a      n/a n/a
synth-14                efa2485 synthesis           azeq_chan +0.006 0      n/a      n/a      n/a 442,565
route-14a               efa2485 GDS, trial          azeq_chan +0.240 0      +0.058   n/a      n/a 553,896
route-14d               efa2485 GDS, trial          azeq_chan +0.213 0      +0.054   n/a      n/a 547,410
route-14h               efa2485 GDS, trial          azeq_chan +0.157 0      +0.035   n/a      n/a 522,879
route-14i               efa2485 GDS, trial          azeq_chan -0.056 -0.143 +0.000   n/a      n/a 521,500
route-14j               efa2485 GDS, trial          azeq_chan -0.049 -0.143 +0.032   n/a      n/a 524,500
route-14k               9dc719f GDS                 azeq_chan +0.058 0      +0.033   n/a      n/a 524,570
top-a                   9dc719f GDS, trial          azeq_top  -0.118 -0.265 +0.071   n/a      n/a n/a
top-b                   9dc719f GDS, trial          azeq_top  -0.026 -0.026 +0.038   n/a      n/a n/a
top-c                   105f1d8 GDS                 azeq_top  +0.138 0      +0.046   n/a      n/a n/a
sign-off-chan-11a       4a258fb sign-off, PASS      azeq_chan +0.058 0      +0.033   n/a      0   524,568
sign-off-top-13a        4a258fb sign-off, FAIL      azeq_top  +0.139 0      +0.069   n/a      0   580,630
p14m                    a6e6478 slack, power, PASS  azeq_chan +0.153 0      +0.040   n/a      n/a 527,280
sign-off-chan-11b       5ef5a7f sign-off, PASS      azeq_chan +0.153 0      +0.040   n/a      0   527,277
sign-off-top-13b        5ef5a7f sign-off, stopped   azeq_top  n/a    n/a    n/a      n/a      n/a n/a
p14n-top                6002b8f slack, gatesim PASS azeq_top  +0.153 0      +0.080   n/a      n/a 578,772
sign-off-chan-11        6002b8f sign-off, PASS      azeq_chan +0.153 0      +0.040   n/a      0   527,277
sign-off-top-13         6002b8f sign-off, PASS      azeq_top  +0.153 0      +0.080   n/a      0   578,772
sign-off-eco-3          6002b8f sign-off, PASS      azeq_top  +0.153 0      +0.080   n/a      0   578,772
checks-8                6002b8f own checks, PASS    both      +0.152 0      +0.040   n/a      n/a n/a
checks-eco-3            6002b8f own checks, PASS    both      +0.152 0      +0.040   n/a      n/a n/a
correlation-2           6002b8f correlation         azeq_chan n/a    n/a    n/a      n/a      n/a n/a
power-corners-3         6002b8f power, both corners both      n/a    n/a    n/a      n/a      n/a n/a
signoff-clean-6         fe2b6f0 sign-off, PASS      both      +0.153 0      +0.040   n/a      0   n/a
ci-dry-run-8            fe2b6f0 CI, 17 of 18        both      n/a    n/a    n/a      n/a      n/a n/a
ci-dry-run-9            5304feb CI, 18 passed       both      n/a    n/a    n/a      n/a      n/a n/a
correlation-3           6002b8f correlation         azeq_top  n/a    n/a    n/a      n/a      n/a n/a
repeat-4                6002b8f GDS, twice, PASS    both      n/a    n/a    n/a      n/a      0   n/a
probe-unannotated       6002b8f timer, list         both      n/a    n/a    n/a      n/a      n/a n/a
eco-paths-4             6002b8f changed paths       azeq_top  +0.462 0      +0.318   n/a      n/a n/a
drc-extra-base-2        6002b8f DRC extra, PASS     azeq_top  n/a    n/a    n/a      n/a      0   n/a
drc-extra-eco-2         6002b8f DRC extra, PASS     azeq_top  n/a    n/a    n/a      n/a      0   n/a
trial-reset-rule        fa15776 GDS, trial          azeq_top  -1.539 -26.4  +0.077   n/a      n/a n/a
trial-reset-rule-b      fa15776 GDS, trial          azeq_top  +0.142 0      -0.002   n/a      n/a n/a
rebuild-6002b8f         74c7883 GDS, digests equal  both      n/a    n/a    n/a      n/a      n/a n/a
signoff-clean-7         6622986 sign-off, PASS      both      +0.153 0      +0.040   n/a      0   n/a
repeat-5                6622986 GDS, twice, PASS    both      n/a    n/a    n/a      n/a      0   n/a
ci-dry-run-10           6622986 CI, 18 passed       both      n/a    n/a    n/a      n/a      n/a n/a
trial-reset-rule-c      c0fb8ff slack, clocks, PASS both      +0.085 0      +0.039   n/a      n/a n/a
sign-off-chan-12        7216bb5 sign-off, PASS      azeq_chan +0.177 0      +0.039   n/a      0   528,244
sign-off-top-14         7216bb5 sign-off, PASS      azeq_top  +0.085 0      +0.069   n/a      0   584,681
sign-off-eco-4          7216bb5 sign-off, PASS      azeq_top  +0.083 0      +0.068   n/a      0   584,681
checks-9                7216bb5 own checks, FAIL    both      +0.082 0      +0.034   n/a      n/a n/a
checks-eco-4            7216bb5 own checks, FAIL    both      +0.080 0      +0.033   n/a      n/a n/a
post-trial-c            7216bb5 stopped             both      n/a    n/a    n/a      n/a      n/a n/a
sign-off-top-15         4e7cd79 sign-off, PASS      azeq_top  +0.074 0      +0.069   n/a      0   584,714
sign-off-eco-5          4e7cd79 sign-off, PASS      azeq_top  +0.073 0      +0.068   n/a      0   584,714
checks-10               4e7cd79 own checks, PASS    both      +0.071 0      +0.039   n/a      n/a n/a
checks-eco-5            4e7cd79 own checks, PASS    both      +0.070 0      +0.039   n/a      n/a n/a
power-corners-4         635512b power, both corners both      n/a    n/a    n/a      n/a      n/a n/a
correlation-4           635512b correlation         both      n/a    n/a    n/a      n/a      n/a n/a
eco-paths-5             635512b changed paths       azeq_top  +0.509 0      +0.351   n/a      n/a n/a
drc-extra-base-3        635512b DRC extra, PASS     azeq_top  n/a    n/a    n/a      n/a      0   n/a
ci-dry-run-11           635512b CI, 18 passed       both      n/a    n/a    n/a      n/a      n/a n/a
drc-extra-eco-3         635512b DRC extra, PASS     azeq_top  n/a    n/a    n/a      n/a      0   n/a
cell-causes-final       635512b cells by cause      both      n/a    n/a    n/a      n/a      n/a n/a    
signoff-clean-8         635512b sign-off, PASS      both      +0.074 0      +0.039   n/a      0   n/a
repeat-6                635512b GDS, twice, PASS    both      n/a    n/a    n/a      n/a      0   n/a
ci-dry-run-12           342000f CI, 18 passed       both      n/a    n/a    n/a      n/a      n/a n/a
sign-off-chan-13        8a494d1 sign-off, PASS      azeq_chan +0.177 0      +0.039   n/a      0   528,244
trial-rc-a              3bcafa4 tree stage, FAIL    azeq_top  n/a    n/a    n/a      n/a      n/a n/a
trial-rc-b              3bcafa4 GDS                 azeq_top  -0.127 n/a    +0.042   n/a      n/a n/a
trial-rc-c              d8c856c GDS                 azeq_top  +0.076 0      +0.068   n/a      n/a 609,794
sign-off-top-16         8a494d1 sign-off, FAIL      azeq_top  +0.091 0      +0.068   n/a      n/a 605,893
trial-rc-d              d8c856c GDS                 azeq_top  -0.630 -26.84 +0.043   n/a      n/a 613,613
trial-rc-e              d8c856c GDS                 azeq_top  +0.078 0      -0.022   n/a      n/a 599,230
trial-rc-f              d8c856c GDS, FAIL           azeq_top  +0.122 0      +0.076   n/a      n/a 626,265
trial-rc-g              d8c856c GDS                 azeq_top  +0.023 0      -0.129   n/a      n/a 602,104
trial-rc-h              d8c856c GDS                 azeq_top  +0.056 0      +0.033   n/a      n/a 601,774
trial-rc-i              d8c856c GDS                 azeq_top  +0.071 0      -0.028   n/a      n/a 601,750
trial-rc-j              d8c856c GDS, FAIL           azeq_top  +0.067 0      -0.033   n/a      n/a 605,695
trial-rc-k              d8c856c GDS, FAIL           azeq_top  +0.095 0      -0.062   n/a      n/a 604,836
trial-rc-l              d8c856c GDS                 azeq_top  +0.107 0      +0.040   n/a      n/a 604,958
trial-rc-m              d8c856c GDS                 azeq_top  +0.045 0      -0.005   n/a      n/a 590,711
route-rc-1              30257c7 GDS                 azeq_top  +0.043 0      -0.002   n/a      n/a 591,016
ci-dry-run-13           2f5c826 CI, 20 passed       both      n/a    n/a    n/a      n/a      n/a n/a
sign-off-eco-stopped    2f5c826 sign-off, stopped   azeq_top  n/a    n/a    n/a      n/a      n/a n/a
signoff-clean-stopped-1 2f5c826 sign-off, stopped   both      n/a    n/a    n/a      n/a      n/a n/a
sign-off-chan-stopped   2f5c826 sign-off, stopped   azeq_chan n/a    n/a    n/a      n/a      n/a n/a
checks-rc-1             2f5c826 own checks, FAIL    both      +0.043 0      -0.059   n/a      n/a n/a
route-rc-2              d6ce8cb GDS                 azeq_top  +0.102 0      -0.037   n/a      n/a 593,667
sign-off-top-17         c21b634 sign-off, FAIL      azeq_top  +0.102 0      +0.039   n/a      0   589,890
ci-dry-run-14           c21b634 CI, 20 passed       both      n/a    n/a    n/a      n/a      n/a n/a
signoff-clean-stopped-2 c21b634 sign-off, stopped   both      n/a    n/a    n/a      n/a      n/a n/a
sign-off-chan-14        c21b634 sign-off, PASS      azeq_chan +0.177 0      +0.039   n/a      0   528,244
sign-off-top-18         c21b634 sign-off, PASS      azeq_top  +0.102 0      +0.039   n/a      0   589,890
sign-off-eco-6          c21b634 sign-off, PASS      azeq_top  +0.102 0      +0.039   n/a      0   589,890
checks-11               c21b634 own checks, PASS    both      +0.102 0      +0.015   n/a      n/a n/a
checks-eco-6            c21b634 own checks, PASS    both      +0.102 0      +0.017   n/a      n/a n/a
signoff-clean-9         58d9af8 sign-off, PASS      both      +0.102 0      +0.039   n/a      0   n/a
repeat-7                58d9af8 GDS, twice, PASS    both      n/a    n/a    n/a      n/a      0   n/a
ci-dry-run-15           58d9af8 CI, 20 passed       both      n/a    n/a    n/a      n/a      n/a n/a
trial-rl-1              1522e92 spares, FAIL        azeq_top  n/a    n/a    n/a      n/a      n/a n/a
mutants-rl-1            1522e92 mutants, 26/30      azeq_top  n/a    n/a    n/a      n/a      n/a n/a
route-rl-2              1be5a37 GDS                 azeq_top  +0.247 0      +0.047   n/a      n/a 583,896
probe-rl-2              1be5a37 sign-off, partial   azeq_top  +0.248 0      +0.047   n/a      n/a 582,550
sign-off-chan-15        1be5a37 sign-off, PASS      azeq_chan +0.177 0      +0.039   n/a      0   528,244
checks-12               1be5a37 own checks, PASS    both      +0.176 0      +0.039   n/a      n/a n/a
sign-off-top-19         7c0712e sign-off, PASS      azeq_top  +0.248 0      +0.047   n/a      0   582,551
route-rl-3              9a2b950 GDS                 azeq_top  +0.247 0      +0.047   n/a      n/a 583,896
sign-off-eco-7          51b8dd7 sign-off, stopped   azeq_top  n/a    n/a    n/a      n/a      n/a n/a
route-rl-4              a52fe12 GDS                 both      +0.247 0      +0.047   n/a      n/a 583,896
checks-eco-8            9b71379 own checks, PASS    both      +0.176 0      +0.039   n/a      n/a n/a
sign-off-eco-8          9b71379 sign-off, FAIL      azeq_top  +0.248 0      +0.047   n/a      0   582,550
route-rl-5              a12f409 GDS                 azeq_top  +0.247 0      +0.047   n/a      n/a n/a
sign-off-eco-9          a12f409 sign-off, PASS      azeq_top  +0.248 0      +0.047   n/a      0   582,551
checks-eco-9            a12f409 own checks, PASS    both      +0.176 0      +0.039   n/a      n/a n/a
route-rl-6              238df17 GDS, FAIL           azeq_top  +0.146 0      +0.051   n/a      n/a n/a
route-rl-7              9bc8496 GDS                 azeq_top  +0.110 0      +0.056   n/a      n/a 595,777
sign-off-top-20         439da22 sign-off, FAIL      azeq_top  +0.110 0      +0.050   n/a      0   594,510
checks-13               439da22 own checks, PASS    both      +0.110 0      +0.039   n/a      n/a n/a
sign-off-eco-10         7f771f1 sign-off, FAIL      azeq_top  n/a    n/a    n/a      n/a      0   594,510
checks-eco-10           7f771f1 own checks, PASS    both      +0.110 0      +0.039   n/a      n/a n/a
trial-rl-8              9bc8496 GDS                 azeq_top  +0.373 0      -0.019   n/a      n/a 577,125
probe-rl-8              9bc8496 sign-off, partial   azeq_top  +0.374 0      +0.058   n/a      n/a 575,800
route-rl-8              25fcf9b GDS                 azeq_top  +0.373 0      -0.019   n/a      n/a 577,125
sign-off-top-21         c8d7287 sign-off, PASS      azeq_top  +0.374 0      +0.058   n/a      0   575,800
checks-14               c8d7287 own checks, PASS    both      +0.176 0      +0.039   n/a      n/a n/a
sign-off-eco-11         ec79325 sign-off, stopped   azeq_top  +0.374 0      +0.058   n/a      n/a 575,800
route-rl-9              69ff68b GDS                 azeq_top  n/a    n/a    n/a      n/a      n/a n/a
probe-eco-rl-9          69ff68b sign-off, partial   azeq_top  +0.373 0      +0.058   n/a      n/a n/a
sign-off-eco-12         69ff68b sign-off, PASS      azeq_top  +0.373 0      +0.058   n/a      0   575,800
checks-eco-12           69ff68b own checks, PASS    both      +0.176 0      +0.039   n/a      n/a n/a
ci-dry-run-16           a8127c2 CI, stopped         both      n/a    n/a    n/a      n/a      n/a n/a
signoff-clean-stopped-3 a8127c2 sign-off, stopped   both      n/a    n/a    n/a      n/a      n/a n/a
ci-dry-run-17           8b189a9 CI, 22 passed       both      n/a    n/a    n/a      n/a      n/a n/a
signoff-clean-10        8b189a9 sign-off, PASS      both      +0.374 0      +0.058   n/a      0   n/a
repeat-8                8b189a9 GDS, twice, PASS    both      n/a    n/a    n/a      n/a      0   n/a
ci-dry-run-18           8aed138 CI, 22 passed       both      n/a    n/a    n/a      n/a      n/a n/a
drc-extra-base-4        8aed138 DRC extra, PASS     azeq_top  n/a    n/a    n/a      n/a      0   n/a
drc-extra-eco-4         8aed138 DRC extra, PASS     azeq_top  n/a    n/a    n/a      n/a      0   n/a
ci-dry-run-19           6435cb1 CI, 22 passed       both      n/a    n/a    n/a      n/a      n/a n/a
======================= ======= =================== ========= ====== ====== ======== ======== === =======

Rows named trial are builds of an uncommitted change on the flow of the named
commit, judged and dropped as the route-2, route-3 and route-4 records say.

Synthesis WNS is the synthesis tool's estimate with a layout model. Hold before
the clock tree is built is not meaningful and is listed only for completeness.

Records
-------

* ``synth-w.rst``: choice of the FFT word width W.
* ``reset-loads.rst``: release 1.4.2, the handshakes cleared by the receiving
  side's reset, the reset load check, the bench's new steps and mutants, the
  top's layout runs and the recorded runs (runs trial-rl-1 to the end of the
  table).
* ``reset-crossings.rst``: release 1.4.1, the held words without reset, the
  reset crossing check, the top's layout trials and the recorded runs (runs
  sign-off-chan-13 to the end of the table). The trials' areas there and in
  the table are the routed netlist's cells by ``scripts/cell_causes.py``,
  about 3,800 um² above sign-off's figure; the rows of sign-off runs give
  sign-off's.
* ``release-1.4.rst``: release 1.4, the banked delays, the partition and top
  trials, cells by cause, the recorded runs, own checks, power at the corners
  and what was not run (runs synth-14 to power-corners-3, correlation-3,
  repeat-4, drc-extra-base-2, drc-extra-eco-2, the trials of the reset
  trunks' rule and the final layouts, trial-reset-rule-c to drc-extra-eco-3).
* ``place-1.rst``: first placement of both levels on the designed floorplan.
* ``route-1.rst``: first routing of both levels to GDS.
* ``route-3.rst``: long-life setup script, ring clock trials, balancing and output hold figures.
* ``size.rst``: cells and area by unit, against the specification's estimates.
* ``route-4.rst``: release 1.1, the ECO stage on the routed database, the
  ring's registers, the balance from the views, the standalone constraints
  and the clock reserve trials (runs route-4c, trial-gather to trial-far-buffer).
* ``route-2.rst``: second routing, with the fixes that the first sign-off runs
  and the project's checks called for (runs route-2a to route-2i).
* ``area-1.rst``: release 1.2, synthesis effort, shared SRAM ties, the data
  transition target, the layout's overhead and the extra DRC rules on the
  top (runs synth-high, route-5a, trial-fanout-trees to trial-hold-0.05,
  drc-extra-1).
* ``area-partition.rst`` and ``area-top.rst``: release 1.2, the RTL changes
  of each level with their areas, tests, mutants and unit equivalence.
* ``route-5.rst``: release 1.2, integration, the top's sum register, the
  outline, the partition trials, the SRAM ties at the top and the result
  (runs integ-1 to route-5d).
* ``signoff.rst``: the whole sign-off runs of both levels, with report
  excerpts; ``signoff.csv`` holds the figures that the sign-off command
  recorded (written by ``signoff run ... --record``).
* ``eco-model.rst``: release 1.3, the line count reload at line 62 in the
  model, the damaged-line sweep, the frozen cases regenerated, and the bench
  on the patched RTL with the new case ``realign`` (run eco-model-1).
* ``spares-eco.rst``: release 1.3, the spare plan and its revision, the
  partition's stagger, the metal-only change on the spares with the changed
  paths' timing, the sign-off and own-check runs and what was not done (runs
  trial-chan-no-spares to release-eco-1). The trials without a record row of
  their own are there: the partition without spares, without the XOR and with
  smaller buffers (one flow run each on the first stagger), the top with only
  the strong buffer beside the pins, Metal3 adjustments of 0.2 and 0.15, and a
  second build of the final sources in another folder.

* ``spares-fix.rst``: release 1.3 finished, spare flops kept off the reset
  synchronizers' raw reset and used spares known by their connections, with
  the tests of both (runs on dc3d1c0, c6193bd and 7dccf70).
* ``release-1.3-base.rst``: release 1.3 finished, the extraction probe,
  repeatability, the top's trials on its floorplan, output pad and skew, the
  band routing test, the first new base and its failed sign-off, base-3 and
  the change made again on it (runs corr-probe-1 to checks-own-base-3). The
  flow's hold figures of base-2, eco-2 and base-3 (-0.019, -0.020 and
  +0.031 ns) come from its final session with both corners loaded; timed one
  corner at a time as sign-off does, base-2's worst endpoint, a scan input,
  has +0.048 ns. The final report of eco-3 was not read for this table.
* ``power-1.3.rst``: release 1.3's workload power by cell group and by unit
  at the typical corner, the slow and fast corners with the hot leakage of
  both levels, and how the top counts its partitions at a corner (runs
  power-build-1.3 to power-corners-2).
