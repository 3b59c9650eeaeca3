.. ----------------------------------------------------------------------------
.. make-m1.rst: run M1, both steppings built and signed off by make signoff
.. from a clean checkout
.. ----------------------------------------------------------------------------

==========================================================
Run M1: make signoff from a clean checkout
==========================================================

Run M1 is ``make signoff`` in a clean clone of the repository, with an empty
build folder, on this machine (15 cores, router threads 10, other stages 4).
It builds the base to its final database, the base's views, the target
check, the gate-level runs and the base's full sign-off run, and then the
five ECO rounds, their count of disturbed instances, the ECO stepping's
views and gate-level runs and the eco variant's full sign-off run.

1. History of the run
=====================

============================ ================================================
When (December 2026)         What
============================ ================================================
26th, 10:45                  clone of commit 691c2d4, ``make signoff``
                             started with an empty build folder
26th, 11:59 to 14:58         detailed route (2 h 59 min)
26th, 16:33                  make started again after the session's stop,
                             the clone pulled to commit 638854e; make takes
                             each finished stage as it stands (content
                             signatures) and resumed in the ECO data stage
26th, 17:01 and 20:38        the clone pulled to commits 7dcdaea and b661a9d
                             while make ran; these change the ECO rounds,
                             their tests and the eco variant's configuration
                             only
26th, 22:14                  base final database written
26th, 22:25 to 22:29         views, GDS, target check, gate-level runs
26th, 22:29 to 23:43         base's full sign-off run: SIGNOFF PASS
27th, 00:00                  the clone pulled to commit 6297c43 (records
                             only); make started again with the remaining
                             goals of ``make signoff`` (below)
============================ ================================================

Between commit 691c2d4 and commit 6297c43 the base's RTL, constraints, flow
scripts, its sign-off configuration and the base rules of the Makefile are
unchanged (``git diff 691c2d4 6297c43`` touches the ECO rounds, their tests,
the eco variant's configuration, the pending list and records only). The
base was therefore built by the scripts of one commit, 691c2d4, as they
stand at 6297c43.

The make of 16:33 had read the Makefile of commit 638854e, whose ECO
rounds were three. Its first round was stopped when the session ended; the
make of 00:00 on the 27th reads the Makefile of 6297c43 (five rounds). Its
goals are those of ``make signoff`` that had not yet run: ``final``
(checked: no stage reran), ``eco-rounds``, ``eco-disturbed-cases``,
``eco-views``, ``eco-gate-sims`` and ``signoff-eco``.

2. The base
===========

Every stage up to the detailed route wrote the same database as run R8,
and the ECO stages and last passes the same summaries as trial E13
(``rounds-e12.rst``, section 1). The final stage reads setup +0.146 ns at
the slow corner with TNS 0 and hold +0.051 ns (22:17); at 8.333 ns the
same database reads -0.216 ns, TNS -2.728 ns
(``reports/route_8.333.txt``), the gap that the ECO rounds start from.

The target check on the final database (``make check-targets``), every
line PASS::

  PASS outline: core 2758.08 x 1379.70 um, 1.999:1 east-west
  PASS start_utilization: 53.00% against 53% +/- 1.0
  PASS placed_utilization: 61.61% (below 70% for routing)
  PASS macro_count: 10 macros
  PASS keep_out: 0 cells inside a macro halo
  PASS pin_edges: 228 pins, 0 on a wrong edge
  PASS scan_chains: lengths 604 605 605 605 605 605 605 605, spread 1 (at most 4)
  PASS scan_coverage: 4839 of 4839 scan flops on a chain
  PASS chain_ends: 8 chain ends, 0 on a synchronizer first stage
  PASS routed_layers: 0 wire segments above Metal5 on 62886 routed nets
  check_floorplan: all PASS

The gate-level runs on the final netlist (``make gate-sims``)::

  scan summary  8 chains  1943 cycles at 40 ns  0 failures  PASS
  gate_sim: scan PASS in 196 s (final.v)
  [normal] reset summary  normal reset  checked 25.141 to 2603.141 ns  0 failures  PASS
  gate_sim: reset PASS in 21 s (final.v)

The base's full sign-off run (``signoff run signoff/chowan_dnr.toml -D
flow=build/flow``, signoff 1.6d, 22:29 to 23:43 on 26 December)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  placement    3 of 3 items passed, 198 s
  PASS  crossings    8 of 8 items passed, 360 s
  PASS  equiv        6 of 6 items passed, 788 s
  PASS  antenna      1 of 1 items passed, 832 s
  PASS  parasitics   3 of 3 items passed, 845 s
  PASS  electrical   19 of 19 items passed, 854 s
  PASS  slack        42 of 42 items passed, 865 s
  PASS  corners      12 of 12 items passed, 866 s
  PASS  grid         7 of 7 items passed, 883 s
  PASS  lvs          11 of 11 items passed, 1735 s
  PASS  exceptions   3 of 3 items passed, 1737 s
  PASS  constrained  19 of 19 items passed, 1737 s
  PASS  clocks       13 of 13 items passed, 1737 s
  PASS  sdc          21 of 21 items passed, 1737 s
  PASS  routing      6 of 6 items passed, 1942 s
  PASS  bench        16 of 16 items passed, 2302 s
  PASS  macros       11 of 11 items passed, 2318 s
  PASS  power        4 of 4 items passed, 2390 s
  PASS  coverage     3 of 3 items passed, 2419 s
  PASS  rtl          7 of 7 items passed, 2747 s
  PASS  gatesim      24 of 24 items passed, 2957 s
  PASS  ir           2 of 2 items passed, 3282 s
  PASS  mutants      2 of 2 items passed, 3843 s
  PASS  drc          3 of 3 items passed, 4407 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS chowan_dnr-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its notes, as printed: the equivalence and RTL checks compare with scan_en
