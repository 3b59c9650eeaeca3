.. ----------------------------------------------------------------------------
.. rounds-e12.rst: ECO rounds on trial E12's final database, and the
.. clean-checkout make of the base
.. ----------------------------------------------------------------------------

==========================================================
ECO rounds on E12, and the base rebuilt by make
==========================================================

This record covers the runs of 26 December: the base rebuilt by
``make signoff`` from a clean clone of commit 691c2d4 (run M1), trial E13
(the flow's whole ECO chain at one commit on run R8's route), and ECO round
trials RT4 to RT7 at 8.333 ns on trial E12's final database, the base that
passes a full sign-off run (``signoff-e12.rst``). Router threads are 10 in
every run (commit 691c2d4 makes that the default).

1. Run M1: the base from a clean clone
======================================

``make signoff`` started at 10:45 in a clean clone of commit 691c2d4 with an
empty build folder. Every stage up to the detailed route wrote the same
database as run R8 (commit 57c1d80, built over several sessions): the
synthesized netlist, the global and detailed placement and the clock tree
have the same SHA-256 as R8's, the global route log is the same line for
line apart from times (its database differs only in the paths of the macro
abstracts that it names), and the detailed route's log matched R8's
iteration for iteration through the third optimization iteration. Stage
times: synthesis 1 min 10 s, floorplan to power grid 40 s, global
placement 1 min 46 s, detailed placement 22 min, clock tree 31 min, global
route 17 min; the detailed route started at 11:59.

The detailed route ended at 14:58 after 2 h 59 min on nine cores, with 0
router violations after 3 antenna rounds. Its extraction is the same as
R8's line for line apart from the SPEF header, so M1's ECO stages start
from R8's route, as trial E13's do. The ECO clock stage started at 14:59.
The session stopped M1 in its ECO data stage; ``make signoff`` resumed it at
16:33 (the clone pulled to commit 638854e and later ones, whose base
scripts are those of 691c2d4). Its ECO stage, first last pass and second
last pass wrote summaries identical to E13's (``eco_summary.txt``,
``eco_last_summary.txt``, ``eco_last2_summary.txt``) and an ECO-stage
extraction identical to E13's apart from the header, and its final stage
read the same as E13's (setup +0.146 ns, hold +0.051 ns, 22:17). M1 was
past its final stage when this record was written; make resumes it from
its last finished stage. Its base sign-off and its ECO rounds are
recorded in ``make-m1.rst``.

2. Trial E13: the ECO chain at one commit
=========================================

E13 runs the chain of commit 691c2d4 from ECO clock stage to final stage on
a copy of R8's route and its extraction, so that the chain's result is known
before M1 reaches it. Its clock stage wrote the same database as trial E9's
(commit 953dead), byte for byte. Its data stage differs from E9's in the
names of the hop delay cells and in the two synchronizer hops that commit
cdeda6e adds (38 hops, E9 36).

=============================== =============== =============== ===============
Figure, slow corner, 8.695 ns   ECO stage       First last pass Second last pass
=============================== =============== =============== ===============
E13, setup WNS (extraction)     -0.249 ns       -0.060 ns       +0.146 ns
E13, setup TNS                  -0.842 ns       -0.088 ns       0
E13, hold WNS                   -0.016 ns       +0.050 ns       +0.051 ns
E9/E10/E12, setup WNS           -0.235 (E9)     -0.041 (E10)    +0.123 (E12)
=============================== =============== =============== ===============

The first two columns are read at the start of the next pass, on the
extraction of the pass before (``eco_last_summary.txt`` and
``eco_last2_summary.txt``); the last is the final stage's own timing on its
extraction (``final_summary.txt``). E13 trails E9 and E10 by 0.014 and
0.019 ns after the first two stages, and its second last pass gained 0.206
ns where E12's gained 0.164 ns. The second pass's route of 2,896 changed
nets ended with 0 router violations; its antenna rounds and fill took 11
min 47 s on ten cores, and the final stage ended at 16:51.

Sign-off's timing groups on E13's final database (``signoff run
signoff/chowan_dnr.toml -D flow=build/flow_r13 --only
electrical,slack,clocks``, signoff 1.6d, 26 December):

