.. ----------------------------------------------------------------------------
.. index.rst: table of runs
.. ----------------------------------------------------------------------------

===========
Run table
===========

Each run that decided something is listed below, with its record. Timing is at
the slow corner with placement parasitics unless a record says otherwise, and
hold at the fast corner. Area is the placed cell and macro area. The picture
``place-p3.png`` is the placement report stage's picture of run P3.

===== ========= ================ ========== ========== ====== ========== ===== ============= ======================
Run   Commit    Stage reached    WNS (ns)   TNS (ns)   Hold   Overflow   DRC   Area (um2)    Record
===== ========= ================ ========== ========== ====== ========== ===== ============= ======================
S1    6f85252   synthesis        --         --         --     --         --    623,309 logic ``trial-synthesis.rst``
P1    87f10f9   detailed place   -0.404     -1.259     --     remains    --    see record    ``trial-placement.rst``
P2    26ee712   detailed place   -0.283     -0.546     --     not run    --    see record    ``rebuffer-chains.rst``
G1    26ee712   global route     --         --         --     13,187     --    --            ``congestion.rst``
G2    7f536d4   global route     --         --         --     9,156      --    --            ``congestion.rst``
G3    7f536d4   global route     --         --         --     50         --    --            ``congestion.rst``
P3    7f536d4   detailed place   -0.043     -0.072     --     --         --    2,152,018     ``congestion.rst``
C1    6d82b20   clock tree       -0.092     -0.416     0.036  --         --    2,320,888     ``clock-tree.rst``
V1    6d82b20   gate simulation  --         --         --     --         --    --            ``gate-sims.rst``
R1    6d82b20   global route     --         --         --     remains    --    2,320,888     ``global-route.rst``
P4    4f9dd8e   detailed place   -0.026     -0.048     --     --         --    see record    ``global-route.rst``
C2    4f9dd8e   clock tree       -0.057     -0.176     0.050  --         --    see record    ``global-route.rst``
R2    4f9dd8e   global route     --         --         --     remains    --    --            ``global-route.rst``
R3    7954361   global route     -2.355     -279.7     -1.238 2 left     --    see record    ``global-route.rst``
R4    0351e79   sign-off         -6.933     see rec.   -0.368 0          --    3,896,148 die ``detailed-route.rst``
C3    a1cdbfb   clock tree       -0.068     -0.322     0.050  --         --    see record    ``detailed-route.rst``
R5    f4c38e7   global route     -1.935     -852.9     -1.394 0          --    see record    ``eco.rst``
E1    16b3962   ECO repair       -2.650     -33.70     0.050  --         --    see record    ``eco.rst``
R5    a8f52b5   sign-off         -3.015     -306.5     -2.265 0          0     3,896,148 die ``signoff-r5.rst``
E2    a8f52b5   ECO route        -0.547     -3.04      0.050  2,341      360   --            ``signoff-r5.rst``
R6    95e7259   detailed route   -1.934     -864.9     -1.394 0          1     --            ``signoff-r5.rst``
R7    cc907b8   global route     -0.795     -68.1      -0.179 0          --    see record    ``closure-r7.rst``
E3    da580bf   ECO route        -1.001     -12.4      0.051  2,247      0     --            ``closure-r7.rst``
R7    cac46ad   detailed route   --         --         --     0          52    --            ``closure-r7.rst``
E4    cac46ad   ECO route        -0.402     -2.08      0.051  1,947      0     --            ``closure-r7.rst``
E4    cac46ad   final            -3.277     -141.0     0.029  --         0     see record    ``closure-r7.rst``
E5    edd8ff5   ECO route        -0.365     -6.48      0.051  1,632      0     --            ``closure-r8.rst``
E5    edd8ff5   final            -1.529     -42.1      0.029  --         0     see record    ``closure-r8.rst``
RT1   02f1d2f   ECO round 1      -1.428     -54.9      0.028  313        0     see record    ``closure-r8.rst``
R8    57c1d80   detailed place   -0.455     -5.0       --     --         --    see record    ``closure-r8.rst``
R8    57c1d80   clock tree       -0.606     -10.5      0.049  --         --    see record    ``closure-r8.rst``
R8    57c1d80   global route     -1.168     -65.8      -0.987 0          --    see record    ``closure-r8.rst``
R8    57c1d80   detailed route   -0.921     -13.2      -0.596 0          0     --            ``closure-r8.rst``
R8    32f9e62   ECO route        -0.429     -1.86      0.050  492        0     --            ``closure-r8.rst``
R8    32f9e62   final            -0.620     -6.08      0.032  --         0     see record    ``closure-r8.rst``
E6    43709e7   ECO route        -0.177     -0.18      0.050  360        0     --            ``closure-r8.rst``
E6    43709e7   final            -0.324     -1.98      0.009  --         0     see record    ``closure-r8.rst``
E7    69610bf   ECO route        +0.094     0          0.080  450        0     --            ``closure-r8.rst``
E7    69610bf   final            -0.210     -0.58      -0.092 --         0     see record    ``closure-r8.rst``
E7    69610bf   sign-off         -0.210     -0.583     -0.462 0          0     3,896,148 die ``signoff-e7.rst``
E8    ce4f9e1   final            -0.174     -0.375     -0.177 --         0     see record    ``closure-r8.rst``
RT2   2aad061   ECO round 1      -0.284     -0.687     -0.070 185        0     see record    ``closure-r8.rst``
E9    646f5a3   ECO clock stage  -0.642     -9.57      -0.596 90         0     --            ``closure-e9.rst``
E9    953dead   ECO route        +0.159     0          0.081  554        0     --            ``closure-e9.rst``
E9    953dead   final            -0.235     -0.82      -0.027 --         0     see record    ``closure-e9.rst``
E9    953dead   sign-off groups  -0.235     -0.823     -0.106 --         --    --            ``closure-e9.rst``
E9    953dead   sign-off         -0.235     -0.823     -0.106 0          0     3,896,148 die ``signoff-e9.rst``
RT3   953dead   ECO round 1      -0.188     -0.422     -0.075 199        0     see record    ``closure-e9.rst``
E10   989dbb8   last pass route  -0.014     -0.014     0.081  13         0     --            ``closure-e9.rst``
E10   989dbb8   final            -0.041     -0.049     0.050  --         0     see record    ``closure-e9.rst``
E10   989dbb8   sign-off groups  -0.041     -0.049     -0.076 --         --    --            ``closure-e9.rst``
E12   cdeda6e   last pass route  +0.122     0          0.081  5          0     --            ``closure-e9.rst``
E12   cdeda6e   final            +0.123     0          0.050  --         0     see record    ``closure-e9.rst``
E12   cdeda6e   sign-off groups  +0.123     0          +0.006 --         --    --            ``closure-e9.rst``
E12   cdeda6e   sign-off         +0.123     0          +0.006 0          0     3,896,148 die ``signoff-e12.rst``
M1    691c2d4   detailed route   --         --         --     --         0     same as R8    ``rounds-e12.rst``
RT5   65c6323   ECO round 1      -0.246     -0.748     0.056  99         0     see record    ``rounds-e12.rst``
RT5   65c6323   ECO round 2      -0.087     -0.087     0.053  11         0     see record    ``rounds-e12.rst``
E13   691c2d4   first last pass  -0.060     -0.088     0.050  --         0     see record    ``rounds-e12.rst``
RT6   ecc8cb5   ECO round 1      -0.230     -0.779     0.053  258        0     see record    ``rounds-e12.rst``
E13   691c2d4   final            +0.146     0          0.051  --         0     see record    ``rounds-e12.rst``
E13   691c2d4   sign-off groups  +0.146     0          +0.043 --         --    --            ``rounds-e12.rst``
RT7   7dcdaea   ECO round 2      -0.117     -0.258     0.051  101        0     see record    ``rounds-e12.rst``
RT7   7dcdaea   ECO round 3      -0.018     -0.028     0.053  19         0     see record    ``rounds-e12.rst``
RT7   e3bb6ed   ECO round 4      -0.032     -0.040     0.053  12         0     see record    ``rounds-e12.rst``
RT7   e3bb6ed   sign-off, r4     -0.032     -0.040     +0.008 --         --    see record    ``rounds-e12.rst``
RT7   51daa6a   ECO round 5      +0.245     0          0.051  8          0     see record    ``rounds-e12.rst``
RT7   b661a9d   sign-off, r5     +0.245     0          +0.006 --         0     3,896,100 die ``rounds-e12.rst``
M1    691c2d4   final            +0.146     0          0.051  --         0     as E13        ``rounds-e12.rst``
M1    691c2d4   sign-off         +0.146     0          +0.043 0          0     3,896,148 die ``make-m1.rst``
M1    691c2d4   release run      +0.146     0          +0.043 0          0     3,896,148 die ``make-m1.rst``
M1a   6297c43   ECO round 1      -0.398     -0.965     0.051  126        0     see record    ``make-m1.rst``
M1a   6297c43   ECO round 2      -1.149     -2.417     0.051  43         0     see record    ``make-m1.rst``
M1a   6297c43   ECO round 3      -0.468     -0.560     0.051  25         0     see record    ``make-m1.rst``
M1b   56b23bc   ECO round 1      -0.217     -0.847     0.051  104        0     see record    ``make-m1.rst``
M1c   2400d9d   ECO round 1      -0.125     -0.742     0.051  103        0     see record    ``make-m1.rst``
M1c   2400d9d   ECO round 2      -0.091     -0.214     0.051  12         0     see record    ``make-m1.rst``
M1c   2400d9d   ECO round 3      -0.143     -0.301     0.051  30         0     see record    ``make-m1.rst``
SP1   0dc9865   split simulation --         --         --     --         --    --            ``reset-split.rst``
SP2   2f0e9bf   split simulation --         --         --     --         --    --            ``reset-split.rst``
M2    2f0e9bf   synthesis        --         --         --     --         --    622,381 logic ``make-m2.rst``
M2    2f0e9bf   detailed place   -1.346     -26.4      --     --         --    see record    ``make-m2.rst``
M2    2f0e9bf   clock tree       -0.820     -39.9      0.049  --         --    see record    ``make-m2.rst``
M2    2f0e9bf   global route     -1.589     -133.4     -0.662 0          --    see record    ``make-m2.rst``
M2    2f0e9bf   detailed route   -1.418     -66.6      --     0          0     see record    ``make-m2.rst``
M3    2f0e9bf   detailed place   -1.396     -229.5     --     --         --    see record    ``make-m2.rst``
M4    2f0e9bf   detailed place   -11.747    -10467.5   --     --         --    see record    ``make-m2.rst``
M2    2f0e9bf   ECO data stage   -1.354     -26.7      -0.027 --         0     see record    ``make-m2.rst``
W1    by hand   last pass, est.  -0.09      --         --     --         --    see record    ``make-m2.rst``
M2    46ed82a   first last pass  -0.396     -0.739     0.005  --         0     see record    ``make-m2.rst``
M2    46ed82a   final            -0.197     -0.197     0.054  --         0     see record    ``make-m2.rst``
M2    fa3b359   final            -0.111     -0.111     0.052  --         0     see record    ``make-m2.rst``
M2    ed111e0   final            0.078      0          0.031  --         0     see record    ``make-m2.rst``
M2    ed111e0   sign-off         0.0775     0          0.0307 --         0     see record    ``make-m2.rst``
M2    62b774a   final            0.075      0          0.030  --         0     973,104 cells ``make-m2.rst``
M2    62b774a   sign-off         0.0749     0          0.0298 --         0     973,104 cells ``signoff-m2.rst``
M2    9079181   ECO round 2      -0.835     -3.433     0.022  --         0     see record    ``make-m2.rst``
M2    580cae8   ECO round 1      -0.264     -2.704     0.025  --         0     see record    ``make-m2.rst``
M2    580cae8   ECO round 5      -0.217     -0.359     0.060  --         0     see record    ``make-m2.rst``
M2    580cae8   ECO sign-off     -0.2173    -0.359     0.0604 --         0     978,649 cells ``signoff-m2.rst``
M2    3cd0a10   ECO round 6      -0.071     -0.071     0.060  --         0     see record    ``make-m2.rst``
M2    3cd0a10   ECO round 7      0.012      0          0.061  --         0     see record    ``make-m2.rst``
M2    3cd0a10   ECO sign-off     0.0124     0          0.0605 --         0     978,911 cells ``signoff-m2.rst``
M2    79c7f20   release, base    0.0749     0          0.0298 --         0     973,104 cells ``signoff-m2.rst``
M2    79c7f20   release, ECO     0.0124     0          0.0605 --         0     978,911 cells ``signoff-m2.rst``
M5    1cb4363   clock tree       -0.820     -39.9      0.049  --         --    see record    ``make-m5.rst``
M5    1cb4363   diode stage      -0.820     --         --     --         --    3,528 diodes  ``make-m5.rst``
M5    1cb4363   global route     -1.499     -150.3     -0.217 0          --    see record    ``make-m5.rst``
M5    1cb4363   detailed route   -1.646     -101.1     --     0          0     see record    ``make-m5.rst``
M5    1cb4363   ECO data stage   -0.636     -14.8      0.080  --         0     see record    ``make-m5.rst``
M5    1cb4363   final            -0.379     -1.814     0.036  --         0     see record    ``make-m5.rst``
M5    a824b08   GDS antenna      --         --         --     --         --    8 markers     ``make-m5.rst``
M5    a824b08   sign-off         -0.3791    -1.814     0.0357 --         0     1,003,560 um2 ``make-m5.rst``
M6a   901ba4f   final            0.053      0          0.034  --         0     see record    ``make-m6.rst``
M6    e7cf05d   final            0.093      0          0.042  --         0     see record    ``make-m6.rst``
M6    e7cf05d   GDS antenna      --         --         --     --         --    8 markers     ``make-m6.rst``
M6    e7cf05d   sign-off         0.0928     0          0.0419 --         0     1,004,630 um2 ``make-m6.rst``
M7    5b1f40e   final            0.093      0          0.042  --         0     see record    ``make-m7.rst``
M7    5b1f40e   sign-off         0.0928     0          0.0419 --         0     1,004,626 um2 ``make-m7.rst``
M7    be7381e   ECO round 5      -0.029     -0.042     0.044  --         0     see record    ``make-m7.rst``
===== ========= ================ ========== ========== ====== ========== ===== ============= ======================