and test_mode at 0 and leave the scan outputs out; 104 of 17,795 compare
points of the RTL check rest on 20,000 random cycles, not on a proof; the
mutant check's one survivor is number 92 (``u_seq.seq_valid`` is never
reset); DRC and LVS take the kit's SRAMs as black boxes, and density was
not checked; the RC corners are the nominal extraction scaled by 1.12 and
0.88; activity comes from a run without cell delays.

Figures of this run (``report.json``), beside trial E12's full run, the
base that was built in steps (``signoff-e12.rst``):

=========================== ================= =================
Figure                      M1 (691c2d4)      E12 (cdeda6e)
=========================== ================= =================
Setup WNS, slow, 8.695 ns   +0.146 ns         +0.123 ns
Func hold, fast             +0.051 ns         +0.050 ns
Shift hold, fast            +0.043 ns         +0.006 ns
Clock slew                  145.98 ps         145.38 ps
Port skew                   0.615 ns          0.263 ns
Logic cells                 45,336            -- (S1: 45,341)
Placed cells                62,863            62,844
Cell area                   951,116 um2       950,909 um2
Wire length                 5,872,205 um      5,869,490 um
Router violations, DRC      0, 0              0, 0
Power                       79.37 mW          79.37 mW
IR drop                     0.388% (4.66 mV)  0.39% (4.67 mV)
Bench                       2 pixels/cycle,   2 pixels/cycle,
                            52 cycles         52 cycles
=========================== ================= =================

This is the base's sign-off from a clean checkout: ``make signoff`` built
it from the committed files and the installed tools, and the command
passed every check, the record check against ``runs/signoff.csv``
included. The project's own scripts that ``make signoff`` runs on the
base, the target check and both gate-level runs, passed.

3. The ECO rounds under commit 6297c43's rules (M1a)
====================================================

The rounds started at 00:00 on 27 December from the final database above
(setup -0.216 ns at 8.333 ns), with the rules of commit 6297c43. Each
round's setup at the slow corner on its own estimate after placement and
on its extraction (``reports/roundN_summary.txt``, ``roundN_timing.txt``,
``roundN_shift.txt``):

================================ ============== ============== ==============
Figure                           Round 1        Round 2        Round 3
================================ ============== ============== ==============
Setup WNS, estimate, placed      -0.066 ns      +0.231 ns      +0.233 ns
Setup WNS, extraction            -0.398 ns      -1.149 ns      -0.468 ns
Setup TNS, extraction            -0.965 ns      -2.417 ns      -0.560 ns
Endpoints below 0                13             7              2
Func hold, fast (extraction)     +0.051 ns      +0.051 ns      +0.051 ns
Shift hold, fast (extraction)    +0.047 ns      +0.046 ns      +0.042 ns
Cells added                      80             101            33
Nets routed again                3,496          3,323          2,991
Incremental route overflow       126            43             25
Disturbed (of 62,873)            276 (0.439%)   435 (0.692%)   495 (0.787%)
Equivalence, frozen (sign-off)   6/6, 4/4       6/6, 4/4       6/6, 4/4
Routed and finished by           01:02          01:44          02:18
================================ ============== ============== ==============