::

  PASS  electrical   19 of 19 items passed, 600 s
  PASS  slack        42 of 42 items passed, 601 s
  PASS  clocks       13 of 13 items passed, 806 s
  figures: period_ns=8.695 setup_slack_ns=0.14616 hold_slack_ns=0.043434

=============================== =============== ===============
Sign-off figure                 E12             E13
=============================== =============== ===============
Setup slack, func, slow         +0.123 ns       +0.146 ns
Hold slack, func, fast          +0.050 ns       +0.051 ns
Hold slack, shift, fast         +0.006 ns       +0.043 ns
Port skew, func, slow, clk_core 0.263 ns        0.268 ns
Clock slew                      145.38 ps       145.98 ps
Setup at 8.333 ns (raise gap)   -0.239 ns, 49   -0.216 ns, 52
=============================== =============== ===============

The raise gap is the flow's report at 8.333 ns on the final database
(``route_8.333.txt``). So the base chain at one commit, 691c2d4, meets the
timing groups on R8's route with more margin than E12, which was built
from three commits; M1 runs the same chain on a route identical to R8's.

3. ECO rounds on E12
====================

Each trial runs ``make eco-rounds`` targets with ``ECO_INPUT_1`` and
``ECO_BASE_DB`` set to a copy of E12's final database and its extraction.
E12's final database holds 62,854 instances without fill, so the
specification's 4% allows 2,514. At 8.333 ns it reads setup -0.239 ns (49
endpoints, TNS -2.486 ns) in the flow's raise report, which times the
functional mode as sign-off does, with ``scan_en`` at 0.

3.1 Trial RT4 (commit 41cee87), stopped
---------------------------------------

Round 1 with the moves of commit 41cee87 (no pin swaps, useful skew in
round 1 only). The round's own timing leaves ``scan_en`` free so that its
hold repair sees the scan paths, and read setup -0.239 ns and TNS -6.229 ns:
its worst paths were ``scan_en`` to the SCE pins of the fabric's hold
registers (-0.16 ns through a tree of ``buf_16``), which sign-off's
functional mode holds at 0 and its shift mode times at 40 ns. The tool's
lines::

  skew   pass 1: 122 leaves delayed; then setup wns -0.252 ns, hold wns slow -0.223 fast -0.069 ns
  skew   pass 3: 30 leaves delayed; then setup wns -0.252 ns, hold wns slow -0.395 fast -0.150 ns
  skew   delay cells inserted 224; setup wns -0.252 ns tns -8.661 ns, hold wns slow -0.395 fast -0.150 ns
  sizeup chunk 2: 71 of 190 endpoints, tns gain 0.000 ns, 274 disturbed before
  hold   hold wns slow 0.085 ns, fast 0.080 ns, 575 disturbed (0.915%)

Useful skew lost TNS and hold, and sizing stopped on the ``scan_en`` paths.
The cause of the skew loss: each pass chose all its leaves from one timing,
so a leaf delayed early in the pass launched later into leaves chosen on
slacks that did not show it. The round was stopped before its route.

Changes (commit 65c6323): the rounds time no setup path from ``scan_en``;
their useful skew (``eco/skew.tcl``) times each candidate leaf again just
before its delay cell goes in and passes over a leaf that no longer
qualifies; the rounds' skew keeps hold slack at 0 ns or more (the base's
ECO stage allows -0.30 ns).

3.2 Trial RT5 (commits 65c6323, round 3 a03874a)
------------------------------------------------