Continuous integration on a clean clone (``bash .ci/run`` with an empty home
folder): 32 min 1 s on commit 964c7ff, 10 min 35 s on commit 9ebe6b2,
whose bench builds in about 3.5 minutes, 10 min 10 s on commit b22f097,
11 min 56 s on commit cfacf92 beside run R8's detailed route, and
8 min 53 s on commit 4f2aeb2 beside R8's ECO stage, and 11 min 23 s on
commit 69610bf beside trial E7's ECO stage and round trial RT2, and
11 min 8 s on commit a9a65df beside trial E8's antenna rounds, and 11 min
11 s on commit 6f5d424 beside trial E12's route, and 11 min 56 s on
commit bffb4a4 beside the full sign-off runs of E10 and E12, and 9 min 3 s
on commit fbf5e6c (the empty pending list), and 12 min 50 s on commit
e719275 beside run M1's ECO clock stage and trials E13 and RT6, and 14 min
1 s on commit b661a9d beside RT7's full sign-off run, and 11 min 0 s on
commit ac251c1 beside run M1, and 11 min 16 s on commit 41f7801 and
9 min 47 s on commit 679112f beside run M1's ECO rounds; each ended
``ci: 5 passed, 0 failed``. From commit 4c306e0 CI also runs the reset split
simulation: 8 min 36 s on 4c306e0 beside run M2's placement and tree,
6 min 20 s on c2ff35c beside its last passes, 8 min 56 s on 125d277,
5 min 40 s on 7ddbc37 beside M2's ECO rounds, 6 min 45 s on 401c5b4,
6 min 51 s on 3cd0a10 beside the ECO variant's second sign-off run, and
6 min 22 s on 79c7f20 beside the release runs, each ``ci: 6 passed, 0
failed``. From commit 1cb4363 CI also runs the GDS antenna check on four
small layouts: about 6 minutes on 1cb4363 beside run M5's clock tree
stage, 5 min 45 s on 3753366, and 7 min 14 s on 30189c4 beside run M7's ECO
rounds, each ``ci: 7 passed, 0 failed``.