The worst path of each extraction ends at ``bist_dout[7]`` (the BIST
result register, a ``max_delay`` path from ``hold_addr`` on hclk and a
clk_core path from ``u_bist.select_delay2``). Its stage ``_118238_``
(a21oi_1) drives the register 140 um away. Round 1's weak-stage step put
a buf_8 at the driver's pin, and the legalizer placed it 57 um away, at
(1910.9, 1005.5) um for a driver at (1910.4, 948.8) um: the cells cover
95% of a 40 um square round the driver (1,519 of 1,600 um2, fill cells
not counted). The route of the driver's net to the buffer took 295 um
(Metal5 166 um, Metal4 113 um) and 0.08 pF, and the stage 0.91 ns. Round
2 found the same driver slow (1.13 ns of slew, one load), put a second
buf_8 at its pin, and the legalizer placed it 53 um away; that net was
routed in about 500 um (0.14 pF, 1.43 ns). Round 3 put a third, 60 um
away (0.08 pF). Of the 61,170 routed signal nets of round 2, 32 are longer
than three times their half-perimeter plus 50 um; round 2's net from
``_118238_`` is one of them (59 um half-perimeter, 536 um routed).

The estimate after placement never saw it: it times a moved buffer's
nets as straight wires, so each round read +0.23 to +0.42 ns on this path
and the route took back up to 1.4 ns. The rule that a stage is buffered
again whenever it is slow made each round repeat the miss. Commit
56b23bc changes the rounds (``eco/wire.tcl``): a driver whose one load is
an earlier round's weak-stage buffer is left to the sizing, and after
placement a weak-stage buffer more than 20 um from its driver's pin is
taken out again. Run alone without its route on M1's base (trial RT10,
4 threads), round 1 then took out 15 buffers 22 to 69 um from their
drivers, ``_118238_``'s among them, and read the same -0.066 ns on its
estimate. A check for free room beside a driver, tried first in RT10,
refused 33 stages, the xnor2_1 of the worst path among them, and left
the worst slack at -0.216 ns; it was dropped.

make was stopped at 02:35 in round 4; the rounds of M1a are kept aside
(``build/eco_m1a``), and make started again at 02:36 in the same clone,
pulled to commit 56b23bc, with the same goals. No base stage reran.

4. Round 1 under commit 56b23bc's rules (M1b)
=============================================

Round 1 started again at 02:36 and was routed and extracted by 03:30. Its
weak-stage step placed the same 76 buffers as M1a's round 1, and the
legalizer the same places; the new rule then took out the 15 that lay
more than 20 um from their drivers (20.6 to 68.7 um). Its extraction read
-0.217 ns, TNS -0.847 ns, 12 endpoints, hold +0.104 ns slow and +0.051 ns
fast, 0 slew and capacitance misses. The worst path ends at
``u_nbr.down_even_products[0][79]``: the xnor2_1 ``_118402_`` (the kit's
only XNOR2) drives 0.07 pF with 0.96 ns of slew, because its buffer,
placed 29.9 um away, was one of the 15 taken out.

M1a's round 1 had the same buffers routed, so it shows how each fared
(its ``round1.odb``): the 73 buffers within 41 um of their drivers were
routed to them in at most 24 um more than that distance (47 um at 22 um),
and the three at 59.5, 65.0 and 68.7 um in 295, 157 and 108 um. Commit
2400d9d takes out only buffers more than 50 um away, and make started the
rounds a third time at 03:31 (run M1c, the rounds of M1b kept aside in
``build/eco_m1b``).

5. The ECO rounds under commit 2400d9d's rules (M1c)
====================================================