Round 1 of RT5 ran commit 65c6323, round 2 the same scripts, and round 3
commit a03874a, which adds buffering to round 3 (the endpoint that round 2
left ends on ``sg13g2_xnor2_1``, the kit's only XNOR2, driving 0.07 pF, so
no resizing can mend it). Figures at the slow corner and 8.333 ns, from
each round's summary (estimate for the changed nets) and from its
extraction (``eco/report.tcl``, sign-off's functional constraints):

=============================== =========== =========== =========== ===========
Figure                          E12 (base)  Round 1     Round 2     Round 3
=============================== =========== =========== =========== ===========
Setup WNS, estimate             --          -0.194 ns   +0.088 ns   +0.103 ns
Setup WNS, extraction           -0.239 ns   -0.246 ns   -0.087 ns   stopped
Setup TNS, endpoints, extracted -2.486, 49  -0.748, 6   -0.087, 1   --
Hold WNS slow / fast, extracted .133/.050   .110/.056   .108/.053   --
Shift hold WNS fast, extracted  +0.006 ns   +0.008 ns   +0.008 ns   --
Resized, running total          --          192         219         --
Cells added, running total      --          125         208         --
Disturbed, running total        0           317         427         502 placed
                                            (0.504%)    (0.679%)    (0.799%)
Run time                        --          60 min      87 min      --
=============================== =========== =========== =========== ===========

Useful skew in round 1, timed leaf by leaf, delayed 104 leaves with no
candidate passed over and hold unchanged (setup -0.239 to -0.196 ns, TNS
-2.487 to -0.995 ns on the round's own timing). Sign-off's equivalence and
frozen checks (eco variant, ``--only equiv,frozen``, frozen table of pins,
logic and outline) passed on round 1's database: 6 of 6 and 3 of 3 items.

Round 3 was stopped at its route, because the skew cells break the
specification's frozen clock-tree structure: with ``clock_tree`` added to
the ECO variant's frozen table, sign-off's frozen check fails on round 1's
database with 170 changes (``clkbuf_leaf_100_clk_core_regs ... is
sg13g2_buf_16 on round1_skew_delay_2716368.X``). Commit ecc8cb5 takes
useful skew out of the rounds and keeps ``clock_tree`` in the frozen table.
The route lost 0.05 ns (round 1) and 0.175 ns (round 2) against the
estimate, on the logarithm lookups and the neighbor products.

3.3 Trial RT6 (commit ecc8cb5, rounds 2 and 3 with 80cd71e)
--------------------------------------------------------------

The rounds without useful skew. Round 1 only sizes, and stopped on its gain
threshold with one endpoint unmended, the neighbor products' XNOR stage:

=============================== =========== ===========
Figure                          E12 (base)  Round 1
=============================== =========== ===========
Setup WNS, estimate             --          -0.237 ns
Setup WNS, extraction           -0.239 ns   -0.230 ns
Setup TNS, endpoints, extracted -2.486, 49  -0.779, 11
Hold WNS slow / fast, extracted .133/.050   .119/.053
Shift hold WNS fast, extracted  +0.006 ns   +0.009 ns
Resized, cells added            --          295, 3
Disturbed, running total        0           298 (0.474%)
Run time                        --          2 h 8 min
=============================== =========== ===========

The run time is that of six cores shared with trial E13 and run M1. Round 2
started at 16:03 with commit 80cd71e and was stopped with the session;
it was not started again, because its sizing and buffering could not mend
the XNOR stage. Trial RT7 takes RT6's round 1 on instead.

3.4 Trial RT7 (round 1 of RT6; rounds 2 and 3 with 7dcdaea, round 4 with e3bb6ed, round 5 with 51daa6a)
-------------------------------------------------------------------------------------------------------------

Commit 7dcdaea starts each round with a buffer beside each weak driver of a
long wire on the paths below the margin (``eco/wire.tcl``): a driver whose
slew at the slow corner is over 0.45 ns gets a ``buf_4`` beside it, kept
only where its endpoint's slack rose on the estimate. Run alone on RT6's
round 1 (not routed), it took the estimate from -0.230 to -0.043 ns and TNS
from -0.779 to -0.114 ns with 53 buffers, in 4 s. Rounds 2 and 3 of RT7 ran
commit 7dcdaea on a copy of RT6's round 1 (round shares 1.5, 1.5 and 1%).
Commit e3bb6ed added a round 4, and rounds 3 and 4 share the last 1%.
Commit 51daa6a leaves buffers and inverters to the sizing, takes nets of at
most two loads, tries ``buf_4`` and ``buf_8`` and keeps a buffer only for
0.02 ns, and adds a round 5; round 5 ran it on a copy of round 4. Each
figure is at the slow corner and 8.333 ns; the estimate is the round's own
timing before its route, the extraction ``eco/report.tcl`` on the round's
route with sign-off's functional constraints.

=============================== ========== ========== ========== ========== ==========
Figure                          Round 1    Round 2    Round 3    Round 4    Round 5
                                (RT6)
=============================== ========== ========== ========== ========== ==========
Weak-stage buffers kept, tried  --         46 of 56   12 of 14   7 of 9     4 of 6
Setup WNS, estimate             -0.237 ns  +0.240 ns  +0.181 ns  +0.252 ns  +0.251 ns
Setup WNS, extraction           -0.230 ns  -0.117 ns  -0.018 ns  -0.032 ns  +0.245 ns
Setup TNS, endpoints, extracted -0.779, 11 -0.258, 4  -0.028, 2  -0.040, 2  0, 0
Hold WNS slow / fast, extracted .119/.053  .114/.051  .115/.053  .114/.053  .114/.051
Shift hold WNS fast, extracted  +0.009 ns  +0.007 ns  +0.008 ns  +0.008 ns  +0.006 ns
Resized, running total          295        349        368        370        372
Cells added, running total      3          129        201        224        229
Disturbed, running total        298        478        569        594        601
                                (0.474%)   (0.760%)   (0.905%)   (0.945%)   (0.956%)
Nets routed again; GR overflow  3,439; 258 3,443; 101 3,037; 19  2,954; 12  2,845; 8
Router violations               0          0          0          0          0
Equivalence, frozen (sign-off)  --         6/6, 4/4   6/6, 4/4   6/6, 4/4   6/6, 4/4
=============================== ========== ========== ========== ========== ==========

The disturbed counts are the rounds' own at their route; the finish
stage's antenna diodes add a few (round 2: 478, then 483 at the start of
round 3). ``make eco-disturbed`` on round 4's final database counts 594
(224 added, 370 resized, 0 moved or removed, 0.945%, PASS against 4%).

Round 2's route took back 0.357 ns of its estimate, round 3's 0.199 ns,
round 4's 0.284 ns and round 5's 0.006 ns. Part of round 2's loss is the
weak-stage step's own: a buffer that gained too little was taken out by
joining its loads to the new net, which left ten original nets renamed and
routed again; the stage ``_085452_`` on the path to
``g_lane[0].u_ttest.g_scale[2].g_tested.ln_misses[11]`` went from 0.06 to
0.07 pF and from 0.71 to 0.85 ns. Commit 75d017f moves the driver back to
its original net instead, which keeps its name and its wires (on the same
probe, ``_085452_`` keeps net ``_020242_`` and its wire). The new buffers
sat 2 to 31 um from their drivers after legalization, so their placement is
not the cause. Round 4's worst path ran through a ``buf_4`` that the step
had put behind round 3's ``buf_4`` to drive four loads and 0.44 pF
(``eco_round4_wire_416556``, 0.96 ns to the next stage), the kind of net
whose placement estimate reads low; commit 51daa6a leaves such drivers to
the sizing. Round 5 changed 7 cells (4 buffers, 2 sizes, 1 hold cell) and
its route kept the estimate.

The worst setup path of round 5's extraction (``round5_timing.txt``, slow
corner, 8.333 ns), the logarithm lookup of lane 0, scale 2, through round
5's buffers and the base's wire buffers::

  Endpoint: g_lane[0].u_ttest.g_scale[2].g_tested.ln_trials[11]$_DFF_P_
       7    0.30    0.48    0.40    5.90 ^ fanout1201/X (sg13g2_buf_4)
       4    0.06    0.14    0.59    6.49 ^ fanout1200/X (sg13g2_buf_4)
       1    0.03    0.53    0.52    7.99 v _080279_/Y (sg13g2_nand3_1)
       1    0.14    0.13    0.36    8.35 v wire370/X (sg13g2_buf_8)
       1    0.15    0.12    0.25    8.60 v wire369/X (sg13g2_buf_8)
       2    0.15    0.13    0.28    8.88 v wire368/X (sg13g2_buf_8)
       1    0.04    0.30    0.30   10.80 ^ _080782_/Y (sg13g2_a21oi_2)
                                   10.80   data arrival time
                                   11.05   data required time
                                    0.24   slack (MET)