The rounds started at 03:31 on 27 December from the same final database.
Round 1 placed the same 76 weak-stage buffers and took out the three more
than 50 um from their drivers (59.5, 65.0 and 68.7 um, ``_118238_``'s
among them); it was routed by 04:20 and finished (antenna rounds, fill)
by 04:35. Its figures, beside the first round of M1a, M1b and trial RT6
(E12's base, whose round 1 RT7 took on):

=============================== ============ ============ ============ ============
Figure, round 1                 M1c          M1b          M1a          RT6
=============================== ============ ============ ============ ============
Setup WNS, estimate, placed     -0.066 ns    -0.066 ns    -0.066 ns    --
Setup WNS, extraction           -0.125 ns    -0.217 ns    -0.398 ns    -0.230 ns
Setup TNS, extraction           -0.742 ns    -0.847 ns    -0.965 ns    -0.779 ns
Endpoints below 0               12           12           13           11
Func hold, slow / fast          .114 / .051  .104 / .051  .115 / .051  .119 / .053
Shift hold, fast                +0.048 ns    +0.047 ns    +0.047 ns    +0.009 ns
Buffers taken out after placing 3            15           0            --
Cells added                     77           65           80           --
Incremental route overflow      103          104          126          258
Disturbed (of 62,873)           273 (0.434%) 261 (0.415%) 276 (0.439%) 298 (0.474%)
=============================== ============ ============ ============ ============

M1c's worst endpoints after round 1 are the logarithm lookups of finding
C2 (``ln_hits`` of lane 1 scale 2 at -0.13 ns, of lane 0 scale 0 at -0.12
ns), which round 1 only sizes; ``bist_dout[7]`` reads +0.21 ns. In round
1 the legalizer moved 130 of the resized cells, one more than 50 um
(63 um), as in M1b.

Round 2, the first to buffer and split loads, ran from 04:37 to 05:13. It
kept 13 of 19 weak-stage buffers and took out two more than 50 um from
their drivers (``_118238_`` and ``_118097_``, 59.5 and 59.1 um); the
legalizer moved 32 resized cells, at most 34 um. Its estimate after
placement read +0.247 ns. On its extraction: setup -0.091 ns, TNS
-0.214 ns, 3 endpoints (``ln_hits[12]`` of lane 1 scale 2, ``ln_misses[11]``
of lane 0 scale 2, ``ln_hits[11]`` of lane 1 scale 2); hold +0.106 ns slow
and +0.051 ns fast; shift hold +0.046 ns at fast; 0 slew and capacitance
misses; 100 cells added, 3,292 nets routed again, incremental route
overflow 12, 0 router violations; 426 instances disturbed (0.678%).
Trial RT7's round 2 read -0.117 ns with 4 endpoints. Sign-off's
equivalence and frozen checks (eco variant, ``--only equiv,frozen``) pass
on rounds 1 and 2 (6 of 6, 4 of 4 each). Round 3 started at 05:14.

Round 3 (05:14 to 05:42) read +0.252 ns on its estimate after placement
and -0.143 ns on its extraction: TNS -0.301 ns, 3 endpoints, all in lane
0 scale 2's logarithm lookups (``ln_hits[12]``, ``ln_hits[11]``,
``ln_misses[3]``); hold +0.105 ns slow and +0.051 ns fast; 0 slew and
capacitance misses; 52 cells added, 3,085 nets routed again, overflow 30;
494 instances disturbed (0.786%). The route took back 0.395 ns of the
estimate, more than in round 2 (0.338 ns). Rounds 4 and 5 remain.

6. Release runs
===============

The base's release run, ``signoff run signoff/chowan_dnr.toml -D
flow=build/flow --release`` in M1's clone at commit 6297c43 (the base's
files those of 691c2d4), on M1's base, 00:02 to 00:32 on 27 December,
beside M1's first ECO round::

  PASS  lock, design, size, structure, placement, antenna, grid,
        equiv (6/6), bench (16/16), macros, crossings, coverage,
        electrical (19/19), parasitics, slack (42/42), corners,
        constrained, clocks, exceptions, gatesim (24/24), sdc, power (4/4),
        mutants, routing, rtl, ir (2/2), lvs (11/11), drc (3/3), goals,
        record (20/20)
  N/A   frozen, rebuilt, levels, faults
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF PASS chowan_dnr-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` reads verdict PASS, release true, nothing left unrun. The
figures are those of the full run of 26 December (setup +0.14616 ns, hold
+0.043434 ns, power 79.369 mW).