Sign-off's equivalence and frozen checks (eco variant, frozen table of
logic, pins, outline and clock tree, ``--only equiv,frozen``) passed on
round 2's and round 3's databases, each 6 of 6 and 4 of 4 items.

A full sign-off run of the eco variant on round 4's final database
(``signoff run signoff/chowan_dnr.toml -D flow=build/rt4_base -D
eco=build/eco_rt7 -D variant=eco``, commit e3bb6ed's configuration):
every check that ended passed (lock, design, size, structure, equiv,
bench 16 of 16, coverage, crossings, antenna, grid, electrical, parasitics,
corners, placement, gatesim 24 of 24, macros, frozen 4 of 4, exceptions,
clocks, constrained, sdc, mutants, routing, rtl, lvs) except slack, which
failed on the two round-4 endpoints exactly as the round's own report read
them::

  FAIL  slack        41 of 42 items passed, 870 s
        fail setup/func/slow_1p08V_125C: -0.03203 ns (at least 0), g_lane[0].u_ttest.g_scale[0].g_tested.hits_fraction[2]$_SDFF_PP0_/Q to g_lane[0].u_ttest.g_scale[0].g_tested.ln_hits[11]$_DFF_P_/D; 2 of 11851 endpoints miss, by 0.04023 ns in all
  FAIL  power        3 of 4 items passed, 1330 s
        fail period/clk_core: the workload test=workload runs clk_core at 8.696 ns, and the mode func signs it off at 8.333 ns; pass the bench that period in power.workload
  ERROR ir           0 of 1 items passed, 1330 s

Power failed on the configuration, not the design: the eco variant ran the
power workload at the bench's default period. Commit b661a9d passes the
bench ``+period_ns=8.333`` for the workload, and ``--only power,ir`` on the
same database then passed: power 4 of 4 (82.98 mW), IR 2 of 2 (0.406%,
4.87 mV). The run was stopped in its DRC check, once round 5 had met
setup, so that round 5's database could be signed off instead.

A full sign-off run of the eco variant on round 5's final database
(``signoff run signoff/chowan_dnr.toml -D flow=build/rt4_base -D
eco=build/eco_rt7b -D variant=eco``, commit b661a9d's configuration,
signoff 1.6d, 20:23 to 21:56 on 26 December, beside run M1)::

  PASS  lock, design, size, structure, placement, antenna, grid, equiv (6/6),
        bench (16/16), crossings, macros, coverage, parasitics,
        electrical (19/19), slack (42/42), corners, frozen (4/4),
        constrained, clocks, exceptions, sdc, gatesim (24/24), power (4/4),
        mutants, rtl, ir (2/2), routing, lvs (11/11), drc (3/3), goals
  N/A   rebuilt, levels, faults
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for chowan_dnr-eco: run once with --record, and commit it
  figures: bench_pixels_per_cycle=2 bench_latency_cycles=52 ... power_mw=82.981 period_ns=8.333 setup_slack_ns=0.24477 hold_slack_ns=0.006097
  SIGNOFF FAIL chowan_dnr-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every design check passed: setup +0.245 ns at slow, func hold +0.051 ns and
shift hold +0.006 ns at fast, clock slew 146.48 ps, power 82.98 mW, IR
drop 0.406% (4.87 mV), DRC and LVS clean, and the bench on the ECO netlist
measures two pixels per cycle and 52 cycles of latency. The one failure is
the record check: ``runs/signoff.csv`` held rows for the base variant only.
The eco variant's figures were then written with ``--record`` from a run
of the checks that make them (``--only
bench,size,placement,routing,power,slack,exceptions,constrained,sdc``,
9 checks passed, 18 figures written, 22:07), and the file is committed;
no full run has been made
since, so the ECO stepping is not yet signed off by one full run.


4. What stays open
==================

- M1 has not finished, so neither stepping is yet signed off from a clean
  checkout; its rounds will be the first make-built chain of five.
- RT7's ECO stepping passed every design check of a full sign-off run; the
  run ended on the record check, whose row was written afterwards, and a
  full run with it has not been made.
- The rounds' route took back 0.2 to 0.36 ns of the estimate in the rounds
  that changed many cells; the chain reaches 120 MHz by working on each
  extraction in turn.
- E13 was timed by sign-off's timing groups only; the other groups run on
  M1.
